r29: base layout of release 1.3
===============================

Run r29 (commit 090cdfa) is r27's placement, with spare clusters, from routing on with the shift
window stage as it now stands: the functional mean held, and the leaf cells of the late sinks tried
together. Its routed database is ECO 1's start (run r30).

.. image:: r29_final.png
   :alt: Routed layout of run r29 with the cells colored by unit and the clock trees in black

Spare cells
-----------

``make spare-report`` on the placed and the routed layout:

.. code-block:: text

   Clusters: 78 (spare_000 to spare_077), 19 to 20 cells each
     cells 1521 of 58579: 2.60% (target 1.0 to 3.0%)
     area 167.7 of 8625.6 um2: 1.94% (target under 2.0%)
     largest 13.98 um: u_accum/stage_covariance[60]$_DFF_P_ at 41.39 22.01, nearest cluster spare_006 at 31.60 31.98
     fewest in reach: NAND4 8 (u_accum/stage_gradient[141]$_DFF_P_), NOR4 8 (u_capture/bus_data[169]$_DFF_P_), AND2 4 (...), INV 8 (...)
   PASS: every register within 15.0 um of a cluster and with spares for 2 patches within 30.0 um, spares 2.60% of the cells and 1.94% of their area

On the placed layout the share is 2.65% of the cells and 1.96% of the area. Within 30 um of the
loss counters' bits lie 27 to 30 NAND4 and 27 to 29 NOR4 for each counter. The share of cells is
above the plan's estimate of 1.5% (see the specification, section Spare cells).

Shift windows and repairs
-------------------------

.. code-block:: text

   clk_half: latest sink 346.1 ps in shift at the slow corner, window 342.2 to 345.2, aimed at 342.5 to 344.9; mean 339.5 ps, to stay above 337.3 (divided input 43.2 ps ahead)
     clkbuf_leaf_1__05238_ BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L
     clkbuf_leaf_22__05238_ BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L
     clkbuf_leaf_4__05238_ BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L
     clkbuf_leaf_7__05238_ BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L
     latest sink 344.7 ps
   clk_qtr: latest sink 341.7 ps in shift at the slow corner, window 339.4 to 344.4, aimed at 339.7 to 344.1; ...
   Repair after routing on base/5_3_shift_windows.odb, functional mode, both corners
   after    setup  worst     22.9 ps, total negative        0.0 ps
   after    hold   worst      6.1 ps, total negative        0.0 ps
   shift_after hold   worst      7.8 ps, total negative        0.0 ps
   Added 58 cells named hold*

Sign-off
--------

``signoff run signoff/ppe.toml``: SIGNOFF PASS (29 checks), 14.5 minutes, and every own check
passed (``make own-checks``).

.. code-block:: text

   setup func SS +29.3 func TT +227.6 func FF +279.7 shift SS +593.5 shift TT +709.9 shift FF +772.6
   hold  func SS +17.6 func TT +11.5 func FF +4.2 shift SS +13.9 shift TT +13.2 shift FF +3.5
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   mode   corner tree       sinks      min     mean      max    skew  limits                                   result
   func   ss  clk_core    2326    282.7    327.0    341.8    59.1  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    333.7    382.0    388.4    54.7  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  clk_qtr     2743    352.9    383.5    395.0    42.1  skew <= 80, max <= 420, mean >= 380      ok
   shift  ss  clk_half    2139    290.0    338.3    344.7    54.7  skew <= 80, max 342.2 to 345.2           ok
   shift  ss  clk_qtr     2743    299.6    330.2    341.7    42.1  skew <= 80, max 339.4 to 344.4           ok
   shift  ss  all_core    7208    282.7    331.6    344.7    62.0  skew <= 80, max <= 350                   ok
   shift  ff  all_core    7208    148.6    173.9    183.9    35.3  skew <= 80                               ok
   PASS: clock_tree

Hold cells (``make hold-buffers``) and the capture stage (``make capture-hold``):

.. code-block:: text

   func_ss: 689 hold buffers, 11 of them on no timed path, 570 endpoints
     all classes            all stages                  689    16670.8    577    15696.1       1.06
     func FF      1570        0      452    541    13578.3    10654.2       1.27

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r22)
     - r29
   * - setup at SS in function
     - +32.5 ps
     - +29.3 ps
   * - hold at SS / FF, function
     - +24.5 / +5.6 ps
     - +17.6 / +4.2 ps
   * - hold at SS / FF, shift
     - +26.7 / +3.1 ps
     - +13.9 / +3.5 ps
   * - shift latest sink, clk_half / clk_qtr
     - 343.9 / 342.7 ps
     - 344.7 / 341.7 ps
   * - hold cells
     - 748
     - 689
   * - capture stage against its need at FF
     - 1.28
     - 1.27
   * - cells, cell area
     - 57,071, 8,479.7 um2
     - 58,579 (1,521 spares), 8,625.6 um2
   * - threshold voltage
     - SLVT 0%, LVT 26.4%
     - SLVT 0%, LVT 26.8%
   * - power, static IR drop
     - 65.6 mW, 1.26%
     - 65.5 mW, 1.26%
   * - core utilization
     - 58.9%
     - 59.4%

The capture stage is governed by shift at SS in this layout (2.05 times its need there); at FF the
same cells give 1.27 times the need of the functional scene, which is the figure release 1.2
recorded. Setup at SS has 4.3 ps more than the +25 ps asked for.
