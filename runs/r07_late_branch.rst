r07: a late clk_half branch after the output fix
=================================================

The RTL change that clears ``est_valid`` from the synchronized reset gave a new netlist and a new
placement, and the tree builder then left ``clk_half`` too late on its own, with no padding at all.
The run stopped after the flow's reports; the sign-off did not run on it.

.. code-block:: text

   clk_half: 0 delay buffers at the root, latest arrival 391.0 to 422.6 ps, mean 397.0 ps at the slow corner  (window: mean from 386.0, latest to 412.0)
   Warning: clk_half lies outside its window

The latest registers are again ``u_replay``'s sign registers, some 30 ps behind the tree's mean.
In run r05 their branch ran through a BUFx2 trunk cell driving 17 fF with a 138 ps slew and an
86 ps delay, where the tree builder had slowed a long branch to balance it against the gated
lanes. Padding at the root cannot narrow that spread, and lifting early leaves alone would raise
the mean past the window. Two steps now follow the root padding of each divided tree:

* every trunk buffer on the clock path of the registers within 5 ps of the latest one goes to low
  Vt, or one drive size up, until the latest register is under the cap (at most four rounds);
* where the mean is then under the floor, the earliest leaves get a delay buffer in front of them,
  earliest first, until the mean should reach the floor.
