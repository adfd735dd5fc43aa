// ============================================================================
// mbist_controller.sv  March C- sequencer over the twelve SRAMs
// ============================================================================

module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        start_level,

  output logic        hold,
  output logic        memory_hold,
  input  logic [2:0]  hold_ack,
  output logic        sample_hold,
  input  logic        sample_hold_ack,

  output logic [11:0] bist_select,
  output logic        cmd_men,
  output logic        cmd_wen,
  output logic        cmd_ren,
  output logic [7:0]  cmd_addr,
  output logic        cmd_data,
  input  logic [11:0] mismatch,

  output logic        bist_active,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [3:0]  bist_fail_index,
  output logic        bist_busy
);

  // ==========================================================================
  // Sequence constants
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    QUIET_IN,
    SETTLE_IN,
    MARCH,
    QUIET_OUT,
    SETTLE_OUT,
    RELEASE
  } bist_state_t;

  // Eight core cycles cover two sample clock periods on either side of a
  // BIST_EN edge, because port A of the sample buffers changes clock there.
  localparam logic [3:0] QUIET_LAST   = 4'd7;
  localparam logic [3:0] SRAM_LAST    = 4'd11;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  bist_state_t state;
  logic        level_sync;
  logic        level_last;
  logic        start_pending;
  logic        abort;
  logic        aborted;
  logic        stopping;
  logic [3:0]  quiet_count;
  logic        quiet_done;
  logic [3:0]  sram_index;
  logic [2:0]  element;
  logic        operation;
  logic [7:0]  address;
  logic        descending;
  logic        element_write_only;
  logic        element_read_only;
  logic        last_operation;
  logic        last_address;
  logic        issue_write;
  logic        issue_data;
  logic        march_end;
  logic        any_mismatch;
  logic        all_held;
  logic        all_released;
  logic        busy_last;

  bist_state_t state_next;
  logic        level_last_next;
  logic        start_pending_next;
  logic        aborted_next;
  logic        memory_hold_next;
  logic [3:0]  quiet_count_next;
  logic [3:0]  sram_index_next;
  logic [2:0]  element_next;
  logic        operation_next;
  logic [7:0]  address_next;
  logic [2:0]  command_next;
  logic [11:0] bist_select_next;
  logic        hold_next;
  logic        sample_hold_next;
  logic        bist_done_next;
  logic        bist_fail_next;
  logic [3:0]  bist_fail_index_next;
  logic        bist_busy_next;

  logic        controller_clk;
  logic        controller_clock_enable;
  logic [60:0] controller_current;
  logic [60:0] controller_next;

  // ==========================================================================
  // Start level
  // ==========================================================================

  // Both stages and the edge register reset to 1, so a level that is already
  // high when chip reset ends starts nothing.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_level),
    .q     (level_sync)
  );

  assign level_last_next = level_sync;

  always_comb begin
    if (!level_sync) begin
      start_pending_next = 1'b0;
    end else if (!level_last) begin
      start_pending_next = 1'b1;
    end else if (state == IDLE) begin
      start_pending_next = 1'b0;
    end else begin
      start_pending_next = start_pending;
    end
  end

  assign abort = !level_sync;

  // A level that falls and rises again inside one run still ends that run
  always_comb begin
    if (state == IDLE) begin
      aborted_next = 1'b0;
    end else if (abort) begin
      aborted_next = 1'b1;
    end else begin
      aborted_next = aborted;
    end
  end

  assign stopping = abort || aborted;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // Acknowledges are registered by the users, so the release waits for
  // them to fall after hold is low to avoid a stale one in the next run.
  assign all_held     = (&hold_ack) && sample_hold_ack;
  assign all_released = !(|hold_ack) && !sample_hold_ack;

  // Context store and bank hold
  // These grants are withheld only after the processor and the sequencer
  // have acknowledged, because a block in progress and a processor load
  // must still reach the context store and the banks to finish.
  always_comb begin
    if (state == RELEASE) begin
      memory_hold_next = 1'b0;
    end else if (state == HOLD && !abort && hold_ack[2] && sample_hold_ack) begin
      memory_hold_next = 1'b1;
    end else begin
      memory_hold_next = memory_hold;
    end
  end

  // ==========================================================================
  // Quiet counter
  // ==========================================================================

  assign quiet_done = (quiet_count == QUIET_LAST);

  always_comb begin
    if (state == QUIET_IN || state == SETTLE_IN || state == QUIET_OUT || state == SETTLE_OUT) begin
      quiet_count_next = quiet_done ? 4'd0 : quiet_count + 4'd1;
    end else begin
      quiet_count_next = 4'd0;
    end
  end

  // ==========================================================================
  // March C- position
  // ==========================================================================

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign descending         = (element == 3'd3) || (element == 3'd4);
  assign element_write_only = (element == 3'd0);
  assign element_read_only  = (element == ELEMENT_LAST);
  assign last_operation     = element_write_only || element_read_only || operation;
  assign last_address       = descending ? (address == 8'd0) : (address == 8'd255);
  assign march_end          = (state == MARCH) && (element == ELEMENT_LAST) && last_address;

  assign issue_write = element_write_only || (!element_read_only && operation);
  assign issue_data  = (element == 3'd1 || element == 3'd3) ? operation
                     : (element == 3'd2 || element == 3'd4) ? !operation
                     : 1'b0;

  always_comb begin
    element_next   = element;
    operation_next = operation;
    address_next   = address;
    if (state != MARCH) begin
      element_next   = 3'd0;
      operation_next = 1'b0;
      address_next   = 8'd0;
    end else if (!last_operation) begin
      operation_next = 1'b1;
    end else if (!last_address) begin
      operation_next = 1'b0;
      address_next   = descending ? address - 8'd1 : address + 8'd1;
    end else if (element != ELEMENT_LAST) begin
      element_next   = element + 3'd1;
      operation_next = 1'b0;
      address_next   = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
    end
  end

  // ==========================================================================
  // Command bus
  // ==========================================================================

  assign command_next = {(state == MARCH), (state == MARCH) && issue_write, (state == MARCH) && !issue_write};

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_comb begin
    state_next       = state;
    sram_index_next  = sram_index;
    bist_select_next = bist_select;
    hold_next        = hold;
    sample_hold_next = sample_hold;

    case (state)
      IDLE: begin
        sram_index_next = 4'd0;
        if (start_pending && level_sync) begin
          state_next       = HOLD;
          hold_next        = 1'b1;
          sample_hold_next = 1'b1;
        end
      end

      HOLD: begin
        if (abort) begin
          state_next = RELEASE;
        end else if (all_held) begin
          state_next = QUIET_IN;
        end
      end

      QUIET_IN: begin
        if (abort) begin
          state_next = RELEASE;
        end else if (quiet_done) begin
          state_next       = SETTLE_IN;
          bist_select_next = 12'd1 << sram_index;
        end
      end

      SETTLE_IN: begin
        if (abort) begin
          state_next = QUIET_OUT;
        end else if (quiet_done) begin
          state_next = MARCH;
        end
      end

      MARCH: begin
        if (abort || march_end) begin
          state_next = QUIET_OUT;
        end
      end

      QUIET_OUT: begin
        if (quiet_done) begin
          state_next       = SETTLE_OUT;
          bist_select_next = 12'd0;
        end
      end

      SETTLE_OUT: begin
        if (quiet_done) begin
          if (stopping || sram_index == SRAM_LAST) begin
            state_next = RELEASE;
          end else begin
            state_next      = QUIET_IN;
            sram_index_next = sram_index + 4'd1;
          end
        end
      end

      RELEASE: begin
        hold_next        = 1'b0;
        sample_hold_next = 1'b0;
        if (!hold && all_released) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // ==========================================================================
  // Result levels
  // ==========================================================================

  assign any_mismatch = |mismatch;

  // An aborted run ends with busy and done both low
  always_comb begin
    bist_done_next       = bist_done;
    bist_fail_next       = bist_fail;
    bist_fail_index_next = bist_fail_index;
    bist_busy_next       = bist_busy;
    if (state == IDLE && start_pending && level_sync) begin
      bist_done_next       = 1'b0;
      bist_fail_next       = 1'b0;
      bist_fail_index_next = 4'd0;
      bist_busy_next       = 1'b1;
    end else begin
      if (any_mismatch && !bist_fail) begin
        bist_fail_next       = 1'b1;
        bist_fail_index_next = sram_index;
      end
      if (state == SETTLE_OUT && quiet_done && sram_index == SRAM_LAST && !stopping) begin
        bist_done_next = 1'b1;
      end
      if (state == RELEASE && !hold && all_released) begin
        bist_busy_next = 1'b0;
      end
    end
  end

  assign bist_active = bist_busy;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // Every register but the synchronizer runs on the gated clock. The gate
  // stays open for one cycle after busy falls, because the first idle cycle
  // still clears the SRAM index and the abort flag. While idle, a change of
  // the synchronized level opens it, so the edge register follows the level
  // down and a rise sets start_pending. Reset opens it too, because a
  // simulation that starts in reset applies the reset only at a clock edge.
  assign controller_clock_enable = !rst_n || bist_busy || busy_last || start_pending || (level_sync != level_last);

  clock_gate u_controller_clock_gate (
    .clk         (clk),
    .enable      (controller_clock_enable),
    .test_enable (test_mode),
    .gclk        (controller_clk)
  );

  // The command address and data are reset too, so that a gate held closed
  // after reset leaves no unknown value on the collars.
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_last      <= 1'b1;
      start_pending   <= 1'b0;
      aborted         <= 1'b0;
      memory_hold     <= 1'b0;
      quiet_count     <= 4'd0;
      element         <= 3'd0;
      operation       <= 1'b0;
      address         <= 8'd0;
      cmd_men         <= 1'b0;
      cmd_wen         <= 1'b0;
      cmd_ren         <= 1'b0;
      cmd_addr        <= 8'd0;
      cmd_data        <= 1'b0;
      state           <= IDLE;
      sram_index      <= 4'd0;
      bist_select     <= 12'd0;
      hold            <= 1'b0;
      sample_hold     <= 1'b0;
      bist_done       <= 1'b0;
      bist_fail       <= 1'b0;
      bist_fail_index <= 4'd0;
      bist_busy       <= 1'b0;
      busy_last       <= 1'b0;
    end else begin
      level_last      <= level_last_next;
      start_pending   <= start_pending_next;
      aborted         <= aborted_next;
      memory_hold     <= memory_hold_next;
      quiet_count     <= quiet_count_next;
      element         <= element_next;
      operation       <= operation_next;
      address         <= address_next;
      {cmd_men, cmd_wen, cmd_ren} <= command_next;
      cmd_addr        <= address;
      cmd_data        <= issue_data;
      state           <= state_next;
      sram_index      <= sram_index_next;
      bist_select     <= bist_select_next;
      hold            <= hold_next;
      sample_hold     <= sample_hold_next;
      bist_done       <= bist_done_next;
      bist_fail       <= bist_fail_next;
      bist_fail_index <= bist_fail_index_next;
      bist_busy       <= bist_busy_next;
      busy_last       <= bist_busy;
    end
  end

  assign controller_current = {level_last, start_pending, aborted, memory_hold, quiet_count,
                               element, operation, address, cmd_men, cmd_wen, cmd_ren,
                               cmd_addr, cmd_data, state, sram_index, bist_select, hold,
                               sample_hold, bist_done, bist_fail, bist_fail_index, bist_busy,
                               busy_last};
  assign controller_next = {level_last_next, start_pending_next, aborted_next, memory_hold_next,
                            quiet_count_next, element_next, operation_next, address_next,
                            command_next, address, issue_data, state_next, sram_index_next,
                            bist_select_next, hold_next, sample_hold_next, bist_done_next,
                            bist_fail_next, bist_fail_index_next, bist_busy_next, bist_busy};

  controller_gate_holds: assert property (@(posedge clk) disable iff (!rst_n) !controller_clock_enable |-> controller_next == controller_current);

endmodule
