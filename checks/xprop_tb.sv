// Four-state reset testbench

// State that the testbench shares with the macro pin monitors
package xprop_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // Watch windows of the clock pins of the clk_core macros and the divided-clock macros, and of
  // every macro's enables
  bit  core_macros_watched;
  bit  divided_macros_watched;
  bit  enables_watched;
  int  macro_unknowns;

  // Idle stretch after the first reset, in which a gated macro clock takes no edge
  bit   idle_stretch;
  event idle_stretch_end;
  int   gated_buffers;

  // Sample-buffer reads, and the part of each core reset in which a gated sample-buffer clock
  // stays low
  event buffer_read;
  int   buffer_reads;
  time  last_read = 0;
  time  read_interval = 0;
  bit   buffer_quiet;
  int   quiet_edges;

endpackage

module xprop_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import xprop_pkg::*;

  // Minimum reset lengths of the specification (Resets)
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;

  localparam int CORE_HALF_PERIOD = 471;
  localparam int PCLK_HALF_PERIOD = 5000;
  localparam int WATCH_CYCLES = 600;
  localparam int IDLE_CYCLES = 300;

  // Edges after which the macro clock pins must be known. A clk_core macro's gate closes once the
  // synchronized reset has arrived, from the fourth edge of the first reset. The divided clocks
  // first rise on the fourth edge after the release, before their domain resets have taken any
  // edge since power-up, so a divided-clock macro's gate may pass an unknown on that edge, and
  // the seed macro's clock stays unknown while clk_qtr is high, up to the sixth edge.
  localparam int CORE_WATCH_EDGES = 4;
  localparam int DIVIDED_WATCH_EDGES = 7;

  // An ungated macro clock runs through the reset with its enables unknown, so the enables are
  // watched once the domains have left reset
  localparam int RELEASE_EDGES = 48;

  // From the fourth clk_core edge of a core reset until the domains can have left reset, a gated
  // sample-buffer macro takes no clock edge
  localparam int BUFFER_OPEN_RESET_EDGES = 3;
  localparam int BUFFER_QUIET_RELEASE_EDGES = 32;

  // Reset trials in which the synchronized reset arrives from three clk_core cycles before a
  // sample-buffer read to two after it
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET = 2;

  localparam longint WATCHDOG_PS = 50_000_000;

  // Program that takes a ready burst and runs passes on it until the next reset
  localparam int PASS_PROGRAM_LENGTH = 3;
  localparam logic [47:0] PASS_PROGRAM [PASS_PROGRAM_LENGTH] = '{
    48'h0000_0000_0080,
    48'h0000_0001_0000,
    48'h0000_0004_01A2
  };

  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         presetn = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_start = 1'b0;
  logic [23:0]  sched_data = '0;
  logic         sched_valid = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [159:0] est_data;
  logic         est_valid;
  logic [15:0]  scan_out;

  // Inputs idle apart from one burst of zeros for each read trial, registers from X
  ppe dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .smp_data    ('0),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .sched_data  (sched_data),
    .sched_valid (sched_valid),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .est_data    (est_data),
    .est_valid   (est_valid),
    .est_ready   (1'b1),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  // Start pclk apart from clk_core, as the two are asynchronous
  initial begin
    #1234;
    forever #(PCLK_HALF_PERIOD) pclk = ~pclk;
  end

  // Unknown outputs after each reset ends
  bit core_released = 1'b0;
  bit apb_released = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int errors = 0;
  int data_unknown_cycles = 0;

  always @(negedge clk_core) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown({est_valid, scan_out})) begin
        errors++;
        if (errors <= 10) begin
          $display("  %0t: est_valid %b scan_out %h", $time, est_valid, scan_out);
        end
      end
      if ($isunknown(est_data)) begin
        data_unknown_cycles++;
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_released) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
        errors++;
        if (errors <= 10) begin
          $display("  %0t: apb_pready %b apb_pslverr %b apb_prdata %h", $time, apb_pready, apb_pslverr, apb_prdata);
        end
      end
    end
  end

  // Count clk_core edges in each core reset and after its release
  int reset_edges = 0;
  int release_edges = -1;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      if (release_edges >= 0) begin
        release_edges++;
      end
    end
    if (reset_edges == CORE_WATCH_EDGES) begin
      core_macros_watched = 1'b1;
    end
    if (release_edges == DIVIDED_WATCH_EDGES) begin
      divided_macros_watched = 1'b1;
    end
    if (release_edges == RELEASE_EDGES) begin
      enables_watched = 1'b1;
    end
  end

  // Set the quiet window between edges, so that the monitors read a settled value
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      buffer_quiet = reset_edges >= BUFFER_OPEN_RESET_EDGES;
    end else begin
      buffer_quiet = release_edges >= 0 && release_edges < BUFFER_QUIET_RELEASE_EDGES;
    end
  end

  // One APB access
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data, bit show = 1'b1);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 40);
    if (show) begin
      $display("%0t: APB %s 0x%03h: %0d cycles, pslverr %b, prdata %h", $time, write ? "write" : "read ", address,
               waits, apb_pslverr, apb_prdata);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Load the pass program, start the sequencer, and send a schedule word and a burst of zeros
  // The threshold is 0 after a core reset, so the burst's sync word is found.
  task automatic start_passes();
    apb_access(1'b1, 12'h030, '0, 1'b0);
    for (int index = 0; index < PASS_PROGRAM_LENGTH; index++) begin
      apb_access(1'b1, 12'h034, PASS_PROGRAM[index][31:0], 1'b0);
      apb_access(1'b1, 12'h038, {16'b0, PASS_PROGRAM[index][47:32]}, 1'b0);
    end
    apb_access(1'b1, 12'h004, 32'h1, 1'b0);

    @(negedge clk_core);
    sched_data = 24'h000100;
    sched_valid = 1'b1;
    @(negedge clk_core);
    sched_valid = 1'b0;
    repeat (20) @(negedge clk_core);
    smp_valid = 1'b1;
    smp_start = 1'b1;
    @(negedge clk_core);
    smp_start = 1'b0;
    repeat (63) @(negedge clk_core);
    smp_valid = 1'b0;
  endtask

  // Wait for the pass's reads, then reset the core so that the synchronized reset arrives
  // offset cycles from the clk_core edge of a read. A gated sample buffer takes that read
  // exactly when the reset arrives after it.
  task automatic read_trial(int offset);
    int   reads;
    int   interval_cycles;
    int   edges_to_read;
    int   reads_before;
    bit   taken;

    reads = buffer_reads;
    fork
      begin
        start_passes();
      end
      begin
        wait (buffer_reads > reads);
        repeat (64) @(posedge clk_core);
        @(buffer_read);
      end
    join

    // Pick the next read at least eight cycles ahead
    interval_cycles = int'(read_interval / (2 * CORE_HALF_PERIOD));
    if (interval_cycles < 1) begin
      interval_cycles = 1;
    end
    edges_to_read = interval_cycles * ((8 + interval_cycles - 1) / interval_cycles);

    // The pin falls after the edge three ahead of the arrival, which the synchronizer takes
    repeat (edges_to_read + offset - 3) @(posedge clk_core);
    #(CORE_HALF_PERIOD / 2);
    rst_core_n = 1'b0;
    reads_before = buffer_reads;
    repeat (3 - offset) @(posedge clk_core);
    #(CORE_HALF_PERIOD / 2);
    taken = buffer_reads > reads_before;
    if (gated_buffers > 0 && taken != (offset >= 0)) begin
      errors++;
      $display("  %0t: reset arriving %0d cycles from a read: the read was %s", $time, offset,
               taken ? "taken" : "not taken");
    end
    $display("%0t: reset arriving %0d cycles from a sample-buffer read (%0d cycles apart), the read %s",
             $time, offset, interval_cycles, taken ? "taken" : "not taken");

    repeat (CORE_RESET_CYCLES - 3 + offset) @(posedge clk_core);
    #(CORE_HALF_PERIOD / 2);
    rst_core_n = 1'b1;
    repeat (2 * BUFFER_QUIET_RELEASE_EDGES) @(posedge clk_core);
  endtask

  // Stop a run in which the trials wait for a read that never comes
  initial begin
    #(WATCHDOG_PS);
    $display("FAIL: the run did not end within %0d ps", WATCHDOG_PS);
    $fatal(1, "watchdog");
  end

  // Resets at their minimum length, then accesses
  initial begin
    $display("Core reset for %0d clk_core cycles, APB reset for %0d pclk cycles, registers from X",
             CORE_RESET_CYCLES, APB_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(CORE_HALF_PERIOD / 2);
        rst_core_n = 1'b1;
        core_released = 1'b1;
        $display("%0t: core reset released", $time);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(PCLK_HALF_PERIOD / 2);
        presetn = 1'b1;
        apb_released = 1'b1;
        $display("%0t: APB reset released", $time);
      end
    join

    // An access while the core side leaves reset, then accesses after it
    apb_access(1'b0, 12'h000, '0);
    repeat (6) @(posedge pclk);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h010, 32'h1234_5678);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b0, 12'hffc, '0);

    // Idle, and watch which macro clocks stop
    idle_stretch = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    idle_stretch = 1'b0;
    -> idle_stretch_end;
    @(posedge clk_core);
    while (core_samples < WATCH_CYCLES) begin
      @(posedge clk_core);
    end
    $display("%0d clk_core and %0d pclk cycles watched, %0d unknown samples", core_samples, apb_samples, errors);
    $display("est_data held unknown bits in %0d cycles (no record yet, so est_valid was 0)", data_unknown_cycles);
    $display("%0d of 4 sample-buffer macro clocks took no edge in %0d idle cycles, so they are gated",
             gated_buffers, IDLE_CYCLES);

    // A core reset in each cycle around a sample-buffer read, and passes again after each
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      read_trial(offset);
    end
    reads_again();
    $display("%0d sample-buffer clock edges while the core was held in reset", quiet_edges);
    $display("%0d unknown macro clock or enable samples", macro_unknowns);

    if (errors != 0 || macro_unknowns != 0 || quiet_edges != 0) begin
      $display("FAIL: unknown control outputs or macro pins after reset, or a macro clocked in reset");
      $fatal(1, "unknown outputs");
    end
    $display("PASS: no unknown control output or macro pin after reset");
    $finish;
  end

  // Check that the sample buffer is read again after the last trial
  task automatic reads_again();
    int reads;
    reads = buffer_reads;
    start_passes();
    repeat (200) @(posedge clk_core);
    if (buffer_reads == reads) begin
      errors++;
      $display("  %0t: no sample-buffer read in a pass after the reset trials", $time);
    end
    $display("%0d sample-buffer reads in a pass after the reset trials", buffer_reads - reads);
  endtask

endmodule

// Unknown clock and enable pins of the macro that it is bound into, its edges while idle, and
// the sample buffer's reads and edges in reset
module xprop_macro_pins
  import xprop_pkg::*;
#(
  parameter bit SAMPLE_BUFFER = 1'b0
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  timeunit 1ps;
  timeprecision 1ps;

  int  idle_edges = 0;
  bit  gated = 1'b0;
  bit  watched;

  assign watched = SAMPLE_BUFFER ? core_macros_watched : divided_macros_watched;

  // Check the clock on each change and the enables on each rising edge
  always @(clk or posedge watched) begin
    if (watched && $isunknown(clk)) begin
      macro_unknowns++;
      if (macro_unknowns <= 10) begin
        $display("  %0t: %m: clock %b", $time, clk);
      end
    end
  end

  always @(posedge clk) begin
    if (enables_watched && $isunknown({ce_in, we_in})) begin
      macro_unknowns++;
      if (macro_unknowns <= 10) begin
        $display("  %0t: %m: ce %b we %b on a clock edge", $time, ce_in, we_in);
      end
    end
  end

  // Count idle edges and decide whether the clock is gated
  always @(posedge clk) begin
    if (idle_stretch) begin
      idle_edges++;
    end
  end

  always @(idle_stretch_end) begin
    gated = idle_edges == 0;
    if (SAMPLE_BUFFER && gated) begin
      gated_buffers++;
    end
  end

  // Record reads, and edges of a gated clock while the core is held in reset
  always @(posedge clk) begin
    if (SAMPLE_BUFFER && ce_in === 1'b1 && we_in === 1'b0 && $time != last_read) begin
      read_interval = $time - last_read;
      last_read = $time;
      buffer_reads++;
      -> buffer_read;
    end
    if (SAMPLE_BUFFER && gated && buffer_quiet) begin
      quiet_edges++;
      if (quiet_edges <= 10) begin
        $display("  %0t: %m: clock edge while the core is held in reset", $time);
      end
    end
  end

endmodule

bind fakeram7_64x256 xprop_macro_pins #(.SAMPLE_BUFFER(1'b1)) u_xprop_pins (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind fakeram7_128x64 xprop_macro_pins #(.SAMPLE_BUFFER(1'b0)) u_xprop_pins (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
