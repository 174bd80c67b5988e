// Macro use checks

// From the end of a core reset until the first burst starts, nothing may read a macro: the
// sample buffer is read only by replay of a busy half, a training macro only by a pass, and the
// seed table only for a taken burst. Writes are left out, because training words load while
// the block is idle.
package ppe_tb_macros_pkg;

  bit no_burst_since_reset;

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

  int cycles_since_release;

  initial begin
    no_burst_since_reset = 1'b0;
    cycles_since_release = -1;
  end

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

  always @(posedge clk)
    if (no_burst_since_reset && ce_in === 1'b1 && we_in !== 1'b1)
      fail($sformatf("%m: a macro read with no burst since the core reset"));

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
