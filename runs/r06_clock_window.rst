r06: clock window with a choice of no step, and macros held within the skew limit
===================================================================================

This run took the changes of runs r04 and r05 together: the hold delay cells, a 2 ps margin for
the repair after routing, root padding that may take no step, and SRAM clocks held within 65 ps of
their tree's latest register. It went to GDS and through the whole sign-off.

Sign-off
--------

Every check passed but ``record``, whose cell area had moved by more than 2% from the recorded run:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  record       16 of 17 items passed
         fail cell_area_um2: 8478.7, recorded as 8661.1 (within 173)

.. list-table:: Run r04 against run r06 (sign-off)
   :header-rows: 1

   * - figure
     - r04
     - r06
   * - setup slack, func SS
     - +25.8 ps
     - +21.1 ps
   * - hold slack, func SS / FF
     - +24.2 / +12.6 ps
     - +15.5 / +8.7 ps
   * - hold slack, shift SS / FF
     - +34.3 / +12.6 ps
     - +36.5 / +10.7 ps
   * - placed cells
     - 57,943
     - 56,994
   * - cell area
     - 8,545.7 um2
     - 8,478.7 um2
   * - hold cells after the tree / after routing
     - 1,688 / 213
     - 692 / 102
   * - power on the workload (TT)
     - 65.5 mW
     - 65.5 mW

Clock trees
-----------

The clock-tree check on the sign-off's extraction missed ``clk_half``'s mean by 0.3 ps:

.. code-block:: text

   func   ss  clk_core    2326    289.8    329.7    343.9    54.1  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    363.6    379.7    405.8    42.3  skew <= 80, max <= 420, mean >= 380      MISS mean
   func   ss  clk_qtr     2743    361.4    384.0    390.8    29.4  skew <= 80, max <= 420, mean >= 380      ok

The flow's estimate had read the mean at 383.5 ps and the latest sink at 408.1 ps, so the
sign-off's extraction reads the divided trees' means 4 to 5 ps earlier than the estimate
(``clk_qtr`` 389.3 against 384.0). The floor is now kept 6 ps above the specification's in the
estimate. The macros now lie 13 to 45 ps ahead of their registers, and no tree's skew passes
55 ps. The crossing report and every other own check passed.
