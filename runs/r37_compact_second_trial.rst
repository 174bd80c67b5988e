r37: the compact derivative with its own leads
==============================================

Run r37 repeats r36 with the derivative's measured bypass-tap leads (6.5 ps on ``clk_half``, 9.7 ps
on ``clk_qtr``) and the shift window stage able to set a tap's threshold voltage. The placement
is r36's, cell for cell. It went to GDS and through the whole sign-off, which failed on two checks.

Trees and routing
-----------------

The taps aimed at 350.2 and 351.6 ps, and both routed trees landed inside their windows without a
swap:

.. code-block:: text

   clk_half: bypass tap BUFx3_ASAP7_75t_L 6.0 um west, latest register 349.5 ps in shift at the slow corner (target 350.2)
   clk_qtr: bypass tap BUFx2_ASAP7_75t_L 6.0 um west, latest register 351.1 ps in shift at the slow corner (target 351.6)
   clk_half: latest sink 343.1 ps in shift at the slow corner, window 342.2 to 345.2
   clk_qtr: latest sink 341.4 ps in shift at the slow corner, window 339.4 to 344.4

The leads measured again on r37 are 6.4 and 9.7 ps. After the tree, clk_core to clk_core reads
+11.9 ps at SS (zero slack at 929.3 ps). The global route ended with 127 gcell edges over their
adjusted capacity and none short of tracks, the tightest cell at 109% in the channel. Detailed
routing was clean with 424,301 um of wire. The repair after routing raised setup to +26.4 ps and
hold to +6.1 ps on its own extraction.

Sign-off
--------

``signoff run signoff/ppe_compact.toml``: SIGNOFF FAIL, 26 passed; failed: electrical, sdc,
record.

.. code-block:: text

   setup func SS +35.6 func FF +248.7 shift SS +619.5
   hold  func SS +19.9 func FF +4.9 shift SS +9.1 shift FF +5.2
   fail slew/func/SS: 39 pins over; worst u_capture/bus_data[487]$_DFF_P_/SE 0.3433 ns (at most 0.32)
   fail target/clk_core: 0.94117 ns (at most 0.8889), the shortest period of any mode, against the design's target_ns
   error run: runs/signoff.csv has no row for ppe-compact: run once with --record, and commit it
   drop/VDD 0.79386 % (at most 2.5), 5.56 mV at u_preamble_store/u_pre_1/u_macro (127.7, 99.36)
   drop/VSS 1.7853 % (at most 2.5), 12.5 mV at u_seed_table/u_seed/u_macro (127.7, 159.456)
   figures: bench_latency_cycles=4604 bench_throughput_bursts_per_mcycle=215.1 cell_area_um2=8790
            wire_length_um=4.2433e+05 power_mw=65.891 setup_slack_ns=0.035643 hold_slack_ns=0.004919

The slew misses are on two nets of the scan-enable tree. Inverters that timing-driven global
placement put in (``rebuffer1101`` and ``rebuffer907``, INVx1) drive 20 scan enables each, over up
to 18 um, at 343 and 329 ps. Both modes hold ``scan_en`` constant, so no repair of the flow sees a
slew on its nets: on the placed layout, with ``scan_en`` freed, the flow estimates 264 and 250 ps
there, and with it held, none. The sign-off judges them all the same. In the base the same tree
has 54 ps to spare at its worst pin, and in the grade 17 ps.

The sdc check holds the shortest period that the constraints time to the description's
``target_ns``, which r37's description left at the grade's synthesis target of 0.8889 ns. The record
check fails until the configuration has rows in ``runs/signoff.csv``.

Fixes for the next trial: the repair after routing frees ``scan_en`` and repairs the scan-enable
tree's slew and capacitance alone, 5% inside the limits, where the layout's settings ask for it
(``REPAIR_SCAN_ENABLE_LIMITS``, set for the derivative alone, so that the base and the grade stay
byte for byte); the description's target is 0.9412 ns; the sign-off runs with ``--record``.

.. image:: r37_final.png
   :alt: Routed layout of r37 by unit, with the clock trees above the leaves
