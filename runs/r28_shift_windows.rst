r28: shift windows set on the routed wires, clk_half's mean missed
==================================================================

Run r28 is r27 from routing on, with a new stage after the fill: openroad extracts the routed
layout with the kit's via resistances, which reproduces the sign-off's clock arrivals, and swaps
clock cells on the divided trees' latest paths to their twin in the other threshold voltage (same
footprint, no wire moved) until each latest shift sink lies inside its window.

.. code-block:: text

   clk_half: latest sink 346.1 ps in shift at the slow corner, window 342.2 to 345.2, aimed at 342.9 to 344.5
     clkbuf_2_1__f__05238_ BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L
     clkbuf_2_0__f__05238_ BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L
     clkbuf_2_2__f__05238_ BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L
     latest sink 343.9 ps

The windows were met (343.9 and 341.7 ps, unchanged by the repair after routing), but the three
second-level buffers moved the whole clk_half tree, and its functional mean fell to 376.7 ps against
the specification's 380 ps:

.. code-block:: text

   func   ss  clk_half    2139    333.7    376.7    387.6    53.9  skew <= 80, max <= 420, mean >= 380      MISS mean

The stage now holds the functional mean, as the shift mean plus the divided input's lead at the
mux (43.2 ps measured there against 43.6 ps between the two modes), prefers the change that moves
the mean least, and tries the leaf cells of all late sinks together (run r29). The run was not
signed off.
