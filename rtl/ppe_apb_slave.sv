// APB slave and bridge source

module ppe_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [11:2] held_address,
  output logic [31:0] held_write_data,
  output logic        held_write,
  input  logic        acknowledge,
  input  logic [31:0] target_read_data,
  input  logic        target_error,
  input  logic        in_reset
);

  logic        reset_released;
  logic        rst;
  logic        acknowledge_seen;
  logic        core_in_reset;
  logic        pending;
  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        start;

  // Synchronize the APB reset
  ppe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reset_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (presetn),
    .q     (reset_released)
  );

  assign rst = !reset_released;

  // Synchronize the acknowledge and the core reset flag
  ppe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .reset (rst),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // The flag synchronizer has no APB reset. An access right after presetn rises must still see a
  // core reset in progress.
  ppe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_in_reset_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (in_reset),
    .q     (core_in_reset)
  );

  // Start on the setup phase, or on the access phase when the setup fell inside the reset
  assign start = apb_psel && !pending && !ready;

  // Hold the address, data and direction for the target
  // These registers have no reset, because clk_qtr may still be sampling them when presetn cuts
  // a transfer.
  always_ff @(posedge pclk) begin
    if (start && !core_in_reset) begin
      held_address    <= apb_paddr[11:2];
      held_write_data <= apb_pwdata;
      held_write      <= apb_pwrite;
    end
  end

  // Run the four-phase handshake
  always_ff @(posedge pclk) begin
    if (rst) begin
      pending   <= 1'b0;
      request   <= 1'b0;
      ready     <= 1'b0;
      error     <= 1'b0;
      read_data <= '0;
    end else begin
      ready     <= 1'b0;
      error     <= 1'b0;
      read_data <= '0;
      if (start && core_in_reset) begin
        ready <= 1'b1;
        error <= 1'b1;
      end else if (start) begin
        pending <= 1'b1;
        request <= !acknowledge_seen;
      end else if (pending && core_in_reset) begin
        pending <= 1'b0;
        request <= 1'b0;
        ready   <= 1'b1;
        error   <= 1'b1;
      end else if (pending && !request && !acknowledge_seen) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        pending <= 1'b0;
        request <= 1'b0;
        ready   <= 1'b1;
        error   <= target_error;
        if (!held_write && !target_error) begin
          read_data <= target_read_data;
        end
      end
    end
  end

  // Drive the bus outputs
  assign apb_pready  = ready;
  assign apb_pslverr = error;
  assign apb_prdata  = read_data;

  // Check the handshake
  held_stable_check: assert property (
    @(posedge pclk) disable iff (rst)
      request && $past(request) |-> $stable({held_address, held_write_data, held_write})
  );

  request_held_check: assert property (
    @(posedge pclk) disable iff (rst)
      request && !acknowledge_seen && !core_in_reset |=> request
  );

  request_after_release_check: assert property (
    @(posedge pclk) disable iff (rst)
      $rose(request) |-> !$past(acknowledge_seen)
  );

endmodule
