r23: release 1.2 from a clean checkout
======================================

A fresh clone of commit bbb8cdc, with an empty build folder, ran ``make signoff``: synthesis, the
flow to GDS with the repair after routing, the whole sign-off and every own check. The final DEF
came out byte for byte equal to run r22's, and every figure of the sign-off's report equal. The
same tree then ran the sign-off with ``--record`` and with ``--release``, ``make handoff``,
``make handoff-faulty`` and ``make own-checks-faulty``. Later commits change documents and run
records only, and ``runs/signoff.csv``, which the record run wrote.

make signoff
------------

27 minutes 47 seconds, exit 0:

.. code-block:: text

   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: SLVT share 0.0% within 28%
   PASS: divider alignment in all three runs
   PASS: divider alignment on the netlist in all three runs
   PASS: four-state reset on the RTL and the netlist
   PASS: minimum resets from random starts
   PASS: record through a core reset
   PASS: scan shift in both simulators, every capture register took SI
   PASS: clock_tree
   PASS: crossings

.. code-block:: text

   shift  ss  clk_half    2139    300.1    338.5    343.9    43.8  skew <= 80, max 342.2 to 345.2           ok
   shift  ss  clk_qtr     2743    297.1    339.2    342.7    45.7  skew <= 80, max 339.4 to 344.4           ok
   shift  ss  all_core    7208    287.7    337.2    343.9    56.2  skew <= 80, max <= 350                   ok

Record and release runs
-----------------------

``signoff run signoff/ppe.toml --record`` took 17 minutes and passed (28 checks, the record check
left out as it writes the record). It moved the recorded figures from r16's to r22's: cell area
8,555.69 to 8,479.73 um2, setup slack 30.5 to 32.5 ps, hold slack 9.4 to 3.1 ps, power 65.60 to
65.59 mW, wire length 448,238 to 446,655 um.

``signoff run signoff/ppe.toml --release`` then took 17 minutes and passed, with the record check
comparing against the new record:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8479.7 wire_length_um=4.4665e+05 power_mw=65.594 period_ns=0.94117 setup_slack_ns=0.032544 hold_slack_ns=0.003101 ...
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release counts the main bench alone, so mutant survivors 24 and 97, which the macro-use bench
catches, show again (29 of 30 and 17 of 20, above the bars), as in the earlier releases.

Hand-off
--------

``make handoff`` wrote the views and passed the hand-off check; the Liberty models and the
resolved constraints equal those written from r22's own build. ``make handoff-faulty`` rejected
each faulty view.

.. code-block:: text

   smp_data                 hold_rising 71.1 to 259.2; setup_rising -182.1 to 17.9     (SS)
   smp_data                 hold_rising 69.5 to 149.7; setup_rising -105.3 to -22.9    (FF)

``make own-checks-faulty`` (10 minutes) rejected every faulty input, among them the new capture
register whose scan enable is tied low:

.. code-block:: text

   scan_capture: rejected, FAIL: scan shift, D taken in shift by u_capture/bus_data[239]
   capture_hold: rejected, shift_ff: FAIL: no parasitics for corner ff: cannot read .../faulty/none/FF.spef
   PASS: every check rejected its faulty input
