// ============================================================================
// host_regs.sv  Register block and router for processor and host
// ============================================================================

module host_regs #(
  parameter int TAPS = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sys_req,
  input  logic        sys_we,
  input  logic [31:0] sys_addr,
  input  logic [31:0] sys_wdata,
  output logic        sys_ack,
  output logic [31:0] sys_rdata,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        ctx_req,
  output logic        ctx_we,
  output logic [8:0]  ctx_addr,
  output logic [31:0] ctx_wdata,
  input  logic        ctx_ack,
  input  logic [31:0] ctx_rdata,
  output logic        bank_req,
  output logic [8:0]  bank_addr,
  input  logic        bank_ack,
  input  logic [31:0] bank_rdata,
  output logic        hmem_req,
  output logic        hmem_we,
  output logic [10:0] hmem_addr,
  output logic [31:0] hmem_wdata,
  input  logic        hmem_ack,
  input  logic [31:0] hmem_rdata,
  input  logic        sample_in_reset,
  input  logic        engine_busy,
  input  logic        bist_active,
  input  logic [23:0] channel_idle,
  input  logic [31:0] integration_count,
  input  logic [31:0] block_count,
  input  logic [31:0] pps_block,
  input  logic [31:0] pps_offset,
  input  logic [15:0] last_block_cycles,
  input  logic [7:0]  max_switch_cycles,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [3:0]  bist_fail_index,
  input  logic        bist_busy,
  input  logic        swap,
  input  logic        pps_pulse,
  input  logic        ctx_error_set,
  input  logic        block_overrun_set,
  input  logic        sample_lost_set,
  output logic        engine_run,
  output logic        sample_reset_req,
  output logic        cpu_reset,
  output logic [23:0] channel_enable,
  output logic [7:0]  blocks_per_integration,
  output logic        max_switch_clear,
  output logic        irq,
  output logic        irq_external
);

  // ==========================================================================
  // Register offsets
  // ==========================================================================

  localparam logic [4:0] REG_ID                     = 5'h00;
  localparam logic [4:0] REG_CONTROL                = 5'h01;
  localparam logic [4:0] REG_STATUS                 = 5'h02;
  localparam logic [4:0] REG_STATUS_CLEAR           = 5'h03;
  localparam logic [4:0] REG_CHANNEL_ENABLE         = 5'h04;
  localparam logic [4:0] REG_CHANNEL_IDLE           = 5'h05;
  localparam logic [4:0] REG_BLOCKS_PER_INTEGRATION = 5'h06;
  localparam logic [4:0] REG_INTEGRATION_COUNT      = 5'h07;
  localparam logic [4:0] REG_BLOCK_COUNT            = 5'h08;
  localparam logic [4:0] REG_SWAP_ACK               = 5'h09;
  localparam logic [4:0] REG_IRQ_STATUS             = 5'h0A;
  localparam logic [4:0] REG_PPS_BLOCK              = 5'h0B;
  localparam logic [4:0] REG_PPS_OFFSET             = 5'h0C;
  localparam logic [4:0] REG_LAST_BLOCK_CYCLES      = 5'h0D;
  localparam logic [4:0] REG_MAX_SWITCH_CYCLES      = 5'h0E;
  localparam logic [4:0] REG_SCRATCH                = 5'h0F;
  localparam logic [4:0] REG_BIST_RESULT            = 5'h10;

  localparam logic [31:0] ID_VALUE      = {16'h454F, 8'h00, 8'(TAPS)};
  localparam logic [4:0]  CONTROL_RESET = 5'b00100;
  localparam logic [7:0]  BPI_RESET     = 8'd34;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_REGS,
    TARGET_CTX,
    TARGET_BANK,
    TARGET_HMEM
  } target_t;

  target_t     cpu_decode;
  target_t     cpu_target;
  logic        cpu_active;
  logic        cpu_accept;
  logic        cpu_finish;
  logic        cpu_drop;
  logic [31:0] cpu_result;

  target_t     host_decode;
  target_t     host_target;
  logic        host_active;
  logic        host_accept;
  logic        host_finish;
  logic        host_blocked;
  logic [31:0] host_result;

  logic        ctx_grant_cpu;
  logic        ctx_grant_host;
  logic        ctx_owner_host;
  logic        bank_grant_cpu;
  logic        bank_grant_host;
  logic        bank_owner_host;
  logic        hmem_grant;

  logic        cpu_reg_access;
  logic        host_reg_access;
  logic [4:0]  reg_offset;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] cpu_reg_rdata;
  logic [31:0] host_reg_rdata;
  logic [1:0][4:0]  read_offset;
  logic [1:0][31:0] read_value;

  logic [4:0]  control;
  logic [23:0] channel_enable_reg;
  logic [7:0]  blocks_per_integration_reg;
  logic [31:0] scratch;
  logic        overrun;
  logic        ctx_error;
  logic        block_overrun;
  logic [1:0]  irq_status;
  logic        swap_pending;
  logic        swap_ack_write;
  logic        status_clear_write;
  logic        irq_status_write;
  logic        control_write;
  logic        irq_sample_lost_enable;
  logic        sample_lost;
  logic        irq_sample_lost;

  logic         register_clk;
  logic         register_clock_enable;
  logic [196:0] register_current;
  logic [196:0] register_next;
  logic [31:0]  sys_rdata_next;
  logic [31:0]  host_rdata_next;
  logic [31:0]  ctx_wdata_next;
  logic [31:0]  hmem_wdata_next;
  logic [4:0]   control_next;
  logic [23:0]  channel_enable_next;
  logic [7:0]   blocks_per_integration_next;
  logic [31:0]  scratch_next;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // A processor address that is not word aligned reaches nothing.
  always_comb begin
    cpu_decode = TARGET_NONE;
    if (sys_addr[1:0] != 2'b00) begin
      cpu_decode = TARGET_NONE;
    end else if (sys_addr[31:11] == 21'h04_0000) begin
      cpu_decode = TARGET_CTX;
    end else if (sys_addr[31:11] == 21'h06_0000 && !sys_we) begin
      cpu_decode = TARGET_BANK;
    end else if (sys_addr[31:7] == 25'h080_0000) begin
      cpu_decode = TARGET_REGS;
    end
  end

  always_comb begin
    host_decode = TARGET_NONE;
    if (host_addr[15:11] == 5'd0 && host_addr[10:9] != 2'b11) begin
      host_decode = TARGET_HMEM;
    end else if (host_addr[15:9] == 7'h04) begin
      host_decode = TARGET_CTX;
    end else if (host_addr[15:9] == 7'h06 && !host_we) begin
      host_decode = TARGET_BANK;
    end else if (host_addr[15:5] == 11'h070) begin
      host_decode = TARGET_REGS;
    end
  end

  // ==========================================================================
  // Processor master
  // ==========================================================================

  // Processor-alone reset
  // An access in flight when CONTROL.cpu_reset is set still runs to its ack
  // from the slave, but it is not acknowledged to the processor, which has
  // forgotten it. No new request is taken while the processor is held.
  assign cpu_accept = sys_req && !cpu_active && !sys_ack && !control[2];

  always_comb begin
    cpu_finish = 1'b0;
    cpu_result = 32'd0;
    case (cpu_target)
      TARGET_REGS: begin
        cpu_finish = 1'b1;
        cpu_result = cpu_reg_rdata;
      end
      TARGET_CTX: begin
        cpu_finish = ctx_ack && !ctx_owner_host;
        cpu_result = ctx_rdata;
      end
      TARGET_BANK: begin
        cpu_finish = bank_ack && !bank_owner_host;
        cpu_result = bank_rdata;
      end
      default: begin
        cpu_finish = 1'b1;
      end
    endcase
    cpu_finish = cpu_finish && cpu_active;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpu_active <= 1'b0;
      cpu_target <= TARGET_NONE;
      cpu_drop <= 1'b0;
      sys_ack <= 1'b0;
    end else begin
      sys_ack <= cpu_finish && !cpu_drop && !control[2];
      if (cpu_accept) begin
        cpu_active <= 1'b1;
        cpu_target <= cpu_decode;
        cpu_drop <= 1'b0;
      end else if (cpu_finish) begin
        cpu_active <= 1'b0;
      end else if (control[2]) begin
        cpu_drop <= 1'b1;
      end
    end
  end

  assign sys_rdata_next = cpu_finish ? cpu_result : sys_rdata;

  // ==========================================================================
  // Host master
  // ==========================================================================

  // Memory accesses that have not reached their slave when BIST takes the
  // memories are answered with zero, so the SPI side never waits on a held
  // slave. One already passed to its slave completes after the run.
  assign host_accept = host_req && !host_active && !host_ack;
  assign host_blocked = bist_active
                     && ((host_target == TARGET_CTX && !(ctx_req && ctx_owner_host))
                     || (host_target == TARGET_BANK && !(bank_req && bank_owner_host))
                     || (host_target == TARGET_HMEM && !hmem_req));

  always_comb begin
    host_finish = 1'b0;
    host_result = 32'd0;
    case (host_target)
      TARGET_REGS: begin
        host_finish = host_reg_access;
        host_result = host_reg_rdata;
      end
      TARGET_CTX: begin
        host_finish = ctx_ack && ctx_owner_host;
        host_result = ctx_rdata;
      end
      TARGET_BANK: begin
        host_finish = bank_ack && bank_owner_host;
        host_result = bank_rdata;
      end
      TARGET_HMEM: begin
        host_finish = hmem_ack;
        host_result = hmem_rdata;
      end
      default: begin
        host_finish = 1'b1;
      end
    endcase

    if (host_blocked) begin
      host_finish = 1'b1;
      host_result = 32'd0;
    end

    host_finish = host_finish && host_active;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_active <= 1'b0;
      host_target <= TARGET_NONE;
      host_ack <= 1'b0;
    end else begin
      host_ack <= host_finish;
      if (host_accept) begin
        host_active <= 1'b1;
        host_target <= host_decode;
      end else if (host_finish) begin
        host_active <= 1'b0;
      end
    end
  end

  assign host_rdata_next = host_finish ? host_result : host_rdata;

  // ==========================================================================
  // Slave ports
  // ==========================================================================

  // Context store
  assign ctx_grant_cpu = !ctx_req && cpu_active && cpu_target == TARGET_CTX;
  assign ctx_grant_host = !ctx_req && !ctx_grant_cpu && host_active && host_target == TARGET_CTX && !bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_req <= 1'b0;
      ctx_we <= 1'b0;
      ctx_addr <= 9'd0;
      ctx_owner_host <= 1'b0;
    end else if (ctx_ack) begin
      ctx_req <= 1'b0;
    end else if (ctx_grant_cpu) begin
      ctx_req <= 1'b1;
      ctx_we <= sys_we;
      ctx_addr <= sys_addr[10:2];
      ctx_owner_host <= 1'b0;
    end else if (ctx_grant_host) begin
      ctx_req <= 1'b1;
      ctx_we <= host_we;
      ctx_addr <= host_addr[8:0];
      ctx_owner_host <= 1'b1;
    end
  end

  always_comb begin
    if (ctx_grant_cpu) begin
      ctx_wdata_next = sys_wdata;
    end else if (ctx_grant_host) begin
      ctx_wdata_next = host_wdata;
    end else begin
      ctx_wdata_next = ctx_wdata;
    end
  end

  // Accumulation bank
  assign bank_grant_cpu = !bank_req && cpu_active && cpu_target == TARGET_BANK;
  assign bank_grant_host = !bank_req && !bank_grant_cpu && host_active && host_target == TARGET_BANK && !bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req <= 1'b0;
      bank_addr <= 9'd0;
      bank_owner_host <= 1'b0;
    end else if (bank_ack) begin
      bank_req <= 1'b0;
    end else if (bank_grant_cpu) begin
      bank_req <= 1'b1;
      bank_addr <= sys_addr[10:2];
      bank_owner_host <= 1'b0;
    end else if (bank_grant_host) begin
      bank_req <= 1'b1;
      bank_addr <= host_addr[8:0];
      bank_owner_host <= 1'b1;
    end
  end

  // Instruction and data memory
  assign hmem_grant = !hmem_req && host_active && host_target == TARGET_HMEM && !bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hmem_req <= 1'b0;
      hmem_we <= 1'b0;
      hmem_addr <= 11'd0;
    end else if (hmem_ack) begin
      hmem_req <= 1'b0;
    end else if (hmem_grant) begin
      hmem_req <= 1'b1;
      hmem_we <= host_we;
      hmem_addr <= host_addr[10:0];
    end
  end

  assign hmem_wdata_next = hmem_grant ? host_wdata : hmem_wdata;

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Processor first
  assign cpu_reg_access = cpu_active && cpu_target == TARGET_REGS;
  assign host_reg_access = host_active && host_target == TARGET_REGS && !cpu_reg_access;

  assign reg_offset = cpu_reg_access ? sys_addr[6:2] : host_addr[4:0];
  assign reg_wdata = cpu_reg_access ? sys_wdata : host_wdata;
  assign reg_write = (cpu_reg_access && sys_we) || (host_reg_access && host_we);

  // Read data
  // The processor and the host each get their own read multiplexer, so the
  // processor-first select of reg_offset stays out of both read paths.
  assign read_offset[0] = sys_addr[6:2];
  assign read_offset[1] = host_addr[4:0];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      case (read_offset[port])
        REG_ID:                     read_value[port] = ID_VALUE;
        REG_CONTROL:                read_value[port] = {26'd0, irq_sample_lost_enable, control};
        REG_STATUS:                 read_value[port] = {25'd0, sample_lost, bist_active, block_overrun, ctx_error, overrun, engine_busy, sample_in_reset};
        REG_CHANNEL_ENABLE:         read_value[port] = {8'd0, channel_enable_reg};
        REG_CHANNEL_IDLE:           read_value[port] = {8'd0, channel_idle};
        REG_BLOCKS_PER_INTEGRATION: read_value[port] = {24'd0, blocks_per_integration_reg};
        REG_INTEGRATION_COUNT:      read_value[port] = integration_count;
        REG_BLOCK_COUNT:            read_value[port] = block_count;
        REG_IRQ_STATUS:             read_value[port] = {29'd0, irq_sample_lost, irq_status};
        REG_PPS_BLOCK:              read_value[port] = pps_block;
        REG_PPS_OFFSET:             read_value[port] = pps_offset;
        REG_LAST_BLOCK_CYCLES:      read_value[port] = {16'd0, last_block_cycles};
        REG_MAX_SWITCH_CYCLES:      read_value[port] = {24'd0, max_switch_cycles};
        REG_SCRATCH:                read_value[port] = scratch;
        REG_BIST_RESULT:            read_value[port] = {25'd0, bist_busy, bist_fail_index, bist_fail, bist_done};
        default:                    read_value[port] = 32'd0;
      endcase
    end
  end

  assign cpu_reg_rdata = read_value[0];
  assign host_reg_rdata = read_value[1];

  // Read-write registers
  always_comb begin
    control_next = control;
    channel_enable_next = channel_enable_reg;
    blocks_per_integration_next = blocks_per_integration_reg;
    scratch_next = scratch;
    if (reg_write) begin
      case (reg_offset)
        REG_CONTROL: begin
          control_next = reg_wdata[4:0];
        end
        REG_CHANNEL_ENABLE: begin
          channel_enable_next = reg_wdata[23:0];
        end
        REG_BLOCKS_PER_INTEGRATION: begin
          blocks_per_integration_next = reg_wdata[7:0];
        end
        REG_SCRATCH: begin
          scratch_next = reg_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Register clock gate
  // ==========================================================================

  // The read-write registers, the two read data registers and the two write
  // data registers load only in a cycle in which the processor or the host
  // has an access in progress. The exact write strobes decode the
  // processor's address behind its own pipeline, too deep for a gate enable.
  // Reset opens the gate too, because a simulation that starts in reset
  // applies the reset only at a clock edge.
  assign register_clock_enable = !rst_n || cpu_active || host_active;

  clock_gate u_register_clock_gate (
    .clk         (clk),
    .enable      (register_clock_enable),
    .test_enable (test_mode),
    .gclk        (register_clk)
  );

  always_ff @(posedge register_clk) begin
    sys_rdata <= sys_rdata_next;
    host_rdata <= host_rdata_next;
    ctx_wdata <= ctx_wdata_next;
    hmem_wdata <= hmem_wdata_next;
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= CONTROL_RESET;
      channel_enable_reg <= 24'd0;
      blocks_per_integration_reg <= BPI_RESET;
      scratch <= 32'd0;
    end else begin
      control <= control_next;
      channel_enable_reg <= channel_enable_next;
      blocks_per_integration_reg <= blocks_per_integration_next;
      scratch <= scratch_next;
    end
  end

  assign register_current = {sys_rdata, host_rdata, ctx_wdata, hmem_wdata, control,
                             channel_enable_reg, blocks_per_integration_reg, scratch};
  assign register_next = {sys_rdata_next, host_rdata_next, ctx_wdata_next, hmem_wdata_next, control_next,
                          channel_enable_next, blocks_per_integration_next, scratch_next};

  register_gate_holds: assert property (@(posedge clk) disable iff (!rst_n) !register_clock_enable |-> register_next == register_current);

  // Sticky status and interrupts
  // An event in the same cycle as its clear wins, so that no event is lost.
  assign swap_ack_write = cpu_reg_access && sys_we && reg_offset == REG_SWAP_ACK;
  assign status_clear_write = reg_write && reg_offset == REG_STATUS_CLEAR;
  assign irq_status_write = reg_write && reg_offset == REG_IRQ_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      ctx_error <= 1'b0;
      block_overrun <= 1'b0;
    end else begin
      if (swap && swap_pending && !swap_ack_write) begin
        overrun <= 1'b1;
      end else if (status_clear_write && reg_wdata[2]) begin
        overrun <= 1'b0;
      end

      if (ctx_error_set) begin
        ctx_error <= 1'b1;
      end else if (status_clear_write && reg_wdata[3]) begin
        ctx_error <= 1'b0;
      end

      if (block_overrun_set) begin
        block_overrun <= 1'b1;
      end else if (status_clear_write && reg_wdata[4]) begin
        block_overrun <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      irq_status <= 2'b00;
    end else begin
      if (swap) begin
        swap_pending <= 1'b1;
      end else if (swap_ack_write) begin
        swap_pending <= 1'b0;
      end

      if (swap) begin
        irq_status[0] <= 1'b1;
      end else if (irq_status_write && reg_wdata[0]) begin
        irq_status[0] <= 1'b0;
      end

      if (pps_pulse) begin
        irq_status[1] <= 1'b1;
      end else if (irq_status_write && reg_wdata[1]) begin
        irq_status[1] <= 1'b0;
      end
    end
  end

  // Sample-clock loss
  // CONTROL[5] is a flop of its own on the ungated clock, so the gated
  // CONTROL flops stay exactly as they are in the routed database.
  assign control_write = reg_write && reg_offset == REG_CONTROL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_sample_lost_enable <= 1'b0;
      sample_lost <= 1'b0;
      irq_sample_lost <= 1'b0;
    end else begin
      if (control_write) begin
        irq_sample_lost_enable <= reg_wdata[5];
      end

      if (sample_lost_set) begin
        sample_lost <= 1'b1;
      end else if (status_clear_write && reg_wdata[6]) begin
        sample_lost <= 1'b0;
      end

      if (sample_lost_set) begin
        irq_sample_lost <= 1'b1;
      end else if (irq_status_write && reg_wdata[2]) begin
        irq_sample_lost <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The irq flop drives its pad directly for the clock-to-out budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
      max_switch_clear <= 1'b0;
    end else begin
      irq <= |(irq_status & control[4:3]) || (irq_sample_lost && irq_sample_lost_enable);
      max_switch_clear <= reg_write && reg_offset == REG_MAX_SWITCH_CYCLES;
    end
  end

  assign irq_external = swap_pending;
  assign engine_run = control[0];
  assign sample_reset_req = control[1];
  assign cpu_reset = control[2];
  assign channel_enable = channel_enable_reg;
  assign blocks_per_integration = (blocks_per_integration_reg == 8'd0) ? 8'd1 : blocks_per_integration_reg;

endmodule
