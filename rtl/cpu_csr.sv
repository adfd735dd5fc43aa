// ============================================================================
// cpu_csr.sv  Machine-mode CSRs, counters and trap state
// ============================================================================

module cpu_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,

  input  logic [11:0] decode_address,
  input  logic        decode_write,
  output logic        decode_illegal,

  input  logic [11:0] address,
  input  logic [1:0]  op,
  input  logic        write_request,
  input  logic [31:0] operand,
  input  logic        commit,
  output logic [31:0] read_data,
  output logic        busy,
  output logic        write_pending,

  input  logic        retire,
  input  logic        trap_enter,
  input  logic        trap_interrupt,
  input  logic [3:0]  trap_code,
  input  logic [31:2] trap_pc,
  input  logic        trap_return,

  input  logic        irq_external,
  output logic        interrupt_pending,
  output logic        wake,
  output logic [31:0] trap_vector,
  output logic [31:0] return_pc
);

  // Addresses
  localparam logic [11:0] MSTATUS   = 12'h300;
  localparam logic [11:0] MISA      = 12'h301;
  localparam logic [11:0] MIE       = 12'h304;
  localparam logic [11:0] MTVEC     = 12'h305;
  localparam logic [11:0] MSCRATCH  = 12'h340;
  localparam logic [11:0] MEPC      = 12'h341;
  localparam logic [11:0] MCAUSE    = 12'h342;
  localparam logic [11:0] MTVAL     = 12'h343;
  localparam logic [11:0] MIP       = 12'h344;
  localparam logic [11:0] MCYCLE    = 12'hB00;
  localparam logic [11:0] MINSTRET  = 12'hB02;
  localparam logic [11:0] MCYCLEH   = 12'hB80;
  localparam logic [11:0] MINSTRETH = 12'hB82;
  localparam logic [11:0] CYCLE     = 12'hC00;
  localparam logic [11:0] INSTRET   = 12'hC02;
  localparam logic [11:0] CYCLEH    = 12'hC80;
  localparam logic [11:0] INSTRETH  = 12'hC82;
  localparam logic [11:0] MHARTID   = 12'hF14;

  localparam logic [31:0] MISA_VALUE  = 32'h4000_1100;
  localparam logic [29:0] MTVEC_RESET = 30'h0000_0004;

  logic        status_mie;
  logic        status_mpie;
  logic        enable_meie;
  logic [29:0] mtvec_base;
  logic [31:0] mscratch;
  logic [29:0] mepc_word;
  logic        cause_interrupt;
  logic [3:0]  cause_code;
  logic [63:0] cycle_count;
  logic [63:0] instret_count;
  logic        cycle_carry;
  logic        instret_carry;
  logic        retire_pending;
  logic [31:0] write_value;
  logic        write;
  logic        write_status;
  logic        write_enable;
  logic        write_vector;
  logic        write_scratch;
  logic        write_epc;
  logic        write_cause;
  logic        write_cycle_low;
  logic        write_cycle_high;
  logic        write_instret_low;
  logic        write_instret_high;
  logic [31:0] write_data;
  logic [6:0]  cycle_full;
  logic [6:0]  instret_full;
  logic [7:0]  cycle_step;
  logic [7:0]  instret_step;
  logic        status_mie_next;
  logic        status_mpie_next;
  logic        enable_meie_next;
  logic [29:0] mtvec_base_next;
  logic [31:0] mscratch_next;
  logic [29:0] mepc_word_next;
  logic        cause_interrupt_next;
  logic [3:0]  cause_code_next;
  logic [99:0] csr_next;
  logic [99:0] csr_value;
  logic        csr_clock_enable;
  logic        csr_clk;

  function automatic logic known(input logic [11:0] csr);
    case (csr)
      MSTATUS, MISA, MIE, MTVEC, MSCRATCH, MEPC, MCAUSE, MTVAL, MIP, MCYCLE, MINSTRET, MCYCLEH,
      MINSTRETH, CYCLE, INSTRET, CYCLEH, INSTRETH, MHARTID: known = 1'b1;
      default: known = 1'b0;
    endcase
  endfunction

  assign interrupt_pending = status_mie & enable_meie & irq_external;
  assign wake = enable_meie & irq_external;
  assign trap_vector = {mtvec_base, 2'b00};
  assign return_pc = {mepc_word, 2'b00};

  // Legality, decoded from the instruction before execute
  assign decode_illegal = !known(decode_address) || (decode_write && (decode_address[11:10] == 2'b11));

  // Read
  always_comb begin
    case (address)
      MSTATUS:   read_data = {19'b0, 2'b11, 3'b0, status_mpie, 3'b0, status_mie, 3'b0};
      MISA:      read_data = MISA_VALUE;
      MIE:       read_data = {20'b0, enable_meie, 11'b0};
      MTVEC:     read_data = {mtvec_base, 2'b00};
      MSCRATCH:  read_data = mscratch;
      MEPC:      read_data = {mepc_word, 2'b00};
      MCAUSE:    read_data = {cause_interrupt, 27'b0, cause_code};
      MTVAL:     read_data = 32'b0;
      MIP:       read_data = {20'b0, irq_external, 11'b0};
      MCYCLE:    read_data = cycle_count[31:0];
      MINSTRET:  read_data = instret_count[31:0];
      MCYCLEH:   read_data = cycle_count[63:32];
      MINSTRETH: read_data = instret_count[63:32];
      CYCLE:     read_data = cycle_count[31:0];
      INSTRET:   read_data = instret_count[31:0];
      CYCLEH:    read_data = cycle_count[63:32];
      INSTRETH:  read_data = instret_count[63:32];
      MHARTID:   read_data = 32'b0;
      default:   read_data = 32'b0;
    endcase
  end

  always_comb begin
    case (op)
      2'b10:   write_value = read_data | operand;
      2'b11:   write_value = read_data & ~operand;
      default: write_value = operand;
    endcase
  end

  assign write = commit & write_request;

  // A retirement is counted one cycle after it, to keep the commit decision
  // off the enables of the 64 counter bits. CSR instructions wait while one
  // is pending, so that a read or write of minstret stays exact. The
  // instruction that writes minstret is not counted.
  // A write lands one cycle after its commit too, from registers that hold
  // the value and the target decoded, and execute is held for that cycle, so
  // no instruction, trap or interrupt sees the old value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      retire_pending <= retire && !clear && !(write && (address == MINSTRET));
      write_pending <= write && !clear;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= write_value;
    write_status <= write && (address == MSTATUS);
    write_enable <= write && (address == MIE);
    write_vector <= write && (address == MTVEC);
    write_scratch <= write && (address == MSCRATCH);
    write_epc <= write && (address == MEPC);
    write_cause <= write && (address == MCAUSE);
    write_cycle_low <= write && (address == MCYCLE);
    write_cycle_high <= write && (address == MCYCLEH);
    write_instret_low <= write && (address == MINSTRET);
    write_instret_high <= write && (address == MINSTRETH);
  end

  assign busy = retire_pending;

  // Trap and status registers
  always_comb begin
    status_mie_next = status_mie;
    status_mpie_next = status_mpie;
    enable_meie_next = enable_meie;
    mtvec_base_next = mtvec_base;
    mepc_word_next = mepc_word;
    cause_interrupt_next = cause_interrupt;
    cause_code_next = cause_code;
    if (clear) begin
      status_mie_next = 1'b0;
      status_mpie_next = 1'b0;
      enable_meie_next = 1'b0;
      mtvec_base_next = MTVEC_RESET;
      mepc_word_next = 30'b0;
      cause_interrupt_next = 1'b0;
      cause_code_next = 4'b0;
    end else if (trap_enter) begin
      status_mpie_next = status_mie;
      status_mie_next = 1'b0;
      mepc_word_next = trap_pc;
      cause_interrupt_next = trap_interrupt;
      cause_code_next = trap_code;
    end else if (trap_return) begin
      status_mie_next = status_mpie;
      status_mpie_next = 1'b1;
    end else if (write_pending) begin
      if (write_status) begin
        status_mie_next = write_data[3];
        status_mpie_next = write_data[7];
      end
      if (write_enable) begin
        enable_meie_next = write_data[11];
      end
      if (write_vector) begin
        mtvec_base_next = write_data[31:2];
      end
      if (write_epc) begin
        mepc_word_next = write_data[31:2];
      end
      if (write_cause) begin
        cause_interrupt_next = write_data[31];
        cause_code_next = write_data[3:0];
      end
    end
  end

  assign mscratch_next = (write_pending && write_scratch) ? write_data : mscratch;

  // CSR clock gate
  // Every load above comes with a clear, a trap entry, a trap return or a
  // pending write, each of them a register.
  assign csr_clock_enable = clear || trap_enter || trap_return || write_pending;

  clock_gate u_csr_clock_gate (
    .clk         (clk),
    .enable      (csr_clock_enable),
    .test_enable (test_mode),
    .gclk        (csr_clk)
  );

  assign csr_next = {status_mie_next, status_mpie_next, enable_meie_next, mtvec_base_next, mepc_word_next,
                     cause_interrupt_next, cause_code_next, mscratch_next};
  assign csr_value = {status_mie, status_mpie, enable_meie, mtvec_base, mepc_word,
                      cause_interrupt, cause_code, mscratch};

  csr_gate_holds: assert property (@(posedge clk) disable iff (!rst_n)
    !csr_clock_enable |-> csr_next == csr_value);

  always_ff @(posedge csr_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_mie <= 1'b0;
      status_mpie <= 1'b0;
      enable_meie <= 1'b0;
      mtvec_base <= MTVEC_RESET;
      mepc_word <= 30'b0;
      cause_interrupt <= 1'b0;
      cause_code <= 4'b0;
    end else begin
      status_mie <= status_mie_next;
      status_mpie <= status_mpie_next;
      enable_meie <= enable_meie_next;
      mtvec_base <= mtvec_base_next;
      mepc_word <= mepc_word_next;
      cause_interrupt <= cause_interrupt_next;
      cause_code <= cause_code_next;
    end
  end

  always_ff @(posedge csr_clk) begin
    mscratch <= mscratch_next;
  end

  // Counters
  // The upper halves step one cycle after the lower half wraps, to keep a
  // 64-bit carry out of the cycle. A high-low-high read sequence sees it.
  // Each half steps in byte segments, a segment when every bit below it in
  // the half is set, so that no carry ripples through 32 bits and the count
  // stays exact.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      cycle_full[k] = &cycle_count[8*k +: 8];
      instret_full[k] = &instret_count[8*k +: 8];
    end
    cycle_step[0] = 1'b1;
    cycle_step[1] = cycle_full[0];
    cycle_step[2] = cycle_full[0] && cycle_full[1];
    cycle_step[3] = cycle_full[0] && cycle_full[1] && cycle_full[2];
    cycle_step[4] = cycle_carry;
    cycle_step[5] = cycle_carry && cycle_full[4];
    cycle_step[6] = cycle_carry && cycle_full[4] && cycle_full[5];
    cycle_step[7] = cycle_carry && cycle_full[4] && cycle_full[5] && cycle_full[6];
    instret_step[0] = retire_pending;
    instret_step[1] = retire_pending && instret_full[0];
    instret_step[2] = retire_pending && instret_full[0] && instret_full[1];
    instret_step[3] = retire_pending && instret_full[0] && instret_full[1] && instret_full[2];
    instret_step[4] = instret_carry;
    instret_step[5] = instret_carry && instret_full[4];
    instret_step[6] = instret_carry && instret_full[4] && instret_full[5];
    instret_step[7] = instret_carry && instret_full[4] && instret_full[5] && instret_full[6];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 64'b0;
      instret_count <= 64'b0;
      cycle_carry <= 1'b0;
      instret_carry <= 1'b0;
    end else if (clear) begin
      cycle_count <= 64'b0;
      instret_count <= 64'b0;
      cycle_carry <= 1'b0;
      instret_carry <= 1'b0;
    end else begin
      cycle_carry <= !(write_pending && write_cycle_low) && (&cycle_full[3:0]);
      instret_carry <= !(write_pending && write_instret_low) && retire_pending && (&instret_full[3:0]);

      for (int k = 0; k < 4; k++) begin
        if (write_pending && write_cycle_low) begin
          cycle_count[8*k +: 8] <= write_data[8*k +: 8];
        end else if (cycle_step[k]) begin
          cycle_count[8*k +: 8] <= cycle_count[8*k +: 8] + 8'd1;
        end

        if (write_pending && write_cycle_high) begin
          cycle_count[32+8*k +: 8] <= write_data[8*k +: 8];
        end else if (cycle_step[4+k]) begin
          cycle_count[32+8*k +: 8] <= cycle_count[32+8*k +: 8] + 8'd1;
        end

        if (write_pending && write_instret_low) begin
          instret_count[8*k +: 8] <= write_data[8*k +: 8];
        end else if (instret_step[k]) begin
          instret_count[8*k +: 8] <= instret_count[8*k +: 8] + 8'd1;
        end

        if (write_pending && write_instret_high) begin
          instret_count[32+8*k +: 8] <= write_data[8*k +: 8];
        end else if (instret_step[4+k]) begin
          instret_count[32+8*k +: 8] <= instret_count[32+8*k +: 8] + 8'd1;
        end
      end
    end
  end

endmodule
