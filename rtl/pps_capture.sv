// ============================================================================
// pps_capture.sv  1PPS time stamp against the block counter
// ============================================================================

module pps_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pps_in,
  input  logic        block_step,
  input  logic [31:0] block_count,
  output logic [31:0] pps_block,
  output logic [31:0] pps_offset,
  output logic        pps_pulse
);

  logic        pps_sync;
  logic        pps_last;
  logic        pps_rise;
  logic [31:0] cycle_count;
  logic [3:0]  segment_step;
  logic        stamp_clk;
  logic        stamp_clock_enable;
  logic [63:0] stamp_current;
  logic [63:0] stamp_next;

  // Input synchronizer
  // Both stages and the edge register reset high, so a pulse that is already
  // high when the reset ends is not taken as an edge.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_pps (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps_in),
    .q     (pps_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_last <= 1'b1;
    end else begin
      pps_last <= pps_sync;
    end
  end

  assign pps_rise = pps_sync && !pps_last;

  // Cycles since the block-ready event
  // The count restarts at the edge at which block_count steps, with or
  // without a block start, so both halves of a stamp name the same block.
  // The count saturates rather than wraps, so a stopped sample clock reads
  // as all ones.
  // The count steps in byte segments, each when every bit below it is set,
  // so no carry runs the full 32 bits.
  assign segment_step[0] = !(&cycle_count);
  assign segment_step[1] = segment_step[0] && (&cycle_count[7:0]);
  assign segment_step[2] = segment_step[0] && (&cycle_count[15:0]);
  assign segment_step[3] = segment_step[0] && (&cycle_count[23:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
    end else if (block_step) begin
      cycle_count <= 32'd0;
    end else begin
      for (int segment = 0; segment < 4; segment++) begin
        if (segment_step[segment]) begin
          cycle_count[8*segment +: 8] <= cycle_count[8*segment +: 8] + 8'd1;
        end
      end
    end
  end

  // Time stamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_pulse <= 1'b0;
    end else begin
      pps_pulse <= pps_rise;
    end
  end

  // Reset opens the gate, because a simulation that starts in reset sees no
  // reset edge and applies the reset only at a clock edge.
  assign stamp_clock_enable = !rst_n || pps_rise;

  clock_gate u_stamp_clock_gate (
    .clk         (clk),
    .enable      (stamp_clock_enable),
    .test_enable (test_mode),
    .gclk        (stamp_clk)
  );

  assign stamp_current = {pps_block, pps_offset};
  assign stamp_next = pps_rise ? {block_count, cycle_count} : stamp_current;

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_block <= 32'd0;
      pps_offset <= 32'd0;
    end else begin
      {pps_block, pps_offset} <= stamp_next;
    end
  end

  stamp_gate_holds: assert property (@(posedge clk) disable iff (!rst_n) !stamp_clock_enable |-> stamp_next == stamp_current);

endmodule
