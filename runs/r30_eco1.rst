r30: ECO 1 in metal on the base
===============================

Run r30 (commit f0178ff) makes ECO 1 on run r29's routed layout: the five loss counters saturate
at 0xFFFF and ID reads 0x50504502. The patched RTL was synthesised in a copy (51,667 cells), and
``eco/eco1_patch.tsv``, generated from r29's DEF, maps the logic difference onto 36 spare gates and
one spare tie cell. The edit added, removed, moved and resized no cell. The patch's nets were routed
with every other net held as special wiring and spliced into the base.

.. image:: r30_eco1.png
   :alt: Routed layout of run r30 with the cells colored by unit and the clock trees in black

Spares used
-----------

Distances are Manhattan, from each spare to the centre of the existing cells that it joins, and to
the farthest of them (the full list is in the patch file).

.. list-table::
   :header-rows: 1

   * - change
     - spares
     - distance to the logic (um)
     - farthest cell joined (um)
   * - WORDS_LOST
     - 4 NOR4, NAND4, 2 AND2
     - 5.3 to 22.3
     - 24.4
   * - DROP_OVERRUN, with a copy of the upper carry
     - 4 NOR4, 2 NAND4, NAND2, AND2, INV
     - 6.6 to 28.5
     - 30.9
   * - DROP_NO_SYNC
     - 4 NOR4, NAND4, AND2
     - 6.1 to 29.9
     - 49.7
   * - DROP_SHORT
     - 4 NOR4, NAND4, AND2
     - 12.1 to 31.4
     - 44.4
   * - DROP_NO_WORD
     - 4 NOR4, NAND4, AND2
     - 7.6 to 27.5
     - 36.9
   * - ID bits 1 and 0
     - OR2, and a tie-low cell for bit 0's term
     - 11.0 and 12.2
     - 12.2

Each all-ones detect takes four NOR4 on the counter's QN nets and a NAND4, and an AND2 gates the
increment. The five detects needed 20 NOR4 near the counters, and only four clusters lie within
about 15 um of the 80 counter flops, so most NOR4 came from 20 to 31 um away. The patch moved 16
pins of existing cells and added 35 nets, and it touches 146 nets.

Routing
-------

.. code-block:: text

   held nets identical: 66977 of 66977
   patch nets routed anew: 145 of 146
   wire layers of the new routing (nets on each): M2 145, M3 143, M4 114, M5 74, M6 21, M7 2
   vias of the new routing (count): VIA12 855, VIA23 946, VIA34 397, VIA45 200, VIA56 44, VIA67 4
   COMPONENTS                      136787 lines  identical
   SPECIALNETS                      70910 lines  identical

The one net not routed again (``u_capture/_0189_``) keeps only its driver after the carry copy
took its loads, so its old wiring went and nothing was drawn. The router reported no DRC. A
comparison of the two GDS files layer by layer found changes on V1, M2, V2, M3, V3, M4, V4, M5, V5,
M6, V6 and M7, and none on M1, V7, M8, V8, M9 or any layer of the cells, so the change needs those
twelve metal and via masks.

Patched paths
-------------

Worst slack at the patched registers' D pins, in function, on each layout's sign-off extraction
(the project's own timing session, 5% OCV), before (r29) and after (r30), in ps:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - DROP_OVERRUN
     - +229.3 / +263.4
     - +563.0 / +587.6
     - +102.8 / +120.0
     - +43.1 / +52.3
   * - DROP_NO_WORD
     - +230.8 / +79.2
     - +563.9 / +489.4
     - +104.7 / +134.0
     - +44.5 / +55.8
   * - DROP_SHORT
     - +156.8 / +104.3
     - +526.6 / +497.6
     - +98.9 / +135.3
     - +42.3 / +57.1
   * - DROP_NO_SYNC
     - +110.7 / +73.6
     - +508.2 / +489.5
     - +105.2 / +127.9
     - +44.3 / +54.0
   * - WORDS_LOST
     - +58.1 / +50.3
     - +463.5 / +460.7
     - +94.2 / +118.3
     - +42.6 / +54.2
   * - ID read data (32 bits)
     - +438.0 / +363.0
     - +654.3 / +619.1
     - +66.0 / +80.3
     - +12.0 / +15.8

No repair followed the change. DROP_OVERRUN gained setup because its upper carry now comes from the
copy beside the detect.

Sign-off
--------

``signoff run signoff/ppe_eco1.toml``: every check passed, the frozen, equivalence, RTL, gate
simulation, mutant and coverage checks among them, 17 minutes. The record item failed only because
``runs/signoff.csv`` had no row for ``ppe-eco1`` yet (the release run records it).

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  goals        9 of 9 items passed, 0 s
   setup func SS +29.3 func TT +227.3 func FF +279.6 shift SS +589.3 shift TT +707.3 shift FF +771.0
   hold  func SS +17.8 func TT +11.5 func FF +4.1 shift SS +16.1 shift TT +10.9 shift FF +3.4
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=146

Setup at SS in function (+29.3 ps) is the base's, on a correlator path that the change does not
touch. Every own check passed on ECO 1's layout (``make own-checks`` with the layout, netlist,
synthesis, sign-off folder and design description of ECO 1): the clock trees with the shift
windows, crossings, Vt share, divider alignment on the netlist, four-state reset, resets from
random starts and a record through a core reset with the patched bench, and scan shift.
