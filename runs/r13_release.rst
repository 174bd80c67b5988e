r13: release 1.1 from a clean checkout
======================================

A fresh clone of commit 6dd80fc, with an empty build folder, ran ``make signoff``: synthesis, the
flow to GDS with the repair after routing, the whole sign-off and every own check. The final DEF
came out byte for byte equal to run r12's, and every figure of the sign-off's report equal, but the
RTL simulation's run time. The same tree then passed the sign-off with ``--release``, and
``make handoff`` wrote and checked the views. Later commits change documents and run records only.

make signoff
------------

29 minutes 43 seconds on the machine's cores, exit 0:

.. code-block:: text

   PASS  lock  placement  size  structure  grid  design  bench  crossings  equiv  coverage
   PASS  macros  parasitics  electrical  slack  corners  lvs  routing  drc  gatesim  mutants
   PASS  power  ir  constrained  clocks  exceptions  sdc  rtl  goals  record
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

The clock-tree check's shift rows:

.. code-block:: text

   shift  ss  all_core    7208    280.8    329.3    343.6    62.7  skew <= 80, max <= 350                   ok
   shift  ss  port budgets of clk_core count from u_output/record_data[12]$_DFFE_PP_/CLK at 333.9 ps
   shift  ff  all_core    7208    154.5    180.0    193.4    38.9  skew <= 80                               ok
   shift  ff  port budgets of clk_core count from u_sched_queue/entry_time[35]$_DFFE_PP_/CLK at 181.7 ps

Record and release runs
-----------------------

The sign-off writes ``runs/signoff.csv`` only in a run of its own, and a release run compares
with it, so the same tree ran ``signoff run signoff/ppe.toml --record`` and then
``signoff run signoff/ppe.toml --release``.

``--record`` took 20 minutes and passed (28 checks, the record check left out as it writes the
record). It moved the recorded figures from r08's to r12's: cell area 8,508.49 to 8,498.17 um2,
setup slack 28.9 to 28.4 ps, hold slack 8.6 to 7.4 ps, power 65.58 to 65.56 mW, wire length
445,778 to 446,858 um. The release run then took 18 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         note: survivor 24 (all): rtl/ppe_sram_64x256.sv:12: u_sample_buffer.u_sbuf_a0.ce stuck at 1 at pin ce_in of u_sample_buffer.u_sbuf_a0.u_macro
         note: survivor 91 (control): rtl/ppe_output.sv:48: 'emit && out_free' stuck at 1, in the logic of u_output.record_data
         note: survivor 97 (control): rtl/ppe_replay.sv:242: the value after 'if (rst) begin' inverted, in the logic of u_replay.pre_rd_en
         note: survivor 109 (control): rtl/ppe_capture.sv:155: u_capture.burst_start stuck at 0 in '!burst_start', in the logic of u_capture.finish
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=8498.2 ... power_mw=65.561 period_ns=0.94117 setup_slack_ns=0.028404 hold_slack_ns=0.007355 ...
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release counts the main bench alone, so survivors 24 and 97, which the macro-use bench catches,
show again (29 of 30 and 17 of 20, above the bars), as in release 1.0.

Hand-off
--------

``make handoff`` wrote the GDS, LEF, Liberty at SS and FF, the netlist, the SPEF of both corners
and the four constraint files, and its check passed:

.. code-block:: text

   Clock arrivals
     func  clk_core    329.52 ps at SS   184.06 ps at FF
     func  pclk        123.48 ps at SS    63.93 ps at FF
     shift clk_core    320.30 ps at SS   175.91 ps at FF
     shift pclk        123.48 ps at SS    63.93 ps at FF
   Hand-off check passed

``make own-checks-faulty`` on that tree saw every check reject its faulty input, the divider
trials on a netlist with the ``clk_half`` mux's inputs swapped and the hold breakdowns included:

.. code-block:: text

   vt: rejected, FAIL: SLVT share 76.9% above 28%
   divider: rejected, FAIL: divider alignment
   divider_netlist: rejected, FAIL: divider alignment on the netlist
   xprop: rejected, FAIL: four-state reset
   record_reset: rejected, FAIL: record through a core reset
   reset_start: rejected, FAIL: minimum resets from random starts
   scan: rejected, FAIL: scan shift
   clock_tree: rejected, FAIL: clock_tree
   crossings: rejected, FAIL: crossings
   crossings_parasitics: rejected, FAIL: crossings
   triage: rejected, FAIL: .../tests/cases/timing_triage/unparsed_row.rpt:44: unknown row
   hold_stage_names: rejected, FAIL: .../tests/cases/hold_breakdown/unparsed_names.txt:2: not one instance name
   capture_hold: rejected, FAIL: capture_hold
   PASS: every check rejected its faulty input

On that commit the clock-tree check stopped on the faulty layout (the placed design, with no tree)
at its first step, the missing port reference register, before it read the trees. Commit a3dad4c
makes that an error beside the tree figures. On the same layouts the changed check passes on r12's
routed design and fails the placed one on its figures too (5 groups over a limit at SS in
function). ``make handoff-faulty`` saw the hand-off check reject each faulty view (7 misses).

CI
--

``.ci/run`` on a clean clone of commit a3dad4c, with an empty home folder, beside the record run:
``ci: done in 576 s``, exit 0.
