// ============================================================================
// mbist_collar.sv  BIST pin driver and read compare for one SRAM
// ============================================================================

module mbist_collar #(
  parameter int WIDTH    = 32,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             active,
  input  logic             select,
  input  logic             cmd_men,
  input  logic             cmd_wen,
  input  logic             cmd_ren,
  input  logic [7:0]       cmd_addr,
  input  logic             cmd_data,
  output logic             mismatch,

  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [7:0]       bist_addr,
  output logic [WIDTH-1:0] bist_din,
  output logic [WIDTH-1:0] bist_bm,
  output logic             bist_rd_men,
  output logic             bist_rd_ren,
  output logic [7:0]       bist_rd_addr,

  input  logic [WIDTH-1:0] rdata_q
);

  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic [1:0] read_pipe;
  logic [1:0] expect_pipe;
  logic       read_issued;
  logic       word_ones;
  logic       word_zeros;
  logic       mismatch_next;

  logic        collar_clk;
  logic        collar_clock_enable;
  logic [17:0] collar_current;
  logic [17:0] collar_next;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // Each collar has a gate of its own beside its SRAM. The address and data
  // registers follow the command bus whether or not this SRAM is selected,
  // so the gate follows the controller's busy level. Every register here
  // settles within four cycles of the last March command, and busy stays
  // high for at least sixteen quiet cycles after it. Reset opens the gate
  // too, because a simulation that starts in reset applies the reset only
  // at a clock edge.
  assign collar_clock_enable = !rst_n || active;

  clock_gate u_collar_clock_gate (
    .clk         (clk),
    .enable      (collar_clock_enable),
    .test_enable (test_mode),
    .gclk        (collar_clk)
  );

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // The address and data registers are reset, so that a gate held closed
  // after reset leaves no unknown value on the SRAM pins.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      men_q   <= 1'b0;
      wen_q   <= 1'b0;
      ren_q   <= 1'b0;
      addr_q  <= 8'd0;
      data_q  <= 1'b0;
    end else begin
      bist_en <= select;
      men_q   <= select && cmd_men;
      wen_q   <= select && cmd_wen;
      ren_q   <= select && cmd_ren;
      addr_q  <= cmd_addr;
      data_q  <= cmd_data;
    end
  end

  assign bist_din = {WIDTH{data_q}};
  assign bist_bm  = {WIDTH{1'b1}};

  // Port split
  // On the two-port buffers writes go through port A and reads through
  // port B, so each port sees only its own kind of access.
  if (TWO_PORT) begin : g_two_port
    assign bist_men     = men_q && wen_q;
    assign bist_wen     = wen_q;
    assign bist_ren     = 1'b0;
    assign bist_addr    = addr_q;
    assign bist_rd_men  = men_q && ren_q;
    assign bist_rd_ren  = ren_q;
    assign bist_rd_addr = addr_q;
  end else begin : g_one_port
    assign bist_men     = men_q;
    assign bist_wen     = wen_q;
    assign bist_ren     = ren_q;
    assign bist_addr    = addr_q;
    assign bist_rd_men  = 1'b0;
    assign bist_rd_ren  = 1'b0;
    assign bist_rd_addr = 8'd0;
  end

  // ==========================================================================
  // Read compare
  // ==========================================================================

  assign read_issued = men_q && ren_q;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe   <= 2'b00;
      expect_pipe <= 2'b00;
    end else begin
      read_pipe   <= {read_pipe[0], read_issued};
      expect_pipe <= {expect_pipe[0], data_q};
    end
  end

  // Stage 0 is taken at the macro edge and stage 1 with the capture row, so
  // stage 1 lines up with rdata_q.
  // The word is reduced before the expected bit is applied. The expected bit
  // is shared by every collar and would otherwise fan out to each data bit.
  assign word_ones  = &rdata_q;
  assign word_zeros = ~|rdata_q;

  assign mismatch_next = read_pipe[1] && (expect_pipe[1] ? !word_ones : !word_zeros);

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= mismatch_next;
    end
  end

  assign collar_current = {bist_en, men_q, wen_q, ren_q, addr_q, data_q, read_pipe, expect_pipe, mismatch};
  assign collar_next = {select, select && cmd_men, select && cmd_wen, select && cmd_ren, cmd_addr, cmd_data,
                        read_pipe[0], read_issued, expect_pipe[0], data_q, mismatch_next};

  collar_gate_holds: assert property (@(posedge clk) disable iff (!rst_n) !collar_clock_enable |-> collar_next == collar_current);

endmodule
