// ============================================================================
// run_workload.svh  Sustained workload of 24 channels with the loop code
// ============================================================================

  localparam int WORKLOAD_SWAPS                  = 3;
  localparam int MAX_FIRMWARE_WORDS              = 1024;

  logic [31:0] firmware_words [0:MAX_FIRMWARE_WORDS-1];

  task automatic run_workload();
    string       pattern;
    string       firmware_path;
    logic [31:0] data[$];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] block_cycles;
    logic [31:0] switch_cycles;
    logic [63:0] loaded_rates [0:CHANNELS-1];
    logic [63:0] rates;
    int          firmware_length;
    int          changed;
    int          blocks_per_integration;

    start_watchdog(6000.0);

    blocks_per_integration = 4;
    void'($value$plusargs("blocks_per_integration=%d", blocks_per_integration));
    pattern = "alternate";
    void'($value$plusargs("pattern=%s", pattern));
    case (pattern)
      "alternate": sample_source = SOURCE_ALTERNATE;
      "random":    sample_source = SOURCE_RANDOM;
      "words":     sample_source = SOURCE_WORDS;
      default:     give_up($sformatf("unknown sample pattern %s", pattern));
    endcase

    power_up();
    identify();

    // Loop code, one burst
    firmware_path = "tests/cases/loop_firmware.hex";
    for (int i = 0; i < MAX_FIRMWARE_WORDS; i++)
      firmware_words[i] = 32'hFFFF_FFFF;
    $readmemh(firmware_path, firmware_words);
    firmware_length = 0;
    for (int i = 0; i < MAX_FIRMWARE_WORDS; i++)
      if (firmware_words[i] !== 32'hFFFF_FFFF)
        firmware_length = i + 1;
    if (firmware_length == 0)
      give_up({"no loop code in ", firmware_path});
    data = {};
    for (int i = 0; i < firmware_length; i++)
      data.push_back(firmware_words[i]);
    spi_write(IMEM_BASE, data);
    $display("loop code: %0d words loaded", firmware_length);

    spi_read(IMEM_BASE, 2, data);
    expect_equal("loop code word 0", data[0], firmware_words[0]);
    expect_equal("loop code word 1", data[1], firmware_words[1]);
    host_read(IMEM_BASE + 16'(firmware_length - 1), value);
    expect_equal("loop code last word", value, firmware_words[firmware_length - 1]);

    // Channels, one burst
    for (int c = 0; c < CHANNELS; c++) begin
      set_tracking_context(c);
      loaded_rates[c] = context_image[8 * c + 1];
    end
    context_write_range(0, 8 * CHANNELS);

    reg_write(REG_BLOCKS_PER_INTEGRATION, blocks_per_integration);
    reg_write(REG_CHANNEL_ENABLE, 32'h00FF_FFFF);
    reg_write(REG_CONTROL, ENGINE_RUN);
    fe_start();

    // Swaps and their acknowledgement
    value = 0;
    for (int poll = 0; poll < 400 && value < WORKLOAD_SWAPS; poll++) begin
      core_cycles(1000);
      reg_read(REG_INTEGRATION_COUNT, value);
    end
    if (value < WORKLOAD_SWAPS)
      fail($sformatf("workload: INTEGRATION_COUNT reached only %0d", value));

    // The loop code took longer to load than the threshold, with fe_clk
    // stopped, so the loss bits are set.
    clear_loss_bits("workload");

    reg_read(REG_STATUS, status);
    if (status & OVERRUN)
      fail("workload: the loop code missed a swap (STATUS.overrun)");
    if (status & BLOCK_OVERRUN)
      fail("workload: a block was skipped (STATUS.block_overrun)");
    if (status & CTX_ERROR)
      fail("workload: STATUS.ctx_error set");
    reg_read(REG_BLOCK_COUNT, value);
    if (value < WORKLOAD_SWAPS * blocks_per_integration + 1)
      fail($sformatf("workload: BLOCK_COUNT %0d after %0d swaps", value, WORKLOAD_SWAPS));

    // Throughput
    reg_read(REG_LAST_BLOCK_CYCLES, block_cycles);
    reg_read(REG_MAX_SWITCH_CYCLES, switch_cycles);
    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE switch_cycles %0d", switch_cycles);
    if (block_cycles > 3216)
      fail($sformatf("workload: block_cycles %0d over 3216", block_cycles));
    if (block_cycles < 128 * CHANNELS)
      fail($sformatf("workload: block_cycles %0d shorter than 24 channels of 128 words", block_cycles));
    if (switch_cycles > 6)
      fail($sformatf("workload: switch_cycles %0d over 6", switch_cycles));

    // Rates written by the loop code
    changed = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      context_read(8 * c + 1, rates);
      if (rates !== loaded_rates[c])
        changed++;
      else
        fail($sformatf("workload: channel %0d rates unchanged (0x%016h)", c, rates));
    end
    $display("workload: %0d of %0d channels got new rates", changed, CHANNELS);

    reg_read(REG_STATUS, status);
    if (status & (OVERRUN | BLOCK_OVERRUN | CTX_ERROR))
      fail($sformatf("workload: STATUS 0x%02h at the end", status));

    // Clear on write, once the engine has stopped
    fe_stop();
    wait_register(REG_STATUS, ENGINE_BUSY, 32'h0, 20, "workload: engine idle after fe_clk stops");
    reg_write(REG_MAX_SWITCH_CYCLES, 32'h1234_5678);
    expect_register(REG_MAX_SWITCH_CYCLES, 32'hFFFF_FFFF, 32'h0, "workload: MAX_SWITCH_CYCLES after a write");
    expect_loss_bits("workload: end of run");
  endtask
