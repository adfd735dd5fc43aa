// ============================================================================
// gating_tb.sv  Testbench of dumps, multiplies, divides and traps
// ============================================================================

`timescale 1ns/1ps

module gating_tb;

  // ==========================================================================
  // Ports of the chip
  // ==========================================================================

  logic       clk       = 1'b0;
  logic       rst_n     = 1'b0;
  logic       fe_clk    = 1'b0;
  logic [1:0] fe_l1_i   = 2'b00;
  logic [1:0] fe_l1_q   = 2'b00;
  logic [1:0] fe_l2_i   = 2'b00;
  logic [1:0] fe_l2_q   = 2'b00;
  logic [1:0] fe_l5_i   = 2'b00;
  logic [1:0] fe_l5_q   = 2'b00;
  logic       spi_cs_n  = 1'b1;
  logic       spi_sclk  = 1'b0;
  logic       spi_mosi  = 1'b0;
  wire        spi_miso;
  logic       pps_in    = 1'b0;
  wire        irq;
  logic       tck       = 1'b0;
  logic       tms       = 1'b1;
  logic       tdi       = 1'b0;
  logic       trst_n    = 1'b0;
  wire        tdo;
  logic       scan_en   = 1'b0;
  logic       test_mode = 1'b0;
  logic [1:0] scan_in   = 2'b00;
  wire  [1:0] scan_out;

  logic miso_pull = 1'b0;
  logic tdo_pull  = 1'b0;

  assign (weak0, weak1) spi_miso = miso_pull;
  assign (weak0, weak1) tdo      = tdo_pull;

  eolienne dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe_clk    (fe_clk),
    .fe_l1_i   (fe_l1_i),
    .fe_l1_q   (fe_l1_q),
    .fe_l2_i   (fe_l2_i),
    .fe_l2_q   (fe_l2_q),
    .fe_l5_i   (fe_l5_i),
    .fe_l5_q   (fe_l5_q),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .pps_in    (pps_in),
    .irq       (irq),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Register map and host address map
  // ==========================================================================

  `include "tb_registers.svh"

  localparam int SAMPLES_PER_BLOCK = 1024;
  localparam int CHANNELS          = 24;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real   period_ns    = 7.142;
  real   fe_period_ns = 28.571;
  int    seed         = 1;
  string test_name    = "dumps";
  int    errors       = 0;
  int    taps         = 11;
  int    bank_words   = 8;

  // ==========================================================================
  // Core clock
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Checks and end of run
  // ==========================================================================

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failed checks)", errors);
      $error("%0d checks failed in run %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[%0t] FAIL %s", $time, message);
    if (errors >= 40) begin
      $display("stopping after %0d failed checks", errors);
      finish_run();
    end
  endtask

  task automatic give_up(input string message);
    errors++;
    $display("[%0t] FAIL %s", $time, message);
    finish_run();
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        $display("[%0t] FAIL watchdog: run %s did not finish within %0.0f us", $time, test_name, limit_us);
        $display("BENCH FAIL (watchdog)");
        $error("watchdog expired");
        $finish;
      end
    join_none
  endtask

  // ==========================================================================
  // Units of the top-level testbench
  // ==========================================================================

  `include "tb_host.svh"
  `include "tb_samples.svh"
  `include "tb_channels.svh"
  `include "tb_chip.svh"
  `include "tb_loss.svh"

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic random_block_values();
    for (int b = 0; b < MAX_BLOCKS; b++)
      block_values[b] = 12'($urandom);
  endtask

  // Words the programs never write, so that a missing store shows
  task automatic fill_data_memory(input int count);
    logic [31:0] data[$];

    data = {};
    for (int i = 0; i < count; i++)
      data.push_back(32'hDEAD_0000 | 32'(i));
    spi_write(DMEM_BASE, data);
  endtask

  // Loads a program with the processor held in reset, then releases it.
  task automatic start_program(input logic [31:0] program_words[$], input int data_words,
                               input logic [31:0] control);
    reg_write(REG_CONTROL, control | CPU_RESET);
    spi_write(IMEM_BASE, program_words);
    fill_data_memory(data_words);
    reg_write(REG_SCRATCH, 32'h0);
    reg_write(REG_CONTROL, control);
  endtask

  task automatic wait_end_marker(input string what);
    wait_register(REG_SCRATCH, 32'hFFFF_FFFF, 32'h600D, 30, {what, ": end marker in SCRATCH"});
  endtask

  task automatic expect_data(input string what, input int word, input logic [31:0] seen,
                             input logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s: data word %0d is 0x%08h, expected 0x%08h", what, word, seen, wanted));
  endtask

  // ==========================================================================
  // Dumps across swaps
  // ==========================================================================

  localparam int DUMP_CHANNELS               = 3;
  localparam int DUMP_BLOCKS_PER_INTEGRATION = 2;
  localparam int DUMP_INTEGRATIONS           = 4;

  // Channel 2 runs only the first block of integration 2 and none of
  // integration 3, so its words in bank 1 must still hold integration 1.
  localparam int DUMP_PAUSED_CHANNEL = 2;

  task automatic check_dump_bank(input int integration);
    logic [63:0] words[$];
    logic [63:0] channel_words[$];
    int          first;
    int          last;

    bank_read_range(0, DUMP_CHANNELS * bank_words, words);
    for (int c = 0; c < DUMP_CHANNELS; c++) begin
      first = DUMP_BLOCKS_PER_INTEGRATION * integration;
      last  = first + DUMP_BLOCKS_PER_INTEGRATION - 1;
      if (c == DUMP_PAUSED_CHANNEL && integration == 2)
        last = first;
      if (c == DUMP_PAUSED_CHANNEL && integration == 3) begin
        first = DUMP_BLOCKS_PER_INTEGRATION;
        last  = first + DUMP_BLOCKS_PER_INTEGRATION - 1;
      end
      static_integration(c, first, last);
      channel_words = words[c * bank_words : c * bank_words + bank_words - 1];
      check_bank_channel(c, channel_words, $sformatf("integration %0d", integration));
    end
  endtask

  task automatic run_dumps();
    logic [31:0] count;

    start_watchdog(3000.0);
    power_up();
    identify();
    random_block_values();
    for (int c = 0; c < DUMP_CHANNELS; c++)
      set_random_static_context(c);
    context_write_range(0, 8 * DUMP_CHANNELS);
    reg_write(REG_BLOCKS_PER_INTEGRATION, DUMP_BLOCKS_PER_INTEGRATION);
    reg_write(REG_CHANNEL_ENABLE, (1 << DUMP_CHANNELS) - 1);
    reg_write(REG_CONTROL, ENGINE_RUN | CPU_RESET);
    sample_source = SOURCE_STATIC;

    // Integration i becomes readable at the start of block 2i + 2. The bench
    // stops fe_clk just after that block is captured, so that no swap comes
    // while it reads the bank.
    for (int i = 0; i < DUMP_INTEGRATIONS; i++) begin
      fe_run_to(DUMP_BLOCKS_PER_INTEGRATION * (i + 1) * SAMPLES_PER_BLOCK + SAMPLES_PER_BLOCK - 1);
      wait_register(REG_STATUS, ENGINE_BUSY, 32'h0, 20, $sformatf("integration %0d: engine idle", i));
      expect_register(REG_INTEGRATION_COUNT, 32'hFFFF_FFFF, 32'(i + 1), $sformatf("swap %0d", i + 1));
      expect_register(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'(DUMP_BLOCKS_PER_INTEGRATION * (i + 1) + 1),
                      $sformatf("blocks at swap %0d", i + 1));
      check_dump_bank(i);
      if (i == 1)
        reg_write(REG_CHANNEL_ENABLE, ((1 << DUMP_CHANNELS) - 1) & ~(1 << DUMP_PAUSED_CHANNEL));
    end
    reg_read(REG_INTEGRATION_COUNT, count);
    $display("dumps: %0d swaps, %0d channels checked after each", count, DUMP_CHANNELS);
  endtask

  // ==========================================================================
  // Multiplies and divides
  // ==========================================================================

  // Operands of the multiply program
  localparam logic [31:0] MUL_A0 = 32'hFFFF_FFF9;
  localparam logic [31:0] MUL_A1 = 32'h1234_5678;
  localparam logic [31:0] MUL_A2 = 32'h89AB_CDEF;
  localparam logic [31:0] MUL_A3 = 32'h7FFF_FFFF;

  // Multiply program: back-to-back products with negative operands, and
  // upper halves used by the next instruction. Results from 0x1000_0000.
  //   0x00  lui    s0, 0x10000
  //   0x04  li     a0, -7
  //   0x08  lui    a1, 0x12345
  //   0x0c  addi   a1, a1, 0x678
  //   0x10  lui    a2, 0x89abd
  //   0x14  addi   a2, a2, -0x211
  //   0x18  lui    a3, 0x80000
  //   0x1c  addi   a3, a3, -1
  //   0x20  mul    t0, a0, a1
  //   0x24  mulh   t1, a0, a1
  //   0x28  sw     t0, 0(s0)
  //   0x2c  sw     t1, 4(s0)
  //   0x30  mul    t0, a2, a3
  //   0x34  mulh   t1, a0, a1
  //   0x38  sw     t0, 8(s0)
  //   0x3c  sw     t1, 12(s0)
  //   0x40  mul    t0, a2, a2
  //   0x44  mulhsu t1, a2, a1
  //   0x48  mulhu  t2, a2, a0
  //   0x4c  mulh   t3, a2, a0
  //   0x50  sw     t0, 16(s0)
  //   0x54  sw     t1, 20(s0)
  //   0x58  sw     t2, 24(s0)
  //   0x5c  sw     t3, 28(s0)
  //   0x60  mulh   t1, a2, a3
  //   0x64  add    t2, t1, a0
  //   0x68  sw     t2, 32(s0)
  //   0x6c  mulhu  t1, a0, a0
  //   0x70  xor    t2, t1, a1
  //   0x74  sw     t2, 36(s0)
  //   0x78  mulhsu t1, a0, a2
  //   0x7c  sub    t2, a1, t1
  //   0x80  sw     t2, 40(s0)
  //   0x84  mulh   t1, a2, a2
  //   0x88  nop
  //   0x8c  srai   t2, t1, 3
  //   0x90  sw     t2, 44(s0)
  //   0x94  mul    t1, a0, a2
  //   0x98  addi   t2, t1, 1
  //   0x9c  sw     t2, 48(s0)
  //   0xa0  lui    t0, 0x40000
  //   0xa4  lui    t1, 0x6
  //   0xa8  addi   t1, t1, 0xd
  //   0xac  sw     t1, 60(t0)
  //   0xb0  j      0xb0
  task automatic load_multiply_program(output logic [31:0] program_words[$]);
    program_words = {32'h10000437, 32'hFF900513, 32'h123455B7, 32'h67858593,
                     32'h89ABD637, 32'hDEF60613, 32'h800006B7, 32'hFFF68693,
                     32'h02B502B3, 32'h02B51333, 32'h00542023, 32'h00642223,
                     32'h02D602B3, 32'h02B51333, 32'h00542423, 32'h00642623,
                     32'h02C602B3, 32'h02B62333, 32'h02A633B3, 32'h02A61E33,
                     32'h00542823, 32'h00642A23, 32'h00742C23, 32'h01C42E23,
                     32'h02D61333, 32'h00A303B3, 32'h02742023, 32'h02A53333,
                     32'h00B343B3, 32'h02742223, 32'h02C52333, 32'h406583B3,
                     32'h02742423, 32'h02C61333, 32'h00000013, 32'h40335393,
                     32'h02742623, 32'h02C50333, 32'h00130393, 32'h02742823,
                     32'h400002B7, 32'h00006337, 32'h00D30313, 32'h0262AE23,
                     32'h0000006F};
  endtask

  function automatic logic [63:0] product_ss(input logic [31:0] a, input logic [31:0] b);
    return {{32{a[31]}}, a} * {{32{b[31]}}, b};
  endfunction

  function automatic logic [63:0] product_su(input logic [31:0] a, input logic [31:0] b);
    return {{32{a[31]}}, a} * {32'h0, b};
  endfunction

  function automatic logic [63:0] product_uu(input logic [31:0] a, input logic [31:0] b);
    return {32'h0, a} * {32'h0, b};
  endfunction

  // Results of the multiply program from the RV32M definitions
  function automatic logic [31:0] multiply_result(input int index);
    logic [63:0] product;

    case (index)
      0, 1, 3: product = product_ss(MUL_A0, MUL_A1);
      2, 8:    product = product_ss(MUL_A2, MUL_A3);
      4, 11:   product = product_ss(MUL_A2, MUL_A2);
      7:       product = product_ss(MUL_A2, MUL_A0);
      5:       product = product_su(MUL_A2, MUL_A1);
      6:       product = product_uu(MUL_A2, MUL_A0);
      9:       product = product_uu(MUL_A0, MUL_A0);
      10:      product = product_su(MUL_A0, MUL_A2);
      default: product = product_ss(MUL_A0, MUL_A2);
    endcase

    case (index)
      0, 2, 4: return product[31:0];
      8:       return product[63:32] + MUL_A0;
      9:       return product[63:32] ^ MUL_A1;
      10:      return MUL_A1 - product[63:32];
      11:      return 32'($signed(product[63:32]) >>> 3);
      12:      return product[31:0] + 32'd1;
      default: return product[63:32];
    endcase
  endfunction

  // Divide loop, left running until the processor-alone reset cuts it.
  //   0x00  lui  s0, 0x10000
  //   0x04  lui  a0, 0xf4
  //   0x08  addi a0, a0, 0x243
  //   0x0c  li   a1, 7
  //   0x10  div  t0, a0, a1
  //   0x14  rem  t1, a0, a1
  //   0x18  sw   t0, 64(s0)
  //   0x1c  addi a0, a0, 13
  //   0x20  j    0x10
  task automatic load_divide_loop(output logic [31:0] program_words[$]);
    program_words = {32'h10000437, 32'h000F4537, 32'h24350513, 32'h00700593,
                     32'h02B542B3, 32'h02B56333, 32'h04542023, 32'h00D50513,
                     32'hFF1FF06F};
  endtask

  // A divide as the first instruction. Only x0 has a known value after a
  // processor-alone reset, so the first three divide zero by zero.
  //   0x00  div  t0, zero, zero
  //   0x04  rem  t1, zero, zero
  //   0x08  divu t2, zero, zero
  //   0x0c  lui  s0, 0x10000
  //   0x10  sw   t0, 0(s0)
  //   0x14  sw   t1, 4(s0)
  //   0x18  sw   t2, 8(s0)
  //   0x1c  li   a0, -1000
  //   0x20  li   a1, 7
  //   0x24  div  t0, a0, a1
  //   0x28  rem  t1, a0, a1
  //   0x2c  divu t2, a0, a1
  //   0x30  remu t3, a0, a1
  //   0x34  sw   t0, 12(s0)
  //   0x38  sw   t1, 16(s0)
  //   0x3c  sw   t2, 20(s0)
  //   0x40  sw   t3, 24(s0)
  //   0x44  div  t0, a1, a0
  //   0x48  addi t1, t0, 5
  //   0x4c  sw   t1, 28(s0)
  //   0x50  lui  t0, 0x40000
  //   0x54  lui  t1, 0x6
  //   0x58  addi t1, t1, 0xd
  //   0x5c  sw   t1, 60(t0)
  //   0x60  j    0x60
  task automatic load_divide_first(output logic [31:0] program_words[$]);
    program_words = {32'h020042B3, 32'h02006333, 32'h020053B3, 32'h10000437,
                     32'h00542023, 32'h00642223, 32'h00742423, 32'hC1800513,
                     32'h00700593, 32'h02B542B3, 32'h02B56333, 32'h02B553B3,
                     32'h02B57E33, 32'h00542623, 32'h00642823, 32'h00742A23,
                     32'h01C42C23, 32'h02A5C2B3, 32'h00528313, 32'h00642E23,
                     32'h400002B7, 32'h00006337, 32'h00D30313, 32'h0262AE23,
                     32'h0000006F};
  endtask

  function automatic logic [31:0] divide_result(input int index);
    logic signed [31:0] dividend;
    logic signed [31:0] divisor;

    dividend = -32'sd1000;
    divisor  = 32'sd7;
    case (index)
      0:  return 32'hFFFF_FFFF;
      1:  return 32'h0;
      2:  return 32'hFFFF_FFFF;
      3:  return dividend / divisor;
      4:  return dividend % divisor;
      5:  return $unsigned(dividend) / $unsigned(divisor);
      6:  return $unsigned(dividend) % $unsigned(divisor);
      default: return (divisor / dividend) + 32'sd5;
    endcase
  endfunction

  task automatic check_divide_first(input string what);
    logic [31:0] data[$];

    wait_end_marker(what);
    spi_read(DMEM_BASE, 8, data);
    for (int i = 0; i < 8; i++)
      expect_data(what, i, data[i], divide_result(i));
  endtask

  task automatic run_multiply_divide();
    logic [31:0] program_words[$];
    logic [31:0] data[$];
    logic [31:0] value;

    start_watchdog(1500.0);
    power_up();
    identify();

    // Multiplies
    load_multiply_program(program_words);
    start_program(program_words, 16, 32'h0);
    wait_end_marker("multiply");
    spi_read(DMEM_BASE, 13, data);
    for (int i = 0; i < 13; i++)
      expect_data("multiply", i, data[i], multiply_result(i));

    // Processor-alone reset in the middle of the divide loop
    load_divide_loop(program_words);
    start_program(program_words, 17, 32'h0);
    core_cycles($urandom_range(300, 400));
    reg_write(REG_CONTROL, CPU_RESET);
    host_read(DMEM_BASE + 16'd16, value);
    if (value[31:16] == 16'hDEAD || value < 32'd142857)
      fail($sformatf("divide loop: quotient word reads 0x%08h", value));

    load_divide_first(program_words);
    start_program(program_words, 8, 32'h0);
    check_divide_first("divide first after a reset in a divide");

    // Again from a divider that is idle with old operands
    start_program(program_words, 8, 32'h0);
    check_divide_first("divide first after a reset while idle");
  endtask

  // ==========================================================================
  // Traps
  // ==========================================================================

  localparam logic [31:0] ECALL_FIRST  = 32'h48;
  localparam logic [31:0] ECALL_SECOND = 32'h60;

  // Two ecalls, the first with MIE set and the second with it clear. The
  // handler at mtvec records mcause, mepc and mstatus from 0x1000_0040 and
  // returns to the instruction after the ecall.
  //   0x00  j     0x38
  //   0x04  nop
  //   0x08  nop
  //   0x0c  nop
  //   0x10  csrr  t5, mcause
  //   0x14  csrr  t6, mepc
  //   0x18  csrr  t4, mstatus
  //   0x1c  sw    t5, 0(s1)
  //   0x20  sw    t6, 4(s1)
  //   0x24  sw    t4, 8(s1)
  //   0x28  addi  s1, s1, 12
  //   0x2c  addi  t6, t6, 4
  //   0x30  csrw  mepc, t6
  //   0x34  mret
  //   0x38  lui   s0, 0x10000
  //   0x3c  addi  s1, s0, 64
  //   0x40  li    a0, 0
  //   0x44  csrsi mstatus, 8
  //   0x48  ecall
  //   0x4c  addi  a0, a0, 1
  //   0x50  sw    a0, 0(s0)
  //   0x54  csrr  t0, mstatus
  //   0x58  sw    t0, 4(s0)
  //   0x5c  csrci mstatus, 8
  //   0x60  ecall
  //   0x64  addi  a0, a0, 1
  //   0x68  sw    a0, 8(s0)
  //   0x6c  csrr  t0, mstatus
  //   0x70  sw    t0, 12(s0)
  //   0x74  sub   t0, s1, s0
  //   0x78  sw    t0, 16(s0)
  //   0x7c  lui   t0, 0x40000
  //   0x80  lui   t1, 0x6
  //   0x84  addi  t1, t1, 0xd
  //   0x88  sw    t1, 60(t0)
  //   0x8c  j     0x8c
  task automatic load_ecall_program(output logic [31:0] program_words[$]);
    program_words = {32'h0380006F, 32'h00000013, 32'h00000013, 32'h00000013,
                     32'h34202F73, 32'h34102FF3, 32'h30002EF3, 32'h01E4A023,
                     32'h01F4A223, 32'h01D4A423, 32'h00C48493, 32'h004F8F93,
                     32'h341F9073, 32'h30200073, 32'h10000437, 32'h04040493,
                     32'h00000513, 32'h30046073, 32'h00000073, 32'h00150513,
                     32'h00A42023, 32'h300022F3, 32'h00542223, 32'h30047073,
                     32'h00000073, 32'h00150513, 32'h00A42423, 32'h300022F3,
                     32'h00542623, 32'h408482B3, 32'h00542823, 32'h400002B7,
                     32'h00006337, 32'h00D30313, 32'h0262AE23, 32'h0000006F};
  endtask

  task automatic run_traps();
    logic [31:0] program_words[$];
    logic [31:0] data[$];

    start_watchdog(1000.0);
    power_up();
    identify();
    load_ecall_program(program_words);
    start_program(program_words, 24, 32'h0);
    wait_end_marker("ecall");
    spi_read(DMEM_BASE, 22, data);

    // Each ecall returns once, to the instruction after it
    expect_data("after the first ecall", 0, data[0], 32'd1);
    expect_data("after the second ecall", 2, data[2], 32'd2);
    expect_data("trap records", 4, data[4], 32'd64 + 32'd24);

    // mret takes MIE from MPIE and sets MPIE
    expect_data("mstatus MIE and MPIE after the first mret", 1, data[1] & 32'h88, 32'h88);
    expect_data("mstatus MIE and MPIE after the second mret", 3, data[3] & 32'h88, 32'h80);

    // The trap saves the cause, the ecall's address and MIE into MPIE
    expect_data("mcause of the first ecall", 16, data[16], 32'd11);
    expect_data("mepc of the first ecall", 17, data[17], ECALL_FIRST);
    expect_data("mstatus in the first trap", 18, data[18] & 32'h88, 32'h80);
    expect_data("mcause of the second ecall", 19, data[19], 32'd11);
    expect_data("mepc of the second ecall", 20, data[20], ECALL_SECOND);
    expect_data("mstatus in the second trap", 21, data[21] & 32'h88, 32'h00);
  endtask

  // ==========================================================================
  // External interrupt
  // ==========================================================================

  localparam int          INTERRUPT_SWAPS = 3;
  localparam logic [31:0] LOOP_FIRST      = 32'h60;
  localparam logic [31:0] LOOP_LAST       = 32'h68;

  // The handler at mtvec acknowledges the swap, copies INTEGRATION_COUNT into
  // SCRATCH, records mcause, mepc and mstatus, counts itself and returns to
  // the loop, which counts from 0x1000_0010.
  //   0x00  j     0x40
  //   0x04  nop
  //   0x08  nop
  //   0x0c  nop
  //   0x10  sw    zero, 36(ra)
  //   0x14  lw    t1, 28(ra)
  //   0x18  sw    t1, 60(ra)
  //   0x1c  csrr  t5, mcause
  //   0x20  sw    t5, 0(s0)
  //   0x24  csrr  t6, mepc
  //   0x28  sw    t6, 4(s0)
  //   0x2c  csrr  t4, mstatus
  //   0x30  sw    t4, 8(s0)
  //   0x34  addi  s3, s3, 1
  //   0x38  sw    s3, 12(s0)
  //   0x3c  mret
  //   0x40  lui   ra, 0x40000
  //   0x44  lui   s0, 0x10000
  //   0x48  li    s2, 0
  //   0x4c  li    s3, 0
  //   0x50  li    t0, 1
  //   0x54  slli  t0, t0, 11
  //   0x58  csrw  mie, t0
  //   0x5c  csrsi mstatus, 8
  //   0x60  addi  s2, s2, 1
  //   0x64  sw    s2, 16(s0)
  //   0x68  j     0x60
  task automatic load_interrupt_program(output logic [31:0] program_words[$]);
    program_words = {32'h0400006F, 32'h00000013, 32'h00000013, 32'h00000013,
                     32'h0200A223, 32'h01C0A303, 32'h0260AE23, 32'h34202F73,
                     32'h01E42023, 32'h34102FF3, 32'h01F42223, 32'h30002EF3,
                     32'h01D42423, 32'h00198993, 32'h01342623, 32'h30200073,
                     32'h400000B7, 32'h10000437, 32'h00000913, 32'h00000993,
                     32'h00100293, 32'h00B29293, 32'h30429073, 32'h30046073,
                     32'h00190913, 32'h01242823, 32'hFF9FF06F};
  endtask

  task automatic run_interrupt();
    logic [31:0] program_words[$];
    logic [31:0] data[$];
    logic [31:0] first;
    logic [31:0] second;

    start_watchdog(1500.0);
    power_up();
    identify();
    random_block_values();
    set_random_static_context(0);
    context_write_range(0, 8);
    reg_write(REG_BLOCKS_PER_INTEGRATION, 1);
    reg_write(REG_CHANNEL_ENABLE, 32'h1);
    load_interrupt_program(program_words);
    start_program(program_words, 5, IRQ_SWAP_ENABLE);
    core_cycles(100);
    reg_write(REG_CONTROL, ENGINE_RUN | IRQ_SWAP_ENABLE);

    // One swap at the start of every block after block 0
    sample_source = SOURCE_STATIC;
    fe_run_to((INTERRUPT_SWAPS + 1) * SAMPLES_PER_BLOCK - 1);
    core_cycles(200);
    expect_register(REG_INTEGRATION_COUNT, 32'hFFFF_FFFF, INTERRUPT_SWAPS, "swaps");
    spi_read(DMEM_BASE, 5, data);
    expect_data("handler entries, one a swap", 3, data[3], INTERRUPT_SWAPS);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, INTERRUPT_SWAPS, "INTEGRATION_COUNT copied by the last handler");
    expect_register(REG_STATUS, OVERRUN, 32'h0, "every swap acknowledged before the next");
    expect_data("mcause of the external interrupt", 0, data[0], 32'h8000_000B);
    if (data[1] < LOOP_FIRST || data[1] > LOOP_LAST || data[1][1:0] != 2'b00)
      fail($sformatf("interrupt: mepc 0x%08h is not an instruction of the loop", data[1]));
    expect_data("mstatus in the handler", 2, data[2] & 32'h88, 32'h80);

    // The loop goes on after the last return
    host_read(DMEM_BASE + 16'd4, first);
    host_read(DMEM_BASE + 16'd4, second);
    if (!(second > first))
      fail($sformatf("interrupt: loop counter went from %0d to %0d after the returns", first, second));

    // The host side of the same swaps
    if (irq !== 1'b1)
      fail("interrupt: irq pin low with IRQ_STATUS[0] set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    core_cycles(4);
    if (irq !== 1'b0)
      fail("interrupt: irq pin high after IRQ_STATUS[0] was cleared");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  function automatic bit selected(input string name);
    string chosen;

    chosen = "dumps";
    void'($value$plusargs("test=%s", chosen));
    return chosen == name;
  endfunction

  task automatic start_run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
  endtask

  initial begin
    string chosen;

    chosen = "dumps";
    void'($value$plusargs("test=%s", chosen));
    if (!(chosen inside {"dumps", "multiply_divide", "traps", "interrupt"}))
      give_up($sformatf("unknown test %s", chosen));
  end

  initial if (selected("dumps")) begin
    start_run();
    run_dumps();
    finish_run();
  end

  initial if (selected("multiply_divide")) begin
    start_run();
    run_multiply_divide();
    finish_run();
  end

  initial if (selected("traps")) begin
    start_run();
    run_traps();
    finish_run();
  end

  initial if (selected("interrupt")) begin
    start_run();
    run_interrupt();
    finish_run();
  end

endmodule
