r02: floorplan and placement at width 1
=======================================

The outline was sized from the width-1 netlist at 54% utilization and a height of 1.25 times the
width, then the design was placed with scan flops, chains and clock gates in.

.. code-block:: text

   standard cells 7,425.4 um2 in 51,228 instances, macros 7,307.9 um2 in 7
   core area (7,425.4 + 7,307.9) / 0.54 = 27,283.8 um2
   die 151.20 x 189.00 um, core 146.88 x 183.60 um, 54.6% at the floorplan, 58.3% placed

   clock      period_ps     wns_ps     tns_ps  target_ps   failing  result
   clk_core       941.2       22.6        0.0      -47.1         0  met
   clk_half      1882.3      168.5        0.0      -94.1         0  met
   clk_qtr       3764.7      253.5        0.0     -188.2         0  met
   pclk         10000.0     5245.3        0.0     -500.0         0  met
   Placed cells: 55465, with 3166 tap cells besides

Scan: chains 0 to 14 hold 480 or 481 flops of ``clk_core`` and its divided clocks, chain 15 holds the
85 ``pclk`` flops, and each ``scan_out`` is the chain's last output ANDed with ``scan_en``. The
floorplan and scan check passes. The placed netlist is proved equal to the RTL (56 s).

Static IR drop at the floorplan, with 8 mW for each 64x256 macro, 3 mW for each 128x64 macro and the
cells at a flat 20% activity, fed from the bumps: 1.02% on VDD and 0.92% on VSS against 2.5%. The
flat activity is an estimate; the sign-off drop uses the workload's activity.

Not run here: clock trees, routing, hold repair, sign-off.

.. image:: ../doc/images/ppe_placed.png
