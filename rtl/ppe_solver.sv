// Newton step solver

module ppe_solver (
  input  logic               clk,
  input  logic               rst,
  input  logic               solve_start,
  input  logic [3:0]         solve_mask,
  input  logic               seed_load,
  input  logic [127:0]       seed_estimate,
  input  logic signed [23:0] gp,
  input  logic signed [31:0] gf,
  input  logic signed [31:0] gt,
  input  logic signed [31:0] g_xx_re,
  input  logic signed [31:0] g_xx_im,
  input  logic signed [31:0] g_xy_re,
  input  logic signed [31:0] g_xy_im,
  input  logic signed [31:0] g_yx_re,
  input  logic signed [31:0] g_yx_im,
  input  logic signed [31:0] g_yy_re,
  input  logic signed [31:0] g_yy_im,
  input  logic signed [31:0] r_xx,
  input  logic signed [31:0] r_yy,
  input  logic signed [31:0] r_xy_re,
  input  logic signed [31:0] r_xy_im,
  output logic [127:0]       estimate,
  output logic               solve_busy
);

  localparam int STEP_CARRIER     = 1;
  localparam int STEP_DETERMINANT = 2;
  localparam int STEP_NORMALIZE   = 3;
  localparam int STEP_DIVIDE_HIGH = 4;
  localparam int STEP_DIVIDE_LOW  = 5;
  localparam int STEP_INVERSE     = 6;
  localparam int STEP_ROW_X       = 7;
  localparam int STEP_ROW_Y       = 10;
  localparam int STEP_ROTATE_X    = 13;
  localparam int STEP_ROTATE_Y    = 15;
  localparam int STEP_COMMIT      = 17;

  localparam logic signed [11:0] PHASE_GAIN = 12'sd1304;
  localparam logic signed [11:0] FREQ_GAIN  = 12'sd1956;

  // Step counter and mask
  logic       busy;
  logic [4:0] step;
  logic [3:0] mask;
  logic       starting;

  // Estimate registers
  logic signed [15:0] tau;
  logic signed [15:0] freq;
  logic [15:0]        phase;
  logic signed [9:0]  jones [8];

  // Carrier and timing steps
  logic signed [33:0] centred_gradient;
  logic signed [16:0] phase_operand;
  logic signed [18:0] freq_operand;
  logic signed [22:0] timing_scaled;
  logic signed [16:0] dtau_next;
  logic signed [16:0] dtau;
  logic signed [13:0] dfreq;
  logic [15:0]        dphase;
  logic [7:0]         angle;
  logic signed [9:0]  table_cosine;
  logic signed [9:0]  table_sine;
  logic signed [23:0] centre;
  logic signed [13:0] dfreq_next;
  logic signed [20:0] dfreq_scaled;
  logic signed [20:0] phase_sum;
  logic [15:0]        dphase_next;
  logic [20:0]        angle_sum;
  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;

  // Normalization and reciprocal
  logic [30:0]        r_magnitude;
  logic [4:0]         r_exponent_next;
  logic [4:0]         r_exponent;
  logic signed [28:0] determinant;
  logic [3:0]         det_shift_next;
  logic               det_ok;
  logic [5:0]         g_shift_sum;
  logic [4:0]         g_shift;
  logic [11:0]        divisor;
  logic [11:0]        remainder;
  logic [10:0]        quotient;
  logic [11:0]        division [7];
  logic [5:0]         quotient_bits;

  // Work registers and lanes
  logic signed [15:0] work [4];
  logic signed [9:0]  hold [4];
  logic signed [11:0] inverse [4];
  logic signed [31:0] shift_source [4];
  logic [4:0]         shift_amount;
  logic signed [15:0] shifted [4];
  logic signed [11:0] multiplier [4];
  logic signed [28:0] offset [4];
  logic               accumulate;
  logic               subtract [4];
  logic               lane_enable;
  logic signed [28:0] lane_total [4];
  logic signed [28:0] lane_sum [4];
  logic signed [9:0]  stepped [4];
  logic signed [9:0]  rotated [4];

  // Step phases
  logic term_diagonal;
  logic term_real;
  logic term_imaginary;
  logic rotate_cosine;
  logic rotate_sine;

  function automatic logic signed [9:0] saturate10(input logic signed [14:0] value);
    if (value > 15'sd511) begin
      saturate10 = 10'sd511;
    end else if (value < -15'sd512) begin
      saturate10 = -10'sd512;
    end else begin
      saturate10 = value[9:0];
    end
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate16 = 16'sh7fff;
    end else if (value < -19'sd32768) begin
      saturate16 = 16'sh8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // One restoring division step, quotient bit on top
  function automatic logic [12:0] divide_step(input logic [11:0] partial, input logic [11:0] divisor_value);
    logic [13:0] difference;
    difference = {1'b0, partial, 1'b1} - {2'b00, divisor_value};
    if (|difference[13:12]) begin
      divide_step = {1'b0, partial[10:0], 1'b1};
    end else begin
      divide_step = {1'b1, 12'(difference)};
    end
  endfunction

  assign starting   = solve_start && !busy;
  assign solve_busy = busy;

  assign term_diagonal  = (step == 5'(STEP_ROW_X)) || (step == 5'(STEP_ROW_Y));
  assign term_real      = (step == 5'(STEP_ROW_X + 1)) || (step == 5'(STEP_ROW_Y + 1));
  assign term_imaginary = (step == 5'(STEP_ROW_X + 2)) || (step == 5'(STEP_ROW_Y + 2));
  assign rotate_cosine  = (step == 5'(STEP_ROTATE_X)) || (step == 5'(STEP_ROTATE_Y));
  assign rotate_sine    = (step == 5'(STEP_ROTATE_X + 1)) || (step == 5'(STEP_ROTATE_Y + 1));

  // Sequence the steps
  // A seed load ends a running solve, which then writes nothing, so the estimate is the seed.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      mask <= '0;
    end else if (starting) begin
      busy <= 1'b1;
      step <= 5'd1;
      mask <= solve_mask;
    end else if (seed_load) begin
      busy <= 1'b0;
      step <= '0;
    end else if (busy) begin
      if (step == 5'(STEP_COMMIT)) begin
        busy <= 1'b0;
        step <= '0;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // Scale the timing gradient
  assign timing_scaled = 23'((33'(gt) + 33'sd512) >>> 10);
  assign dtau_next = (timing_scaled > 23'sd65535) ? 17'sd65535 :
                     (timing_scaled < -23'sd65536) ? -17'sd65536 : timing_scaled[16:0];

  // Centre the frequency gradient on the window
  assign centred_gradient = (34'(gf) <<< 1) - (34'(gp) <<< 9) + 34'(gp);
  assign phase_operand    = 17'(gp >>> 7);
  assign freq_operand     = 19'(centred_gradient >>> 15);

  // Find the covariance exponent
  assign r_magnitude = (r_xx[30:0] ^ {31{r_xx[31]}}) | (r_yy[30:0] ^ {31{r_yy[31]}}) |
                       (r_xy_re[30:0] ^ {31{r_xy_re[31]}}) | (r_xy_im[30:0] ^ {31{r_xy_im[31]}});

  always_comb begin
    r_exponent_next = '0;
    for (int b = 15; b <= 30; b++) begin
      if (r_magnitude[b]) begin
        r_exponent_next = 5'(b - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      r_exponent <= r_exponent_next;
      dtau       <= dtau_next;
    end
  end

  // Convert the carrier products
  assign centre      = 24'(lane_sum[0] >>> 5);
  assign dfreq_next  = 14'(lane_sum[1] >>> 13);
  assign dfreq_scaled = 21'(dfreq_next) * 21'sd511;
  assign phase_sum    = 21'(centre <<< 1) - dfreq_scaled + 21'sd16;
  assign dphase_next  = 16'(phase_sum >>> 5);
  assign angle_sum    = (mask[2] ? {dphase_next, 5'b00000} : 21'd0)
                      + (mask[1] ? dfreq_scaled : 21'd0) + 21'd4096;

  assign angle = 8'(angle_sum >> 13);

  ppe_sine_table u_table (
    .angle  (angle),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    if (step == 5'(STEP_DETERMINANT)) begin
      dfreq  <= dfreq_next;
      dphase <= dphase_next;
      cosine <= table_cosine;
      sine   <= table_sine;
    end
  end

  // Normalize the determinant
  assign determinant = lane_sum[0] - lane_sum[2] - lane_sum[3];

  always_comb begin
    det_shift_next = '0;
    for (int b = 12; b <= 26; b++) begin
      if (determinant[b]) begin
        det_shift_next = 4'(b - 11);
      end
    end
  end

  assign g_shift_sum = 6'(r_exponent) + 6'(det_shift_next);

  always_ff @(posedge clk) begin
    if (step == 5'(STEP_NORMALIZE)) begin
      det_ok    <= !determinant[28] && (|determinant[26:11]);
      divisor   <= 12'(determinant[26:0] >> det_shift_next);
      g_shift   <= (g_shift_sum > 6'd10) ? 5'(g_shift_sum - 6'd10) : 5'd0;
    end
  end

  // Divide six and then five quotient bits
  always_comb begin
    division[0] = (step == 5'(STEP_DIVIDE_HIGH)) ? 12'd2047 : remainder;
    for (int k = 0; k < 6; k++) begin
      {quotient_bits[5 - k], division[k + 1]} = divide_step(division[k], divisor);
    end
  end

  always_ff @(posedge clk) begin
    if (step == 5'(STEP_DIVIDE_HIGH)) begin
      remainder      <= division[6];
      quotient[10:5] <= quotient_bits;
    end
    if (step == 5'(STEP_DIVIDE_LOW)) begin
      quotient[4:0] <= quotient_bits[5:1];
    end
  end

  // Select the shifter inputs
  always_comb begin
    if (step == 5'(STEP_CARRIER)) begin
      shift_source = '{r_xx, r_yy, r_xy_re, r_xy_im};
      shift_amount = r_exponent;
    end else if (step == 5'(STEP_INVERSE)) begin
      shift_source = '{g_xx_re, g_xx_im, g_xy_re, g_xy_im};
      shift_amount = g_shift;
    end else begin
      shift_source = '{g_yx_re, g_yx_im, g_yy_re, g_yy_im};
      shift_amount = g_shift;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_shift_lane
    ppe_solver_shift u_shift (
      .value    (shift_source[k]),
      .amount   (shift_amount),
      .mantissa (shifted[k])
    );
  end

  // Route the lane operands
  assign accumulate  = term_real || term_imaginary || rotate_sine;
  assign lane_enable = (step == 5'(STEP_CARRIER)) || (step == 5'(STEP_DETERMINANT)) ||
                       (step >= 5'(STEP_ROW_X) && step < 5'(STEP_COMMIT));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      multiplier[k] = 12'sd0;
      offset[k]     = 29'sd0;
      subtract[k]   = 1'b0;
      if (step == 5'(STEP_CARRIER)) begin
        multiplier[k] = (k == 0) ? PHASE_GAIN : FREQ_GAIN;
        offset[k]     = (k == 0) ? 29'sd16 : 29'sd4096;
      end else if (step == 5'(STEP_DETERMINANT)) begin
        multiplier[k] = (k < 2) ? work[1][15:4] : work[k][15:4];
      end else if (step == 5'(STEP_INVERSE)) begin
        multiplier[k] = {1'b0, quotient};
        offset[k]     = 29'sd16384;
      end else if (term_diagonal) begin
        multiplier[k] = (k < 2) ? inverse[1] : inverse[0];
        offset[k]     = 29'sd8192;
      end else if (term_real) begin
        multiplier[k] = inverse[2];
        subtract[k]   = 1'b1;
      end else if (term_imaginary) begin
        multiplier[k] = inverse[3];
        subtract[k]   = (k == 0) || (k == 3);
      end else if (rotate_cosine) begin
        multiplier[k] = 12'(cosine);
        offset[k]     = 29'sd128;
      end else if (rotate_sine) begin
        multiplier[k] = 12'(sine);
        subtract[k]   = (k == 0) || (k == 2);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    ppe_solver_lane u_lane (
      .clk          (clk),
      .enable       (lane_enable),
      .multiplicand (work[k]),
      .multiplier   (multiplier[k]),
      .accumulate   (accumulate),
      .subtract     (subtract[k]),
      .offset       (offset[k]),
      .total        (lane_total[k]),
      .sum          (lane_sum[k])
    );
  end

  // Finish the Jones step and the rotation
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [14:0] step_value;
      logic signed [10:0] clipped;
      logic signed [9:0]  current;
      step_value = 15'(lane_sum[k] >>> 14);
      if (step_value > 15'sd1023) begin
        clipped = 11'sd1023;
      end else if (step_value < -15'sd1024) begin
        clipped = -11'sd1024;
      end else begin
        clipped = step_value[10:0];
      end
      current    = (step == 5'(STEP_ROW_Y)) ? jones[k] : jones[k + 4];
      stepped[k] = saturate10(15'(current) - 15'(clipped));
      rotated[k] = saturate10(15'(lane_sum[k] >>> 8));
    end
  end

  // Load the work and hold registers
  always_ff @(posedge clk) begin
    if (starting) begin
      work[0] <= saturate16(19'(phase_operand));
      work[1] <= saturate16(freq_operand);
    end else if (step == 5'(STEP_CARRIER) || step == 5'(STEP_INVERSE) || step == 5'(STEP_ROW_X + 2)) begin
      work <= shifted;
    end else if (step == 5'(STEP_ROW_X) || step == 5'(STEP_ROW_Y)) begin
      work <= '{work[2], work[3], work[0], work[1]};
    end else if (term_real || rotate_cosine) begin
      work <= '{work[1], work[0], work[3], work[2]};
    end else if (step == 5'(STEP_ROW_Y + 2) || step == 5'(STEP_ROTATE_X + 1)) begin
      for (int k = 0; k < 4; k++) begin
        work[k] <= 16'(hold[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == 5'(STEP_INVERSE)) begin
      for (int k = 0; k < 4; k++) begin
        inverse[k] <= lane_total[k][26:15];
      end
    end
    if (step == 5'(STEP_ROW_Y) || step == 5'(STEP_ROTATE_X)) begin
      hold <= stepped;
    end else if (step == 5'(STEP_ROTATE_Y)) begin
      hold <= rotated;
    end
  end

  // Commit the new estimate or load a seed
  always_ff @(posedge clk) begin
    if (rst) begin
      tau   <= '0;
      freq  <= '0;
      phase <= '0;
      jones <= '{10'sd128, 10'sd0, 10'sd0, 10'sd0, 10'sd0, 10'sd0, 10'sd128, 10'sd0};
    end else if (seed_load) begin
      tau   <= seed_estimate[15:0];
      freq  <= seed_estimate[31:16];
      phase <= seed_estimate[47:32];
      for (int k = 0; k < 8; k++) begin
        jones[k] <= seed_estimate[48 + 10 * k +: 10];
      end
    end else if (step == 5'(STEP_COMMIT)) begin
      if (mask[0]) begin
        tau <= saturate16(19'(tau) + 19'(dtau));
      end
      if (mask[1]) begin
        freq <= saturate16(19'(freq) + 19'(dfreq));
      end
      if (mask[2]) begin
        phase <= phase + dphase;
      end
      if (mask[3] && det_ok) begin
        for (int k = 0; k < 4; k++) begin
          jones[k]     <= hold[k];
          jones[k + 4] <= rotated[k];
        end
      end
    end
  end

  assign estimate = {jones[7], jones[6], jones[5], jones[4], jones[3], jones[2], jones[1], jones[0],
                     phase, freq, tau};

  // A solve never starts while one runs
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(solve_start && busy));
    end
  end

endmodule
