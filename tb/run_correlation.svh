// ============================================================================
// run_correlation.svh  Bank and context against the reference model's cases
// ============================================================================

  task automatic wait_irq(input bit level, input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      if (irq === level)
        return;
      @(posedge clk);
    end
    fail($sformatf("%s: irq not %0d within %0d cycles", what, level, cycles));
  endtask

  // Waits until BLOCK_COUNT reaches a value and checks that it did not pass it.
  task automatic wait_block_count(input int count, input string what);
    logic [31:0] value;

    value = 0;
    for (int i = 0; i < 200 && value < count; i++)
      reg_read(REG_BLOCK_COUNT, value);
    if (value != count)
      give_up($sformatf("%s: BLOCK_COUNT went to %0d while waiting for %0d", what, value, count));
  endtask

  // Plays one case: channels enabled from block 0, disabled once block N-1
  // has started, so the swap at block N leaves the state after block N-1.
  task automatic play_case(input string name, input int first_block);
    int          enables;
    int          blocks_per_integration;
    int          blocks;

    enables                = int'(case_config[0][23:0]);
    blocks_per_integration = int'(case_config[1]);
    blocks                 = int'(case_config[2]);

    if (case_config[3] != taps)
      give_up($sformatf("case %s was made for %0d taps, the chip has %0d", name, case_config[3], taps));
    if (blocks < blocks_per_integration + 1)
      give_up($sformatf("case %s holds %0d blocks, too few for an integration of %0d", name, blocks,
                        blocks_per_integration));

    for (int c = 0; c < CHANNELS; c++)
      if (enables[c]) begin
        for (int w = 0; w < 8; w++)
          context_image[8 * c + w] = case_context[8 * c + w];
        context_write_range(8 * c, 8);
      end
    reg_write(REG_CHANNEL_ENABLE, 32'(enables));

    sample_source = SOURCE_FILE;
    file_offset   = first_block * SAMPLES_PER_BLOCK;
    fe_last_index = file_offset + file_sample_count - 1;
    fe_start();

    wait_block_count(first_block + blocks_per_integration, {name, ": end of the integration"});
    reg_write(REG_CHANNEL_ENABLE, 32'h0);
  endtask

  task automatic compare_case(input string name, input int integration);
    int          enables;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [63:0] words[$];

    enables = int'(case_config[0][23:0]);

    reg_read(REG_INTEGRATION_COUNT, count_before);
    for (int c = 0; c < CHANNELS; c++)
      if (enables[c]) begin
        read_bank_channel(c, words);
        for (int w = 0; w < bank_words; w++) begin
          if (words[w][63] !== 1'b0)
            fail($sformatf("%s: channel %0d bank word %0d has bit 63 set", name, c, w));
          for (int slot = 0; slot < 3; slot++)
            if (3 * w + slot < 2 * taps
                && bank_slot(words[w], slot) !== bank_slot(case_expected[c * bank_words + w], slot))
              fail($sformatf("%s: channel %0d bank word %0d tap %0d %s: read %0d, expected %0d", name, c, w,
                             (3 * w + slot) / 2, ((3 * w + slot) % 2 == 0) ? "I" : "Q",
                             $signed(bank_slot(words[w], slot)),
                             $signed(bank_slot(case_expected[c * bank_words + w], slot))));
        end
      end
    reg_read(REG_INTEGRATION_COUNT, count_after);
    if (count_before != integration || count_after != integration)
      fail($sformatf("%s: INTEGRATION_COUNT %0d before and %0d after the bank read, expected %0d", name,
                     count_before, count_after, integration));

    for (int c = 0; c < CHANNELS; c++)
      if (enables[c]) begin
        context_read_range(8 * c, 8, words);
        for (int w = 0; w < 8; w++)
          if (words[w] !== case_expected_context[8 * c + w])
            fail($sformatf("%s: channel %0d context word %0d: read 0x%016h, expected 0x%016h", name, c, w,
                           words[w], case_expected_context[8 * c + w]));
      end
  endtask

  task automatic run_correlation();
    string       name;
    logic [31:0] value;

    start_watchdog(4000.0);
    name = "corr_bands";
    void'($value$plusargs("case=%s", name));

    power_up();
    identify();
    load_case(name);

    reg_write(REG_BLOCKS_PER_INTEGRATION, case_config[1]);
    reg_write(REG_CONTROL, ENGINE_RUN | IRQ_SWAP_ENABLE | CPU_RESET);
    play_case(name, 0);
    clear_loss_bits(name);

    // Swap interrupt
    wait_irq(1'b1, 8 * SAMPLES_PER_BLOCK, {name, ": swap interrupt"});
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, {name, ": IRQ_STATUS after the swap"});
    wait (!fe_active);
    wait_register(REG_STATUS, ENGINE_BUSY, 32'h0, 20, {name, ": engine idle"});
    expect_register(REG_CHANNEL_IDLE, 32'hFFFF_FFFF, 32'h00FF_FFFF, {name, ": CHANNEL_IDLE after disabling"});

    compare_case(name, 1);

    expect_sticky_clear({name, ": STATUS"});
    reg_write(REG_IRQ_STATUS, 32'h1);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, {name, ": IRQ_STATUS after clearing"});
    if (irq !== 1'b0)
      fail({name, ": irq still high after IRQ_STATUS was cleared"});
    expect_loss_bits("correlation: end of run");
  endtask
