// Schedule queue loss counter under proof

module queue_counters (
  input logic        clk,
  input logic        rst,
  input logic [23:0] sched_data,
  input logic        sched_valid,
  input logic        burst_start,
  input logic        counter_clear,
  input logic        core_phase_qtr
);

  logic [15:0] words_lost;
  logic        lost;
  logic        clear_pending;
  logic        clear;

  // The loss and the clear are internal nets, made ports of ppe_sched_queue by the proof script.
  ppe_sched_queue u_queue (
    .clk,
    .rst,
    .sched_data,
    .sched_valid,
    .burst_start,
    .counter_clear,
    .core_phase_qtr,
    .pair_valid     (),
    .pair_word      (),
    .words_lost,
    .lost,
    .clear_pending
  );

  assign clear = rst || clear_pending;

  // Check the counter
  // The queue loses at most one word a cycle, since it holds one word.
  saturating_counter_check words_lost_check (
    .clk,
    .clear,
    .increment ({1'b0, lost}),
    .count     (words_lost)
  );

endmodule
