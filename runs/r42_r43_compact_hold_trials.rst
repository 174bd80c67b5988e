r42 and r43: the derivative's hold budget without the fastest delay cell
========================================================================

Runs r42 and r43 try to bring r40's hold cells (910) under the target of 900. Of r40's hold cells,
331 are HB1xp67, the fastest delay cell, which the repairs use to trim a path a few ps short. Both
trials keep HB1xp67 out of every repair of the derivative and are otherwise r40's settings. They
ran in folders of their own, from the committed settings with the change on make's command line:

.. code-block:: text

   r42: make FLOW_WORK=<trial folder> FLOW_NETLIST=build/grade1125/synth/ppe_synth.v \
            FLOW_CONFIG=flow/config_compact.mk 'FLOW_MORE_DONT_USE=HB1xp67*' <trial folder>/.../5_route.odb
   r43: r42's placement, and the same with 'SHIFT_ESTIMATE_LEADS=clk_half -4.1 clk_qtr -8.6'

Neither was signed off: both missed a shift window, which the own clock-tree check fails.

.. list-table::
   :header-rows: 1

   * - figure
     - r40
     - r42
     - r43
   * - hold cells from the tree step (function, then shift)
     - 735 + 167
     - 581 + 29
     - 581 + 64
   * - hold cells after the repair after routing
     - 910
     - 634
     - 654
   * - ``clk_half`` bypass tap, tree-step estimate against target
     - 357.3 against 350.2 ps
     - 353.3 against 350.2 ps
     - 353.3 against 339.6 ps (the earliest tap)
   * - ``clk_half`` latest sink in shift after the window stage (342.2 to 345.2 ps)
     - 344.4 ps
     - 357.4 ps, missed
     - 358.4 ps, missed
   * - ``clk_qtr`` latest sink in shift after the window stage (339.4 to 344.4 ps)
     - 341.1 ps
     - 360.4 ps, missed
     - 344.1 ps
   * - setup after the repair after routing (flow's extraction)
     - +33.5 ps
     - +41.4 ps
     - not read

Without HB1xp67 the hold cells fall by a third, but the divided trees come out later in shift than
the tree step estimates, by 4.1 ps on ``clk_half`` and 8.6 ps on ``clk_qtr`` in r42, where r37's
layout read them 6.4 and 9.7 ps earlier. With those leads in r43, ``clk_qtr`` landed in its window,
while ``clk_half``'s earliest tap still left its latest sink at 353.3 ps on the tree step's estimate,
and the window stage's swaps between RVT and LVT could not take 13 ps off it. The tree step also
builds its delay steps from the delay cells, so keeping HB1xp67 out of the repairs changes the
trees as well. Taking it out of the hold repairs alone, or giving the window stage the SLVT step
that the grade has, are the next things to try; neither was run.

The capture stage's ratio was not measured on these trials, because it reads the sign-off's
extraction. With the shift need governing the sample inputs on this floorplan, the functional
ratio at FF stays above 1.5 as long as the inputs are padded to their shift need.

r40 stays the released layout, and both figures are listed as open in ``signoff/pending``.
