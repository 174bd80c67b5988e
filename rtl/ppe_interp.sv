// Linear interpolator lanes

module ppe_interp #(
  parameter int REPLAY_WIDTH = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [7:0]                    mu,
  input  logic [32*REPLAY_WIDTH+31:0]   symbols,
  input  logic                          symbols_valid,
  output logic [40*REPLAY_WIDTH-1:0]    samples,
  output logic                          samples_valid
);

  localparam int W = REPLAY_WIDTH;

  logic signed [8:0] weight;

  assign weight = signed'({1'b0, mu});

  // Interpolate each component of each lane
  for (genvar lane = 0; lane < W; lane++) begin : lanes
    for (genvar part = 0; part < 4; part++) begin : parts
      logic signed [7:0]  current;
      logic signed [7:0]  following;
      logic signed [8:0]  difference;
      logic signed [17:0] weighted;
      logic signed [17:0] total;

      assign current    = symbols[32*lane+8*part +: 8];
      assign following  = symbols[32*(lane+1)+8*part +: 8];
      assign difference = 9'(following) - 9'(current);
      assign weighted   = 18'(weight) * 18'(difference);
      assign total      = (18'(current) <<< 8) + weighted + 18'sd32;

      always_ff @(posedge clk) begin
        samples[40*lane+10*part +: 10] <= 10'(total >>> 6);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      samples_valid <= 1'b0;
    end else begin
      samples_valid <= symbols_valid;
    end
  end

endmodule
