// ============================================================================
// bist_netlist_tb.sv  Memory BIST through the TAP on the final netlist
// ============================================================================

`timescale 1ns / 1ps

package bist_enable_pkg;

  bit watching = 1'b0;
  int pins     = 0;
  int changes  = 0;

endpackage

module bist_netlist_tb;

  localparam real CORE_PERIOD   = 7.142;
  localparam real SAMPLE_PERIOD = 28.571;
  localparam real TCK_PERIOD    = 100.0;
  localparam real SCLK_PERIOD   = 100.0;

  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [3:0]  IR_MBIST        = 4'b1000;
  localparam logic [31:0] IDCODE          = 32'h1E01_B001;
  localparam logic [15:0] STATUS_ADDRESS  = 16'h0E02;
  localparam logic [15:0] BLOCKS_ADDRESS  = 16'h0E08;
  localparam logic [15:0] SCRATCH_ADDRESS = 16'h0E0F;
  localparam logic [15:0] RESULT_ADDRESS  = 16'h0E10;
  localparam int          BIST_ACTIVE     = 5;
  localparam real         POLL_INTERVAL   = 5000.0;
  localparam real         RUN_LIMIT       = 2.0e6;
  localparam real         BLOCK_TIME      = 1024 * SAMPLE_PERIOD;
  localparam real         QUIET_TIME      = 20000.0;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [7:0]  STATUS_CLEARED  = 8'b1000_0000;

  // BIST order of the SRAMs
  localparam string SRAM_NAMES [0:11] = '{
    "u_sb_l1", "u_sb_l2", "u_sb_l5", "u_ctx", "u_acc0", "u_acc1",
    "u_imem0", "u_imem1", "u_imem2", "u_imem3", "u_dmem0", "u_dmem1"
  };

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic spi_cs_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_mosi = 1'b0;
  logic [1:0] samples = 2'b00;

  wire spi_miso;
  wire irq;
  wire tdo;
  wire [1:0] scan_out;

  int  errors = 0;
  int  transfers = 0;
  int  active_reads = 0;
  realtime first_active = 0.0;
  realtime last_active = 0.0;
  bit  bist_finished = 1'b0;
  int  run_polls [1:2];

  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(SAMPLE_PERIOD / 2.0) fe_clk = ~fe_clk;

  // Full-activity samples keep the sample domain writing the buffers until
  // BIST holds it. They change 4 ns after fe_clk rises.
  always @(posedge fe_clk) begin
    #(4.0);
    samples <= samples + 2'd1;
  end

  eolienne dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe_clk    (fe_clk),
    .fe_l1_i   (samples),
    .fe_l1_q   (~samples),
    .fe_l2_i   (samples),
    .fe_l2_q   (~samples),
    .fe_l5_i   (samples),
    .fe_l5_q   (~samples),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .pps_in    (1'b0),
    .irq       (irq),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // TAP
  // ==========================================================================

  // TMS and TDI change a quarter period after TCK falls, and TDO is sampled
  // just before TCK rises.
  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    #(TCK_PERIOD / 4.0);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 4.0);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;
  endtask

  // From and back to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] value, output logic [3:0] captured);
    bit ignored;
    bit bit_out;
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++) begin
      tap_cycle(index == 3, value[index], bit_out);
      captured[index] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_shift_dr(input int bits, output logic [31:0] value);
    bit ignored;
    bit bit_out;
    value = '0;
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    for (int index = 0; index < bits; index++) begin
      tap_cycle(index == bits - 1, 1'b0, bit_out);
      value[index] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  // ==========================================================================
  // Host SPI, mode 0
  // ==========================================================================

  task automatic spi_bits(input int count, input logic [31:0] out_value, output logic [31:0] in_value);
    in_value = '0;
    for (int index = count - 1; index >= 0; index--) begin
      spi_mosi = out_value[index];
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 1'b1;
      in_value[index] = spi_miso;
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic spi_frame(input bit write, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read_value);
    logic [31:0] ignored;
    spi_cs_n = 1'b0;
    #(50.0);
    spi_bits(8, write ? 32'h02 : 32'h03, ignored);
    spi_bits(16, {16'h0, address}, ignored);
    if (!write)
      spi_bits(8, 32'h0, ignored);
    spi_bits(32, data, read_value);
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    #(50.0);
  endtask

  // Register traffic through the whole run, each value read back
  task automatic host_traffic;
    logic [31:0] value;
    logic [31:0] read_value;
    value = 32'h1357_9BDF;
    while (!bist_finished) begin
      spi_frame(1'b1, SCRATCH_ADDRESS, value, read_value);
      spi_frame(1'b0, SCRATCH_ADDRESS, 32'h0, read_value);
      if (read_value !== value) begin
        errors++;
        $display("SCRATCH read %h, written %h at %0t ps", read_value, value, $time);
      end
      spi_frame(1'b0, STATUS_ADDRESS, 32'h0, read_value);
      if (read_value[BIST_ACTIVE] === 1'b1) begin
        if (active_reads == 0)
          first_active = $realtime;
        last_active = $realtime;
        active_reads++;
      end
      transfers++;
      value = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    end
  endtask

  // ==========================================================================
  // BIST run
  // ==========================================================================

  // One run from Update-IR to done, with host traffic throughout. Every SRAM
  // enable pin must rise and fall exactly once, and the sample side must fill
  // the buffers before the run and again after it.
  task automatic bist_run(input int number, output logic [31:0] status);
    logic [3:0]  captured;
    logic [31:0] previous;
    logic [31:0] first_status;
    logic [31:0] result;
    logic [31:0] blocks_before;
    logic [31:0] blocks_after;
    logic [31:0] blocks_restarted;
    int          changes_before;
    int          changes;
    int          polls;
    realtime     started;
    realtime     finished;

    $display("BIST run %0d", number);
    spi_frame(1'b0, BLOCKS_ADDRESS, 32'h0, blocks_before);
    changes_before = bist_enable_pkg::changes;
    transfers = 0;
    active_reads = 0;
    bist_finished = 1'b0;
    first_status = '0;
    polls = 0;

    started = $realtime;
    first_active = started;
    last_active = started;
    fork
      host_traffic();
      begin
        tap_shift_ir(IR_MBIST, captured);
        if (captured !== IR_CAPTURE) begin
          errors++;
          $display("Capture-IR shifted out %b", captured);
        end
        status = '0;
        while (!status[0] && $realtime < started + RUN_LIMIT) begin
          #(POLL_INTERVAL);
          previous = status;
          tap_shift_dr(8, status);
          if (polls == 0)
            first_status = status;
          polls++;
          if (status !== previous)
            $display("MBIST status %b at %0.1f us", status[7:0], ($realtime - started) / 1000.0);
        end
        finished = $realtime;
        bist_finished = 1'b1;
      end
    join
    changes = bist_enable_pkg::changes - changes_before;
    run_polls[number] = polls;

    spi_frame(1'b0, RESULT_ADDRESS, 32'h0, result);

    // It restarts once BIST releases it.
    spi_frame(1'b0, BLOCKS_ADDRESS, 32'h0, blocks_after);
    #(2.5 * BLOCK_TIME);
    spi_frame(1'b0, BLOCKS_ADDRESS, 32'h0, blocks_restarted);
    $display("MBIST status %b: done %b fail %b index %0d busy %b after %0.1f us",
             status[7:0], status[0], status[1], status[5:2], status[6], (finished - started) / 1000.0);
    $display("%0d host transfers, %0d of them saw STATUS.bist_active, from %0.1f to %0.1f us",
             transfers, active_reads, (first_active - started) / 1000.0, (last_active - started) / 1000.0);
    $display("BLOCK_COUNT %0d before BIST, %0d after, %0d later", blocks_before, blocks_after, blocks_restarted);
    $display("%0d BIST_EN changes on %0d SRAM enable pins", changes, bist_enable_pkg::pins);

    if (first_status[6] !== 1'b1 || first_status[0] !== 1'b0) begin
      errors++;
      $display("first MBIST status %b is not busy", first_status[7:0]);
    end
    if (!status[0]) begin
      errors++;
      $display("BIST did not finish within %0.0f us", RUN_LIMIT / 1000.0);
    end
    if (status[7] !== 1'b1) begin
      errors++;
      $display("status bit 7 is not 1");
    end
    if (result[6:0] !== status[6:0]) begin
      errors++;
      $display("BIST_RESULT %h differs from the TAP's status", result);
    end
    if (changes != 2 * bist_enable_pkg::pins) begin
      errors++;
      $display("BIST_EN changed %0d times, expected one window on each of %0d pins",
               changes, bist_enable_pkg::pins);
    end
    if (blocks_before == 0) begin
      errors++;
      $display("no sample block was written before BIST");
    end
    if (blocks_restarted <= blocks_after) begin
      errors++;
      $display("the sample side did not restart after BIST");
    end
    if (active_reads == 0) begin
      errors++;
      $display("no host read saw STATUS.bist_active");
    end
  endtask

  // A first run of a case must pass, since only the last one is reported by
  // its failing SRAM.
  task automatic first_run;
    logic [31:0] status;
    bist_run(1, status);
    if (status[1] !== 1'b0) begin
      errors++;
      $display("run 1 reported SRAM %0d failing", status[5:2]);
    end
  endtask

  // The second run must take as long as the first, within one poll.
  task automatic second_run(output logic [31:0] status);
    bist_run(2, status);
    if (run_polls[2] > run_polls[1] + 1 || run_polls[2] + 1 < run_polls[1]) begin
      errors++;
      $display("run 2 took %0d polls, run 1 %0d", run_polls[2], run_polls[1]);
    end
  endtask

  // ==========================================================================
  // Between runs
  // ==========================================================================

  task automatic load_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== IR_CAPTURE) begin
      errors++;
      $display("Capture-IR shifted out %b", captured);
    end
  endtask

  task automatic check_idcode;
    logic [31:0] identity;
    tap_shift_dr(32, identity);
    if (identity !== IDCODE) begin
      errors++;
      $display("IDCODE read %h, expected %h", identity, IDCODE);
    end
  endtask

  // No SRAM enable pin may move and BIST must not be active while no start
  // is given.
  task automatic quiet_window(input string event_name, input realtime duration);
    logic [31:0] value;
    int          changes_before;
    int          changes;
    changes_before = bist_enable_pkg::changes;
    #(duration);
    spi_frame(1'b0, STATUS_ADDRESS, 32'h0, value);
    changes = bist_enable_pkg::changes - changes_before;
    $display("%0d BIST_EN changes in %0.1f us after %s", changes, duration / 1000.0, event_name);
    if (changes != 0) begin
      errors++;
      $display("BIST_EN moved after %s, with no start given", event_name);
    end
    if (value[BIST_ACTIVE] !== 1'b0) begin
      errors++;
      $display("STATUS.bist_active is set after %s", event_name);
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Another instruction drops the start level between the runs.
  task automatic case_twice(output logic [31:0] status);
    first_run();
    load_instruction(IR_IDCODE);
    check_idcode();
    quiet_window("loading IDCODE", QUIET_TIME);
    second_run(status);
  endtask

  // trst_n must rise with TMS high, which holds the TAP in Test-Logic-Reset
  // with IDCODE selected.
  task automatic case_after_trst(output logic [31:0] status);
    bit ignored;
    first_run();
    #(TCK_PERIOD);
    tms = 1'b1;
    trst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    #(TCK_PERIOD);
    tap_cycle(1'b0, 1'b0, ignored);
    check_idcode();
    quiet_window("trst_n alone", QUIET_TIME);
    second_run(status);
  endtask

  // The chip reset leaves MBIST current, so the start level is high when the
  // reset ends. The result register reads as cleared, the sample side fills
  // the buffers again, and only a low level and a new Update-IR start BIST.
  task automatic case_level_high(output logic [31:0] status);
    logic [31:0] result;
    logic [31:0] blocks;
    bit          ignored;
    first_run();
    #(TCK_PERIOD);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    repeat (200)
      @(posedge clk);

    // The status levels reach the TAP through a synchronizer on TCK, which
    // has been stopped since the last poll.
    repeat (4)
      tap_cycle(1'b0, 1'b0, ignored);
    tap_shift_dr(8, result);
    if (result[7:0] !== STATUS_CLEARED) begin
      errors++;
      $display("MBIST status %b after the chip reset, expected %b", result[7:0], STATUS_CLEARED);
    end
    quiet_window("a chip reset with the start level high", 2.5 * BLOCK_TIME);
    spi_frame(1'b0, BLOCKS_ADDRESS, 32'h0, blocks);
    if (blocks == 0) begin
      errors++;
      $display("no sample block was written after the chip reset");
    end
    load_instruction(IR_BYPASS);
    quiet_window("loading BYPASS", QUIET_TIME);
    second_run(status);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // +case= selects twice, after_trst or level_high, and a single run is made
  // without it.
  initial begin
    string       test_case;
    logic [31:0] status;
    bit          ignored;

    if (!$value$plusargs("case=%s", test_case))
      test_case = "single";

    // Both resets fall after time 0, because a two-state simulator sees no
    // edge in a reset that starts low, and the idle TCK would then leave the
    // TAP in its random start state.
    #(10.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    trst_n = 1'b1;
    bist_enable_pkg::watching = 1'b1;
    repeat (200)
      @(posedge clk);

    // Test-Logic-Reset selects IDCODE
    repeat (5)
      tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    check_idcode();

    // The sample side fills the buffers until BIST holds it.
    #(2.5 * BLOCK_TIME);

    $display("BIST case %s", test_case);
    case (test_case)
      "single":     bist_run(1, status);
      "twice":      case_twice(status);
      "after_trst": case_after_trst(status);
      "level_high": case_level_high(status);
      default: begin
        errors++;
        status = '0;
        $display("unknown case %s", test_case);
      end
    endcase

    if (errors != 0)
      $display("BIST NETLIST FAIL: %0d errors", errors);
    else if (status[1] !== 1'b0)
      $display("BIST NETLIST FAIL: SRAM %0d (%s) failed", status[5:2],
               status[5:2] < 12 ? SRAM_NAMES[status[5:2]] : "none");
    else
      $display("BIST NETLIST PASS");
    $finish;
  end

endmodule

// ============================================================================
// SRAM enable pins
// ============================================================================

// Counts every change of the macro's BIST_EN pins once the bench has reset
// the chip. Before that the pins follow the random start state.
module bist_enable_watch #(
  parameter int PORTS = 1
) (
  input port_a,
  input port_b
);

  initial
    bist_enable_pkg::pins += PORTS;

  always @(port_a)
    if (bist_enable_pkg::watching)
      bist_enable_pkg::changes++;

  always @(port_b)
    if (bist_enable_pkg::watching)
      bist_enable_pkg::changes++;

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist bist_enable_watch #(.PORTS(1)) u_enable_watch (
  .port_a (A_BIST_EN),
  .port_b (1'b0)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist bist_enable_watch #(.PORTS(1)) u_enable_watch (
  .port_a (A_BIST_EN),
  .port_b (1'b0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist bist_enable_watch #(.PORTS(2)) u_enable_watch (
  .port_a (A_BIST_EN),
  .port_b (B_BIST_EN)
);
