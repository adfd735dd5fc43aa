// ============================================================================
// tb_host.svh  SPI host, register and memory access tasks
// ============================================================================

  // ==========================================================================
  // SPI timing
  // ==========================================================================

  // Levels of 3 and 5 core periods give 17.5 MHz at the shortest legal level.
  // The phase places SCLK edges that far into a core period, so that a pin
  // never changes on a clock edge of the zero-delay simulation.
  real     spi_high_periods = 3.0;
  real     spi_low_periods  = 5.0;
  real     spi_lead_ns      = 41.0;
  real     spi_tail_periods = 3.0;
  real     spi_gap_periods  = 4.0;
  real     spi_phase        = 0.5;
  realtime spi_last_rise    = 0.0;
  bit      spi_first_bit    = 1'b0;
  bit      spi_busy         = 1'b0;
  bit      spi_abort        = 1'b0;
  int      spi_frames       = 0;
  realtime spi_rise_time    = 0.0;
  longint  spi_rise_edge    = 0;

  // ==========================================================================
  // Frame primitives
  // ==========================================================================

  task automatic spi_begin();
    real offset;

    while (spi_busy)
      @(negedge spi_busy);
    spi_busy = 1'b1;

    if ($realtime < spi_last_rise + spi_gap_periods * period_ns)
      #(spi_last_rise + spi_gap_periods * period_ns - $realtime);

    @(posedge clk);
    offset = spi_phase * period_ns - spi_lead_ns;
    while (offset < 0.0)
      offset = offset + period_ns;
    #(offset);

    spi_abort     = 1'b0;
    spi_cs_n      = 1'b0;
    spi_first_bit = 1'b1;
    spi_frames++;
  endtask

  // Shifts bits out MSB first and returns the MISO bit seen at each rising edge.
  task automatic spi_shift(input logic [31:0] out, input int bits, output logic [31:0] in);
    in = 32'h0;
    for (int i = bits - 1; i >= 0; i--) begin
      if (spi_abort)
        return;
      spi_mosi = out[i];
      if (spi_first_bit)
        #(spi_lead_ns);
      else
        #(spi_low_periods * period_ns);
      spi_first_bit = 1'b0;
      if (spi_abort)
        return;
      in[i]         = spi_miso;
      spi_sclk      = 1'b1;
      spi_rise_time = $realtime;
      spi_rise_edge = core_edges;
      #(spi_high_periods * period_ns);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic spi_end();
    if (!spi_abort) begin
      #(spi_tail_periods * period_ns);
      spi_cs_n      = 1'b1;
      spi_last_rise = $realtime;
    end
    spi_mosi = 1'b0;
    spi_busy = 1'b0;
  endtask

  // A chip reset ends the frame in flight: chip select rises at once.
  task automatic spi_cut_frame();
    if (spi_cs_n == 1'b0) begin
      spi_abort     = 1'b1;
      spi_cs_n      = 1'b1;
      spi_sclk      = 1'b0;
      spi_last_rise = $realtime;
    end
  endtask

  // ==========================================================================
  // Bursts
  // ==========================================================================

  // Whole frames run in one service process, so that callers stay small
  // when the simulator inlines them.
  bit          spi_request_write = 1'b0;
  bit          spi_request_single = 1'b0;
  logic [31:0] spi_request_word;
  logic [31:0] spi_reply_word;
  logic [15:0] spi_request_address;
  int          spi_request_count;
  logic [31:0] spi_request_data[$];
  logic [31:0] spi_reply_data[$];
  event        spi_request;
  event        spi_reply;
  bit          spi_service_busy = 1'b0;

  // Sample-loss bits expected for each word of the last read frame, and the
  // edge before the 32nd SCLK rising edge of the last word written
  int          spi_fetch_status[$];
  int          spi_fetch_irq[$];
  longint      spi_write_edge = 0;

  initial begin
    logic [31:0] value;
    logic [31:0] word;
    int          status_bits[$];
    int          irq_bits[$];
    int          status_bit;
    int          irq_bit;

    forever begin
      @(spi_request);
      spi_reply_data = {};
      spi_begin();
      if (spi_request_write) begin
        spi_shift(32'h02, 8, value);
        spi_shift({16'h0, spi_request_address}, 16, value);
        for (int i = 0; i < (spi_request_single ? 1 : spi_request_data.size()); i++) begin
          word = spi_request_single ? spi_request_word : spi_request_data[i];
          spi_shift(word, 32, value);
          if (!spi_abort) begin
            spi_write_edge = spi_rise_edge;
            loss_register_write(spi_request_address + 16'(i), word, spi_rise_time);
          end
        end
      end else begin
        // A word is fetched while the address, the turnaround bits or the
        // word before it shifts, so the bits expected before and after the
        // two groups ahead of it and the word itself are kept.
        status_bits = {};
        irq_bits    = {};
        spi_shift(32'h03, 8, value);
        loss_now(status_bit, irq_bit);
        status_bits.push_back(status_bit);
        irq_bits.push_back(irq_bit);
        spi_shift({16'h0, spi_request_address}, 16, value);
        loss_now(status_bit, irq_bit);
        status_bits.push_back(status_bit);
        irq_bits.push_back(irq_bit);
        spi_shift(32'h0, 8, value);
        if (value[7:0] !== 8'h00)
          fail($sformatf("SPI read of 0x%04h: turnaround bits 0x%02h, expected 0",
                         spi_request_address, value[7:0]));
        for (int i = 0; i < spi_request_count; i++) begin
          loss_now(status_bit, irq_bit);
          status_bits.push_back(status_bit);
          irq_bits.push_back(irq_bit);
          spi_shift(32'h0, 32, value);
          spi_reply_word = value;
          if (!spi_request_single)
            spi_reply_data.push_back(value);
        end
        loss_now(status_bit, irq_bit);
        status_bits.push_back(status_bit);
        irq_bits.push_back(irq_bit);
        spi_fetch_status = {};
        spi_fetch_irq    = {};
        for (int i = 0; i < spi_request_count; i++) begin
          spi_fetch_status.push_back(loss_merge(status_bits[i], status_bits[i + 3]));
          spi_fetch_irq.push_back(loss_merge(irq_bits[i], irq_bits[i + 3]));
        end
      end
      spi_end();
      ->spi_reply;
    end
  end

  task automatic spi_frame(input bit write, input logic [15:0] address, input int count,
                           input logic [31:0] data[$], output logic [31:0] reply[$]);
    while (spi_service_busy)
      @(negedge spi_service_busy);
    spi_service_busy    = 1'b1;
    spi_request_write   = write;
    spi_request_address = address;
    spi_request_count   = count;
    spi_request_single  = 1'b0;
    spi_request_data    = data;
    ->spi_request;
    @(spi_reply);
    reply            = spi_reply_data;
    spi_service_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data[$]);
    logic [31:0] ignored[$];

    spi_frame(1'b1, address, 0, data, ignored);
  endtask

  task automatic spi_read(input logic [15:0] address, input int count, output logic [31:0] data[$]);
    logic [31:0] none[$];

    none = {};
    spi_frame(1'b0, address, count, none, data);
  endtask

  // One word a frame, kept free of queues because it is called everywhere
  task automatic spi_single(input bit write, input logic [15:0] address, input logic [31:0] value,
                            output logic [31:0] reply);
    while (spi_service_busy)
      @(negedge spi_service_busy);
    spi_service_busy    = 1'b1;
    spi_request_write   = write;
    spi_request_address = address;
    spi_request_count   = 1;
    spi_request_single  = 1'b1;
    spi_request_word    = value;
    ->spi_request;
    @(spi_reply);
    reply            = spi_reply_word;
    spi_service_busy = 1'b0;
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;

    spi_single(1'b1, address, value, ignored);
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] value);
    spi_single(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write(input int offset, input logic [31:0] value);
    host_write(REGISTER_BASE + 16'(offset), value);
  endtask

  task automatic reg_read(input int offset, output logic [31:0] value);
    host_read(REGISTER_BASE + 16'(offset), value);
  endtask

  // STATUS[6] and IRQ_STATUS[2] are expected as the bench works them out
  // from fe_clk and the holds, whatever the caller gives for them.
  task automatic expect_register(input int offset, input logic [31:0] mask, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    logic [31:0] checked;
    logic [31:0] expected;

    reg_read(offset, value);
    checked  = mask;
    expected = wanted;
    loss_adjust(offset, 0, checked, expected);
    if ((value & checked) !== (expected & checked))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, offset, value, expected, checked));
  endtask

  // Polls a register until the masked value matches, within a number of reads.
  task automatic wait_register(input int offset, input logic [31:0] mask, input logic [31:0] wanted,
                               input int reads, input string what);
    logic [31:0] value;

    for (int i = 0; i < reads; i++) begin
      reg_read(offset, value);
      if ((value & mask) === (wanted & mask))
        return;
    end
    fail($sformatf("%s: register 0x%02h still 0x%08h after %0d reads, waiting for 0x%08h under mask 0x%08h",
                   what, offset, value, reads, wanted, mask));
  endtask

  // ==========================================================================
  // 64-bit words of the context store and the bank
  // ==========================================================================

  task automatic context_write(input int word, input logic [63:0] value);
    logic [31:0] data[$];

    data = {value[31:0], value[63:32]};
    spi_write(CONTEXT_BASE + 16'(2 * word), data);
  endtask

  task automatic context_read(input int word, output logic [63:0] value);
    logic [31:0] data[$];

    spi_read(CONTEXT_BASE + 16'(2 * word), 2, data);
    value = {data[1], data[0]};
  endtask

  // Writes context words from the bench's image of the store.
  task automatic context_write_range(input int first, input int count);
    logic [31:0] data[$];

    data = {};
    for (int w = first; w < first + count; w++) begin
      data.push_back(context_image[w][31:0]);
      data.push_back(context_image[w][63:32]);
    end
    spi_write(CONTEXT_BASE + 16'(2 * first), data);
  endtask

  task automatic context_read_range(input int first, input int count, output logic [63:0] words[$]);
    logic [31:0] data[$];

    words = {};
    spi_read(CONTEXT_BASE + 16'(2 * first), 2 * count, data);
    for (int i = 0; i < count; i++)
      words.push_back({data[2 * i + 1], data[2 * i]});
  endtask

  task automatic bank_read_range(input int first, input int count, output logic [63:0] words[$]);
    logic [31:0] data[$];

    words = {};
    spi_read(BANK_BASE + 16'(2 * first), 2 * count, data);
    for (int i = 0; i < count; i++)
      words.push_back({data[2 * i + 1], data[2 * i]});
  endtask

  // ==========================================================================
  // Tri-state pins
  // ==========================================================================

  // A released pin follows the weak pull both ways.
  task automatic miso_released(output bit released);
    logic seen_low;
    logic seen_high;

    miso_pull = 1'b0;
    #(0.01);
    seen_low  = spi_miso;
    miso_pull = 1'b1;
    #(0.01);
    seen_high = spi_miso;
    miso_pull = 1'b0;
    released  = (seen_low === 1'b0) && (seen_high === 1'b1);
  endtask

  task automatic tdo_released(output bit released);
    logic seen_low;
    logic seen_high;

    tdo_pull  = 1'b0;
    #(0.01);
    seen_low  = tdo;
    tdo_pull  = 1'b1;
    #(0.01);
    seen_high = tdo;
    tdo_pull  = 1'b0;
    released  = (seen_low === 1'b0) && (seen_high === 1'b1);
  endtask
