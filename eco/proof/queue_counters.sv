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
  logic [1:0]  lost_increment;
  logic        clear_pending;
  logic        clear;

  // The increment and the clear are internal nets, made ports of ppe_sched_queue by the proof
  // script.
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
    .lost_increment,
    .clear_pending
  );

  assign clear = rst || clear_pending;

  // Check the counter
  // An age-out frees the slot that an arriving word needs, so the queue never loses two words in
  // one cycle, and the check takes a step of at most 1, which proves that too. The step of 2 is
  // checked with a free increment in words_lost_step.
  saturating_counter_check words_lost_check (
    .clk,
    .clear,
    .increment (lost_increment),
    .count     (words_lost)
  );

endmodule
