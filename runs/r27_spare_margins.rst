r27: spare step margins, clk_half window missed
===============================================

Run r27 gave the spare step 0.5 um of margin on the 15 um distance and 1 um on the 30 um reach,
and took smaller two-input gates, inverters and buffers, to keep the area under 2%. Everything
from the first global placement on ran again.

.. code-block:: text

   Placed 78 spare clusters of 1521 cells: 62 on the grid (20.0 um, 16.0 um over control logic), 16 beside registers
   Every register within 14.0 um of a cluster, and at least 4 clusters within 29.0 um (7308 registers)
   PASS: every register within 15.0 um of a cluster and with spares for 2 patches within 30.0 um, spares 2.60% of the cells and 1.94% of their area

With r25's leads the tree step chose BUFx3 (regular Vt) 6 um west for clk_half, estimated at
351.1 ps, and the sign-off's extraction read 346.1 ps, 0.9 ps over the window (a lead of 5.0 ps).
clk_qtr read 341.7 ps, inside. No choice at the tree step can absorb a 2 ps spread in a 3 ps
window, so run r28 set the windows again on the routed wires.
