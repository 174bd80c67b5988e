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

  localparam int unsigned DEPTH = 4;

  // Arrival times wrap at 4,096 cycles, which is above every age that the queue keeps.
  localparam int unsigned TIME_BITS = 12;

  localparam int unsigned LEAD_MIN = 16;

  logic [23:0]                     input_word;
  logic                            input_valid;
  logic [TIME_BITS-1:0]            now;
  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0][23:0]          entry_word;
  logic [DEPTH-1:0][TIME_BITS-1:0] entry_time;
  logic [TIME_BITS-1:0]            head_age;
  logic                            head_paired;
  logic                            head_expired;
  logic                            head_removed;
  logic [DEPTH-1:0]                kept_valid;
  logic [DEPTH-1:0][23:0]          kept_word;
  logic [DEPTH-1:0][TIME_BITS-1:0] kept_time;
  logic                            refused;
  logic                            clear_pending;
  logic [1:0]                      lost_increment;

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

  // Judge the head entry
  // Entries stay in arrival order, so the head is the oldest word and the only one that can
  // pair or expire. Its age equals the lead that a burst starting in this cycle would have.
  assign head_age     = now - entry_time[0];
  assign head_paired  = entry_valid[0] && burst_start && head_age >= TIME_BITS'(LEAD_MIN);
  assign head_expired = entry_valid[0] && !head_paired && head_age == TIME_BITS'(LMAX);
  assign head_removed = head_paired || head_expired;

  // Shift out the removed head
  always_comb begin
    kept_valid = entry_valid;
    kept_word  = entry_word;
    kept_time  = entry_time;
    if (head_removed) begin
      for (int index = 0; index < DEPTH - 1; index++) begin
        kept_valid[index] = entry_valid[index + 1];
        kept_word[index]  = entry_word[index + 1];
        kept_time[index]  = entry_time[index + 1];
      end
      kept_valid[DEPTH - 1] = 1'b0;
    end
  end

  // Append an arriving word after the removal
  assign refused = input_valid && kept_valid[DEPTH - 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid;
      if (input_valid) begin
        for (int index = 0; index < DEPTH; index++) begin
          if (!kept_valid[index] && (index == 0 || kept_valid[index - 1])) begin
            entry_valid[index] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_word <= kept_word;
    entry_time <= kept_time;
    for (int index = 0; index < DEPTH; index++) begin
      if (!kept_valid[index] && (index == 0 || kept_valid[index - 1])) begin
        entry_word[index] <= input_word;
        entry_time[index] <= now;
      end
    end
  end

  // Hand the paired word to capture
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= head_paired;
    end
  end

  always_ff @(posedge clk) begin
    pair_word <= entry_word[0];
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

  assign lost_increment = {1'b0, head_expired} + {1'b0, refused};

  always_ff @(posedge clk) begin
    if (rst || clear_pending) begin
      words_lost <= '0;
    end else begin
      words_lost <= words_lost + 16'(lost_increment);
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
      head_paired |-> head_age >= TIME_BITS'(LEAD_MIN) && head_age <= TIME_BITS'(LMAX);
  endproperty

  clear_acts_once_check: assert property (clear_acts_once);
  paired_lead_in_window_check: assert property (paired_lead_in_window);

endmodule
