// Multi-flop synchronizer

module ppe_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0]             sync_stage0;
  logic [STAGES-1:1][WIDTH-1:0] sync_stage_later;

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_stage0      <= RESET_VALUE;
      sync_stage_later <= {(STAGES - 1){RESET_VALUE}};
    end else begin
      sync_stage0         <= d;
      sync_stage_later[1] <= sync_stage0;
      for (int stage = 2; stage < STAGES; stage++) begin
        sync_stage_later[stage] <= sync_stage_later[stage - 1];
      end
    end
  end

  assign q = sync_stage_later[STAGES - 1];

endmodule
