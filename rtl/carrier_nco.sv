// ============================================================================
// carrier_nco.sv  Eight carrier phases a cycle, octant sine and cosine
// ============================================================================

module carrier_nco (
  input  logic             clk,

  input  logic             e0_valid,
  input  logic             e0_last,
  input  logic [31:0]      next_carrier_phase,
  input  logic [31:0]      next_carrier_rate,

  output logic [7:0][1:0]  e2_cosine,
  output logic [7:0][1:0]  e2_sine,
  output logic [31:0]      wb_carrier_phase,

  // Engine gate check
  output logic [427:0]     carrier_next,
  output logic [427:0]     carrier_current
);

  logic [31:0]      pending_three;
  logic [31:0]      pending_five;
  logic [31:0]      pending_seven;
  logic [31:0]      rate_held;
  logic [16:0]      three_low;
  logic [16:0]      five_low;
  logic [16:0]      seven_low;
  logic [31:0]      rate;
  logic [31:0]      rate_three;
  logic [31:0]      rate_five;
  logic [31:0]      rate_seven;
  logic [7:1][31:0] multiple;
  logic [31:0]      phase;
  logic [31:0]      phase_advanced;
  logic [31:0]      phase_addend;
  logic [4:0]       phase_carry;
  logic [7:0][31:0] sample_phase;
  logic [7:0][2:0]  e1_octant;
  logic             continuing;
  logic             rate_load;

  logic [31:0]      rate_held_next;
  logic [16:0]      three_low_next;
  logic [16:0]      five_low_next;
  logic [16:0]      seven_low_next;
  logic [31:0]      pending_three_next;
  logic [31:0]      pending_five_next;
  logic [31:0]      pending_seven_next;
  logic [31:0]      phase_next;
  logic [31:0]      wb_carrier_phase_next;
  logic             rate_load_next;
  logic [31:0]      rate_next;
  logic [31:0]      rate_three_next;
  logic [31:0]      rate_five_next;
  logic [31:0]      rate_seven_next;
  logic [7:0][2:0]  e1_octant_next;
  logic [7:0][1:0]  e2_cosine_next;
  logic [7:0][1:0]  e2_sine_next;

  // Odd multiples of the next channel's rate
  // Each sum is formed over two cycles, the low 16 bits with their carry
  // first. The sequencer holds the next context for four cycles before a
  // channel's first word, so the sums are ready when the state loads them.
  assign rate_held_next = next_carrier_rate;
  assign three_low_next = {1'b0, next_carrier_rate[14:0], 1'b0} + {1'b0, next_carrier_rate[15:0]};
  assign five_low_next = {1'b0, next_carrier_rate[13:0], 2'b00} + {1'b0, next_carrier_rate[15:0]};
  assign seven_low_next = {1'b0, next_carrier_rate[12:0], 3'b000} + {1'b0, ~next_carrier_rate[15:0]} + 17'd1;

  always_ff @(posedge clk) begin
    rate_held <= rate_held_next;
    three_low <= three_low_next;
    five_low <= five_low_next;
    seven_low <= seven_low_next;
  end

  assign pending_three_next = {rate_held[30:15] + rate_held[31:16] + 16'(three_low[16]), three_low[15:0]};
  assign pending_five_next = {rate_held[29:14] + rate_held[31:16] + 16'(five_low[16]), five_low[15:0]};
  assign pending_seven_next = {rate_held[28:13] + ~rate_held[31:16] + 16'(seven_low[16]), seven_low[15:0]};

  always_ff @(posedge clk) begin
    pending_three <= pending_three_next;
    pending_five <= pending_five_next;
    pending_seven <= pending_seven_next;
  end

  // Stage E0
  assign multiple[1] = rate;
  assign multiple[2] = {rate[30:0], 1'b0};
  assign multiple[3] = rate_three;
  assign multiple[4] = {rate[29:0], 2'b00};
  assign multiple[5] = rate_five;
  assign multiple[6] = {rate_three[30:0], 1'b0};
  assign multiple[7] = rate_seven;

  // Phase advance in carry-select segments
  // Both sums of every 8-bit segment are kept apart, because the synthesis
  // area script otherwise folds the adder into one 32-bit ripple chain.
  assign phase_addend = {rate[28:0], 3'b000};
  assign phase_carry[0] = 1'b0;

  for (genvar segment = 0; segment < 4; segment++) begin : gen_advance
    (* keep *) logic [8:0] sum_zero;
    (* keep *) logic [8:0] sum_one;

    assign sum_zero = {1'b0, phase[8*segment +: 8]} + {1'b0, phase_addend[8*segment +: 8]};
    assign sum_one = {1'b0, phase[8*segment +: 8]} + {1'b0, phase_addend[8*segment +: 8]} + 9'd1;
    assign phase_advanced[8*segment +: 8] = phase_carry[segment] ? sum_one[7:0] : sum_zero[7:0];
    assign phase_carry[segment+1] = phase_carry[segment] ? sum_one[8] : sum_zero[8];
  end

  always_comb begin
    sample_phase[0] = phase;
    for (int k = 1; k < 8; k++) begin
      sample_phase[k] = phase + multiple[k];
    end
  end

  // Running state
  // Every cycle that does not continue a channel loads the next phase. The
  // cycle before a first word is always such a cycle and the next context is
  // already stable in it, so the first word starts from registers and no
  // select sits in front of the adders.
  assign continuing = e0_valid && !e0_last;

  assign phase_next = continuing ? phase_advanced : next_carrier_phase;
  assign wb_carrier_phase_next = (e0_valid && e0_last) ? phase_advanced : wb_carrier_phase;

  always_ff @(posedge clk) begin
    phase <= phase_next;
    wb_carrier_phase <= wb_carrier_phase_next;
  end

  // Rates
  // The rates load in the cycle after each cycle that does not continue a
  // channel, which keeps 128 flops off the continuing select. The start
  // cycle of a channel always follows such a cycle, so the first word still
  // sees the new rates, and the reload in the first word's cycle takes the
  // same values.
  assign rate_load_next = !continuing;

  always_ff @(posedge clk) begin
    rate_load <= rate_load_next;
  end

  assign rate_next = rate_load ? next_carrier_rate : rate;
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
      e1_octant_next[k] = sample_phase[k][31:29];
    end
  end

  always_ff @(posedge clk) begin
    e1_octant <= e1_octant_next;
  end

  // Stage E1 octant table
  // Each value is coded {negative, double}, so 2'b01 is +2 and 2'b10 is -1.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (e1_octant[k])
        3'd0: begin
          e2_cosine_next[k] = 2'b01;
          e2_sine_next[k] = 2'b00;
        end
        3'd1: begin
          e2_cosine_next[k] = 2'b00;
          e2_sine_next[k] = 2'b01;
        end
        3'd2: begin
          e2_cosine_next[k] = 2'b10;
          e2_sine_next[k] = 2'b01;
        end
        3'd3: begin
          e2_cosine_next[k] = 2'b11;
          e2_sine_next[k] = 2'b00;
        end
        3'd4: begin
          e2_cosine_next[k] = 2'b11;
          e2_sine_next[k] = 2'b10;
        end
        3'd5: begin
          e2_cosine_next[k] = 2'b10;
          e2_sine_next[k] = 2'b11;
        end
        3'd6: begin
          e2_cosine_next[k] = 2'b00;
          e2_sine_next[k] = 2'b11;
        end
        default: begin
          e2_cosine_next[k] = 2'b01;
          e2_sine_next[k] = 2'b10;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    e2_cosine <= e2_cosine_next;
    e2_sine <= e2_sine_next;
  end

  // Registers under the gate check
  assign carrier_current = {rate_held, three_low, five_low, seven_low,
                            pending_three, pending_five, pending_seven,
                            phase, wb_carrier_phase, rate_load,
                            rate, rate_three, rate_five, rate_seven,
                            e1_octant, e2_cosine, e2_sine};
  assign carrier_next = {rate_held_next, three_low_next, five_low_next, seven_low_next,
                         pending_three_next, pending_five_next, pending_seven_next,
                         phase_next, wb_carrier_phase_next, rate_load_next,
                         rate_next, rate_three_next, rate_five_next, rate_seven_next,
                         e1_octant_next, e2_cosine_next, e2_sine_next};

endmodule
