// ============================================================================
// host_spi.sv  SPI mode 0 slave oversampled in the core clock
// ============================================================================

module host_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_sclk,
  input  logic        spi_mosi,
  output logic        miso,
  output logic        miso_en,
  output logic        host_req,
  output logic        host_we,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  typedef enum logic [2:0] {
    COMMAND,
    ADDRESS,
    TURNAROUND,
    DATA,
    IGNORE
  } phase_t;

  logic        cs_n_sync;
  logic        sclk_sync;
  logic        mosi_sync;
  logic        cs_n_last;
  logic        sclk_last;
  logic        frame_active;
  logic        frame_live;
  logic        frame_start;
  logic        frame_end;
  logic        sclk_rise;
  logic        write_armed;
  logic        read_armed;
  logic        shift_rise;
  logic        shift_read_start;
  logic        buffer_rise;
  logic        buffer_write;
  logic        buffer_read;

  logic        frame_pad;
  logic        frame_shift;
  logic        frame_buffer;
  logic        sclk_last_shift;
  logic        sclk_last_buffer;

  phase_t      phase;
  logic        is_read;
  logic [4:0]  bit_count;
  logic [4:0]  last_bit;
  logic        phase_done;
  logic [31:0] shift;
  logic [31:0] shift_next;
  logic [15:0] word_address;

  logic        write_done;
  logic        write_waiting;
  logic        write_accept;
  logic        write_issue;
  logic [15:0] buffer_address;
  logic [31:0] buffer;

  logic        read_phase;
  logic        read_start;
  logic        read_ready;
  logic        read_return;
  logic        read_issue;
  logic        fetch_stale;
  logic [31:0] next_word;

  logic        shift_clk;
  logic        shift_clock_enable;
  logic [31:0] shift_load;
  logic        address_clk;
  logic        address_clock_enable;
  logic [15:0] address_next;

  // Input synchronizers
  // The chip select synchronizer resets to the asserted level, so a frame
  // cut by a chip reset is never picked up halfway. Only a falling edge seen
  // after the reset opens a frame.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync_cs_n (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync_sclk (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sclk),
    .q     (sclk_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync_mosi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi_sync)
  );

  // Edge detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_n_last <= 1'b0;
      sclk_last <= 1'b0;
    end else begin
      cs_n_last <= cs_n_sync;
      sclk_last <= sclk_sync;
    end
  end

  assign frame_start = cs_n_last && !cs_n_sync;
  assign frame_end = frame_active && cs_n_sync;
  assign frame_live = frame_active && !cs_n_sync;
  assign sclk_rise = frame_live && sclk_sync && !sclk_last;

  // Frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
    end else if (cs_n_sync) begin
      frame_active <= 1'b0;
    end
  end

  // Copies of the frame and SCLK history
  // The pad enable, the shift register and the write buffer each get their
  // own copy, because one flop behind all three left six fanout trees in
  // series on the way to the buffer. The keep attribute stops synthesis
  // from merging the copies back.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pad <= 1'b0;
    end else if (frame_start) begin
      frame_pad <= 1'b1;
    end else if (cs_n_sync) begin
      frame_pad <= 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_shift <= 1'b0;
    end else if (frame_start) begin
      frame_shift <= 1'b1;
    end else if (cs_n_sync) begin
      frame_shift <= 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_buffer <= 1'b0;
    end else if (frame_start) begin
      frame_buffer <= 1'b1;
    end else if (cs_n_sync) begin
      frame_buffer <= 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last_shift <= 1'b0;
    end else begin
      sclk_last_shift <= sclk_sync;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last_buffer <= 1'b0;
    end else begin
      sclk_last_buffer <= sclk_sync;
    end
  end

  assign miso_en = frame_pad;
  assign shift_rise = frame_shift && !cs_n_sync && sclk_sync && !sclk_last_shift;
  assign buffer_rise = frame_buffer && !cs_n_sync && sclk_sync && !sclk_last_buffer;

  // Phase and bit count
  always_comb begin
    case (phase)
      COMMAND:    last_bit = 5'd7;
      ADDRESS:    last_bit = 5'd15;
      TURNAROUND: last_bit = 5'd7;
      default:    last_bit = 5'd31;
    endcase
  end

  assign phase_done = sclk_rise && (bit_count == last_bit);
  assign shift_next = {shift[30:0], mosi_sync};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= COMMAND;
      is_read <= 1'b0;
      bit_count <= 5'd0;
    end else if (!frame_live) begin
      phase <= COMMAND;
      bit_count <= 5'd0;
    end else if (sclk_rise) begin
      if (phase_done) begin
        bit_count <= 5'd0;
      end else begin
        bit_count <= bit_count + 5'd1;
      end

      if (phase_done) begin
        case (phase)
          COMMAND: begin
            is_read <= (shift_next[7:0] == COMMAND_READ);
            if (shift_next[7:0] == COMMAND_WRITE || shift_next[7:0] == COMMAND_READ) begin
              phase <= ADDRESS;
            end else begin
              phase <= IGNORE;
            end
          end
          ADDRESS: begin
            if (is_read) begin
              phase <= TURNAROUND;
            end else begin
              phase <= DATA;
            end
          end
          TURNAROUND: begin
            phase <= DATA;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Word address
  assign read_phase = is_read && (phase == TURNAROUND || phase == DATA);
  assign write_armed = (phase == DATA) && !is_read && (bit_count == 5'd31);
  assign read_armed = read_phase && (bit_count == last_bit);
  assign write_done = sclk_rise && write_armed;
  assign read_start = sclk_rise && read_armed;

  // Every load of the address comes with a detected SCLK rising edge. Reset
  // opens the gate too, because a simulation that starts in reset applies
  // the reset only at a clock edge.
  assign address_clock_enable = !rst_n || sclk_rise;

  clock_gate u_address_clock_gate (
    .clk         (clk),
    .enable      (address_clock_enable),
    .test_enable (test_mode),
    .gclk        (address_clk)
  );

  always_comb begin
    if (phase_done && phase == ADDRESS) begin
      address_next = shift_next[15:0];
    end else if (write_done || read_start) begin
      address_next = word_address + 16'd1;
    end else begin
      address_next = word_address;
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_address <= 16'd0;
    end else begin
      word_address <= address_next;
    end
  end

  address_gate_holds: assert property (@(posedge clk) disable iff (!rst_n) !address_clock_enable |-> address_next == word_address);

  // Shift register
  assign shift_read_start = shift_rise && read_armed;
  assign next_word = read_ready ? buffer : (read_return ? host_rdata : 32'd0);

  assign shift_clock_enable = shift_rise;

  clock_gate u_shift_clock_gate (
    .clk         (clk),
    .enable      (shift_clock_enable),
    .test_enable (test_mode),
    .gclk        (shift_clk)
  );

  always_comb begin
    if (shift_read_start) begin
      shift_load = {next_word[30:0], 1'b0};
    end else if (shift_rise) begin
      shift_load = shift_next;
    end else begin
      shift_load = shift;
    end
  end

  always_ff @(posedge shift_clk) begin
    shift <= shift_load;
  end

  shift_gate_holds: assert property (@(posedge clk) disable iff (!rst_n) !shift_clock_enable |-> shift_load == shift);

  // MISO
  // The flop drives the pad with no logic after it, because clock-to-out is
  // budgeted from the clock pad. A word that has not been fetched by its first
  // bit goes out as zeros, and the next word keeps its own address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miso <= 1'b0;
    end else if (!frame_live) begin
      miso <= 1'b0;
    end else if (read_start) begin
      miso <= next_word[31];
    end else if (sclk_rise && is_read && phase == DATA) begin
      miso <= shift[31];
    end
  end

  // Write queue
  assign write_issue = !host_req && write_waiting;
  assign write_accept = write_done && (!write_waiting || write_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
    end else if (write_accept) begin
      write_waiting <= 1'b1;
    end else if (write_issue) begin
      write_waiting <= 1'b0;
    end
  end

  // Same terms as write_accept and read_start, from the buffer's own copies
  assign buffer_write = buffer_rise && write_armed && (!write_waiting || !host_req);
  assign buffer_read = read_return && !(buffer_rise && read_armed);

  always_ff @(posedge clk) begin
    if (buffer_write) begin
      buffer <= shift_next;
      buffer_address <= word_address;
    end else if (buffer_read) begin
      buffer <= host_rdata;
    end
  end

  // Read prefetch
  assign read_return = host_ack && !host_we && !fetch_stale;
  assign read_issue = !host_req && !write_waiting && frame_live && read_phase && !read_ready && !read_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else if (!frame_live || read_start) begin
      read_ready <= 1'b0;
    end else if (read_return) begin
      read_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stale <= 1'b0;
    end else if (host_ack) begin
      fetch_stale <= 1'b0;
    end else if (host_req && !host_we && (read_start || frame_end)) begin
      fetch_stale <= 1'b1;
    end
  end

  // Host bus request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= 1'b0;
      host_we <= 1'b0;
      host_addr <= 16'd0;
    end else if (host_ack) begin
      host_req <= 1'b0;
    end else if (write_issue) begin
      host_req <= 1'b1;
      host_we <= 1'b1;
      host_addr <= buffer_address;
    end else if (read_issue) begin
      host_req <= 1'b1;
      host_we <= 1'b0;
      host_addr <= word_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      host_wdata <= buffer;
    end
  end

endmodule
