// ============================================================================
// tap_select.sv  Chip choice of every tap for every sample
// ============================================================================

module tap_select #(
  parameter int TAPS = 11
) (
  input  logic                       clk,

  input  logic [7:0][17:0]           e1_coarse_phase,
  input  logic [9:0]                 e1_window,

  output logic [TAPS-1:0][7:0][1:0]  e4_chip,

  // Engine gate check
  output logic [40*TAPS+25:0]        select_next,
  output logic [40*TAPS+25:0]        select_current
);

  // Offset of tap t in 2^-16 chip, rounded half away from zero
  function automatic int tap_offset(int t);
    int numerator;
    int magnitude;
    numerator = 32768 * (2 * t - (TAPS - 1));
    magnitude = (2 * (numerator < 0 ? -numerator : numerator) + (TAPS - 1)) / (2 * (TAPS - 1));
    return (numerator < 0) ? -magnitude : magnitude;
  endfunction

  logic [TAPS-1:0][7:0]      e2_carry;
  logic [7:0][1:0]           e2_whole;
  logic [9:0]                e2_window;
  logic [11:0]               window_padded;
  logic [7:0][2:0][1:0]      reach;
  logic [TAPS-1:0][7:0][1:0] e3_chip;

  logic [TAPS-1:0][7:0]      e2_carry_next;
  logic [7:0][1:0]           e2_whole_next;
  logic [TAPS-1:0][7:0][1:0] e3_chip_next;

  // Stage E1 threshold comparisons
  // An offset splits into an integer part of -1 or 0 and a fraction, so the
  // window index is the phase's whole chips, plus one for a non-negative
  // offset, plus one when the fraction carries.
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    localparam int OFFSET   = tap_offset(t);
    localparam int FRACTION = OFFSET & 65535;

    for (genvar k = 0; k < 8; k++) begin : g_sample
      if (FRACTION == 0) begin : g_whole
        assign e2_carry_next[t][k] = 1'b0;
      end else begin : g_split
        assign e2_carry_next[t][k] = (e1_coarse_phase[k][15:0] >= 16'(65536 - FRACTION));
      end

      always_ff @(posedge clk) begin
        e2_carry[t][k] <= e2_carry_next[t][k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      e2_whole_next[k] = e1_coarse_phase[k][17:16];
    end
  end

  always_ff @(posedge clk) begin
    e2_whole <= e2_whole_next;
    e2_window <= e1_window;
  end

  // Stage E2 chip choice
  // Each sample first takes the three chips from its whole-chip position, and
  // each tap then picks one of them. Positions past W[4] give a zero chip,
  // which only happens above 2.5/7 chip per sample.
  assign window_padded = {2'b00, e2_window};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (e2_whole[k])
        2'd0: reach[k] = window_padded[5:0];
        2'd1: reach[k] = window_padded[7:2];
        2'd2: reach[k] = window_padded[9:4];
        default: reach[k] = window_padded[11:6];
      endcase
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_choice
    localparam int BASE = (tap_offset(t) < 0) ? 0 : 1;

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        e3_chip_next[t][k] = reach[k][BASE + e2_carry[t][k]];
      end
    end

    always_ff @(posedge clk) begin
      e3_chip[t] <= e3_chip_next[t];
    end
  end

  // Stage E3 delay to meet the products
  always_ff @(posedge clk) begin
    e4_chip <= e3_chip;
  end

  // Registers under the gate check
  assign select_current = {e2_carry, e2_whole, e2_window, e3_chip, e4_chip};
  assign select_next = {e2_carry_next, e2_whole_next, e1_window, e3_chip_next, e3_chip};

endmodule
