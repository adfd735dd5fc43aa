// ============================================================================
// run_pps.svh  1PPS time stamps, interrupt status and the irq pin
// ============================================================================

  // Raises pps_in half a core period after a clock edge and holds it 1 us.
  task automatic pps_pulse(output realtime edge_time);
    @(posedge clk);
    #(period_ns / 2.0);
    pps_in    = 1'b1;
    edge_time = $realtime;
    #(1000.0);
    pps_in = 1'b0;
    #(1000.0);
  endtask

  // Blocks whose ready event came before a time, allowing 40 core cycles
  // from the edge that captures a block's last sample to its start.
  function automatic int blocks_before(input realtime when);
    int count;

    count = 0;
    for (int b = 0; b < MAX_BLOCKS && b < fe_index / SAMPLES_PER_BLOCK; b++)
      if (block_end_time[b] + 40.0 * period_ns < when)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Sweep across a block start
  // ==========================================================================

  localparam int PPS_SWEEP_FIRST = -4;
  localparam int PPS_SWEEP_LAST  = 4;
  localparam int PPS_SWEEP_TRIES = PPS_SWEEP_LAST - PPS_SWEEP_FIRST + 5;

  // Edge E + offset, written as the interface specification writes it
  function automatic string start_relative(input longint offset);
    if (offset == 0)
      return "E";
    else if (offset > 0)
      return $sformatf("E + %0d", offset);
    else
      return $sformatf("E - %0d", -offset);
  endfunction

  // Waits for the swap interrupt of the next block start, clears it and
  // returns edge E with the BLOCK_COUNT that it gave.
  task automatic sweep_block_start(input longint last_edge, output longint start_edge, output int count);
    logic [31:0] value;
    longint      seen_edge;

    irq_edge(1'b1, last_edge, seen_edge);
    if (seen_edge < 0)
      give_up($sformatf("1PPS sweep: no swap interrupt by edge %0d", last_edge));
    start_edge = seen_edge - 2;
    reg_write(REG_IRQ_STATUS, IRQ_SWAP);
    expect_irq_after_write(1'b0, "1PPS sweep: swap bit cleared");
    release_irq_guard();
    reg_read(REG_BLOCK_COUNT, value);
    count = int'(value);
  endtask

  task automatic run_pps_sweep();
    logic [31:0] pair[$];
    string       what;
    longint      block_start [0:MAX_BLOCKS-1];
    bit          reached [PPS_SWEEP_FIRST:PPS_SWEEP_LAST];
    longint      start_edge;
    longint      predicted;
    longint      pin_edge;
    longint      pps_edge;
    longint      position;
    realtime     block_span;
    realtime     next_end;
    int          count;
    int          last_count;
    int          target;
    int          width;
    int          expected_block;
    longint      expected_offset;

    // A swap at every block start makes irq rise after E + 2, so the bench
    // sees each E from the pin.
    release_irq_guard();
    reg_write(REG_BLOCKS_PER_INTEGRATION, 32'd0);
    reg_write(REG_CONTROL, CPU_RESET | ENGINE_RUN | IRQ_SWAP_ENABLE);
    fe_start();

    // First block start from the restarted sample clock
    sweep_block_start(core_edges + 3 * 4096, start_edge, count);
    block_start[count] = start_edge;
    if (count < 1 || count + PPS_SWEEP_TRIES >= MAX_BLOCKS)
      give_up($sformatf("1PPS sweep: BLOCK_COUNT %0d out of the bench's range", count));
    for (int d = PPS_SWEEP_FIRST; d <= PPS_SWEEP_LAST; d++)
      reached[d] = 1'b0;

    // One pin edge in each block, at the first position not yet reached.
    // Both clocks are periodic, so the next E lies as many edges after this
    // one as the next block's last sample after this block's. Blocks 0 and
    // 1 ran without a pause of the sample clock, so they give the time
    // between two last samples. A position that the prediction misses is
    // tried again in a later block.
    block_span = block_end_time[1] - block_end_time[0];
    for (int attempt = 0; attempt < PPS_SWEEP_TRIES; attempt++) begin
      target = PPS_SWEEP_LAST + 1;
      for (int d = PPS_SWEEP_LAST; d >= PPS_SWEEP_FIRST; d--)
        if (!reached[d])
          target = d;
      if (target > PPS_SWEEP_LAST)
        break;

      next_end   = block_end_time[count - 1] + block_span;
      predicted  = start_edge + edge_after(next_end) - edge_after(block_end_time[count - 1]);
      pin_edge   = predicted + target - 2;
      width      = 3 + (target - PPS_SWEEP_FIRST) * 197 / (PPS_SWEEP_LAST - PPS_SWEEP_FIRST);
      last_count = count;

      // Pin edge between edges P - 2 and P - 1
      fork
        begin
          wait_after_edge(pin_edge);
          pps_in   = 1'b1;
          pps_edge = core_edges + 2;
          #(width * period_ns);
          pps_in = 1'b0;
        end
        sweep_block_start(predicted + 64, start_edge, count);
      join
      block_start[count] = start_edge;
      expect_equal("1PPS sweep: BLOCK_COUNT one past the last block start", count, last_count + 1);

      spi_read(REGISTER_BASE + 16'(REG_PPS_BLOCK), 2, pair);
      if (pps_edge >= start_edge) begin
        expected_block  = count;
        expected_offset = pps_edge - start_edge;
      end else begin
        expected_block  = count - 1;
        expected_offset = pps_edge - block_start[count - 1];
      end
      position = pps_edge - start_edge;
      what     = $sformatf("1PPS sweep, pin edge between %s and %s", start_relative(position - 2),
                           start_relative(position - 1));
      $display("pps: E = %0d, %s, %0d periods wide, pair read (%0d, %0d)", start_edge, what, width, pair[0],
               pair[1]);
      if (pair[0] !== 32'(expected_block) || pair[1] !== 32'(expected_offset))
        fail($sformatf("%s: PPS_BLOCK, PPS_OFFSET read (%0d, %0d), expected (%0d, %0d)", what, pair[0], pair[1],
                       expected_block, expected_offset));
      if (position >= PPS_SWEEP_FIRST && position <= PPS_SWEEP_LAST)
        reached[int'(position)] = 1'b1;
    end

    for (int d = PPS_SWEEP_FIRST; d <= PPS_SWEEP_LAST; d++)
      if (!reached[d])
        fail($sformatf("1PPS sweep: no pin edge between %s and %s", start_relative(d - 2), start_relative(d - 1)));

    reg_write(REG_CONTROL, CPU_RESET);
    fe_stop();
    reg_write(REG_IRQ_STATUS, IRQ_SWAP | IRQ_PPS);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the 1PPS sweep");
  endtask

  task automatic run_pps();
    logic [31:0] value;
    logic [31:0] first_offset;
    logic [31:0] second_offset;
    realtime     first_edge;
    realtime     second_edge;
    realtime     edge_time;
    real         expected_offset;
    int          block;

    start_watchdog(3000.0);
    power_up();
    identify();

    // Before any block
    pps_pulse(edge_time);
    core_cycles(10);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "1PPS before any block: IRQ_STATUS");
    expect_register(REG_PPS_BLOCK, 32'hFFFF_FFFF, 32'h0, "1PPS before any block: PPS_BLOCK");
    if (irq !== 1'b0)
      fail("1PPS: irq high with its enable clear");
    reg_write(REG_IRQ_STATUS, 32'h1);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS after writing 1 to the swap bit");
    reg_write(REG_IRQ_STATUS, 32'h2);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after writing 1 to the 1PPS bit");

    // Two edges in one block, a known number of core cycles apart. The first
    // swap comes at the start of block 6, after these edges.
    reg_write(REG_BLOCKS_PER_INTEGRATION, 32'd6);
    random_block_values();
    sample_source = SOURCE_STATIC;
    fe_last_index = -1;
    fe_start();
    fe_wait_index(3 * SAMPLES_PER_BLOCK + 100);
    pps_pulse(first_edge);
    reg_read(REG_PPS_BLOCK, value);
    reg_read(REG_PPS_OFFSET, first_offset);
    block = blocks_before(first_edge);
    expect_equal("PPS_BLOCK of the first edge", value, 32'(block));
    expected_offset = (first_edge - block_end_time[block - 1]) / period_ns;
    if (real'(first_offset) > expected_offset + 8.0 || real'(first_offset) < expected_offset - 40.0)
      fail($sformatf("PPS_OFFSET %0d, expected about %0.1f cycles after the block start", first_offset,
                     expected_offset));

    while ($realtime < first_edge + 2000.0 * period_ns - period_ns)
      @(posedge clk);
    #(period_ns / 2.0);
    pps_in      = 1'b1;
    second_edge = $realtime;
    #(1000.0);
    pps_in = 1'b0;
    reg_read(REG_PPS_BLOCK, value);
    reg_read(REG_PPS_OFFSET, second_offset);
    expect_equal("PPS_BLOCK of the second edge", value, 32'(blocks_before(second_edge)));
    if (blocks_before(second_edge) == block)
      expect_equal("PPS_OFFSET between two edges 2,000 cycles apart", second_offset - first_offset,
                   32'(longint'((second_edge - first_edge) / period_ns)));
    else
      fail("1PPS: second edge fell into the next block");
    clear_loss_bits("pps");

    // The irq pin follows IRQ_STATUS and its enables
    reg_write(REG_CONTROL, CPU_RESET | IRQ_PPS_ENABLE);
    wait_irq(1'b1, 20, "1PPS status with its enable set");
    reg_write(REG_CONTROL, CPU_RESET);
    wait_irq(1'b0, 20, "1PPS status with its enable cleared");
    reg_write(REG_CONTROL, CPU_RESET | IRQ_PPS_ENABLE);
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_irq(1'b0, 20, "1PPS status cleared");

    fe_wait_index(6 * SAMPLES_PER_BLOCK + 300);
    fork
      pps_pulse(edge_time);
      begin
        @(posedge pps_in);
        wait_irq(1'b1, 12, "irq after a 1PPS edge");
      end
    join
    expect_register(REG_PPS_BLOCK, 32'hFFFF_FFFF, 32'(blocks_before(edge_time)), "PPS_BLOCK of a later edge");

    // Swap interrupt beside the 1PPS one
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SWAP_ENABLE);
    core_cycles(4);
    if (irq !== 1'b0)
      fail("irq high with only the 1PPS status set and its enable clear");
    wait_irq(1'b1, 3 * 4096, "swap interrupt");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h3, "IRQ_STATUS with a swap and a 1PPS edge");
    expect_register(REG_PPS_BLOCK, 32'hFFFF_FFFF, 32'(blocks_before(edge_time)), "PPS_BLOCK held after later blocks");
    reg_write(REG_IRQ_STATUS, 32'h1);
    fe_stop();
    wait_irq(1'b0, 20, "swap status cleared");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS after clearing the swap bit");
    reg_write(REG_CONTROL, CPU_RESET | IRQ_SWAP_ENABLE | IRQ_PPS_ENABLE);
    wait_irq(1'b1, 20, "1PPS status with both enables");
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_irq(1'b0, 20, "both bits cleared");
    run_pps_sweep();
    expect_loss_bits("pps: end of run");
  endtask
