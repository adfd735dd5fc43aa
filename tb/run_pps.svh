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
    expect_loss_bits("pps: end of run");
  endtask
