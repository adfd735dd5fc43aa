// ============================================================================
// carrier_wipeoff.sv  Band select and complex products of eight samples
// ============================================================================

module carrier_wipeoff (
  input  logic             clk,

  input  logic [1:0]       e2_band,
  input  logic [31:0]      buf_rdata_l1,
  input  logic [31:0]      buf_rdata_l2,
  input  logic [31:0]      buf_rdata_l5,
  input  logic [7:0][1:0]  e2_cosine,
  input  logic [7:0][1:0]  e2_sine,

  output logic [7:0][4:0]  e4_in_phase,
  output logic [7:0][4:0]  e4_quadrature,

  // Engine gate check
  output logic [31:0]      wipeoff_next,
  output logic [31:0]      wipeoff_current
);

  // Sample {sign, magnitude} times a carrier value {negative, double}
  function automatic logic [3:0] scaled(input logic [1:0] sample, input logic [1:0] carrier);
    logic [3:0] magnitude;
    magnitude = {1'b0, sample[0] & carrier[0], sample[0] | carrier[0], !carrier[0]};
    return (sample[1] ^ carrier[1]) ? 4'd0 - magnitude : magnitude;
  endfunction

  logic [31:0]             e3_word;
  logic [7:0][1:0]         e3_cosine;
  logic [7:0][1:0]         e3_sine;
  logic signed [3:0]       in_cosine    [8];
  logic signed [3:0]       quad_sine    [8];
  logic signed [3:0]       quad_cosine  [8];
  logic signed [3:0]       in_sine      [8];

  // Stage E2 band select
  always_ff @(posedge clk) begin
    case (e2_band)
      2'd1: e3_word <= buf_rdata_l2;
      2'd2: e3_word <= buf_rdata_l5;
      default: e3_word <= buf_rdata_l1;
    endcase
  end

  // Carrier values under the gate check
  // The sample word and products follow the read capture row, which BIST
  // reads change while the engine is idle, so they are left out.
  assign wipeoff_next = {e2_cosine, e2_sine};
  assign wipeoff_current = {e3_cosine, e3_sine};

  always_ff @(posedge clk) begin
    {e3_cosine, e3_sine} <= wipeoff_next;
  end

  // Stage E3 products
  // WQ subtracts I times sine, which is I times the sine of opposite sign.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      in_cosine[k] = scaled(e3_word[4*k+1 -: 2], e3_cosine[k]);
      quad_sine[k] = scaled(e3_word[4*k+3 -: 2], e3_sine[k]);
      quad_cosine[k] = scaled(e3_word[4*k+3 -: 2], e3_cosine[k]);
      in_sine[k] = scaled(e3_word[4*k+1 -: 2], {!e3_sine[k][1], e3_sine[k][0]});
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      e4_in_phase[k] <= 5'(in_cosine[k]) + 5'(quad_sine[k]);
      e4_quadrature[k] <= 5'(quad_cosine[k]) + 5'(in_sine[k]);
    end
  end

endmodule
