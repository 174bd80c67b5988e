// Marigold-PPE burst preamble processor

module ppe #(
  parameter int REPLAY_WIDTH = 1
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [511:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_start,
  input  logic [23:0]  sched_data,
  input  logic         sched_valid,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [159:0] est_data,
  output logic         est_valid,
  input  logic         est_ready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Longest schedule lead kept by the queue, from the closest burst spacing
  localparam int unsigned PASS_CYCLES   = (1024 + REPLAY_WIDTH - 1) / REPLAY_WIDTH;
  localparam int unsigned BURST_SPACING = 4 * PASS_CYCLES + 552;
  localparam int unsigned LEAD_STEPS    = (BURST_SPACING - 64) / 128;
  localparam int unsigned LMAX          = LEAD_STEPS >= 16 ? 2048 : 128 * LEAD_STEPS;

  localparam int W = REPLAY_WIDTH;

  // Clocks, resets and phase flags
  logic clk_half;
  logic clk_qtr;
  logic clk_lane;
  logic rst_core;
  logic rst_core_due;
  logic rst_half;
  logic rst_qtr;
  logic core_phase_qtr;
  logic half_phase_qtr;
  logic in_reset;

  // Capture, schedule queue and correlator
  logic         burst_start;
  logic [63:0]  corr_signs;
  logic         corr_valid;
  logic         corr_done;
  logic         corr_found;
  logic [8:0]   corr_position;
  logic         pair_valid;
  logic [23:0]  pair_word;
  logic         burst_ready;
  logic         ready_half;
  logic [8:0]   ready_position;
  logic [5:0]   ready_onu;
  logic [1:0]   ready_slot;
  logic [15:0]  ready_tag;
  logic [7:0]   ready_seq;
  logic         half_a_free;
  logic         half_b_free;
  logic [15:0]  drop_overrun;
  logic [15:0]  drop_no_word;
  logic [15:0]  drop_short;
  logic [15:0]  drop_no_sync;
  logic [15:0]  words_lost;
  logic [7:0]   seq_number;

  // Sample buffer ports
  logic         buffer_wr_en;
  logic         buffer_wr_half;
  logic [5:0]   buffer_wr_addr;
  logic [511:0] buffer_wr_data;
  logic         buffer_rd_en;
  logic         buffer_rd_half;
  logic [5:0]   buffer_rd_addr;
  logic [511:0] buffer_rd_data;

  // Refinement lanes
  logic                 pre_rd_en;
  logic [6:0]           pre_rd_addr;
  logic [63:0]          pre_rd_data;
  logic                 lane_enable;
  logic                 lane_clear;
  logic                 pass_done_toggle;
  logic                 final_accumulate;
  logic [7:0]           mu;
  logic [15:0]          phase;
  logic [15:0]          freq;
  logic [79:0]          jones;
  logic [32*W+31:0]     lane_symbols;
  logic                 lane_valid;
  logic [4*W-1:0]       reference_signs;
  logic                 reference_valid;
  logic                 reference_last;
  logic [40*W-1:0]      interpolated;
  logic                 interpolated_valid;
  logic [44*W-1:0]      rotated;
  logic [44*W-1:0]      rotated_aligned;
  logic                 rotated_valid;
  logic [48*W-1:0]      equalized;
  logic                 equalized_valid;

  // Pass sums
  logic [23:0]  gp;
  logic [31:0]  gf;
  logic [31:0]  gt;
  logic [31:0]  g_xx_re;
  logic [31:0]  g_xx_im;
  logic [31:0]  g_xy_re;
  logic [31:0]  g_xy_im;
  logic [31:0]  g_yx_re;
  logic [31:0]  g_yx_im;
  logic [31:0]  g_yy_re;
  logic [31:0]  g_yy_im;
  logic [31:0]  r_xx;
  logic [31:0]  r_yy;
  logic [31:0]  r_xy_re;
  logic [31:0]  r_xy_im;

  // Solver and seed table
  logic [127:0] estimate;
  logic         solve_busy;
  logic [127:0] seed_estimate;
  logic         seed_valid;
  logic         seed_busy;

  // Sequencer
  logic         halted;
  logic [4:0]   pc;
  logic         run_clear;
  logic         taking;
  logic         take;
  logic         seed_read;
  logic         pass_start;
  logic         solve_start;
  logic [3:0]   solve_mask;
  logic         seed_write;
  logic         emit;
  logic         release_burst;
  logic         busy;
  logic         burst_half;
  logic [8:0]   burst_position;
  logic [5:0]   burst_onu;
  logic [1:0]   burst_slot;
  logic [15:0]  burst_tag;
  logic [7:0]   burst_seq;

  // Configuration
  logic         run;
  logic [4:0]   seq_pc;
  logic [63:0]  sync_word;
  logic [8:0]   threshold;
  logic         active_bank;
  logic         pre_write;
  logic [6:0]   pre_address;
  logic [63:0]  pre_data;
  logic         store_write;
  logic         store_read;
  logic [4:0]   store_address;
  logic [47:0]  store_write_data;
  logic [47:0]  store_read_data;
  logic         seed_clear;
  logic         counter_clear;

  // Output
  logic         out_free;
  logic [15:0]  bursts_done;
  logic [159:0] record;

  // Clocks and resets
  ppe_clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .clk_half       (clk_half),
    .clk_qtr        (clk_qtr),
    .rst_core       (rst_core),
    .rst_core_due   (rst_core_due),
    .rst_half       (rst_half),
    .rst_qtr        (rst_qtr),
    .core_phase_qtr (core_phase_qtr),
    .half_phase_qtr (half_phase_qtr),
    .in_reset       (in_reset)
  );

  // Capture
  ppe_capture u_capture (
    .clk            (clk_core),
    .rst            (rst_core),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_start      (smp_start),
    .core_phase_qtr (core_phase_qtr),
    .pair_valid     (pair_valid),
    .pair_word      (pair_word),
    .corr_done      (corr_done),
    .corr_found     (corr_found),
    .corr_position  (corr_position),
    .take           (take),
    .release_burst  (release_burst),
    .counter_clear  (counter_clear),
    .burst_start    (burst_start),
    .corr_signs     (corr_signs),
    .corr_valid     (corr_valid),
    .wr_en          (buffer_wr_en),
    .wr_half        (buffer_wr_half),
    .wr_addr        (buffer_wr_addr),
    .wr_data        (buffer_wr_data),
    .ready          (burst_ready),
    .ready_half     (ready_half),
    .ready_position (ready_position),
    .ready_onu      (ready_onu),
    .ready_slot     (ready_slot),
    .ready_tag      (ready_tag),
    .ready_seq      (ready_seq),
    .half_a_free    (half_a_free),
    .half_b_free    (half_b_free),
    .drop_overrun   (drop_overrun),
    .drop_no_word   (drop_no_word),
    .drop_short     (drop_short),
    .drop_no_sync   (drop_no_sync),
    .seq_number     (seq_number)
  );

  // Schedule queue
  ppe_sched_queue #(
    .LMAX (LMAX)
  ) u_sched_queue (
    .clk            (clk_core),
    .rst            (rst_core),
    .sched_data     (sched_data),
    .sched_valid    (sched_valid),
    .burst_start    (burst_start),
    .counter_clear  (counter_clear),
    .core_phase_qtr (core_phase_qtr),
    .pair_valid     (pair_valid),
    .pair_word      (pair_word),
    .words_lost     (words_lost)
  );

  // Correlator
  ppe_correlator u_correlator (
    .clk       (clk_core),
    .rst       (rst_core),
    .start     (burst_start),
    .signs     (corr_signs),
    .valid     (corr_valid),
    .sync_word (sync_word),
    .threshold (threshold),
    .done      (corr_done),
    .found     (corr_found),
    .position  (corr_position)
  );

  // Sample buffer
  ppe_sample_buffer u_sample_buffer (
    .clk     (clk_core),
    .rst     (rst_core),
    .wr_en   (buffer_wr_en),
    .wr_half (buffer_wr_half),
    .wr_addr (buffer_wr_addr),
    .wr_data (buffer_wr_data),
    .rd_en   (buffer_rd_en),
    .rd_half (buffer_rd_half),
    .rd_addr (buffer_rd_addr),
    .rd_data (buffer_rd_data)
  );

  // Replay
  ppe_replay #(
    .REPLAY_WIDTH (REPLAY_WIDTH)
  ) u_replay (
    .clk              (clk_half),
    .rst              (rst_half),
    .half_phase_qtr   (half_phase_qtr),
    .pass_start       (pass_start),
    .burst_half       (burst_half),
    .burst_position   (burst_position),
    .burst_slot       (burst_slot),
    .estimate         (estimate),
    .rd_data          (buffer_rd_data),
    .pre_rd_data      (pre_rd_data),
    .final_accumulate (final_accumulate),
    .rd_en            (buffer_rd_en),
    .rd_half          (buffer_rd_half),
    .rd_addr          (buffer_rd_addr),
    .pre_rd_en        (pre_rd_en),
    .pre_rd_addr      (pre_rd_addr),
    .lane_enable      (lane_enable),
    .lane_clear       (lane_clear),
    .pass_done_toggle (pass_done_toggle),
    .mu               (mu),
    .phase            (phase),
    .freq             (freq),
    .jones            (jones),
    .lane_symbols     (lane_symbols),
    .lane_valid       (lane_valid),
    .reference_signs  (reference_signs),
    .reference_valid  (reference_valid),
    .reference_last   (reference_last)
  );

  // Lane clock gate
  ppe_clock_gate u_lane_gate (
    .clk_in      (clk_half),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .clk_out     (clk_lane)
  );

  // Interpolator
  ppe_interp #(
    .REPLAY_WIDTH (REPLAY_WIDTH)
  ) u_interp (
    .clk           (clk_lane),
    .rst           (rst_half),
    .mu            (mu),
    .symbols       (lane_symbols),
    .symbols_valid (lane_valid),
    .samples       (interpolated),
    .samples_valid (interpolated_valid)
  );

  // Rotator
  ppe_rotator #(
    .REPLAY_WIDTH (REPLAY_WIDTH)
  ) u_rotator (
    .clk           (clk_lane),
    .rst           (rst_half),
    .clear         (lane_clear),
    .phase         (phase),
    .freq          (freq),
    .advance       (lane_valid),
    .samples       (interpolated),
    .samples_valid (interpolated_valid),
    .rotated       (rotated),
    .rotated_valid (rotated_valid)
  );

  // Jones multiplier
  ppe_jones #(
    .REPLAY_WIDTH (REPLAY_WIDTH)
  ) u_jones (
    .clk             (clk_lane),
    .rst             (rst_half),
    .jones           (jones),
    .rotated         (rotated),
    .rotated_valid   (rotated_valid),
    .equalized       (equalized),
    .equalized_valid (equalized_valid),
    .rotated_aligned (rotated_aligned)
  );

  // Compare and accumulate
  ppe_accum #(
    .REPLAY_WIDTH (REPLAY_WIDTH)
  ) u_accum (
    .clk              (clk_lane),
    .rst              (rst_half),
    .clear            (lane_clear),
    .equalized        (equalized),
    .equalized_valid  (equalized_valid),
    .rotated          (rotated_aligned),
    .reference_signs  (reference_signs),
    .reference_valid  (reference_valid),
    .reference_last   (reference_last),
    .final_accumulate (final_accumulate),
    .gp               (gp),
    .gf               (gf),
    .gt               (gt),
    .g_xx_re          (g_xx_re),
    .g_xx_im          (g_xx_im),
    .g_xy_re          (g_xy_re),
    .g_xy_im          (g_xy_im),
    .g_yx_re          (g_yx_re),
    .g_yx_im          (g_yx_im),
    .g_yy_re          (g_yy_re),
    .g_yy_im          (g_yy_im),
    .r_xx             (r_xx),
    .r_yy             (r_yy),
    .r_xy_re          (r_xy_re),
    .r_xy_im          (r_xy_im)
  );

  // Training sequences
  ppe_preamble_store u_preamble_store (
    .clk            (clk_half),
    .rst            (rst_half),
    .half_phase_qtr (half_phase_qtr),
    .active_bank    (active_bank),
    .rd_en          (pre_rd_en),
    .rd_addr        (pre_rd_addr),
    .wr_strobe      (pre_write),
    .wr_addr        (pre_address),
    .wr_data        (pre_data),
    .rd_data        (pre_rd_data)
  );

  // Solver
  ppe_solver u_solver (
    .clk           (clk_qtr),
    .rst           (rst_qtr),
    .solve_start   (solve_start),
    .solve_mask    (solve_mask),
    .seed_load     (seed_valid),
    .seed_estimate (seed_estimate),
    .gp            (gp),
    .gf            (gf),
    .gt            (gt),
    .g_xx_re       (g_xx_re),
    .g_xx_im       (g_xx_im),
    .g_xy_re       (g_xy_re),
    .g_xy_im       (g_xy_im),
    .g_yx_re       (g_yx_re),
    .g_yx_im       (g_yx_im),
    .g_yy_re       (g_yy_re),
    .g_yy_im       (g_yy_im),
    .r_xx          (r_xx),
    .r_yy          (r_yy),
    .r_xy_re       (r_xy_re),
    .r_xy_im       (r_xy_im),
    .estimate      (estimate),
    .solve_busy    (solve_busy)
  );

  // Seed table
  ppe_seed_table u_seed_table (
    .clk              (clk_qtr),
    .rst              (rst_qtr),
    .read             (seed_read),
    .write            (seed_write),
    .onu              (burst_onu),
    .write_estimate   (estimate),
    .clear_all        (seed_clear),
    .read_estimate    (seed_estimate),
    .read_valid_pulse (seed_valid),
    .busy             (seed_busy)
  );

  // Sequencer
  ppe_sequencer u_sequencer (
    .clk              (clk_qtr),
    .rst              (rst_qtr),
    .scan_en          (scan_en),
    .run              (run),
    .seq_pc           (seq_pc),
    .halted           (halted),
    .pc               (pc),
    .run_clear        (run_clear),
    .store_write      (store_write),
    .store_read       (store_read),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .burst_ready      (burst_ready),
    .ready_half       (ready_half),
    .ready_position   (ready_position),
    .ready_onu        (ready_onu),
    .ready_slot       (ready_slot),
    .ready_tag        (ready_tag),
    .ready_seq        (ready_seq),
    .seed_busy        (seed_busy),
    .pass_done_toggle (pass_done_toggle),
    .solve_busy       (solve_busy),
    .out_free         (out_free),
    .taking           (taking),
    .take             (take),
    .seed_read        (seed_read),
    .pass_start       (pass_start),
    .solve_start      (solve_start),
    .solve_mask       (solve_mask),
    .seed_write       (seed_write),
    .emit             (emit),
    .release_burst    (release_burst),
    .busy             (busy),
    .burst_half       (burst_half),
    .burst_position   (burst_position),
    .burst_onu        (burst_onu),
    .burst_slot       (burst_slot),
    .burst_tag        (burst_tag),
    .burst_seq        (burst_seq)
  );

  // APB slave and configuration
  ppe_apb u_apb (
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk_qtr          (clk_qtr),
    .rst_qtr          (rst_qtr),
    .in_reset         (in_reset),
    .halted           (halted),
    .pc               (pc),
    .busy             (busy),
    .taking           (taking),
    .run_clear        (run_clear),
    .half_a_free      (half_a_free),
    .half_b_free      (half_b_free),
    .bursts_done      (bursts_done),
    .drop_overrun     (drop_overrun),
    .drop_no_word     (drop_no_word),
    .drop_no_sync     (drop_no_sync),
    .drop_short       (drop_short),
    .words_lost       (words_lost),
    .seq_number       (seq_number),
    .run              (run),
    .seq_pc           (seq_pc),
    .sync_word        (sync_word),
    .threshold        (threshold),
    .active_bank      (active_bank),
    .pre_write        (pre_write),
    .pre_address      (pre_address),
    .pre_data         (pre_data),
    .store_write      (store_write),
    .store_read       (store_read),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .seed_clear       (seed_clear),
    .counter_clear    (counter_clear)
  );

  // Output
  assign record = {burst_tag, burst_seq, burst_slot, burst_onu, estimate};

  ppe_output u_output (
    .clk_qtr        (clk_qtr),
    .rst_qtr        (rst_qtr),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .rst_core_due   (rst_core_due),
    .core_phase_qtr (core_phase_qtr),
    .emit           (emit),
    .record         (record),
    .est_ready      (est_ready),
    .counter_clear  (counter_clear),
    .out_free       (out_free),
    .est_data       (est_data),
    .est_valid      (est_valid),
    .bursts_done    (bursts_done)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
