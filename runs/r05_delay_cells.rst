r05: hold delay cells, and a padding step that overshot
========================================================

The platform bars every cell with ``xp`` in its name, which includes its hold delay cells
(HB1xp67 to HB4xp67). The layout's dont-use list now names the platform's weak cells one by one
but the HB cells, so that hold repair can pad a path with one delay cell where it took two or three
buffers. The run went from the floorplan to GDS and was judged on the flow's own reports; the
sign-off did not run on it.

.. list-table:: Flow figures, run r04 against run r05
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - hold buffers after the tree
     - 1,670
     - 697
   * - hold cells added after routing
     - 213
     - 778
   * - cells before and after the repair after routing (taps included)
     - 60,903 / 61,116
     - 60,073 / 60,851

The repair after the tree kept a 5 ps hold margin on estimated wires, and the repair after routing
then aimed at another 5 ps on extracted wires. Endpoints that the first repair had left just over
5 ps read just under it once extracted, and 778 of them took one more cell. The repair after
routing now keeps 2 ps, since its extraction reads hold within about a picosecond of the sign-off's
(13.3 ps against 12.6 ps at FF in run r04).

The ``clk_half`` tree also came out outside its window:

.. code-block:: text

   clk_half: step 0 takes BUFx6f_ASAP7_75t_L
   clk_half: 1 delay buffers at the root, latest arrival 393.1 to 422.2 ps, mean 397.6 ps at the slow corner  (window: mean from 385.0, latest to 408.0)
   Warning: clk_half's latest sink lies over its window

Without the step the mean was just under the padded floor of 385 ps and the latest sink near
406 ps. The latest sinks are ``u_replay``'s sign registers, 30 ps behind the tree's mean under one
slow trunk buffer. Every step of every cell size pushed the latest sink over the cap, and the step
that lands best was still worse than none. The padding now also weighs taking no step, judges each
choice by how far it lies outside the window, and keeps 3 ps under the floor and 8 ps under the cap
of the specification.
