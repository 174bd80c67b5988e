// Jones matrix multiplier lanes

module ppe_jones #(
  parameter int REPLAY_WIDTH = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [79:0]                   jones,
  input  logic [44*REPLAY_WIDTH-1:0]    rotated,
  input  logic                          rotated_valid,
  output logic [48*REPLAY_WIDTH-1:0]    equalized,
  output logic                          equalized_valid,
  output logic [44*REPLAY_WIDTH-1:0]    rotated_aligned
);

  localparam int W = REPLAY_WIDTH;

  logic                          stage_valid;
  logic [44*REPLAY_WIDTH-1:0]    rotated_stage;

  function automatic logic [11:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      saturate = 12'h7ff;
    end else if (value < -16'sd2048) begin
      saturate = 12'h800;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  for (genvar lane = 0; lane < W; lane++) begin : lanes
    logic signed [10:0] x_in_phase;
    logic signed [10:0] x_quadrature;
    logic signed [10:0] y_in_phase;
    logic signed [10:0] y_quadrature;

    assign x_in_phase   = rotated[44*lane +: 11];
    assign x_quadrature = rotated[44*lane+11 +: 11];
    assign y_in_phase   = rotated[44*lane+22 +: 11];
    assign y_quadrature = rotated[44*lane+33 +: 11];

    // Row 0 gives polarization X, row 1 polarization Y
    for (genvar row = 0; row < 2; row++) begin : rows
      logic signed [9:0]  first_real;
      logic signed [9:0]  first_imaginary;
      logic signed [9:0]  second_real;
      logic signed [9:0]  second_imaginary;
      logic signed [21:0] in_phase_first;
      logic signed [21:0] in_phase_second;
      logic signed [21:0] quadrature_first;
      logic signed [21:0] quadrature_second;
      logic signed [22:0] in_phase_total;
      logic signed [22:0] quadrature_total;

      assign first_real       = jones[40*row +: 10];
      assign first_imaginary  = jones[40*row+10 +: 10];
      assign second_real      = jones[40*row+20 +: 10];
      assign second_imaginary = jones[40*row+30 +: 10];

      // Multiply by each column of the row
      always_ff @(posedge clk) begin
        in_phase_first    <= 22'(first_real) * 22'(x_in_phase) - 22'(first_imaginary) * 22'(x_quadrature);
        quadrature_first  <= 22'(first_real) * 22'(x_quadrature) + 22'(first_imaginary) * 22'(x_in_phase);
        in_phase_second   <= 22'(second_real) * 22'(y_in_phase) - 22'(second_imaginary) * 22'(y_quadrature);
        quadrature_second <= 22'(second_real) * 22'(y_quadrature) + 22'(second_imaginary) * 22'(y_in_phase);
      end

      // Round, shift and saturate
      assign in_phase_total   = 23'(in_phase_first) + 23'(in_phase_second) + 23'sd64;
      assign quadrature_total = 23'(quadrature_first) + 23'(quadrature_second) + 23'sd64;

      always_ff @(posedge clk) begin
        equalized[48*lane+24*row +: 12]    <= saturate(16'(in_phase_total >>> 7));
        equalized[48*lane+24*row+12 +: 12] <= saturate(16'(quadrature_total >>> 7));
      end
    end
  end

  // Carry the rotated input alongside
  always_ff @(posedge clk) begin
    rotated_stage   <= rotated;
    rotated_aligned <= rotated_stage;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid     <= 1'b0;
      equalized_valid <= 1'b0;
    end else begin
      stage_valid     <= rotated_valid;
      equalized_valid <= stage_valid;
    end
  end

endmodule
