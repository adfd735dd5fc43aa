// ============================================================================
// run_bist_sample.svh  BIST runs against every state of fe_clk
// ============================================================================

  // ==========================================================================
  // Run timing
  // ==========================================================================

  // A run holds the sample side from edge S + 3 for H cycles, then tests
  // each SRAM for 2,592 cycles, so done rises after D = S + 3 + H + 31,104
  // and bist_active falls after F = D + 3.
  localparam int BIST_SRAM_CYCLES  = 2592;
  localparam int BIST_TEST_CYCLES  = 12 * BIST_SRAM_CYCLES;
  localparam int BIST_MARCH_START  = 16;
  localparam int BIST_MARCH_LENGTH = 2560;
  localparam int BIST_FALL_EDGES   = 3;

  // H by the state of the sample side at S + 3. A state that the hold table
  // does not name is held to the bound of every named one, done after the
  // 31,112th to the 31,117th edge after the TCK edge.
  localparam int BIST_HOLD_RUNNING    = 8;
  localparam int BIST_HOLD_CHIP_RESET = 6;
  localparam int BIST_HOLD_RELEASE    = 5;
  localparam int BIST_HOLD_UNNAMED    = -1;
  localparam int BIST_BOUND_FIRST     = 31112;
  localparam int BIST_BOUND_LAST      = 31117;

  // An abort in a March drops bist_active after A + 20, and the hold ends
  // two edges earlier.
  localparam int BIST_ABORT_FALL = 20;

  // The loss bits are 1 after C + 8,193, where C ends the hold, and irq
  // follows one edge later.
  localparam int BIST_IRQ_EDGES = LOSS_CYCLES + 2;

  // Polls go on this long past the latest expected end, so that a late end
  // is measured and a run that never ends fails with its BIST_RESULT.
  localparam int BIST_LATE_EDGES = 10000;

  localparam int ABORT_NONE        = 0;
  localparam int ABORT_INSTRUCTION = 1;
  localparam int ABORT_TMS         = 2;
  localparam int ABORT_TRST        = 3;
  localparam int ABORT_CHIP        = 4;

  logic [31:0] bist_blocks_before;

  // ==========================================================================
  // Edges, polls and the result register
  // ==========================================================================

  // The first core clock rising edge after a moment, and whether a rising
  // edge lies so close to it that either may take it.
  function automatic longint edge_after(input realtime moment);
    return longint'($floor(moment / period_ns + 0.5)) + 1;
  endfunction

  function automatic bit edge_at(input realtime moment);
    real position;

    position = moment / period_ns + 0.5;
    position = position - $floor(position);
    return position < 0.001 || position > 0.999;
  endfunction

  // Reads a whole register in one frame and returns the edges before its
  // last address bit (A) and its last turnaround bit (T). A bit that has not
  // yet changed puts its change at A + 3 or later, and one that has at
  // T + 3 or earlier, as for the bist_active polls of the sample_loss run.
  task automatic poll_register(input int offset, output logic [31:0] value, output longint address_edge,
                               output longint turnaround_edge);
    logic [31:0] ignored;

    while (spi_service_busy)
      @(negedge spi_service_busy);
    spi_service_busy = 1'b1;
    spi_begin();
    spi_shift(32'h03, 8, ignored);
    spi_shift({16'h0, REGISTER_BASE + 16'(offset)}, 16, ignored);
    address_edge = spi_rise_edge;
    spi_shift(32'h0, 8, ignored);
    turnaround_edge = spi_rise_edge;
    spi_shift(32'h0, 32, value);
    spi_end();
    spi_service_busy = 1'b0;
  endtask

  task automatic expect_tap_result(input logic [7:0] wanted, input string what);
    logic [7:0] result;

    tap_read_mbist(result);
    if (result !== wanted)
      fail($sformatf("%s: MBIST register 0x%02h, expected 0x%02h", what, result, wanted));
  endtask

  // Test-Logic-Reset by TMS from Run-Test/Idle. The third clock enters the
  // state, and the moment of its falling edge, the first in the state, is
  // returned.
  task automatic tap_reset_tms_timed(output realtime fall_time);
    bit ignored;

    repeat (3)
      tap_clock(1'b1, 1'b0, ignored);
    fall_time = tck_fall_time;
    repeat (2)
      tap_clock(1'b1, 1'b0, ignored);
  endtask

  // ==========================================================================
  // Sample side around a run
  // ==========================================================================

  // Sample-alone reset released with fe_clk stopped after a number of edges,
  // fewer than the three that the acknowledge needs.
  task automatic bist_mid_release(input int edges, input string what);
    reg_write(REG_CONTROL, CPU_RESET | SAMPLE_RESET | IRQ_SAMPLE_LOST_ENABLE);
    wait_register(REG_STATUS, SAMPLE_IN_RESET, SAMPLE_IN_RESET, 20, {what, ": sample-alone reset"});
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    core_cycles(8);
    fe_restart_stream();
    fe_pulses(edges);
    loss_read(REG_STATUS, SAMPLE_IN_RESET, SAMPLE_IN_RESET,
              $sformatf("%s: STATUS.sample_in_reset after %0d fe_clk edges of the release", what, edges));
  endtask

  // fe_clk returns to a sample side that waits for it. The acknowledge needs
  // the third rising edge after the release, and the first block after it
  // takes BLOCK_COUNT one step past its value before the run.
  task automatic bist_fe_return(input string what);
    fe_restart_stream();
    fe_pulses(2);
    loss_read(REG_STATUS, SAMPLE_IN_RESET, SAMPLE_IN_RESET,
              {what, ": STATUS.sample_in_reset after two fe_clk edges"});
    fe_pulses(1);
    loss_read(REG_STATUS, SAMPLE_IN_RESET, 32'h0, {what, ": STATUS.sample_in_reset after three fe_clk edges"});
    fe_run_to(SAMPLES_PER_BLOCK - 1);
    loss_read(REG_BLOCK_COUNT, 32'hFFFF_FFFF, bist_blocks_before + 1, {what, ": BLOCK_COUNT after the next block"});
  endtask

  // After a run that ended with fe_clk running, blocks follow and count on.
  task automatic bist_fe_resume(input string what);
    fe_start();
    wait_new_blocks(1, what);
    loss_read(REG_BLOCK_COUNT, 32'hFFFF_FFFF, bist_blocks_before + 1, {what, ": BLOCK_COUNT after the next block"});
    fe_stop();
  endtask

  // After a chip reset with fe_clk stopped, the stream starts at block 0.
  task automatic bist_fe_after_chip_reset(input string what);
    fe_run_to(SAMPLES_PER_BLOCK - 1);
    loss_read(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'd1, {what, ": BLOCK_COUNT after the first block"});
  endtask

  // ==========================================================================
  // One run
  // ==========================================================================

  // Runs March C- from the present state of the sample side, with the
  // processor held and the engine idle. fe_clk starts start_offset edges
  // after S and stops stop_offset edges after S, where these are above 0.
  // The run ends by itself, or is aborted in the middle of the March of
  // SRAM abort_sram. Every end is timed by the sample-loss monitor, whose
  // count starts when the hold ends, with fe_clk stopped.
  task automatic bist_fe_serve(input string what, input int hold, input int start_offset, input int stop_offset,
                               input int abort_kind, input int abort_sram);
    logic [31:0] value;
    longint      start_edge;
    bit          start_late;
    longint      test_start;
    longint      end_low;
    longint      end_high;
    longint      done_after;
    longint      done_before;
    longint      fall_after;
    longint      fall_before;
    longint      address_edge;
    longint      turnaround_edge;
    longint      poll_length;
    longint      abort_target;
    longint      abort_low;
    longint      abort_high;
    longint      march_first;
    longint      reset_edge;
    longint      clear_low;
    longint      clear_high;
    longint      seen_edge;
    realtime     fall_time;
    realtime     trst_time;
    logic [15:0] tag;
    bit          ended;
    bit          running_after;
    bit          ignored;

    // Start from a low level
    running_after = 1'b0;
    release_irq_guard();
    reg_read(REG_BLOCK_COUNT, bist_blocks_before);
    tap_clock(1'b0, 1'b0, ignored);
    tap_load_instruction(IR_IDCODE);
    tap_load_instruction(IR_MBIST);
    start_edge = edge_after(tap_update_time);
    start_late = edge_at(tap_update_time);
    if (hold == BIST_HOLD_UNNAMED) begin
      test_start = start_edge + 3 + BIST_HOLD_RELEASE;
      end_low    = start_edge + BIST_BOUND_FIRST - 1;
      end_high   = start_edge + BIST_BOUND_LAST - 1;
    end else begin
      test_start = start_edge + 3 + hold;
      end_low    = test_start + BIST_TEST_CYCLES;
      end_high   = end_low + start_late;
    end

    if (start_offset > 0)
      fork
        begin
          wait_after_edge(start_edge + start_offset);
          fe_start();
        end
      join_none
    if (stop_offset > 0)
      fork
        begin
          wait_after_edge(start_edge + stop_offset);
          fe_stop();
        end
      join_none

    // The hold keeps the loss count at 0, so clears take effect.
    loss_read(REG_STATUS, BIST_ACTIVE | SAMPLE_IN_RESET, BIST_ACTIVE | SAMPLE_IN_RESET, {what, ": STATUS during the run"});
    loss_read(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h40, {what, ": BIST_RESULT during the run"});
    expect_tap_result(8'hC0, {what, ": MBIST register during the run"});
    reg_write(REG_STATUS_CLEAR, SAMPLE_LOST);
    reg_write(REG_IRQ_STATUS, IRQ_SAMPLE_LOST);
    loss_read(REG_STATUS, SAMPLE_LOST, 32'h0, {what, ": STATUS[6] cleared during the run"});
    loss_read(REG_IRQ_STATUS, IRQ_SAMPLE_LOST, 32'h0, {what, ": IRQ_STATUS[2] cleared during the run"});
    if (irq !== 1'b0)
      fail({what, ": irq high after the clears"});

    // ------------------------------------------------------------------------
    // Abort in the middle of a March
    // ------------------------------------------------------------------------

    if (abort_kind != ABORT_NONE) begin
      march_first  = test_start + abort_sram * BIST_SRAM_CYCLES + BIST_MARCH_START;
      abort_target = march_first + BIST_MARCH_LENGTH / 2;
      case (abort_kind)
        ABORT_INSTRUCTION: begin
          wait_after_edge(abort_target - 128);
          tap_load_instruction(IR_IDCODE);
          abort_low  = edge_after(tap_update_time) + 1;
          abort_high = abort_low + edge_at(tap_update_time);
        end
        ABORT_TMS: begin
          wait_after_edge(abort_target - 42);
          tap_reset_tms_timed(fall_time);
          abort_low  = edge_after(fall_time) + 1;
          abort_high = abort_low + edge_at(fall_time);
        end
        ABORT_TRST: begin
          wait_after_edge(abort_target);
          trst_time = $realtime + TAP_INPUT_DELAY;
          tap_reset_trst(TRST_MIN_NS);
          abort_low  = edge_after(trst_time) + 1;
          abort_high = abort_low + edge_at(trst_time);
        end
        default: begin
          wait_after_edge(abort_target);
          abort_low  = core_edges;
          abort_high = core_edges;
          if (fe_active) begin
            chip_reset_running(CHIP_RESET_MIN_NS);
            reset_edge = -1;
          end else begin
            loss_chip_reset(0, reset_edge);
          end
        end
      endcase
      if (abort_low < march_first + 100 || abort_high > march_first + BIST_MARCH_LENGTH - 100)
        fail($sformatf("%s: the bench placed the abort at S + %0d, outside the March of SRAM %0d", what,
                       abort_low - start_edge, abort_sram));

      // A chip reset clears the run at once and leaves the level high.
      if (abort_kind == ABORT_CHIP) begin
        expect_first_access({what, ": first frame"}, CPU_RESET, 32'hFFFF_FFFF, 32'h0, 32'h0);
        loss_read(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, {what, ": BIST_RESULT"});
        expect_tap_result(8'h80, {what, ": MBIST register"});
        reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
        tag = 16'($urandom);
        write_pattern(DMEM_BASE + 16'h1C0, 4, tag);
        expect_pattern(DMEM_BASE + 16'h1C0, 4, tag, {what, ": data memory"});
        loss_read(REG_STATUS, BIST_ACTIVE, 32'h0, {what, ": STATUS.bist_active with MBIST still current"});
        if (reset_edge < 0) begin
          wait_new_blocks(3, {what, ": blocks after the reset"});
          loss_read(REG_STATUS, SAMPLE_LOST | SAMPLE_IN_RESET, 32'h0, {what, ": STATUS with blocks coming"});
          loss_read(REG_IRQ_STATUS, IRQ_SAMPLE_LOST, 32'h0, {what, ": IRQ_STATUS with blocks coming"});
          fe_stop();
          return;
        end
        release_irq_guard();
        irq_edge(1'b1, reset_edge + BIST_IRQ_EDGES + 64, seen_edge);
        if (seen_edge < 0)
          fail($sformatf("%s: irq still low after edge R + %0d, expected high after R + %0d", what,
                         core_edges - reset_edge, BIST_IRQ_EDGES));
        else if (seen_edge != reset_edge + BIST_IRQ_EDGES)
          fail($sformatf("%s: irq high after edge R + %0d, expected R + %0d", what, seen_edge - reset_edge,
                         BIST_IRQ_EDGES));
        loss_read(REG_STATUS, 32'hFFFF_FFFF, SAMPLE_LOST, {what, ": STATUS after the set"});
        loss_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_SAMPLE_LOST, {what, ": IRQ_STATUS after the set"});
        $display("bist_resets: %s: chip reset at S + %0d, irq high after edge R + %0d", what,
                 abort_low - start_edge, seen_edge - reset_edge);
        return;
      end

      // With fe_clk running, it is stopped once the release is acknowledged
      // and before the first block, as after a whole run.
      if (fe_active) begin
        wait_after_edge(abort_high + BIST_ABORT_FALL + 20);
        loss_read(REG_STATUS, BIST_ACTIVE | SAMPLE_IN_RESET, 32'h0,
                  {what, ": STATUS after the abort, fe_clk running"});
        fe_stop();
        running_after = 1'b1;
      end
      wait_register(REG_STATUS, BIST_ACTIVE, 32'h0, 4, {what, ": STATUS.bist_active after the abort"});
      loss_read(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, {what, ": BIST_RESULT after the abort"});
      tag = 16'($urandom);
      write_pattern(DMEM_BASE + 16'h1C0, 4, tag);
      expect_pattern(DMEM_BASE + 16'h1C0, 4, tag, {what, ": data memory after the abort"});
      clear_low  = abort_low + BIST_ABORT_FALL - 2;
      clear_high = abort_high + BIST_ABORT_FALL - 2;

    // ------------------------------------------------------------------------
    // Run to its end
    // ------------------------------------------------------------------------

    end else begin
      wait_after_edge(start_edge + 25000);
      poll_register(REG_STATUS, value, address_edge, turnaround_edge);
      poll_length = turnaround_edge - (start_edge + 25000);
      if ((value & (BIST_ACTIVE | SAMPLE_IN_RESET)) !== (BIST_ACTIVE | SAMPLE_IN_RESET))
        fail($sformatf("%s: STATUS late in the run reads 0x%08h, expected bist_active and sample_in_reset", what,
                       value));
      loss_read(REG_BLOCK_COUNT, 32'hFFFF_FFFF, bist_blocks_before, {what, ": BLOCK_COUNT late in the run"});

      // The first poll is timed to take the register before D, so its
      // window ends at D - 1 and shows done still 0.
      done_after  = start_edge;
      done_before = -1;
      fall_after  = start_edge;
      fall_before = -1;
      ended       = 1'b0;
      value       = 32'h0;
      wait_after_edge(end_low - 4 - poll_length);
      while (!ended && core_edges < end_high + BIST_LATE_EDGES) begin
        poll_register(REG_BIST_RESULT, value, address_edge, turnaround_edge);
        if (value[0] !== 1'b1)
          done_after = address_edge + 3;
        else if (done_before < 0)
          done_before = turnaround_edge + 3;
        if (value[6] !== 1'b0)
          fall_after = address_edge + 3;
        else if (fall_before < 0)
          fall_before = turnaround_edge + 3;
        ended = value[0] === 1'b1 && value[6] === 1'b0;
      end
      if (!ended) begin
        fail($sformatf("%s: the run did not end: BIST_RESULT 0x%08h after edge S + %0d, expected done after S + %0d",
                       what, value, core_edges - start_edge, end_low - start_edge));
        tap_load_instruction(IR_IDCODE);
        wait_register(REG_STATUS, BIST_ACTIVE, 32'h0, 4, {what, ": bist_active after the run was left"});
        fe_stop();
        return;
      end
      $display("bist_resets: %s: polls put done after an edge from S + %0d to S + %0d, expected S + %0d to S + %0d",
               what, done_after - start_edge, done_before - start_edge, end_low - start_edge,
               end_high - start_edge);
      if (done_after > end_high || (done_before >= 0 && done_before < end_low))
        fail($sformatf("%s: done after an edge from S + %0d to S + %0d, expected S + %0d to S + %0d", what,
                       done_after - start_edge, done_before - start_edge, end_low - start_edge,
                       end_high - start_edge));
      if (fall_after > end_high + BIST_FALL_EDGES || fall_before < end_low + BIST_FALL_EDGES)
        fail($sformatf("%s: busy fell after an edge from S + %0d to S + %0d, expected S + %0d to S + %0d", what,
                       fall_after - start_edge, fall_before - start_edge, end_low + BIST_FALL_EDGES - start_edge,
                       end_high + BIST_FALL_EDGES - start_edge));
      bist_expect_pass(value, what);
      expect_tap_result(8'h81, {what, ": MBIST register after the run"});
      clear_low  = end_low + 1;
      clear_high = end_high + 1;
      abort_low  = -1;
    end

    // ------------------------------------------------------------------------
    // Sample side and loss bits after the run
    // ------------------------------------------------------------------------

    // With fe_clk running the release is acknowledged within three fe_clk
    // periods and four edges, and fe_clk is then stopped before the first
    // block, so the count runs from the end of the hold.
    if (fe_active) begin
      wait_after_edge(clear_high + 2 + 20);
      loss_read(REG_STATUS, BIST_ACTIVE | SAMPLE_IN_RESET, 32'h0, {what, ": STATUS after the run, fe_clk running"});
      fe_stop();
      running_after = 1'b1;
    end
    if (!running_after)
      loss_read(REG_STATUS, BIST_ACTIVE | SAMPLE_IN_RESET, SAMPLE_IN_RESET,
                {what, ": STATUS after the run, fe_clk stopped"});
    loss_read(REG_BLOCK_COUNT, 32'hFFFF_FFFF, bist_blocks_before, {what, ": BLOCK_COUNT after the run"});
    if (abort_kind == ABORT_NONE) begin
      tap_load_instruction(IR_IDCODE);
      loss_read(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h01, {what, ": BIST_RESULT after MBIST is left"});
    end

    irq_edge(1'b1, clear_high + BIST_IRQ_EDGES + 64, seen_edge);
    if (seen_edge < 0) begin
      fail($sformatf("%s: irq still low after edge S + %0d, expected high after S + %0d to S + %0d", what,
                     core_edges - start_edge, clear_low + BIST_IRQ_EDGES - start_edge,
                     clear_high + BIST_IRQ_EDGES - start_edge));
      return;
    end
    $display("bist_resets: %s: irq high after edge S + %0d, expected S + %0d to S + %0d", what,
             seen_edge - start_edge, clear_low + BIST_IRQ_EDGES - start_edge,
             clear_high + BIST_IRQ_EDGES - start_edge);
    if (seen_edge < clear_low + BIST_IRQ_EDGES || seen_edge > clear_high + BIST_IRQ_EDGES)
      fail($sformatf("%s: irq high after edge S + %0d, expected after S + %0d to S + %0d", what,
                     seen_edge - start_edge, clear_low + BIST_IRQ_EDGES - start_edge,
                     clear_high + BIST_IRQ_EDGES - start_edge));
    loss_read(REG_STATUS, SAMPLE_LOST, SAMPLE_LOST, {what, ": STATUS[6] after the set"});
    loss_read(REG_IRQ_STATUS, IRQ_SAMPLE_LOST, IRQ_SAMPLE_LOST, {what, ": IRQ_STATUS[2] after the set"});
  endtask

  // Runs are served by one process, so that the simulator inlines the run
  // once and not into each case.
  string bist_request_what;
  int    bist_request_hold;
  int    bist_request_start;
  int    bist_request_stop;
  int    bist_request_abort;
  int    bist_request_sram;
  event  bist_request;
  event  bist_reply;

  initial
    forever begin
      @(bist_request);
      bist_fe_serve(bist_request_what, bist_request_hold, bist_request_start, bist_request_stop, bist_request_abort,
                    bist_request_sram);
      ->bist_reply;
    end

  task automatic bist_fe_run(input string what, input int hold, input int start_offset, input int stop_offset,
                             input int abort_kind, input int abort_sram);
    bist_request_what  = what;
    bist_request_hold  = hold;
    bist_request_start = start_offset;
    bist_request_stop  = stop_offset;
    bist_request_abort = abort_kind;
    bist_request_sram  = abort_sram;
    ->bist_request;
    @(bist_reply);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // fe_clk stopped for good: a run after a chip reset, a run that finds the
  // release of the first still waiting, and each abort from that state.
  task automatic bist_case_stopped();
    string  what;
    longint reset_edge;

    what = "fe_clk stopped for good";
    @(negedge clk);
    loss_chip_reset(0, reset_edge);
    expect_first_access({what, ": chip reset"}, CPU_RESET, 32'hFFFF_FFFF, 32'h0, 32'h0);
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    bist_fe_run({what, ", after a chip reset"}, BIST_HOLD_CHIP_RESET, 0, 0, ABORT_NONE, 0);
    bist_fe_run({what, ", second run"}, BIST_HOLD_UNNAMED, 0, 0, ABORT_NONE, 0);
    bist_fe_run({what, ", abort by instruction"}, BIST_HOLD_UNNAMED, 0, 0, ABORT_INSTRUCTION, 2);
    bist_fe_run({what, ", abort by Test-Logic-Reset"}, BIST_HOLD_UNNAMED, 0, 0, ABORT_TMS, 2);
    bist_fe_run({what, ", abort by chip reset"}, BIST_HOLD_UNNAMED, 0, 0, ABORT_CHIP, 2);
    bist_fe_after_chip_reset({what, ", abort by chip reset"});
  endtask

  // fe_clk stopped one or two edges into the release of a sample-alone
  // reset. The run takes the partial release back, so fe_clk needs three
  // new edges after it.
  task automatic bist_case_mid_release();
    string  what;
    longint reset_edge;

    what = "fe_clk stopped in mid-release";
    @(negedge clk);
    loss_chip_reset(0, reset_edge);
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    bist_mid_release(2, what);
    bist_fe_run({what, ", two edges"}, BIST_HOLD_RELEASE, 0, 0, ABORT_NONE, 0);
    bist_fe_return({what, ", two edges"});
    bist_mid_release(1, what);
    bist_fe_run({what, ", abort by instruction"}, BIST_HOLD_RELEASE, 0, 0, ABORT_INSTRUCTION, 2);
    bist_fe_return({what, ", abort by instruction"});
    bist_mid_release(2, what);
    bist_fe_run({what, ", abort by trst_n"}, BIST_HOLD_RELEASE, 0, 0, ABORT_TRST, 2);
    bist_fe_return({what, ", abort by trst_n"});
    bist_mid_release(1, what);
    bist_fe_run({what, ", abort by chip reset"}, BIST_HOLD_RELEASE, 0, 0, ABORT_CHIP, 2);
    bist_fe_after_chip_reset({what, ", abort by chip reset"});
  endtask

  // fe_clk stops in mid-run: once from a running sample side, and then from
  // a release still waiting, with fe_clk restored just after the start.
  task automatic bist_case_stopping();
    string  what;
    longint reset_edge;

    what = "fe_clk stopping in mid-run";
    @(negedge clk);
    loss_chip_reset(0, reset_edge);
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SAMPLE_LOST_ENABLE);
    fe_last_index = -1;
    fe_start();
    wait_new_blocks(1, {what, ": first block"});
    bist_fe_run({what, ", sample side running"}, BIST_HOLD_RUNNING, 0, 2000, ABORT_NONE, 0);
    bist_fe_return({what, ", sample side running"});
    bist_mid_release(0, what);
    bist_fe_run({what, ", release waiting"}, BIST_HOLD_RELEASE, 1, 2000, ABORT_NONE, 0);
    bist_fe_return({what, ", release waiting"});
    bist_mid_release(0, what);
    bist_fe_run({what, ", abort by instruction"}, BIST_HOLD_RELEASE, 1, 2000, ABORT_INSTRUCTION, 2);
    bist_fe_return({what, ", abort by instruction"});
    bist_mid_release(0, what);
    bist_fe_run({what, ", abort by trst_n"}, BIST_HOLD_RELEASE, 1, 2000, ABORT_TRST, 2);
    bist_fe_return({what, ", abort by trst_n"});
    bist_mid_release(0, what);
    bist_fe_run({what, ", abort by chip reset"}, BIST_HOLD_RELEASE, 1, 2000, ABORT_CHIP, 2);
    bist_fe_after_chip_reset({what, ", abort by chip reset"});
  endtask

  // fe_clk restored in mid-run to a release still waiting. Its edges find
  // the sample domain in reset, and the sample side runs after the run.
  task automatic bist_case_restored();
    string what;

    what = "fe_clk restored in mid-run";
    bist_mid_release(0, what);
    bist_fe_run({what, ""}, BIST_HOLD_RELEASE, 5000, 0, ABORT_NONE, 0);
    bist_fe_resume(what);
    bist_mid_release(0, what);
    bist_fe_run({what, ", abort by instruction"}, BIST_HOLD_RELEASE, 2000, 0, ABORT_INSTRUCTION, 2);
    bist_fe_resume({what, ", abort by instruction"});
    bist_mid_release(0, what);
    bist_fe_run({what, ", abort by Test-Logic-Reset"}, BIST_HOLD_RELEASE, 2000, 0, ABORT_TMS, 2);
    bist_fe_resume({what, ", abort by Test-Logic-Reset"});
    bist_mid_release(0, what);
    bist_fe_run({what, ", abort by chip reset"}, BIST_HOLD_RELEASE, 2000, 0, ABORT_CHIP, 2);
  endtask

  task automatic run_bist_sample_cases();
    release_irq_guard();
    fe_last_index = -1;
    bist_case_stopped();
    bist_case_mid_release();
    bist_case_stopping();
    bist_case_restored();
    expect_loss_bits("bist_resets: end of the fe_clk cases");
  endtask
