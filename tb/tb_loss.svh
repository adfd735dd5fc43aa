// ============================================================================
// tb_loss.svh  Sample-loss bits expected from the pins, and irq timing
// ============================================================================

  localparam int LOSS_CYCLES = 8192;

  // A block-ready event comes at most FE_FLUSH_EDGES fe_clk edges after the
  // edge that captures the block's last sample, and then crosses into the
  // core. The bench allows the crossing 40 core cycles.
  localparam real LOSS_EVENT_CYCLES = 40.0;

  // Any run of this many fe_clk edges holds the end of a block and its flush.
  localparam int LOSS_SPAN_EDGES = SAMPLES_PER_BLOCK + 2 * FE_FLUSH_EDGES;

  localparam int LOSS_CLEAR  = 0;
  localparam int LOSS_SET    = 1;
  localparam int LOSS_EITHER = 2;

  localparam int HOLD_CHIP   = 0;
  localparam int HOLD_SAMPLE = 1;
  localparam int HOLD_BIST   = 2;

  // ==========================================================================
  // Core clock edges
  // ==========================================================================

  // Rising edges since time 0. An output sampled at a falling edge shows
  // its value after rising edge core_edges.
  longint core_edges = 0;

  always @(posedge clk)
    core_edges++;

  // Returns at the falling edge that follows rising edge n.
  task automatic wait_after_edge(input longint n);
    @(negedge clk);
    while (core_edges < n)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Expected STATUS[6] and IRQ_STATUS[2]
  // ==========================================================================

  // The bench cannot see the count, so it keeps the window of time in which
  // the last clear of the count fell: block-ready events from its own fe_clk
  // edges, holds from its register writes, resets and BIST runs. A bit that
  // may have set by a read, but need not have, is taken as read either way.
  realtime loss_clear_early   = 0.0;
  realtime loss_clear_late    = 0.0;
  bit      loss_hold_chip     = 1'b1;
  bit      loss_hold_sample   = 1'b0;
  bit      loss_hold_bist     = 1'b0;
  int      loss_status        = LOSS_CLEAR;
  int      loss_irq_status    = LOSS_CLEAR;
  bit      loss_pending       = 1'b0;
  realtime loss_pending_time  = 0.0;
  int      loss_pending_edges = 0;
  bit      loss_stream_known  = 1'b1;
  realtime loss_edge_times [0:LOSS_SPAN_EDGES-1];
  int      loss_edge_count    = 0;
  int      loss_undecided     = 0;
  int      loss_reset_serial  = 0;

  function automatic bit loss_held();
    return loss_hold_chip || loss_hold_sample || loss_hold_bist;
  endfunction

  function automatic int loss_merge(input int first, input int second);
    return (first == second) ? first : LOSS_EITHER;
  endfunction

  // Brings the bits up to a moment that lies between early and late.
  function automatic void loss_advance(input realtime early, input realtime late);
    real threshold;

    if (loss_held())
      return;
    threshold = real'(LOSS_CYCLES + 1) * period_ns;
    if (early > loss_clear_late + threshold + 0.5 * period_ns) begin
      loss_status     = LOSS_SET;
      loss_irq_status = LOSS_SET;
    end else if (late > loss_clear_early + threshold - 0.5 * period_ns) begin
      if (loss_status == LOSS_CLEAR)
        loss_status = LOSS_EITHER;
      if (loss_irq_status == LOSS_CLEAR)
        loss_irq_status = LOSS_EITHER;
    end
  endfunction

  // A clear of the count somewhere between early and late. The later of two
  // clears is the last one, whichever order the bench learns them in.
  function automatic void loss_count_cleared(input realtime early, input realtime late);
    if (loss_held())
      return;
    loss_advance(early, late);
    if (early > loss_clear_early)
      loss_clear_early = early;
    if (late > loss_clear_late)
      loss_clear_late = late;
  endfunction

  // An event that may have come by some moment, or may still come later.
  function automatic void loss_count_maybe_cleared(input realtime late);
    if (loss_held())
      return;
    loss_advance($realtime, $realtime);
    if (late > loss_clear_late)
      loss_clear_late = late;
  endfunction

  function automatic void loss_hold_change(input int source, input bit on, input realtime early,
                                           input realtime late);
    bit was_held;

    was_held = loss_held();
    if (!was_held)
      loss_advance(early, late);
    case (source)
      HOLD_CHIP:   loss_hold_chip   = on;
      HOLD_SAMPLE: loss_hold_sample = on;
      default:     loss_hold_bist   = on;
    endcase
    if (was_held && !loss_held()) begin
      loss_clear_early = early;
      loss_clear_late  = late;
    end
  endfunction

  // A write of 1 to a sticky bit takes effect unless the count is saturated
  // in that cycle, when the set wins.
  function automatic void loss_write_clear(input bit status_bit, input bit irq_bit, input realtime early,
                                           input realtime late);
    int outcome;

    loss_advance(early, late);
    if (loss_held() || late + 0.5 * period_ns < loss_clear_early + real'(LOSS_CYCLES) * period_ns)
      outcome = LOSS_CLEAR;
    else if (early > loss_clear_late + real'(LOSS_CYCLES + 1) * period_ns + 0.5 * period_ns)
      outcome = LOSS_SET;
    else
      outcome = LOSS_EITHER;

    if (status_bit && outcome == LOSS_CLEAR)
      loss_status = LOSS_CLEAR;
    if (status_bit && outcome == LOSS_EITHER && loss_status != LOSS_CLEAR)
      loss_status = LOSS_EITHER;
    if (irq_bit && outcome == LOSS_CLEAR)
      loss_irq_status = LOSS_CLEAR;
    if (irq_bit && outcome == LOSS_EITHER && loss_irq_status != LOSS_CLEAR)
      loss_irq_status = LOSS_EITHER;
  endfunction

  // A host register write whose 32nd SCLK rising edge came at rise. It takes
  // effect within 7 core periods.
  function automatic void loss_register_write(input logic [15:0] address, input logic [31:0] value,
                                              input realtime rise);
    realtime late;

    late = rise + 7.0 * period_ns;
    if (address == REGISTER_BASE + 16'(REG_CONTROL) && value[1] != loss_hold_sample)
      loss_hold_change(HOLD_SAMPLE, value[1], rise, late);
    if (address == REGISTER_BASE + 16'(REG_STATUS_CLEAR) && value[6])
      loss_write_clear(1'b1, 1'b0, rise, late);
    if (address == REGISTER_BASE + 16'(REG_IRQ_STATUS) && value[2])
      loss_write_clear(1'b0, 1'b1, rise, late);
  endfunction

  // BIST holds the count from its start. The end of a run is known only
  // between its start or abort and a read that shows bist_active low.
  function automatic void loss_bist_hold(input bit on, input realtime early, input realtime late);
    loss_hold_change(HOLD_BIST, on, early, late);
    if (!on)
      loss_stream_lost();
  endfunction

  // A run holds the sample side from its start, a few core cycles after
  // Update-IR. Called when the instruction load returns, one TCK period
  // after Update-IR.
  function automatic void loss_bist_started(input realtime load_time);
    loss_bist_hold(1'b1, load_time, $realtime + 16.0 * period_ns);
  endfunction

  // Called once a read has shown bist_active low.
  function automatic void loss_bist_stopped(input realtime earliest_end);
    loss_bist_hold(1'b0, earliest_end, $realtime);
  endfunction

  // The sample side restarts after a BIST run at an fe_clk edge the bench
  // does not know, unless the clock was stopped and the stream restarted.
  function automatic void loss_stream_lost();
    loss_stream_known = 1'b0;
    loss_pending      = 1'b0;
    loss_edge_count   = 0;
  endfunction

  function automatic void loss_stream_restarted();
    loss_stream_known = 1'b1;
    loss_pending      = 1'b0;
  endfunction

  // Called at each rising edge of fe_clk with the index of the sample that
  // it captures.
  function automatic void loss_fe_edge(input int index);
    realtime now;
    realtime late;

    now  = $realtime;
    late = now + LOSS_EVENT_CYCLES * period_ns;

    if (!loss_stream_known) begin
      loss_edge_times[loss_edge_count % LOSS_SPAN_EDGES] = now;
      loss_edge_count++;
      loss_count_maybe_cleared(late);
      if (loss_edge_count >= LOSS_SPAN_EDGES)
        loss_count_cleared(loss_edge_times[loss_edge_count % LOSS_SPAN_EDGES], late);
      return;
    end

    if (loss_pending) begin
      loss_pending_edges++;
      loss_count_maybe_cleared(late);
      if (loss_pending_edges >= FE_FLUSH_EDGES) begin
        loss_pending = 1'b0;
        loss_count_cleared(loss_pending_time, late);
      end
    end

    if (index >= 0 && index % SAMPLES_PER_BLOCK == SAMPLES_PER_BLOCK - 1) begin
      loss_pending       = 1'b1;
      loss_pending_time  = now;
      loss_pending_edges = 0;
      loss_count_maybe_cleared(late);
    end
  endfunction

  // The chip reset clears the bits and holds the count until edge R, the
  // second rising edge after rst_n rises.
  always @(negedge rst_n) begin
    loss_reset_serial++;
    loss_hold_chip    = 1'b1;
    loss_hold_sample  = 1'b0;
    loss_hold_bist    = 1'b0;
    loss_status       = LOSS_CLEAR;
    loss_irq_status   = LOSS_CLEAR;
    loss_stream_restarted();
  end

  always @(posedge rst_n) begin
    int serial;

    serial = loss_reset_serial;
    repeat (2)
      @(posedge clk);
    if (rst_n && serial == loss_reset_serial)
      loss_hold_change(HOLD_CHIP, 1'b0, $realtime, $realtime);
  end

  // Expected bits at this moment
  function automatic void loss_now(output int status_bit, output int irq_bit);
    loss_advance($realtime, $realtime);
    status_bit = loss_status;
    irq_bit    = loss_irq_status;
  endfunction

  // ==========================================================================
  // Checks of the new bits
  // ==========================================================================

  // Puts the expected new bit into a check of a whole STATUS or IRQ_STATUS
  // word read as word 'word' of the last frame, or leaves it out where the
  // read may have come before or after a set.
  function automatic void loss_adjust(input int offset, input int word, inout logic [31:0] mask,
                                      inout logic [31:0] wanted);
    int          expected;
    logic [31:0] position;

    if (offset == REG_STATUS) begin
      position = SAMPLE_LOST;
      expected = spi_fetch_status[word];
    end else if (offset == REG_IRQ_STATUS) begin
      position = IRQ_SAMPLE_LOST;
      expected = spi_fetch_irq[word];
    end else begin
      return;
    end
    if ((mask & position) == 32'h0)
      return;
    if (expected == LOSS_EITHER) begin
      mask = mask & ~position;
      loss_undecided++;
    end else if (expected == LOSS_SET) begin
      wanted = wanted | position;
    end else begin
      wanted = wanted & ~position;
    end
  endfunction

  // Checks a register word read as word 'word' of the last frame.
  task automatic expect_word(input string what, input int offset, input int word, input logic [31:0] seen,
                             input logic [31:0] wanted);
    logic [31:0] mask;
    logic [31:0] expected;

    mask     = 32'hFFFF_FFFF;
    expected = wanted;
    loss_adjust(offset, word, mask, expected);
    if ((seen & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, offset, seen,
                     expected, mask));
  endtask

  // Reads both new bits where the bench knows them. A read that could fall
  // either side of a set is a fault of the bench's own timing here.
  task automatic expect_loss_bits(input string what);
    logic [31:0] value;
    int          expected;

    reg_read(REG_STATUS, value);
    expected = spi_fetch_status[0];
    if (expected == LOSS_EITHER)
      fail({what, ": the bench cannot tell STATUS.sample_lost"});
    else if (value[6] !== (expected == LOSS_SET))
      fail($sformatf("%s: STATUS.sample_lost is %0d, expected %0d", what, value[6], expected));

    reg_read(REG_IRQ_STATUS, value);
    expected = spi_fetch_irq[0];
    if (expected == LOSS_EITHER)
      fail({what, ": the bench cannot tell IRQ_STATUS[2]"});
    else if (value[2] !== (expected == LOSS_SET))
      fail($sformatf("%s: IRQ_STATUS[2] is %0d, expected %0d", what, value[2], expected));
  endtask

  // Clears both bits once blocks come, so that later checks show them
  // staying 0 while fe_clk runs.
  task automatic clear_loss_bits(input string what);
    expect_loss_bits({what, ": before clearing"});
    reg_write(REG_STATUS_CLEAR, SAMPLE_LOST);
    reg_write(REG_IRQ_STATUS, IRQ_SAMPLE_LOST);
  endtask

  // ==========================================================================
  // irq pin
  // ==========================================================================

  // irq is sampled at every falling edge. The bench keeps the rising edge
  // after which it last changed, and a guard that fails a run when irq
  // leaves a level it must keep.
  logic   irq_level       = 1'b0;
  longint irq_change      = 0;
  bit     irq_guard       = 1'b0;
  bit     irq_guard_level = 1'b0;
  string  irq_guard_what  = "";

  always @(negedge clk) begin
    if (irq !== irq_level) begin
      irq_level  = irq;
      irq_change = core_edges;
    end
    if (irq_guard && irq !== irq_guard_level) begin
      irq_guard = 1'b0;
      fail($sformatf("%s: irq went to %0d after edge %0d", irq_guard_what, irq, core_edges));
    end
  end

  task automatic guard_irq(input bit level, input string what);
    irq_guard_level = level;
    irq_guard_what  = what;
    irq_guard       = 1'b1;
  endtask

  task automatic release_irq_guard();
    irq_guard = 1'b0;
  endtask

  // The rising edge after which irq last took a level, waiting for it up to
  // edge last. Returns -1 if irq does not show the level by then.
  task automatic irq_edge(input bit level, input longint last, output longint seen_edge);
    @(negedge clk);
    while (irq_level !== level && core_edges < last)
      @(negedge clk);
    seen_edge = (irq_level === level) ? irq_change : -1;
  endtask

  // irq must change at exactly one edge.
  task automatic expect_irq_edge(input bit level, input longint expected, input string what, output longint seen_edge);
    release_irq_guard();
    irq_edge(level, expected + 64, seen_edge);
    if (seen_edge != expected)
      fail($sformatf("%s: irq %0d after edge %0d, expected after edge %0d", what, level, seen_edge, expected));
    guard_irq(level, what);
  endtask

  // A host write that changes irq moves it at an edge from 2 to 8 after the
  // last edge before its 32nd SCLK rising edge: the write takes effect within
  // 7 periods of that SCLK edge, and irq follows one edge later.
  task automatic expect_irq_after_write(input bit level, input string what);
    longint seen_edge;

    release_irq_guard();
    irq_edge(level, spi_write_edge + 8, seen_edge);
    if (seen_edge < spi_write_edge + 2 || seen_edge > spi_write_edge + 8)
      fail($sformatf("%s: irq %0d after edge %0d, expected after an edge from %0d to %0d", what, level, seen_edge,
                     spi_write_edge + 2, spi_write_edge + 8));
    guard_irq(level, what);
  endtask
