// ============================================================================
// tap_accumulator.sv  One tap's adder tree and block accumulator
// ============================================================================

module tap_accumulator (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0][1:0]  e4_chip,
  input  logic [7:0][4:0]  e4_product,
  input  logic             e5_first,
  input  logic             e5_capture,

  output logic [14:0]      sum,

  // Engine gate check
  output logic [20:0]      tap_next,
  output logic [20:0]      tap_current
);

  logic [7:0]         negate;
  logic signed [4:0]  term       [8];
  logic signed [5:0]  pair       [4];
  logic signed [5:0]  e5_pair    [4];
  logic [3:0]         e5_negate;
  logic signed [6:0]  half       [2];
  logic signed [7:0]  e6_total;
  logic               e6_negate;
  logic               e6_capture;
  logic signed [14:0] block;
  logic signed [14:0] block_next;
  logic [3:0]         e5_negate_next;
  logic               e6_negate_next;
  logic [14:0]        sum_next;

  // Stage E4 chip times product, first adder level
  // A negated term is the one's complement of the product. The missing ones
  // enter the adders below as carry-ins, one per adder.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      negate[k] = e4_chip[k][1] && e4_chip[k][0];
      term[k] = (e4_product[k] & {5{e4_chip[k][1]}}) ^ {5{negate[k]}};
    end
    for (int j = 0; j < 4; j++) begin
      pair[j] = 6'(term[2*j]) + 6'(term[2*j+1]) + 6'(negate[2*j]);
    end
  end

  assign e5_negate_next = {negate[7], negate[5], negate[3], negate[1]};

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      e5_pair[j] <= pair[j];
    end
    e5_negate <= e5_negate_next;
  end

  // Stage E5 remaining levels
  assign half[0] = 7'(e5_pair[0]) + 7'(e5_pair[1]) + 7'(e5_negate[0]);
  assign half[1] = 7'(e5_pair[2]) + 7'(e5_pair[3]) + 7'(e5_negate[1]);

  assign e6_negate_next = e5_negate[3];

  always_ff @(posedge clk) begin
    e6_total <= 8'(half[0]) + 8'(half[1]) + 8'(e5_negate[2]);
    e6_negate <= e6_negate_next;
  end

  // Stage controls, kept local to split their fanout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e6_capture <= 1'b0;
    end else begin
      e6_capture <= e5_capture;
    end
  end

  // Stage E6 block accumulator
  // The block register runs every cycle. A channel's words are contiguous
  // and its first word starts from zero, so idle cycles need no hold.
  // The register is cleared one cycle ahead, while the first word is still
  // in E5, which keeps the shared first flag off the adder inputs.
  assign block_next = block + 15'(e6_total) + 15'(e6_negate);

  assign sum_next = e6_capture ? block_next : sum;

  always_ff @(posedge clk) begin
    if (e5_first) begin
      block <= 15'sd0;
    end else begin
      block <= block_next;
    end
    sum <= sum_next;
  end

  // Registers under the gate check
  // The pair sums, total and block carry sample data, which can change while
  // the engine is idle, so they are left out.
  assign tap_next = {e5_negate_next, e6_negate_next, e5_capture, sum_next};
  assign tap_current = {e5_negate, e6_negate, e6_capture, sum};

endmodule
