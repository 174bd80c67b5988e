r10: clk_core's whole domain in scan shift, judged on release 1.0
==================================================================

In scan shift the bypass muxes pass clk_core to the clk_half and clk_qtr trees, so clk_core's
domain in shift is all three trees: 7,208 register and SRAM clock pins. The clock-tree check of
release 1.0 printed that domain as a figure only. It now holds the domain to clk_core's own
targets (Specification, Clocks): every sink at most 350 ps at SS, and a spread of at most 80 ps at
SS and FF, SRAM clock pins included and the divider flops left out as in every other figure.

The check was run again, unchanged otherwise, on the routed layout of run r08 (release 1.0,
commit f9e85c6) and the sign-off's extraction of that run. It fails at SS, as it should.

Report
------

``make check-clock-tree`` on the r08 layout, shift mode:

.. code-block:: text

   mode   corner tree       sinks      min     mean      max    skew  limits                                   result
   shift  ss  clk_core    2326    289.6    334.6    341.5    52.0  skew <= 80                               ok
   shift  ss  clk_half    2139    353.5    394.5    412.2    58.7  skew <= 80                               ok
   shift  ss  clk_qtr     2743    358.7    400.7    404.4    45.7  skew <= 80                               ok
   shift  ss  all_core    7208    289.6    377.5    412.2   122.6  skew <= 80, max <= 350                   MISS skew,max
   shift  ss  port budgets of clk_core count from u_replay/group[1]$_SDFFE_PP0P_/CLK at 386.6 ps
   shift  ff  clk_core    2326    164.5    186.6    194.4    29.8  skew <= 80                               ok
   shift  ff  clk_half    2139    190.8    212.4    222.5    31.7  skew <= 80                               ok
   shift  ff  clk_qtr     2743    196.5    212.8    217.1    20.6  skew <= 80                               ok
   shift  ff  all_core    7208    164.5    204.2    222.5    58.0  skew <= 80                               ok
   shift  ff  port budgets of clk_core count from u_correlator/lane_counts[254]$_DFFE_PP_/CLK at 194.4 ps

   shift_ss: FAIL: clock tree shift ss: 1 groups miss a limit, 0 pins unread
   FAIL: clock_tree

The function mode passes as before (clk_core 289.6 to 341.5 ps, clk_half 344.3 to 403.0 ps,
clk_qtr 349.5 to 395.2 ps at SS).

Cause
-----

The divided trees are built to end about 50 ps after clk_core's on purpose (means 385.4 and
391.5 ps against 334.6 ps in function), so that paths from clk_core into the divided clocks need
little hold delay. In 1.0 the bypass inputs of both muxes hung on the early tap behind three delay
buffers, which brought clk_core to the muxes about 9 ps after the divider's outputs at SS, so
that the divided trees ended as late in shift as in function. The shift domain then spans the
earliest clk_core SRAM clock (289.6 ps) to the latest clk_half register (412.2 ps).

The check now also prints the register that the port budgets count from. In shift the mean over
all three trees falls between clk_core's tree and the later divided trees, so the reference is a
clk_half register at SS (386.6 ps) and a clk_core register at FF.

Fix
---

The miss is listed in ``signoff/pending`` under ``clock_tree_shift_domain`` until the check
passes. The fix is in the layout: each mux's bypass input gets a tap of its own on clk_core,
timed so that the divided trees land about 65 ps earlier in shift while their functional arrivals
stay put (runs from r11 on).
