r34: release 1.4 from a clean checkout
======================================

Run r34 is one uninterrupted ``make signoff`` in a clean checkout of commit dc0289a, with an empty
build folder. The commits after it change documents only. Before it started, every old build
folder on the machine was removed, leaving the three reference DEFs of runs r29, r30 and r33, and the
disk had 119 GB free (101 GB at the end):

.. code-block:: text

   commit dc0289a
   /dev/vda        252G   13G  119G  10% /
   make signoff start Sat Dec 26 04:30:18 UTC 2026
   make signoff exit 0 after 5414 s

``make signoff`` took 90 minutes. It rebuilt the base to GDS, made ECO 1 on its routed layout, laid
out the 1.125 GHz grade from its own synthesis, and ran the three sign-offs, every own check on each
layout, the spare report on the base and on the grade, and the counter proof. The three routed DEFs
are byte for byte those of runs r29, r30 and r33:

.. code-block:: text

   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-grade1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   The grade's patches touch neither rtl/ppe_capture.sv nor rtl/ppe_sched_queue.sv, so ECO 1's loss counter proof holds for the grade
   PASS: 82 properties proved or reached in 9 tasks
   DEF equal to r29
   DEF equal to r30
   DEF equal to r33

Every own check passed on each of the three layouts: clock trees with the shift windows, crossings,
Vt share, divider alignment on the RTL and on the netlist, four-state reset, resets from random
starts, a record through a core reset and scan shift. On the grade:

.. code-block:: text

   PASS: every register within 15.0 um of a cluster and with spares for 2 patches within 30.0 um, spares 2.60% of the cells and 1.92% of their area
   Clusters: 77 (spare_000 to spare_076), 19 to 20 cells each
     cells 1502 of 58917: 2.55% (plan about 2.6%, bounds 2.0 to 3.0%)
     area 165.8 of 8756.2 um2: 1.89% (plan under 2.0%)
     largest 13.92 um: u_jones/rotated_stage[34]$_DFF_P_ at 81.35 21.74, nearest cluster spare_028 at 91.38 12.08
     fewest in reach: NAND4 8 (u_capture/bus_data[145]$_DFF_P_), NOR4 8 (u_capture/bus_data[156]$_DFF_P_), AND2 4 (u_accum/stage_gradient[111]$_DFF_P_), INV 8 (u_accum/stage_gradient[112]$_DFF_P_)
   PASS: spare report

The grade's sign-off passed its record check against the row that run r33 recorded. The figures of
all three runs equal the rows of ``runs/signoff.csv`` to the file's precision, so the grade's rows
are this run's figures as well.

Release bars
------------

After ``make signoff``, each configuration was run again with ``--release`` on the same build, each
into a folder of its own:

.. code-block:: text

   signoff run signoff/ppe.toml --release             SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (837 s)
   signoff run signoff/ppe_eco1.toml --release        SIGNOFF PASS ppe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults (884 s)
   signoff run signoff/ppe_grade1125.toml --release   SIGNOFF PASS ppe-grade1125: 30 passed; not applicable: antenna, rebuilt, levels, faults (1040 s)

``signoff/pending`` lists nothing, so nothing was open in any of them.

Hand-off
--------

``make handoff`` wrote and checked ECO 1's views, which ship at 1.0625 GHz, and ``make
handoff-grade1125`` wrote and checked the grade's, then compared the grade's LEF with ECO 1's.
``make handoff-faulty`` rejected each faulty view, the faulty LEF among them:

.. code-block:: text

   Hand-off check passed                                   (ECO 1)
   Hand-off check passed                                   (grade)
     822 pins, 822 in the reference
     1016 pin shapes compared
   LEF comparison passed: the outline, pin names, pin layers and pin shapes are the reference's
   LEF comparison FAILED: 5 misses                         (faulty LEF)
   PASS: the hand-off check and the LEF comparison rejected each fault

The hold breakdowns and the setup relation tables were not run again in this run. The layouts are
those of r29, r30 and r33 byte for byte, and those runs' figures stand.
