r19: hold repairs on the ends that miss, margins from measurement
==================================================================

Run r19 is run r18 without the shift exception: every hold repair pads only the ends that miss its
margin, 8.5 ps at the tree step and 6 ps after routing in both modes (the first derivation of the
specification's section "Hold margins"). Placement is r12's; the tree stage and everything after it
ran again. The delay cells are still the repair's own, untrimmed.

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 8.5 -repair_tns 100 -hold_missed_only -verbose
   [INFO RSZ-0046] Found 607 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 646 hold buffers.
   Shift hold repair added 54 cells
   Repair after routing on base/5_3_fillcell.odb, functional mode, both corners
   before   hold   worst      0.7 ps, total negative        0.0 ps
   after    hold   worst      6.2 ps, total negative        0.0 ps
   shift_before hold   worst      1.9 ps, total negative        0.0 ps
   shift_after hold   worst      6.3 ps, total negative        0.0 ps
   Added 25 cells named hold*

Sign-off
--------

``signoff run signoff/ppe.toml`` on the routed layout: SIGNOFF PASS (29 checks), 17 minutes. The own
checks were not run on this layout.

.. code-block:: text

   setup func SS +29.9 func TT +226.2 func FF +276.9 shift SS +592.4 shift TT +708.8 shift FF +772.1
   hold  func SS +20.4 func TT +12.1 func FF +4.8 shift SS +17.0 shift TT +11.5 shift FF +4.3
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold cells against need
-----------------------

``make hold-buffers`` and ``make capture-hold`` on the sign-off's extraction. The need of a path is
the delay that it lacks, hold cells taken out, to reach 5 ps of hold slack, counted once at its
governing scene; delay at FF in that scene's mode.

.. list-table::
   :header-rows: 1

   * - class
     - r16 cells
     - r16 delay / need (ns)
     - r19 cells
     - r19 delay / need (ns)
   * - ``smp_`` inputs
     - 1,268
     - 24.10 / 11.57
     - 541
     - 14.72 / 10.63
   * - writes into the sample buffer
     - 318
     - 12.35 / 0.39
     - 32
     - 1.24 / 0.10
   * - SRAM inputs
     - 88
     - 2.79 / 0.38
     - 31
     - 1.13 / 0.23
   * - scan inputs
     - 125
     - 2.31 / 0.45
     - 35
     - 0.79 / 0.49
   * - other ports
     - 94
     - 1.74 / 0.57
     - 36
     - 0.91 / 0.49
   * - ``clk_core`` into divided clocks
     - 54
     - 1.95 / 0.45
     - 59
     - 1.90 / 0.55
   * - divided clocks into ``clk_core``, other
     - 91
     - 1.28 / 0
     - 1
     - 0.03 / 0
   * - all
     - 2,038
     - 46.52 / 13.81
     - 735
     - 20.73 / 12.48

The capture stage (inputs and writes) carries 15.97 ns at FF against a governing need of 10.73 ns,
1.49 times (r16: 36.5 ns against 12.0 ns, 3.06 times). Shift governs 449 of the 449 inputs in need.
Placed cells fall from 58,361 to 57,058 and cell area from 8,555.7 to 8,480.0 um2; power is 65.6 mW
in both, of which the macros take 56.9 mW.

What stays
----------

Each tree-step cell is the repair's choice of a whole delay cell, and a path a few picoseconds short
often took 30 ps: the inputs carry 1.38 times their need. Hold at FF is down to +4.3 ps in shift
and +4.8 ps in function, against +9.4 ps in r16, because the repairs no longer lift the ends that
meet the margin; it stays positive, as the margins intend. Runs r20 to r22 fit the delay cells to
the need.
