// ============================================================================
// tb_codes.svh  Code generator rules and the epoch sweep
// ============================================================================

  localparam int CA_PERIOD  = 1023;
  localparam int L2C_PERIOD = 1534500;
  localparam int CM_PERIOD  = 20460;
  localparam int L5_PERIOD  = 10230;
  localparam int XA_SHORT   = 8190;

  localparam logic [26:0] L2C_FEEDBACK = 27'h1E5_4949;

  // Neuman-Hofman codes, first bit first, so index n is bit 9 - n or 19 - n
  localparam logic [9:0]  NH10 = 10'b0000110101;
  localparam logic [19:0] NH20 = 20'b00000100110101001110;

  localparam int SWEEP_BLOCKS = 2;

  // Code rate range of the sweep, 0.02 chip per sample up to just below the
  // specification's limit of 2.5/7 chip
  localparam logic [31:0] SWEEP_RATE_LOW  = 32'd85899346;
  localparam logic [31:0] SWEEP_RATE_HIGH = 32'd1533916890;

  // ==========================================================================
  // Register steps, stage 1 in bit 0
  // ==========================================================================

  function automatic logic [9:0] g1_step(input logic [9:0] s);
    return {s[8:0], s[2] ^ s[9]};
  endfunction

  function automatic logic [9:0] g2_step(input logic [9:0] s);
    return {s[8:0], s[1] ^ s[2] ^ s[5] ^ s[7] ^ s[8] ^ s[9]};
  endfunction

  function automatic logic [12:0] xa_step(input logic [12:0] s);
    return {s[11:0], s[8] ^ s[9] ^ s[11] ^ s[12]};
  endfunction

  function automatic logic [12:0] xb_step(input logic [12:0] s);
    return {s[11:0], s[0] ^ s[2] ^ s[3] ^ s[5] ^ s[6] ^ s[7] ^ s[11] ^ s[12]};
  endfunction

  function automatic logic [26:0] l2c_step(input logic [26:0] s);
    return {s[25:0], 1'b0} ^ (s[26] ? L2C_FEEDBACK : 27'd0);
  endfunction

  function automatic bit overlay_bit(input bit q5, input logic [4:0] index);
    return q5 ? NH20[19 - index] : NH10[9 - index];
  endfunction

  // ==========================================================================
  // Expected engine fields after whole blocks
  // ==========================================================================

  // Steps context_image of one channel word by word. Each crossed chip comes
  // from the registers at chip_count, after which the registers step or
  // restart as their code's rule says and the counters advance.
  task automatic advance_code_context(input int channel, input int blocks);
    int          base;
    int          code_type;
    int          slots;
    int          crossed;
    int          chip_count;
    int          cm_count;
    bit          q5;
    logic [31:0] carrier_phase;
    logic [31:0] code_fraction;
    logic [31:0] carrier_rate;
    logic [31:0] code_rate;
    logic [26:0] lfsr_a;
    logic [26:0] lfsr_b;
    logic [26:0] start_a;
    logic [26:0] start_b;
    logic [4:0]  overlay_count;
    logic [9:0]  window;
    logic [1:0]  chip;
    longint      total;

    base          = 8 * channel;
    carrier_phase = context_image[base][31:0];
    code_fraction = context_image[base][63:32];
    carrier_rate  = context_image[base + 1][31:0];
    code_rate     = context_image[base + 1][63:32];
    lfsr_a        = context_image[base + 2][26:0];
    lfsr_b        = context_image[base + 2][53:27];
    overlay_count = context_image[base + 2][58:54];
    chip_count    = int'(context_image[base + 3][20:0]);
    cm_count      = int'(context_image[base + 3][35:21]);
    window        = context_image[base + 3][45:36];
    start_a       = context_image[base + 4][26:0];
    start_b       = context_image[base + 4][53:27];
    code_type     = int'(context_image[base + 5][3:2]);
    slots         = int'(context_image[base + 5][5:4]);
    q5            = context_image[base + 5][6];

    for (int word = 0; word < 128 * blocks; word++) begin
      carrier_phase = carrier_phase + 32'd8 * carrier_rate;
      total         = longint'(code_fraction) + 8 * longint'(code_rate);
      crossed       = int'(total >>> 32);
      code_fraction = total[31:0];

      for (int step = 0; step < crossed; step++) begin
        case (code_type)
          CODE_CA: begin
            chip   = {1'b1, lfsr_a[9] ^ lfsr_b[9]};
            lfsr_a = {17'd0, g1_step(lfsr_a[9:0])};
            lfsr_b = {17'd0, g2_step(lfsr_b[9:0])};
          end
          CODE_L2C: begin
            if (chip_count % 2 == 0) begin
              chip   = (slots == 1 || slots == 2) ? {1'b1, lfsr_a[26]} : 2'b00;
              lfsr_a = (cm_count == CM_PERIOD - 2) ? start_a : l2c_step(lfsr_a);
            end else begin
              chip   = (slots != 1) ? {1'b1, lfsr_b[26]} : 2'b00;
              lfsr_b = (chip_count == L2C_PERIOD - 1) ? start_b : l2c_step(lfsr_b);
            end
          end
          default: begin
            chip   = {1'b1, lfsr_a[12] ^ lfsr_b[12] ^ overlay_bit(q5, overlay_count)};
            lfsr_a = (chip_count == XA_SHORT - 1 || chip_count == L5_PERIOD - 1) ? 27'h1FFF
                                                                               : {14'd0, xa_step(lfsr_a[12:0])};
            lfsr_b = (chip_count == L5_PERIOD - 1) ? {14'd0, start_b[12:0]} : {14'd0, xb_step(lfsr_b[12:0])};
          end
        endcase
        window = {chip, window[9:2]};

        case (code_type)
          CODE_CA:
            chip_count = (chip_count + 1) % CA_PERIOD;
          CODE_L2C: begin
            chip_count = (chip_count + 1) % L2C_PERIOD;
            cm_count   = (cm_count + 1) % CM_PERIOD;
          end
          default: begin
            chip_count = (chip_count + 1) % L5_PERIOD;
            if (chip_count == 0)
              overlay_count = (int'(overlay_count) + 1 == (q5 ? 20 : 10)) ? 5'd0 : overlay_count + 5'd1;
          end
        endcase
      end
    end

    context_image[base]     = {code_fraction, carrier_phase};
    context_image[base + 2] = {context_image[base + 2][63:59], overlay_count, lfsr_b, lfsr_a};
    context_image[base + 3] = {context_image[base + 3][63:46], window, 15'(cm_count), 21'(chip_count)};
  endtask

  // ==========================================================================
  // Sweep over epochs and restarts
  // ==========================================================================

  // Channel c meets one event of the table below within the sweep's blocks,
  // at a random chip, or at the first, second or third chip crossed when
  // c mod 6 is 0, 1 or 2.
  //   0 to 5    C/A epoch
  //   6 to 8    L2C CL epoch, slot select 0, 1, 2
  //   9 to 11   L2C CM restart, slot select 0, 1, 2
  //   12 to 14  L5 XA short cycle, I5 and Q5
  //   15 to 23  L5 epoch, I5 and Q5, the overlay wrapping on every third
  task automatic set_epoch_context(input int channel);
    logic [31:0] carrier_phase;
    logic [31:0] code_fraction;
    logic [31:0] carrier_rate;
    logic [31:0] code_rate;
    logic [26:0] lfsr_a;
    logic [26:0] lfsr_b;
    logic [26:0] start_a;
    logic [26:0] start_b;
    logic [4:0]  overlay_count;
    int          event_chip;
    int          distance;
    int          chips;
    int          chip_count;
    int          cm_count;
    int          slots;
    bit          q5;

    carrier_phase = $urandom;
    carrier_rate  = $urandom;
    code_fraction = $urandom;
    code_rate     = $urandom_range(SWEEP_RATE_HIGH, SWEEP_RATE_LOW);
    chips = int'((longint'(code_fraction) + longint'(SAMPLES_PER_BLOCK * SWEEP_BLOCKS) * longint'(code_rate)) >>> 32);
    case (channel % 6)
      0:       distance = 1;
      1:       distance = 2;
      2:       distance = 3;
      default: distance = $urandom_range(chips, 4);
    endcase

    slots         = 0;
    q5            = 1'b0;
    start_a       = 27'h0;
    start_b       = 27'h0;
    overlay_count = 5'd0;
    cm_count      = 0;
    if (channel < 6) begin
      event_chip = CA_PERIOD - 1;
      lfsr_a     = 27'($urandom_range(1023, 1));
      lfsr_b     = 27'($urandom_range(1023, 1));
    end else if (channel < 12) begin
      slots      = channel % 3;
      event_chip = (channel < 9) ? L2C_PERIOD - 1 : CM_PERIOD * $urandom_range(73, 0) + CM_PERIOD - 2;
      lfsr_a     = 27'($urandom_range(27'h7FF_FFFF, 1));
      lfsr_b     = 27'($urandom_range(27'h7FF_FFFF, 1));
      start_a    = 27'($urandom_range(27'h7FF_FFFF, 1));
      start_b    = 27'($urandom_range(27'h7FF_FFFF, 1));
    end else begin
      q5            = channel[0];
      event_chip    = (channel < 15) ? XA_SHORT - 1 : L5_PERIOD - 1;
      lfsr_a        = 27'($urandom_range(8191, 1));
      lfsr_b        = 27'($urandom_range(8191, 1));
      start_b       = 27'($urandom_range(8191, 1));
      overlay_count = (channel % 3 == 0) ? (q5 ? 5'd19 : 5'd9) : 5'($urandom_range(q5 ? 19 : 9, 0));
    end
    chip_count = event_chip + 1 - distance;

    // The engine restarts CM when its count wraps, so a count that has just
    // passed the last CM chip needs the start state already loaded, as every
    // consistent context has.
    if (channel >= 6 && channel < 12) begin
      cm_count = chip_count % CM_PERIOD;
      if (cm_count == CM_PERIOD - 1)
        lfsr_a = start_a;
    end

    set_context(channel, carrier_phase, code_fraction, carrier_rate, code_rate, lfsr_a, lfsr_b, overlay_count,
                21'(chip_count), 15'(cm_count), 10'($urandom), start_a, start_b,
                (channel < 6) ? BAND_L1 : (channel < 12) ? BAND_L2 : BAND_L5,
                (channel < 6) ? CODE_CA : (channel < 12) ? CODE_L2C : CODE_L5, slots, q5);
  endtask

  // Runs 24 sweep channels for SWEEP_BLOCKS blocks from a chip reset and
  // compares every context word with the rules above.
  task automatic check_code_generator();
    logic [31:0] first_block;
    logic [63:0] words[$];
    logic [63:0] loaded [0:8*CHANNELS-1];

    chip_reset(CHIP_RESET_MIN_NS);
    for (int c = 0; c < CHANNELS; c++)
      set_epoch_context(c);
    context_write_range(0, 8 * CHANNELS);
    for (int w = 0; w < 8 * CHANNELS; w++)
      loaded[w] = context_image[w];

    reg_read(REG_BLOCK_COUNT, first_block);
    reg_write(REG_CHANNEL_ENABLE, 32'h00FF_FFFF);
    reg_write(REG_CONTROL, ENGINE_RUN | CPU_RESET);
    sample_source = SOURCE_RANDOM;
    fe_last_index = -1;
    fe_start();
    wait_block_count(int'(first_block) + SWEEP_BLOCKS, "code generator sweep");
    reg_write(REG_CHANNEL_ENABLE, 32'h0);
    fe_stop();
    wait_register(REG_STATUS, ENGINE_BUSY, 32'h0, 20, "code generator sweep: engine idle");

    for (int c = 0; c < CHANNELS; c++)
      advance_code_context(c, SWEEP_BLOCKS);
    context_read_range(0, 8 * CHANNELS, words);
    for (int w = 0; w < 8 * CHANNELS; w++)
      if (words[w] !== context_image[w])
        fail($sformatf("code generator sweep: channel %0d word %0d: read 0x%016h, expected 0x%016h (loaded 0x%016h)",
                       w / 8, w % 8, words[w], context_image[w], loaded[w]));
  endtask
