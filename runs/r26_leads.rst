r26: tree-step leads from r25
=============================

Run r26 is r25's placement with the tree step's leads set to what r25 measured (8.6 ps for clk_half,
5.4 ps for clk_qtr). The tree step chose BUFx3 (low Vt) 3 um west for both bypass taps, and the
trees were measured on openroad's extraction with the kit's via resistances, which equals the
sign-off's:

.. code-block:: text

   clk_half: bypass tap BUFx3_ASAP7_75t_L 3.0 um west, latest register 351.4 ps in shift at the slow corner (target 352.3, ...)
   clk_qtr: bypass tap BUFx3_ASAP7_75t_L 3.0 um west, latest register 347.2 ps in shift at the slow corner (target 347.3, ...)
   shift  ss  clk_half    2139    304.5    339.8    344.6    40.1  skew <= 80, max 342.2 to 345.2           ok
   shift  ss  clk_qtr     2743    297.6    331.5    342.8    45.1  skew <= 80, max 339.4 to 344.4           ok

Both windows were met, but the leads came out 6.8 and 4.4 ps, not 8.6 and 5.4, on the same
placement: about 2 ps of spread against windows of 3 and 5 ps. The spare placement was r25's, which
misses the spare report's distance and capacity, so r26 was not signed off.
