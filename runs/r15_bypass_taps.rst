r15: bypass taps of their own, routed and signed off
====================================================

Run r15 takes the tree stage of r14's trial "own taps only" through routing, the repair after
routing and the whole sign-off: each mux's bypass input on a buffer of its own on the ``clk_core``
pin's net, the divider on a BUFx6f tap, no capture leaf moved, and the hold repairs in r12's order.
The bypass taps aimed at the middle of each shift window plus 2 ps for the estimate's lead on the
extraction.

.. image:: r15_final.png
   :alt: Routed layout of run r15 with the cells colored by unit and the clock trees in black

Sign-off
--------

``make signoff``: 32 minutes, SIGNOFF PASS (29 checks), and every own check passed.

.. code-block:: text

   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=8526.4 ... power_mw=65.579 period_ns=0.94117 setup_slack_ns=0.025543 hold_slack_ns=0.009842 ...

The own clock-tree check, shift rows at SS:

.. code-block:: text

   shift  ss  clk_core    2326    286.8    332.5    340.0    53.2  skew <= 80                               ok
   shift  ss  clk_half    2139    298.1    335.4    341.2    43.1  skew <= 80                               ok
   shift  ss  clk_qtr     2743    291.1    332.4    336.0    44.9  skew <= 80                               ok
   shift  ss  all_core    7208    286.8    333.3    341.2    54.4  skew <= 80, max <= 350                   ok

What missed
-----------

The shift windows: ``clk_half``'s latest sink landed at 341.2 ps, 1.0 ps under its window (342.2
to 345.2 ps; a move of 71.0 ps against 67 to 70), and ``clk_qtr``'s at 336.0 ps, 3.4 ps under
(339.4 to 344.4 ps; 68.4 ps against 60 to 65). The tree step had estimated 345.6 and 344.0 ps.
Its lead on the extraction was 4.4 and 8.0 ps, not the 2 ps assumed from r12 (1.1 and 3.8 ps),
and most of it lies in the functional trees below the muxes: 389.4 and 400.9 ps estimated, 386.8
and 394.0 ps extracted. The domain's own targets were met: latest sink 341.2 ps, spread 54.4 ps
at SS and 31.1 ps at FF.

Setup at SS in function came out at +25.5 ps, 0.5 ps over the 25 ps that the release keeps, on
correlator paths inside ``clk_core`` (``lane_counts[358]`` to ``metric[55]``). The flow's
extraction read 18.6 ps after the repair after routing, whose target was 16 ps: a gap of 6.9 ps,
where r12's was 10.2.

Run r16 therefore aims each bypass tap with the lead that r15 measured for its tree (4.4 and
8.0 ps) and raises the repair's setup target to 20 ps.
