// WORDS_LOST update with a free increment

module words_lost_step (
  input logic        clk,
  input logic        rst,
  input logic [23:0] sched_data,
  input logic        sched_valid,
  input logic        burst_start,
  input logic        counter_clear,
  input logic        core_phase_qtr,
  input logic [1:0]  lost_increment
);

  logic [15:0] words_lost;
  logic        clear_pending;
  logic        clear;

  // The proof script cuts the increment from the queue logic and makes it an input port of
  // ppe_sched_queue, so that the update is driven with every step from 0 to 2.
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

  always_comb begin
    step_at_most_two: assume (lost_increment <= 2'd2);
  end

  assign clear = rst || clear_pending;

  // Check the counter with steps of 2
  saturating_counter_check #(.STEP_MAX(2)) words_lost_check (
    .clk,
    .clear,
    .increment (lost_increment),
    .count     (words_lost)
  );

endmodule
