// ============================================================================
// run_resets.svh  Each reset alone, together and in mid-traffic
// ============================================================================

  // ==========================================================================
  // Reset pulses in mid-traffic
  // ==========================================================================

  // Chip reset with fe_clk running. The pulse is placed so that rst_n rises
  // 10 to 18 ns after an fe_clk rising edge, and the stream restarts there.
  task automatic chip_reset_running(input real low_ns);
    real offset;

    if (fe_active) begin
      @(posedge fe_clk);
      offset = 10.0 + 8.0 * real'($urandom_range(0, 1000)) / 1000.0 - low_ns;
      while (offset < 0.0)
        offset = offset + fe_period_ns;
      #(offset);
    end
    rst_n = 1'b0;
    spi_cut_frame();
    #(low_ns);
    rst_n    = 1'b1;
    spi_last_rise = $realtime;
    fe_index = -2;
    if (!fe_active)
      drive_sample(fe_index);
  endtask

  // Restarts the stream after a sample-alone reset: fe_clk is stopped while
  // the request is withdrawn, so the raw reset rises before the next edge.
  task automatic release_sample_reset(input logic [31:0] control);
    if (fe_active)
      fe_stop();
    reg_write(REG_CONTROL, control & ~SAMPLE_RESET);
    core_cycles(40);
    fe_restart_stream();
  endtask

  // ==========================================================================
  // Static traffic
  // ==========================================================================

  task automatic load_static_channels(input int first, input int count);
    for (int c = first; c < first + count; c++)
      set_random_static_context(c);
    context_write_range(8 * first, 8 * count);
  endtask

  task automatic random_block_values();
    for (int b = 0; b < MAX_BLOCKS; b++)
      block_values[b] = 12'($urandom);
  endtask

  // Checks the bank of static channels against one block of the stream.
  task automatic check_static_bank(input int channels, input int first, input int last, input string what);
    logic [63:0] words[$];

    for (int c = 0; c < channels; c++) begin
      static_integration(c, first, last);
      read_bank_channel(c, words);
      check_bank_channel(c, words, what);
    end
  endtask

  task automatic expect_counting(input string what);
    logic [31:0] first;
    logic [31:0] second;

    reg_read(REG_SCRATCH, first);
    reg_read(REG_SCRATCH, second);
    if (!(second > first))
      fail($sformatf("%s: processor counter went from %0d to %0d", what, first, second));
  endtask

  task automatic expect_idcode(input string what);
    logic [63:0] data_out;
    bit          value;

    tap_clock(1'b0, 1'b0, value);
    tap_shift_dr(64'h0, 32, data_out);
    if (data_out[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE shifted out 0x%08h", what, data_out[31:0]));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] data[$];
    logic [63:0] data_out;
    logic [63:0] pattern;
    logic [31:0] count_start;
    int          words_sent;
    int          sweep_first;
    int          sweep_last;
    int          counted_from;
    real         reset_delay_ns;
    realtime     edge_time;
    realtime     start_time;
    bit          value_bit;

    start_watchdog(8000.0);
    sweep_first = -4;
    sweep_last  = 16;
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_last=%d", sweep_last));

    // Power-up with no BIST started
    power_up();
    identify();
    expect_reset_registers("power-up");

    // Random start: processor counting, static channels, samples, TAP in BYPASS
    random_block_values();
    load_counter_program();
    load_static_channels(0, 4);
    reg_write(REG_BLOCKS_PER_INTEGRATION, 32'($urandom_range(1, 3)));
    reg_write(REG_CHANNEL_ENABLE, 32'($urandom_range(1, 15)));
    reg_write(REG_CONTROL, ENGINE_RUN);
    sample_source = SOURCE_STATIC;
    fe_last_index = -1;
    fe_start();
    tap_clock(1'b0, 1'b0, value_bit);
    tap_load_instruction(IR_BYPASS);
    write_pattern(DMEM_BASE + 16'h100, 16, 16'hAAAA);
    core_cycles($urandom_range(1000, 6000));

    // ------------------------------------------------------------------------
    // Chip reset in mid-traffic, at its minimum length
    // ------------------------------------------------------------------------

    // An SPI burst and a TAP scan are in flight when rst_n falls. The first
    // frame after it starts in the first core cycle, the sample stream runs
    // on for a while, then pauses for the checks.
    words_sent = $urandom_range(3, 12);
    pattern    = {$urandom, $urandom};
    reset_delay_ns = spi_lead_ns + (24.0 + 32.0 * real'(words_sent) + 16.0)
                     * (spi_high_periods + spi_low_periods) * period_ns;
    fork
      write_pattern(DMEM_BASE + 16'h100, 16, 16'h5555);
      begin
        #(reset_delay_ns - 3000.0);
        tap_shift_dr(pattern, 64, data_out);
      end
      begin
        #(reset_delay_ns);
        chip_reset_running(CHIP_RESET_MIN_NS);
        value = 32'h5EED_0000 | 32'(words_sent);
        reg_write(REG_SCRATCH, value);
        fe_stop();
      end
    join
    if (data_out !== {pattern[62:0], 1'b0})
      fail($sformatf("chip reset: BYPASS scan across it gave 0x%016h for 0x%016h", data_out, pattern));
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, value, "chip reset: frame in the first cycle after it");

    spi_read(REGISTER_BASE, 17, data);
    expect_equal("chip reset: CONTROL", data[REG_CONTROL], 32'h4);
    expect_word("chip reset: STATUS", REG_STATUS, REG_STATUS, data[REG_STATUS], 32'h0);
    expect_equal("chip reset: CHANNEL_ENABLE", data[REG_CHANNEL_ENABLE], 32'h0);
    expect_equal("chip reset: CHANNEL_IDLE", data[REG_CHANNEL_IDLE], 32'h00FF_FFFF);
    expect_equal("chip reset: BLOCKS_PER_INTEGRATION", data[REG_BLOCKS_PER_INTEGRATION], 32'd34);
    expect_equal("chip reset: INTEGRATION_COUNT", data[REG_INTEGRATION_COUNT], 32'h0);
    expect_equal("chip reset: BLOCK_COUNT", data[REG_BLOCK_COUNT], 32'h0);
    expect_word("chip reset: IRQ_STATUS", REG_IRQ_STATUS, REG_IRQ_STATUS, data[REG_IRQ_STATUS], 32'h0);
    expect_equal("chip reset: LAST_BLOCK_CYCLES", data[REG_LAST_BLOCK_CYCLES], 32'h0);
    expect_equal("chip reset: MAX_SWITCH_CYCLES", data[REG_MAX_SWITCH_CYCLES], 32'h0);
    expect_equal("chip reset: BIST_RESULT", data[REG_BIST_RESULT], 32'h0);

    // Words completed before the reset stay. The cut word and later ones
    // never land.
    spi_read(DMEM_BASE + 16'h100, 16, data);
    for (int i = 0; i < 16; i++) begin
      if (i < words_sent && data[i] !== pattern_word(DMEM_BASE + 16'h100 + 16'(i), 16'h5555))
        fail($sformatf("chip reset: word %0d of the burst, complete before the reset, reads 0x%08h", i, data[i]));
      if (i >= words_sent && data[i] !== pattern_word(DMEM_BASE + 16'h100 + 16'(i), 16'hAAAA))
        fail($sformatf("chip reset: word %0d of the burst, cut or after the reset, reads 0x%08h", i, data[i]));
    end

    // The TAP kept BYPASS, and the processor is held again.
    tap_shift_dr(64'h00A5, 8, data_out);
    expect_equal("chip reset: TAP instruction kept", data_out[7:0], 8'h4A);
    reg_read(REG_SCRATCH, earlier);
    core_cycles(200);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, earlier, "chip reset: processor held after it");

    // Blocks of the stream that restarted at the reset. Channels 0 to 3
    // still hold their static contexts.
    reg_write(REG_BLOCKS_PER_INTEGRATION, 32'h1);
    reg_write(REG_CHANNEL_ENABLE, 32'h7);
    reg_write(REG_CONTROL, ENGINE_RUN | CPU_RESET);
    fe_last_index = 2 * SAMPLES_PER_BLOCK - 1;
    fe_start();
    wait (!fe_active);
    fe_last_index = -1;
    wait_register(REG_STATUS, ENGINE_BUSY, 32'h0, 20, "chip reset: engine idle");
    expect_register(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'h2, "chip reset: blocks 0 and 1 after it");
    expect_register(REG_INTEGRATION_COUNT, 32'hFFFF_FFFF, 32'h1, "chip reset: swap at block 1");
    check_static_bank(3, 0, 0, "chip reset: block 0 after it");

    // ------------------------------------------------------------------------
    // Processor-alone reset
    // ------------------------------------------------------------------------

    reg_write(REG_CONTROL, ENGINE_RUN);
    fe_start();
    core_cycles(2000);
    expect_counting("processor running");
    reg_write(REG_CONTROL, ENGINE_RUN | CPU_RESET);
    reg_read(REG_SCRATCH, earlier);
    reg_read(REG_BLOCK_COUNT, count_start);
    core_cycles(5000);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, earlier, "processor reset: counter stopped");
    clear_loss_bits("resets");
    reg_read(REG_BLOCK_COUNT, value);
    if (!(value > count_start))
      fail("processor reset: blocks stopped with it");
    reg_write(REG_CONTROL, ENGINE_RUN);
    reg_read(REG_SCRATCH, later);
    if (!(later < earlier) || later == 0)
      fail($sformatf("processor reset: counter at %0d after release, %0d before", later, earlier));

    // Shortest pulse: one write sets it, the next clears it.
    core_cycles(3000);
    reg_read(REG_SCRATCH, earlier);
    reg_write(REG_CONTROL, ENGINE_RUN | CPU_RESET);
    reg_write(REG_CONTROL, ENGINE_RUN);
    reg_read(REG_SCRATCH, later);
    if (!(later < earlier) || later == 0)
      fail($sformatf("processor reset of one write: counter at %0d after, %0d before", later, earlier));
    expect_counting("processor after a reset of one write");

    // ------------------------------------------------------------------------
    // Sample-alone reset in mid-block
    // ------------------------------------------------------------------------

    // Eight channels make a block of about 1,050 cycles. The request lands
    // 20 to 480 cycles after a block start.
    load_static_channels(4, 4);
    reg_write(REG_CHANNEL_ENABLE, 32'hFF);
    fe_wait_index(fe_index + 2 * SAMPLES_PER_BLOCK - (fe_index % SAMPLES_PER_BLOCK) - 112
                  + $urandom_range(5, 120));
    reg_write(REG_CONTROL, ENGINE_RUN | SAMPLE_RESET);
    wait_register(REG_STATUS, SAMPLE_IN_RESET, SAMPLE_IN_RESET, 20, "sample reset: STATUS.sample_in_reset");
    expect_register(REG_STATUS, ENGINE_BUSY, 32'h0, "sample reset: engine stopped");
    reg_read(REG_BLOCK_COUNT, earlier);
    core_cycles(6000);
    expect_register(REG_BLOCK_COUNT, 32'hFFFF_FFFF, earlier, "sample reset: no blocks while held");
    expect_counting("sample reset: processor keeps running");
    tap_load_instruction(IR_IDCODE);
    tap_shift_dr(64'h0, 32, data_out);
    expect_equal("sample reset: TAP keeps working", data_out[31:0], IDCODE);
    expect_register(REG_STATUS, CTX_ERROR | BLOCK_OVERRUN, 32'h0, "sample reset: STATUS");
    expect_loss_bits("resets: fe_clk running, then a sample-alone reset");

    reg_read(REG_INTEGRATION_COUNT, count_start);
    reg_write(REG_CHANNEL_ENABLE, 32'h7);
    release_sample_reset(ENGINE_RUN);
    fe_run_to(2 * SAMPLES_PER_BLOCK - 1);
    wait_register(REG_STATUS, ENGINE_BUSY | SAMPLE_IN_RESET, 32'h0, 20, "sample reset: released and idle");
    expect_register(REG_BLOCK_COUNT, 32'hFFFF_FFFF, earlier + 2, "sample reset: two blocks after release");
    expect_register(REG_INTEGRATION_COUNT, 32'hFFFF_FFFF, count_start + 2, "sample reset: two swaps after release");
    check_static_bank(3, 0, 0, "sample reset: first block after release");

    // ------------------------------------------------------------------------
    // Sample-alone reset in each cycle around a half toggle
    // ------------------------------------------------------------------------

    // Each pass restarts the stream and lands the request at the frame's
    // last rising SCLK edge, one core cycle later than the pass before,
    // around the edge that captures sample 1,023 and the toggle after it.
    // The block is counted or not, never twice, and never on release.
    reg_write(REG_CONTROL, ENGINE_RUN | SAMPLE_RESET);
    wait_register(REG_STATUS, SAMPLE_IN_RESET, SAMPLE_IN_RESET, 20, "toggle sweep: first reset");
    release_sample_reset(ENGINE_RUN);
    counted_from = sweep_last + 1;
    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      reg_read(REG_BLOCK_COUNT, earlier);
      if (offset > sweep_first && earlier != later)
        fail($sformatf("toggle sweep %0d: BLOCK_COUNT moved from %0d to %0d over a release", offset, later, earlier));
      start_time    = $realtime;
      fe_last_index = SAMPLES_PER_BLOCK + 64;
      fe_start();
      edge_time = start_time + real'(SAMPLES_PER_BLOCK - 1 + 2) * fe_period_ns;
      #(edge_time + real'(offset) * period_ns - spi_lead_ns
        - 55.0 * (spi_high_periods + spi_low_periods) * period_ns - period_ns - $realtime);
      reg_write(REG_CONTROL, ENGINE_RUN | SAMPLE_RESET);
      wait_register(REG_STATUS, SAMPLE_IN_RESET, SAMPLE_IN_RESET, 20,
                    $sformatf("toggle sweep %0d: STATUS.sample_in_reset", offset));
      reg_read(REG_BLOCK_COUNT, later);
      if (later != earlier && later != earlier + 1)
        fail($sformatf("toggle sweep %0d: BLOCK_COUNT went from %0d to %0d", offset, earlier, later));
      if (later == earlier + 1 && counted_from > sweep_last)
        counted_from = offset;
      if (later == earlier && counted_from <= sweep_last)
        fail($sformatf("toggle sweep %0d: block not counted, but counted from offset %0d", offset, counted_from));
      release_sample_reset(ENGINE_RUN);
      core_cycles(40);
    end
    $display("toggle sweep: block counted from offset %0d of %0d to %0d", counted_from, sweep_first, sweep_last);
    reg_read(REG_INTEGRATION_COUNT, count_start);
    fe_last_index = -1;
    fe_run_to(2 * SAMPLES_PER_BLOCK - 1);
    wait_register(REG_STATUS, ENGINE_BUSY | SAMPLE_IN_RESET, 32'h0, 20, "toggle sweep: released and idle");
    expect_register(REG_BLOCK_COUNT, 32'hFFFF_FFFF, later + 2, "toggle sweep: two blocks after the sweep");
    expect_register(REG_INTEGRATION_COUNT, 32'hFFFF_FFFF, count_start + 2, "toggle sweep: two swaps after it");
    check_static_bank(3, 0, 0, "toggle sweep: first block after it");
    fe_start();

    // ------------------------------------------------------------------------
    // TAP resets in mid-traffic
    // ------------------------------------------------------------------------

    write_pattern(DMEM_BASE + 16'h180, 8, 16'h6666);
    fork
      write_pattern(DMEM_BASE + 16'h180, 8, 16'h7777);
      begin
        tap_load_instruction(IR_BYPASS);
        tap_clock(1'b1, 1'b0, value_bit);
        tap_clock(1'b0, 1'b0, value_bit);
        tap_clock(1'b0, 1'b0, value_bit);
        tap_clock(1'b0, 1'b1, value_bit);
        tap_reset_trst(TRST_MIN_NS);
        tdo_released(value_bit);
        if (!value_bit)
          fail("trst_n: TDO driven after the TAP reset");
        expect_idcode("trst_n: first scan after the TAP reset");
      end
    join
    expect_pattern(DMEM_BASE + 16'h180, 8, 16'h7777, "trst_n: SPI burst during the TAP reset");
    expect_counting("trst_n: processor keeps running");

    tap_load_instruction(IR_BYPASS);
    tap_clock(1'b1, 1'b0, value_bit);
    tap_clock(1'b1, 1'b0, value_bit);
    tap_clock(1'b0, 1'b0, value_bit);
    tap_clock(1'b0, 1'b0, value_bit);
    tap_clock(1'b0, 1'b1, value_bit);
    tap_reset_tms();
    expect_idcode("TMS reset from Shift-IR");

    // ------------------------------------------------------------------------
    // Resets together
    // ------------------------------------------------------------------------

    reg_write(REG_CONTROL, ENGINE_RUN | SAMPLE_RESET | CPU_RESET);
    wait_register(REG_STATUS, SAMPLE_IN_RESET, SAMPLE_IN_RESET, 20, "sample and processor reset together");
    reg_read(REG_SCRATCH, earlier);
    core_cycles(500);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, earlier, "sample and processor reset: counter stopped");
    reg_read(REG_BLOCK_COUNT, earlier);
    release_sample_reset(ENGINE_RUN);
    expect_counting("sample and processor reset released together");
    fe_run_to(SAMPLES_PER_BLOCK - 1);
    wait_register(REG_STATUS, ENGINE_BUSY | SAMPLE_IN_RESET, 32'h0, 20, "sample and processor reset: idle");
    expect_register(REG_BLOCK_COUNT, 32'hFFFF_FFFF, earlier + 1, "sample and processor reset: one block");

    tap_load_instruction(IR_BYPASS);
    fe_start();
    core_cycles($urandom_range(100, 3000));
    fork
      chip_reset_running(CHIP_RESET_MIN_NS);
      begin
        #($urandom_range(0, 60));
        tap_reset_trst(TRST_MIN_NS);
      end
    join
    core_cycles(100);
    fe_stop();
    expect_idcode("chip and TAP reset together");
    expect_reset_registers("chip and TAP reset together");
    expect_loss_bits("resets: end of run");
  endtask

  // ==========================================================================
  // Resets around memory BIST
  // ==========================================================================

  // The MBIST start level crosses as a level, so a level that is already
  // high when a reset ends, or one that falls, must start nothing.
  task automatic run_bist_resets();
    logic [31:0] result;
    realtime     load_time;
    bit          ignored;

    start_watchdog(8000.0);
    power_up();
    identify();
    expect_no_bist("power-up");

    // First run, then each reset alone with the start level still high
    tap_clock(1'b0, 1'b0, ignored);
    load_time = $realtime;
    tap_load_instruction(IR_MBIST);
    loss_bist_started(load_time);
    bist_wait_done(result, "first run");
    bist_expect_pass(result, "first run");
    wait_register(REG_STATUS, BIST_ACTIVE, 32'h0, 20, "first run: bist_active");
    loss_bist_stopped(load_time + real'(MARCH_CYCLES) * period_ns);

    reg_write(REG_CONTROL, CPU_RESET | SAMPLE_RESET);
    wait_register(REG_STATUS, SAMPLE_IN_RESET, SAMPLE_IN_RESET, 20, "sample reset after BIST");
    reg_write(REG_CONTROL, CPU_RESET);
    core_cycles(40);
    fe_pulses(6);
    wait_register(REG_STATUS, SAMPLE_IN_RESET, 32'h0, 20, "sample reset released after BIST");
    expect_register(REG_BIST_RESULT, 32'h7F, result, "sample reset: BIST_RESULT kept");
    expect_no_bist("sample reset after BIST");

    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_CONTROL, CPU_RESET);
    expect_register(REG_BIST_RESULT, 32'h7F, result, "processor reset: BIST_RESULT kept");
    expect_no_bist("processor reset after BIST");

    chip_reset(CHIP_RESET_MIN_NS);
    expect_register(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "chip reset: BIST_RESULT cleared");
    expect_loss_bits("bist_resets: after a chip reset");
    expect_no_bist("chip reset with the MBIST instruction current");

    tap_reset_trst(TRST_MIN_NS);
    expect_no_bist("trst_n after BIST");
    expect_idcode("trst_n after BIST");

    // Second run, then Test-Logic-Reset through TMS
    load_time = $realtime;
    tap_load_instruction(IR_MBIST);
    loss_bist_started(load_time);
    bist_wait_done(result, "second run");
    bist_expect_pass(result, "second run");
    wait_register(REG_STATUS, BIST_ACTIVE, 32'h0, 20, "second run: bist_active");
    loss_bist_stopped(load_time + real'(MARCH_CYCLES) * period_ns);
    tap_reset_tms();
    expect_no_bist("TMS reset after BIST");

    // A chip reset aborts a run, and the level left high starts nothing.
    tap_clock(1'b0, 1'b0, ignored);
    load_time = $realtime;
    tap_load_instruction(IR_MBIST);
    loss_bist_started(load_time);
    core_cycles(3000);
    expect_register(REG_STATUS, BIST_ACTIVE, BIST_ACTIVE, "third run started");
    chip_reset(CHIP_RESET_MIN_NS);
    expect_register(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "chip reset during a run: BIST_RESULT");
    expect_no_bist("chip reset during a run");

    // trst_n during a run aborts it.
    tap_load_instruction(IR_IDCODE);
    load_time = $realtime;
    tap_load_instruction(IR_MBIST);
    loss_bist_started(load_time);
    core_cycles(3000);
    expect_register(REG_STATUS, BIST_ACTIVE, BIST_ACTIVE, "fourth run started");
    load_time = $realtime;
    tap_reset_trst(TRST_MIN_NS);
    wait_register(REG_STATUS, BIST_ACTIVE, 32'h0, 4, "trst_n during a run");
    loss_bist_stopped(load_time);
    expect_no_bist("trst_n during a run");
    expect_loss_bits("bist_resets: end of run");

    run_bist_sample_cases();
  endtask
