// ============================================================================
// cpu_regfile.sv  Integer register file, two reads and one write
// ============================================================================

module cpu_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [4:0]  read_a_index,
  input  logic [4:0]  read_b_index,
  output logic [31:0] read_a_data,
  output logic [31:0] read_b_data,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data
);

  logic [31:0] entries [0:31];
  logic        bypass_a;
  logic        bypass_b;

  // Register 0 is a constant entry of the read multiplexers, so that the
  // read index passes no zero compare on its way.
  assign entries[0] = 32'b0;

  // Registers 1 to 31, each behind a gate of its own. The enable is the
  // write decode of the registered write-back index.
  for (genvar n = 1; n < 32; n++) begin : g_register
    logic        register_clock_enable;
    logic        register_clk;
    logic [31:0] register_next;
    logic [31:0] register_value;

    assign register_clock_enable = write_enable && (write_index == n);
    assign register_next = register_clock_enable ? write_data : register_value;

    clock_gate u_register_clock_gate (
      .clk         (clk),
      .enable      (register_clock_enable),
      .test_enable (test_mode),
      .gclk        (register_clk)
    );

    register_gate_holds: assert property (@(posedge clk) disable iff (!rst_n)
      !register_clock_enable |-> register_next == register_value);

    always_ff @(posedge register_clk) begin
      register_value <= register_next;
    end

    assign entries[n] = register_value;
  end

  // Reads see a write of the same cycle
  assign bypass_a = write_enable && (write_index != 5'd0) && (write_index == read_a_index);
  assign bypass_b = write_enable && (write_index != 5'd0) && (write_index == read_b_index);
  assign read_a_data = bypass_a ? write_data : entries[read_a_index];
  assign read_b_data = bypass_b ? write_data : entries[read_b_index];

endmodule
