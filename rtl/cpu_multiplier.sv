// ============================================================================
// cpu_multiplier.sv  Two-stage radix-4 Booth multiplier
// ============================================================================

module cpu_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        advance,
  input  logic        advance_upper,
  input  logic [1:0]  op,
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic [31:0] result_low,
  output logic [31:0] result_high
);

  // Sign rows are written as {~s, low bits} and this constant takes back the
  // 2^33 that each of the 17 rows then carries too many.
  localparam logic [63:0] SIGN_CORRECTION = 64'h5555_5556_0000_0000;

  logic        multiplicand_signed;
  logic        multiplier_signed;
  logic [32:0] a_extended;
  logic [34:0] b_extended;
  logic [63:0] rows [0:17];
  logic [63:0] level1 [0:11];
  logic [63:0] level2 [0:7];
  logic [63:0] level3 [0:5];
  logic [63:0] level4 [0:3];
  logic [63:0] stage_rows [0:3];
  logic [63:0] rows_next [0:3];
  logic        rows_clock_enable;
  logic        rows_clk;
  logic [63:0] level5 [0:2];
  logic [63:0] level6 [0:1];
  logic [32:0] product_low;
  logic [31:0] high_without_carry;
  logic [31:0] high_with_carry;
  logic        low_carry;
  logic [64:0] upper_next;
  logic        upper_clock_enable;
  logic        upper_clk;

  function automatic logic [63:0] carry_save_sum(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    carry_save_sum = x ^ y ^ z;
  endfunction

  function automatic logic [63:0] carry_save_carry(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    carry_save_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // MULH signed x signed, MULHSU signed x unsigned, MULHU unsigned x unsigned
  assign multiplicand_signed = (op == 2'b01) || (op == 2'b10);
  assign multiplier_signed = op == 2'b01;
  assign a_extended = {multiplicand_signed & multiplicand[31], multiplicand};
  assign b_extended = {{2{multiplier_signed & multiplier[31]}}, multiplier, 1'b0};

  // Booth rows
  always_comb begin
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic        negative;
    logic [33:0] magnitude;
    logic [33:0] partial;
    logic [63:0] correction;

    correction = SIGN_CORRECTION;
    for (int i = 0; i < 17; i++) begin
      triplet = b_extended[2*i +: 3];
      one = triplet[1] ^ triplet[0];
      two = (triplet == 3'b011) || (triplet == 3'b100);
      negative = triplet[2] & ~(triplet[1] & triplet[0]);
      if (one) begin
        magnitude = {a_extended[32], a_extended};
      end else if (two) begin
        magnitude = {a_extended, 1'b0};
      end else begin
        magnitude = 34'b0;
      end
      partial = magnitude ^ {34{negative}};
      rows[i] = {30'b0, ~partial[33], partial[32:0]} << (2 * i);
      correction[2*i] = negative;
    end
    rows[17] = correction;
  end

  // Carry-save levels in execute
  always_comb begin
    for (int g = 0; g < 6; g++) begin
      level1[2*g] = carry_save_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g+1] = carry_save_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end

    for (int g = 0; g < 4; g++) begin
      level2[2*g] = carry_save_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = carry_save_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = carry_save_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = carry_save_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      level4[2*g] = carry_save_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
      level4[2*g+1] = carry_save_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
  end

  // Pipeline register between execute and memory
  // The rows load in every cycle that a multiply sits in execute, so the stall
  // logic stays off their enables. The last load is the one of the cycle in
  // which the multiply moves on, and the memory stage never stalls with a
  // multiply in it.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rows_next[r] = advance ? level4[r] : stage_rows[r];
    end
  end

  assign rows_clock_enable = advance;

  clock_gate u_rows_clock_gate (
    .clk         (clk),
    .enable      (rows_clock_enable),
    .test_enable (test_mode),
    .gclk        (rows_clk)
  );

  rows_gate_holds: assert property (@(posedge clk) disable iff (!rst_n)
    !rows_clock_enable |-> {rows_next[0], rows_next[1], rows_next[2], rows_next[3]} ==
                           {stage_rows[0], stage_rows[1], stage_rows[2], stage_rows[3]});

  always_ff @(posedge rows_clk) begin
    for (int r = 0; r < 4; r++) begin
      stage_rows[r] <= rows_next[r];
    end
  end

  // Final levels and carry-propagate add in memory
  always_comb begin
    level5[0] = carry_save_sum(stage_rows[0], stage_rows[1], stage_rows[2]);
    level5[1] = carry_save_carry(stage_rows[0], stage_rows[1], stage_rows[2]);
    level5[2] = stage_rows[3];
    level6[0] = carry_save_sum(level5[0], level5[1], level5[2]);
    level6[1] = carry_save_carry(level5[0], level5[1], level5[2]);
  end

  assign product_low = {1'b0, level6[0][31:0]} + {1'b0, level6[1][31:0]};
  assign result_low = product_low[31:0];

  // Upper half in write-back
  // A 64-bit carry does not fit one cycle, so the upper half is added in
  // memory for both carries out of the lower half (a - ~b is a + b + 1), and
  // write-back only selects, so MULH, MULHSU and MULHU finish there like a
  // load. The registers load only with a multiply in memory, one cycle after
  // the rows, so that their gate can close. Write-back reads them only in
  // the cycle after such a load.
  assign upper_next = advance_upper ? {level6[0][63:32] + level6[1][63:32],
                                       level6[0][63:32] - ~level6[1][63:32],
                                       product_low[32]}
                                    : {high_without_carry, high_with_carry, low_carry};
  assign upper_clock_enable = advance_upper;

  clock_gate u_upper_clock_gate (
    .clk         (clk),
    .enable      (upper_clock_enable),
    .test_enable (test_mode),
    .gclk        (upper_clk)
  );

  upper_gate_holds: assert property (@(posedge clk) disable iff (!rst_n)
    !upper_clock_enable |-> upper_next == {high_without_carry, high_with_carry, low_carry});

  always_ff @(posedge upper_clk) begin
    {high_without_carry, high_with_carry, low_carry} <= upper_next;
  end

  assign result_high = (high_with_carry & {32{low_carry}}) | (high_without_carry & {32{!low_carry}});

endmodule
