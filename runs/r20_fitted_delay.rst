r20 and r21: delay cells fitted to the need
============================================

Run r19 left the repair's whole delay cells in place, and the ``smp_`` inputs carried 1.38 times
their need. Runs r20 and r21 tried two steps at the tree stage, from r12's placement with r19's
margins (8.5 ps at the tree step, 6 ps after routing). Neither was signed off: they are judged on
the flow's logs, the hold cells in the final DEF, and the capture stage on the router's extraction
at FF, where the need is counted as in ``make capture-hold`` (5 ps of hold, hold cells taken out,
each path once at the mode that needs most).

Trimming (r20)
--------------

After the functional repair at the tree step, each hold cell steps down the delay cells (HB4 to
HB1, each size at regular and then low Vt) while the worst hold slack through it, and through every
other load of its input net, stays at the margin at SS and FF. The shift repair's own cells are
trimmed the same way.

.. code-block:: text

   [INFO RSZ-0032] Inserted 646 hold buffers.
   Trimmed 496 of 656 hold cells by 815 steps in all, to a hold margin of 8.5 ps
   [INFO RSZ-0032] Inserted 177 hold buffers.
   Trimmed 177 of 177 hold cells by 179 steps in all, to a hold margin of 8.5 ps

The functional trim left the inputs at the functional margin, about 4 ps short of what shift needs,
so the shift repair put a second cell on 177 paths where r19 needed 54. The capture stage fell to
15.28 ns against 10.45 ns (1.46), but the hold cells rose to 868.

A first form of the step also took out cells whose paths kept the margin without them. Taking a
cell out joins its loads to its input net, and that cost other loads of the net up to 4 ps of hold
below the margin (a sample-bus input at 4.6 ps in a probe on r16's tree database), so removal was
dropped and each step now guards every load of the input net.

Stepping up before the shift repair (r21)
-----------------------------------------

Before the shift repair, each end under shift's margin steps the hold cells already on its path up
to slower cells, nearest the end first, while the cell's functional setup slack, noted by the
functional session, stays at 50 ps or more. After routing the same step is limited to regular Vt in
place of low Vt, which keeps the cell's footprint and wires, and 30 ps of setup slack.

.. code-block:: text

   Lifting hold cells on 271 ends under a hold margin of 8.5 ps
   Lifted 248 of 271 ends to the hold margin by 250 steps of hold cells
   [INFO RSZ-0032] Inserted 28 hold buffers.
   Lifting hold cells on 54 ends under a hold margin of 6 ps
   Lifted 22 of 54 ends to the hold margin by 22 steps of hold cells
   [INFO RSZ-0032] Inserted 27 hold buffers.

.. list-table:: Flow figures (capture stage on the router's extraction at FF)
   :header-rows: 1

   * - run
     - hold cells
     - ``smp_`` input cells
     - capture stage delay / need (ns)
   * - r19
     - 735
     - 541
     - 16.15 / 9.99 (1.62)
   * - r20, trimmed
     - 868
     - 670
     - 15.28 / 10.45 (1.46)
   * - r21, trimmed and stepped up
     - 720
     - 524
     - 14.39 / 10.53 (1.37)

The router's extraction reads the need lower than the sign-off's (10.0 against 10.7 ns on r19), so
these ratios are a little optimistic. Runs r18 to r21 took 6 ps after routing in both modes from
the functional measurement (5.6 ps), set while the shift exception of run r18 was to leave the
sample-bus inputs untimed in shift. Those inputs are where the sign-off reads shift hold up to
7.0 ps below the router's extraction, so with the exception gone run r22 takes 7 ps after routing
in shift and 9.5 ps at the tree step in shift, and r21 went no further.
