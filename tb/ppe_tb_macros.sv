// Macro use and clock checks

// From the end of a core reset until the first burst starts, nothing may read a macro: the
// sample buffer is read only by replay of a busy half, a training macro only by a pass, and the
// seed table only for a taken burst. Writes are left out, because training words load while
// the block is idle.
package ppe_tb_macros_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  bit   no_burst_since_reset;
  logic core_clock;
  int   core_reset_events = 0;
  bit   mode_switched;

  // A divided clock rises every fourth clk_core cycle, and every cycle in test mode, so a
  // macro clock that stays low for four scan shift cycles has stopped.
  localparam realtime CLOCK_GAP_NS = 40.0;

  // A pass reads its 512-symbol window at one symbol per clk_half cycle, which is 1,024
  // clk_core cycles and the fill, and the buffer then idles until the next pass.
  localparam int BUFFER_READ_CYCLES = 1100;

endpackage

// Open the window 48 cycles after rst_core_n rises, when the domains have left reset, and
// close it at the first burst start, even one that the release sequence ignores, or in test mode
module ppe_tb_macro_window
  import ppe_tb_pkg::*;
  import ppe_tb_macros_pkg::*;
(
  input logic clk_core,
  input logic rst_core_n,
  input logic smp_valid,
  input logic smp_start,
  input logic test_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  int cycles_since_release;

  initial begin
    no_burst_since_reset = 1'b0;
    cycles_since_release = -1;
  end

  // Publish clk_core, and count the core reset pin's edges and the clk_core edges it is low in
  always @(clk_core)
    core_clock = clk_core;

  always @(posedge rst_core_n or negedge rst_core_n)
    core_reset_events++;

  // The clock muxes may give a divided clock an edge as test_mode switches
  always @(posedge test_mode or negedge test_mode)
    mode_switched = 1'b1;

  always @(posedge clk_core)
    mode_switched = 1'b0;

  always @(posedge clk_core)
    if (rst_core_n !== 1'b1)
      core_reset_events++;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1 || test_mode !== 1'b0) begin
      no_burst_since_reset <= 1'b0;
      cycles_since_release = rst_core_n === 1'b0 ? 0 : -1;
    end else if (smp_valid === 1'b1 && smp_start === 1'b1) begin
      no_burst_since_reset <= 1'b0;
      cycles_since_release = -1;
    end else if (cycles_since_release >= 0 && cycles_since_release < RELEASE_CYCLES) begin
      cycles_since_release++;
      if (cycles_since_release == RELEASE_CYCLES)
        no_burst_since_reset <= 1'b1;
    end
  end

endmodule

// Fail on a read of the macro that it is bound into while the window is open
module ppe_tb_macro_reads
  import ppe_tb_pkg::*;
  import ppe_tb_macros_pkg::*;
(
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  timeunit 1ns;
  timeprecision 1ps;

  always @(posedge clk)
    if (no_burst_since_reset && ce_in === 1'b1 && we_in !== 1'b1)
      fail($sformatf("%m: a macro read with no burst since the core reset"));

endmodule

// Fail on a macro clock edge that is not a rising clk_core edge, and on a macro clock that
// stops outside a core reset. Each macro runs on clk_core or a divided clock, and test mode
// replaces the divided clocks by clk_core.
module ppe_tb_macro_clock
  import ppe_tb_pkg::*;
  import ppe_tb_macros_pkg::*;
(
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime last_rise = -1.0;
  int      resets_at_rise;

  // Look at clk_core just after the edge, once every clock of the time step has settled. The
  // divided clocks start from an unknown count, so edges before the first core reset are
  // left out.
  always @(posedge clk) begin
    last_rise = $realtime;
    resets_at_rise = core_reset_events;
    #0.05;
    if (core_reset_events > 0 && last_rise > 0.0 && !mode_switched && core_clock !== 1'b1)
      fail($sformatf("%m: macro clock rose at %0.3f ns, not on a rising clk_core edge",
                     last_rise));
  end

  always @(posedge core_clock) begin
    #0.05;
    if (last_rise >= 0.0 && core_reset_events == resets_at_rise
        && $realtime - last_rise > CLOCK_GAP_NS)
      fail($sformatf("%m: macro clock low from %0.3f ns to %0.3f ns outside a core reset",
                     last_rise, $realtime));
  end

endmodule

// Fail on a sample buffer macro read for longer than one pass without a pause
module ppe_tb_buffer_reads
  import ppe_tb_pkg::*;
  import ppe_tb_macros_pkg::*;
(
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  timeunit 1ns;
  timeprecision 1ps;

  int read_cycles = 0;

  always @(posedge clk)
    if (ce_in === 1'b1 && we_in !== 1'b1) begin
      read_cycles++;
      if (read_cycles == BUFFER_READ_CYCLES + 1)
        fail($sformatf("%m: read in more than %0d cycles without a pause", BUFFER_READ_CYCLES));
    end else begin
      read_cycles = 0;
    end

endmodule

bind ppe ppe_tb_macro_window u_macro_window (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .smp_valid  (smp_valid),
  .smp_start  (smp_start),
  .test_mode  (test_mode)
);

bind fakeram7_64x256 ppe_tb_macro_reads u_macro_reads (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind fakeram7_128x64 ppe_tb_macro_reads u_macro_reads (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind fakeram7_64x256 ppe_tb_macro_clock u_macro_clock (
  .clk (clk)
);

bind fakeram7_128x64 ppe_tb_macro_clock u_macro_clock (
  .clk (clk)
);

bind fakeram7_64x256 ppe_tb_buffer_reads u_buffer_reads (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
