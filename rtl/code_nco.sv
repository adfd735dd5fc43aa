// ============================================================================
// code_nco.sv  Code phase advance for eight samples a cycle
// ============================================================================

module code_nco (
  input  logic             clk,

  input  logic             e0_valid,
  input  logic             e0_last,
  input  logic [31:0]      next_code_fraction,
  input  logic [31:0]      next_code_rate,

  output logic [1:0]       chips_crossed,
  output logic [7:0][17:0] e1_coarse_phase,
  output logic [31:0]      wb_code_fraction,

  // Engine gate check
  output logic [648:0]     code_next,
  output logic [648:0]     code_current
);

  logic [33:0]      pending_three;
  logic [34:0]      pending_five;
  logic [34:0]      pending_seven;
  logic [33:0]      pending_advance;
  logic [31:0]      rate_held;
  logic [31:0]      fraction_held;
  logic [16:0]      three_low;
  logic [16:0]      five_low;
  logic [16:0]      seven_low;
  logic [16:0]      advance_low;
  logic [31:0]      rate;
  logic [33:0]      rate_three;
  logic [34:0]      rate_five;
  logic [34:0]      rate_seven;
  logic [7:1][34:0] multiple;
  logic [31:0]      fraction;
  logic [33:0]      advance;
  logic [33:0]      advance_base;
  logic [33:0]      advance_addend;
  logic [33:0]      advance_next;
  logic [5:0]       advance_carry;
  logic [7:0][33:0] sample_phase;
  logic             continuing;
  logic             rate_load;

  logic [31:0]      rate_held_next;
  logic [31:0]      fraction_held_next;
  logic [16:0]      three_low_next;
  logic [16:0]      five_low_next;
  logic [16:0]      seven_low_next;
  logic [16:0]      advance_low_next;
  logic [33:0]      pending_three_next;
  logic [34:0]      pending_five_next;
  logic [34:0]      pending_seven_next;
  logic [33:0]      pending_advance_next;
  logic [31:0]      fraction_next;
  logic [33:0]      advance_state_next;
  logic [31:0]      wb_code_fraction_next;
  logic             rate_load_next;
  logic [31:0]      rate_next;
  logic [33:0]      rate_three_next;
  logic [34:0]      rate_five_next;
  logic [34:0]      rate_seven_next;
  logic [7:0][17:0] e1_coarse_phase_next;

  // Odd multiples and first advance of the next channel
  // Each sum is formed over two cycles, the low 16 bits with their carry
  // first. The sequencer holds the next context for four cycles before a
  // channel's first word, so the sums are ready when the state loads them.
  assign rate_held_next = next_code_rate;
  assign fraction_held_next = next_code_fraction;
  assign three_low_next = {1'b0, next_code_rate[14:0], 1'b0} + {1'b0, next_code_rate[15:0]};
  assign five_low_next = {1'b0, next_code_rate[13:0], 2'b00} + {1'b0, next_code_rate[15:0]};
  assign seven_low_next = {1'b0, next_code_rate[12:0], 3'b000} + {1'b0, ~next_code_rate[15:0]} + 17'd1;
  assign advance_low_next = {1'b0, next_code_fraction[15:0]} + {1'b0, next_code_rate[12:0], 3'b000};

  always_ff @(posedge clk) begin
    rate_held <= rate_held_next;
    fraction_held <= fraction_held_next;
    three_low <= three_low_next;
    five_low <= five_low_next;
    seven_low <= seven_low_next;
    advance_low <= advance_low_next;
  end

  assign pending_three_next = {18'({1'b0, rate_held, 1'b0} >> 16) + 18'(rate_held >> 16) + 18'(three_low[16]), three_low[15:0]};
  assign pending_five_next = {19'({1'b0, rate_held, 2'b00} >> 16) + 19'(rate_held >> 16) + 19'(five_low[16]), five_low[15:0]};
  assign pending_seven_next = {19'({rate_held, 3'b000} >> 16) + ~19'(rate_held >> 16) + 19'(seven_low[16]), seven_low[15:0]};
  assign pending_advance_next = {18'(fraction_held >> 16) + 18'({rate_held, 3'b000} >> 16) + 18'(advance_low[16]), advance_low[15:0]};

  always_ff @(posedge clk) begin
    pending_three <= pending_three_next;
    pending_five <= pending_five_next;
    pending_seven <= pending_seven_next;
    pending_advance <= pending_advance_next;
  end

  // Stage E0
  // The advance F + 8C of a word is formed one word ahead, so the chip count
  // leaves a register and the generator's select is not behind an adder.
  assign chips_crossed = advance[33:32];

  // Advance in carry-select segments
  // Both sums of every 8-bit segment are kept apart, because the synthesis
  // area script otherwise folds the adder into one 34-bit ripple chain.
  assign advance_base = {2'b00, advance[31:0]};
  assign advance_addend = {rate[30:0], 3'b000};
  assign advance_carry[0] = 1'b0;

  for (genvar segment = 0; segment < 5; segment++) begin : gen_advance
    localparam int LOW   = 8 * segment;
    localparam int WIDTH = (segment == 4) ? 2 : 8;

    (* keep *) logic [WIDTH:0] sum_zero;
    (* keep *) logic [WIDTH:0] sum_one;

    assign sum_zero = {1'b0, advance_base[LOW +: WIDTH]} + {1'b0, advance_addend[LOW +: WIDTH]};
    assign sum_one = {1'b0, advance_base[LOW +: WIDTH]} + {1'b0, advance_addend[LOW +: WIDTH]} + (WIDTH+1)'(1);
    assign advance_next[LOW +: WIDTH] = advance_carry[segment] ? sum_one[WIDTH-1:0] : sum_zero[WIDTH-1:0];
    assign advance_carry[segment+1] = advance_carry[segment] ? sum_one[WIDTH] : sum_zero[WIDTH];
  end

  assign multiple[1] = {3'b000, rate};
  assign multiple[2] = {2'b00, rate, 1'b0};
  assign multiple[3] = {1'b0, rate_three};
  assign multiple[4] = {1'b0, rate, 2'b00};
  assign multiple[5] = rate_five;
  assign multiple[6] = {rate_three, 1'b0};
  assign multiple[7] = rate_seven;

  always_comb begin
    sample_phase[0] = {2'b00, fraction};
    for (int k = 1; k < 8; k++) begin
      sample_phase[k] = 34'({3'b000, fraction} + multiple[k]);
    end
  end

  // Running state, loaded with the next context between channels
  assign continuing = e0_valid && !e0_last;

  assign fraction_next = continuing ? advance[31:0] : next_code_fraction;
  assign advance_state_next = continuing ? advance_next : pending_advance;
  assign wb_code_fraction_next = (e0_valid && e0_last) ? advance[31:0] : wb_code_fraction;

  always_ff @(posedge clk) begin
    fraction <= fraction_next;
    advance <= advance_state_next;
    wb_code_fraction <= wb_code_fraction_next;
  end

  // Rates
  // The rates load in the cycle after each cycle that does not continue a
  // channel, which keeps 136 flops off the continuing select. The start
  // cycle of a channel always follows such a cycle, so the first word still
  // sees the new rates, and the reload in the first word's cycle takes the
  // same values.
  assign rate_load_next = !continuing;

  always_ff @(posedge clk) begin
    rate_load <= rate_load_next;
  end

  assign rate_next = rate_load ? next_code_rate : rate;
  assign rate_three_next = rate_load ? pending_three : rate_three;
  assign rate_five_next = rate_load ? pending_five : rate_five;
  assign rate_seven_next = rate_load ? pending_seven : rate_seven;

  always_ff @(posedge clk) begin
    rate <= rate_next;
    rate_three <= rate_three_next;
    rate_five <= rate_five_next;
    rate_seven <= rate_seven_next;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      e1_coarse_phase_next[k] = sample_phase[k][33:16];
    end
  end

  always_ff @(posedge clk) begin
    e1_coarse_phase <= e1_coarse_phase_next;
  end

  // Registers under the gate check
  assign code_current = {rate_held, fraction_held, three_low, five_low, seven_low, advance_low,
                         pending_three, pending_five, pending_seven, pending_advance,
                         fraction, advance, wb_code_fraction, rate_load,
                         rate, rate_three, rate_five, rate_seven, e1_coarse_phase};
  assign code_next = {rate_held_next, fraction_held_next, three_low_next, five_low_next,
                      seven_low_next, advance_low_next,
                      pending_three_next, pending_five_next, pending_seven_next, pending_advance_next,
                      fraction_next, advance_state_next, wb_code_fraction_next, rate_load_next,
                      rate_next, rate_three_next, rate_five_next, rate_seven_next, e1_coarse_phase_next};

endmodule
