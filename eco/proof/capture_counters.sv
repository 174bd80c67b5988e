// Capture loss counters under proof

module capture_counters (
  input logic         clk,
  input logic         rst,
  input logic [511:0] smp_data,
  input logic         smp_valid,
  input logic         smp_start,
  input logic         core_phase_qtr,
  input logic         pair_valid,
  input logic [23:0]  pair_word,
  input logic         corr_done,
  input logic         corr_found,
  input logic [8:0]   corr_position,
  input logic         take,
  input logic         release_burst,
  input logic         counter_clear
);

  logic [15:0] drop_overrun;
  logic [15:0] drop_no_word;
  logic [15:0] drop_short;
  logic [15:0] drop_no_sync;
  logic        check_overrun;
  logic        check_no_word;
  logic        cut_short;
  logic        finish;
  logic        finish_found;
  logic        clear_pending;
  logic        clear;

  // The increments and the clear are internal nets, made ports of ppe_capture by the proof script.
  ppe_capture u_capture (
    .clk,
    .rst,
    .smp_data,
    .smp_valid,
    .smp_start,
    .core_phase_qtr,
    .pair_valid,
    .pair_word,
    .corr_done,
    .corr_found,
    .corr_position,
    .take,
    .release_burst,
    .counter_clear,
    .burst_start    (),
    .corr_signs     (),
    .corr_valid     (),
    .wr_en          (),
    .wr_half        (),
    .wr_addr        (),
    .wr_data        (),
    .ready          (),
    .ready_half     (),
    .ready_position (),
    .ready_onu      (),
    .ready_slot     (),
    .ready_tag      (),
    .ready_seq      (),
    .half_a_free    (),
    .half_b_free    (),
    .drop_overrun,
    .drop_no_word,
    .drop_short,
    .drop_no_sync,
    .seq_number     (),
    .check_overrun,
    .check_no_word,
    .cut_short,
    .finish,
    .finish_found,
    .clear_pending
  );

  assign clear = rst || clear_pending;

  // Check each counter
  saturating_counter_check drop_overrun_check (
    .clk,
    .clear,
    .increment ({1'b0, check_overrun}),
    .count     (drop_overrun)
  );

  saturating_counter_check drop_no_word_check (
    .clk,
    .clear,
    .increment ({1'b0, check_no_word}),
    .count     (drop_no_word)
  );

  saturating_counter_check drop_short_check (
    .clk,
    .clear,
    .increment ({1'b0, cut_short}),
    .count     (drop_short)
  );

  saturating_counter_check drop_no_sync_check (
    .clk,
    .clear,
    .increment ({1'b0, finish && !finish_found}),
    .count     (drop_no_sync)
  );

endmodule
