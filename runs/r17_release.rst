r17: release 1.1 from a clean checkout
======================================

A fresh clone of commit 072f90b, with an empty build folder, ran ``make signoff``: synthesis, the
flow to GDS with the repair after routing, the whole sign-off and every own check. The final DEF
came out byte for byte equal to run r16's, and every figure of the sign-off's report equal, but the
RTL simulation's run time. The same tree then ran the sign-off with ``--record``. While that ran,
the tree was brought to commit 5b8d5b0, which changes only ``checks/clock_tree.tcl`` (the check
now also judges the shift windows; the sign-off command reads no file of ``checks/``), and that
check ran on the same layout. The sign-off with ``--release`` then passed on 5b8d5b0, and
``make handoff`` wrote and checked the views. Later commits change documents, scripts for the
documents' tables and run records only.

make signoff
------------

31 minutes 39 seconds on the machine's cores, exit 0:

.. code-block:: text

   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: SLVT share 0.0% within 28%
   PASS: divider alignment in all three runs
   PASS: divider alignment on the netlist in all three runs
   PASS: four-state reset on the RTL and the netlist
   PASS: minimum resets from random starts
   PASS: record through a core reset
   PASS: scan shift in both simulators
   PASS: clock_tree
   PASS: crossings

The clock-tree check of commit 5b8d5b0 on the same layout:

.. code-block:: text

   shift  ss  clk_half    2139    299.7    337.4    343.2    43.5  skew <= 80, max 342.2 to 345.2           ok
   shift  ss  clk_qtr     2743    295.4    337.4    341.6    46.1  skew <= 80, max 339.4 to 344.4           ok
   shift  ss  all_core    7208    287.1    336.1    343.2    56.1  skew <= 80, max <= 350                   ok
   PASS: clock_tree

The same check fails on run r15's layout, whose shift latest sinks missed the windows:

.. code-block:: text

   shift  ss  clk_half    2139    298.1    335.4    341.2    43.1  skew <= 80, max 342.2 to 345.2           MISS window
   shift  ss  clk_qtr     2743    291.1    332.4    336.0    44.9  skew <= 80, max 339.4 to 344.4           MISS window
   FAIL: clock_tree

Record and release runs
-----------------------

The sign-off writes ``runs/signoff.csv`` only in a run of its own, and a release run compares
with it, so the same tree ran ``signoff run signoff/ppe.toml --record`` and then
``signoff run signoff/ppe.toml --release``, each with an output folder of its own.

``--record`` took 17 minutes and passed (28 checks, the record check left out as it writes the
record). It moved the recorded figures from r12's to r16's: cell area 8,498.17 to 8,555.69 um2,
setup slack 28.4 to 30.5 ps, hold slack 7.4 to 9.4 ps, power 65.56 to 65.60 mW, wire length
446,858 to 448,238 um. The release run then took 18 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 784 s
         note: survivor 24 (all): rtl/ppe_sram_64x256.sv:12: u_sample_buffer.u_sbuf_a0.ce stuck at 1 at pin ce_in of u_sample_buffer.u_sbuf_a0.u_macro
         note: survivor 91 (control): rtl/ppe_output.sv:48: 'emit && out_free' stuck at 1, in the logic of u_output.record_data
         note: survivor 97 (control): rtl/ppe_replay.sv:242: the value after 'if (rst) begin' inverted, in the logic of u_replay.pre_rd_en
         note: survivor 109 (control): rtl/ppe_capture.sv:155: u_capture.burst_start stuck at 0 in '!burst_start', in the logic of u_capture.finish
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8555.7 wire_length_um=4.4824e+05 power_mw=65.599 period_ns=0.94117 setup_slack_ns=0.030487 hold_slack_ns=0.009369 ...
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release counts the main bench alone, so survivors 24 and 97, which the macro-use bench catches,
show again (29 of 30 and 17 of 20, above the bars), as in releases 1.0 and 1.1's first layout.

``make own-checks-faulty`` on r16's build (the same layout) rejected every faulty input, the
clock-tree check's included.

Hand-off
--------

``make handoff`` wrote the GDS, LEF, Liberty at SS and FF, the netlist, the SPEF of both corners
and the four constraint files, and its check passed; ``make handoff-faulty`` rejected each faulty
view:

.. code-block:: text

   Clock arrivals
     func  clk_core    326.61 ps at SS   182.62 ps at FF
     func  pclk        124.06 ps at SS    64.11 ps at FF
     shift clk_core    326.98 ps at SS   178.35 ps at FF
     shift pclk        124.06 ps at SS    64.11 ps at FF
   Hand-off check passed
   PASS: the hand-off check rejected each faulty view
