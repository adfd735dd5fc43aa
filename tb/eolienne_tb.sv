// ============================================================================
// eolienne_tb.sv  Self-checking top-level testbench of Eolienne-BB
// ============================================================================

`timescale 1ns/1ps

module eolienne_tb;

  // ==========================================================================
  // Ports of the chip
  // ==========================================================================

  logic       clk       = 1'b0;
  logic       rst_n     = 1'b0;
  logic       fe_clk    = 1'b0;
  logic [1:0] fe_l1_i   = 2'b00;
  logic [1:0] fe_l1_q   = 2'b00;
  logic [1:0] fe_l2_i   = 2'b00;
  logic [1:0] fe_l2_q   = 2'b00;
  logic [1:0] fe_l5_i   = 2'b00;
  logic [1:0] fe_l5_q   = 2'b00;
  logic       spi_cs_n  = 1'b1;
  logic       spi_sclk  = 1'b0;
  logic       spi_mosi  = 1'b0;
  wire        spi_miso;
  logic       pps_in    = 1'b0;
  wire        irq;
  logic       tck       = 1'b0;
  logic       tms       = 1'b1;
  logic       tdi       = 1'b0;
  logic       trst_n    = 1'b0;
  wire        tdo;
  logic       scan_en   = 1'b0;
  logic       test_mode = 1'b0;
  logic [1:0] scan_in   = 2'b00;
  wire  [1:0] scan_out;

  // Weak board pulls on the tri-state outputs. A test flips a pull and
  // watches the pin follow it to tell a released pin from a driven one.
  logic miso_pull = 1'b0;
  logic tdo_pull  = 1'b0;

  assign (weak0, weak1) spi_miso = miso_pull;
  assign (weak0, weak1) tdo      = tdo_pull;

  eolienne dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe_clk    (fe_clk),
    .fe_l1_i   (fe_l1_i),
    .fe_l1_q   (fe_l1_q),
    .fe_l2_i   (fe_l2_i),
    .fe_l2_q   (fe_l2_q),
    .fe_l5_i   (fe_l5_i),
    .fe_l5_q   (fe_l5_q),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .pps_in    (pps_in),
    .irq       (irq),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Register map and host address map
  // ==========================================================================

  `include "tb_registers.svh"

  localparam int SAMPLES_PER_BLOCK = 1024;
  localparam int CHANNELS          = 24;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real   period_ns    = 7.142;
  real   fe_period_ns = 28.571;
  real   tck_period_ns = 100.0;
  int    seed         = 1;
  string test_name    = "workload";
  int    errors       = 0;
  int    taps         = 11;
  int    bank_words   = 8;

  // ==========================================================================
  // Core clock
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Checks and end of run
  // ==========================================================================

  task automatic finish_run();
    if (loss_undecided > 0)
      $display("%0d reads of the sample-loss bits could fall either side of a set", loss_undecided);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failed checks)", errors);
      $error("%0d checks failed in run %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[%0t] FAIL %s", $time, message);
    if (errors >= 40) begin
      $display("stopping after %0d failed checks", errors);
      finish_run();
    end
  endtask

  task automatic give_up(input string message);
    errors++;
    $display("[%0t] FAIL %s", $time, message);
    finish_run();
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
  endtask

  task automatic expect_true(input string what, input bit condition);
    if (!condition)
      fail(what);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        $display("[%0t] FAIL watchdog: run %s did not finish within %0.0f us", $time, test_name, limit_us);
        $display("BENCH FAIL (watchdog)");
        $error("watchdog expired");
        $finish;
      end
    join_none
  endtask

  // ==========================================================================
  // Units of the bench
  // ==========================================================================

  `include "tb_host.svh"
  `include "tb_samples.svh"
  `include "tb_tap.svh"
  `include "tb_channels.svh"
  `include "tb_codes.svh"
  `include "tb_chip.svh"
  `include "tb_loss.svh"

  `include "run_workload.svh"
  `include "run_correlation.svh"
  `include "run_spi.svh"
  `include "run_resets.svh"
  `include "run_context.svh"
  `include "run_bank.svh"
  `include "run_pps.svh"
  `include "run_jtag.svh"
  `include "run_processor.svh"
  `include "run_sample_loss.svh"
  `include "run_bist_sample.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Each run has a process of its own, because the simulator inlines every
  // task into its caller and one process holding all runs compiles slowly.
  function automatic bit selected(input string name);
    string chosen;

    chosen = "workload";
    void'($value$plusargs("test=%s", chosen));
    return chosen == name;
  endfunction

  task automatic start_run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
  endtask

  initial begin
    string chosen;

    chosen = "workload";
    void'($value$plusargs("test=%s", chosen));
    if (!(chosen inside {"workload", "correlation", "spi", "resets", "bist_resets",
                         "context", "bank", "pps", "jtag", "processor", "sample_loss"}))
      give_up($sformatf("unknown test %s", chosen));
  end

  initial if (selected("workload")) begin
    start_run();
    run_workload();
    finish_run();
  end

  initial if (selected("correlation")) begin
    start_run();
    run_correlation();
    finish_run();
  end

  initial if (selected("spi")) begin
    start_run();
    run_spi();
    finish_run();
  end

  initial if (selected("resets")) begin
    start_run();
    run_resets();
    finish_run();
  end

  initial if (selected("bist_resets")) begin
    start_run();
    run_bist_resets();
    finish_run();
  end

  initial if (selected("context")) begin
    start_run();
    run_context();
    finish_run();
  end

  initial if (selected("bank")) begin
    start_run();
    run_bank();
    finish_run();
  end

  initial if (selected("pps")) begin
    start_run();
    run_pps();
    finish_run();
  end

  initial if (selected("jtag")) begin
    start_run();
    run_jtag();
    finish_run();
  end

  initial if (selected("processor")) begin
    start_run();
    run_processor();
    finish_run();
  end

  initial if (selected("sample_loss")) begin
    start_run();
    run_sample_loss();
    finish_run();
  end

endmodule
