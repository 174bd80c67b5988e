// Error, gradient and covariance accumulators

module ppe_accum #(
  parameter int REPLAY_WIDTH = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          clear,
  input  logic [48*REPLAY_WIDTH-1:0]    equalized,
  input  logic                          equalized_valid,
  input  logic [44*REPLAY_WIDTH-1:0]    rotated,
  input  logic [4*REPLAY_WIDTH-1:0]     reference_signs,
  input  logic                          reference_valid,
  input  logic                          reference_last,
  output logic                          final_accumulate,
  output logic [23:0]                   gp,
  output logic [31:0]                   gf,
  output logic [31:0]                   gt,
  output logic [31:0]                   g_xx_re,
  output logic [31:0]                   g_xx_im,
  output logic [31:0]                   g_xy_re,
  output logic [31:0]                   g_xy_im,
  output logic [31:0]                   g_yx_re,
  output logic [31:0]                   g_yx_im,
  output logic [31:0]                   g_yy_re,
  output logic [31:0]                   g_yy_im,
  output logic [31:0]                   r_xx,
  output logic [31:0]                   r_yy,
  output logic [31:0]                   r_xy_re,
  output logic [31:0]                   r_xy_im
);

  localparam int W = REPLAY_WIDTH;
  localparam int GROUPS = (512 + W - 1) / W;
  localparam int LAST_LANES = 512 - W * (GROUPS - 1);
  localparam int SPAN = W * GROUPS;

  logic                       first_group;
  logic [47:0]                previous_equalized;
  logic [3:0]                 previous_signs;
  logic [48*W-1:0]            prior_equalized;
  logic [4*W-1:0]             prior_signs;

  logic                       stage_valid;
  logic [W-1:0][7:0][24:0]    stage_gradient;
  logic [W-1:0][3:0][22:0]    stage_covariance;
  logic [W-1:0][14:0]         stage_phase_error;
  logic [W-1:0][15:0]         stage_timing_error;

  logic [23:0]                phase_error_total;
  logic [31:0]                prefix_step;
  logic [31:0]                timing_total;
  logic [7:0][31:0]           gradient_total;
  logic [3:0][31:0]           covariance_total;

  logic [31:0]                prefix_sum;
  logic [7:0][31:0]           gradient_sum;
  logic [3:0][31:0]           covariance_sum;

  function automatic logic signed [12:0] signed_by(input logic negative, input logic signed [11:0] value);
    signed_by = negative ? -13'(value) : 13'(value);
  endfunction

  // Mark the first group of the window
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      first_group <= 1'b1;
    end else if (equalized_valid) begin
      first_group <= 1'b0;
    end
  end

  // Keep the last lane for the next group's timing error
  always_ff @(posedge clk) begin
    if (equalized_valid) begin
      previous_equalized <= equalized[48*W-1 -: 48];
      previous_signs     <= reference_signs[4*W-1 -: 4];
    end
  end

  // Lane l's predecessor is lane l-1, and lane 0's is the previous group's last lane
  if (W > 1) begin : prior_wide
    assign prior_equalized = {equalized[48*W-49:0], previous_equalized};
    assign prior_signs     = {reference_signs[4*W-5:0], previous_signs};
  end else begin : prior_single
    assign prior_equalized = previous_equalized;
    assign prior_signs     = previous_signs;
  end

  // Form each lane's terms
  for (genvar lane = 0; lane < W; lane++) begin : lanes
    logic signed [11:0] y [4];
    logic signed [11:0] y_prior [4];
    logic signed [10:0] u [4];
    logic signed [12:0] e [4];
    logic [3:0]         sign;
    logic [3:0]         sign_prior;
    logic               lane_active;
    logic               timing_active;
    logic signed [14:0] phase_error;
    logic signed [15:0] timing_error;
    logic signed [24:0] gradient [8];
    logic signed [22:0] covariance [4];

    assign sign       = reference_signs[4*lane +: 4];
    assign sign_prior = prior_signs[4*lane +: 4];

    // Take the error against +-256 for each component
    always_comb begin
      for (int part = 0; part < 4; part++) begin
        y[part]       = equalized[48*lane+12*part +: 12];
        y_prior[part] = prior_equalized[48*lane+12*part +: 12];
        u[part]       = rotated[44*lane+11*part +: 11];
        e[part]       = sign[part] ? 13'(y[part]) + 13'sd256 : 13'(y[part]) - 13'sd256;
      end
    end

    // Drop the lane slots past symbol 511 and the timing term of symbol 0
    if (lane >= LAST_LANES) begin : tail_lane
      assign lane_active = !reference_last;
    end else begin : full_lane
      assign lane_active = 1'b1;
    end

    if (lane == 0) begin : head_lane
      assign timing_active = lane_active && !first_group;
    end else begin : body_lane
      assign timing_active = lane_active;
    end

    // Phase and timing errors
    assign phase_error = 15'(signed_by(sign[0], y[1])) - 15'(signed_by(sign[1], y[0]))
                       + 15'(signed_by(sign[2], y[3])) - 15'(signed_by(sign[3], y[2]));

    assign timing_error = 16'(signed_by(sign_prior[0], y[0])) + 16'(signed_by(sign_prior[1], y[1]))
                        + 16'(signed_by(sign_prior[2], y[2])) + 16'(signed_by(sign_prior[3], y[3]))
                        - 16'(signed_by(sign[0], y_prior[0])) - 16'(signed_by(sign[1], y_prior[1]))
                        - 16'(signed_by(sign[2], y_prior[2])) - 16'(signed_by(sign[3], y_prior[3]));

    // Jones gradient, e_a times conj(u_b), in the order xx, xy, yx, yy
    for (genvar a = 0; a < 2; a++) begin : error_parts
      for (genvar b = 0; b < 2; b++) begin : input_parts
        assign gradient[4*a+2*b]   = 25'(e[2*a]) * 25'(u[2*b]) + 25'(e[2*a+1]) * 25'(u[2*b+1]);
        assign gradient[4*a+2*b+1] = 25'(e[2*a+1]) * 25'(u[2*b]) - 25'(e[2*a]) * 25'(u[2*b+1]);
      end
    end

    // Input covariance
    assign covariance[0] = 23'(u[0]) * 23'(u[0]) + 23'(u[1]) * 23'(u[1]);
    assign covariance[1] = 23'(u[2]) * 23'(u[2]) + 23'(u[3]) * 23'(u[3]);
    assign covariance[2] = 23'(u[0]) * 23'(u[2]) + 23'(u[1]) * 23'(u[3]);
    assign covariance[3] = 23'(u[1]) * 23'(u[2]) - 23'(u[0]) * 23'(u[3]);

    always_ff @(posedge clk) begin
      stage_phase_error[lane]  <= phase_error & {15{lane_active}};
      stage_timing_error[lane] <= timing_error & {16{timing_active}};
      for (int term = 0; term < 8; term++) begin
        stage_gradient[lane][term] <= gradient[term] & {25{lane_active}};
      end
      for (int term = 0; term < 4; term++) begin
        stage_covariance[lane][term] <= covariance[term] & {23{lane_active}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid      <= 1'b0;
      final_accumulate <= 1'b0;
    end else begin
      stage_valid      <= equalized_valid;
      final_accumulate <= equalized_valid && reference_last;
    end
  end

  // Add up the lanes
  // GF is built from the running GP values: the sum of i eps(i) over the SPAN lane slots equals
  // SPAN GP minus the sum of the running GP after each slot, so no lane needs a multiplier.
  always_comb begin
    phase_error_total = 24'd0;
    prefix_step       = 32'(W) * 32'(signed'(gp));
    timing_total      = 32'd0;
    gradient_total    = '0;
    covariance_total  = '0;
    for (int lane = 0; lane < W; lane++) begin
      phase_error_total = phase_error_total + 24'(signed'(stage_phase_error[lane]));
      prefix_step       = prefix_step + 32'(W - lane) * 32'(signed'(stage_phase_error[lane]));
      timing_total      = timing_total + 32'(signed'(stage_timing_error[lane]));
      for (int term = 0; term < 8; term++) begin
        gradient_total[term] = gradient_total[term] + 32'(signed'(stage_gradient[lane][term]));
      end
      for (int term = 0; term < 4; term++) begin
        covariance_total[term] = covariance_total[term] + 32'(signed'(stage_covariance[lane][term]));
      end
    end
  end

  // Accumulate over the window
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      gp             <= 24'd0;
      prefix_sum     <= 32'd0;
      gt             <= 32'd0;
      gradient_sum   <= '0;
      covariance_sum <= '0;
    end else if (stage_valid) begin
      gp             <= gp + phase_error_total;
      prefix_sum     <= prefix_sum + prefix_step;
      gt             <= gt + timing_total;
      for (int term = 0; term < 8; term++) begin
        gradient_sum[term] <= gradient_sum[term] + gradient_total[term];
      end
      for (int term = 0; term < 4; term++) begin
        covariance_sum[term] <= covariance_sum[term] + covariance_total[term];
      end
    end
  end

  assign gf = 32'(SPAN) * 32'(signed'(gp)) - prefix_sum;

  assign g_xx_re = gradient_sum[0];
  assign g_xx_im = gradient_sum[1];
  assign g_xy_re = gradient_sum[2];
  assign g_xy_im = gradient_sum[3];
  assign g_yx_re = gradient_sum[4];
  assign g_yx_im = gradient_sum[5];
  assign g_yy_re = gradient_sum[6];
  assign g_yy_im = gradient_sum[7];

  assign r_xx    = covariance_sum[0];
  assign r_yy    = covariance_sum[1];
  assign r_xy_re = covariance_sum[2];
  assign r_xy_im = covariance_sum[3];

  // Check that the reference signs arrive with their lanes
  property reference_aligned;
    @(posedge clk) disable iff (rst)
      reference_valid == equalized_valid;
  endproperty

  reference_aligned_check: assert property (reference_aligned);

endmodule
