// ============================================================================
// run_spi.svh  Host port protocol, timing and register access
// ============================================================================

  // MISO follows the synchronized spi_cs_n, so a check after the pin moves
  // waits out the synchronizer and the clock-to-out first.
  task automatic check_miso_released(input bit wanted, input string what);
    bit released;

    core_cycles(5);
    miso_released(released);
    if (released != wanted)
      fail($sformatf("%s: spi_miso is %s", what, released ? "released" : "driven"));
  endtask

  // Write, then read back under a mask of the bits that exist.
  task automatic check_read_write(input int offset, input logic [31:0] value, input logic [31:0] bits,
                                  input string name);
    reg_write(offset, value);
    expect_register(offset, 32'hFFFF_FFFF, value & bits, $sformatf("%s after writing 0x%08h", name, value));
  endtask

  // STATUS.sample_lost may set between the two reads, so it is checked in
  // each read against the bench's expectation instead.
  task automatic check_read_only(input int offset, input string name);
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] moving;

    moving = (offset == REG_STATUS) ? SAMPLE_LOST : 32'h0;
    reg_read(offset, earlier);
    expect_word({name, " before a write"}, offset, 0, earlier & moving, 32'h0);
    reg_write(offset, ~earlier);
    reg_read(offset, later);
    expect_word({name, " after a write"}, offset, 0, later & moving, 32'h0);
    if ((later & ~moving) !== (earlier & ~moving))
      fail($sformatf("%s is read only but changed from 0x%08h to 0x%08h", name, earlier, later));
  endtask

  task automatic check_unmapped(input logic [15:0] address);
    logic [31:0] value;

    host_write(address, 32'hDEAD_0000 | 32'(address));
    host_read(address, value);
    expect_equal($sformatf("unmapped address 0x%04h", address), value, 32'h0);
  endtask

  task automatic run_spi();
    logic [31:0] data[$];
    logic [31:0] value;
    logic [31:0] ignored;
    logic [31:0] reset_words[$];
    logic [31:0] bank_before[$];
    logic [31:0] bank_after[$];
    logic [15:0] address;
    logic [63:0] words_seen[$];
    logic [7:0]  unknown_commands[$];

    start_watchdog(3000.0);
    power_up();
    check_miso_released(1'b1, "after reset with spi_cs_n high");

    // Shortest legal timing: 3T high, 5T low, 41 ns lead, 3T tail, 4T gap
    spi_high_periods = 3.0;
    spi_low_periods  = 5.0;
    spi_tail_periods = 3.0;
    spi_gap_periods  = 4.0;
    spi_lead_ns      = 41.0;

    // Reset values, one burst across the register block
    spi_read(REGISTER_BASE, 17, reset_words);
    if (reset_words[REG_ID][31:16] !== 16'h454F || reset_words[REG_ID][15:8] !== 8'h00)
      fail($sformatf("ID reads 0x%08h", reset_words[REG_ID]));
    identify();
    expect_equal("ID", reset_words[REG_ID], 32'h454F_0000 | 32'(taps));
    expect_reset_registers("registers after power-up");
    expect_equal("STATUS_CLEAR after power-up", reset_words[REG_STATUS_CLEAR], 32'h0);
    check_miso_released(1'b1, "between frames");

    // Unlisted register offsets
    for (int offset = 'h11; offset <= 'h1F; offset++) begin
      reg_write(offset, 32'hFFFF_FFFF);
      expect_register(offset, 32'hFFFF_FFFF, 32'h0, $sformatf("unlisted register offset 0x%02h", offset));
    end

    // Read-write bits. cpu_reset stays set, because the instruction
    // memory holds no program in this run.
    check_read_write(REG_CONTROL, 32'hFFFF_FFFD, CONTROL_BITS, "CONTROL");
    check_read_write(REG_CONTROL, 32'h0000_0004, CONTROL_BITS, "CONTROL");
    check_read_write(REG_CONTROL, 32'hFFFF_FFE6, CONTROL_BITS, "CONTROL");
    wait_register(REG_STATUS, SAMPLE_IN_RESET, SAMPLE_IN_RESET, 20, "STATUS.sample_in_reset with sample_reset set");
    check_read_write(REG_CONTROL, 32'h0000_001D, CONTROL_BITS, "CONTROL");
    check_read_write(REG_CONTROL, 32'h0000_0004, CONTROL_BITS, "CONTROL");
    check_read_write(REG_CHANNEL_ENABLE, 32'hFFFF_FFFF, 32'h00FF_FFFF, "CHANNEL_ENABLE");
    check_read_write(REG_CHANNEL_ENABLE, 32'h5A5A_A5A5, 32'h00FF_FFFF, "CHANNEL_ENABLE");
    check_read_write(REG_CHANNEL_ENABLE, 32'h0000_0000, 32'h00FF_FFFF, "CHANNEL_ENABLE");
    check_read_write(REG_BLOCKS_PER_INTEGRATION, 32'hFFFF_FF5A, 32'h0000_00FF, "BLOCKS_PER_INTEGRATION");
    check_read_write(REG_BLOCKS_PER_INTEGRATION, 32'h0000_00A5, 32'h0000_00FF, "BLOCKS_PER_INTEGRATION");
    check_read_write(REG_BLOCKS_PER_INTEGRATION, 32'h0000_0000, 32'h0000_00FF, "BLOCKS_PER_INTEGRATION");
    check_read_write(REG_BLOCKS_PER_INTEGRATION, 32'd34, 32'h0000_00FF, "BLOCKS_PER_INTEGRATION");
    check_read_write(REG_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH");
    check_read_write(REG_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "SCRATCH");
    check_read_write(REG_SCRATCH, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "SCRATCH");
    check_read_write(REG_SCRATCH, 32'h0000_0000, 32'hFFFF_FFFF, "SCRATCH");

    // Read-only registers keep their value under a write
    check_read_only(REG_ID, "ID");
    check_read_only(REG_STATUS, "STATUS");
    check_read_only(REG_CHANNEL_IDLE, "CHANNEL_IDLE");
    check_read_only(REG_INTEGRATION_COUNT, "INTEGRATION_COUNT");
    check_read_only(REG_BLOCK_COUNT, "BLOCK_COUNT");
    check_read_only(REG_PPS_BLOCK, "PPS_BLOCK");
    check_read_only(REG_PPS_OFFSET, "PPS_OFFSET");
    check_read_only(REG_LAST_BLOCK_CYCLES, "LAST_BLOCK_CYCLES");
    check_read_only(REG_BIST_RESULT, "BIST_RESULT");
    reg_write(REG_CONTROL, CPU_RESET);
    fe_pulses(4);
    wait_register(REG_STATUS, SAMPLE_IN_RESET, 32'h0, 20, "STATUS.sample_in_reset after sample_reset cleared");

    // Sticky bit set by a dropped context write, cleared by writing 1
    reg_write(REG_CHANNEL_ENABLE, 32'h1);
    context_write(0, 64'h0123_4567_89AB_CDEF);
    expect_register(REG_STATUS, CTX_ERROR, CTX_ERROR, "STATUS.ctx_error after a write to an enabled channel");
    reg_write(REG_STATUS_CLEAR, ~CTX_ERROR);
    expect_register(REG_STATUS, CTX_ERROR, CTX_ERROR, "STATUS.ctx_error after writing 0 to its clear bit");
    reg_write(REG_STATUS_CLEAR, CTX_ERROR);
    expect_register(REG_STATUS, CTX_ERROR, 32'h0, "STATUS.ctx_error after writing 1 to its clear bit");
    reg_write(REG_CHANNEL_ENABLE, 32'h0);

    // Instruction and data memory: a burst across the boundary between them
    data = {};
    for (int i = 0; i < 8; i++)
      data.push_back(pattern_word(16'h03FC + 16'(i), 16'hB0B0));
    spi_write(16'h03FC, data);
    expect_pattern(16'h03FC, 8, 16'hB0B0, "burst across IMEM and DMEM");
    for (int i = 0; i < 8; i++) begin
      host_read(16'h03FC + 16'(i), value);
      expect_equal($sformatf("single read of 0x%04h", 16'h03FC + 16'(i)), value,
                   pattern_word(16'h03FC + 16'(i), 16'hB0B0));
    end

    // Every macro and address line of the memories
    for (int macro_index = 0; macro_index < 6; macro_index++) begin
      address = 16'(macro_index * 256);
      write_pattern(address, 2, 16'h1000 + 16'(macro_index));
      for (int bit_index = 1; bit_index < 8; bit_index++)
        host_write(address + (16'h1 << bit_index), pattern_word(address + (16'h1 << bit_index), 16'h2000));
      write_pattern(address + 16'd254, 2, 16'h3000 + 16'(macro_index));
    end
    for (int macro_index = 0; macro_index < 6; macro_index++) begin
      address = 16'(macro_index * 256);
      expect_pattern(address, 2, 16'h1000 + 16'(macro_index), "memory address lines");
      for (int bit_index = 1; bit_index < 8; bit_index++)
        expect_pattern(address + (16'h1 << bit_index), 1, 16'h2000, "memory address lines");
      expect_pattern(address + 16'd254, 2, 16'h3000 + 16'(macro_index), "memory address lines");
    end

    // A burst that runs off the end of the data memory
    data = {32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444};
    spi_write(16'h05FE, data);
    spi_read(16'h05FE, 4, data);
    expect_equal("DMEM 0x05FE", data[0], 32'h1111_1111);
    expect_equal("DMEM 0x05FF", data[1], 32'h2222_2222);
    expect_equal("unmapped 0x0600 after a burst", data[2], 32'h0);
    expect_equal("unmapped 0x0601 after a burst", data[3], 32'h0);

    // Unmapped addresses, and no alias of the memories
    check_unmapped(16'h0600);
    check_unmapped(16'h07FF);
    check_unmapped(16'h0A00);
    check_unmapped(16'h0BFF);
    check_unmapped(16'h0E20);
    check_unmapped(16'h0FFF);
    check_unmapped(16'h1000);
    check_unmapped(16'h2400);
    check_unmapped(16'h8800);
    check_unmapped(16'hFFFF);
    expect_pattern(16'h0000, 2, 16'h1000, "IMEM after writes to unmapped addresses");
    expect_pattern(16'h0400, 2, 16'h1004, "DMEM after writes to unmapped addresses");

    // Context store through the host, both halves, unlisted bits as written
    for (int w = 0; w < 8; w++)
      context_image[w] = {pattern_word(16'(2 * w + 1), 16'hC7C7), pattern_word(16'(2 * w), 16'hC7C7)};
    for (int w = 184; w < 192; w++)
      context_image[w] = {pattern_word(16'(2 * w + 1), 16'hC8C8), pattern_word(16'(2 * w), 16'hC8C8)};
    context_write_range(0, 8);
    context_write_range(184, 8);
    context_read_range(0, 8, words_seen);
    for (int w = 0; w < 8; w++)
      expect_equal($sformatf("context word %0d", w), words_seen[w], context_image[w]);
    context_read_range(184, 8, words_seen);
    for (int w = 0; w < 8; w++)
      expect_equal($sformatf("context word %0d", 184 + w), words_seen[w], context_image[184 + w]);

    // The bank is read only
    spi_read(BANK_BASE, 4, bank_before);
    data = {~bank_before[0], ~bank_before[1], ~bank_before[2], ~bank_before[3]};
    spi_write(BANK_BASE, data);
    spi_read(BANK_BASE, 4, bank_after);
    for (int i = 0; i < 4; i++)
      expect_equal($sformatf("bank address 0x%04h after a write", BANK_BASE + 16'(i)), bank_after[i],
                   bank_before[i]);

    // A word cut short is dropped, full words before it are kept
    write_pattern(16'h0410, 20, 16'h4444);
    spi_begin();
    spi_shift(32'h02, 8, ignored);
    spi_shift(32'h0410, 16, ignored);
    spi_shift(32'h5555_0410, 32, ignored);
    spi_shift(32'h5555_0411, 31, ignored);
    spi_end();
    spi_begin();
    spi_shift(32'h02, 8, ignored);
    spi_shift(32'h0412, 16, ignored);
    spi_shift(32'h5555_0412, 1, ignored);
    spi_end();
    spi_begin();
    spi_shift(32'h02, 8, ignored);
    spi_shift(32'h04, 7, ignored);
    spi_end();
    spi_read(16'h0410, 4, data);
    expect_equal("full word before a cut", data[0], 32'h5555_0410);
    expect_equal("word cut after 31 bits", data[1], pattern_word(16'h0411, 16'h4444));
    expect_equal("word cut after 1 bit", data[2], pattern_word(16'h0412, 16'h4444));
    expect_equal("word after the cut", data[3], pattern_word(16'h0413, 16'h4444));

    // Other commands ignore the rest of the frame
    unknown_commands = {8'h00, 8'h01, 8'h06, 8'h0B, 8'h42, 8'h82, 8'hFF};
    foreach (unknown_commands[i]) begin
      spi_begin();
      spi_shift(32'(unknown_commands[i]), 8, ignored);
      spi_shift(32'h0413, 16, ignored);
      spi_shift(32'h6666_0413, 32, ignored);
      spi_shift(32'h6666_0414, 32, ignored);
      spi_end();
    end
    // No word may change. The check covers the 14 words that the seven
    // frames could write from the address after the last one read.
    expect_pattern(16'h0413, 17, 16'h4444, "DMEM after frames with other commands");

    // MISO driven inside a frame, released outside
    spi_begin();
    spi_shift(32'h03, 8, ignored);
    check_miso_released(1'b0, "inside a read frame");
    spi_shift(32'h0E0F, 16, ignored);
    spi_shift(32'h0, 8, ignored);
    spi_shift(32'h0, 32, value);
    spi_end();
    check_miso_released(1'b1, "after spi_cs_n rises");

    // Long levels the other way round, and an off-centre phase
    spi_high_periods = 5.0;
    spi_low_periods  = 3.0;
    spi_phase        = 0.2;
    write_pattern(16'h0420, 6, 16'h7777);
    expect_pattern(16'h0420, 6, 16'h7777, "3T low and 5T high levels");
    check_read_write(REG_SCRATCH, 32'h8765_4321, 32'hFFFF_FFFF, "SCRATCH at 3T low");
    spi_high_periods = 3.0;
    spi_low_periods  = 5.0;
    spi_phase        = 0.8;
    write_pattern(16'h0430, 6, 16'h8888);
    expect_pattern(16'h0430, 6, 16'h8888, "another SCLK phase");
    spi_phase = 0.5;

    // Back-to-back frames at the shortest gap
    for (int i = 0; i < 4; i++)
      host_write(16'h0440 + 16'(i), pattern_word(16'h0440 + 16'(i), 16'h9999));
    expect_pattern(16'h0440, 4, 16'h9999, "frames at the shortest gap");
    expect_loss_bits("spi: end of run");
  endtask
