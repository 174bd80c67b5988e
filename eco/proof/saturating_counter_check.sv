// Saturating counter properties

module saturating_counter_check #(
  parameter int unsigned STEP_MAX = 1
) (
  input logic        clk,
  input logic        clear,
  input logic [1:0]  increment,
  input logic [15:0] count
);

  localparam logic [15:0] FULL = 16'hFFFF;

  // The start state is left free, so the checks begin one cycle in, once the previous cycle
  // has been recorded.
  logic        started = 1'b0;
  logic [15:0] count_before;
  logic [1:0]  increment_before;
  logic        clear_before;
  logic [16:0] sum;
  logic [15:0] expected;

  // Record the previous cycle
  always_ff @(posedge clk) begin
    started          <= 1'b1;
    count_before     <= count;
    increment_before <= increment;
    clear_before     <= clear;
  end

  assign sum      = 17'(count_before) + 17'(increment_before);
  assign expected = sum > 17'(FULL) ? FULL : sum[15:0];

  // Check the update
  always_comb begin
    if (started) begin
      increment_in_range: assert (increment_before <= 2'(STEP_MAX));
      saturates: assert (clear_before || count == expected);
      holds_full: assert (clear_before || count_before != FULL || count == FULL);
      clear_wins: assert (!clear_before || count == '0);
      leaves_full_by_clear: assert (count_before != FULL || count == FULL
                                    || (clear_before && count == '0));
    end
  end

  // Check the step of 2 near the top
  if (STEP_MAX == 2) begin : double_step
    always_comb begin
      if (started) begin
        steps_to_full: assert (clear_before || increment_before != 2'd2
                               || count_before < FULL - 16'd2 || count == FULL);
      end
    end
  end

  // Show that each case is reached
  always_comb begin
    if (started) begin
      reaches_full: cover (!clear_before && count_before == FULL - 16'd1 && increment_before == 2'd1
                           && count == FULL);
      held_full: cover (!clear_before && count_before == FULL && increment_before != '0
                        && count == FULL);
      cleared_with_increment: cover (clear_before && count_before == FULL && increment_before != '0
                                     && count == '0);
    end
  end

  if (STEP_MAX == 2) begin : double_step_cover
    always_comb begin
      if (started) begin
        passes_full_by_two: cover (!clear_before && count_before == FULL - 16'd1
                                   && increment_before == 2'd2 && count == FULL);
        reaches_full_by_two: cover (!clear_before && count_before == FULL - 16'd2
                                    && increment_before == 2'd2 && count == FULL);
      end
    end
  end

endmodule
