// ============================================================================
// dump_writer.sv  Block sums into the active accumulation bank
// ============================================================================

module dump_writer #(
  parameter int TAPS = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Block sums from E6
  input  logic                 sum_valid,
  input  logic [4:0]           sum_channel,
  input  logic [2*TAPS*15-1:0] sums,

  // Bank swap
  input  logic                 swap,

  // Dump port
  output logic                 dmp_req,
  output logic                 dmp_we,
  output logic [7:0]           dmp_addr,
  output logic [63:0]          dmp_wdata,
  input  logic                 dmp_grant,
  input  logic [63:0]          dmp_rdata,
  input  logic                 dmp_rvalid,

  output logic                 dump_idle
);

  localparam int SUMS  = 2 * TAPS;
  localparam int WORDS = (SUMS + 2) / 3;
  localparam int HELD  = 3 * WORDS * 15;
  localparam int GATED = HELD + 2 * WORDS + 112;

  typedef enum logic [2:0] {
    DUMP_IDLE,
    DUMP_NEXT,
    DUMP_READ,
    DUMP_WAIT,
    DUMP_SUM,
    DUMP_MERGE,
    DUMP_WRITE
  } dump_state_t;

  dump_state_t state;

  logic [HELD-1:0]  held_sums;
  logic [HELD-1:0]  padded_sums;
  logic [HELD-1:0]  held_shifted;
  logic [4:0]       channel;
  logic [7:0]       channel_base;
  logic [3:0]       word_index;
  logic             first_dump;
  logic [23:0]      dumped;
  logic [62:0]      overwrite_word;
  logic [62:0]      merged_word;
  logic [62:0]      bank_word;
  logic [65:0]      total_word;
  logic             last_word;
  logic             word_taken;
  logic             becomes_idle;
  logic             take_next;
  logic [WORDS-1:0] idle_copy;
  logic [WORDS:0]   take_copy;
  logic             unused_bit;

  dump_state_t      state_next;
  logic [HELD-1:0]  held_next;
  logic             dmp_req_next;
  logic             dmp_we_next;
  logic [7:0]       dmp_addr_next;
  logic [4:0]       channel_next;
  logic [3:0]       word_index_next;
  logic             first_dump_next;
  logic [63:0]      dmp_wdata_next;
  logic [23:0]      dumped_next;

  logic             dump_clk;
  logic             dump_clock_enable;
  logic [GATED-1:0] dump_current;
  logic [GATED-1:0] dump_next;

  // Clock gate
  // The first load of a dump comes with sum_valid while the writer is still
  // idle, and a swap clears the dumped flags while it is idle too, so both
  // open the gate beside the busy writer. Every idle copy equals the idle
  // state. Reset opens the gate too, because a simulation that starts in
  // reset sees no reset edge and applies the reset only at a clock edge.
  assign dump_clock_enable = !rst_n || !idle_copy[0] || sum_valid || swap;

  clock_gate u_dump_clock_gate (
    .clk         (clk),
    .enable      (dump_clock_enable),
    .test_enable (test_mode),
    .gclk        (dump_clk)
  );

  assign dump_current = {held_sums, state, dmp_req, dmp_we, dmp_addr, channel, word_index,
                         first_dump, idle_copy, take_copy, dmp_wdata, dumped};
  assign dump_next = {held_next, state_next, dmp_req_next, dmp_we_next, dmp_addr_next,
                      channel_next, word_index_next, first_dump_next, {WORDS{becomes_idle}},
                      {(WORDS + 1){take_next}}, dmp_wdata_next, dumped_next};

  dump_gate_holds: assert property (@(posedge clk) disable iff (!rst_n) !dump_clock_enable |-> dump_next == dump_current);

  assign padded_sums = HELD'(sums);
  assign channel_base = 8'(sum_channel * WORDS);
  assign last_word = (word_index == 4'(WORDS - 1));

  // Holding registers
  // The sums shift down by one bank word as soon as the word is taken into
  // dmp_wdata, so the shift never waits for the grant, which arrives late
  // through the BIST hold. The word in progress always sits in the low 45
  // bits.
  assign held_shifted = HELD'(held_sums >> 45);

  for (genvar word = 0; word < WORDS; word++) begin : gen_held
    always_comb begin
      if (idle_copy[word] && sum_valid) begin
        held_next[45*word +: 45] = padded_sums[45*word +: 45];
      end else if (take_copy[word]) begin
        held_next[45*word +: 45] = held_shifted[45*word +: 45];
      end else begin
        held_next[45*word +: 45] = held_sums[45*word +: 45];
      end
    end

    always_ff @(posedge dump_clk) begin
      held_sums[45*word +: 45] <= held_next[45*word +: 45];
    end
  end

  // Select copies
  // Every bank word of the holding registers, and dmp_wdata, has its own
  // copy of the idle state and of the take flag, each formed a cycle ahead.
  // This keeps the selects of over 400 flops out of one buffer tree behind
  // sum_valid or the state. The keep attribute stops synthesis from merging
  // the copies back.
  always_comb begin
    case (state)
      DUMP_IDLE:  becomes_idle = !sum_valid;
      DUMP_NEXT:  becomes_idle = 1'b0;
      DUMP_READ:  becomes_idle = 1'b0;
      DUMP_WAIT:  becomes_idle = 1'b0;
      DUMP_SUM:   becomes_idle = 1'b0;
      DUMP_MERGE: becomes_idle = 1'b0;
      DUMP_WRITE: becomes_idle = dmp_grant && last_word;
      default:    becomes_idle = 1'b1;
    endcase
  end

  // A word is taken in DUMP_NEXT of a first dump, which skips the read, and
  // in DUMP_MERGE.
  assign take_next = ((state == DUMP_IDLE) && sum_valid && (swap || !dumped[sum_channel]))
                  || ((state == DUMP_WRITE) && dmp_grant && !last_word && first_dump)
                  || (state == DUMP_SUM);

  for (genvar copy = 0; copy < WORDS; copy++) begin : gen_idle_copy
    (* keep *)
    always_ff @(posedge dump_clk or negedge rst_n) begin
      if (!rst_n) begin
        idle_copy[copy] <= 1'b1;
      end else begin
        idle_copy[copy] <= becomes_idle;
      end
    end
  end

  for (genvar copy = 0; copy <= WORDS; copy++) begin : gen_take_copy
    (* keep *)
    always_ff @(posedge dump_clk or negedge rst_n) begin
      if (!rst_n) begin
        take_copy[copy] <= 1'b0;
      end else begin
        take_copy[copy] <= take_next;
      end
    end
  end

  assign word_taken = take_copy[WORDS];

  // Bank word pipeline
  // The read word is registered, added in the next cycle and saturated in
  // the one after, because the bank's read data arrives late from the macro
  // row and a 22-bit carry chain does not fit behind it.
  always_ff @(posedge clk) begin
    bank_word <= dmp_rdata[62:0];
  end

  // New bank word
  for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
    logic signed [14:0] block_sum;
    logic signed [20:0] bank_sum;
    logic        [21:0] total;
    logic        [20:0] merged;

    assign block_sum = held_sums[15*slot +: 15];
    assign bank_sum = bank_word[21*slot +: 21];

    always_ff @(posedge clk) begin
      total_word[22*slot +: 22] <= 22'(bank_sum) + 22'(block_sum);
    end

    assign total = total_word[22*slot +: 22];
    assign overwrite_word[21*slot +: 21] = 21'(block_sum);

    // Saturate at the 21-bit limits, where the top two bits of the sum differ
    assign merged = (total[21] != total[20]) ? {total[21], {20{total[20]}}} : total[20:0];

    assign merged_word[21*slot +: 21] = merged;
  end

  // Read-modify-write sequence
  always_comb begin
    state_next = state;
    dmp_req_next = dmp_req;
    dmp_we_next = dmp_we;
    dmp_addr_next = dmp_addr;
    channel_next = channel;
    word_index_next = word_index;
    first_dump_next = first_dump;

    case (state)
      DUMP_IDLE: begin
        if (sum_valid) begin
          state_next = DUMP_NEXT;
          channel_next = sum_channel;
          dmp_addr_next = channel_base;
          word_index_next = 4'd0;
          first_dump_next = swap || !dumped[sum_channel];
        end
      end

      DUMP_NEXT: begin
        dmp_req_next = 1'b1;
        if (first_dump) begin
          dmp_we_next = 1'b1;
          state_next = DUMP_WRITE;
        end else begin
          dmp_we_next = 1'b0;
          state_next = DUMP_READ;
        end
      end

      DUMP_READ: begin
        if (dmp_grant) begin
          dmp_req_next = 1'b0;
          state_next = DUMP_WAIT;
        end
      end

      DUMP_WAIT: begin
        if (dmp_rvalid) begin
          state_next = DUMP_SUM;
        end
      end

      DUMP_SUM: begin
        state_next = DUMP_MERGE;
      end

      DUMP_MERGE: begin
        dmp_req_next = 1'b1;
        dmp_we_next = 1'b1;
        state_next = DUMP_WRITE;
      end

      DUMP_WRITE: begin
        if (dmp_grant) begin
          dmp_req_next = 1'b0;
          dmp_we_next = 1'b0;
          dmp_addr_next = dmp_addr + 8'd1;
          word_index_next = word_index + 4'd1;
          if (last_word) begin
            state_next = DUMP_IDLE;
          end else begin
            state_next = DUMP_NEXT;
          end
        end
      end

      default: begin
        state_next = DUMP_IDLE;
        dmp_req_next = 1'b0;
        dmp_we_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DUMP_IDLE;
      dmp_req <= 1'b0;
      dmp_we <= 1'b0;
      dmp_addr <= 8'd0;
      channel <= 5'd0;
      word_index <= 4'd0;
      first_dump <= 1'b0;
    end else begin
      state <= state_next;
      dmp_req <= dmp_req_next;
      dmp_we <= dmp_we_next;
      dmp_addr <= dmp_addr_next;
      channel <= channel_next;
      word_index <= word_index_next;
      first_dump <= first_dump_next;
    end
  end

  // Write data
  // A channel's first dump after a swap overwrites its words, because they
  // still hold the sums of an older integration.
  assign dmp_wdata_next = word_taken ? {1'b0, first_dump ? overwrite_word : merged_word} : dmp_wdata;

  always_ff @(posedge dump_clk) begin
    dmp_wdata <= dmp_wdata_next;
  end

  // Dumped flags
  always_comb begin
    dumped_next = dumped;
    if (swap) begin
      dumped_next = 24'd0;
    end else if ((state == DUMP_WRITE) && dmp_grant && last_word) begin
      dumped_next[channel] = 1'b1;
    end
  end

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dumped <= 24'd0;
    end else begin
      dumped <= dumped_next;
    end
  end

  assign dump_idle = (state == DUMP_IDLE);

  // Bit 63 of a bank word is always 0
  assign unused_bit = dmp_rdata[63];

endmodule
