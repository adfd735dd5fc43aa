// ============================================================================
// run_jtag.svh  TAP instructions and memory BIST under traffic
// ============================================================================

  // A word after March C- holds a background, never the pattern before it.
  task automatic expect_background(input logic [15:0] address, input logic [15:0] tag, input string what);
    logic [31:0] value;

    host_read(address, value);
    if (value !== 32'h0000_0000 && value !== 32'hFFFF_FFFF)
      fail($sformatf("%s: word 0x%04h reads 0x%08h after BIST", what, address, value));
    if (value === pattern_word(address, tag))
      fail($sformatf("%s: word 0x%04h kept its pattern through BIST", what, address));
  endtask

  task automatic run_jtag();
    logic [63:0] pattern;
    logic [63:0] data_out;
    logic [7:0]  result;
    logic [31:0] value;
    logic [31:0] count;
    logic [3:0]  opcode;
    bit          released;
    bit          active_seen;
    bit          busy_seen;
    bit          done;
    logic [15:0] addresses[$];
    realtime     start_time;
    realtime     load_time;
    int          run_cycles;

    start_watchdog(8000.0);
    power_up();
    identify();

    // After trst_n: TMS 0, 1, 0, 0 and IDCODE shifts out
    tdo_released(released);
    if (!released)
      fail("TDO driven in Test-Logic-Reset");
    expect_idcode("IDCODE after trst_n");

    // Instruction capture and BYPASS
    tap_load_instruction(IR_BYPASS);
    pattern = {$urandom, $urandom};
    tap_shift_dr(pattern, 64, data_out);
    expect_equal("BYPASS", data_out, {pattern[62:0], 1'b0});

    // IDCODE is 32 bits long
    tap_load_instruction(IR_IDCODE);
    tap_shift_dr(pattern, 64, data_out);
    expect_equal("IDCODE register", data_out[31:0], IDCODE);
    expect_equal("IDCODE register length", data_out[63:32], pattern[31:0]);

    // Every other opcode acts as BYPASS
    for (int code = 0; code < 16; code++) begin
      opcode = 4'(code);
      if (opcode != IR_IDCODE && opcode != IR_MBIST) begin
        tap_load_instruction(opcode);
        pattern = {32'h0, $urandom};
        tap_shift_dr(pattern, 20, data_out);
        expect_equal($sformatf("opcode %04b as BYPASS", opcode), data_out[19:0], {pattern[18:0], 1'b0});
      end
    end

    // TMS reset returns to IDCODE
    tap_reset_tms();
    expect_idcode("IDCODE after five TMS-high clocks");

    // ------------------------------------------------------------------------
    // March C- on all twelve SRAMs with samples and host traffic present
    // ------------------------------------------------------------------------

    addresses = {16'h0000, 16'h00FF, 16'h0100, 16'h01FF, 16'h0200, 16'h02FF, 16'h0300, 16'h03FF,
                 16'h0400, 16'h04FF, 16'h0500, 16'h05FF, 16'h0800, 16'h0801, 16'h097E, 16'h097F};
    foreach (addresses[i])
      host_write(addresses[i], pattern_word(addresses[i], 16'hBEEF));
    random_block_values();
    set_random_static_context(0);
    context_write_range(0, 8);
    reg_write(REG_BLOCKS_PER_INTEGRATION, 32'h2);
    reg_write(REG_CHANNEL_ENABLE, 32'h1);
    reg_write(REG_CONTROL, ENGINE_RUN | CPU_RESET);
    sample_source = SOURCE_STATIC;
    fe_last_index = -1;
    fe_start();
    fe_wait_index(2 * SAMPLES_PER_BLOCK);
    clear_loss_bits("jtag");

    load_time = $realtime;
    tap_load_instruction(IR_MBIST);
    start_time  = $realtime;
    loss_bist_started(load_time);
    active_seen = 1'b0;
    busy_seen   = 1'b0;
    done        = 1'b0;
    fork
      // Host traffic: registers work, memories read 0 and drop writes
      begin
        for (int i = 0; i < 6; i++) begin
          reg_read(REG_STATUS, value);
          if (value[5]) begin
            active_seen = 1'b1;
            host_read(IMEM_BASE, value);
            expect_equal("instruction memory read during BIST", value, 32'h0);
            host_write(DMEM_BASE + 16'h101, pattern_word(DMEM_BASE + 16'h101, 16'hD00D));
            reg_read(REG_STATUS, value);
            if (!value[5])
              fail("BIST ended during the host write that it must drop");
            reg_read(REG_BIST_RESULT, value);
            if (value[6])
              busy_seen = 1'b1;
            check_read_write(REG_SCRATCH, 32'h600D_0000 | 32'(i), 32'hFFFF_FFFF, "SCRATCH during BIST");
          end
        end
      end
      // TAP polls its own result register
      begin
        for (int i = 0; i < 2000 && !done; i++) begin
          tap_read_mbist(result);
          if (result[7] !== 1'b1)
            fail($sformatf("MBIST register bit 7 is 0 (0x%02h)", result));
          done = result[0];
          if (done)
            run_cycles = int'(($realtime - start_time) / period_ns);
        end
      end
    join
    if (!done) begin
      reg_read(REG_BIST_RESULT, value);
      give_up($sformatf("MBIST register never showed done: last 0x%02h, BIST_RESULT 0x%08h", result, value));
    end
    if (result[1] !== 1'b0 || result[6] !== 1'b0)
      fail($sformatf("MBIST register 0x%02h: fail or busy set at done", result));
    if (!active_seen)
      fail("STATUS.bist_active never seen during BIST");
    if (!busy_seen)
      fail("BIST_RESULT.busy never seen during BIST");
    $display("jtag: BIST run done %0d core cycles after Update-IR", run_cycles);
    if (run_cycles < MARCH_CYCLES || run_cycles > MARCH_CYCLES + MARCH_CYCLES / 20)
      fail($sformatf("BIST run took %0d core cycles, expected %0d to %0d", run_cycles, MARCH_CYCLES,
                     MARCH_CYCLES + MARCH_CYCLES / 20));
    reg_read(REG_BIST_RESULT, value);
    bist_expect_pass(value, "BIST_RESULT after the run");
    expect_register(REG_STATUS, BIST_ACTIVE, 32'h0, "STATUS.bist_active after the run");
    loss_bist_stopped(load_time + real'(MARCH_CYCLES) * period_ns);
    foreach (addresses[i])
      expect_background(addresses[i], 16'hBEEF, "memory");
    expect_background(DMEM_BASE + 16'h101, 16'hD00D, "write dropped during BIST");

    // Blocks resume after the run
    reg_read(REG_BLOCK_COUNT, count);
    core_cycles(3 * 4096);
    reg_read(REG_BLOCK_COUNT, value);
    if (!(value >= count + 2))
      fail($sformatf("blocks after BIST: BLOCK_COUNT went from %0d to %0d", count, value));

    // ------------------------------------------------------------------------
    // Leaving the instruction aborts a run
    // ------------------------------------------------------------------------

    tap_load_instruction(IR_IDCODE);
    load_time = $realtime;
    tap_load_instruction(IR_MBIST);
    loss_bist_started(load_time);
    core_cycles(3000);
    expect_register(REG_STATUS, BIST_ACTIVE, BIST_ACTIVE, "second run started");
    load_time = $realtime;
    tap_load_instruction(IR_BYPASS);
    wait_register(REG_STATUS, BIST_ACTIVE, 32'h0, 4, "run aborted by a new instruction");
    loss_bist_stopped(load_time);
    expect_register(REG_BIST_RESULT, 32'h40, 32'h0, "BIST_RESULT.busy after the abort");
    write_pattern(DMEM_BASE + 16'h40, 4, 16'hABAB);
    expect_pattern(DMEM_BASE + 16'h40, 4, 16'hABAB, "memory after the abort");

    load_time = $realtime;
    tap_load_instruction(IR_MBIST);
    loss_bist_started(load_time);
    core_cycles(3000);
    expect_register(REG_STATUS, BIST_ACTIVE, BIST_ACTIVE, "third run started");
    load_time = $realtime;
    tap_reset_tms();
    wait_register(REG_STATUS, BIST_ACTIVE, 32'h0, 4, "run aborted by Test-Logic-Reset");
    loss_bist_stopped(load_time);
    expect_register(REG_BIST_RESULT, 32'h40, 32'h0, "BIST_RESULT.busy after Test-Logic-Reset");
    expect_no_bist("after Test-Logic-Reset");
    fe_stop();
    expect_loss_bits("jtag: end of run");
  endtask
