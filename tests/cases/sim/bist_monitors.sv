// ============================================================================
// bist_monitors.sv  Pin monitors for the netlist BIST run
// ============================================================================

`timescale 1ns / 1ps

package bist_monitor_pkg;

  longint core_cycle   = 0;
  bit     armed        = 1'b0;
  longint start_cycle  = -1;
  longint first_enable = -1;
  longint last_disable = -1;

endpackage

// ============================================================================
// Core cycles and the MBIST start
// ============================================================================

module bist_run_monitor (
  input clk,
  input rst_n,
  input tck,
  input tms,
  input tdi,
  input trst_n
);

  localparam logic [3:0] OP_MBIST = 4'b1000;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  logic [3:0] instruction = 4'b0000;
  int         starts = 0;

  always @(posedge clk)
    bist_monitor_pkg::core_cycle <= bist_monitor_pkg::core_cycle + 1;

  // Pin activity before the first chip reset comes from the random start
  // state, so the SRAM monitors ignore it.
  always @(posedge rst_n)
    bist_monitor_pkg::armed = 1'b1;

  // TAP controller
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      if (state == SHIFT_IR)
        instruction <= {tdi, instruction[3:1]};
      case (state)
        TEST_LOGIC_RESET: state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state <= tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        SELECT_DR_SCAN:   state <= tms ? SELECT_IR_SCAN : CAPTURE_DR;
        CAPTURE_DR:       state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        state <= tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        SELECT_IR_SCAN:   state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         state <= tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR:        state <= tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        default:          state <= TEST_LOGIC_RESET;
      endcase
    end
  end

  // The instruction takes effect on the falling edge in Update-IR
  always @(negedge tck)
    if (state == UPDATE_IR && instruction == OP_MBIST) begin
      bist_monitor_pkg::start_cycle = bist_monitor_pkg::core_cycle;
      starts++;
    end

  final
    $display("BIST RUN starts %0d start %0d first_enable %0d last_disable %0d",
             starts, bist_monitor_pkg::start_cycle, bist_monitor_pkg::first_enable,
             bist_monitor_pkg::last_disable);

endmodule

// ============================================================================
// Idle edges around BIST_EN changes
// ============================================================================

// Counts clock edges with a functional or BIST access in the last edge before
// and the first edge after a change of BIST_EN. An edge in the same time step
// as the change still sees the old BIST_EN in the SRAM model, so it counts as
// the edge before.
module bist_edge_guard (
  input      bist_en,
  input      clock,
  input      busy,
  output int violations
);

  realtime change_time = -1.0;
  bit      last_busy = 1'b0;
  bit      after_pending = 1'b0;

  initial
    violations = 0;

  always @(posedge clock) begin
    if (after_pending && $realtime > change_time) begin
      if (busy)
        violations++;
      after_pending = 1'b0;
    end else if ($realtime == change_time && busy) begin
      violations++;
    end
    last_busy = busy;
  end

  always @(bist_en)
    if (bist_monitor_pkg::armed) begin
      if (last_busy)
        violations++;
      change_time = $realtime;
      after_pending = 1'b1;
    end

endmodule

// ============================================================================
// BIST traffic of one SRAM
// ============================================================================

// Keeps its own copy of every word that BIST writes and compares each BIST
// read with it, so a failure is seen at the pins whatever the TAP reports.
module sram_bist_monitor #(
  parameter int WIDTH = 32
) (
  input             bist_en,

  input             write_clock,
  input             write_men,
  input             write_wen,
  input [7:0]       write_address,
  input [WIDTH-1:0] write_data,
  input [WIDTH-1:0] write_mask,

  input             read_clock,
  input             read_men,
  input             read_wen,
  input             read_ren,
  input [7:0]       read_address,
  input [WIDTH-1:0] read_data,

  input             port_a_bist_en,
  input             port_a_clock,
  input             port_a_bist_clock,
  input             port_a_men,
  input             port_a_bist_men,
  input             port_b_bist_en,
  input             port_b_clock,
  input             port_b_bist_clock,
  input             port_b_men,
  input             port_b_bist_men
);

  logic [WIDTH-1:0] shadow [0:255];
  bit               written [0:255];
  logic [WIDTH-1:0] expected;
  bit               expected_valid;
  logic [7:0]       expected_address;
  bit               read_pending = 1'b0;
  string            name;
  int               enables = 0;
  int               writes = 0;
  int               reads = 0;
  int               errors = 0;
  longint           enable_cycle = -1;
  longint           disable_cycle = -1;
  int               guard [0:3];

  // SRAM name from the instance path (u_acc1 in ...u_core.u_acc1.u_macro...)
  initial begin
    string path;
    int    stop;
    int    start;
    path = $sformatf("%m");
    stop = 0;
    for (int index = 0; index + 8 <= path.len(); index++)
      if (path.substr(index, index + 7) == ".u_macro")
        stop = index;
    start = stop;
    while (start > 0 && path[start - 1] != ".")
      start--;
    name = path.substr(start, stop - 1);
    for (int word = 0; word < 256; word++)
      written[word] = 1'b0;
  end

  // BIST_EN window
  always @(posedge bist_en)
    if (bist_monitor_pkg::armed) begin
      enables++;
      enable_cycle = bist_monitor_pkg::core_cycle;
      if (bist_monitor_pkg::first_enable < 0)
        bist_monitor_pkg::first_enable = enable_cycle;
    end

  always @(negedge bist_en)
    if (bist_monitor_pkg::armed) begin
      disable_cycle = bist_monitor_pkg::core_cycle;
      if (disable_cycle > bist_monitor_pkg::last_disable)
        bist_monitor_pkg::last_disable = disable_cycle;
    end

  // Writes
  always @(posedge write_clock)
    if (bist_monitor_pkg::armed && bist_en && write_men && write_wen) begin
      shadow[write_address] <= (shadow[write_address] & ~write_mask) | (write_data & write_mask);
      written[write_address] <= 1'b1;
      writes++;
    end

  // Reads, checked half a cycle later when the output has settled
  always @(posedge read_clock)
    if (bist_monitor_pkg::armed && bist_en && read_men && read_ren && !read_wen) begin
      expected = shadow[read_address];
      expected_valid = written[read_address];
      expected_address = read_address;
      read_pending = 1'b1;
      reads++;
    end

  always @(negedge read_clock)
    if (read_pending) begin
      read_pending = 1'b0;
      if (!expected_valid) begin
        errors++;
        $display("BIST READ %s word %02h read before any write at cycle %0d", name,
                 expected_address, bist_monitor_pkg::core_cycle);
      end else if (read_data !== expected) begin
        errors++;
        if (errors <= 4)
          $display("BIST READ %s word %02h read %h, written %h at cycle %0d", name,
                   expected_address, read_data, expected, bist_monitor_pkg::core_cycle);
      end
    end

  // Both clocks of both ports
  bist_edge_guard u_guard_a_clock (
    .bist_en    (port_a_bist_en),
    .clock      (port_a_clock),
    .busy       (port_a_men || port_a_bist_men),
    .violations (guard[0])
  );

  bist_edge_guard u_guard_a_bist_clock (
    .bist_en    (port_a_bist_en),
    .clock      (port_a_bist_clock),
    .busy       (port_a_men || port_a_bist_men),
    .violations (guard[1])
  );

  bist_edge_guard u_guard_b_clock (
    .bist_en    (port_b_bist_en),
    .clock      (port_b_clock),
    .busy       (port_b_men || port_b_bist_men),
    .violations (guard[2])
  );

  bist_edge_guard u_guard_b_bist_clock (
    .bist_en    (port_b_bist_en),
    .clock      (port_b_bist_clock),
    .busy       (port_b_men || port_b_bist_men),
    .violations (guard[3])
  );

  final
    $display("BIST SRAM %s enables %0d from %0d to %0d writes %0d reads %0d errors %0d guard %0d",
             name, enables, enable_cycle, disable_cycle, writes, reads, errors,
             guard[0] + guard[1] + guard[2] + guard[3]);

endmodule

// ============================================================================
// Binds
// ============================================================================

bind eolienne bist_run_monitor u_bist_run_monitor (
  .clk    (clk),
  .rst_n  (rst_n),
  .tck    (tck),
  .tms    (tms),
  .tdi    (tdi),
  .trst_n (trst_n)
);

// Port A carries both kinds of access
bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_bist_monitor #(.WIDTH(64)) u_bist_monitor (
  .bist_en           (A_BIST_EN),
  .write_clock       (A_BIST_CLK),
  .write_men         (A_BIST_MEN),
  .write_wen         (A_BIST_WEN),
  .write_address     (A_BIST_ADDR),
  .write_data        (A_BIST_DIN),
  .write_mask        (A_BIST_BM),
  .read_clock        (A_BIST_CLK),
  .read_men          (A_BIST_MEN),
  .read_wen          (A_BIST_WEN),
  .read_ren          (A_BIST_REN),
  .read_address      (A_BIST_ADDR),
  .read_data         (A_DOUT),
  .port_a_bist_en    (A_BIST_EN),
  .port_a_clock      (A_CLK),
  .port_a_bist_clock (A_BIST_CLK),
  .port_a_men        (A_MEN),
  .port_a_bist_men   (A_BIST_MEN),
  .port_b_bist_en    (1'b0),
  .port_b_clock      (1'b0),
  .port_b_bist_clock (1'b0),
  .port_b_men        (1'b0),
  .port_b_bist_men   (1'b0)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_bist_monitor #(.WIDTH(32)) u_bist_monitor (
  .bist_en           (A_BIST_EN),
  .write_clock       (A_BIST_CLK),
  .write_men         (A_BIST_MEN),
  .write_wen         (A_BIST_WEN),
  .write_address     (A_BIST_ADDR),
  .write_data        (A_BIST_DIN),
  .write_mask        (A_BIST_BM),
  .read_clock        (A_BIST_CLK),
  .read_men          (A_BIST_MEN),
  .read_wen          (A_BIST_WEN),
  .read_ren          (A_BIST_REN),
  .read_address      (A_BIST_ADDR),
  .read_data         (A_DOUT),
  .port_a_bist_en    (A_BIST_EN),
  .port_a_clock      (A_CLK),
  .port_a_bist_clock (A_BIST_CLK),
  .port_a_men        (A_MEN),
  .port_a_bist_men   (A_BIST_MEN),
  .port_b_bist_en    (1'b0),
  .port_b_clock      (1'b0),
  .port_b_bist_clock (1'b0),
  .port_b_men        (1'b0),
  .port_b_bist_men   (1'b0)
);

// BIST writes through port A and reads through port B. Port A's functional
// clock is fe_clk, which keeps running through the run.
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_bist_monitor #(.WIDTH(32)) u_bist_monitor (
  .bist_en           (A_BIST_EN),
  .write_clock       (A_BIST_CLK),
  .write_men         (A_BIST_MEN),
  .write_wen         (A_BIST_WEN),
  .write_address     (A_BIST_ADDR),
  .write_data        (A_BIST_DIN),
  .write_mask        (A_BIST_BM),
  .read_clock        (B_BIST_CLK),
  .read_men          (B_BIST_MEN),
  .read_wen          (B_BIST_WEN),
  .read_ren          (B_BIST_REN),
  .read_address      (B_BIST_ADDR),
  .read_data         (B_DOUT),
  .port_a_bist_en    (A_BIST_EN),
  .port_a_clock      (A_CLK),
  .port_a_bist_clock (A_BIST_CLK),
  .port_a_men        (A_MEN),
  .port_a_bist_men   (A_BIST_MEN),
  .port_b_bist_en    (B_BIST_EN),
  .port_b_clock      (B_CLK),
  .port_b_bist_clock (B_BIST_CLK),
  .port_b_men        (B_MEN),
  .port_b_bist_men   (B_BIST_MEN)
);
