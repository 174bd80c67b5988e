// Schedule word queue

module ppe_sched_queue #(
  parameter int unsigned LMAX = 2048
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] sched_data,
  input  logic        sched_valid,
  input  logic        burst_start,
  input  logic        counter_clear,
  input  logic        core_phase_qtr,
  output logic        pair_valid,
  output logic [23:0] pair_word,
  output logic [15:0] words_lost
);

  // Arrival times wrap at 4,096 cycles, which is above every age that the queue keeps.
  localparam int unsigned TIME_BITS = 12;

  localparam int unsigned LEAD_MIN = 16;

  logic [23:0]          input_word;
  logic                 input_valid;
  logic [TIME_BITS-1:0] now;
  logic                 held_valid;
  logic [23:0]          held_word;
  logic [TIME_BITS-1:0] held_time;
  logic [TIME_BITS-1:0] held_age;
  logic                 held_paired;
  logic                 held_expired;
  logic                 held_kept;
  logic                 lost;
  logic                 clear_pending;

  // Register the north port
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sched_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= sched_data;
  end

  // Count cycles for the arrival stamps
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // Judge the held word
  // A word is sent no earlier than the previous slot's start, so at a burst start the held word belongs to
  // this burst or to an earlier slot, and a newer word means that the held one is stale. The held
  // word therefore leaves at every burst start, paired or lost, and an arriving word replaces it.
  assign held_age     = now - held_time;
  assign held_paired  = held_valid && burst_start && held_age >= TIME_BITS'(LEAD_MIN);
  assign held_expired = held_age == TIME_BITS'(LMAX);
  assign held_kept    = held_valid && !burst_start && !held_expired;
  assign lost         = held_valid && !held_paired && (burst_start || held_expired || input_valid);

  // Take an arriving word after the burst start of the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= input_valid || held_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      held_word <= input_word;
      held_time <= now;
    end
  end

  // Hand the paired word to capture
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= held_paired;
    end
  end

  always_ff @(posedge clk) begin
    pair_word <= held_word;
  end

  // Count lost words
  // The clk_qtr clear is acted on one cycle after its qualifying edge, so that clk_qtr never
  // sees the response on that same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= counter_clear && core_phase_qtr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_pending) begin
      words_lost <= '0;
    end else begin
      words_lost <= words_lost + 16'(lost);
    end
  end

  // Check the crossing and the pairing window
  // The checks wait for a known low reset, because a four-state start holds the reset unknown.
  property clear_acts_once;
    @(posedge clk) disable iff (rst !== 1'b0)
      clear_pending |=> !clear_pending;
  endproperty

  property paired_lead_in_window;
    @(posedge clk) disable iff (rst !== 1'b0)
      held_paired |-> held_age >= TIME_BITS'(LEAD_MIN) && held_age <= TIME_BITS'(LMAX);
  endproperty

  clear_acts_once_check: assert property (clear_acts_once);
  paired_lead_in_window_check: assert property (paired_lead_in_window);

endmodule
