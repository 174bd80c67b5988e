// Solver mantissa shifter

module ppe_solver_shift (
  input  logic signed [31:0] value,
  input  logic [4:0]         amount,
  output logic signed [15:0] mantissa
);

  logic signed [31:0] shifted;
  logic               fits;

  assign shifted = value >>> amount;
  assign fits    = (&shifted[31:15]) || !(|shifted[31:15]);

  // Saturate what does not fit 16 bits
  always_comb begin
    if (fits) begin
      mantissa = shifted[15:0];
    end else if (shifted[31]) begin
      mantissa = 16'sh8000;
    end else begin
      mantissa = 16'sh7fff;
    end
  end

endmodule
