// ============================================================================
// channel_sequencer.sv  Block start, channel order and context traffic
// ============================================================================

module channel_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Sample domain
  input  logic [2:0]  half_toggle,
  input  logic [2:0]  sample_running,
  output logic        sample_rst_n,
  output logic        sample_in_reset,

  // Control and status
  input  logic        engine_run,
  input  logic        sample_reset_req,
  input  logic [23:0] channel_enable,
  output logic [23:0] channel_idle,
  output logic        engine_busy,
  output logic        block_ready,
  output logic        block_start,
  output logic        block_step,
  output logic [31:0] block_count,
  output logic        block_overrun_set,
  output logic [15:0] last_block_cycles,
  output logic [7:0]  max_switch_cycles,
  input  logic        max_switch_clear,

  // Memory BIST
  input  logic        sample_hold,
  output logic        sample_hold_ack,

  // Context store port
  output logic        eng_req,
  output logic        eng_we,
  output logic [7:0]  eng_addr,
  output logic [63:0] eng_wdata,
  output logic [63:0] eng_wmask,
  input  logic        eng_grant,
  input  logic [63:0] eng_rdata,
  input  logic        eng_rvalid,

  // Stage E0 and sample buffer reads
  output logic        e0_valid,
  output logic [4:0]  e0_channel,
  output logic        e0_first,
  output logic        e0_last,
  output logic [1:0]  e0_band,
  output logic [7:0]  buf_rd_addr,
  output logic [2:0]  buf_rd_en,

  // Context of the next channel
  output logic [31:0] next_carrier_phase,
  output logic [31:0] next_carrier_rate,
  output logic [31:0] next_code_fraction,
  output logic [31:0] next_code_rate,
  output logic [26:0] next_lfsr_a,
  output logic [26:0] next_lfsr_b,
  output logic [4:0]  next_overlay_count,
  output logic [20:0] next_chip_count,
  output logic [14:0] next_cm_count,
  output logic [9:0]  next_window,
  output logic [26:0] next_start_a,
  output logic [26:0] next_start_b,
  output logic [1:0]  next_band,
  output logic [1:0]  next_code_type,
  output logic [1:0]  next_l2c_slots,
  output logic        next_l5_q5,

  // Datapath returns
  input  logic        wb_valid,
  input  logic [4:0]  wb_channel,
  input  logic [31:0] wb_carrier_phase,
  input  logic [31:0] wb_code_fraction,
  input  logic [26:0] wb_lfsr_a,
  input  logic [26:0] wb_lfsr_b,
  input  logic [4:0]  wb_overlay_count,
  input  logic [20:0] wb_chip_count,
  input  logic [14:0] wb_cm_count,
  input  logic [9:0]  wb_window,
  input  logic        sum_valid,
  input  logic        datapath_busy
);

  // Idle E0 cycles between two channels of a block
  localparam int SWITCH_IDLE = 2;

  typedef enum logic [2:0] {
    SAMPLE_RUN,
    SAMPLE_STOP,
    SAMPLE_ASSERT,
    SAMPLE_HELD,
    SAMPLE_RELEASE,
    SAMPLE_REASSERT
  } sample_state_t;

  sample_state_t sample_state;

  logic [2:0]  toggle_sync;
  logic [2:0]  running_sync;
  logic        half_pointer;
  logic        crossing_open;
  logic        ready_now;
  logic        reset_request;
  logic        start_block;
  logic [23:0] start_set;
  logic [7:0]  count_step;
  logic [7:1]  count_full;

  logic        block_active;
  logic        block_first;
  logic        read_half;
  logic [23:0] remaining;
  logic [15:0] block_cycles;

  logic        fetch_active;
  logic [2:0]  fetch_issue;
  logic [2:0]  fetch_return;
  logic [4:0]  fetch_channel;
  logic        fetch_start;
  logic [4:0]  first_remaining;
  logic        next_ready;
  logic [4:0]  next_channel;
  logic [1:0]  settle;

  logic        writeback_active;
  logic [1:0]  writeback_index;
  logic        port_free;
  logic        load_writeback;
  logic        load_fetch;
  logic [1:0]  wmask_kind;

  logic [6:0]  e0_word;
  logic        channel_continues;
  logic        gap_done;
  logic        start_channel;
  logic [7:0]  gap_count;
  logic [7:0]  switch_cycles;
  logic [7:0]  max_switch_base;
  logic [1:0]  start_band;
  logic [4:0]  sums_due;
  logic [4:0]  writebacks_due;
  logic        all_issued;
  logic        block_done;
  logic        last_sums;

  logic         prefetch_clk;
  logic         prefetch_clock_enable;
  logic [293:0] prefetch_current;
  logic [293:0] prefetch_next;

  // Block-ready crossing
  for (genvar band = 0; band < 3; band++) begin : gen_crossing
    sync_2ff u_toggle_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (half_toggle[band]),
      .q     (toggle_sync[band])
    );

    sync_2ff u_running_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (sample_running[band]),
      .q     (running_sync[band])
    );
  end

  // The core side of the crossing is held clear rather than reset. The
  // toggles are 0 while the sample domain is in reset, and the synchronizers
  // have flushed long before the acknowledge returns. The half pointer is
  // forced to 0 over the same states.
  assign crossing_open = (sample_state == SAMPLE_RUN) || (sample_state == SAMPLE_STOP);

  assign ready_now = crossing_open
                  && (toggle_sync[0] != half_pointer)
                  && (toggle_sync[1] != half_pointer)
                  && (toggle_sync[2] != half_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_pointer <= 1'b0;
    end else if (!crossing_open) begin
      half_pointer <= 1'b0;
    end else if (ready_now) begin
      half_pointer <= ~half_pointer;
    end
  end

  // Sample-alone reset and BIST hold
  assign reset_request = sample_reset_req || sample_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_state <= SAMPLE_RUN;
      sample_rst_n <= 1'b1;
    end else begin
      case (sample_state)
        SAMPLE_RUN: begin
          if (reset_request) begin
            sample_state <= SAMPLE_STOP;
          end
        end

        SAMPLE_STOP: begin
          if (!reset_request) begin
            sample_state <= SAMPLE_RUN;
          end else if (!block_active && !datapath_busy) begin
            sample_state <= SAMPLE_ASSERT;
            sample_rst_n <= 1'b0;
          end
        end

        SAMPLE_ASSERT: begin
          if (running_sync == 3'b000) begin
            sample_state <= SAMPLE_HELD;
          end
        end

        SAMPLE_HELD: begin
          if (!reset_request) begin
            sample_state <= SAMPLE_RELEASE;
            sample_rst_n <= 1'b1;
          end
        end

        // A BIST hold that comes before the acknowledge takes the reset back
        // at once. The acknowledge needs fe_clk edges, which may never come,
        // and the reset asserts without them.
        SAMPLE_RELEASE: begin
          if (running_sync == 3'b111) begin
            sample_state <= SAMPLE_RUN;
          end else if (sample_hold) begin
            sample_state <= SAMPLE_REASSERT;
            sample_rst_n <= 1'b0;
          end
        end

        SAMPLE_REASSERT: begin
          if (running_sync == 3'b000) begin
            sample_state <= SAMPLE_HELD;
          end
        end

        default: begin
          sample_state <= SAMPLE_RUN;
          sample_rst_n <= 1'b1;
        end
      endcase
    end
  end

  assign sample_in_reset = (sample_state == SAMPLE_HELD) || (sample_state == SAMPLE_RELEASE) || (sample_state == SAMPLE_REASSERT);
  assign sample_hold_ack = sample_hold && (sample_state == SAMPLE_HELD);

  // Block start
  // An event that finds the engine busy is counted and skipped. One that
  // comes while the engine stops for a sample reset is counted only.
  assign start_block = ready_now && (sample_state == SAMPLE_RUN) && !block_active;
  assign start_set = engine_run ? channel_enable : 24'd0;

  // The block count steps in 4-bit segments. Each segment's flag registers
  // that every bit below it is set, so no carry chain follows the
  // synchronizer. A flag is one cycle late after a step, and block-ready
  // events are thousands of cycles apart.
  assign count_step[0] = ready_now;
  assign block_step = ready_now;
  for (genvar segment = 1; segment < 8; segment++) begin : gen_count_step
    assign count_step[segment] = ready_now && count_full[segment];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_full[segment] <= 1'b0;
      end else begin
        count_full[segment] <= &block_count[4*segment-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= 32'd0;
      block_ready <= 1'b0;
      block_start <= 1'b0;
      block_overrun_set <= 1'b0;
      channel_idle <= 24'hFF_FFFF;
      read_half <= 1'b0;
    end else begin
      block_ready <= ready_now;
      block_start <= start_block;
      block_overrun_set <= ready_now && (sample_state == SAMPLE_RUN) && block_active;
      for (int segment = 0; segment < 8; segment++) begin
        if (count_step[segment]) begin
          block_count[4*segment +: 4] <= block_count[4*segment +: 4] + 4'd1;
        end
      end
      if (start_block) begin
        channel_idle <= ~start_set;
        read_half <= half_pointer;
      end
    end
  end

  // Block progress
  assign all_issued = (remaining == 24'd0) && !fetch_active && !next_ready && !e0_valid;
  assign block_done = block_active
                   && all_issued
                   && (sums_due == 5'd0)
                   && (writebacks_due == 5'd0)
                   && !writeback_active
                   && !eng_req;
  assign last_sums = block_active && all_issued && sum_valid && (sums_due == 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      block_first <= 1'b0;
      remaining <= 24'd0;
      block_cycles <= 16'd0;
      last_block_cycles <= 16'd0;
    end else begin
      if (start_block) begin
        block_active <= 1'b1;
        block_first <= 1'b1;
        remaining <= start_set;
        block_cycles <= 16'd1;
      end else begin
        if (block_done) begin
          block_active <= 1'b0;
        end
        if (fetch_start) begin
          remaining[first_remaining] <= 1'b0;
        end
        if (start_channel) begin
          block_first <= 1'b0;
        end
        if (block_active && (block_cycles != 16'hFFFF)) begin
          block_cycles <= block_cycles + 16'd1;
        end
      end

      if (last_sums) begin
        last_block_cycles <= block_cycles;
      end else if (block_done && block_first) begin
        last_block_cycles <= 16'd0;
      end
    end
  end

  assign engine_busy = block_active;

  // Next channel in order
  always_comb begin
    first_remaining = 5'd0;
    for (int channel = 23; channel >= 0; channel--) begin
      if (remaining[channel]) begin
        first_remaining = 5'(channel);
      end
    end
  end

  assign fetch_start = block_active && !fetch_active && !next_ready && (remaining != 24'd0);

  // Context port
  // Write-back goes ahead of the prefetch. A block starts only after every
  // write-back of the previous one, and each channel runs once per block,
  // which keeps a channel's prefetch behind its own write-back.
  assign port_free = !eng_req || eng_grant;
  assign load_writeback = port_free && writeback_active;
  assign load_fetch = port_free && !writeback_active && fetch_active && (fetch_issue != 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_req <= 1'b0;
      eng_we <= 1'b0;
      eng_addr <= 8'd0;
      wmask_kind <= 2'd0;
      writeback_active <= 1'b0;
      writeback_index <= 2'd0;
      fetch_active <= 1'b0;
      fetch_issue <= 3'd0;
      fetch_channel <= 5'd0;
    end else begin
      if (load_writeback) begin
        eng_req <= 1'b1;
        eng_we <= 1'b1;
        wmask_kind <= writeback_index;
        case (writeback_index)
          2'd0: eng_addr <= {wb_channel, 3'd0};
          2'd1: eng_addr <= {wb_channel, 3'd2};
          default: eng_addr <= {wb_channel, 3'd3};
        endcase
      end else if (load_fetch) begin
        eng_req <= 1'b1;
        eng_we <= 1'b0;
        eng_addr <= {fetch_channel, fetch_issue};
      end else if (port_free) begin
        eng_req <= 1'b0;
        eng_we <= 1'b0;
      end

      if (wb_valid) begin
        writeback_active <= 1'b1;
        writeback_index <= 2'd0;
      end else if (load_writeback) begin
        writeback_index <= writeback_index + 2'd1;
        if (writeback_index == 2'd2) begin
          writeback_active <= 1'b0;
        end
      end

      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_issue <= 3'd0;
        fetch_channel <= first_remaining;
      end else begin
        if (load_fetch) begin
          fetch_issue <= fetch_issue + 3'd1;
        end
        if (eng_rvalid && (fetch_return == 3'd5)) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_writeback) begin
      case (writeback_index)
        2'd0: eng_wdata <= {wb_code_fraction, wb_carrier_phase};
        2'd1: eng_wdata <= {5'd0, wb_overlay_count, wb_lfsr_b, wb_lfsr_a};
        default: eng_wdata <= {18'd0, wb_window, wb_cm_count, wb_chip_count};
      endcase
    end
  end

  // Write-back masks, engine fields only
  always_comb begin
    case (wmask_kind)
      2'd0: eng_wmask = {64{1'b1}};
      2'd1: eng_wmask = {5'd0, {59{1'b1}}};
      default: eng_wmask = {18'd0, {46{1'b1}}};
    endcase
  end

  // Prefetch returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_return <= 3'd0;
      next_ready <= 1'b0;
      next_channel <= 5'd0;
      settle <= 2'd3;
    end else begin
      if (fetch_start) begin
        fetch_return <= 3'd0;
      end else if (eng_rvalid) begin
        fetch_return <= fetch_return + 3'd1;
      end

      if (eng_rvalid && (fetch_return == 3'd5)) begin
        next_ready <= 1'b1;
        next_channel <= fetch_channel;
      end else if (start_channel) begin
        next_ready <= 1'b0;
      end

      if (eng_rvalid) begin
        settle <= 2'd0;
      end else if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // Next-context rows
  // Only a prefetch return loads a row, so the registered eng_rvalid opens
  // the gate exactly when one of them takes a word. The rows have no reset.
  assign prefetch_clock_enable = eng_rvalid;

  clock_gate u_prefetch_clock_gate (
    .clk         (clk),
    .enable      (prefetch_clock_enable),
    .test_enable (test_mode),
    .gclk        (prefetch_clk)
  );

  assign prefetch_current = {next_carrier_phase, next_code_fraction, next_carrier_rate, next_code_rate,
                             next_lfsr_a, next_lfsr_b, next_overlay_count, next_chip_count,
                             next_cm_count, next_window, next_start_a, next_start_b,
                             next_band, next_code_type, next_l2c_slots, next_l5_q5};

  always_comb begin
    prefetch_next = prefetch_current;
    if (eng_rvalid) begin
      case (fetch_return)
        3'd0: begin
          prefetch_next[293:230] = {eng_rdata[31:0], eng_rdata[63:32]};
        end

        3'd1: begin
          prefetch_next[229:166] = {eng_rdata[31:0], eng_rdata[63:32]};
        end

        3'd2: begin
          prefetch_next[165:107] = {eng_rdata[26:0], eng_rdata[53:27], eng_rdata[58:54]};
        end

        3'd3: begin
          prefetch_next[106:61] = {eng_rdata[20:0], eng_rdata[35:21], eng_rdata[45:36]};
        end

        3'd4: begin
          prefetch_next[60:7] = {eng_rdata[26:0], eng_rdata[53:27]};
        end

        default: begin
          prefetch_next[6:0] = {eng_rdata[1:0], eng_rdata[3:2], eng_rdata[5:4], eng_rdata[6]};
        end
      endcase
    end
  end

  always_ff @(posedge prefetch_clk) begin
    {next_carrier_phase, next_code_fraction, next_carrier_rate, next_code_rate,
     next_lfsr_a, next_lfsr_b, next_overlay_count, next_chip_count,
     next_cm_count, next_window, next_start_a, next_start_b,
     next_band, next_code_type, next_l2c_slots, next_l5_q5} <= prefetch_next;
  end

  prefetch_gate_holds: assert property (@(posedge clk) disable iff (!rst_n) !prefetch_clock_enable |-> prefetch_next == prefetch_current);

  // Channel issue
  // The datapath needs the next context stable for four cycles before the
  // first word. Settle counts the cycles since the last prefetch return.
  assign gap_done = block_first || (!e0_valid && (gap_count >= 8'(SWITCH_IDLE - 1)));
  assign start_channel = block_active
                      && !channel_continues
                      && next_ready
                      && (settle == 2'd3)
                      && gap_done;
  assign start_band = (next_band == 2'd3) ? 2'd0 : next_band;

  // Channel continues, held apart from e0_valid and e0_last
  // This flag equals e0_valid && !e0_last. It is kept in its own register
  // because e0_last fans out across the datapath, and the issue logic here
  // must not wait for that buffer tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_continues <= 1'b0;
    end else if (channel_continues) begin
      channel_continues <= (e0_word != 7'd126);
    end else begin
      channel_continues <= start_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_first <= 1'b0;
      e0_last <= 1'b0;
      e0_word <= 7'd0;
      e0_channel <= 5'd0;
      e0_band <= 2'd0;
      buf_rd_en <= 3'd0;
    end else if (channel_continues) begin
      e0_first <= 1'b0;
      e0_last <= (e0_word == 7'd126);
      e0_word <= e0_word + 7'd1;
    end else if (start_channel) begin
      e0_valid <= 1'b1;
      e0_first <= 1'b1;
      e0_last <= 1'b0;
      e0_word <= 7'd0;
      e0_channel <= next_channel;
      e0_band <= start_band;
      buf_rd_en <= 3'b001 << start_band;
    end else begin
      e0_valid <= 1'b0;
      e0_first <= 1'b0;
      e0_last <= 1'b0;
      buf_rd_en <= 3'd0;
    end
  end

  assign buf_rd_addr = {read_half, e0_word};

  // Outstanding sums and write-backs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_due <= 5'd0;
      writebacks_due <= 5'd0;
    end else begin
      if (e0_last && !sum_valid) begin
        sums_due <= sums_due + 5'd1;
      end else if (!e0_last && sum_valid && (sums_due != 5'd0)) begin
        sums_due <= sums_due - 5'd1;
      end

      if (e0_last && !(load_writeback && (writeback_index == 2'd2))) begin
        writebacks_due <= writebacks_due + 5'd1;
      end else if (!e0_last && load_writeback && (writeback_index == 2'd2) && (writebacks_due != 5'd0)) begin
        writebacks_due <= writebacks_due - 5'd1;
      end
    end
  end

  // Switch measurement
  assign switch_cycles = (gap_count == 8'hFF) ? 8'hFF : gap_count + 8'd1;
  assign max_switch_base = max_switch_clear ? 8'd0 : max_switch_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= 8'd0;
      max_switch_cycles <= 8'd0;
    end else begin
      if (e0_valid) begin
        gap_count <= 8'd0;
      end else if (gap_count != 8'hFF) begin
        gap_count <= gap_count + 8'd1;
      end

      if (start_channel && !block_first && (switch_cycles > max_switch_base)) begin
        max_switch_cycles <= switch_cycles;
      end else begin
        max_switch_cycles <= max_switch_base;
      end
    end
  end

endmodule
