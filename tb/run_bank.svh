// ============================================================================
// run_bank.svh  Bank reads across swaps, overrun and block overrun
// ============================================================================

  localparam int BANK_BLOCKS_PER_INTEGRATION = 4;
  localparam int BANK_CHANNELS               = 4;

  // Integration i of the stream holds blocks 4i to 4i + 3.
  task automatic bank_expected(input int integration);
    for (int c = 0; c < BANK_CHANNELS; c++)
      static_integration(c, BANK_BLOCKS_PER_INTEGRATION * integration,
                         BANK_BLOCKS_PER_INTEGRATION * integration + BANK_BLOCKS_PER_INTEGRATION - 1);
  endtask

  // Reads two channels' words between two reads of INTEGRATION_COUNT.
  task automatic bank_read_checked(output bit crossed);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [63:0] words[$];
    int          sums_before [0:1][0:31];
    bit          match_before;
    bit          match_after;
    int          sum;
    logic [63:0] word_before;
    logic [63:0] word_after;
    logic [63:0] used;

    reg_read(REG_INTEGRATION_COUNT, count_before);
    bank_read_range(0, 2 * bank_words, words);
    reg_read(REG_INTEGRATION_COUNT, count_after);
    crossed = (count_after != count_before);
    if (count_after != count_before && count_after != count_before + 1)
      fail($sformatf("bank read: INTEGRATION_COUNT moved from %0d to %0d", count_before, count_after));

    bank_expected(int'(count_before) - 1);
    for (int c = 0; c < 2; c++)
      for (int j = 0; j < 2 * taps; j++)
        sums_before[c][j] = expected_sums[c][j];
    bank_expected(int'(count_after) - 1);

    // Each 32-bit half comes whole from the integration before or after the
    // swap, because the halves are separate reads.
    for (int c = 0; c < 2; c++)
      for (int w = 0; w < bank_words; w++) begin
        word_before = 64'h0;
        word_after  = 64'h0;
        used        = 64'h0;
        for (int slot = 0; slot < 3; slot++) begin
          sum = 3 * w + slot;
          if (sum < 2 * taps) begin
            word_before[21 * slot +: 21] = 21'(sums_before[c][sum]);
            word_after[21 * slot +: 21]  = 21'(expected_sums[c][sum]);
            used[21 * slot +: 21]        = {21{1'b1}};
          end
        end
        for (int half = 0; half < 2; half++) begin
          match_before = ((words[c * bank_words + w] ^ word_before) & used & (64'hFFFF_FFFF << (32 * half))) == 64'h0;
          match_after  = ((words[c * bank_words + w] ^ word_after) & used & (64'hFFFF_FFFF << (32 * half))) == 64'h0;
          if (!crossed && !match_before)
            fail($sformatf("bank read within integration %0d: channel %0d word %0d is 0x%016h", count_before - 1,
                           c, w, words[c * bank_words + w]));
          if (crossed && !match_before && !match_after)
            fail($sformatf("bank read across a swap: channel %0d word %0d half %0d is 0x%016h, from neither integration",
                           c, w, half, words[c * bank_words + w]));
        end
      end
  endtask

  task automatic run_bank();
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] status;
    bit          crossed;
    bit          seen_crossed;
    bit          seen_clean;
    int          swap_sample;
    int          blocks;

    start_watchdog(8000.0);
    power_up();
    identify();
    random_block_values();
    for (int c = 0; c < BANK_CHANNELS; c++)
      set_random_static_context(c);
    context_write_range(0, 8 * BANK_CHANNELS);
    reg_write(REG_BLOCKS_PER_INTEGRATION, BANK_BLOCKS_PER_INTEGRATION);
    reg_write(REG_CHANNEL_ENABLE, (1 << BANK_CHANNELS) - 1);
    reg_write(REG_CONTROL, ENGINE_RUN | CPU_RESET | IRQ_SWAP_ENABLE);
    sample_source = SOURCE_STATIC;
    fe_last_index = -1;
    fe_start();

    // ------------------------------------------------------------------------
    // Overrun with the processor held in reset
    // ------------------------------------------------------------------------

    wait_irq(1'b1, 6 * BANK_BLOCKS_PER_INTEGRATION * 4096, "first swap");
    expect_register(REG_INTEGRATION_COUNT, 32'hFFFF_FFFF, 32'h1, "first swap");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after the first swap");
    expect_register(REG_STATUS, OVERRUN, 32'h0, "no overrun at the first swap");
    reg_write(REG_IRQ_STATUS, 32'h1);
    wait_irq(1'b0, 100, "IRQ_STATUS cleared");
    wait_irq(1'b1, 6 * BANK_BLOCKS_PER_INTEGRATION * 4096, "second swap");
    expect_register(REG_INTEGRATION_COUNT, 32'hFFFF_FFFF, 32'h2, "second swap");
    expect_register(REG_STATUS, OVERRUN | CTX_ERROR | BLOCK_OVERRUN, OVERRUN, "overrun at an unacknowledged swap");
    reg_write(REG_STATUS_CLEAR, ~OVERRUN);
    expect_register(REG_STATUS, OVERRUN, OVERRUN, "overrun kept by a write of 0 to its clear bit");
    reg_write(REG_STATUS_CLEAR, OVERRUN);
    expect_register(REG_STATUS, OVERRUN, 32'h0, "overrun cleared");
    reg_write(REG_IRQ_STATUS, 32'h1);

    // ------------------------------------------------------------------------
    // Reads across a swap, then a retry
    // ------------------------------------------------------------------------

    // The first read starts about 600 cycles before a swap, the retry
    // right after it, well clear of the next one.
    seen_crossed = 1'b0;
    seen_clean   = 1'b0;
    for (int attempt = 0; attempt < 4 && !(seen_crossed && seen_clean); attempt++) begin
      if (attempt == 0) begin
        reg_read(REG_INTEGRATION_COUNT, count);
        swap_sample = (int'(count) + 1) * BANK_BLOCKS_PER_INTEGRATION * SAMPLES_PER_BLOCK;
        fe_wait_index(swap_sample - 300);
      end
      bank_read_checked(crossed);
      if (crossed)
        seen_crossed = 1'b1;
      else
        seen_clean = 1'b1;
    end
    if (!seen_crossed)
      fail("bank read: no read crossed a swap");
    if (!seen_clean)
      fail("bank read: no clean read after the retry");

    // ------------------------------------------------------------------------
    // The processor acknowledges every swap
    // ------------------------------------------------------------------------

    load_acknowledge_program();
    reg_write(REG_STATUS_CLEAR, OVERRUN);
    reg_write(REG_CONTROL, ENGINE_RUN | IRQ_SWAP_ENABLE);
    reg_read(REG_INTEGRATION_COUNT, count);
    value = count;
    for (int poll = 0; poll < 200 && value < count + 3; poll++) begin
      core_cycles(1000);
      reg_read(REG_INTEGRATION_COUNT, value);
    end
    if (value < count + 3)
      fail("acknowledged swaps: fewer than three swaps");
    core_cycles(200);
    reg_read(REG_INTEGRATION_COUNT, count);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, count, "processor acknowledged the last swap");
    expect_register(REG_STATUS, OVERRUN | BLOCK_OVERRUN | CTX_ERROR, 32'h0, "no overrun with acknowledgement");
    expect_loss_bits("bank: fe_clk running since STATUS_CLEAR");

    // ------------------------------------------------------------------------
    // Block overrun: fe_clk faster than the engine can follow
    // ------------------------------------------------------------------------

    // Sixteen channels need about 2,100 cycles a block, and a 12 ns fe_clk
    // brings a block every 1,720 cycles. The speed is outside the sample
    // clock's specification, which is the only way to reach this case.
    fe_stop();
    for (int c = BANK_CHANNELS; c < 16; c++)
      set_random_static_context(c);
    context_write_range(8 * BANK_CHANNELS, 8 * (16 - BANK_CHANNELS));
    reg_write(REG_CHANNEL_ENABLE, 32'h0000_FFFF);
    reg_write(REG_CONTROL, ENGINE_RUN | CPU_RESET);
    reg_read(REG_BLOCK_COUNT, count);
    blocks        = 6;
    fe_period_ns  = 12.0;
    fe_run_to((fe_index / SAMPLES_PER_BLOCK + blocks) * SAMPLES_PER_BLOCK - 1);
    fe_period_ns  = 28.571;
    wait_register(REG_STATUS, ENGINE_BUSY, 32'h0, 20, "block overrun: engine idle");
    expect_register(REG_BLOCK_COUNT, 32'hFFFF_FFFF, count + blocks, "block overrun: every event counted");
    reg_read(REG_STATUS, status);
    if (!status[4])
      fail("block overrun: STATUS.block_overrun not set");
    reg_write(REG_STATUS_CLEAR, BLOCK_OVERRUN);
    expect_register(REG_STATUS, BLOCK_OVERRUN, 32'h0, "block overrun cleared");

    // At the specified rate the same sixteen channels keep up.
    fe_run_to((fe_index / SAMPLES_PER_BLOCK + 3) * SAMPLES_PER_BLOCK - 1);
    wait_register(REG_STATUS, ENGINE_BUSY, 32'h0, 20, "sixteen channels: engine idle");
    expect_register(REG_STATUS, BLOCK_OVERRUN, 32'h0, "sixteen channels at 35 MHz: no block overrun");
    reg_read(REG_LAST_BLOCK_CYCLES, value);
    if (value < 16 * 128 || value > 3216)
      fail($sformatf("sixteen channels: LAST_BLOCK_CYCLES %0d", value));
    expect_loss_bits("bank: end of run");
  endtask
