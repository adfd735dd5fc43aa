// ============================================================================
// cpu_divider.sv  Iterative divider, two quotient bits a cycle
// ============================================================================

module cpu_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        present,
  input  logic        start,
  input  logic        abort,
  input  logic        consume,
  input  logic [1:0]  op,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic        idle,
  output logic        done,
  output logic [31:0] result
);

  typedef enum logic [2:0] {
    IDLE,
    MAGNITUDE,
    PREPARE,
    RUN,
    FINISH,
    DONE
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [31:0] dividend_operand;
  logic [31:0] divisor_operand;
  logic [1:0]  op_operand;
  logic [31:0] remainder;
  logic [31:0] quotient;
  logic [31:0] divisor_magnitude;
  logic [33:0] divisor_double;
  logic [33:0] divisor_triple;
  logic        negate_quotient;
  logic        negate_remainder;
  logic        want_remainder;
  logic        divide_by_zero;
  logic        signed_op;
  logic [33:0] shifted;
  // A kept remainder is below the divisor, so the upper bits of a trial are
  // zero wherever it is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] trial_one;
  logic [34:0] trial_two;
  logic [34:0] trial_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [31:0] dividend_operand_next;
  logic [31:0] divisor_operand_next;
  logic [1:0]  op_operand_next;
  logic [31:0] remainder_next;
  logic [31:0] quotient_next;
  logic [31:0] divisor_magnitude_next;
  logic [33:0] divisor_double_next;
  logic [33:0] divisor_triple_next;
  logic        negate_quotient_next;
  logic        negate_remainder_next;
  logic        want_remainder_next;
  logic        divide_by_zero_next;
  logic [31:0] result_next;
  logic [265:0] datapath_next;
  logic [265:0] datapath_value;
  logic        datapath_clock_enable;
  logic        datapath_clk;

  // Wide arithmetic
  // A mapped carry chain over the full width is too slow for the cycle. Sums
  // and differences form each upper half for both carries and choose with
  // gates, as in the ALU, and a negation increments the complement in byte
  // segments, each when every bit below it is set.
  function automatic logic [31:0] negate(input logic [31:0] x);
    logic [31:0] complement;
    logic [2:0]  full;
    complement = ~x;
    full = {&complement[23:16], &complement[15:8], &complement[7:0]};
    negate[7:0] = complement[7:0] + 8'd1;
    negate[15:8] = complement[15:8] + {7'b0, full[0]};
    negate[23:16] = complement[23:16] + {7'b0, full[0] && full[1]};
    negate[31:24] = complement[31:24] + {7'b0, &full};
  endfunction

  function automatic logic [33:0] add(input logic [33:0] a, input logic [33:0] b);
    logic [17:0] low;
    logic [16:0] high_plain;
    logic [16:0] high_carried;
    low = {1'b0, a[16:0]} + {1'b0, b[16:0]};
    high_plain = a[33:17] + b[33:17];
    high_carried = a[33:17] - ~b[33:17];
    add = {(high_carried & {17{low[17]}}) | (high_plain & {17{!low[17]}}), low[16:0]};
  endfunction

  // The result carries the sign of a - b in bit 34
  function automatic logic [34:0] subtract(input logic [33:0] a, input logic [33:0] b);
    logic [17:0] low;
    logic [17:0] high_plain;
    logic [17:0] high_borrowed;
    low = {1'b0, a[16:0]} - {1'b0, b[16:0]};
    high_plain = {1'b0, a[33:17]} - {1'b0, b[33:17]};
    high_borrowed = {1'b0, a[33:17]} + ~{1'b0, b[33:17]};
    subtract = {(high_borrowed & {18{low[17]}}) | (high_plain & {18{!low[17]}}), low[16:0]};
  endfunction

  assign signed_op = !op_operand[0];

  // Two restoring steps a cycle. The remainder stays below the divisor, so the
  // shifted remainder is below four times the divisor, and the quotient digit
  // is the largest multiple of the divisor, one to three, that it holds. The
  // three trials run side by side, so that no subtraction waits for another.
  assign shifted = {remainder, quotient[31:30]};
  assign trial_one = subtract(shifted, {2'b0, divisor_magnitude});
  assign trial_two = subtract(shifted, divisor_double);
  assign trial_three = subtract(shifted, divisor_triple);

  always_comb begin
    if (!trial_three[34]) begin
      digit = 2'd3;
    end else if (!trial_two[34]) begin
      digit = 2'd2;
    end else if (!trial_one[34]) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  end

  assign idle = state == IDLE;
  assign done = state == DONE;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 4'd0;
    end else if (clear || abort) begin
      state <= IDLE;
      step <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= MAGNITUDE;
          end
          step <= 4'd0;
        end

        MAGNITUDE: begin
          state <= PREPARE;
        end

        PREPARE: begin
          state <= RUN;
        end

        RUN: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= DONE;
        end

        DONE: begin
          if (consume) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Operands and iteration
  // The operands load in every idle cycle with a divide in execute, so the
  // start decision stays off their enables, and their magnitudes are formed
  // in the next cycle.
  always_comb begin
    dividend_operand_next = dividend_operand;
    divisor_operand_next = divisor_operand;
    op_operand_next = op_operand;
    if (state == IDLE && present) begin
      dividend_operand_next = dividend;
      divisor_operand_next = divisor;
      op_operand_next = op;
    end
  end

  always_comb begin
    remainder_next = remainder;
    quotient_next = quotient;
    divisor_magnitude_next = divisor_magnitude;
    divide_by_zero_next = divide_by_zero;
    negate_quotient_next = negate_quotient;
    negate_remainder_next = negate_remainder;
    want_remainder_next = want_remainder;
    divisor_double_next = divisor_double;
    divisor_triple_next = divisor_triple;
    if (state == MAGNITUDE) begin
      remainder_next = 32'd0;
      quotient_next = (signed_op && dividend_operand[31]) ? negate(dividend_operand) : dividend_operand;
      divisor_magnitude_next = (signed_op && divisor_operand[31]) ? negate(divisor_operand) : divisor_operand;
      divide_by_zero_next = divisor_operand == 32'd0;
      negate_quotient_next = signed_op && (dividend_operand[31] != divisor_operand[31]);
      negate_remainder_next = signed_op && dividend_operand[31];
      want_remainder_next = op_operand[1];
    end else if (state == PREPARE) begin
      divisor_double_next = {1'b0, divisor_magnitude, 1'b0};
      divisor_triple_next = add({1'b0, divisor_magnitude, 1'b0}, {2'b0, divisor_magnitude});
    end else if (state == RUN) begin
      case (digit)
        2'd3:    remainder_next = trial_three[31:0];
        2'd2:    remainder_next = trial_two[31:0];
        2'd1:    remainder_next = trial_one[31:0];
        default: remainder_next = shifted[31:0];
      endcase
      quotient_next = {quotient[29:0], digit};
    end
  end

  // Sign correction, leaving an all-ones quotient for a zero divisor
  always_comb begin
    result_next = result;
    if (state == FINISH) begin
      if (want_remainder) begin
        result_next = negate_remainder ? negate(remainder) : remainder;
      end else begin
        result_next = (negate_quotient && !divide_by_zero) ? negate(quotient) : quotient;
      end
    end
  end

  // Datapath clock gate
  // Every load above falls in an idle cycle with a divide in execute or in a
  // busy state. The state machine stays on the free clock, so that a clear
  // always brings it back to idle.
  assign datapath_clock_enable = present || !idle;

  clock_gate u_datapath_clock_gate (
    .clk         (clk),
    .enable      (datapath_clock_enable),
    .test_enable (test_mode),
    .gclk        (datapath_clk)
  );

  assign datapath_next = {dividend_operand_next, divisor_operand_next, op_operand_next, remainder_next,
                          quotient_next, divisor_magnitude_next, divisor_double_next, divisor_triple_next,
                          negate_quotient_next, negate_remainder_next, want_remainder_next,
                          divide_by_zero_next, result_next};
  assign datapath_value = {dividend_operand, divisor_operand, op_operand, remainder,
                           quotient, divisor_magnitude, divisor_double, divisor_triple,
                           negate_quotient, negate_remainder, want_remainder,
                           divide_by_zero, result};

  datapath_gate_holds: assert property (@(posedge clk) disable iff (!rst_n)
    !datapath_clock_enable |-> datapath_next == datapath_value);

  always_ff @(posedge datapath_clk) begin
    dividend_operand <= dividend_operand_next;
    divisor_operand <= divisor_operand_next;
    op_operand <= op_operand_next;
    remainder <= remainder_next;
    quotient <= quotient_next;
    divisor_magnitude <= divisor_magnitude_next;
    divisor_double <= divisor_double_next;
    divisor_triple <= divisor_triple_next;
    negate_quotient <= negate_quotient_next;
    negate_remainder <= negate_remainder_next;
    want_remainder <= want_remainder_next;
    divide_by_zero <= divide_by_zero_next;
    result <= result_next;
  end

endmodule
