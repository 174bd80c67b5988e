// Estimate record output

module ppe_output (
  input  logic         clk_qtr,
  input  logic         rst_qtr,
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         rst_core_due,
  input  logic         core_phase_qtr,
  input  logic         emit,
  input  logic [159:0] record,
  input  logic         est_ready,
  input  logic         counter_clear,
  output logic         out_free,
  output logic [159:0] est_data,
  output logic         est_valid,
  output logic [15:0]  bursts_done
);

  logic [159:0]      record_data;
  logic              record_toggle;
  logic              ack_visible;

  logic [1:0][159:0] slot_data;
  logic              head;
  logic              next_loaded;
  logic              loaded_toggle;
  logic              ack_toggle;
  logic              record_arrived;
  logic              transfer;
  logic              load_head;
  logic              load_next;

  // Hold the record on clk_qtr
  // The register stays full until its record is on the port, so that with est_ready held low
  // one more burst completes and the sequencer then waits.
  assign out_free = record_toggle == ack_visible;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      record_toggle <= 1'b0;
    end else if (emit && out_free) begin
      record_toggle <= ~record_toggle;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (emit && out_free) begin
      record_data <= record;
    end
  end

  // Count the records handed over
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr || counter_clear) begin
      bursts_done <= '0;
    end else if (emit && out_free) begin
      bursts_done <= bursts_done + 16'd1;
    end
  end

  // Load the record into the free port slot
  // Two slots let a transfer switch to the next record through the head pointer alone, so that
  // est_ready reaches only a few flops. A new record cannot arrive while the second slot is
  // loaded, because the register is acknowledged only when its record reaches the port.
  assign record_arrived = record_toggle != loaded_toggle;
  assign transfer       = est_valid && est_ready;
  assign load_head      = record_arrived && !est_valid;
  assign load_next      = record_arrived && est_valid;

  always_ff @(posedge clk_core) begin
    if (load_head) begin
      slot_data[head] <= record_data;
    end
    if (load_next) begin
      slot_data[!head] <= record_data;
    end
  end

  assign est_data = slot_data[head];

  // Step the port
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      est_valid     <= 1'b0;
      head          <= 1'b0;
      next_loaded   <= 1'b0;
      loaded_toggle <= 1'b0;
      ack_toggle    <= 1'b0;
    end else begin
      if (record_arrived) begin
        loaded_toggle <= record_toggle;
      end
      if (load_head) begin
        est_valid  <= 1'b1;
        ack_toggle <= record_toggle;
      end else if (transfer) begin
        if (next_loaded || load_next) begin
          head        <= !head;
          next_loaded <= 1'b0;
          ack_toggle  <= next_loaded ? loaded_toggle : record_toggle;
        end else begin
          est_valid <= 1'b0;
        end
      end else if (load_next) begin
        next_loaded <= 1'b1;
      end
    end

    // Take the record off the port one edge ahead of the rest of the reset
    // est_valid must be 0 from the third clk_core edge after rst_core_n falls, and rst_core
    // reaches the port's registers only on the fourth.
    if (rst_core_due) begin
      est_valid <= 1'b0;
    end
  end

  // Show the acknowledge to clk_qtr away from its edges
  // A simulator lets clk_qtr sample a clk_core register after its update on a shared edge, so
  // the copy changes only between clk_qtr edges and both see the same cycle.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ack_visible <= 1'b0;
    end else if (!core_phase_qtr) begin
      ack_visible <= ack_toggle;
    end
  end

  // Check one transfer per record
  // The checks wait for a known low reset, because a four-state start holds the reset unknown.
  property record_held_until_taken;
    @(posedge clk_core) disable iff (rst_core !== 1'b0)
      est_valid && !est_ready |=> est_valid && $stable(est_data);
  endproperty

  property record_leaves_after_transfer;
    @(posedge clk_core) disable iff (rst_core !== 1'b0)
      transfer |=> !est_valid || head != $past(head);
  endproperty

  property record_loaded_once;
    @(posedge clk_core) disable iff (rst_core !== 1'b0)
      record_arrived |=> !record_arrived;
  endproperty

  record_held_until_taken_check: assert property (record_held_until_taken);
  record_leaves_after_transfer_check: assert property (record_leaves_after_transfer);
  record_loaded_once_check: assert property (record_loaded_once);

endmodule
