r36: the compact derivative, first trial
========================================

Run r36 is the derivative's first layout: the grade's netlist (r35's synthesis at 888.88 ps) in
the compact outline at 941.17 ps, with the base's scripts driven by the new core box, the
placement density at 0.70, placement against the planned latencies, and the base's bypass-tap
leads. It was judged at placement and global route, routed, and stopped at the shift window stage.

Floorplan and placement
-----------------------

The macros landed where the plan puts them: the sample buffer's rows at 38.88 and 86.40 um with the
block's top at 133.20 um, the east column ending at 89.14 um, the preamble pair at 64.80 and
88.56 um and the seed macro at x = 119.34 um. The rows outside the macros and their keep-outs hold
14,179 um2. The floorplan check passes at a placed utilization of 71.1%, inside the derivative's
window of 60 to 73%.

.. code-block:: text

   Reading build/compact/flow/results/asap7/ppe/base/3_place.def      (make compact-density)
   region       box (um)                            rows um2  cells um2   cells  density
   north band   2.16 133.20 136.08 170.64             4493.3     2803.0   19603    62.4%
   south band   2.16 2.16 136.08 38.88                4838.7     2982.8   21873    61.6%
   channel      35.41 38.88 55.89 133.20              1522.9      929.8    6985    61.1%
   middle band  89.14 38.88 136.08 133.20             3324.2     2017.8   12263    60.7%
   all rows     2.16 2.16 136.08 170.64              14179.1     8733.4   60724    61.6%
   Reading build/flow/results/asap7/ppe/base/3_place.def
   north band   2.16 141.84 149.04 185.76             5930.3     2891.2   20600    48.8%
   south band   2.16 2.16 149.04 47.52                6583.6     2994.8   21980    45.5%
   channel      35.41 47.52 55.89 141.84              1522.9      685.0    5155    45.0%
   middle band  89.14 47.52 149.04 141.84             4546.6     2075.9   12786    45.7%
   all rows     2.16 2.16 149.04 185.76              18583.4     8647.0   60521    46.5%

The placer spreads the cells evenly, about 61% in every band, so the channel holds 245 um2 more
than in the base, part of it correlator cells at its north end (picture). The static drop on the
placed layout, at a flat activity of 0.2 (``make compact-ir COMPACT_IR_STAGE=3_place``), is within
the limit on both rails, and VSS's worst point is over the seed macro in the north-east corner, the
place that the plan names:

.. code-block:: text

   compact  VDD: worst static drop 3.83 mV, 0.55% of 0.70 V against 2.5%, met, at u_pre_1 VDD M1 127.70 99.36
   compact  VSS: worst static drop 10.44 mV, 1.49% of 0.70 V against 2.5%, met, at u_seed VSS M1 127.70 159.46
   base     VDD: worst static drop 7.16 mV, 1.02% of 0.70 V against 2.5%, met, at u_pre_1 VDD M1 140.66 105.84
   base     VSS: worst static drop 6.60 mV, 0.94% of 0.70 V against 2.5%, met, at u_seed VSS M1 140.66 174.58

.. image:: r36_placed.png
   :alt: Placed layout of r36 by unit: the correlator fills the north band and part of the channel

Timing
------

Setup by relation at SS in function, at placement with the planned latencies and after the tree
with propagated clocks (``make compact-relations``), in ps:

.. code-block:: text

   stage       relation             slack   zero-slack period   worst path
   placement   clk_core to clk_core  +25.3   915.9   u_capture/bus_data[335] -> u_correlator/lane_counts[682]
   placement   clk_half to clk_half +167.7   857.3   u_jones/rotated_aligned[12] -> u_accum/stage_gradient[23]
   after tree  clk_core to clk_core  +13.4   927.8   u_correlator/sync_copy[19] -> u_correlator/lane_counts[472]
   after tree  clk_half to clk_half  +94.7   893.8   u_rotator/rotated[34] -> u_jones/lanes[0]...quadrature_second[21]

Every other relation has over 150 ps. The flow's repairs aim at the 941.17 ps period, so the
netlist's room from synthesis at 888.88 ps shows only as the ease with which they meet it.

Global route
------------

Global routing ended with 106 gcell edges over their adjusted capacity, every one with free tracks
(0 edges short of tracks), against 83 in the base, so detailed routing went ahead. The tightest
cell is at the sample buffer's channel, as in the base:

.. code-block:: text

   compact  Tightest area (37.6, 69.5) (39.9, 71.8) um: 109% of what detailed routing can fill; 1.1% of the die is above 100%.
   base     Tightest area (37.6, 78.7) (39.9, 80.9) um: 107% of what detailed routing can fill; 0.9% of the die is above 100%.

   layer   usage compact   usage base
   M2          20.24%        17.29%
   M3          32.54%        26.54%
   M4          35.21%        30.14%
   M5          25.28%        20.10%
   M6          34.38%        29.87%
   M7          27.43%        23.31%
   total       29.46%        24.59%
   wire        551,536 um    577,536 um

The usage rises by about five points on every layer, since the same wires cross 16% less core, and
the global route's wire is 4.5% shorter. Detailed routing ended clean, with 424,729 um of wire
against the base's 449,692 um.

Shift windows
-------------

With the base's leads (8.6 and 5.4 ps) the bypass taps aimed at 352.3 and 347.3 ps, and the routed
trees missed both windows:

.. code-block:: text

   clk_half: bypass tap BUFx2_ASAP7_75t_L 6.0 um west, latest register 352.4 ps in shift at the slow corner (target 352.3)
   clk_qtr: bypass tap BUFx3_ASAP7_75t_L 0.0 um west, latest register 347.2 ps in shift at the slow corner (target 347.3)
   clk_half: latest sink 345.9 ps in shift at the slow corner, window 342.2 to 345.2
   clk_qtr: latest sink 337.5 ps in shift at the slow corner, window 339.4 to 344.4

The tree step's estimate ran ahead of the routed extraction by 6.5 ps on ``clk_half`` and 9.7 ps on
``clk_qtr`` on this floorplan. The shift window stage found no swap that brought ``clk_half`` in
(its warning), and for ``clk_qtr`` a list that took the bypass tap itself from LVT to RVT and nine
of the tree's buffers from RVT to LVT (341.5 ps). Applying it stopped, because the taps are kept
from every repair:

.. code-block:: text

   [ERROR ODB-0368] Attempt to change master of dont_touch instance clk_qtr_bypass_tap

Fixes for the next trial: the derivative's own leads, 6.5 and 9.7 ps, and the stage lifts the
tap's flag for its threshold-voltage swap and sets it back. Nothing else was judged in r36.
