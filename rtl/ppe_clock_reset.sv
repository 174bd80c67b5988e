// Clock dividers and reset sequencing

module ppe_clock_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  output logic clk_half,
  output logic clk_qtr,
  output logic rst_core,
  output logic rst_core_due,
  output logic rst_half,
  output logic rst_qtr,
  output logic core_phase_qtr,
  output logic half_phase_qtr,
  output logic in_reset
);

  // Number of clk_qtr cycles that the divided domains stay in reset after the pin reset ends
  localparam int unsigned RELEASE_CYCLES = 8;

  logic       reset_pin_sync;
  logic [3:0] reset_age;
  logic       divider_hold;
  logic       phase_hold;
  logic [1:0] phase_next;
  logic [1:0] divider_count;
  logic [1:0] phase_count;
  logic [3:0] release_count;
  logic       release_due;
  logic       divided_reset_request;
  logic       clk_half_divided;
  logic       clk_qtr_divided;

  // Synchronize the reset pin
  ppe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reset_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (~rst_core_n),
    .q     (reset_pin_sync)
  );

  // Age the synchronized reset
  always_ff @(posedge clk_core) begin
    reset_age <= {reset_age[2:0], reset_pin_sync};
  end

  // Each counter runs on in reset until it reaches 3 and is then held there. Both divided clocks
  // are then low, so no divided cycle is cut short when a reset starts, and both first rise on
  // the edge that takes the count from 3 to 0 after release. The count reaches 3 within four
  // cycles, and the age term clears an unknown start state.
  assign divider_hold = reset_pin_sync && (divider_count == 2'd3 || reset_age[3]);
  assign phase_hold   = reset_pin_sync && (phase_count == 2'd3 || reset_age[3]);

  // Divide clk_core by 2 and 4
  // This counter sits on the early clk_core tap and drives the divided clocks only.
  always_ff @(posedge clk_core) begin
    if (divider_hold) begin
      divider_count <= 2'd3;
    end else begin
      divider_count <= divider_count + 2'd1;
    end
  end

  // Both inverted bits rise on the edge at which the count wraps to 0.
  assign clk_half_divided = ~divider_count[0];
  assign clk_qtr_divided  = ~divider_count[1];

  // Bypass the dividers in test mode
  ppe_clock_mux u_half_mux (
    .clk_a   (clk_half_divided),
    .clk_b   (clk_core),
    .select  (test_mode),
    .clk_out (clk_half)
  );

  ppe_clock_mux u_qtr_mux (
    .clk_a   (clk_qtr_divided),
    .clk_b   (clk_core),
    .select  (test_mode),
    .clk_out (clk_qtr)
  );

  // Mirror the divider on the balanced tree
  assign phase_next = phase_hold ? 2'd3 : phase_count + 2'd1;

  always_ff @(posedge clk_core) begin
    phase_count <= phase_next;
  end

  // Flag the last clk_core cycle before each clk_qtr edge
  always_ff @(posedge clk_core) begin
    core_phase_qtr <= phase_next == 2'd3;
  end

  // Toggle the clk_half phase flag
  // It is kept inside clk_half because a simulator lets a divided-clock flop see clk_core
  // registers after their update on a shared edge. rst_half ends on a clk_qtr edge, so the
  // toggle starts in phase.
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      half_phase_qtr <= 1'b0;
    end else begin
      half_phase_qtr <= ~half_phase_qtr;
    end
  end

  // Count clk_qtr edges after the pin reset ends
  always_ff @(posedge clk_core) begin
    if (reset_pin_sync) begin
      release_count <= 4'd0;
    end else if (phase_count == 2'd3 && release_count != 4'(RELEASE_CYCLES)) begin
      release_count <= release_count + 4'd1;
    end
  end

  // Drop the request in the clk_core cycle before a clk_qtr edge, so that the clk_half and
  // clk_qtr reset registers both see it fall on that edge.
  assign release_due = release_count == 4'(RELEASE_CYCLES) && phase_count == 2'd2;

  always_ff @(posedge clk_core) begin
    if (reset_pin_sync) begin
      divided_reset_request <= 1'b1;
    end else if (release_due) begin
      divided_reset_request <= 1'b0;
    end
  end

  // Register the domain resets
  // rst_core follows the request one cycle late, so all three leave reset on one clk_qtr edge.
  assign rst_core_due = reset_pin_sync | divided_reset_request;

  always_ff @(posedge clk_core) begin
    rst_core <= rst_core_due;
    in_reset <= rst_core_due;
  end

  always_ff @(posedge clk_half) begin
    rst_half <= divided_reset_request;
  end

  always_ff @(posedge clk_qtr) begin
    rst_qtr <= divided_reset_request;
  end

  // Check divider alignment
  // Each check is idle while the pin reset is low, because the counters may be unknown before
  // the first reset.
  property counters_agree;
    @(posedge clk_core) disable iff (!rst_core_n || reset_pin_sync)
      phase_count == divider_count;
  endproperty

  property divided_edges_aligned;
    @(posedge clk_core) disable iff (!rst_core_n || test_mode)
      !$past(test_mode) && $rose(clk_qtr) |-> $rose(clk_half) && phase_count == 2'd0;
  endproperty

  property reset_release_aligned;
    @(posedge clk_core) disable iff (!rst_core_n || test_mode)
      $fell(rst_qtr) |-> $fell(rst_half) && $fell(rst_core) && phase_count == 2'd0;
  endproperty

  counters_agree_check: assert property (counters_agree);
  divided_edges_aligned_check: assert property (divided_edges_aligned);
  reset_release_aligned_check: assert property (reset_release_aligned);

endmodule
