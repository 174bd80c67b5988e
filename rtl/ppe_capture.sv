// Burst capture and half ownership

module ppe_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_start,
  input  logic         core_phase_qtr,
  input  logic         pair_valid,
  input  logic [23:0]  pair_word,
  input  logic         corr_done,
  input  logic         corr_found,
  input  logic [8:0]   corr_position,
  input  logic         take,
  input  logic         release_burst,
  input  logic         counter_clear,
  output logic         burst_start,
  output logic [63:0]  corr_signs,
  output logic         corr_valid,
  output logic         wr_en,
  output logic         wr_half,
  output logic [5:0]   wr_addr,
  output logic [511:0] wr_data,
  output logic         ready,
  output logic         ready_half,
  output logic [8:0]   ready_position,
  output logic [5:0]   ready_onu,
  output logic [1:0]   ready_slot,
  output logic [15:0]  ready_tag,
  output logic [7:0]   ready_seq,
  output logic         half_a_free,
  output logic         half_b_free,
  output logic [15:0]  drop_overrun,
  output logic [15:0]  drop_no_word,
  output logic [15:0]  drop_short,
  output logic [15:0]  drop_no_sync,
  output logic [7:0]   seq_number
);

  localparam logic [6:0] WORDS = 7'd64;

  typedef enum logic [1:0] {
    HALF_FREE    = 2'd0,
    HALF_CAPTURE = 2'd1,
    HALF_READY   = 2'd2,
    HALF_BUSY    = 2'd3
  } half_state_t;

  logic [511:0]        bus_data;
  logic                bus_valid;
  logic                bus_start;

  logic                take_pending;
  logic                release_pending;
  logic                clear_pending;

  half_state_t [1:0]   half_state;
  half_state_t [1:0]   half_state_next;
  logic                busy_half;
  logic                first_ready;

  logic                active;
  logic                active_half;
  logic [6:0]          word_count;
  logic                checking;
  logic                check_has_half;
  logic                decided;
  logic                decided_found;
  logic [8:0]          decided_position;

  logic [1:0][8:0]     burst_position;
  logic [1:0][5:0]     burst_onu;
  logic [1:0][1:0]     burst_slot;
  logic [1:0][15:0]    burst_tag;
  logic [1:0][7:0]     burst_seq;

  logic                check_no_word;
  logic                check_overrun;
  logic                check_dropped_half;
  logic                check_passed;
  logic                live;
  logic                cut_short;
  logic                write_current;
  logic                decision_now;
  logic                words_complete;
  logic                finish;
  logic                finish_found;
  logic [8:0]          finish_position;
  logic                take_now;
  logic [1:0]          release_free;
  logic [1:0]          drop_free;
  logic [1:0]          free_after;
  logic                new_has_half;
  logic                new_half;
  logic                ready_a;
  logic                ready_b;
  logic                ready_any;

  // Register the west bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      bus_start <= 1'b0;
    end else begin
      bus_valid <= smp_valid;
      bus_start <= smp_valid && smp_start;
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= smp_data;
  end

  assign burst_start = bus_start;
  assign corr_valid  = bus_valid;

  // Gather the sign bits, X.I lowest within each symbol
  always_comb begin
    for (int symbol = 0; symbol < 16; symbol++) begin
      for (int part = 0; part < 4; part++) begin
        corr_signs[4 * symbol + part] = bus_data[32 * symbol + 8 * part + 7];
      end
    end
  end

  // Qualify the clk_qtr controls
  // Each acts one cycle after its qualifying clk_core edge, so that clk_qtr does not see the
  // response on the edge that ends the request.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_pending    <= 1'b0;
      release_pending <= 1'b0;
      clear_pending   <= 1'b0;
    end else begin
      take_pending    <= take && core_phase_qtr;
      release_pending <= release_burst && core_phase_qtr;
      clear_pending   <= counter_clear && core_phase_qtr;
    end
  end

  // Resolve the pairing of the burst that started in the previous cycle
  // A burst without a word is dropped before an overrun is considered.
  assign check_no_word      = checking && !pair_valid;
  assign check_overrun      = checking && pair_valid && !check_has_half;
  assign check_dropped_half = checking && !pair_valid && check_has_half;
  assign check_passed       = checking && pair_valid && check_has_half;
  assign live               = active && !check_dropped_half;

  // Follow the live burst
  assign cut_short       = burst_start && live && word_count != WORDS;
  assign write_current   = live && bus_valid && !burst_start && word_count != WORDS;
  assign decision_now    = live && corr_done && !burst_start;
  assign words_complete  = word_count == WORDS || (write_current && word_count == WORDS - 7'd1);
  assign finish          = live && !burst_start && words_complete && (decided || decision_now);
  assign finish_found    = decided ? decided_found : corr_found;
  assign finish_position = decided ? decided_position : corr_position;

  // Free halves before a new burst picks one
  assign ready_a   = half_state[0] == HALF_READY;
  assign ready_b   = half_state[1] == HALF_READY;
  assign ready_any = ready_a || ready_b;
  assign take_now  = take_pending && ready_any;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      release_free[half] = release_pending && busy_half == half[0] && half_state[half] == HALF_BUSY;
      drop_free[half]    = active_half == half[0]
                           && (check_dropped_half || cut_short || (finish && !finish_found));
      free_after[half]   = half_state[half] == HALF_FREE || release_free[half] || drop_free[half];
    end
  end

  assign new_has_half = free_after[0] || free_after[1];
  assign new_half     = !free_after[0];

  // Step each half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_state_next[half] = half_state[half];
      if (release_free[half] || drop_free[half]) begin
        half_state_next[half] = HALF_FREE;
      end
      if (take_now && ready_half == half[0]) begin
        half_state_next[half] = HALF_BUSY;
      end
      if (finish && finish_found && active_half == half[0]) begin
        half_state_next[half] = HALF_READY;
      end
      if (burst_start && new_has_half && new_half == half[0]) begin
        half_state_next[half] = HALF_CAPTURE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_state <= {HALF_FREE, HALF_FREE};
    end else begin
      half_state <= half_state_next;
    end
  end

  // Keep the order of the ready halves
  always_ff @(posedge clk) begin
    if (rst) begin
      first_ready <= 1'b0;
      busy_half   <= 1'b0;
    end else begin
      if (finish && finish_found) begin
        first_ready <= half_state_next[!active_half] == HALF_READY ? !active_half : active_half;
      end
      if (take_now) begin
        busy_half <= ready_half;
      end
    end
  end

  assign ready_half = ready_a && ready_b ? first_ready : ready_b;

  // Show the ready level to clk_qtr away from its edges
  // A simulator lets clk_qtr sample a clk_core register after its update on a shared edge, so
  // the copy changes only between clk_qtr edges and both see the same cycle. The descriptor is
  // settled before the copy rises.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (!core_phase_qtr) begin
      ready <= ready_any;
    end
  end

  // Track the burst being captured
  always_ff @(posedge clk) begin
    if (rst) begin
      active         <= 1'b0;
      active_half    <= 1'b0;
      word_count     <= '0;
      checking       <= 1'b0;
      check_has_half <= 1'b0;
      decided        <= 1'b0;
      decided_found  <= 1'b0;
    end else if (burst_start) begin
      active         <= new_has_half;
      active_half    <= new_half;
      word_count     <= {6'd0, new_has_half};
      checking       <= 1'b1;
      check_has_half <= new_has_half;
      decided        <= 1'b0;
    end else begin
      checking <= 1'b0;
      if (check_dropped_half || finish) begin
        active <= 1'b0;
      end
      if (write_current) begin
        word_count <= word_count + 7'd1;
      end
      if (decision_now) begin
        decided       <= 1'b1;
        decided_found <= corr_found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision_now) begin
      decided_position <= corr_position;
    end
  end

  // Write the preamble words
  assign wr_en   = write_current || (burst_start && new_has_half);
  assign wr_half = burst_start ? new_half : active_half;
  assign wr_addr = burst_start ? 6'd0 : word_count[5:0];
  assign wr_data = bus_data;

  // Record each half's descriptor
  always_ff @(posedge clk) begin
    if (burst_start && new_has_half) begin
      burst_seq[new_half] <= seq_number;
    end
    if (check_passed) begin
      burst_onu[active_half]  <= pair_word[5:0];
      burst_slot[active_half] <= pair_word[7:6];
      burst_tag[active_half]  <= pair_word[23:8];
    end
    if (finish && finish_found) begin
      burst_position[active_half] <= finish_position;
    end
  end

  assign ready_position = burst_position[ready_half];
  assign ready_onu      = burst_onu[ready_half];
  assign ready_slot     = burst_slot[ready_half];
  assign ready_tag      = burst_tag[ready_half];
  assign ready_seq      = burst_seq[ready_half];
  assign half_a_free    = half_state[0] == HALF_FREE;
  assign half_b_free    = half_state[1] == HALF_FREE;

  // Number the bursts
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_number <= '0;
    end else if (burst_start) begin
      seq_number <= seq_number + 8'd1;
    end
  end

  // Count the drops
  always_ff @(posedge clk) begin
    if (rst || clear_pending) begin
      drop_overrun <= '0;
      drop_no_word <= '0;
      drop_short   <= '0;
      drop_no_sync <= '0;
    end else begin
      drop_overrun <= drop_overrun + 16'(check_overrun);
      drop_no_word <= drop_no_word + 16'(check_no_word);
      drop_short   <= drop_short + 16'(cut_short);
      drop_no_sync <= drop_no_sync + 16'(finish && !finish_found);
    end
  end

  // Check the crossings and the half ownership
  // The checks wait for a known low reset, because a four-state start holds the reset unknown.
  property take_acts_once;
    @(posedge clk) disable iff (rst !== 1'b0)
      take_pending |=> !take_pending;
  endproperty

  property release_acts_once;
    @(posedge clk) disable iff (rst !== 1'b0)
      release_pending |=> !release_pending;
  endproperty

  property clear_acts_once;
    @(posedge clk) disable iff (rst !== 1'b0)
      clear_pending |=> !clear_pending;
  endproperty

  property decision_before_last_word;
    @(posedge clk) disable iff (rst !== 1'b0)
      write_current && word_count == WORDS - 7'd1 |-> decided || decision_now;
  endproperty

  property write_only_capture_half;
    @(posedge clk) disable iff (rst !== 1'b0)
      write_current |-> half_state[active_half] == HALF_CAPTURE;
  endproperty

  property one_busy_half;
    @(posedge clk) disable iff (rst !== 1'b0)
      !(half_state[0] == HALF_BUSY && half_state[1] == HALF_BUSY);
  endproperty

  take_acts_once_check: assert property (take_acts_once);
  release_acts_once_check: assert property (release_acts_once);
  clear_acts_once_check: assert property (clear_acts_once);
  decision_before_last_word_check: assert property (decision_before_last_word);
  write_only_capture_half_check: assert property (write_only_capture_half);
  one_busy_half_check: assert property (one_busy_half);

endmodule
