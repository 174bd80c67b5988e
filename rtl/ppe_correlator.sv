// Sync word correlator

module ppe_correlator (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [63:0] signs,
  input  logic        valid,
  input  logic [63:0] sync_word,
  input  logic [8:0]  threshold,
  output logic        done,
  output logic        found,
  output logic [8:0]  position
);

  localparam int unsigned LANES = 16;
  localparam int unsigned GROUPS = 28;

  // Match counts of one polarization pair
  typedef struct packed {
    logic [5:0] real_count;
    logic [5:0] imaginary_count;
  } pair_counts_t;

  logic [63:0]  previous_signs;
  logic [123:0] window;
  logic         searching;
  logic [4:0]   group_count;
  logic         group_enable;

  logic                                 count_valid;
  logic                                 count_last;
  logic [4:0]                           count_group;
  pair_counts_t [LANES-1:0][3:0]        lane_counts;
  pair_counts_t [LANES-1:0][3:0]        lane_counts_next;

  logic                                 metric_valid;
  logic                                 metric_last;
  logic [4:0]                           metric_group;
  logic [LANES-1:0][6:0]                metric;
  logic [LANES-1:0][6:0]                metric_next;

  logic                                 quad_valid;
  logic                                 quad_last;
  logic [4:0]                           quad_group;
  logic [3:0][6:0]                      quad_value;
  logic [3:0][1:0]                      quad_index;
  logic [3:0][6:0]                      quad_value_next;
  logic [3:0][1:0]                      quad_index_next;

  logic                                 group_valid;
  logic                                 group_last;
  logic [8:0]                           group_position;
  logic [6:0]                           group_value;
  logic [6:0]                           group_value_next;
  logic [1:0]                           group_quad_next;

  logic [6:0]                           best_value;
  logic [8:0]                           best_position;
  logic                                 best_final;

  // Count the ones of a 16-bit vector
  function automatic logic [4:0] count_ones16(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // Distance of a 0 to 32 count from 16
  function automatic logic [4:0] distance16(input logic [5:0] count);
    logic [5:0] difference;
    difference = count - 6'd16;
    return difference[5] ? 5'(6'd16 - count) : difference[4:0];
  endfunction

  // Track the valid cycles of a burst
  // Group c - 1 (positions 16(c-1) to 16(c-1)+15) is tested in valid cycle c = 1 to 28.
  assign group_enable = valid && searching && !start;

  always_ff @(posedge clk) begin
    if (rst) begin
      searching   <= 1'b0;
      group_count <= '0;
    end else if (start) begin
      searching   <= 1'b1;
      group_count <= '0;
    end else if (group_enable) begin
      searching   <= group_count != 5'(GROUPS - 1);
      group_count <= group_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      previous_signs <= signs;
    end
  end

  assign window = {signs[59:0], previous_signs};

  // Count the quarter-turn products
  // For received polarization a and sync polarization b, the real part of C_ab is 2 (16 - P)
  // with P the ones in rI ^ cI and rQ ^ cQ, and the imaginary part is 2 (Q - 16) with Q the ones
  // in rI ^ cQ and ~(rQ ^ cI).
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar received = 0; received < 2; received++) begin : g_received
      for (genvar sync = 0; sync < 2; sync++) begin : g_sync
        logic [15:0] in_phase_match;
        logic [15:0] quadrature_match;
        logic [15:0] cross_in_phase;
        logic [15:0] cross_quadrature;

        for (genvar k = 0; k < 16; k++) begin : g_symbol
          assign in_phase_match[k]   = window[4 * (lane + k) + 2 * received]
                                       ^ sync_word[4 * k + 2 * sync];
          assign quadrature_match[k] = window[4 * (lane + k) + 2 * received + 1]
                                       ^ sync_word[4 * k + 2 * sync + 1];
          assign cross_in_phase[k]   = window[4 * (lane + k) + 2 * received]
                                       ^ sync_word[4 * k + 2 * sync + 1];
          assign cross_quadrature[k] = ~(window[4 * (lane + k) + 2 * received + 1]
                                         ^ sync_word[4 * k + 2 * sync]);
        end

        assign lane_counts_next[lane][2 * received + sync].real_count =
          {1'b0, count_ones16(in_phase_match)} + {1'b0, count_ones16(quadrature_match)};
        assign lane_counts_next[lane][2 * received + sync].imaginary_count =
          {1'b0, count_ones16(cross_in_phase)} + {1'b0, count_ones16(cross_quadrature)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      count_valid <= 1'b0;
      count_last  <= 1'b0;
    end else begin
      count_valid <= group_enable;
      count_last  <= group_enable && group_count == 5'(GROUPS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (group_enable) begin
      count_group <= group_count;
      lane_counts <= lane_counts_next;
    end
  end

  // Sum the magnitudes into M(p) / 2, at most 64
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [6:0] sum;
      sum = '0;
      for (int pair = 0; pair < 4; pair++) begin
        sum = sum + 7'(distance16(lane_counts[lane][pair].real_count))
                  + 7'(distance16(lane_counts[lane][pair].imaginary_count));
      end
      metric_next[lane] = sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      metric_valid <= 1'b0;
      metric_last  <= 1'b0;
    end else begin
      metric_valid <= count_valid;
      metric_last  <= count_last;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      metric_group <= count_group;
      metric       <= metric_next;
    end
  end

  // Find the peak of each quarter of the group
  // Ties go to the lower lane, which is the smaller position.
  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      logic [6:0] low_value;
      logic [6:0] high_value;
      logic       low_index;
      logic       high_index;
      low_index  = metric[4 * quad + 1] > metric[4 * quad];
      low_value  = low_index ? metric[4 * quad + 1] : metric[4 * quad];
      high_index = metric[4 * quad + 3] > metric[4 * quad + 2];
      high_value = high_index ? metric[4 * quad + 3] : metric[4 * quad + 2];
      if (high_value > low_value) begin
        quad_value_next[quad] = high_value;
        quad_index_next[quad] = {1'b1, high_index};
      end else begin
        quad_value_next[quad] = low_value;
        quad_index_next[quad] = {1'b0, low_index};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      quad_valid <= 1'b0;
      quad_last  <= 1'b0;
    end else begin
      quad_valid <= metric_valid;
      quad_last  <= metric_last;
    end
  end

  always_ff @(posedge clk) begin
    if (metric_valid) begin
      quad_group <= metric_group;
      quad_value <= quad_value_next;
      quad_index <= quad_index_next;
    end
  end

  // Find the peak of the group
  always_comb begin
    logic [6:0] low_value;
    logic [6:0] high_value;
    logic       low_quad;
    logic       high_quad;
    low_quad   = quad_value[1] > quad_value[0];
    low_value  = low_quad ? quad_value[1] : quad_value[0];
    high_quad  = quad_value[3] > quad_value[2];
    high_value = high_quad ? quad_value[3] : quad_value[2];
    if (high_value > low_value) begin
      group_value_next = high_value;
      group_quad_next  = {1'b1, high_quad};
    end else begin
      group_value_next = low_value;
      group_quad_next  = {1'b0, low_quad};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      group_valid <= 1'b0;
      group_last  <= 1'b0;
    end else begin
      group_valid <= quad_valid;
      group_last  <= quad_last;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      group_value    <= group_value_next;
      group_position <= {quad_group, group_quad_next, quad_index[group_quad_next]};
    end
  end

  // Keep the running peak
  // A later group replaces the peak only when strictly larger, so the smallest p wins ties.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      best_value    <= '0;
      best_position <= '0;
      best_final    <= 1'b0;
    end else begin
      best_final <= group_valid && group_last;
      if (group_valid && group_value > best_value) begin
        best_value    <= group_value;
        best_position <= group_position;
      end
    end
  end

  // Decide against the threshold
  always_ff @(posedge clk) begin
    if (rst || start) begin
      done <= 1'b0;
    end else begin
      done <= best_final;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found <= 1'b0;
    end else if (best_final) begin
      found <= {1'b0, best_value, 1'b0} >= threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (best_final) begin
      position <= best_position;
    end
  end

endmodule
