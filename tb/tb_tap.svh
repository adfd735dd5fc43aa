// ============================================================================
// tb_tap.svh  IEEE 1149.1 driver
// ============================================================================

  localparam logic [3:0]  IR_IDCODE  = 4'b0001;
  localparam logic [3:0]  IR_MBIST   = 4'b1000;
  localparam logic [3:0]  IR_BYPASS  = 4'b1111;
  localparam logic [31:0] IDCODE     = 32'h1E01_B001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;

  // TMS and TDI change this long after TCK falls.
  localparam real TAP_INPUT_DELAY = 5.0;

  realtime tck_fall_time   = 0.0;
  realtime tap_update_time = 0.0;

  // ==========================================================================
  // One TCK cycle
  // ==========================================================================

  // Starts with TCK low just after a falling edge and ends on the next one.
  // TDO is sampled at the rising edge.
  // Pin checks between cycles take their time out of the low level, so that
  // the TCK period stays at 100 ns.
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    realtime elapsed;

    elapsed = $realtime - tck_fall_time;
    if (elapsed < TAP_INPUT_DELAY)
      #(TAP_INPUT_DELAY - elapsed);
    tms = tms_value;
    tdi = tdi_value;
    elapsed = $realtime - tck_fall_time;
    if (elapsed < tck_period_ns / 2.0)
      #(tck_period_ns / 2.0 - elapsed);
    else
      #(tck_period_ns / 2.0 - TAP_INPUT_DELAY);
    tdo_value = tdo;
    tck = 1'b1;
    #(tck_period_ns / 2.0);
    tck = 1'b0;
    tck_fall_time = $realtime;
  endtask

  task automatic tap_idle_clocks(input int count);
    bit ignored;

    repeat (count)
      tap_clock(1'b0, 1'b0, ignored);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic tap_reset_trst(input real low_ns);
    tms    = 1'b1;
    #(TAP_INPUT_DELAY);
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
    #(TAP_INPUT_DELAY);
  endtask

  task automatic tap_reset_tms();
    bit ignored;

    repeat (5)
      tap_clock(1'b1, 1'b0, ignored);
  endtask

  // ==========================================================================
  // Scans, from and back to Run-Test/Idle
  // ==========================================================================

  // Checks that TDO is driven in a shift state and released in the others.
  task automatic tap_check_tdo(input bit shifting, input string where);
    bit released;

    tdo_released(released);
    if (shifting && released)
      fail($sformatf("TDO is not driven in %s", where));
    if (!shifting && !released)
      fail($sformatf("TDO is driven in %s", where));
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit value;

    tap_clock(1'b1, 1'b0, value);
    tap_clock(1'b1, 1'b0, value);
    tap_clock(1'b0, 1'b0, value);
    tap_check_tdo(1'b0, "Capture-IR");
    tap_clock(1'b0, 1'b0, value);
    #(1.0);
    tap_check_tdo(1'b1, "Shift-IR");
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, instruction[i], value);
      captured[i] = value;
    end
    #(1.0);
    tap_check_tdo(1'b0, "Exit1-IR");
    tap_clock(1'b1, 1'b0, value);
    tap_update_time = tck_fall_time;
    tap_clock(1'b0, 1'b0, value);
    #(1.0);
    tap_check_tdo(1'b0, "Run-Test/Idle");
  endtask

  // Shifts up to 64 bits through the selected data register, LSB first.
  task automatic tap_shift_dr(input logic [63:0] data_in, input int bits, output logic [63:0] data_out);
    bit value;

    data_out = 64'h0;
    tap_clock(1'b1, 1'b0, value);
    tap_clock(1'b0, 1'b0, value);
    tap_clock(1'b0, 1'b0, value);
    #(1.0);
    tap_check_tdo(1'b1, "Shift-DR");
    for (int i = 0; i < bits; i++) begin
      tap_clock(i == bits - 1, data_in[i], value);
      data_out[i] = value;
    end
    #(1.0);
    tap_check_tdo(1'b0, "Exit1-DR");
    tap_clock(1'b1, 1'b0, value);
    tap_clock(1'b0, 1'b0, value);
  endtask

  task automatic tap_load_instruction(input logic [3:0] instruction);
    logic [3:0] captured;

    tap_shift_ir(instruction, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("Capture-IR shifted out %04b, expected %04b", captured, IR_CAPTURE));
  endtask

  task automatic tap_read_mbist(output logic [7:0] result);
    logic [63:0] data_out;

    tap_shift_dr(64'h0, 8, data_out);
    result = data_out[7:0];
  endtask

  // ==========================================================================
  // Memory BIST through the TAP
  // ==========================================================================

  localparam int BIST_POLLS = 400;

  // March C- makes ten accesses to each of 256 words in each of the twelve
  // SRAMs, one a core cycle. A run may take 5% longer for its handshakes,
  // the quiet cycles around each BIST_EN change and the TAP's polling.
  localparam int MARCH_CYCLES = 12 * 10 * 256;

  // Polls BIST_RESULT over SPI until done, and returns the last value.
  task automatic bist_wait_done(output logic [31:0] result, input string what);
    for (int i = 0; i < BIST_POLLS; i++) begin
      reg_read(REG_BIST_RESULT, result);
      if (result[0] === 1'b1)
        return;
      core_cycles(400);
    end
    give_up($sformatf("%s: BIST not done, BIST_RESULT 0x%08h", what, result));
  endtask

  task automatic bist_expect_pass(input logic [31:0] result, input string what);
    if (result[0] !== 1'b1 || result[1] !== 1'b0 || result[6] !== 1'b0)
      fail($sformatf("%s: BIST_RESULT 0x%08h, expected done, no fail, not busy", what, result));
  endtask

  // Nothing may start: STATUS.bist_active stays low, and a memory pattern
  // written now is still there later.
  task automatic expect_no_bist(input string what);
    logic [15:0] tag;

    tag = 16'($urandom);
    expect_register(REG_STATUS, BIST_ACTIVE, 32'h0, {what, ": STATUS.bist_active"});
    expect_register(REG_BIST_RESULT, 32'h40, 32'h0, {what, ": BIST_RESULT.busy"});
    write_pattern(DMEM_BASE + 16'h1F0, 4, tag);
    write_pattern(IMEM_BASE + 16'h3F0, 4, tag);
    core_cycles(2000);
    expect_register(REG_STATUS, BIST_ACTIVE, 32'h0, {what, ": STATUS.bist_active later"});
    expect_pattern(DMEM_BASE + 16'h1F0, 4, tag, {what, ": data memory kept"});
    expect_pattern(IMEM_BASE + 16'h3F0, 4, tag, {what, ": instruction memory kept"});
  endtask
