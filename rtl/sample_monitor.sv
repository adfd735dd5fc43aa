// ============================================================================
// sample_monitor.sv  Sample-clock loss monitor on the core clock
// ============================================================================

module sample_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic block_ready,
  output logic sample_lost_set
);

  localparam logic [13:0] LOSS_CYCLES = 14'd8192;

  logic [13:0] count;

  // Cycles since the last block-ready event
  // The count stops at 8,192 and never passes it, so its top bit alone marks
  // saturation and no compare is needed.
  assign sample_lost_set = count[13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 14'd0;
    end else if (hold || block_ready) begin
      count <= 14'd0;
    end else if (!sample_lost_set) begin
      count <= count + 14'd1;
    end
  end

  set_at_limit: assert property (@(posedge clk) disable iff (!rst_n) sample_lost_set == (count == LOSS_CYCLES));

endmodule
