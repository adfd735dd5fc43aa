// ============================================================================
// run_context.svh  Owned fields, enable timing, first dump, code generator
// ============================================================================

  // A write to an engine-owned half must be dropped and flagged.
  task automatic expect_dropped_write(input int channel, input int word, input int half, input string what);
    logic [31:0] value;
    logic [31:0] seen;
    logic [15:0] address;

    address = CONTEXT_BASE + 16'(2 * (8 * channel + word) + half);
    value   = $urandom;
    host_write(address, value);
    expect_register(REG_STATUS, CTX_ERROR, CTX_ERROR,
                    $sformatf("%s: STATUS.ctx_error after writing channel %0d word %0d", what, channel, word));
    host_read(address, seen);
    if (seen === value)
      fail($sformatf("%s: channel %0d word %0d half %0d took a dropped write", what, channel, word, half));
    reg_write(REG_STATUS_CLEAR, CTX_ERROR);
    expect_register(REG_STATUS, CTX_ERROR, 32'h0, {what, ": STATUS.ctx_error cleared"});
  endtask

  task automatic run_context();
    string       name;
    int          enables;
    int          case_blocks_per_integration;
    int          blocks_per_integration;
    int          first_case_block;
    int          channel;
    int          word;
    logic [31:0] value;
    logic [63:0] words[$];
    logic [63:0] loop_state;
    int          enabled_channels[$];

    start_watchdog(6000.0);
    name = "corr_bands";
    void'($value$plusargs("case=%s", name));

    power_up();
    identify();
    load_case(name);
    if (case_config[3] != taps)
      give_up($sformatf("case %s was made for %0d taps, the chip has %0d", name, case_config[3], taps));
    enables                     = int'(case_config[0][23:0]);
    case_blocks_per_integration = int'(case_config[1]);
    for (int c = 0; c < CHANNELS; c++)
      if (enables[c])
        enabled_channels.push_back(c);

    // One filler block ahead of the case in its integration, so that the
    // case starts in the second block of integration 2.
    blocks_per_integration = case_blocks_per_integration + 1;
    first_case_block       = 2 * blocks_per_integration + 1;
    random_block_values();
    sample_source = SOURCE_FILE;
    file_offset   = first_case_block * SAMPLES_PER_BLOCK;
    fe_last_index = file_offset + file_sample_count - 1;

    // ------------------------------------------------------------------------
    // Integration 0: the case's channels run on filler and leave old sums
    // ------------------------------------------------------------------------

    // fe_clk pauses while the bench checks, so no block starts meanwhile.
    for (int c = 0; c < CHANNELS; c++)
      if (enables[c]) begin
        for (int w = 0; w < 8; w++)
          context_image[8 * c + w] = case_context[8 * c + w];
        context_write_range(8 * c, 8);
      end
    reg_write(REG_BLOCKS_PER_INTEGRATION, 32'(blocks_per_integration));
    reg_write(REG_CHANNEL_ENABLE, 32'(enables));
    reg_write(REG_CONTROL, ENGINE_RUN | CPU_RESET);
    fe_start();
    wait_block_count(1, "block 0");
    fe_stop();

    // Enabled and running: every engine-owned word is refused.
    channel = enabled_channels[0];
    expect_register(REG_CHANNEL_IDLE, 32'hFFFF_FFFF, 32'h00FF_FFFF & ~32'(enables), "CHANNEL_IDLE in block 0");
    expect_dropped_write(channel, 0, 0, "enabled");
    expect_dropped_write(channel, 2, 1, "enabled");
    expect_dropped_write(channel, 3, 0, "enabled");

    // Software words of an enabled channel are taken at any time.
    loop_state = {$urandom, $urandom};
    context_write(8 * channel + 7, loop_state);
    expect_register(REG_STATUS, CTX_ERROR, 32'h0, "enabled: write to loop state word");
    context_read_range(8 * channel + 6, 2, words);
    expect_equal("enabled: loop state word 6", words[0], case_context[8 * channel + 6]);
    expect_equal("enabled: loop state word 7", words[1], loop_state);
    context_write(8 * channel + 7, case_context[8 * channel + 7]);

    // Disabled but not idle until the next block start
    fe_start();
    wait_block_count(blocks_per_integration, "integration 0");
    reg_write(REG_CHANNEL_ENABLE, 32'h0);
    fe_stop();
    reg_read(REG_CHANNEL_IDLE, value);
    if (value[channel] !== 1'b0)
      fail($sformatf("channel %0d idle before the block start after its disable", channel));
    expect_dropped_write(channel, 0, 1, "disabled, not idle");
    expect_dropped_write(channel, 3, 1, "disabled, not idle");

    // ------------------------------------------------------------------------
    // Integration 1: idle channels take the case's state again
    // ------------------------------------------------------------------------

    fe_start();
    wait_block_count(blocks_per_integration + 1, "integration 1");
    fe_stop();
    expect_register(REG_CHANNEL_IDLE, 32'hFFFF_FFFF, 32'h00FF_FFFF, "CHANNEL_IDLE after the block start");
    foreach (enabled_channels[i])
      context_write_range(8 * enabled_channels[i], 8);
    channel = enabled_channels[0];
    context_read_range(8 * channel, 8, words);
    for (int w = 0; w < 8; w++)
      expect_equal($sformatf("idle channel %0d word %0d reloaded", channel, w), words[w],
                   case_context[8 * channel + w]);
    expect_register(REG_STATUS, CTX_ERROR, 32'h0, "idle: reload accepted without ctx_error");

    // ------------------------------------------------------------------------
    // Integration 2: enabled inside the filler block, case from its next block
    // ------------------------------------------------------------------------

    fe_start();
    wait_block_count(first_case_block, "filler block of integration 2");
    reg_write(REG_CHANNEL_ENABLE, 32'(enables));
    fe_stop();
    reg_read(REG_CHANNEL_IDLE, value);
    if (value[enabled_channels[0]] !== 1'b1)
      fail("channel left idle before the block start after its enable");
    expect_dropped_write(enabled_channels[0], 2, 0, "enabled, still idle");
    fe_start();

    // Dropped writes at random times while the case runs, then plain polls
    // in its last block so that the disable lands before the next start.
    reg_read(REG_BLOCK_COUNT, value);
    while (value < first_case_block + case_blocks_per_integration) begin
      if (value < first_case_block + case_blocks_per_integration - 1) begin
        channel = enabled_channels[$urandom_range(0, enabled_channels.size() - 1)];
        word    = $urandom_range(0, 2);
        if (word == 1)
          word = 3;
        expect_dropped_write(channel, word, $urandom_range(0, 1), "running");
      end
      reg_read(REG_BLOCK_COUNT, value);
    end
    if (value != first_case_block + case_blocks_per_integration)
      give_up($sformatf("context: BLOCK_COUNT passed %0d", first_case_block + case_blocks_per_integration));
    reg_write(REG_CHANNEL_ENABLE, 32'h0);

    wait (!fe_active);
    wait_register(REG_STATUS, ENGINE_BUSY, 32'h0, 20, "context: engine idle");
    compare_case(name, 3);

    // ------------------------------------------------------------------------
    // Code generator state across epochs and restarts, after a chip reset
    // ------------------------------------------------------------------------

    check_code_generator();
    expect_loss_bits("context: end of run");
  endtask
