// Carrier phase rotator lanes

module ppe_rotator #(
  parameter int REPLAY_WIDTH = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          clear,
  input  logic [15:0]                   phase,
  input  logic [15:0]                   freq,
  input  logic                          advance,
  input  logic [40*REPLAY_WIDTH-1:0]    samples,
  input  logic                          samples_valid,
  output logic [44*REPLAY_WIDTH-1:0]    rotated,
  output logic                          rotated_valid
);

  localparam int W = REPLAY_WIDTH;

  logic [19:0] phase_start;
  logic [19:0] freq_wide;
  logic [19:0] theta_step;

  // Scale the phase and frequency to the 20-bit accumulator
  assign phase_start = {phase, 4'd0};
  assign freq_wide   = 20'(signed'(freq));
  assign theta_step  = 20'(W) * freq_wide;

  for (genvar lane = 0; lane < W; lane++) begin : lanes
    logic [19:0]        theta;
    logic signed [9:0]  table_cosine;
    logic signed [9:0]  table_sine;
    logic signed [9:0]  cosine;
    logic signed [9:0]  sine;

    // Track the phase of symbol W*t + lane
    // The table output is registered with the interpolator's output, because advance marks the
    // lane group that enters the interpolator.
    always_ff @(posedge clk) begin
      if (clear) begin
        theta <= phase_start + 20'(lane) * freq_wide;
      end else if (advance) begin
        theta <= theta + theta_step;
      end
    end

    ppe_sine_table u_table (
      .angle  (theta[19:12]),
      .cosine (table_cosine),
      .sine   (table_sine)
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        cosine <= table_cosine;
        sine   <= table_sine;
      end
    end

    // Rotate each polarization by exp(-j theta)
    for (genvar polarization = 0; polarization < 2; polarization++) begin : polarizations
      logic signed [9:0]  in_phase;
      logic signed [9:0]  quadrature;
      logic signed [19:0] in_phase_sum;
      logic signed [19:0] quadrature_sum;

      assign in_phase   = samples[40*lane+20*polarization +: 10];
      assign quadrature = samples[40*lane+20*polarization+10 +: 10];

      assign in_phase_sum   = 20'(in_phase) * 20'(cosine) + 20'(quadrature) * 20'(sine) + 20'sd128;
      assign quadrature_sum = 20'(quadrature) * 20'(cosine) - 20'(in_phase) * 20'(sine) + 20'sd128;

      always_ff @(posedge clk) begin
        rotated[44*lane+22*polarization +: 11]    <= 11'(in_phase_sum >>> 8);
        rotated[44*lane+22*polarization+11 +: 11] <= 11'(quadrature_sum >>> 8);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= samples_valid;
    end
  end

  // Check that the table stage lines up with the interpolator output
  property table_aligned;
    @(posedge clk) disable iff (rst)
      samples_valid == $past(advance);
  endproperty

  table_aligned_check: assert property (table_aligned);

endmodule
