// Sine and cosine table

module ppe_sine_table (
  input  logic [7:0]        angle,
  output logic signed [9:0] cosine,
  output logic signed [9:0] sine
);

  logic [1:0] quadrant;
  logic [6:0] offset;
  logic [8:0] direct;
  logic [8:0] mirror;
  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;

  // Rounded 256 sin(2 pi j / 256) for j = 0 to 64
  localparam logic [8:0] QUARTER [65] = '{
    9'd0, 9'd6, 9'd13, 9'd19, 9'd25, 9'd31, 9'd38, 9'd44,
    9'd50, 9'd56, 9'd62, 9'd68, 9'd74, 9'd80, 9'd86, 9'd92,
    9'd98, 9'd104, 9'd109, 9'd115, 9'd121, 9'd126, 9'd132, 9'd137,
    9'd142, 9'd147, 9'd152, 9'd157, 9'd162, 9'd167, 9'd172, 9'd177,
    9'd181, 9'd185, 9'd190, 9'd194, 9'd198, 9'd202, 9'd206, 9'd209,
    9'd213, 9'd216, 9'd220, 9'd223, 9'd226, 9'd229, 9'd231, 9'd234,
    9'd237, 9'd239, 9'd241, 9'd243, 9'd245, 9'd247, 9'd248, 9'd250,
    9'd251, 9'd252, 9'd253, 9'd254, 9'd255, 9'd255, 9'd256, 9'd256,
    9'd256
  };

  // Fold the angle into the first quadrant
  // The folded table matches the rounded full wave exactly, because 256 sin(2 pi a / 256) is
  // never a half integer, so the rounding is odd-symmetric.
  assign quadrant = angle[7:6];
  assign offset   = {1'b0, angle[5:0]};
  assign direct   = QUARTER[offset];
  assign mirror   = QUARTER[7'd64 - offset];

  assign sine_magnitude   = quadrant[0] ? mirror : direct;
  assign cosine_magnitude = quadrant[0] ? direct : mirror;

  // Apply the quadrant signs
  assign sine   = quadrant[1] ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
  assign cosine = (quadrant[0] ^ quadrant[1]) ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});

endmodule
