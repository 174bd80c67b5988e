// Solver multiply and accumulate lane

module ppe_solver_lane (
  input  logic               clk,
  input  logic               enable,
  input  logic signed [15:0] multiplicand,
  input  logic signed [11:0] multiplier,
  input  logic               accumulate,
  input  logic               subtract,
  input  logic signed [28:0] offset,
  output logic signed [28:0] total,
  output logic signed [28:0] sum
);

  logic signed [27:0] product;
  logic signed [28:0] base;

  // Multiply and add to the offset or the running sum
  assign product = multiplicand * multiplier;
  assign base    = accumulate ? sum : offset;
  assign total   = subtract ? base - 29'(product) : base + 29'(product);

  always_ff @(posedge clk) begin
    if (enable) begin
      sum <= total;
    end
  end

endmodule
