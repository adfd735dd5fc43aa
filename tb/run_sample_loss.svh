// ============================================================================
// run_sample_loss.svh  Sample-clock loss monitor: sets, clears, holds, irq
// ============================================================================

  // ==========================================================================
  // Processor program
  // ==========================================================================

  // Copies STATUS, IRQ_STATUS and CONTROL to data memory words 0 to 2 and
  // a loop count to word 3. While word 4 is not 0, each loop also writes 1
  // to STATUS_CLEAR[6] and to IRQ_STATUS[2].
  //   0x00  lui  ra, 0x40000
  //   0x04  lui  sp, 0x10000
  //   0x08  li   t1, 0
  //   0x0c  lw   t0, 8(ra)
  //   0x10  sw   t0, 0(sp)
  //   0x14  lw   t0, 40(ra)
  //   0x18  sw   t0, 4(sp)
  //   0x1c  lw   t0, 4(ra)
  //   0x20  sw   t0, 8(sp)
  //   0x24  addi t1, t1, 1
  //   0x28  sw   t1, 12(sp)
  //   0x2c  lw   t2, 16(sp)
  //   0x30  beqz t2, 0x0c
  //   0x34  li   t3, 0x40
  //   0x38  sw   t3, 12(ra)
  //   0x3c  li   t3, 4
  //   0x40  sw   t3, 40(ra)
  //   0x44  j    0x0c
  task automatic load_loss_program();
    logic [31:0] program_words[$];

    program_words = {32'h400000B7, 32'h10000137, 32'h00000313, 32'h0080A283,
                     32'h00512023, 32'h0280A283, 32'h00512223, 32'h0040A283,
                     32'h00512423, 32'h00130313, 32'h00612623, 32'h01012383,
                     32'hFC038EE3, 32'h04000E13, 32'h01C0A623, 32'h00400E13,
                     32'h03C0A423, 32'hFC9FF06F};
    spi_write(IMEM_BASE, program_words);
  endtask

  // Waits until the program has gone round its loop at least twice more.
  task automatic wait_loss_loops(input string what);
    logic [31:0] first;
    logic [31:0] value;

    host_read(DMEM_BASE + 16'd3, first);
    for (int i = 0; i < 20; i++) begin
      host_read(DMEM_BASE + 16'd3, value);
      if (value >= first + 2)
        return;
    end
    fail($sformatf("%s: processor loop count stuck at %0d", what, value));
  endtask

  task automatic expect_processor_copies(input logic [31:0] status_mask, input logic [31:0] status,
                                         input logic [31:0] irq_status, input logic [31:0] control,
                                         input string what);
    logic [31:0] data[$];

    wait_loss_loops(what);
    spi_read(DMEM_BASE, 3, data);
    if ((data[0] & status_mask) !== (status & status_mask))
      fail($sformatf("%s: processor read STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, data[0], status,
                     status_mask));
    expect_equal({what, ": IRQ_STATUS read by the processor"}, data[1], irq_status);
    expect_equal({what, ": CONTROL read by the processor"}, data[2], control);
  endtask

  // ==========================================================================
  // Reads and resets
  // ==========================================================================

  // A whole register word against a value worked out for this run. The
  // bench's running expectation is not used here, because the run's
  // processor clears the bits without the bench's register writes.
  task automatic loss_read(input int offset, input logic [31:0] mask, input logic [31:0] wanted, input string what);
    logic [31:0] value;

    reg_read(offset, value);
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, offset, value,
                     wanted, mask));
  endtask

  // The first frame that the pins allow after a reset ends reads CONTROL
  // and STATUS in one burst, the next one IRQ_STATUS.
  task automatic expect_first_access(input string what, input logic [31:0] control, input logic [31:0] status_mask,
                                     input logic [31:0] status, input logic [31:0] irq_status);
    logic [31:0] data[$];
    logic [31:0] value;

    spi_read(REGISTER_BASE + 16'(REG_CONTROL), 2, data);
    expect_equal({what, ": CONTROL"}, data[0], control);
    if ((data[1] & status_mask) !== (status & status_mask))
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", what, data[1], status,
                     status_mask));
    reg_read(REG_IRQ_STATUS, value);
    expect_equal({what, ": IRQ_STATUS"}, value, irq_status);
  endtask

  // Reads STATUS so that the word is fetched before edge set_edge. The
  // frame starts 270 edges ahead, and the word is fetched by the last
  // turnaround bit, 256 periods after chip select falls.
  task automatic expect_before_set(input longint set_edge, input logic [31:0] status, input string what);
    release_irq_guard();
    if (core_edges > set_edge - 270)
      fail($sformatf("%s: the bench reached edge %0d, too late to read before edge %0d", what, core_edges,
                     set_edge));
    wait_after_edge(set_edge - 270);
    loss_read(REG_STATUS, 32'hFFFF_FFFF, status, {what, ": STATUS before the set"});
  endtask

  // Reads STATUS down to bit 5 and cuts the frame there, so that polls of
  // bist_active follow each other as closely as SPI allows. Returns the
  // edges before the last address bit and the last turnaround bit.
  task automatic poll_bist_active(output bit active, output longint address_edge, output longint turnaround_edge);
    logic [31:0] value;

    while (spi_service_busy)
      @(negedge spi_service_busy);
    spi_service_busy = 1'b1;
    spi_begin();
    spi_shift(32'h03, 8, value);
    spi_shift({16'h0, REGISTER_BASE + 16'(REG_STATUS)}, 16, value);
    address_edge = spi_rise_edge;
    spi_shift(32'h0, 8, value);
    turnaround_edge = spi_rise_edge;
    spi_shift(32'h0, 27, value);
    active = value[0];
    spi_end();
    spi_service_busy = 1'b0;
  endtask

  // Chip reset at its minimum length, falling now. rst_n rises between two
  // clock edges, so edge R, the second rising edge after it, is known
  // exactly. A number of fe_clk pulses follow, as in chip_reset.
  task automatic loss_chip_reset(input int fe_pulse_count, output longint reset_edge);
    real phase;

    if (fe_active)
      fe_stop();
    rst_n = 1'b0;
    spi_cut_frame();
    #(CHIP_RESET_MIN_NS);
    phase = $realtime / period_ns - 0.5;
    phase = phase - $floor(phase);
    if (phase < 0.15 || phase > 0.85)
      #(0.3 * period_ns);
    reset_edge    = core_edges + 2;
    rst_n         = 1'b1;
    spi_last_rise = $realtime;
    fe_restart_stream();
    if (fe_pulse_count > 0)
      fork
        begin
          core_cycles(4);
          fe_pulses(fe_pulse_count);
        end
      join_none
  endtask

  // Waits for a number of new block-ready events.
  task automatic wait_new_blocks(input int count, input string what);
    logic [31:0] first;
    logic [31:0] value;

    reg_read(REG_BLOCK_COUNT, first);
    value = first;
    for (int i = 0; i < 200 && value < first + count; i++)
      reg_read(REG_BLOCK_COUNT, value);
    if (value < first + count)
      fail($sformatf("%s: BLOCK_COUNT went from %0d to only %0d", what, first, value));
  endtask

  task automatic report_set(input string what, input string base, input longint clear_edge, input longint seen_edge);
    if (seen_edge < 0)
      $display("sample_loss: %s: irq did not rise", what);
    else
      $display("sample_loss: %s: irq high after edge %s + %0d (set at %s + %0d)", what, base,
               seen_edge - clear_edge, base, seen_edge - clear_edge - 1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_sample_loss();
    logic [31:0] value;
    longint      reset_edge;
    longint      clear_edge;
    longint      event_edge;
    longint      pps_edge;
    longint      pps_start;
    longint      last_sample_edge;
    longint      start_edge;
    longint      fall_edge;
    longint      fall_early;
    longint      fall_late;
    longint      address_edge;
    longint      turnaround_edge;
    longint      seen_edge;
    bit          ignored;
    bit          active;

    start_watchdog(6000.0);
    power_up();
    identify();

    // ------------------------------------------------------------------------
    // Chip resets with fe_clk stopped
    // ------------------------------------------------------------------------

    // Two fe_clk pulses after the reset release the sample side, so every
    // STATUS bit is known in the first frame.
    @(negedge clk);
    loss_chip_reset(2, reset_edge);
    expect_first_access("first frame after a chip reset", CPU_RESET, 32'hFFFF_FFFF, 32'h0, 32'h0);
    if (irq !== 1'b0)
      fail("chip reset: irq high");
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE, "CONTROL[5] written");
    guard_irq(1'b0, "chip resets around a set");

    // The count is 8,192 after edge R + 8,192, so a set is requested in the
    // next cycle. A reset in that cycle leaves every bit at 0.
    wait_after_edge(reset_edge + LOSS_CYCLES);
    loss_chip_reset(0, reset_edge);
    expect_first_access("first frame after a reset in the cycle of a set request", CPU_RESET, 32'hFFFF_FFFF, 32'h0,
                        32'h0);

    // The bits set at edge R + 8,193 and irq would follow one edge later.
    // A reset between the two clears them before irq can rise.
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    wait_after_edge(reset_edge + LOSS_CYCLES + 1);
    loss_chip_reset(0, reset_edge);
    expect_first_access("first frame after a reset in the cycle after a set", CPU_RESET, 32'hFFFF_FFFF, 32'h0, 32'h0);

    // With the front end dead from the reset on, the count runs from edge R.
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    expect_before_set(reset_edge + LOSS_CYCLES + 1, 32'h0, "chip reset, fe_clk stopped");
    expect_irq_edge(1'b1, reset_edge + LOSS_CYCLES + 2, "chip reset, fe_clk stopped", seen_edge);
    report_set("chip reset, fe_clk stopped", "R", reset_edge, seen_edge);
    loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_LOST, "chip reset, fe_clk stopped: STATUS after the set");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_SAMPLE_LOST, "chip reset, fe_clk stopped: IRQ_STATUS after the set");

    // Clears while fe_clk is still absent meet a set request in their cycle.
    reg_write(REG_STATUS_CLEAR, SAMPLE_LOST);
    loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_LOST, "STATUS_CLEAR[6] written with fe_clk stopped");
    reg_write(REG_IRQ_STATUS, IRQ_SAMPLE_LOST);
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_SAMPLE_LOST, "IRQ_STATUS[2] written with fe_clk stopped");
    loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_LOST, "STATUS after both clears with fe_clk stopped");

    // irq follows IRQ_STATUS[2] only while CONTROL[5] is set.
    reg_write(REG_CONTROL, CPU_RESET);
    expect_irq_after_write(1'b0, "CONTROL[5] cleared with IRQ_STATUS[2] set");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_SAMPLE_LOST, "IRQ_STATUS with CONTROL[5] clear");
    core_cycles(100);
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    expect_irq_after_write(1'b1, "CONTROL[5] set again");

    // ------------------------------------------------------------------------
    // fe_clk restarted after the loss
    // ------------------------------------------------------------------------

    // The count restarts at each block-ready event, so a clear now takes
    // effect, and each clear touches its own bit only.
    fe_last_index = -1;
    fe_start();
    wait_block_count(1, "fe_clk restarted");
    reg_write(REG_STATUS_CLEAR, SAMPLE_LOST);
    loss_read(REG_STATUS, SAMPLE_LOST, 32'h0, "STATUS[6] cleared once blocks come");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_SAMPLE_LOST, "IRQ_STATUS[2] after a clear of STATUS[6] alone");
    reg_write(REG_IRQ_STATUS, IRQ_SAMPLE_LOST);
    expect_irq_after_write(1'b0, "IRQ_STATUS[2] cleared once blocks come");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS[2] cleared once blocks come");
    loss_read(REG_STATUS, SAMPLE_LOST, 32'h0, "STATUS[6] after a clear of IRQ_STATUS[2] alone");

    // Three more blocks span more than the threshold.
    wait_block_count(4, "fe_clk running after the loss");
    loss_read(REG_STATUS, SAMPLE_LOST, 32'h0, "STATUS[6] with fe_clk running");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with fe_clk running");

    // ------------------------------------------------------------------------
    // fe_clk stopped in mid-block
    // ------------------------------------------------------------------------

    // Edge E, at which BLOCK_COUNT counts block 4, is the start of that
    // block, so the swap that four blocks per integration bring there sets
    // IRQ_STATUS[0] at E + 1 and irq rises after E + 2. The swap interrupt
    // is enabled before the swap is asked for, so irq does not rise for the
    // enable itself. The 1PPS edge taken in block 4 must name the same
    // start. The pin rises between edges P - 2 and P - 1, which gives edge
    // P, and PPS_OFFSET is P - E.
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SWAP_ENABLE | IRQ_SAMPLE_LOST_ENABLE);
    release_irq_guard();
    reg_write(REG_BLOCKS_PER_INTEGRATION, 32'd4);
    irq_edge(1'b1, core_edges + 2 * LOSS_SPAN_EDGES * 4, seen_edge);
    if (seen_edge < 0)
      give_up("fe_clk stopped in mid-block: no swap interrupt");
    event_edge = seen_edge - 2;
    expect_register(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'd5, "swap at the start of block 4: BLOCK_COUNT");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_SWAP, "swap at the start of block 4: IRQ_STATUS");
    reg_write(REG_BLOCKS_PER_INTEGRATION, 32'd255);
    fe_wait_index(5 * SAMPLES_PER_BLOCK + 4 * FE_FLUSH_EDGES);
    @(negedge clk);
    pps_in   = 1'b1;
    pps_edge = core_edges + 2;
    #(1000.0);
    pps_in = 1'b0;
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    expect_irq_after_write(1'b0, "swap interrupt disabled");
    reg_write(REG_IRQ_STATUS, IRQ_SWAP);
    fe_wait_index(5 * SAMPLES_PER_BLOCK + SAMPLES_PER_BLOCK / 2);
    fe_stop();
    expect_register(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'd5, "fe_clk stopped in block 5: BLOCK_COUNT");
    expect_register(REG_INTEGRATION_COUNT, 32'hFFFF_FFFF, 32'd1, "one swap, at the start of block 4");
    expect_register(REG_PPS_BLOCK, 32'hFFFF_FFFF, 32'd5, "1PPS after the start of block 4: PPS_BLOCK");
    reg_read(REG_PPS_OFFSET, value);
    pps_start        = pps_edge - longint'(value);
    last_sample_edge = longint'($floor(block_end_time[4] / period_ns + 0.5));
    $display("sample_loss: block 4: last sample at edge %0d, E = %0d by the swap, %0d by PPS_OFFSET",
             last_sample_edge, event_edge, pps_start);
    if (event_edge != pps_start)
      fail($sformatf("fe_clk stopped in mid-block: E = %0d by the swap, %0d by P = %0d and PPS_OFFSET %0d",
                     event_edge, pps_start, pps_edge, value));
    if (event_edge <= last_sample_edge)
      fail($sformatf("fe_clk stopped in mid-block: E = %0d, not after the last sample at edge %0d", event_edge,
                     last_sample_edge));

    // The count is 0 after E + 1, so the bits set after E + 8,194 and irq
    // follows after E + 8,195.
    expect_before_set(event_edge + LOSS_CYCLES + 2, 32'h0, "fe_clk stopped in mid-block");
    expect_irq_edge(1'b1, event_edge + LOSS_CYCLES + 3, "fe_clk stopped in mid-block", seen_edge);
    report_set("fe_clk stopped in mid-block", "E", event_edge, seen_edge);
    guard_irq(1'b1, "fe_clk stopped in mid-block");
    loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_LOST, "fe_clk stopped in mid-block: STATUS after the set");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_PPS | IRQ_SAMPLE_LOST,
              "fe_clk stopped in mid-block: IRQ_STATUS after the set");

    // ------------------------------------------------------------------------
    // Sample-alone reset with fe_clk stopped
    // ------------------------------------------------------------------------

    // The reset keeps the bits and CONTROL[5], and holds the count at 0, so
    // clears take effect and no set comes however long it lasts.
    reg_write(REG_CONTROL, CPU_RESET | SAMPLE_RESET | IRQ_SAMPLE_LOST_ENABLE);
    start_edge = spi_write_edge;
    wait_register(REG_STATUS, SAMPLE_IN_RESET, SAMPLE_IN_RESET, 20, "sample-alone reset with fe_clk stopped");
    loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_IN_RESET | SAMPLE_LOST, "sample-alone reset: STATUS[6] kept");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_PPS | IRQ_SAMPLE_LOST, "sample-alone reset: IRQ_STATUS[2] kept");
    loss_read(REG_CONTROL, 32'hFFFF_FFFF, CPU_RESET | SAMPLE_RESET | IRQ_SAMPLE_LOST_ENABLE,
              "sample-alone reset: CONTROL[5] kept");
    reg_write(REG_STATUS_CLEAR, SAMPLE_LOST);
    loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_IN_RESET, "STATUS[6] cleared during a sample-alone reset");
    reg_write(REG_IRQ_STATUS, IRQ_SAMPLE_LOST);
    expect_irq_after_write(1'b0, "IRQ_STATUS[2] cleared during a sample-alone reset");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_PPS, "IRQ_STATUS[2] cleared during a sample-alone reset");
    wait_after_edge(start_edge + LOSS_CYCLES + 500);
    loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_IN_RESET, "sample-alone reset held past the threshold: STATUS");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_PPS, "sample-alone reset held past the threshold: IRQ_STATUS");

    // The write that ends the reset also enables the pending 1PPS bit, so
    // irq rises at W + 1 and gives edge W. The sample side waits for fe_clk
    // to acknowledge its release, and the count runs meanwhile.
    reg_write(REG_CONTROL, CPU_RESET | IRQ_PPS_ENABLE | IRQ_SAMPLE_LOST_ENABLE);
    fork
      expect_irq_after_write(1'b1, "1PPS enable written with the end of a sample-alone reset");
      expect_first_access("first frame after a sample-alone reset", CPU_RESET | IRQ_PPS_ENABLE | IRQ_SAMPLE_LOST_ENABLE,
                          32'hFFFF_FFFF, SAMPLE_IN_RESET, IRQ_PPS);
    join
    clear_edge = irq_change - 1;
    reg_write(REG_IRQ_STATUS, IRQ_PPS);
    expect_irq_after_write(1'b0, "1PPS bit cleared after a sample-alone reset");
    expect_before_set(clear_edge + LOSS_CYCLES + 1, SAMPLE_IN_RESET, "sample-alone reset released, fe_clk stopped");
    expect_irq_edge(1'b1, clear_edge + LOSS_CYCLES + 2, "sample-alone reset released, fe_clk stopped", seen_edge);
    report_set("sample-alone reset released, fe_clk stopped", "W", clear_edge, seen_edge);
    loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_IN_RESET | SAMPLE_LOST,
              "sample-alone reset released, fe_clk stopped: STATUS after the set");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_SAMPLE_LOST,
              "sample-alone reset released, fe_clk stopped: IRQ_STATUS after the set");

    // ------------------------------------------------------------------------
    // BIST run with fe_clk stopped
    // ------------------------------------------------------------------------

    // A run that starts while the sample side still waits for fe_clk to
    // acknowledge a release never ends, so four fe_clk edges finish that
    // release first. fe_clk then stays stopped through the run.
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    fe_restart_stream();
    fe_pulses(4);
    wait_register(REG_STATUS, SAMPLE_IN_RESET, 32'h0, 20, "sample side released before BIST");
    loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_LOST, "before BIST with fe_clk stopped");

    // Edge F, at which bist_active falls, shows only in STATUS reads, and
    // the hold ends at F - 2, so irq must rise after F + 8,192. A poll shows
    // STATUS as it was after an edge at least two after its last address
    // bit, which passes the two-flop synchronizer first, and before the
    // edge that launches the word's first bit, at most 4 periods after the
    // last turnaround bit. With A and T the edges just before those SCLK
    // rising edges, a high bist_active puts F at A + 3 or later and a low
    // one at T + 3 or earlier. Polls run back to back in frames cut after
    // bit 5, and no pin shows the fall more closely than that.
    tap_clock(1'b0, 1'b0, ignored);
    start_edge = core_edges;
    tap_load_instruction(IR_MBIST);
    wait_register(REG_STATUS, BIST_ACTIVE, BIST_ACTIVE, 20, "BIST with fe_clk stopped");
    loss_read(REG_STATUS, SAMPLE_LOST | BIST_ACTIVE, SAMPLE_LOST | BIST_ACTIVE, "BIST: STATUS[6] kept");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_SAMPLE_LOST, "BIST: IRQ_STATUS[2] kept");
    loss_read(REG_CONTROL, 32'hFFFF_FFFF, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE, "BIST: CONTROL[5] kept");
    reg_write(REG_STATUS_CLEAR, SAMPLE_LOST);
    reg_write(REG_IRQ_STATUS, IRQ_SAMPLE_LOST);
    expect_irq_after_write(1'b0, "IRQ_STATUS[2] cleared during BIST");
    loss_read(REG_STATUS, SAMPLE_LOST | BIST_ACTIVE, BIST_ACTIVE, "STATUS[6] cleared during BIST");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS[2] cleared during BIST");
    active     = 1'b1;
    fall_early = -1;
    for (int i = 0; i < 200 && active; i++) begin
      poll_bist_active(active, address_edge, turnaround_edge);
      if (active)
        fall_early = address_edge + 3;
    end
    if (active)
      give_up("BIST with fe_clk stopped: bist_active never fell");
    if (fall_early < 0)
      fail("BIST with fe_clk stopped: bist_active already low at the first poll");
    fall_late = turnaround_edge + 3;
    reg_read(REG_BIST_RESULT, value);
    bist_expect_pass(value, "BIST with fe_clk stopped");
    release_irq_guard();
    irq_edge(1'b1, fall_late + LOSS_CYCLES + 64, seen_edge);
    fall_edge = seen_edge - LOSS_CYCLES;
    $display("sample_loss: BIST with fe_clk stopped: U = %0d, polls put F from U + %0d to U + %0d", start_edge,
             fall_early - start_edge, fall_late - start_edge);
    report_set("BIST with fe_clk stopped", "U", start_edge, seen_edge);
    if (seen_edge < 0)
      fail("BIST with fe_clk stopped: irq did not rise");
    else if (fall_edge < fall_early || fall_edge > fall_late)
      fail($sformatf("BIST with fe_clk stopped: irq high after U + %0d, expected after an edge from U + %0d to U + %0d",
                     seen_edge - start_edge, fall_early + LOSS_CYCLES - start_edge,
                     fall_late + LOSS_CYCLES - start_edge));
    guard_irq(1'b1, "after the set that follows BIST");
    loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_IN_RESET | SAMPLE_LOST,
              "BIST with fe_clk stopped: STATUS after the set");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_SAMPLE_LOST, "BIST with fe_clk stopped: IRQ_STATUS after the set");

    // ------------------------------------------------------------------------
    // BIST run with fe_clk running
    // ------------------------------------------------------------------------

    // The sample side restarts as after its own reset. Blocks follow the
    // release within the threshold, so nothing sets.
    fe_restart_stream();
    fe_start();
    wait_new_blocks(1, "fe_clk started after BIST");
    reg_write(REG_STATUS_CLEAR, SAMPLE_LOST);
    reg_write(REG_IRQ_STATUS, IRQ_SAMPLE_LOST);
    expect_irq_after_write(1'b0, "bits cleared before a BIST run with fe_clk running");
    guard_irq(1'b0, "BIST run with fe_clk running");
    loss_read(REG_STATUS, SAMPLE_LOST | SAMPLE_IN_RESET, 32'h0, "STATUS before a BIST run with fe_clk running");
    tap_load_instruction(IR_IDCODE);
    tap_load_instruction(IR_MBIST);
    wait_register(REG_STATUS, BIST_ACTIVE, BIST_ACTIVE, 20, "BIST with fe_clk running");
    value = BIST_ACTIVE;
    for (int i = 0; i < 200 && (value & BIST_ACTIVE) != 0; i++) begin
      core_cycles(400);
      reg_read(REG_STATUS, value);
    end
    if ((value & BIST_ACTIVE) != 0)
      give_up("BIST with fe_clk running: bist_active never fell");
    wait_new_blocks(3, "blocks after BIST with fe_clk running");
    loss_read(REG_STATUS, SAMPLE_LOST, 32'h0, "BIST with fe_clk running: STATUS");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST with fe_clk running: IRQ_STATUS");

    // ------------------------------------------------------------------------
    // Sample-alone reset held past the threshold with fe_clk running
    // ------------------------------------------------------------------------

    guard_irq(1'b0, "sample-alone reset held past the threshold with fe_clk running");
    reg_write(REG_CONTROL, CPU_RESET | SAMPLE_RESET | IRQ_SAMPLE_LOST_ENABLE);
    start_edge = spi_write_edge;
    wait_register(REG_STATUS, SAMPLE_IN_RESET, SAMPLE_IN_RESET, 20, "sample-alone reset with fe_clk running");
    wait_after_edge(start_edge + LOSS_CYCLES + 500);
    loss_read(REG_STATUS, SAMPLE_LOST, 32'h0, "sample-alone reset held past the threshold with fe_clk running");
    fe_stop();
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    expect_first_access("first frame after a long sample-alone reset", CPU_RESET | IRQ_SAMPLE_LOST_ENABLE,
                        32'hFFFF_FFFF, SAMPLE_IN_RESET, 32'h0);
    fe_restart_stream();
    fe_start();
    wait_new_blocks(3, "blocks after a long sample-alone reset");
    loss_read(REG_STATUS, SAMPLE_LOST | SAMPLE_IN_RESET, 32'h0, "after a long sample-alone reset: STATUS");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "after a long sample-alone reset: IRQ_STATUS");

    // ------------------------------------------------------------------------
    // The processor's view, and the processor-alone reset
    // ------------------------------------------------------------------------

    load_loss_program();
    host_write(DMEM_BASE + 16'd4, 32'h0);
    reg_write(REG_CONTROL, IRQ_SAMPLE_LOST_ENABLE);
    expect_first_access("first frame after the processor is released", IRQ_SAMPLE_LOST_ENABLE,
                        ~ENGINE_BUSY, 32'h0, 32'h0);
    expect_processor_copies(SAMPLE_LOST | SAMPLE_IN_RESET, 32'h0, 32'h0, IRQ_SAMPLE_LOST_ENABLE,
                            "fe_clk running");

    // The last block-ready event lies within a block and its flush before
    // the stop, so irq rises at most that long before edge stop + 8,195.
    fe_stop();
    start_edge = core_edges;
    release_irq_guard();
    irq_edge(1'b1, start_edge + LOSS_CYCLES + 66, seen_edge);
    if (seen_edge < start_edge + LOSS_CYCLES + 3 - 4 * LOSS_SPAN_EDGES - 40
        || seen_edge > start_edge + LOSS_CYCLES + 3 + 40)
      fail($sformatf("processor case: irq high after edge %0d, fe_clk stopped after edge %0d", seen_edge, start_edge));
    guard_irq(1'b1, "processor case, fe_clk stopped");
    expect_processor_copies(32'hFFFF_FFFF, SAMPLE_LOST, IRQ_SAMPLE_LOST, IRQ_SAMPLE_LOST_ENABLE, "fe_clk stopped");

    // The processor-alone reset leaves the monitor and its bits alone.
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    expect_first_access("first frame after a processor-alone reset is set", CPU_RESET | IRQ_SAMPLE_LOST_ENABLE,
                        32'hFFFF_FFFF, SAMPLE_LOST, IRQ_SAMPLE_LOST);
    reg_write(REG_CONTROL, IRQ_SAMPLE_LOST_ENABLE);
    expect_first_access("first frame after a processor-alone reset", IRQ_SAMPLE_LOST_ENABLE, 32'hFFFF_FFFF,
                        SAMPLE_LOST, IRQ_SAMPLE_LOST);
    expect_processor_copies(32'hFFFF_FFFF, SAMPLE_LOST, IRQ_SAMPLE_LOST, IRQ_SAMPLE_LOST_ENABLE,
                            "after a processor-alone reset");

    // Clears from the processor while fe_clk is absent lose to the set, and
    // take effect once blocks come again.
    host_write(DMEM_BASE + 16'd4, 32'h1);
    expect_processor_copies(32'hFFFF_FFFF, SAMPLE_LOST, IRQ_SAMPLE_LOST, IRQ_SAMPLE_LOST_ENABLE,
                            "processor clears with fe_clk stopped");
    loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_LOST, "processor clears with fe_clk stopped: STATUS");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_SAMPLE_LOST, "processor clears with fe_clk stopped: IRQ_STATUS");
    release_irq_guard();
    fe_start();
    irq_edge(1'b0, core_edges + 4 * LOSS_SPAN_EDGES + 200, seen_edge);
    if (seen_edge < 0)
      fail("processor clears after fe_clk restarts: irq still high");
    guard_irq(1'b0, "processor clears after fe_clk restarts");
    host_write(DMEM_BASE + 16'd4, 32'h0);
    expect_processor_copies(SAMPLE_LOST, 32'h0, 32'h0, IRQ_SAMPLE_LOST_ENABLE,
                            "processor clears after fe_clk restarts");
    loss_read(REG_STATUS, SAMPLE_LOST, 32'h0, "processor clears after fe_clk restarts: STATUS");
    loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "processor clears after fe_clk restarts: IRQ_STATUS");
    fe_stop();
    release_irq_guard();
  endtask
