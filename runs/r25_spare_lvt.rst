r25: LVT spares, shift windows missed
=====================================

Run r25 made the spare gates LVT, with NAND4xp75 and NOR4xp75 (the tie cells, hold cell and flop
stay RVT). Placement was r24's. ``signoff run signoff/ppe.toml`` gave SIGNOFF PASS, with setup at SS
+27.1 ps and the least hold +5.6 ps, but two of the project's own targets failed.

The own clock-tree check missed both shift windows:

.. code-block:: text

   shift  ss  clk_half    2139    301.5    336.9    341.7    40.2  skew <= 80, max 342.2 to 345.2           MISS window
   shift  ss  clk_qtr     2743    299.5    333.7    344.7    45.2  skew <= 80, max 339.4 to 344.4           MISS window

The tree step had estimated 350.3 and 350.1 ps, so its estimate led the sign-off's extraction by
8.6 and 5.4 ps, where run r15 had measured 4.4 and 8.0 ps. Run r22 had met the windows with 1.3
and 1.7 ps to spare. The spare clusters moved the divided trees enough to take that.

The spare report found one register 15.11 um from a cluster and one with seven NOR4 within 30 um,
after detailed placement had moved them: the step had held 14.8 um and four clusters at the first
global placement. Its area share was 1.97%, close to the 2% bound.

The flow's own extraction read the divided trees 4.3 ps later than the sign-off (346.0 against
341.7 ps on clk_half), while openroad's extraction with the kit's via resistances gave exactly the
sign-off's figures. Run r26 took r25's leads; r27 gave the spare step its margins.
