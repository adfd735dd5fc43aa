// ============================================================================
// eolienne_core.sv  Core of Eolienne-BB, units and SRAMs
// ============================================================================

module eolienne_core #(
  parameter int TAPS = 7
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fe_clk,
  input  logic [1:0] fe_l1_i,
  input  logic [1:0] fe_l1_q,
  input  logic [1:0] fe_l2_i,
  input  logic [1:0] fe_l2_q,
  input  logic [1:0] fe_l5_i,
  input  logic [1:0] fe_l5_q,

  input  logic       spi_cs_n,
  input  logic       spi_sclk,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_en,
  input  logic       pps_in,
  output logic       irq,

  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,
  output logic       tdo_en,

  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  localparam int SRAMS = 12;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_rst_n;
  logic sample_clk;
  logic sample_rst_raw_n;
  logic sample_rst_n;
  logic sequencer_sample_rst_n;
  logic engine_clk;
  logic engine_clock_enable;
  logic engine_busy;
  logic datapath_busy;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Sample flops shift on the core clock in test mode
  clock_mux u_sample_clock_mux (
    .clk0    (fe_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (sample_clk)
  );

  assign sample_rst_raw_n = rst_n && (sequencer_sample_rst_n || test_mode);

  reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_n     (sample_rst_raw_n),
    .test_mode (test_mode),
    .rst_n_out (sample_rst_n)
  );

  // Engine gate, checked inside the datapath
  assign engine_clock_enable = engine_busy || datapath_busy;

  clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (engine_clock_enable),
    .test_enable (test_mode),
    .gclk        (engine_clk)
  );

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  // ==========================================================================
  // Memory BIST signals
  // ==========================================================================

  logic             bist_hold;
  logic             bist_memory_hold;
  logic             bist_sample_hold;
  logic             bist_sample_hold_ack;
  logic             context_hold_ack;
  logic             bank_hold_ack;
  logic             cpu_hold_ack;
  logic [SRAMS-1:0] bist_select;
  logic             bist_cmd_men;
  logic             bist_cmd_wen;
  logic             bist_cmd_ren;
  logic [7:0]       bist_cmd_addr;
  logic             bist_cmd_data;
  logic [SRAMS-1:0] bist_mismatch;
  logic             bist_active;
  logic             bist_done;
  logic             bist_fail;
  logic [3:0]       bist_fail_index;
  logic             bist_busy;
  logic             mbist_start;

  logic [SRAMS-1:0] sram_bist_en;
  logic [SRAMS-1:0] sram_bist_men;
  logic [SRAMS-1:0] sram_bist_wen;
  logic [SRAMS-1:0] sram_bist_ren;
  logic [7:0]       sram_bist_addr [SRAMS];
  logic [63:0]      sram_bist_din  [SRAMS];
  logic [63:0]      sram_bist_bm   [SRAMS];
  logic [SRAMS-1:0] sram_bist_rd_men;
  logic [SRAMS-1:0] sram_bist_rd_ren;
  logic [7:0]       sram_bist_rd_addr [SRAMS];
  logic [63:0]      sram_rdata [SRAMS];

  // ==========================================================================
  // Sample capture and buffers
  // ==========================================================================

  logic [1:0]  band_i [3];
  logic [1:0]  band_q [3];
  logic [2:0]  half_toggle;
  logic [2:0]  sample_running;
  logic        capture_men [3];
  logic        capture_wen [3];
  logic [7:0]  capture_addr [3];
  logic [31:0] capture_din [3];
  logic [7:0]  buf_rd_addr;
  logic [2:0]  buf_rd_en;
  logic [31:0] buf_rdata [3];

  assign band_i[0] = fe_l1_i;
  assign band_q[0] = fe_l1_q;
  assign band_i[1] = fe_l2_i;
  assign band_q[1] = fe_l2_q;
  assign band_i[2] = fe_l5_i;
  assign band_q[2] = fe_l5_q;

  for (genvar band = 0; band < 3; band++) begin : g_capture
    sample_capture u_capture (
      .clk         (sample_clk),
      .rst_n       (sample_rst_n),
      .sample_i    (band_i[band]),
      .sample_q    (band_q[band]),
      .wr_men      (capture_men[band]),
      .wr_wen      (capture_wen[band]),
      .wr_addr     (capture_addr[band]),
      .wr_din      (capture_din[band]),
      .half_toggle (half_toggle[band]),
      .running     (sample_running[band])
    );
  end

  sample_buffer u_sb_l1 (
    .wr_clk       (sample_clk),
    .wr_men       (capture_men[0]),
    .wr_wen       (capture_wen[0]),
    .wr_addr      (capture_addr[0]),
    .wr_din       (capture_din[0]),
    .clk          (clk),
    .rd_men       (buf_rd_en[0]),
    .rd_ren       (buf_rd_en[0]),
    .rd_addr      (buf_rd_addr),
    .rdata_q      (buf_rdata[0]),
    .bist_en      (sram_bist_en[0]),
    .bist_wr_men  (sram_bist_men[0]),
    .bist_wr_wen  (sram_bist_wen[0]),
    .bist_wr_addr (sram_bist_addr[0]),
    .bist_wr_din  (sram_bist_din[0][31:0]),
    .bist_wr_bm   (sram_bist_bm[0][31:0]),
    .bist_rd_men  (sram_bist_rd_men[0]),
    .bist_rd_ren  (sram_bist_rd_ren[0]),
    .bist_rd_addr (sram_bist_rd_addr[0])
  );

  sample_buffer u_sb_l2 (
    .wr_clk       (sample_clk),
    .wr_men       (capture_men[1]),
    .wr_wen       (capture_wen[1]),
    .wr_addr      (capture_addr[1]),
    .wr_din       (capture_din[1]),
    .clk          (clk),
    .rd_men       (buf_rd_en[1]),
    .rd_ren       (buf_rd_en[1]),
    .rd_addr      (buf_rd_addr),
    .rdata_q      (buf_rdata[1]),
    .bist_en      (sram_bist_en[1]),
    .bist_wr_men  (sram_bist_men[1]),
    .bist_wr_wen  (sram_bist_wen[1]),
    .bist_wr_addr (sram_bist_addr[1]),
    .bist_wr_din  (sram_bist_din[1][31:0]),
    .bist_wr_bm   (sram_bist_bm[1][31:0]),
    .bist_rd_men  (sram_bist_rd_men[1]),
    .bist_rd_ren  (sram_bist_rd_ren[1]),
    .bist_rd_addr (sram_bist_rd_addr[1])
  );

  sample_buffer u_sb_l5 (
    .wr_clk       (sample_clk),
    .wr_men       (capture_men[2]),
    .wr_wen       (capture_wen[2]),
    .wr_addr      (capture_addr[2]),
    .wr_din       (capture_din[2]),
    .clk          (clk),
    .rd_men       (buf_rd_en[2]),
    .rd_ren       (buf_rd_en[2]),
    .rd_addr      (buf_rd_addr),
    .rdata_q      (buf_rdata[2]),
    .bist_en      (sram_bist_en[2]),
    .bist_wr_men  (sram_bist_men[2]),
    .bist_wr_wen  (sram_bist_wen[2]),
    .bist_wr_addr (sram_bist_addr[2]),
    .bist_wr_din  (sram_bist_din[2][31:0]),
    .bist_wr_bm   (sram_bist_bm[2][31:0]),
    .bist_rd_men  (sram_bist_rd_men[2]),
    .bist_rd_ren  (sram_bist_rd_ren[2]),
    .bist_rd_addr (sram_bist_rd_addr[2])
  );

  assign sram_rdata[0] = {32'd0, buf_rdata[0]};
  assign sram_rdata[1] = {32'd0, buf_rdata[1]};
  assign sram_rdata[2] = {32'd0, buf_rdata[2]};

  // ==========================================================================
  // Channel sequencer and datapath
  // ==========================================================================

  logic        engine_run;
  logic        sample_reset_req;
  logic        sample_in_reset;
  logic [23:0] channel_enable;
  logic [23:0] channel_idle;
  logic        block_ready;
  logic        block_start;
  logic        block_step;
  logic [31:0] block_count;
  logic        block_overrun_set;
  logic [15:0] last_block_cycles;
  logic [7:0]  max_switch_cycles;
  logic        max_switch_clear;

  logic        eng_req;
  logic        eng_we;
  logic [7:0]  eng_addr;
  logic [63:0] eng_wdata;
  logic [63:0] eng_wmask;
  logic        eng_grant;
  logic [63:0] eng_rdata;
  logic        eng_rvalid;

  logic        e0_valid;
  logic [4:0]  e0_channel;
  logic        e0_first;
  logic        e0_last;
  logic [1:0]  e0_band;

  logic [31:0] next_carrier_phase;
  logic [31:0] next_carrier_rate;
  logic [31:0] next_code_fraction;
  logic [31:0] next_code_rate;
  logic [26:0] next_lfsr_a;
  logic [26:0] next_lfsr_b;
  logic [4:0]  next_overlay_count;
  logic [20:0] next_chip_count;
  logic [14:0] next_cm_count;
  logic [9:0]  next_window;
  logic [26:0] next_start_a;
  logic [26:0] next_start_b;
  logic [1:0]  next_band;
  logic [1:0]  next_code_type;
  logic [1:0]  next_l2c_slots;
  logic        next_l5_q5;

  logic        wb_valid;
  logic [4:0]  wb_channel;
  logic [31:0] wb_carrier_phase;
  logic [31:0] wb_code_fraction;
  logic [26:0] wb_lfsr_a;
  logic [26:0] wb_lfsr_b;
  logic [4:0]  wb_overlay_count;
  logic [20:0] wb_chip_count;
  logic [14:0] wb_cm_count;
  logic [9:0]  wb_window;

  logic                 sum_valid;
  logic [4:0]           sum_channel;
  logic [2*TAPS*15-1:0] sums;

  channel_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .half_toggle        (half_toggle),
    .sample_running     (sample_running),
    .sample_rst_n       (sequencer_sample_rst_n),
    .sample_in_reset    (sample_in_reset),
    .engine_run         (engine_run),
    .sample_reset_req   (sample_reset_req),
    .channel_enable     (channel_enable),
    .channel_idle       (channel_idle),
    .engine_busy        (engine_busy),
    .block_ready        (block_ready),
    .block_start        (block_start),
    .block_step         (block_step),
    .block_count        (block_count),
    .block_overrun_set  (block_overrun_set),
    .last_block_cycles  (last_block_cycles),
    .max_switch_cycles  (max_switch_cycles),
    .max_switch_clear   (max_switch_clear),
    .sample_hold        (bist_sample_hold),
    .sample_hold_ack    (bist_sample_hold_ack),
    .eng_req            (eng_req),
    .eng_we             (eng_we),
    .eng_addr           (eng_addr),
    .eng_wdata          (eng_wdata),
    .eng_wmask          (eng_wmask),
    .eng_grant          (eng_grant),
    .eng_rdata          (eng_rdata),
    .eng_rvalid         (eng_rvalid),
    .e0_valid           (e0_valid),
    .e0_channel         (e0_channel),
    .e0_first           (e0_first),
    .e0_last            (e0_last),
    .e0_band            (e0_band),
    .buf_rd_addr        (buf_rd_addr),
    .buf_rd_en          (buf_rd_en),
    .next_carrier_phase (next_carrier_phase),
    .next_carrier_rate  (next_carrier_rate),
    .next_code_fraction (next_code_fraction),
    .next_code_rate     (next_code_rate),
    .next_lfsr_a        (next_lfsr_a),
    .next_lfsr_b        (next_lfsr_b),
    .next_overlay_count (next_overlay_count),
    .next_chip_count    (next_chip_count),
    .next_cm_count      (next_cm_count),
    .next_window        (next_window),
    .next_start_a       (next_start_a),
    .next_start_b       (next_start_b),
    .next_band          (next_band),
    .next_code_type     (next_code_type),
    .next_l2c_slots     (next_l2c_slots),
    .next_l5_q5         (next_l5_q5),
    .wb_valid           (wb_valid),
    .wb_channel         (wb_channel),
    .wb_carrier_phase   (wb_carrier_phase),
    .wb_code_fraction   (wb_code_fraction),
    .wb_lfsr_a          (wb_lfsr_a),
    .wb_lfsr_b          (wb_lfsr_b),
    .wb_overlay_count   (wb_overlay_count),
    .wb_chip_count      (wb_chip_count),
    .wb_cm_count        (wb_cm_count),
    .wb_window          (wb_window),
    .sum_valid          (sum_valid),
    .datapath_busy      (datapath_busy)
  );

  correlator_datapath #(
    .TAPS (TAPS)
  ) u_datapath (
    .clk                (engine_clk),
    .rst_n              (core_rst_n),
    .core_clk           (clk),
    .clock_enable       (engine_clock_enable),
    .e0_valid           (e0_valid),
    .e0_channel         (e0_channel),
    .e0_first           (e0_first),
    .e0_last            (e0_last),
    .e0_band            (e0_band),
    .next_carrier_phase (next_carrier_phase),
    .next_carrier_rate  (next_carrier_rate),
    .next_code_fraction (next_code_fraction),
    .next_code_rate     (next_code_rate),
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
    .buf_rdata_l1       (buf_rdata[0]),
    .buf_rdata_l2       (buf_rdata[1]),
    .buf_rdata_l5       (buf_rdata[2]),
    .wb_valid           (wb_valid),
    .wb_channel         (wb_channel),
    .wb_carrier_phase   (wb_carrier_phase),
    .wb_code_fraction   (wb_code_fraction),
    .wb_lfsr_a          (wb_lfsr_a),
    .wb_lfsr_b          (wb_lfsr_b),
    .wb_overlay_count   (wb_overlay_count),
    .wb_chip_count      (wb_chip_count),
    .wb_cm_count        (wb_cm_count),
    .wb_window          (wb_window),
    .sum_valid          (sum_valid),
    .sum_channel        (sum_channel),
    .sums               (sums),
    .datapath_busy      (datapath_busy)
  );

  // ==========================================================================
  // Context store
  // ==========================================================================

  logic        ctx_sys_req;
  logic        ctx_sys_we;
  logic [8:0]  ctx_sys_addr;
  logic [31:0] ctx_sys_wdata;
  logic        ctx_sys_ack;
  logic [31:0] ctx_sys_rdata;
  logic        ctx_error_set;
  logic        ctx_men;
  logic        ctx_wen;
  logic        ctx_ren;
  logic [7:0]  ctx_addr;
  logic [63:0] ctx_din;
  logic [63:0] ctx_bm;

  context_arbiter u_context (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .eng_req        (eng_req),
    .eng_we         (eng_we),
    .eng_addr       (eng_addr),
    .eng_wdata      (eng_wdata),
    .eng_wmask      (eng_wmask),
    .eng_grant      (eng_grant),
    .eng_rdata      (eng_rdata),
    .eng_rvalid     (eng_rvalid),
    .sys_req        (ctx_sys_req),
    .sys_we         (ctx_sys_we),
    .sys_addr       (ctx_sys_addr),
    .sys_wdata      (ctx_sys_wdata),
    .sys_ack        (ctx_sys_ack),
    .sys_rdata      (ctx_sys_rdata),
    .channel_enable (channel_enable),
    .channel_idle   (channel_idle),
    .ctx_error_set  (ctx_error_set),
    .hold           (bist_memory_hold),
    .hold_ack       (context_hold_ack),
    .ctx_men        (ctx_men),
    .ctx_wen        (ctx_wen),
    .ctx_ren        (ctx_ren),
    .ctx_addr       (ctx_addr),
    .ctx_din        (ctx_din),
    .ctx_bm         (ctx_bm),
    .ctx_rdata_q    (sram_rdata[3])
  );

  sram_1p_256x64 u_ctx (
    .clk       (clk),
    .men       (ctx_men),
    .wen       (ctx_wen),
    .ren       (ctx_ren),
    .addr      (ctx_addr),
    .din       (ctx_din),
    .bm        (ctx_bm),
    .rdata_q   (sram_rdata[3]),
    .bist_en   (sram_bist_en[3]),
    .bist_men  (sram_bist_men[3]),
    .bist_wen  (sram_bist_wen[3]),
    .bist_ren  (sram_bist_ren[3]),
    .bist_addr (sram_bist_addr[3]),
    .bist_din  (sram_bist_din[3]),
    .bist_bm   (sram_bist_bm[3])
  );

  // ==========================================================================
  // Dump writer and accumulation banks
  // ==========================================================================

  logic        dmp_req;
  logic        dmp_we;
  logic [7:0]  dmp_addr;
  logic [63:0] dmp_wdata;
  logic        dmp_grant;
  logic [63:0] dmp_rdata;
  logic        dmp_rvalid;
  logic        dump_idle;
  logic        swap;
  logic [31:0] integration_count;
  logic [7:0]  blocks_per_integration;
  logic        bank_rd_req;
  logic [8:0]  bank_rd_addr;
  logic        bank_rd_ack;
  logic [31:0] bank_rd_rdata;
  logic        acc_men [2];
  logic        acc_wen [2];
  logic        acc_ren [2];
  logic [7:0]  acc_addr [2];
  logic [63:0] acc_din [2];

  dump_writer #(
    .TAPS (TAPS)
  ) u_dump (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .sum_valid   (sum_valid),
    .sum_channel (sum_channel),
    .sums        (sums),
    .swap        (swap),
    .dmp_req     (dmp_req),
    .dmp_we      (dmp_we),
    .dmp_addr    (dmp_addr),
    .dmp_wdata   (dmp_wdata),
    .dmp_grant   (dmp_grant),
    .dmp_rdata   (dmp_rdata),
    .dmp_rvalid  (dmp_rvalid),
    .dump_idle   (dump_idle)
  );

  bank_control u_bank (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .dmp_req                (dmp_req),
    .dmp_we                 (dmp_we),
    .dmp_addr               (dmp_addr),
    .dmp_wdata              (dmp_wdata),
    .dmp_grant              (dmp_grant),
    .dmp_rdata              (dmp_rdata),
    .dmp_rvalid             (dmp_rvalid),
    .rd_req                 (bank_rd_req),
    .rd_addr                (bank_rd_addr),
    .rd_ack                 (bank_rd_ack),
    .rd_rdata               (bank_rd_rdata),
    .block_start            (block_start),
    .dump_idle              (dump_idle),
    .blocks_per_integration (blocks_per_integration),
    .swap                   (swap),
    .integration_count      (integration_count),
    .hold                   (bist_memory_hold),
    .hold_ack               (bank_hold_ack),
    .acc0_men               (acc_men[0]),
    .acc0_wen               (acc_wen[0]),
    .acc0_ren               (acc_ren[0]),
    .acc0_addr              (acc_addr[0]),
    .acc0_din               (acc_din[0]),
    .acc0_rdata_q           (sram_rdata[4]),
    .acc1_men               (acc_men[1]),
    .acc1_wen               (acc_wen[1]),
    .acc1_ren               (acc_ren[1]),
    .acc1_addr              (acc_addr[1]),
    .acc1_din               (acc_din[1]),
    .acc1_rdata_q           (sram_rdata[5])
  );

  sram_1p_256x64 u_acc0 (
    .clk       (clk),
    .men       (acc_men[0]),
    .wen       (acc_wen[0]),
    .ren       (acc_ren[0]),
    .addr      (acc_addr[0]),
    .din       (acc_din[0]),
    .bm        ({64{1'b1}}),
    .rdata_q   (sram_rdata[4]),
    .bist_en   (sram_bist_en[4]),
    .bist_men  (sram_bist_men[4]),
    .bist_wen  (sram_bist_wen[4]),
    .bist_ren  (sram_bist_ren[4]),
    .bist_addr (sram_bist_addr[4]),
    .bist_din  (sram_bist_din[4]),
    .bist_bm   (sram_bist_bm[4])
  );

  sram_1p_256x64 u_acc1 (
    .clk       (clk),
    .men       (acc_men[1]),
    .wen       (acc_wen[1]),
    .ren       (acc_ren[1]),
    .addr      (acc_addr[1]),
    .din       (acc_din[1]),
    .bm        ({64{1'b1}}),
    .rdata_q   (sram_rdata[5]),
    .bist_en   (sram_bist_en[5]),
    .bist_men  (sram_bist_men[5]),
    .bist_wen  (sram_bist_wen[5]),
    .bist_ren  (sram_bist_ren[5]),
    .bist_addr (sram_bist_addr[5]),
    .bist_din  (sram_bist_din[5]),
    .bist_bm   (sram_bist_bm[5])
  );

  // ==========================================================================
  // Loop processor and its memories
  // ==========================================================================

  logic         cpu_reset;
  logic         irq_external;
  logic [3:0]   imem_men;
  logic         imem_wen;
  logic         imem_ren;
  logic [7:0]   imem_addr;
  logic [31:0]  imem_din;
  logic [1:0]   dmem_men;
  logic         dmem_wen;
  logic         dmem_ren;
  logic [7:0]   dmem_addr;
  logic [31:0]  dmem_din;
  logic [31:0]  dmem_bm;
  logic         hmem_req;
  logic         hmem_we;
  logic [10:0]  hmem_addr;
  logic [31:0]  hmem_wdata;
  logic         hmem_ack;
  logic [31:0]  hmem_rdata;
  logic         sys_req;
  logic         sys_we;
  logic [31:0]  sys_addr;
  logic [31:0]  sys_wdata;
  logic         sys_ack;
  logic [31:0]  sys_rdata;

  loop_cpu u_cpu (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .cpu_reset    (cpu_reset),
    .imem_men     (imem_men),
    .imem_wen     (imem_wen),
    .imem_ren     (imem_ren),
    .imem_addr    (imem_addr),
    .imem_din     (imem_din),
    .imem_rdata   ({sram_rdata[9][31:0], sram_rdata[8][31:0], sram_rdata[7][31:0], sram_rdata[6][31:0]}),
    .dmem_men     (dmem_men),
    .dmem_wen     (dmem_wen),
    .dmem_ren     (dmem_ren),
    .dmem_addr    (dmem_addr),
    .dmem_din     (dmem_din),
    .dmem_bm      (dmem_bm),
    .dmem_rdata   ({sram_rdata[11][31:0], sram_rdata[10][31:0]}),
    .hmem_req     (hmem_req),
    .hmem_we      (hmem_we),
    .hmem_addr    (hmem_addr),
    .hmem_wdata   (hmem_wdata),
    .hmem_ack     (hmem_ack),
    .hmem_rdata   (hmem_rdata),
    .sys_req      (sys_req),
    .sys_we       (sys_we),
    .sys_addr     (sys_addr),
    .sys_wdata    (sys_wdata),
    .sys_ack      (sys_ack),
    .sys_rdata    (sys_rdata),
    .irq_external (irq_external),
    .hold         (bist_hold),
    .hold_ack     (cpu_hold_ack)
  );

  sram_1p_256x32 u_imem0 (
    .clk       (clk),
    .men       (imem_men[0]),
    .wen       (imem_wen),
    .ren       (imem_ren),
    .addr      (imem_addr),
    .din       (imem_din),
    .bm        ({32{1'b1}}),
    .rdata_q   (sram_rdata[6][31:0]),
    .bist_en   (sram_bist_en[6]),
    .bist_men  (sram_bist_men[6]),
    .bist_wen  (sram_bist_wen[6]),
    .bist_ren  (sram_bist_ren[6]),
    .bist_addr (sram_bist_addr[6]),
    .bist_din  (sram_bist_din[6][31:0]),
    .bist_bm   (sram_bist_bm[6][31:0])
  );

  sram_1p_256x32 u_imem1 (
    .clk       (clk),
    .men       (imem_men[1]),
    .wen       (imem_wen),
    .ren       (imem_ren),
    .addr      (imem_addr),
    .din       (imem_din),
    .bm        ({32{1'b1}}),
    .rdata_q   (sram_rdata[7][31:0]),
    .bist_en   (sram_bist_en[7]),
    .bist_men  (sram_bist_men[7]),
    .bist_wen  (sram_bist_wen[7]),
    .bist_ren  (sram_bist_ren[7]),
    .bist_addr (sram_bist_addr[7]),
    .bist_din  (sram_bist_din[7][31:0]),
    .bist_bm   (sram_bist_bm[7][31:0])
  );

  sram_1p_256x32 u_imem2 (
    .clk       (clk),
    .men       (imem_men[2]),
    .wen       (imem_wen),
    .ren       (imem_ren),
    .addr      (imem_addr),
    .din       (imem_din),
    .bm        ({32{1'b1}}),
    .rdata_q   (sram_rdata[8][31:0]),
    .bist_en   (sram_bist_en[8]),
    .bist_men  (sram_bist_men[8]),
    .bist_wen  (sram_bist_wen[8]),
    .bist_ren  (sram_bist_ren[8]),
    .bist_addr (sram_bist_addr[8]),
    .bist_din  (sram_bist_din[8][31:0]),
    .bist_bm   (sram_bist_bm[8][31:0])
  );

  sram_1p_256x32 u_imem3 (
    .clk       (clk),
    .men       (imem_men[3]),
    .wen       (imem_wen),
    .ren       (imem_ren),
    .addr      (imem_addr),
    .din       (imem_din),
    .bm        ({32{1'b1}}),
    .rdata_q   (sram_rdata[9][31:0]),
    .bist_en   (sram_bist_en[9]),
    .bist_men  (sram_bist_men[9]),
    .bist_wen  (sram_bist_wen[9]),
    .bist_ren  (sram_bist_ren[9]),
    .bist_addr (sram_bist_addr[9]),
    .bist_din  (sram_bist_din[9][31:0]),
    .bist_bm   (sram_bist_bm[9][31:0])
  );

  sram_1p_256x32 u_dmem0 (
    .clk       (clk),
    .men       (dmem_men[0]),
    .wen       (dmem_wen),
    .ren       (dmem_ren),
    .addr      (dmem_addr),
    .din       (dmem_din),
    .bm        (dmem_bm),
    .rdata_q   (sram_rdata[10][31:0]),
    .bist_en   (sram_bist_en[10]),
    .bist_men  (sram_bist_men[10]),
    .bist_wen  (sram_bist_wen[10]),
    .bist_ren  (sram_bist_ren[10]),
    .bist_addr (sram_bist_addr[10]),
    .bist_din  (sram_bist_din[10][31:0]),
    .bist_bm   (sram_bist_bm[10][31:0])
  );

  sram_1p_256x32 u_dmem1 (
    .clk       (clk),
    .men       (dmem_men[1]),
    .wen       (dmem_wen),
    .ren       (dmem_ren),
    .addr      (dmem_addr),
    .din       (dmem_din),
    .bm        (dmem_bm),
    .rdata_q   (sram_rdata[11][31:0]),
    .bist_en   (sram_bist_en[11]),
    .bist_men  (sram_bist_men[11]),
    .bist_wen  (sram_bist_wen[11]),
    .bist_ren  (sram_bist_ren[11]),
    .bist_addr (sram_bist_addr[11]),
    .bist_din  (sram_bist_din[11][31:0]),
    .bist_bm   (sram_bist_bm[11][31:0])
  );

  for (genvar index = 6; index < SRAMS; index++) begin : g_narrow_rdata
    assign sram_rdata[index][63:32] = 32'd0;
  end

  // ==========================================================================
  // Host interface and 1PPS
  // ==========================================================================

  logic        host_req;
  logic        host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic [31:0] pps_block;
  logic [31:0] pps_offset;
  logic        pps_pulse;
  logic        monitor_hold;
  logic        sample_lost_set;

  host_spi u_spi (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .spi_cs_n   (spi_cs_n),
    .spi_sclk   (spi_sclk),
    .spi_mosi   (spi_mosi),
    .miso       (spi_miso),
    .miso_en    (spi_miso_en),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata)
  );

  host_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .sys_req                (sys_req),
    .sys_we                 (sys_we),
    .sys_addr               (sys_addr),
    .sys_wdata              (sys_wdata),
    .sys_ack                (sys_ack),
    .sys_rdata              (sys_rdata),
    .host_req               (host_req),
    .host_we                (host_we),
    .host_addr              (host_addr),
    .host_wdata             (host_wdata),
    .host_ack               (host_ack),
    .host_rdata             (host_rdata),
    .ctx_req                (ctx_sys_req),
    .ctx_we                 (ctx_sys_we),
    .ctx_addr               (ctx_sys_addr),
    .ctx_wdata              (ctx_sys_wdata),
    .ctx_ack                (ctx_sys_ack),
    .ctx_rdata              (ctx_sys_rdata),
    .bank_req               (bank_rd_req),
    .bank_addr              (bank_rd_addr),
    .bank_ack               (bank_rd_ack),
    .bank_rdata             (bank_rd_rdata),
    .hmem_req               (hmem_req),
    .hmem_we                (hmem_we),
    .hmem_addr              (hmem_addr),
    .hmem_wdata             (hmem_wdata),
    .hmem_ack               (hmem_ack),
    .hmem_rdata             (hmem_rdata),
    .sample_in_reset        (sample_in_reset),
    .engine_busy            (engine_busy),
    .bist_active            (bist_active),
    .channel_idle           (channel_idle),
    .integration_count      (integration_count),
    .block_count            (block_count),
    .pps_block              (pps_block),
    .pps_offset             (pps_offset),
    .last_block_cycles      (last_block_cycles),
    .max_switch_cycles      (max_switch_cycles),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .bist_fail_index        (bist_fail_index),
    .bist_busy              (bist_busy),
    .swap                   (swap),
    .pps_pulse              (pps_pulse),
    .ctx_error_set          (ctx_error_set),
    .block_overrun_set      (block_overrun_set),
    .sample_lost_set        (sample_lost_set),
    .engine_run             (engine_run),
    .sample_reset_req       (sample_reset_req),
    .cpu_reset              (cpu_reset),
    .channel_enable         (channel_enable),
    .blocks_per_integration (blocks_per_integration),
    .max_switch_clear       (max_switch_clear),
    .irq                    (irq),
    .irq_external           (irq_external)
  );

  pps_capture u_pps (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .pps_in      (pps_in),
    .block_step  (block_step),
    .block_count (block_count),
    .pps_block   (pps_block),
    .pps_offset  (pps_offset),
    .pps_pulse   (pps_pulse)
  );

  // The monitor is held only by the core's own requests. STATUS[0] would
  // hold it for good when a dead front end never acknowledges a release.
  assign monitor_hold = sample_reset_req || bist_sample_hold;

  sample_monitor u_monitor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (monitor_hold),
    .block_ready     (block_ready),
    .sample_lost_set (sample_lost_set)
  );

  // ==========================================================================
  // TAP and memory BIST
  // ==========================================================================

  jtag_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .mbist_start     (mbist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_index (bist_fail_index),
    .bist_busy       (bist_busy)
  );

  mbist_controller u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .start_level     (mbist_start),
    .hold            (bist_hold),
    .memory_hold     (bist_memory_hold),
    .hold_ack        ({cpu_hold_ack, bank_hold_ack, context_hold_ack}),
    .sample_hold     (bist_sample_hold),
    .sample_hold_ack (bist_sample_hold_ack),
    .bist_select     (bist_select),
    .cmd_men         (bist_cmd_men),
    .cmd_wen         (bist_cmd_wen),
    .cmd_ren         (bist_cmd_ren),
    .cmd_addr        (bist_cmd_addr),
    .cmd_data        (bist_cmd_data),
    .mismatch        (bist_mismatch),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_index (bist_fail_index),
    .bist_busy       (bist_busy)
  );

  // One collar per SRAM, 64 bits wide for the context store and banks
  for (genvar index = 0; index < SRAMS; index++) begin : g_collar
    localparam int  WIDTH    = (index >= 3 && index <= 5) ? 64 : 32;
    localparam bit  TWO_PORT = (index <= 2);

    mbist_collar #(
      .WIDTH    (WIDTH),
      .TWO_PORT (TWO_PORT)
    ) u_collar (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .active       (bist_busy),
      .select       (bist_select[index]),
      .cmd_men      (bist_cmd_men),
      .cmd_wen      (bist_cmd_wen),
      .cmd_ren      (bist_cmd_ren),
      .cmd_addr     (bist_cmd_addr),
      .cmd_data     (bist_cmd_data),
      .mismatch     (bist_mismatch[index]),
      .bist_en      (sram_bist_en[index]),
      .bist_men     (sram_bist_men[index]),
      .bist_wen     (sram_bist_wen[index]),
      .bist_ren     (sram_bist_ren[index]),
      .bist_addr    (sram_bist_addr[index]),
      .bist_din     (sram_bist_din[index][WIDTH-1:0]),
      .bist_bm      (sram_bist_bm[index][WIDTH-1:0]),
      .bist_rd_men  (sram_bist_rd_men[index]),
      .bist_rd_ren  (sram_bist_rd_ren[index]),
      .bist_rd_addr (sram_bist_rd_addr[index]),
      .rdata_q      (sram_rdata[index][WIDTH-1:0])
    );

    if (WIDTH < 64) begin : g_narrow
      assign sram_bist_din[index][63:WIDTH] = '0;
      assign sram_bist_bm[index][63:WIDTH]  = '0;
    end
  end

endmodule
