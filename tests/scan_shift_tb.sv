// ============================================================================
// scan_shift_tb.sv  Random patterns through both scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Shift at 20 MHz on the clk pad
  localparam real SHIFT_PERIOD = 50.0;
  localparam int  CHECKED_BITS = 1000;
  localparam int  MAX_CYCLES   = 32768;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic [1:0] scan_in = 2'b00;

  wire spi_miso;
  wire irq;
  wire tdo;
  wire [1:0] scan_out;

  int   longest;
  int   cycles;
  int   errors = 0;
  logic [31:0] lfsr [0:1] = '{32'h1ACE_B00C, 32'h0F1E_2D3C};
  logic [1:0]  sent [0:MAX_CYCLES-1];
  logic [1:0]  seen [0:MAX_CYCLES-1];

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  eolienne dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .fe_clk    (1'b0),
    .fe_l1_i   (2'b00),
    .fe_l1_q   (2'b00),
    .fe_l2_i   (2'b00),
    .fe_l2_q   (2'b00),
    .fe_l5_i   (2'b00),
    .fe_l5_q   (2'b00),
    .spi_cs_n  (1'b1),
    .spi_sclk  (1'b0),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .pps_in    (1'b0),
    .irq       (irq),
    .tck       (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .trst_n    (1'b0),
    .tdo       (tdo),
    .scan_en   (1'b1),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Chain length from the shifted stream
  // ==========================================================================

  // A bit driven after falling edge n reaches scan_out at falling edge n + L
  // on a chain of L registers. The length is the one delay at which every
  // checked bit matches, in either polarity.
  function automatic bit stream_matches(input int chain, input int length, input bit invert);
    for (int bit_index = 0; bit_index < CHECKED_BITS; bit_index++)
      if (seen[length + bit_index][chain] !== (sent[bit_index][chain] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic measure(input int chain);
    int found;
    bit found_invert;
    int candidates;

    found = 0;
    candidates = 0;
    for (int length = 1; length <= longest; length++)
      for (int invert = 0; invert < 2; invert++)
        if (stream_matches(chain, length, invert[0])) begin
          found = length;
          found_invert = invert[0];
          candidates++;
        end

    if (candidates == 1)
      $display("CHAIN %0d LENGTH %0d INVERT %0d", chain, found, found_invert);
    else begin
      errors++;
      $display("CHAIN %0d LENGTH NONE: %0d delays up to %0d match %0d bits",
               chain, candidates, longest, CHECKED_BITS);
    end
  endtask

  // ==========================================================================
  // Scan outputs outside test mode
  // ==========================================================================

  // With every register at 1, the scan outputs must fall with test_mode and
  // rise again with it, between two clock edges.
  task automatic expect_outputs(input logic [1:0] wanted, input string when);
    if (scan_out !== wanted) begin
      errors++;
      $display("SCAN OUT %b %s, expected %b", scan_out, when, wanted);
    end
  endtask

  task automatic check_output_gate();
    scan_in = 2'b11;
    repeat (longest + 2) @(negedge clk);
    expect_outputs(2'b11, "after shifting ones");
    #2 test_mode = 1'b0;
    #2 expect_outputs(2'b00, "with test_mode low");
    #2 test_mode = 1'b1;
    #2 expect_outputs(2'b11, "with test_mode high again");
    $display("SCAN OUT checked with test_mode low and high");
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    if (!$value$plusargs("longest=%d", longest))
      $fatal(1, "no +longest plusarg");
    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES)
      $fatal(1, "chains longer than the bench holds");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < 2; chain++)
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      scan_in = {lfsr[1][0], lfsr[0][0]};
      sent[cycle] = scan_in;
    end

    measure(0);
    measure(1);
    check_output_gate();
    $display("%0d shift cycles at %0.0f ns", cycles, SHIFT_PERIOD);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
