// ============================================================================
// scan_capture_tb.sv  Scan capture of the final netlist against synthesis
// ============================================================================

`timescale 1ns / 1ps

module scan_capture_tb;

  // Shift and capture at 20 MHz on the clk pad
  localparam real SHIFT_PERIOD = 50.0;
  localparam int  MAX_REPORTED = 10;

  logic clk = 1'b0;
  logic trst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [1:0] scan_in = 2'b00;
  logic fe_clk = 1'b0;
  logic [11:0] samples = 12'h000;
  logic spi_cs_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_mosi = 1'b0;
  logic pps_in = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  wire       final_spi_miso;
  wire       final_irq;
  wire       final_tdo;
  wire [1:0] final_scan_out;
  wire       reference_spi_miso;
  wire       reference_irq;
  wire       reference_tdo;
  wire [1:0] reference_scan_out;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // Final netlist, loaded and unloaded through the chains
  eolienne dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .fe_clk    (fe_clk),
    .fe_l1_i   (samples[1:0]),
    .fe_l1_q   (samples[3:2]),
    .fe_l2_i   (samples[5:4]),
    .fe_l2_q   (samples[7:6]),
    .fe_l5_i   (samples[9:8]),
    .fe_l5_q   (samples[11:10]),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (spi_mosi),
    .spi_miso  (final_spi_miso),
    .pps_in    (pps_in),
    .irq       (final_irq),
    .tck       (1'b0),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (final_tdo),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (final_scan_out)
  );

  // Synthesized netlist with chains in the database's order
  eolienne_reference reference (
    .clk       (clk),
    .rst_n     (1'b1),
    .fe_clk    (fe_clk),
    .fe_l1_i   (samples[1:0]),
    .fe_l1_q   (samples[3:2]),
    .fe_l2_i   (samples[5:4]),
    .fe_l2_q   (samples[7:6]),
    .fe_l5_i   (samples[9:8]),
    .fe_l5_q   (samples[11:10]),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (spi_mosi),
    .spi_miso  (reference_spi_miso),
    .pps_in    (pps_in),
    .irq       (reference_irq),
    .tck       (1'b0),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (reference_tdo),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (reference_scan_out)
  );

  // ==========================================================================
  // State
  // ==========================================================================

  // Position 0 of a chain is the register next to scan_in. The inversion of
  // a position counts the inverting links from scan_in up to it.
  localparam int MAX_LENGTH  = 16384;
  localparam int MAX_CLOCKS  = 8192;
  localparam int MAX_OUTPUTS = 64;
  localparam int MAX_PINS    = 1024;

  string       register_name [0:1][0:MAX_LENGTH-1];
  string       clock_name [0:1][0:MAX_CLOCKS-1];
  string       pin_name [0:MAX_PINS-1];
  int          pin_width [0:MAX_PINS-1];
  int          length [0:1];
  bit [MAX_LENGTH-1:0] inversion [0:1];
  bit          total_inversion [0:1];
  bit [MAX_LENGTH-1:0] loading [0:1];
  bit [MAX_LENGTH-1:0] loaded [0:1];
  bit          final_clock [0:1][0:MAX_CLOCKS-1];
  bit          synthesized_clock [0:1][0:MAX_CLOCKS-1];
  logic [63:0] final_pin [0:MAX_PINS-1];
  logic [63:0] synthesized_pin [0:MAX_PINS-1];
  logic [63:0] memory_word [0:MAX_OUTPUTS-1];

  logic [63:0] random_state;
  int patterns;
  int seed;
  int longest;
  int reported [0:2] = '{0, 0, 0};
  int register_errors = 0;
  int pin_errors = 0;
  int clock_errors = 0;
  int pattern_errors = 0;
  int pattern_changes = 0;
  int changes = 0;

  function automatic logic [63:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // The first few differences of each kind: registers, pins, clocks
  function automatic void report(input int kind, input string line);
    if (reported[kind] < MAX_REPORTED)
      $display("%s", line);
    reported[kind]++;
  endfunction

  // TAP registers, clock nets and SRAM pins, listed from both netlists by
  // scripts/scan_capture_sim.sh
  `include "capture_probes.svh"

  // Register, clock net and SRAM pin names and the chains' inversions,
  // written with the probes
  task automatic read_names();
    string file_name;
    string line;
    string kind;
    string name;
    int file;
    int first;
    int second;
    if (!$value$plusargs("names=%s", file_name))
      $fatal(1, "no +names plusarg");
    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", file_name);
    while ($fgets(line, file) != 0)
      if ($sscanf(line, "%s %d %d %s", kind, first, second, name) == 4)
        case (kind)
          "chain":    total_inversion[first] = second[0];
          "register": register_name[first][second] = name;
          "inverted": begin
            register_name[first][second] = name;
            inversion[first][second] = 1'b1;
          end
          "clock":    clock_name[first][second] = name;
          "pin": begin
            pin_width[first] = second;
            pin_name[first] = name;
          end
          default: $fatal(1, "unknown line in %s: %s", file_name, line);
        endcase
    $fclose(file);
  endtask

  // ==========================================================================
  // Comparisons
  // ==========================================================================

  task automatic compare_pin(input int pattern, input string name, input logic [63:0] final_value,
                             input logic [63:0] synthesized_value, input int width);
    logic [63:0] mask;
    mask = width == 64 ? '1 : (64'd1 << width) - 64'd1;
    if (((final_value ^ synthesized_value) & mask) != 64'd0) begin
      pin_errors++;
      pattern_errors++;
      report(1, $sformatf("PIN pattern %0d %s: final %h, synthesized %h", pattern, name,
                       final_value & mask, synthesized_value & mask));
    end
  endtask

  task automatic compare_outputs(input int pattern);
    compare_pin(pattern, "irq", final_irq, reference_irq, 1);
    compare_pin(pattern, "spi_miso", final_spi_miso, reference_spi_miso, 1);
    compare_pin(pattern, "tdo", final_tdo, reference_tdo, 1);
  endtask

  task automatic compare_memory_pins(input int pattern);
    sample_memory_pins();
    for (int index = 0; index < MEMORY_PINS; index++)
      compare_pin(pattern, pin_name[index], final_pin[index], synthesized_pin[index], pin_width[index]);
  endtask

  task automatic check_clocks(input int pattern);
    for (int side = 0; side < 2; side++)
      for (int index = 0; index < (side == 0 ? FINAL_CLOCKS : SYNTHESIZED_CLOCKS); index++) begin
        bit low;
        bit high;
        low = side == 0 ? final_clock[0][index] : synthesized_clock[0][index];
        high = side == 0 ? final_clock[1][index] : synthesized_clock[1][index];
        if (low != 1'b0 || high != 1'b1) begin
          clock_errors++;
          pattern_errors++;
          report(2, $sformatf("NO EDGE pattern %0d on %s clock net %s", pattern,
                           side == 0 ? "final" : "synthesized", clock_name[side][index]));
        end
      end
  endtask

  // A register counts as changed where the state shifted out differs from
  // the state loaded, which shows that the capture took the data inputs.
  task automatic compare_bit(input int pattern, input int chain, input int position);
    if ((final_scan_out[chain] ^ total_inversion[chain] ^ inversion[chain][position]) != loaded[chain][position])
      pattern_changes++;
    if (final_scan_out[chain] !== reference_scan_out[chain]) begin
      register_errors++;
      pattern_errors++;
      report(0, $sformatf("REGISTER pattern %0d chain %0d position %0d %s: synthesized %b, final %b",
                       pattern, chain, position, register_name[chain][position],
                       reference_scan_out[chain], final_scan_out[chain]));
    end
  endtask

  // ==========================================================================
  // Capture
  // ==========================================================================

  // Inputs and the SRAM words change on the falling edge before capture and
  // hold across it. The TAP's registers are off the chains, so the
  // synthesized netlist takes their state from the final one.
  task automatic capture(input int pattern);
    logic [63:0] inputs;
    scan_en = 1'b0;
    inputs = random_word();
    {samples, spi_cs_n, spi_sclk, spi_mosi, pps_in, tms, tdi, fe_clk} = inputs[18:0];
    for (int index = 0; index < MEMORY_OUTPUTS; index++)
      memory_word[index] = random_word();
    force_memories();
    copy_tap();

    #(SHIFT_PERIOD / 2.0 - 2.0);
    sample_clocks(0);
    compare_memory_pins(pattern);
    compare_outputs(pattern);

    @(posedge clk);
    #1;
    sample_clocks(1);
    check_clocks(pattern);
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  initial begin
    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 32;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    length[0] = LENGTH_0;
    length[1] = LENGTH_1;
    longest = LENGTH_0 > LENGTH_1 ? LENGTH_0 : LENGTH_1;
    if (longest > MAX_LENGTH || FINAL_CLOCKS > MAX_CLOCKS || SYNTHESIZED_CLOCKS > MAX_CLOCKS ||
        MEMORY_OUTPUTS > MAX_OUTPUTS || MEMORY_PINS > MAX_PINS)
      $fatal(1, "chains, clock nets or SRAM pins beyond what the bench holds");
    read_names();

    // The TAP is reset once and then left alone with TCK low.
    repeat (2)
      @(negedge clk);
    trst_n = 1'b1;

    // Each pass unloads the last capture while it loads the next state.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        @(negedge clk);
        if (cycle == 0) begin
          scan_en = 1'b1;
          if (pattern > 0)
            release_memories();
        end
        for (int chain = 0; chain < 2; chain++)
          if (pattern > 0 && cycle < length[chain])
            compare_bit(pattern - 1, chain, length[chain] - 1 - cycle);
        void'(random_word());
        scan_in = random_state[1:0];
        for (int chain = 0; chain < 2; chain++)
          if (longest - 1 - cycle < length[chain])
            loading[chain][longest - 1 - cycle] = scan_in[chain] ^ inversion[chain][longest - 1 - cycle];
      end
      if (pattern > 0) begin
        $display("PATTERN %0d: %0d differences, %0d registers changed by the capture", pattern - 1,
                 pattern_errors, pattern_changes);
        changes += pattern_changes;
      end
      if (pattern == patterns)
        break;

      pattern_errors = 0;
      pattern_changes = 0;
      loaded = loading;
      @(negedge clk);
      capture(pattern);
    end

    $display("%0d patterns of %0d registers (%0d matched by name, %0d by output net, %0d spare), %0d clock nets, %0d SRAM input pins (%0d bits) of %0d SRAMs with %0d data outputs forced, and 3 chip outputs",
             patterns, REGISTERS, BY_NAME, BY_NET, SPARES, FINAL_CLOCKS + SYNTHESIZED_CLOCKS, MEMORY_PINS,
             MEMORY_BITS, MEMORIES, MEMORY_OUTPUTS);
    $display("%0d TAP registers copied into the synthesized netlist and not compared", TAP_REGISTERS);
    $display("%0d register changes in %0d captures", changes, patterns);
    if (changes == 0)
      $display("SCAN CAPTURE FAIL: no register changed at any capture");
    else if (register_errors + pin_errors + clock_errors == 0)
      $display("SCAN CAPTURE PASS");
    else
      $display("SCAN CAPTURE FAIL: %0d register, %0d pin and %0d clock differences", register_errors,
               pin_errors, clock_errors);
    $finish;
  end

endmodule
