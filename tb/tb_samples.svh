// ============================================================================
// tb_samples.svh  Sample clock and sample player
// ============================================================================

  // ==========================================================================
  // Sources
  // ==========================================================================

  localparam int SOURCE_ZERO      = 0;
  localparam int SOURCE_FILE      = 1;
  localparam int SOURCE_STATIC    = 2;
  localparam int SOURCE_ALTERNATE = 3;
  localparam int SOURCE_RANDOM    = 4;
  localparam int SOURCE_WORDS     = 5;

  localparam int MAX_FILE_SAMPLES = 4096;
  localparam int MAX_BLOCKS       = 256;

  // Pins change this long after fe_clk rises, inside the 0 to 12 ns window.
  localparam real FE_DATA_DELAY = 4.0;

  // Extra edges after the last wanted sample, so that the capture pipeline
  // writes its last word and flips the half toggle.
  localparam int FE_FLUSH_EDGES = 16;

  int          sample_source = SOURCE_ZERO;
  logic [11:0] file_samples [0:MAX_FILE_SAMPLES-1];
  int          file_sample_count = 0;
  int          file_offset       = 0;
  logic [11:0] block_values [0:MAX_BLOCKS-1];

  // Index of the sample that the next rising edge captures. It is negative
  // while the sample domain's reset synchronizer clears.
  int      fe_index          = -2;
  bit      fe_enable         = 1'b0;
  bit      fe_active         = 1'b0;
  int      fe_last_index     = -1;
  int      fe_edges          = 0;
  realtime block_end_time [0:MAX_BLOCKS-1];

  // Packed sample of all bands: [1:0] L1 I, [3:2] L1 Q, [5:4] L2 I,
  // [7:6] L2 Q, [9:8] L5 I, [11:10] L5 Q.
  function automatic logic [11:0] sample_value(input int index);
    logic [11:0] base;

    base = 12'h999;
    if (index < 0)
      return 12'h000;
    case (sample_source)
      SOURCE_FILE:
        if (index < file_offset)
          return block_values[(index / SAMPLES_PER_BLOCK) % MAX_BLOCKS];
        else if (index - file_offset < file_sample_count)
          return file_samples[index - file_offset];
        else
          return 12'h000;
      SOURCE_STATIC:
        return block_values[(index / SAMPLES_PER_BLOCK) % MAX_BLOCKS];
      // Samples alternate inside a word and each buffer word is the
      // complement of the one before, so the engine sees every word toggle.
      SOURCE_ALTERNATE:
        return (((index + index / 8) % 2) == 1) ? ~base : base;
      SOURCE_RANDOM:
        return 12'($urandom);
      SOURCE_WORDS:
        return (((index / 8) % 2) == 1) ? 12'hFFF : 12'h555;
      default:
        return 12'h000;
    endcase
  endfunction

  task automatic drive_sample(input int index);
    logic [11:0] value;

    value   = sample_value(index);
    fe_l1_i = value[1:0];
    fe_l1_q = value[3:2];
    fe_l2_i = value[5:4];
    fe_l2_q = value[7:6];
    fe_l5_i = value[9:8];
    fe_l5_q = value[11:10];
  endtask

  // ==========================================================================
  // Sample clock
  // ==========================================================================

  task automatic fe_cycle();
    fe_clk = 1'b1;
    fe_edges++;
    loss_fe_edge(fe_index);
    if (fe_index >= 0 && (fe_index % SAMPLES_PER_BLOCK) == SAMPLES_PER_BLOCK - 1
        && fe_index / SAMPLES_PER_BLOCK < MAX_BLOCKS)
      block_end_time[fe_index / SAMPLES_PER_BLOCK] = $realtime;
    fe_index++;
    #(FE_DATA_DELAY);
    drive_sample(fe_index);
    #(fe_period_ns / 2.0 - FE_DATA_DELAY);
    fe_clk = 1'b0;
    #(fe_period_ns / 2.0);
  endtask

  // Called when a raw sample-domain reset rises while fe_clk is low or
  // stopped: the third rising edge after it captures sample 0.
  task automatic fe_restart_stream();
    fe_index = -2;
    drive_sample(fe_index);
    loss_stream_restarted();
  endtask

  // The pins are driven again before the first edge, because the source
  // may have changed while the clock was stopped.
  task automatic fe_start();
    drive_sample(fe_index);
    fe_enable = 1'b1;
    fe_active = 1'b1;
    fork
      begin
        while (fe_enable && (fe_last_index < 0 || fe_index <= fe_last_index + FE_FLUSH_EDGES))
          fe_cycle();
        fe_active = 1'b0;
      end
    join_none
  endtask

  task automatic fe_stop();
    fe_enable = 1'b0;
    wait (!fe_active);
  endtask

  // Runs the sample clock in the foreground until a sample has been captured
  // and flushed, then leaves it stopped.
  task automatic fe_run_to(input int index);
    if (fe_active)
      fe_stop();
    drive_sample(fe_index);
    while (fe_index <= index + FE_FLUSH_EDGES)
      fe_cycle();
  endtask

  task automatic fe_pulses(input int count);
    drive_sample(fe_index);
    repeat (count)
      fe_cycle();
  endtask

  // Waits for the free-running player to capture a sample.
  task automatic fe_wait_index(input int index);
    while (fe_index <= index)
      @(negedge fe_clk);
  endtask

  task automatic load_samples(input string path);
    for (int i = 0; i < MAX_FILE_SAMPLES; i++)
      file_samples[i] = 12'h000;
    $readmemh(path, file_samples);
    file_sample_count = MAX_FILE_SAMPLES;
  endtask
