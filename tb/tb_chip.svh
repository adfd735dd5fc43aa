// ============================================================================
// tb_chip.svh  Chip reset, identification and processor programs
// ============================================================================

  // Two fe_clk periods plus two core periods.
  localparam real CHIP_RESET_MIN_NS = 72.0;
  localparam real TRST_MIN_NS       = 10.0;

  // ==========================================================================
  // Chip reset
  // ==========================================================================

  // Pulses rst_n with fe_clk stopped, so that the stream restarts at sample 0.
  // Two fe_clk edges then release the sample domain, and the next edge
  // captures sample 0.
  task automatic chip_reset(input real low_ns);
    if (fe_active)
      fe_stop();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    fe_restart_stream();
    core_cycles(4);
    fe_pulses(2);
  endtask

  // Power-up: TAP and chip in reset, then released.
  // The resets start high for a moment so that their fall is an edge, which
  // the asynchronous resets of a cycle-based simulation need to act.
  task automatic power_up();
    rst_n  = 1'b1;
    trst_n = 1'b1;
    #(1.0);
    rst_n  = 1'b0;
    trst_n = 1'b0;
    tms    = 1'b1;
    fe_restart_stream();
    #(200.0);
    trst_n = 1'b1;
    #(20.0);
    rst_n  = 1'b1;
    core_cycles(4);
    fe_pulses(2);
  endtask

  // Reads ID and takes the tap count from it.
  task automatic identify();
    logic [31:0] value;

    reg_read(REG_ID, value);
    if (value[31:16] !== 16'h454F || value[15:8] !== 8'h00)
      fail($sformatf("ID reads 0x%08h, expected 0x454F00nn", value));
    taps = int'(value[7:0]);
    if (taps < 7 || taps > 15) begin
      give_up($sformatf("ID gives %0d taps, outside 7 to 15", taps));
    end
    bank_words = (2 * taps + 2) / 3;
  endtask

  // ==========================================================================
  // Processor programs
  // ==========================================================================

  // Counter: stores 1, 2, 3 ... into SCRATCH without end.
  //   0x00  lui  ra, 0x40000
  //   0x04  li   sp, 0
  //   0x08  addi sp, sp, 1
  //   0x0c  sw   sp, 60(ra)
  //   0x10  j    0x08
  task automatic load_counter_program();
    logic [31:0] program_words[$];

    program_words = {32'h400000B7, 32'h00000113, 32'h00110113, 32'h0220AE23, 32'hFF9FF06F};
    spi_write(IMEM_BASE, program_words);
  endtask

  // Swap acknowledge: the interrupt handler at mtvec (0x10) writes SWAP_ACK,
  // then copies INTEGRATION_COUNT into SCRATCH.
  //   0x00  j    0x20
  //   0x10  sw   zero, 36(ra)
  //   0x14  lw   t1, 28(ra)
  //   0x18  sw   t1, 60(ra)
  //   0x1c  mret
  //   0x20  lui  ra, 0x40000
  //   0x24  li   t0, 1
  //   0x28  slli t0, t0, 11
  //   0x2c  csrw mie, t0
  //   0x30  csrsi mstatus, 8
  //   0x34  j    0x34
  task automatic load_acknowledge_program();
    logic [31:0] program_words[$];

    program_words = {32'h0200006F, 32'h00000013, 32'h00000013, 32'h00000013,
                     32'h0200A223, 32'h01C0A303, 32'h0260AE23, 32'h30200073,
                     32'h400000B7, 32'h00100293, 32'h00B29293, 32'h30429073,
                     32'h30046073, 32'h0000006F};
    spi_write(IMEM_BASE, program_words);
  endtask

  // ==========================================================================
  // Common checks
  // ==========================================================================

  task automatic expect_sticky_clear(input string what);
    expect_register(REG_STATUS, OVERRUN | CTX_ERROR | BLOCK_OVERRUN, 32'h0, what);
  endtask

  // Checks the registers that a chip reset clears, with fe_clk stopped.
  task automatic expect_reset_registers(input string what);
    logic [31:0] data[$];

    spi_read(REGISTER_BASE, 17, data);
    expect_equal({what, ": CONTROL"}, data[REG_CONTROL], 32'h4);
    expect_word({what, ": STATUS"}, REG_STATUS, REG_STATUS, data[REG_STATUS], 32'h0);
    expect_equal({what, ": CHANNEL_ENABLE"}, data[REG_CHANNEL_ENABLE], 32'h0);
    expect_equal({what, ": CHANNEL_IDLE"}, data[REG_CHANNEL_IDLE], 32'h00FF_FFFF);
    expect_equal({what, ": BLOCKS_PER_INTEGRATION"}, data[REG_BLOCKS_PER_INTEGRATION], 32'd34);
    expect_equal({what, ": INTEGRATION_COUNT"}, data[REG_INTEGRATION_COUNT], 32'h0);
    expect_equal({what, ": BLOCK_COUNT"}, data[REG_BLOCK_COUNT], 32'h0);
    expect_word({what, ": IRQ_STATUS"}, REG_IRQ_STATUS, REG_IRQ_STATUS, data[REG_IRQ_STATUS], 32'h0);
    expect_equal({what, ": PPS_BLOCK"}, data[REG_PPS_BLOCK], 32'h0);
    expect_equal({what, ": PPS_OFFSET"}, data[REG_PPS_OFFSET], 32'h0);
    expect_equal({what, ": LAST_BLOCK_CYCLES"}, data[REG_LAST_BLOCK_CYCLES], 32'h0);
    expect_equal({what, ": MAX_SWITCH_CYCLES"}, data[REG_MAX_SWITCH_CYCLES], 32'h0);
    expect_equal({what, ": SCRATCH"}, data[REG_SCRATCH], 32'h0);
    expect_equal({what, ": BIST_RESULT"}, data[REG_BIST_RESULT], 32'h0);
    if (irq !== 1'b0)
      fail({what, ": irq is not low"});
  endtask

  // Memory test pattern: each word carries its own address.
  function automatic logic [31:0] pattern_word(input logic [15:0] address, input logic [15:0] tag);
    return {tag, address};
  endfunction

  task automatic write_pattern(input logic [15:0] address, input int count, input logic [15:0] tag);
    logic [31:0] data[$];

    data = {};
    for (int i = 0; i < count; i++)
      data.push_back(pattern_word(address + 16'(i), tag));
    spi_write(address, data);
  endtask

  task automatic expect_pattern(input logic [15:0] address, input int count, input logic [15:0] tag,
                                input string what);
    logic [31:0] data[$];

    spi_read(address, count, data);
    for (int i = 0; i < count; i++)
      if (data[i] !== pattern_word(address + 16'(i), tag))
        fail($sformatf("%s: word 0x%04h reads 0x%08h, expected 0x%08h", what, address + 16'(i), data[i],
                       pattern_word(address + 16'(i), tag)));
  endtask
