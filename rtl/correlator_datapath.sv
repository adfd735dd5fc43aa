// ============================================================================
// correlator_datapath.sv  Engine datapath from phases to tap sums
// ============================================================================

module correlator_datapath #(
  parameter int TAPS = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Ungated clock and gate enable, for the gate check only
  input  logic                  core_clk,
  input  logic                  clock_enable,

  // Stage E0 word
  input  logic                  e0_valid,
  input  logic [4:0]            e0_channel,
  input  logic                  e0_first,
  input  logic                  e0_last,
  input  logic [1:0]            e0_band,

  // Context of the next channel
  input  logic [31:0]           next_carrier_phase,
  input  logic [31:0]           next_carrier_rate,
  input  logic [31:0]           next_code_fraction,
  input  logic [31:0]           next_code_rate,
  input  logic [26:0]           next_lfsr_a,
  input  logic [26:0]           next_lfsr_b,
  input  logic [4:0]            next_overlay_count,
  input  logic [20:0]           next_chip_count,
  input  logic [14:0]           next_cm_count,
  input  logic [9:0]            next_window,
  input  logic [26:0]           next_start_a,
  input  logic [26:0]           next_start_b,
  input  logic [1:0]            next_code_type,
  input  logic [1:0]            next_l2c_slots,
  input  logic                  next_l5_q5,

  // Sample buffers, valid in stage E2
  input  logic [31:0]           buf_rdata_l1,
  input  logic [31:0]           buf_rdata_l2,
  input  logic [31:0]           buf_rdata_l5,

  // Write-back
  output logic                  wb_valid,
  output logic [4:0]            wb_channel,
  output logic [31:0]           wb_carrier_phase,
  output logic [31:0]           wb_code_fraction,
  output logic [26:0]           wb_lfsr_a,
  output logic [26:0]           wb_lfsr_b,
  output logic [4:0]            wb_overlay_count,
  output logic [20:0]           wb_chip_count,
  output logic [14:0]           wb_cm_count,
  output logic [9:0]            wb_window,

  // Block sums
  output logic                  sum_valid,
  output logic [4:0]            sum_channel,
  output logic [2*TAPS*15-1:0]  sums,

  output logic                  datapath_busy
);

  logic [6:1]       stage_valid;
  logic [5:1]       stage_first;
  logic [6:1]       stage_last;
  logic [6:1][4:0]  stage_channel;
  logic [2:1][1:0]  stage_band;
  logic             stage_capture;

  logic [1:0]                 chips_crossed;
  logic [7:0][17:0]           e1_coarse_phase;
  logic [9:0]                 e1_window;
  logic [7:0][1:0]            e2_cosine;
  logic [7:0][1:0]            e2_sine;
  logic [7:0][4:0]            e4_in_phase;
  logic [7:0][4:0]            e4_quadrature;
  logic [TAPS-1:0][7:0][1:0]  e4_chip;

  logic [6:1]       stage_valid_next;
  logic [5:1]       stage_first_next;
  logic [6:1]       stage_last_next;
  logic [6:1][4:0]  stage_channel_next;
  logic [2:1][1:0]  stage_band_next;
  logic             wb_valid_next;
  logic [4:0]       wb_channel_next;
  logic             sum_valid_next;
  logic [4:0]       sum_channel_next;

  logic [427:0]               carrier_next;
  logic [427:0]               carrier_current;
  logic [31:0]                wipeoff_next;
  logic [31:0]                wipeoff_current;
  logic [648:0]               code_next;
  logic [648:0]               code_current;
  logic [288:0]               generator_next;
  logic [288:0]               generator_current;
  logic [40*TAPS+25:0]        select_next;
  logic [40*TAPS+25:0]        select_current;
  logic [2*TAPS-1:0][20:0]    tap_next;
  logic [2*TAPS-1:0][20:0]    tap_current;

  localparam int ENGINE_BITS = 63 + $bits(carrier_next) + $bits(wipeoff_next) + $bits(code_next)
                             + $bits(generator_next) + $bits(select_next) + $bits(tap_next);

  logic [ENGINE_BITS-1:0]     engine_next;
  logic [ENGINE_BITS-1:0]     engine_current;
  logic                       word_seen;

  // Stage tags
  assign stage_valid_next = {stage_valid[5:1], e0_valid};
  assign stage_first_next = {stage_first[4:1], e0_first};
  assign stage_last_next = {stage_last[5:1], e0_last};
  assign stage_channel_next = {stage_channel[5:1], e0_channel};
  assign stage_band_next = {stage_band[1], e0_band};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_channel <= '0;
      stage_band <= '0;
    end else begin
      stage_valid <= stage_valid_next;
      stage_first <= stage_first_next;
      stage_last <= stage_last_next;
      stage_channel <= stage_channel_next;
      stage_band <= stage_band_next;
    end
  end

  // Returns to the sequencer
  assign wb_valid_next = e0_valid && e0_last;
  assign wb_channel_next = (e0_valid && e0_last) ? e0_channel : wb_channel;
  assign sum_valid_next = stage_valid[6] && stage_last[6];
  assign sum_channel_next = (stage_valid[6] && stage_last[6]) ? stage_channel[6] : sum_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_channel <= 5'd0;
      sum_valid <= 1'b0;
      sum_channel <= 5'd0;
    end else begin
      wb_valid <= wb_valid_next;
      wb_channel <= wb_channel_next;
      sum_valid <= sum_valid_next;
      sum_channel <= sum_channel_next;
    end
  end

  assign datapath_busy = e0_valid || (stage_valid != '0);
  assign stage_capture = stage_valid[5] && stage_last[5];

  // Carrier
  carrier_nco u_carrier_nco (
    .clk                (clk),
    .e0_valid           (e0_valid),
    .e0_last            (e0_last),
    .next_carrier_phase (next_carrier_phase),
    .next_carrier_rate  (next_carrier_rate),
    .e2_cosine          (e2_cosine),
    .e2_sine            (e2_sine),
    .wb_carrier_phase   (wb_carrier_phase),
    .carrier_next       (carrier_next),
    .carrier_current    (carrier_current)
  );

  carrier_wipeoff u_carrier_wipeoff (
    .clk           (clk),
    .e2_band       (stage_band[2]),
    .buf_rdata_l1  (buf_rdata_l1),
    .buf_rdata_l2  (buf_rdata_l2),
    .buf_rdata_l5  (buf_rdata_l5),
    .e2_cosine     (e2_cosine),
    .e2_sine       (e2_sine),
    .e4_in_phase   (e4_in_phase),
    .e4_quadrature   (e4_quadrature),
    .wipeoff_next    (wipeoff_next),
    .wipeoff_current (wipeoff_current)
  );

  // Code
  code_nco u_code_nco (
    .clk                (clk),
    .e0_valid           (e0_valid),
    .e0_last            (e0_last),
    .next_code_fraction (next_code_fraction),
    .next_code_rate     (next_code_rate),
    .chips_crossed      (chips_crossed),
    .e1_coarse_phase    (e1_coarse_phase),
    .wb_code_fraction   (wb_code_fraction),
    .code_next          (code_next),
    .code_current       (code_current)
  );

  code_generator u_code_generator (
    .clk                (clk),
    .e0_valid           (e0_valid),
    .e0_last            (e0_last),
    .chips_crossed      (chips_crossed),
    .next_lfsr_a        (next_lfsr_a),
    .next_lfsr_b        (next_lfsr_b),
    .next_overlay_count (next_overlay_count),
    .next_chip_count    (next_chip_count),
    .next_cm_count      (next_cm_count),
    .next_window        (next_window),
    .next_start_a       (next_start_a),
    .next_start_b       (next_start_b),
    .next_code_type     (next_code_type),
    .next_l2c_slots     (next_l2c_slots),
    .next_l5_q5         (next_l5_q5),
    .e1_window          (e1_window),
    .wb_lfsr_a          (wb_lfsr_a),
    .wb_lfsr_b          (wb_lfsr_b),
    .wb_overlay_count   (wb_overlay_count),
    .wb_chip_count      (wb_chip_count),
    .wb_cm_count        (wb_cm_count),
    .wb_window          (wb_window),
    .generator_next     (generator_next),
    .generator_current  (generator_current)
  );

  tap_select #(
    .TAPS (TAPS)
  ) u_tap_select (
    .clk             (clk),
    .e1_coarse_phase (e1_coarse_phase),
    .e1_window       (e1_window),
    .e4_chip         (e4_chip),
    .select_next     (select_next),
    .select_current  (select_current)
  );

  // Taps, sum 2t in phase and 2t+1 quadrature
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    tap_accumulator u_in_phase (
      .clk        (clk),
      .rst_n      (rst_n),
      .e4_chip    (e4_chip[t]),
      .e4_product (e4_in_phase),
      .e5_first   (stage_first[5]),
      .e5_capture (stage_capture),
      .sum           (sums[30*t+14 -: 15]),
      .tap_next    (tap_next[2*t]),
      .tap_current (tap_current[2*t])
    );

    tap_accumulator u_quadrature (
      .clk        (clk),
      .rst_n      (rst_n),
      .e4_chip    (e4_chip[t]),
      .e4_product (e4_quadrature),
      .e5_first   (stage_first[5]),
      .e5_capture (stage_capture),
      .sum           (sums[30*t+29 -: 15]),
      .tap_next    (tap_next[2*t+1]),
      .tap_current (tap_current[2*t+1])
    );
  end

  // Engine gate check
  // The datapath has no reset and the next-context rows are unset until the
  // first prefetch, so the registers hold power-up values until the first
  // channel and the check starts with its first word. The sample words, tap
  // pair sums, totals and block registers are left out, because the read
  // capture row follows BIST reads while the engine is idle and the block
  // registers add every cycle. A first word clears them before it is used.
  assign engine_current = {stage_valid, stage_first, stage_last, stage_channel, stage_band,
                           wb_valid, wb_channel, sum_valid, sum_channel,
                           carrier_current, wipeoff_current, code_current, generator_current,
                           select_current, tap_current};
  assign engine_next = {stage_valid_next, stage_first_next, stage_last_next, stage_channel_next,
                        stage_band_next, wb_valid_next, wb_channel_next, sum_valid_next,
                        sum_channel_next, carrier_next, wipeoff_next, code_next, generator_next,
                        select_next, tap_next};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_seen <= 1'b0;
    end else if (e0_valid) begin
      word_seen <= 1'b1;
    end
  end

  engine_gate_holds: assert property (@(posedge core_clk) disable iff (!rst_n)
    word_seen && !clock_enable |-> engine_next == engine_current);

endmodule
