// ============================================================================
// loop_cpu.sv  RV32IM loop processor, six-stage pipeline
// ============================================================================

module loop_cpu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cpu_reset,

  output logic [3:0]   imem_men,
  output logic         imem_wen,
  output logic         imem_ren,
  output logic [7:0]   imem_addr,
  output logic [31:0]  imem_din,
  input  logic [127:0] imem_rdata,

  output logic [1:0]   dmem_men,
  output logic         dmem_wen,
  output logic         dmem_ren,
  output logic [7:0]   dmem_addr,
  output logic [31:0]  dmem_din,
  output logic [31:0]  dmem_bm,
  input  logic [63:0]  dmem_rdata,

  input  logic         hmem_req,
  input  logic         hmem_we,
  input  logic [10:0]  hmem_addr,
  input  logic [31:0]  hmem_wdata,
  output logic         hmem_ack,
  output logic [31:0]  hmem_rdata,

  output logic         sys_req,
  output logic         sys_we,
  output logic [31:0]  sys_addr,
  output logic [31:0]  sys_wdata,
  input  logic         sys_ack,
  input  logic [31:0]  sys_rdata,

  input  logic         irq_external,
  input  logic         hold,
  output logic         hold_ack
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic        clear;
  (* keep *) logic clear_fetch;
  (* keep *) logic clear_state;
  logic        hold_block;
  logic        host_wait_fetch;
  logic        host_wait_data;
  logic        host_active;

  // fetch and decode
  logic        fetch_issue;
  logic [11:2] fetch_address;
  logic        fetch_idle;
  logic        head_valid;
  logic [31:0] head_instruction;
  logic [31:0] head_pc;
  logic [31:0] sequential_pc;
  logic        id_fire;
  logic        ex_load;
  logic [4:0]  id_rs1;
  logic [4:0]  id_rs2;
  logic [4:0]  id_rd;
  logic        id_uses_rs1;
  logic        id_uses_rs2;
  logic        id_writes_rd;
  logic [31:0] id_immediate;
  logic [3:0]  id_alu_op;
  logic        id_operand_a_pc;
  logic        id_operand_a_zero;
  logic        id_operand_b_immediate;
  logic        id_result_link;
  logic        id_is_branch;
  logic        id_is_jal;
  logic        id_is_jalr;
  logic        id_is_load;
  logic        id_is_store;
  logic        id_load_unsigned;
  logic        id_is_multiply;
  logic        id_is_divide;
  logic        id_is_csr;
  logic        id_csr_write;
  logic        id_csr_immediate;
  logic        id_is_ecall;
  logic        id_is_ebreak;
  logic        id_is_mret;
  logic        id_is_wfi;
  logic        id_illegal;
  logic [31:0] id_rs1_value;
  logic [31:0] id_rs2_value;

  // execute
  logic        ex_valid;
  logic        ex_live;
  logic [31:0] ex_pc;
  logic [2:0]  ex_funct3;
  logic [4:0]  ex_rs1;
  logic [4:0]  ex_rs2;
  logic [4:0]  ex_rd;
  logic        ex_uses_rs1;
  logic        ex_uses_rs2;
  logic        ex_writes_rd;
  logic [31:0] ex_immediate;
  logic [3:0]  ex_alu_op;
  logic        ex_operand_a_pc;
  logic        ex_operand_a_zero;
  logic        ex_operand_b_immediate;
  logic        ex_result_link;
  logic        ex_is_branch;
  logic        ex_is_jal;
  logic        ex_is_jalr;
  logic        ex_is_load;
  logic        ex_is_store;
  logic        ex_load_unsigned;
  logic        ex_is_multiply;
  logic        ex_is_divide;
  logic        ex_is_csr;
  logic        ex_csr_write;
  logic        ex_csr_immediate;
  logic        ex_is_ecall;
  logic        ex_is_ebreak;
  logic        ex_is_mret;
  logic        ex_is_wfi;
  logic        ex_illegal;
  logic [31:0] ex_rs1_value;
  logic [31:0] ex_rs2_value;

  logic        wb_hit_rs1;
  logic        wb_hit_rs2;
  logic        ex_match_rs1;
  logic        ex_match_rs2;
  logic        mem_match_rs1;
  logic        mem_match_rs2;
  logic        ex_hit_next_rs1;
  logic        ex_hit_next_rs2;
  logic        mem_hit_next_rs1;
  logic        mem_hit_next_rs2;
  logic        wb_hit_next_rs1;
  logic        wb_hit_next_rs2;
  logic        operand_a_pc_next;
  logic        operand_a_zero_next;
  logic        operand_b_immediate_next;
  logic [3:0]  operand_a_select;
  logic [3:0]  operand_b_select;
  logic [2:0]  rs1_select_next;
  logic [2:0]  rs2_select_next;
  (* keep *) logic [2:0] rs1_select;
  (* keep *) logic [2:0] rs2_select;
  (* keep *) logic [2:0] multiplicand_select;
  (* keep *) logic [2:0] multiplier_select;
  logic [31:0] multiplicand_value;
  logic [31:0] multiplier_value;
  logic        load_hit_rs1;
  logic        load_hit_rs2;
  logic        load_wait;
  logic        mem_hit_rs1;
  logic        mem_hit_rs2;
  logic        mem_wait;
  logic [31:0] rs1_value;
  logic [31:0] rs2_value;
  logic [31:0] rs1_refresh;
  logic [31:0] rs2_refresh;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] alu_result;
  logic        alu_equal;
  logic        alu_less;
  logic        alu_less_unsigned;
  logic        branch_condition;
  logic        take_jump;
  logic [16:0] address_low;
  logic [15:0] address_high_no_carry;
  logic [15:0] address_high_carry;
  logic [31:0] effective_address;
  logic [16:0] target_low;
  logic [15:0] target_high_no_carry;
  logic [15:0] target_high_carry;
  logic [31:0] branch_target;
  logic [31:0] jump_target;
  logic [31:0] link_value;
  logic        target_misaligned;
  logic        lsu_to_data_memory;
  logic        lsu_to_system;
  logic        lsu_misaligned;
  logic        lsu_macro;
  logic [7:0]  lsu_word;
  logic [31:0] lsu_write_data;
  logic [31:0] lsu_bit_mask;
  logic        data_read;
  logic        store_conflict;
  logic        branch_odd;
  logic        branch_checked;
  logic        branch_checked_taken;
  logic        csr_commit;
  logic [31:0] csr_read_data;
  logic        id_csr_illegal;
  logic        ex_csr_illegal;
  logic        csr_busy;
  logic        csr_write_pending;
  logic        interrupt_pending;
  logic        wake;
  logic [31:0] trap_vector;
  logic [31:0] return_pc;
  logic        divider_idle;
  logic        divider_done;
  logic [31:0] divider_result;
  logic        exception;
  logic [3:0]  exception_code;
  logic        take_interrupt;
  logic        ex_active;
  logic        ex_wait;
  logic        ex_trap;
  logic        ex_complete;
  logic        ex_commit;
  logic        redirect;
  logic [31:0] redirect_pc;
  logic        redirect_pending;
  logic [31:0] redirect_target;
  logic [31:0] redirect_address;
  logic        trap_pending;
  logic        trap_pending_interrupt;
  logic [3:0]  trap_pending_code;
  logic [31:2] trap_pending_pc;
  logic        return_pending;
  logic [31:0] ex_result;

  // memory
  logic        mem_valid;
  logic [4:0]  mem_rd;
  logic        mem_writes_rd;
  logic [31:0] mem_result;
  logic        mem_is_multiply;
  logic        mem_late;
  logic        mem_multiply_high;
  logic        mem_is_system;
  logic        mem_is_store;
  logic        store_write;
  logic        store_macro;
  logic [7:0]  store_word;
  logic [31:0] store_data;
  logic [31:0] store_mask;
  logic        mem_load_data_memory;
  logic        mem_load_none;
  logic [31:0] system_load_value;
  logic [31:0] mem_address;
  logic [31:0] mem_store_data;
  logic [1:0]  mem_size;
  logic        mem_load_unsigned;
  logic        mem_stall;
  logic [31:0] multiplier_low;
  logic [31:0] multiplier_high;
  logic [31:0] mem_final;

  // write-back
  logic        wb_valid;
  logic [4:0]  wb_rd;
  logic        wb_writes_rd;
  logic [31:0] wb_value;
  logic        wb_load_data_memory;
  logic        wb_multiply_high;
  logic        wb_late;
  logic [1:0]  wb_size;
  logic        wb_load_unsigned;
  logic [1:0]  wb_offset;
  logic        wb_macro;
  logic [31:0] load_value;
  logic [31:0] wb_result;

  // The processor-alone reset is a synchronous clear, so the host memory port
  // keeps working while the host loads code. It is registered here in three
  // kept copies, one for the pipeline, one for fetch and one for the CSRs and
  // divider, because the host register sits far away and each copy drives
  // hundreds of flip-flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b1;
      clear_fetch <= 1'b1;
      clear_state <= 1'b1;
    end else begin
      clear <= cpu_reset;
      clear_fetch <= cpu_reset;
      clear_state <= cpu_reset;
    end
  end
  assign hold_block = hold | hold_ack;

  // ==========================================================================
  // Fetch
  // ==========================================================================

  cpu_fetch u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear_fetch),
    .redirect         (redirect_pending),
    .redirect_pc      (redirect_address),
    .block            (hold_block | host_wait_fetch),
    .pop              (id_fire),
    .imem_rdata       (imem_rdata),
    .issue            (fetch_issue),
    .fetch_address    (fetch_address),
    .head_valid       (head_valid),
    .head_instruction (head_instruction),
    .head_pc          (head_pc),
    .sequential_pc    (sequential_pc),
    .idle             (fetch_idle)
  );

  // ==========================================================================
  // Decode and register read
  // ==========================================================================

  cpu_decode u_decode (
    .instruction         (head_instruction),
    .rs1                 (id_rs1),
    .rs2                 (id_rs2),
    .rd                  (id_rd),
    .uses_rs1            (id_uses_rs1),
    .uses_rs2            (id_uses_rs2),
    .writes_rd           (id_writes_rd),
    .immediate           (id_immediate),
    .alu_op              (id_alu_op),
    .operand_a_pc        (id_operand_a_pc),
    .operand_a_zero      (id_operand_a_zero),
    .operand_b_immediate (id_operand_b_immediate),
    .result_link         (id_result_link),
    .is_branch           (id_is_branch),
    .is_jal              (id_is_jal),
    .is_jalr             (id_is_jalr),
    .is_load             (id_is_load),
    .is_store            (id_is_store),
    .load_unsigned       (id_load_unsigned),
    .is_multiply         (id_is_multiply),
    .is_divide           (id_is_divide),
    .is_csr              (id_is_csr),
    .csr_write           (id_csr_write),
    .csr_immediate       (id_csr_immediate),
    .is_ecall            (id_is_ecall),
    .is_ebreak           (id_is_ebreak),
    .is_mret             (id_is_mret),
    .is_wfi              (id_is_wfi),
    .illegal             (id_illegal)
  );

  cpu_regfile u_regfile (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .read_a_index (id_rs1),
    .read_b_index (id_rs2),
    .read_a_data  (id_rs1_value),
    .read_b_data  (id_rs2_value),
    .write_enable (wb_valid & wb_writes_rd),
    .write_index  (wb_rd),
    .write_data   (wb_result)
  );

  // Fetch takes a redirect one cycle after execute decides it. The instruction
  // that entered execute in the redirect cycle is squashed in the next one,
  // and decode waits for that cycle, because its head is still on the old path.
  // The stage register loads whenever execute frees up, and only ex_valid
  // waits for the stall terms, which keeps the hold and host waits off the
  // wide enable. An instruction loaded without ex_valid is loaded again when
  // it fires.
  assign ex_live = ex_valid && !redirect_pending;
  assign ex_load = head_valid && !redirect_pending && (!ex_valid || ex_complete);
  assign id_fire = ex_load && !mem_stall && !hold_block && !host_wait_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
      ex_rd <= 5'd0;
      ex_writes_rd <= 1'b0;
      ex_is_branch <= 1'b0;
      ex_is_jal <= 1'b0;
      ex_is_jalr <= 1'b0;
      ex_is_load <= 1'b0;
      ex_is_store <= 1'b0;
      ex_is_multiply <= 1'b0;
      ex_is_divide <= 1'b0;
      ex_is_csr <= 1'b0;
      ex_csr_write <= 1'b0;
      ex_is_ecall <= 1'b0;
      ex_is_ebreak <= 1'b0;
      ex_is_mret <= 1'b0;
      ex_is_wfi <= 1'b0;
      ex_illegal <= 1'b0;
      ex_csr_illegal <= 1'b0;
    end else if (clear) begin
      ex_valid <= 1'b0;
    end else if (ex_load) begin
      ex_valid <= id_fire;
      ex_rd <= id_rd;
      ex_writes_rd <= id_writes_rd;
      ex_is_branch <= id_is_branch;
      ex_is_jal <= id_is_jal;
      ex_is_jalr <= id_is_jalr;
      ex_is_load <= id_is_load;
      ex_is_store <= id_is_store;
      ex_is_multiply <= id_is_multiply;
      ex_is_divide <= id_is_divide;
      ex_is_csr <= id_is_csr;
      ex_csr_write <= id_csr_write;
      ex_is_ecall <= id_is_ecall;
      ex_is_ebreak <= id_is_ebreak;
      ex_is_mret <= id_is_mret;
      ex_is_wfi <= id_is_wfi;
      ex_illegal <= id_illegal;
      ex_csr_illegal <= id_csr_illegal;
    end else if (ex_complete || redirect_pending) begin
      ex_valid <= 1'b0;
    end
  end

  // Operands are refreshed while an instruction waits in execute, because the
  // value it forwards from write-back is gone a cycle later. This is also how
  // a load result from write-back reaches a waiting instruction.
  always_ff @(posedge clk) begin
    if (ex_load) begin
      ex_pc <= head_pc;
      link_value <= sequential_pc;
      ex_funct3 <= head_instruction[14:12];
      ex_rs1 <= id_rs1;
      ex_rs2 <= id_rs2;
      ex_uses_rs1 <= id_uses_rs1;
      ex_uses_rs2 <= id_uses_rs2;
      ex_immediate <= id_immediate;
      ex_alu_op <= id_alu_op;
      ex_operand_a_pc <= id_operand_a_pc;
      ex_operand_a_zero <= id_operand_a_zero;
      ex_operand_b_immediate <= id_operand_b_immediate;
      ex_result_link <= id_result_link;
      ex_load_unsigned <= id_load_unsigned;
      ex_csr_immediate <= id_csr_immediate;
      ex_rs1_value <= id_rs1_value;
      ex_rs2_value <= id_rs2_value;
    end else if (ex_valid) begin
      ex_rs1_value <= rs1_refresh;
      ex_rs2_value <= rs2_refresh;
    end
  end

  // ==========================================================================
  // Execute
  // ==========================================================================

  // Forwarding
  // The hits are registered, worked out from the registers that memory,
  // write-back and execute will hold in the next cycle. This keeps the index
  // compares off the operand multiplexers.
  assign ex_match_rs1 = ex_load ? (id_rs1 == ex_rd) : (ex_rs1 == ex_rd);
  assign ex_match_rs2 = ex_load ? (id_rs2 == ex_rd) : (ex_rs2 == ex_rd);
  assign mem_match_rs1 = ex_load ? (id_rs1 == mem_rd) : (ex_rs1 == mem_rd);
  assign mem_match_rs2 = ex_load ? (id_rs2 == mem_rd) : (ex_rs2 == mem_rd);
  assign ex_hit_next_rs1 = ex_commit && ex_writes_rd && ex_match_rs1;
  assign ex_hit_next_rs2 = ex_commit && ex_writes_rd && ex_match_rs2;

  always_comb begin
    if (clear) begin
      mem_hit_next_rs1 = 1'b0;
      mem_hit_next_rs2 = 1'b0;
      wb_hit_next_rs1 = 1'b0;
      wb_hit_next_rs2 = 1'b0;
    end else if (mem_stall) begin
      mem_hit_next_rs1 = mem_writes_rd && (mem_rd == ex_rs1);
      mem_hit_next_rs2 = mem_writes_rd && (mem_rd == ex_rs2);
      wb_hit_next_rs1 = 1'b0;
      wb_hit_next_rs2 = 1'b0;
    end else begin
      mem_hit_next_rs1 = ex_hit_next_rs1;
      mem_hit_next_rs2 = ex_hit_next_rs2;
      wb_hit_next_rs1 = mem_valid && mem_writes_rd && mem_match_rs1 && !ex_hit_next_rs1;
      wb_hit_next_rs2 = mem_valid && mem_writes_rd && mem_match_rs2 && !ex_hit_next_rs2;
    end
  end

  // The ALU operands get one-hot selects of their own, which fold the program
  // counter, zero and immediate choices into the forwarding multiplexer.
  assign operand_a_pc_next = ex_load ? id_operand_a_pc : ex_operand_a_pc;
  assign operand_a_zero_next = ex_load ? id_operand_a_zero : ex_operand_a_zero;
  assign operand_b_immediate_next = ex_load ? id_operand_b_immediate : ex_operand_b_immediate;

  // The register operands get one-hot selects too, in kept copies for the
  // multiplier and for the other users, to split the fanout of each select.
  assign rs1_select_next = {!mem_hit_next_rs1 && !wb_hit_next_rs1, wb_hit_next_rs1, mem_hit_next_rs1};
  assign rs2_select_next = {!mem_hit_next_rs2 && !wb_hit_next_rs2, wb_hit_next_rs2, mem_hit_next_rs2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_hit_rs1 <= 1'b0;
      mem_hit_rs2 <= 1'b0;
      wb_hit_rs1 <= 1'b0;
      wb_hit_rs2 <= 1'b0;
      operand_a_select <= 4'b0;
      operand_b_select <= 4'b0;
      rs1_select <= 3'b100;
      rs2_select <= 3'b100;
      multiplicand_select <= 3'b100;
      multiplier_select <= 3'b100;
    end else begin
      rs1_select <= rs1_select_next;
      rs2_select <= rs2_select_next;
      multiplicand_select <= rs1_select_next;
      multiplier_select <= rs2_select_next;
      mem_hit_rs1 <= mem_hit_next_rs1;
      mem_hit_rs2 <= mem_hit_next_rs2;
      wb_hit_rs1 <= wb_hit_next_rs1;
      wb_hit_rs2 <= wb_hit_next_rs2;
      operand_a_select[0] <= !operand_a_zero_next && !operand_a_pc_next && mem_hit_next_rs1;
      operand_a_select[1] <= !operand_a_zero_next && !operand_a_pc_next && wb_hit_next_rs1;
      operand_a_select[2] <= !operand_a_zero_next && !operand_a_pc_next && !mem_hit_next_rs1 && !wb_hit_next_rs1;
      operand_a_select[3] <= !operand_a_zero_next && operand_a_pc_next;
      operand_b_select[0] <= !operand_b_immediate_next && mem_hit_next_rs2;
      operand_b_select[1] <= !operand_b_immediate_next && wb_hit_next_rs2;
      operand_b_select[2] <= !operand_b_immediate_next && !mem_hit_next_rs2 && !wb_hit_next_rs2;
      operand_b_select[3] <= operand_b_immediate_next;
    end
  end

  // Data memory loads and upper multiply halves finish in write-back and are
  // not forwarded into execute. The instruction waits one cycle and picks the
  // value up through its operand register, to keep the macro output and the
  // upper product select off the address adder and the operand logic.
  assign load_hit_rs1 = wb_hit_rs1 && wb_late;
  assign load_hit_rs2 = wb_hit_rs2 && wb_late;
  // Store data is the exception, because it only passes the lane steering on
  // its way to a register.
  assign load_wait = ex_live && ((ex_uses_rs1 && load_hit_rs1) || (ex_uses_rs2 && load_hit_rs2 && !ex_is_store));

  // Load and multiply results are not ready in memory, so an instruction that
  // needs one waits a cycle in execute. This check is made in execute from the
  // registered hits rather than in decode, which keeps the decoded register
  // indices off the fire decision and the fetch queue.
  assign mem_wait = ex_live && mem_late && ((ex_uses_rs1 && mem_hit_rs1) || (ex_uses_rs2 && mem_hit_rs2));

  assign rs1_value = (mem_result & {32{rs1_select[0]}}) | (wb_value & {32{rs1_select[1]}}) |
                     (ex_rs1_value & {32{rs1_select[2]}});
  assign rs2_value = (mem_result & {32{rs2_select[0]}}) | (wb_value & {32{rs2_select[1]}}) |
                     (ex_rs2_value & {32{rs2_select[2]}});
  assign multiplicand_value = (mem_result & {32{multiplicand_select[0]}}) | (wb_value & {32{multiplicand_select[1]}}) |
                              (ex_rs1_value & {32{multiplicand_select[2]}});
  assign multiplier_value = (mem_result & {32{multiplier_select[0]}}) | (wb_value & {32{multiplier_select[1]}}) |
                            (ex_rs2_value & {32{multiplier_select[2]}});

  assign rs1_refresh = load_hit_rs1 ? wb_result : rs1_value;
  assign rs2_refresh = load_hit_rs2 ? wb_result : rs2_value;

  assign operand_a = (mem_result & {32{operand_a_select[0]}}) | (wb_value & {32{operand_a_select[1]}}) |
                     (ex_rs1_value & {32{operand_a_select[2]}}) | (ex_pc & {32{operand_a_select[3]}});
  assign operand_b = (mem_result & {32{operand_b_select[0]}}) | (wb_value & {32{operand_b_select[1]}}) |
                     (ex_rs2_value & {32{operand_b_select[2]}}) | (ex_immediate & {32{operand_b_select[3]}});

  cpu_alu u_alu (
    .op            (ex_alu_op),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .result        (alu_result),
    .equal         (alu_equal),
    .less          (alu_less),
    .less_unsigned (alu_less_unsigned)
  );

  // Branches and jumps
  always_comb begin
    case (ex_funct3)
      3'b000:  branch_condition = alu_equal;
      3'b001:  branch_condition = !alu_equal;
      3'b100:  branch_condition = alu_less;
      3'b101:  branch_condition = !alu_less;
      3'b110:  branch_condition = alu_less_unsigned;
      3'b111:  branch_condition = !alu_less_unsigned;
      default: branch_condition = 1'b0;
    endcase
  end

  // Carry-select address sum, with the same structure as the ALU adder
  assign address_low = {1'b0, rs1_value[15:0]} + {1'b0, ex_immediate[15:0]};
  assign address_high_no_carry = rs1_value[31:16] + ex_immediate[31:16];
  assign address_high_carry = rs1_value[31:16] - ~ex_immediate[31:16];
  assign effective_address = {(address_high_carry & {16{address_low[16]}}) | (address_high_no_carry & {16{!address_low[16]}}),
                              address_low[15:0]};
  assign target_low = {1'b0, ex_pc[15:0]} + {1'b0, ex_immediate[15:0]};
  assign target_high_no_carry = ex_pc[31:16] + ex_immediate[31:16];
  assign target_high_carry = ex_pc[31:16] - ~ex_immediate[31:16];
  assign branch_target = {(target_high_carry & {16{target_low[16]}}) | (target_high_no_carry & {16{!target_low[16]}}),
                          target_low[15:0]};
  assign jump_target = ex_is_jalr ? {effective_address[31:1], 1'b0} : branch_target;
  assign take_jump = ex_is_jal || ex_is_jalr || (ex_is_branch && branch_condition);

  // Program counters are word aligned, so only the immediate and, for JALR,
  // the address sum decide bit 1 of a target. A branch to a misaligned target
  // spends a second cycle in execute with its outcome registered, to keep the
  // compare off the trap logic.
  assign branch_odd = ex_is_branch && ex_immediate[1];
  assign target_misaligned = (ex_is_jal && ex_immediate[1]) || (ex_is_jalr && effective_address[1]) ||
                             (branch_odd && branch_checked_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_checked <= 1'b0;
      branch_checked_taken <= 1'b0;
    end else if (clear || id_fire) begin
      branch_checked <= 1'b0;
      branch_checked_taken <= 1'b0;
    end else if (ex_active && branch_odd) begin
      branch_checked <= 1'b1;
      branch_checked_taken <= branch_condition;
    end
  end

  // Loads and stores
  cpu_lsu u_lsu (
    .is_load        (ex_is_load),
    .is_store       (ex_is_store),
    .size           (ex_funct3[1:0]),
    .region         (effective_address[31:28]),
    .offset         (effective_address[10:0]),
    .store_value    (rs2_refresh),
    .to_data_memory (lsu_to_data_memory),
    .to_system      (lsu_to_system),
    .misaligned     (lsu_misaligned),
    .macro          (lsu_macro),
    .word           (lsu_word),
    .write_data     (lsu_write_data),
    .bit_mask       (lsu_bit_mask)
  );

  // A load reads the macro in every cycle it spends in execute, whatever its
  // region, because a read that is not used is harmless and the enable then
  // stays off the address carry. Stores write a cycle later from the memory
  // stage, and a load behind one waits for the port.
  assign data_read = ex_live && ex_is_load;
  assign store_conflict = ex_is_load && store_write;

  // Control and status registers
  // Legality is decoded from the instruction in decode, to keep the address
  // decode off the trap logic.
  assign csr_commit = ex_active && ex_is_csr && !csr_busy && !take_interrupt && !ex_illegal && !ex_csr_illegal;

  cpu_csr u_csr (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .clear             (clear_state),
    .decode_address    (id_immediate[11:0]),
    .decode_write      (id_csr_write),
    .decode_illegal    (id_csr_illegal),
    .address           (ex_immediate[11:0]),
    .op                (ex_funct3[1:0]),
    .write_request     (ex_csr_write),
    .operand           (ex_csr_immediate ? {27'b0, ex_rs1} : rs1_value),
    .commit            (csr_commit),
    .read_data         (csr_read_data),
    .busy              (csr_busy),
    .write_pending     (csr_write_pending),
    .retire            (ex_commit),
    .trap_enter        (trap_pending),
    .trap_interrupt    (trap_pending_interrupt),
    .trap_code         (trap_pending_code),
    .trap_pc           (trap_pending_pc),
    .trap_return       (return_pending),
    .irq_external      (irq_external),
    .interrupt_pending (interrupt_pending),
    .wake              (wake),
    .trap_vector       (trap_vector),
    .return_pc         (return_pc)
  );

  // Multiply and divide
  cpu_multiplier u_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .advance       (ex_is_multiply),
    .advance_upper (mem_is_multiply),
    .op            (ex_funct3[1:0]),
    .multiplicand  (multiplicand_value),
    .multiplier    (multiplier_value),
    .result_low    (multiplier_low),
    .result_high   (multiplier_high)
  );

  cpu_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (clear_state),
    .present   (ex_is_divide),
    .start     (ex_active & ex_is_divide & divider_idle),
    .abort     (trap_pending),
    .consume   (ex_commit & ex_is_divide),
    .op        (ex_funct3[1:0]),
    .dividend  (rs1_value),
    .divisor   (rs2_value),
    .idle      (divider_idle),
    .done      (divider_done),
    .result    (divider_result)
  );

  // Traps, in priority order
  always_comb begin
    exception = 1'b1;
    if (ex_illegal || (ex_is_csr && ex_csr_illegal)) begin
      exception_code = 4'd2;
    end else if (ex_is_ecall) begin
      exception_code = 4'd11;
    end else if (ex_is_ebreak) begin
      exception_code = 4'd3;
    end else if (target_misaligned) begin
      exception_code = 4'd0;
    end else if (lsu_misaligned) begin
      exception_code = ex_is_load ? 4'd4 : 4'd6;
    end else begin
      exception = 1'b0;
      exception_code = 4'd0;
    end
  end

  // WFI completes once an enabled interrupt is pending, which is then taken
  // on the next instruction, so mepc points past the WFI.
  assign take_interrupt = interrupt_pending && !ex_is_wfi;
  // Execute is also held in the cycle in which a CSR write lands
  assign ex_active = ex_live && !mem_stall && !mem_wait && !load_wait && !store_conflict && !csr_write_pending;
  assign ex_wait = (ex_is_divide && !divider_done) || (ex_is_wfi && !wake && !hold) || (branch_odd && !branch_checked) ||
                   (ex_is_csr && csr_busy);
  assign ex_trap = ex_active && (take_interrupt || exception);
  // Only a trap can end a wait early. A divide or WFI raises no exception,
  // and a CSR instruction that waits for the counters traps at once when it
  // is illegal.
  assign ex_complete = ex_active && (take_interrupt || !ex_wait);
  assign ex_commit = ex_complete && !ex_trap;

  assign redirect = ex_trap || (ex_commit && (ex_is_mret || take_jump));

  // Trap entry and return update the CSRs one cycle late, in the cycle in
  // which execute is squashed by the redirect, so nothing reads them between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redirect_pending <= 1'b0;
      trap_pending <= 1'b0;
      return_pending <= 1'b0;
    end else begin
      redirect_pending <= redirect && !clear;
      trap_pending <= ex_trap && !clear;
      return_pending <= ex_commit && ex_is_mret && !clear;
    end
  end

  always_ff @(posedge clk) begin
    redirect_target <= redirect_pc;
    trap_pending_interrupt <= take_interrupt;
    trap_pending_code <= take_interrupt ? 4'd11 : exception_code;
    trap_pending_pc <= ex_pc[31:2];
  end

  // The trap vector is chosen after the register, from trap_pending, to keep
  // the trap decision off the 32 target bits.
  assign redirect_pc = ex_is_mret ? return_pc : jump_target;
  assign redirect_address = trap_pending ? trap_vector : redirect_target;

  always_comb begin
    if (ex_result_link) begin
      ex_result = link_value;
    end else if (ex_is_csr) begin
      ex_result = csr_read_data;
    end else if (ex_is_divide) begin
      ex_result = divider_result;
    end else begin
      ex_result = alu_result;
    end
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
      mem_rd <= 5'd0;
      mem_writes_rd <= 1'b0;
      mem_is_multiply <= 1'b0;
      mem_late <= 1'b0;
      mem_multiply_high <= 1'b0;
      mem_is_system <= 1'b0;
      mem_is_store <= 1'b0;
      store_write <= 1'b0;
      mem_load_data_memory <= 1'b0;
      mem_load_none <= 1'b0;
      mem_size <= 2'b0;
      mem_load_unsigned <= 1'b0;
    end else if (clear) begin
      mem_valid <= 1'b0;
      store_write <= 1'b0;
    end else if (!mem_stall) begin
      mem_valid <= ex_commit;
      mem_rd <= ex_rd;
      mem_writes_rd <= ex_writes_rd;
      mem_is_multiply <= ex_is_multiply;
      mem_late <= ex_is_load || ex_is_multiply;
      mem_multiply_high <= ex_funct3[1:0] != 2'b00;
      mem_is_system <= (ex_is_load || (ex_is_store && (ex_funct3[1:0] == 2'b10))) && lsu_to_system;
      mem_is_store <= ex_is_store;
      store_write <= ex_commit && ex_is_store && lsu_to_data_memory;
      mem_load_data_memory <= ex_is_load && lsu_to_data_memory;
      mem_load_none <= ex_is_load && !lsu_to_data_memory && !lsu_to_system;
      mem_size <= ex_funct3[1:0];
      mem_load_unsigned <= ex_load_unsigned;
    end
  end

  // Only a system access stalls the memory stage, and it uses neither the
  // result nor the data memory store registers, so these load in every cycle
  // and the stall stays off their enables.
  always_ff @(posedge clk) begin
    mem_result <= ex_result;
    store_macro <= lsu_macro;
    store_word <= lsu_word;
    store_data <= lsu_write_data;
    store_mask <= lsu_bit_mask;
  end

  always_ff @(posedge clk) begin
    if (!mem_stall) begin
      mem_address <= effective_address;
      mem_store_data <= rs2_refresh;
    end
  end

  // System bus, held until acknowledged
  assign mem_stall = mem_valid && mem_is_system && !sys_ack;
  assign sys_req = mem_valid && mem_is_system && !clear && !cpu_reset;
  assign sys_we = mem_is_store;
  assign sys_addr = {mem_address[31:2], 2'b00};
  assign sys_wdata = mem_store_data;

  // System loads are word transfers, narrowed here. Narrow system stores are
  // dropped.
  cpu_load_align u_system_align (
    .word        (sys_rdata),
    .offset      (mem_address[1:0]),
    .size        (mem_size),
    .zero_extend (mem_load_unsigned),
    .value       (system_load_value)
  );

  always_comb begin
    if (mem_is_multiply) begin
      mem_final = multiplier_low;
    end else if (mem_load_none) begin
      mem_final = 32'b0;
    end else if (mem_is_system) begin
      mem_final = system_load_value;
    end else begin
      mem_final = mem_result;
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_rd <= 5'd0;
      wb_writes_rd <= 1'b0;
      wb_load_data_memory <= 1'b0;
      wb_multiply_high <= 1'b0;
      wb_size <= 2'b0;
      wb_load_unsigned <= 1'b0;
      wb_offset <= 2'b0;
      wb_macro <= 1'b0;
    end else if (clear) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= mem_valid && !mem_stall;
      wb_rd <= mem_rd;
      wb_writes_rd <= mem_writes_rd;
      wb_load_data_memory <= mem_load_data_memory;
      wb_multiply_high <= mem_is_multiply && mem_multiply_high;
      wb_size <= mem_size;
      wb_load_unsigned <= mem_load_unsigned;
      wb_offset <= mem_address[1:0];
      wb_macro <= mem_address[10];
    end
  end

  always_ff @(posedge clk) begin
    wb_value <= mem_final;
  end

  cpu_load_align u_load_align (
    .word        (wb_macro ? dmem_rdata[63:32] : dmem_rdata[31:0]),
    .offset      (wb_offset),
    .size        (wb_size),
    .zero_extend (wb_load_unsigned),
    .value       (load_value)
  );

  assign wb_late = wb_load_data_memory || wb_multiply_high;

  always_comb begin
    if (wb_load_data_memory) begin
      wb_result = load_value;
    end else if (wb_multiply_high) begin
      wb_result = multiplier_high;
    end else begin
      wb_result = wb_value;
    end
  end

  // ==========================================================================
  // Memory pins, host port and hold
  // ==========================================================================

  cpu_host_port u_host_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .fetch_issue     (fetch_issue),
    .fetch_address   (fetch_address),
    .data_read       (data_read),
    .data_macro      (lsu_macro),
    .data_word       (lsu_word),
    .store_write     (store_write),
    .store_macro     (store_macro),
    .store_word      (store_word),
    .store_data      (store_data),
    .store_mask      (store_mask),
    .hold_block      (hold_block),
    .held            (hold_ack),
    .host_wait_fetch (host_wait_fetch),
    .host_wait_data  (host_wait_data),
    .host_active     (host_active),
    .imem_men        (imem_men),
    .imem_wen        (imem_wen),
    .imem_ren        (imem_ren),
    .imem_addr       (imem_addr),
    .imem_din        (imem_din),
    .imem_rdata      (imem_rdata),
    .dmem_men        (dmem_men),
    .dmem_wen        (dmem_wen),
    .dmem_ren        (dmem_ren),
    .dmem_addr       (dmem_addr),
    .dmem_din        (dmem_din),
    .dmem_bm         (dmem_bm),
    .dmem_rdata      (dmem_rdata),
    .hmem_req        (hmem_req),
    .hmem_we         (hmem_we),
    .hmem_addr       (hmem_addr),
    .hmem_wdata      (hmem_wdata),
    .hmem_ack        (hmem_ack),
    .hmem_rdata      (hmem_rdata)
  );

  // Held once the pipeline has drained and no access is in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_ack <= 1'b0;
    end else begin
      hold_ack <= hold && !ex_valid && !mem_valid && !wb_valid && fetch_idle && !host_active;
    end
  end

endmodule
