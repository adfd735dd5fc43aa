// ============================================================================
// code_generator.sv  C/A, L2C and L5 chips, five-chip window
// ============================================================================

module code_generator (
  input  logic        clk,

  input  logic        e0_valid,
  input  logic        e0_last,
  input  logic [1:0]  chips_crossed,

  input  logic [26:0] next_lfsr_a,
  input  logic [26:0] next_lfsr_b,
  input  logic [4:0]  next_overlay_count,
  input  logic [20:0] next_chip_count,
  input  logic [14:0] next_cm_count,
  input  logic [9:0]  next_window,
  input  logic [26:0] next_start_a,
  input  logic [26:0] next_start_b,
  input  logic [1:0]  next_code_type,
  input  logic [1:0]  next_l2c_slots,
  input  logic        next_l5_q5,

  output logic [9:0]  e1_window,
  output logic [26:0] wb_lfsr_a,
  output logic [26:0] wb_lfsr_b,
  output logic [4:0]  wb_overlay_count,
  output logic [20:0] wb_chip_count,
  output logic [14:0] wb_cm_count,
  output logic [9:0]  wb_window,

  // Engine gate check
  output logic [288:0] generator_next,
  output logic [288:0] generator_current
);

  localparam logic [1:0]  CODE_CA   = 2'd0;
  localparam logic [1:0]  CODE_L2C  = 2'd1;
  localparam logic [1:0]  CODE_L5   = 2'd2;

  localparam int          CA_PERIOD    = 1023;
  localparam int          L2C_PERIOD   = 1534500;
  localparam int          CM_PERIOD    = 20460;
  localparam int          L5_PERIOD    = 10230;
  localparam int          XA_SHORT     = 8190;

  // L2C feedback taps for a left shift with stage 1 in bit 0. These are the
  // taps of the reciprocal polynomial, so the start states of IS-GPS-200 load
  // bit-reversed.
  localparam logic [26:0] L2C_FEEDBACK = 27'h1e54949;

  // Neuman-Hofman bits, overlay index n in bit n
  localparam logic [31:0] I5_OVERLAY   = 32'h0000_02B0;
  localparam logic [31:0] Q5_OVERLAY   = 32'h0007_2B20;

  // One step of each register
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

  // XA after 0, 1 and 2 steps from its restart state of all ones
  localparam logic [12:0] XA_RESTART_0 = 13'h1FFF;
  localparam logic [12:0] XA_RESTART_1 = xa_step(XA_RESTART_0);
  localparam logic [12:0] XA_RESTART_2 = xa_step(XA_RESTART_1);

  // Code type, decoded as the context loads
  logic        code_ca;
  logic        code_l2c;
  logic        code_l5;
  logic [1:0]  l2c_slots;
  logic        l5_q5;
  logic [26:0] start_a;
  logic [26:0] start_b;

  logic [26:0] lfsr_a;
  logic [26:0] lfsr_b;
  logic [20:0] chip_count;
  logic [14:0] cm_count;
  logic [4:0]  overlay_count;
  logic [9:0]  window;

  logic        continuing;

  logic [26:0] lfsr_a_next;
  logic [26:0] lfsr_b_next;
  logic [20:0] chip_count_next;
  logic [14:0] cm_count_next;
  logic [4:0]  overlay_count_next;
  logic [9:0]  window_next;
  logic [3:1]  epoch_at_next;
  logic [3:1]  short_at_next;
  logic [3:1]  cm_wrap_at_next;
  logic        code_ca_next;
  logic        code_l2c_next;
  logic        code_l5_next;
  logic [1:0]  l2c_slots_next;
  logic        l5_q5_next;
  logic [26:0] start_a_next;
  logic [26:0] start_b_next;
  logic [26:0] wb_lfsr_a_next;
  logic [26:0] wb_lfsr_b_next;
  logic [20:0] wb_chip_count_next;
  logic [14:0] wb_cm_count_next;
  logic [4:0]  wb_overlay_count_next;
  logic [9:0]  wb_window_next;

  logic [3:1]  epoch_at;
  logic [3:1]  short_at;
  logic [3:1]  cm_wrap_at;
  logic [6:1]  epoch_near;
  logic [6:1]  short_near;
  logic [6:1]  cm_wrap_near;
  logic [3:1]  load_epoch_at;
  logic [3:1]  load_short_at;
  logic [3:1]  load_cm_wrap_at;
  logic [3:1]  step_epoch_at;
  logic [3:1]  step_short_at;
  logic [3:1]  step_cm_wrap_at;
  logic        chip_held;
  logic [4:0]  overlay_step;
  logic        cm_slot;
  logic        cl_slot;
  logic [3:0]  chip_odd;

  logic [3:0][26:0] state_a;
  logic [3:0][26:0] state_b;
  logic [3:0][9:0]  ca_a;
  logic [3:0][9:0]  ca_b;
  logic [3:0][12:0] l5_a;
  logic [3:0][12:0] l5_b;
  logic [2:0][26:0] l2c_a;
  logic [2:0][26:0] l2c_b;
  logic [2:0][12:0] xb_restart;
  logic [26:0]      cm_restart;
  logic [26:0]      cl_restart;
  logic [3:0][20:0] chip_index;
  logic [3:0][14:0] cm_index;
  logic [3:0][4:0]  overlay_index;
  logic [2:0][1:0]  chip;
  logic [3:0][9:0]  window_shifted;

  assign chip_index[0] = chip_count;
  assign cm_index[0] = cm_count;
  assign overlay_index[0] = overlay_count;

  // Epoch and short-cycle flags of the next three steps
  // The flags are registered, so the compares stay off the path into the
  // window. A count that moves k chips meets its wrap i steps later exactly
  // when it now sits i + k steps before it, so the next flags come from
  // compares on the present count. A count that does not step keeps its
  // flags.
  always_comb begin
    for (int j = 1; j <= 6; j++) begin
      if (code_l2c) begin
        epoch_near[j] = (chip_count == 21'(L2C_PERIOD - j));
      end else if (code_l5) begin
        epoch_near[j] = (chip_count == 21'(L5_PERIOD - j));
      end else begin
        epoch_near[j] = (chip_count == 21'(CA_PERIOD - j));
      end
      short_near[j] = (chip_count == 21'(XA_SHORT - j));
      cm_wrap_near[j] = (cm_count == 15'(CM_PERIOD - j));
    end
  end

  always_comb begin
    for (int i = 1; i <= 3; i++) begin
      case (next_code_type)
        CODE_L2C: load_epoch_at[i] = (next_chip_count == 21'(L2C_PERIOD - i));
        CODE_L5:  load_epoch_at[i] = (next_chip_count == 21'(L5_PERIOD - i));
        default:  load_epoch_at[i] = (next_chip_count == 21'(CA_PERIOD - i));
      endcase
      load_short_at[i] = (next_chip_count == 21'(XA_SHORT - i));
      load_cm_wrap_at[i] = (next_cm_count == 15'(CM_PERIOD - i));
    end
  end

  assign chip_held = !code_ca && !code_l2c && !code_l5;

  always_comb begin
    for (int i = 1; i <= 3; i++) begin
      step_epoch_at[i] = epoch_near[i];
      step_short_at[i] = short_near[i];
      step_cm_wrap_at[i] = cm_wrap_near[i];
      if (!chip_held) begin
        step_epoch_at[i] = epoch_near[i + int'(chips_crossed)];
        step_short_at[i] = short_near[i + int'(chips_crossed)];
      end
      if (code_l2c) begin
        step_cm_wrap_at[i] = cm_wrap_near[i + int'(chips_crossed)];
      end
    end
  end

  assign overlay_step = ((overlay_count + 5'd1) >= (l5_q5 ? 5'd20 : 5'd10)) ? 5'd0 : overlay_count + 5'd1;

  // Counters after one, two and three steps
  always_comb begin
    for (int i = 1; i <= 3; i++) begin
      chip_index[i] = chip_count + 21'(i);
      cm_index[i] = cm_count + 15'(i);
      overlay_index[i] = overlay_count;
      for (int l = 1; l <= i; l++) begin
        if (epoch_at[l]) begin
          chip_index[i] = 21'(i - l);
          overlay_index[i] = overlay_step;
        end
        if (cm_wrap_at[l]) begin
          cm_index[i] = 15'(i - l);
        end
      end
      if (!code_l2c) begin
        cm_index[i] = cm_count;
      end
      if (!code_l5) begin
        overlay_index[i] = overlay_count;
      end
      if (chip_held) begin
        chip_index[i] = chip_count;
      end
    end
  end

  // Parity of the chip that each state produces
  // The L2C period is even, so parity follows from chip_count[0] across a wrap.
  assign chip_odd = {!chip_count[0], chip_count[0], !chip_count[0], chip_count[0]};

  // Register states after one, two and three steps
  // Each code's registers step freely in pure XOR chains, and a restart that
  // falls inside the word replaces a chain by its restart value stepped on.
  // The flags then only drive the final select, not the feedback.
  assign ca_a[0] = lfsr_a[9:0];
  assign ca_b[0] = lfsr_b[9:0];
  assign l5_a[0] = lfsr_a[12:0];
  assign l5_b[0] = lfsr_b[12:0];
  assign l2c_a[0] = lfsr_a;
  assign l2c_b[0] = lfsr_b;
  assign state_a[0] = lfsr_a;
  assign state_b[0] = lfsr_b;

  for (genvar i = 1; i <= 3; i++) begin : g_chain
    assign ca_a[i] = g1_step(ca_a[i-1]);
    assign ca_b[i] = g2_step(ca_b[i-1]);
    assign l5_a[i] = xa_step(l5_a[i-1]);
    assign l5_b[i] = xb_step(l5_b[i-1]);
  end

  assign l2c_a[1] = l2c_step(lfsr_a);
  assign l2c_a[2] = l2c_step(l2c_a[1]);
  assign l2c_b[1] = l2c_step(lfsr_b);
  assign l2c_b[2] = l2c_step(l2c_b[1]);

  assign xb_restart[0] = start_b[12:0];
  assign xb_restart[1] = xb_step(start_b[12:0]);
  assign xb_restart[2] = xb_step(xb_restart[1]);
  assign cm_restart = l2c_step(start_a);
  assign cl_restart = l2c_step(start_b);

  // An even chip count steps CM in steps 1 and 3 and CL in step 2, and an
  // odd one the other way round.
  always_comb begin
    for (int i = 1; i <= 3; i++) begin
      if (code_ca) begin
        state_a[i] = {17'd0, ca_a[i]};
        state_b[i] = {17'd0, ca_b[i]};
      end else if (code_l2c) begin
        state_a[i] = l2c_a[(i + 1 - int'(chip_count[0])) / 2];
        state_b[i] = l2c_b[(i + int'(chip_count[0])) / 2];
        for (int l = 1; l <= i; l++) begin
          if (cm_wrap_at[l]) begin
            if ((i == l) || ((i - l == 1) && chip_odd[l])) begin
              state_a[i] = start_a;
            end else begin
              state_a[i] = cm_restart;
            end
          end
          if (epoch_at[l]) begin
            if ((i == l) || ((i - l == 1) && !chip_odd[l])) begin
              state_b[i] = start_b;
            end else begin
              state_b[i] = cl_restart;
            end
          end
        end
      end else if (code_l5) begin
        state_a[i] = {14'd0, l5_a[i]};
        state_b[i] = {14'd0, l5_b[i]};
        for (int l = 1; l <= i; l++) begin
          if (short_at[l] || epoch_at[l]) begin
            case (i - l)
              0: state_a[i] = {14'd0, XA_RESTART_0};
              1: state_a[i] = {14'd0, XA_RESTART_1};
              default: state_a[i] = {14'd0, XA_RESTART_2};
            endcase
          end
          if (epoch_at[l]) begin
            state_b[i] = {14'd0, xb_restart[i-l]};
          end
        end
      end else begin
        state_a[i] = lfsr_a;
        state_b[i] = lfsr_b;
      end
    end
  end

  // Chips produced by the first three states
  // A chip outside the selected L2C slots is stored as 00, so the window
  // holds a zero there.
  assign cm_slot = (l2c_slots == 2'd1) || (l2c_slots == 2'd2);
  assign cl_slot = (l2c_slots != 2'd1);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (code_ca) begin
        chip[i] = {1'b1, state_a[i][9] ^ state_b[i][9]};
      end else if (code_l2c) begin
        if (chip_odd[i]) begin
          chip[i] = {cl_slot, cl_slot & state_b[i][26]};
        end else begin
          chip[i] = {cm_slot, cm_slot & state_a[i][26]};
        end
      end else if (code_l5) begin
        chip[i] = {1'b1, state_a[i][12] ^ state_b[i][12]
                        ^ (l5_q5 ? Q5_OVERLAY[overlay_index[i]] : I5_OVERLAY[overlay_index[i]])};
      end else begin
        chip[i] = 2'b00;
      end
    end
  end

  // Window after zero to three chips
  assign window_shifted[0] = window;
  assign window_shifted[1] = {chip[0], window[9:2]};
  assign window_shifted[2] = {chip[1], chip[0], window[9:4]};
  assign window_shifted[3] = {chip[2], chip[1], chip[0], window[9:6]};

  // Running state
  // Every cycle that does not continue a channel loads the next context, which
  // is stable in the cycle before a first word.
  assign continuing = e0_valid && !e0_last;

  always_comb begin
    code_ca_next = code_ca;
    code_l2c_next = code_l2c;
    code_l5_next = code_l5;
    l2c_slots_next = l2c_slots;
    l5_q5_next = l5_q5;
    start_a_next = start_a;
    start_b_next = start_b;
    if (continuing) begin
      lfsr_a_next = state_a[chips_crossed];
      lfsr_b_next = state_b[chips_crossed];
      chip_count_next = chip_index[chips_crossed];
      cm_count_next = cm_index[chips_crossed];
      overlay_count_next = overlay_index[chips_crossed];
      window_next = window_shifted[chips_crossed];
      epoch_at_next = step_epoch_at;
      short_at_next = step_short_at;
      cm_wrap_at_next = step_cm_wrap_at;
    end else begin
      lfsr_a_next = next_lfsr_a;
      lfsr_b_next = next_lfsr_b;
      chip_count_next = next_chip_count;
      cm_count_next = next_cm_count;
      overlay_count_next = next_overlay_count;
      window_next = next_window;
      epoch_at_next = load_epoch_at;
      short_at_next = load_short_at;
      cm_wrap_at_next = load_cm_wrap_at;
      code_ca_next = (next_code_type == CODE_CA);
      code_l2c_next = (next_code_type == CODE_L2C);
      code_l5_next = (next_code_type == CODE_L5);
      l2c_slots_next = next_l2c_slots;
      l5_q5_next = next_l5_q5;
      start_a_next = next_start_a;
      start_b_next = next_start_b;
    end
  end

  // Write-back of a channel's last word
  always_comb begin
    wb_lfsr_a_next = wb_lfsr_a;
    wb_lfsr_b_next = wb_lfsr_b;
    wb_chip_count_next = wb_chip_count;
    wb_cm_count_next = wb_cm_count;
    wb_overlay_count_next = wb_overlay_count;
    wb_window_next = wb_window;
    if (e0_valid && e0_last) begin
      wb_lfsr_a_next = state_a[chips_crossed];
      wb_lfsr_b_next = state_b[chips_crossed];
      wb_chip_count_next = chip_index[chips_crossed];
      wb_cm_count_next = cm_index[chips_crossed];
      wb_overlay_count_next = overlay_index[chips_crossed];
      wb_window_next = window_shifted[chips_crossed];
    end
  end

  always_ff @(posedge clk) begin
    lfsr_a <= lfsr_a_next;
    lfsr_b <= lfsr_b_next;
    chip_count <= chip_count_next;
    cm_count <= cm_count_next;
    overlay_count <= overlay_count_next;
    window <= window_next;
    epoch_at <= epoch_at_next;
    short_at <= short_at_next;
    cm_wrap_at <= cm_wrap_at_next;
    code_ca <= code_ca_next;
    code_l2c <= code_l2c_next;
    code_l5 <= code_l5_next;
    l2c_slots <= l2c_slots_next;
    l5_q5 <= l5_q5_next;
    start_a <= start_a_next;
    start_b <= start_b_next;
    wb_lfsr_a <= wb_lfsr_a_next;
    wb_lfsr_b <= wb_lfsr_b_next;
    wb_chip_count <= wb_chip_count_next;
    wb_cm_count <= wb_cm_count_next;
    wb_overlay_count <= wb_overlay_count_next;
    wb_window <= wb_window_next;
  end

  always_ff @(posedge clk) begin
    e1_window <= window;
  end

  // Registers under the gate check
  assign generator_current = {lfsr_a, lfsr_b, chip_count, cm_count, overlay_count, window,
                              epoch_at, short_at, cm_wrap_at,
                              code_ca, code_l2c, code_l5, l2c_slots, l5_q5, start_a, start_b,
                              wb_lfsr_a, wb_lfsr_b, wb_chip_count, wb_cm_count,
                              wb_overlay_count, wb_window, e1_window};
  assign generator_next = {lfsr_a_next, lfsr_b_next, chip_count_next, cm_count_next,
                           overlay_count_next, window_next,
                           epoch_at_next, short_at_next, cm_wrap_at_next,
                           code_ca_next, code_l2c_next, code_l5_next, l2c_slots_next, l5_q5_next,
                           start_a_next, start_b_next,
                           wb_lfsr_a_next, wb_lfsr_b_next, wb_chip_count_next, wb_cm_count_next,
                           wb_overlay_count_next, wb_window_next, window};

endmodule
