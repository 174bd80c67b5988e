r09: release 1.0 from a clean checkout
=======================================

A fresh clone of commit 3cc008d, with an empty build folder, ran ``make signoff``: synthesis, the
flow to GDS with the repair after routing, the whole sign-off and every own check. The layout
files, the sign-off's figures and the own checks' tables came out the same as run r08's, and the
record check found every figure within its bounds. The same tree then passed the sign-off with
``--release``, and ``make handoff`` wrote and checked the views. Later commits change documents
and one model test only.

make signoff
------------

26 minutes 31 seconds on the machine's cores, exit 0:

.. code-block:: text

   PASS  lock  placement  size  structure  grid  crossings  macros  bench  design  coverage
   PASS  equiv  electrical  parasitics  corners  slack  lvs  drc  gatesim  routing  power
   PASS  mutants  ir  rtl  constrained  exceptions  clocks  sdc  goals  record
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: SLVT share 0.0% within 28%
   PASS: divider alignment in all three runs
   PASS: four-state reset on the RTL and the netlist
   PASS: minimum resets from random starts
   PASS: record through a core reset
   PASS: scan shift in both simulators
   PASS: clock_tree
   PASS: crossings

The figures equal run r08's: setup +28.9 ps at SS, hold +10.0 ps (function) and +8.6 ps (shift)
at FF, 57,837 placed cells of 8,508.5 um2, 65.6 mW, and the clock-tree table of r08.

Release run
-----------

``signoff run signoff/ppe.toml --release`` on the same tree, 14 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         note: survivor 24 (all): rtl/ppe_sram_64x256.sv:12: u_sample_buffer.u_sbuf_a0.ce stuck at 1 at pin ce_in of u_sample_buffer.u_sbuf_a0.u_macro
         note: survivor 91 (control): rtl/ppe_output.sv:48: 'emit && out_free' stuck at 1, in the logic of u_output.record_data
         note: survivor 97 (control): rtl/ppe_replay.sv:242: the value after 'if (rst) begin' inverted, in the logic of u_replay.pre_rd_en
         note: survivor 109 (control): rtl/ppe_capture.sv:155: u_capture.burst_start stuck at 0 in '!burst_start', in the logic of u_capture.finish
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1478 of 23341 compare points rest on 20000 random cycles (u_accum.stage_covariance[10], ...)
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release counts the main bench alone, so survivors 24 and 97, which the macro-use bench catches,
show again (29 of 30, 17 of 20, above the bars). The rtl check's comparison of the RTL with the
netlist rests partly on random cycles for the accumulator's covariance stages. The equivalence
check (``equiv``) passes with ``scan_en`` and ``test_mode`` at 0 and the scan outputs left out, as
its notes say.

Hand-off
--------

``make handoff`` wrote the GDS, LEF, Liberty at SS and FF, the netlist, the SPEF of both corners
and the four constraint files, and its check passed:

.. code-block:: text

   Clock arrivals
     func  clk_core    327.67 ps at SS   183.24 ps at FF
     func  pclk        124.41 ps at SS    64.34 ps at FF
     shift clk_core    367.62 ps at SS   199.73 ps at FF
     shift pclk        124.41 ps at SS    64.34 ps at FF
   Hand-off check passed

``make handoff-faulty`` saw the check reject each faulty view (7 misses).
``make own-checks-faulty`` on that commit let two faulty inputs pass: the output register
without its reset still cleared ``est_valid`` through the new early clear, so check-xprop and
check-record-reset saw no fault. The generator of that faulty input now removes both clears
(``checks/bad_inputs.py``), and on the same layout every check then rejected its faulty input:

.. code-block:: text

   vt: rejected, FAIL: SLVT share 74.0% above 28%
   divider: rejected, FAIL: divider alignment
   xprop: rejected, FAIL: four-state reset
   record_reset: rejected, FAIL: record through a core reset
   reset_start: rejected, FAIL: minimum resets from random starts
   scan: rejected, FAIL: scan shift
   clock_tree: rejected, FAIL: clock_tree
   crossings: rejected, FAIL: crossings
   crossings_parasitics: rejected, FAIL: crossings
   triage: rejected, FAIL: .../tests/cases/timing_triage/unparsed_row.rpt:44: unknown row
   PASS: every check rejected its faulty input

Release run after the second-draw tests
---------------------------------------

The tests for the second mutant draw (commit 8440cdb) change only the testbench, its extra bench
and the verification chapter. The release run was repeated with them on the same layout, 17
minutes, and passed again:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

check-reset-start and check-record-reset, which run the testbench, passed with it too.

Not run
-------

No timing at a chip's top level, no testbench on the final netlist outside the sign-off's
gate-level check, and no ATPG. The SRAM figures rest on typical-only models.
