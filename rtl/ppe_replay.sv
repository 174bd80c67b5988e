// Refinement pass controller and window reader

module ppe_replay #(
  parameter int REPLAY_WIDTH = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          half_phase_qtr,
  input  logic                          pass_start,
  input  logic                          burst_half,
  input  logic [8:0]                    burst_position,
  input  logic [1:0]                    burst_slot,
  input  logic [127:0]                  estimate,
  input  logic [511:0]                  rd_data,
  input  logic [63:0]                   pre_rd_data,
  input  logic                          final_accumulate,
  output logic                          rd_en,
  output logic                          rd_half,
  output logic [5:0]                    rd_addr,
  output logic                          pre_rd_en,
  output logic [6:0]                    pre_rd_addr,
  output logic                          lane_enable,
  output logic                          lane_clear,
  output logic                          pass_done_toggle,
  output logic [7:0]                    mu,
  output logic [15:0]                   phase,
  output logic [15:0]                   freq,
  output logic [79:0]                   jones,
  output logic [32*REPLAY_WIDTH+31:0]   lane_symbols,
  output logic                          lane_valid,
  output logic [4*REPLAY_WIDTH-1:0]     reference_signs,
  output logic                          reference_valid,
  output logic                          reference_last
);

  localparam int W = REPLAY_WIDTH;
  localparam int GROUPS = (512 + W - 1) / W;

  // The reference signs leave this many cycles after the lane symbols, which is the latency of
  // the interpolator (1), the rotator (1) and the Jones multiplier (2).
  localparam int LANE_STAGES = 4;

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    RUN,
    DRAIN
  } pass_state_t;

  pass_state_t pass_state;

  logic                     pass_go;
  logic                     fill_second;
  logic [8:0]               group;
  logic                     group_last;

  logic signed [5:0]        tau_whole;
  logic signed [10:0]       start_unclamped;
  logic [9:0]               window_start;
  logic [7:0]               window_mu;
  logic [9:0]               first_position;

  logic [511:0]             sample_upper;
  logic [32*W-1:0]          sample_lower;
  logic [511+32*W:0]        sample_window;
  logic [3:0]               sample_index;
  logic [4:0]               sample_step;
  logic                     sample_load;

  logic [LANE_STAGES-1:0]   run_history;
  logic                     sign_fill;
  logic                     sign_run;
  logic                     sign_run_last;
  logic [63:0]              sign_upper;
  logic [4*W-1:0]           sign_lower;
  logic [63+4*W:0]          sign_window;
  logic [3:0]               sign_index;
  logic [4:0]               sign_step;
  logic                     sign_load;

  // Act once on each pass request
  // A request that arrives while a pass runs is ignored.
  assign pass_go = pass_start && half_phase_qtr && pass_state == IDLE;

  // Place the window from the estimate's timing
  assign tau_whole       = estimate[15:10];
  assign start_unclamped = signed'({2'b00, burst_position}) + 11'sd16 + 11'(tau_whole);

  always_comb begin
    if (start_unclamped < 11'sd0) begin
      window_start = 10'd0;
      window_mu    = 8'd0;
    end else if (start_unclamped > 11'sd510) begin
      window_start = 10'd510;
      window_mu    = 8'd0;
    end else begin
      window_start = start_unclamped[9:0];
      window_mu    = estimate[9:2];
    end
  end

  // The staging window holds word k and the last W symbols of word k-1, so it serves every
  // start position from 16k-W to 16k+15-W. Index 0 is symbol 16k-W.
  assign first_position = window_start + 10'(W);

  // Copy the active coefficient set
  always_ff @(posedge clk) begin
    if (pass_go) begin
      mu    <= window_mu;
      phase <= estimate[47:32];
      freq  <= estimate[31:16];
      jones <= estimate[127:48];
    end
  end

  // Sequence the pass
  assign group_last = group == 9'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_state       <= IDLE;
      fill_second      <= 1'b0;
      group            <= 9'd0;
      lane_clear       <= 1'b0;
      pass_done_toggle <= 1'b0;
    end else begin
      lane_clear <= pass_go;

      case (pass_state)
        IDLE: begin
          if (pass_go) begin
            pass_state  <= FILL;
            fill_second <= 1'b0;
          end
        end

        FILL: begin
          fill_second <= 1'b1;
          group       <= 9'd0;
          if (fill_second) begin
            pass_state <= RUN;
          end
        end

        RUN: begin
          group <= group + 9'd1;
          if (group_last) begin
            pass_state <= DRAIN;
          end
        end

        DRAIN: begin
          if (final_accumulate) begin
            pass_state       <= IDLE;
            pass_done_toggle <= !pass_done_toggle;
          end
        end
      endcase
    end
  end

  // Open the lane clock one cycle ahead of the copy and hold it through the drain
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= 1'b1;
    end else begin
      lane_enable <= pass_start || pass_state != IDLE;
    end
  end

  // Step through the sample window
  assign sample_step = {1'b0, sample_index} + 5'(W);
  assign sample_load = pass_state == FILL || (pass_state == RUN && sample_step[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en        <= 1'b0;
      rd_half      <= 1'b0;
      rd_addr      <= 6'd0;
      sample_index <= 4'd0;
    end else if (pass_go) begin
      rd_en        <= 1'b1;
      rd_half      <= burst_half;
      rd_addr      <= first_position[9:4] - 6'd1;
      sample_index <= first_position[3:0];
    end else begin
      if (pass_state == RUN && group_last) begin
        rd_en <= 1'b0;
      end
      if (sample_load) begin
        rd_addr <= rd_addr + 6'd1;
      end
      if (pass_state == RUN) begin
        sample_index <= sample_step[3:0];
      end
    end
  end

  // Load words straight from the macro outputs
  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample_upper <= rd_data;
      sample_lower <= sample_upper[511 -: 32*W];
    end
  end

  // Select W+1 consecutive symbols
  assign sample_window = {sample_upper, sample_lower};

  always_ff @(posedge clk) begin
    lane_symbols <= sample_window[32*sample_index +: 32*(W+1)];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= pass_state == RUN;
    end
  end

  // Delay the run for the reference signs
  always_ff @(posedge clk) begin
    if (rst) begin
      run_history <= '0;
    end else begin
      run_history <= {run_history[LANE_STAGES-2:0], pass_state == RUN};
    end
  end

  assign sign_run      = run_history[LANE_STAGES-1];
  assign sign_fill     = run_history[LANE_STAGES-2] && !run_history[LANE_STAGES-1];
  assign sign_run_last = run_history[LANE_STAGES-1] && !run_history[LANE_STAGES-2];

  // Step through the training sequence
  // The preamble read address is held for at least two cycles before each load, so the load
  // does not depend on whether the store adds an output register.
  assign sign_step = {1'b0, sign_index} + 5'(W);
  assign sign_load = sign_fill || (sign_run && sign_step[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_rd_en   <= 1'b0;
      pre_rd_addr <= 7'd0;
      sign_index  <= 4'd0;
    end else if (pass_go) begin
      pre_rd_en   <= 1'b1;
      pre_rd_addr <= {burst_slot, 5'd0};
      sign_index  <= 4'(W);
    end else begin
      if (sign_run_last) begin
        pre_rd_en <= 1'b0;
      end
      if (sign_load) begin
        pre_rd_addr <= pre_rd_addr + 7'd1;
      end
      if (sign_run) begin
        sign_index <= sign_step[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sign_load) begin
      sign_upper <= pre_rd_data;
      sign_lower <= sign_upper[63 -: 4*W];
    end
  end

  assign sign_window = {sign_upper, sign_lower};

  always_ff @(posedge clk) begin
    reference_signs <= sign_window[4*sign_index +: 4*W];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_valid <= 1'b0;
      reference_last  <= 1'b0;
    end else begin
      reference_valid <= sign_run;
      reference_last  <= sign_run_last;
    end
  end

  // Check that a clk_qtr request spans exactly one phase-flag cycle
  property request_starts_early;
    @(posedge clk) disable iff (rst)
      pass_start && !half_phase_qtr |=> pass_start && half_phase_qtr;
  endproperty

  property request_aligned;
    @(posedge clk) disable iff (rst)
      pass_start && half_phase_qtr |-> $past(pass_start);
  endproperty

  request_starts_early_check: assert property (request_starts_early);
  request_aligned_check: assert property (request_aligned);

  // Check that the copy and the clear land on enabled lane clock edges
  property copy_enabled;
    @(posedge clk) disable iff (rst)
      pass_go |-> lane_enable;
  endproperty

  property clear_enabled;
    @(posedge clk) disable iff (rst)
      lane_clear |-> lane_enable;
  endproperty

  property final_enabled;
    @(posedge clk) disable iff (rst)
      final_accumulate |-> lane_enable && pass_state == DRAIN;
  endproperty

  copy_enabled_check: assert property (copy_enabled);
  clear_enabled_check: assert property (clear_enabled);
  final_enabled_check: assert property (final_enabled);

  // Check that the coefficients and the half hold during a pass
  property coefficients_stable;
    @(posedge clk) disable iff (rst)
      pass_state != IDLE |=> $stable({mu, phase, freq, jones, rd_half});
  endproperty

  coefficients_stable_check: assert property (coefficients_stable);

endmodule
