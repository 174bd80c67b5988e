r40: the compact derivative as released
=======================================

Run r40 is r39 with the spare clusters aimed 2 um inside the 30 um reach (``SPARE_REACH = 28.0``
in the derivative's settings). The spare step then placed 69 clusters in place of 64, and the
placement, the trees and the routing are new. It passed the whole sign-off (SIGNOFF PASS with
``--record``), every own check and the spare report. It misses two targets of the hold budget:
910 hold cells against at most 900, and the capture stage's hold delay at 1.75 times its need at
FF in function against at most 1.5 (below). The release ships this layout (commit f1e4c6e).

.. image:: r40_final.png
   :alt: Routed layout of r40 by unit: the correlator over the north band, the lanes and solver in the south and east, clock trees in black

Floorplan and placement
-----------------------

.. code-block:: text

   compact-floorplan-check   utilization 71.1% (cells, taps and macros over 22563 um2 of core)   PASS
   region       rows um2  cells um2   density   base (r29) density
   north band     4493.3     2777.4     61.8%     48.8%
   south band     4838.7     3003.3     62.1%     45.5%
   channel        1522.9      923.6     60.6%     45.0%
   middle band    3324.2     2020.2     60.8%     45.7%
   all rows      14179.1     8724.6     61.5%     46.5%

Timing by setup relation at SS in function (``make compact-relations`` at placement with the
planned latencies and after the tree; ``make setup-relations`` on the sign-off's reports with the
crossing report's paths):

.. code-block:: text

   relation             span   placed   after tree   sign-off    worst path at sign-off
   clk_core to clk_core    1    +69.3        +23.7      +41.7    u_correlator/previous_signs[36] -> u_correlator/lane_counts[22]
   clk_core to clk_half    1   +491.7       +423.1     +453.1    u_correlator/sync_copy[58] -> u_jones/equalized[46]
   clk_core to clk_qtr     1   +362.9       +276.1     +287.0    u_output/ack_visible -> u_sequencer/word[21]
   clk_half to clk_core    1   +178.9       +140.4     +146.6    u_replay/rd_half -> u_sample_buffer/u_sbuf_b1
   clk_half to clk_half    2   +159.6       +154.7     +178.3    u_jones/rotated_aligned[27] -> u_accum/stage_gradient[173]
   clk_half to clk_qtr     2   +270.0       +230.8     +251.1    u_accum/gp[1] -> u_solver/work[1][2]
   clk_qtr to clk_core     1   +217.9       +189.9     +194.4    u_output/record_toggle -> u_output/slot_data[315]
   clk_qtr to clk_half     2   +375.6       +330.4     +359.4    u_solver/tau[10] -> u_replay/rd_addr[4]
   clk_qtr to clk_qtr      4  +1145.5      +1020.9    +1042.5    u_solver/step[4] -> u_solver/remainder[6]
   zero-slack period           871.9        917.5      899.5    ps, clk_core to clk_core

Global route, congestion and routing
------------------------------------

The global route ended with 100 gcell edges over their adjusted capacity and none short of
tracks, so detailed routing went ahead; the tightest cell lies in the sample buffer's channel, as in
the base. Detailed routing ended clean.

.. code-block:: text

   Tightest area (41.0, 84.4) (43.3, 86.6) um: 108% of what detailed routing can fill; 1.1% of the die is above 100%.
   layer   usage r40   usage base (r29)
   M2        19.69%       17.29%
   M3        32.67%       26.54%
   M4        35.21%       30.14%
   M5        25.84%       20.10%
   M6        33.87%       29.87%
   M7        26.55%       23.31%
   total     29.33%       24.59%

.. image:: r40_congestion.png
   :alt: Congestion map of r40: the global route's cells over their adjusted capacity, all at the channel between the sample buffer's columns

.. image:: r29_congestion.png
   :alt: Congestion map of the base (r29) for comparison, with its congested cells at the same channel

The maps are drawn by ``make compact-congestion-map`` from each layout's tree stage and the global
router's congestion report.

Trees and shift windows
-----------------------

The taps aimed with the derivative's leads, and ``clk_half``'s nearest tap landed 7.1 ps above
its target (357.3 against 350.2 ps). The routed trees read 354.8 and 348.3 ps, and the shift window
stage brought both into their windows with three swaps between RVT and LVT, and no SLVT:

.. code-block:: text

   clk_half: latest sink 354.8 ps in shift at the slow corner, window 342.2 to 345.2
     clkbuf_2_2_0__05239_ HB2xp67_ASAP7_75t_R to HB2xp67_ASAP7_75t_L
     clkbuf_leaf_27__05239_ BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R
     latest sink 344.4 ps
   clk_qtr: latest sink 348.3 ps in shift at the slow corner, window 339.4 to 344.4
     clkbuf_3_0_0__05237_ BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_L
     latest sink 341.1 ps

So the tree step's estimate ran 2.5 ps ahead of the routed extraction on ``clk_half`` and 2.2 ps on
``clk_qtr`` in r40, against 6.4 and 9.7 ps in r37: the leads vary between layouts here as on the
grade.

.. code-block:: text

   mode   corner tree       sinks      min     mean      max    skew  limits                                   result
   func   ss  clk_core    2589    283.7    332.6    342.0    58.3  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    374.5    385.5    405.9    31.3  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  clk_qtr     2743    360.2    390.2    395.4    35.2  skew <= 80, max <= 420, mean >= 380      ok
   shift  ss  clk_half    2139    313.1    324.1    344.4    31.3  skew <= 80, max 342.2 to 345.2           ok
   shift  ss  clk_qtr     2743    305.9    335.9    341.1    35.2  skew <= 80, max 339.4 to 344.4           ok
   shift  ss  all_core    7471    283.7    331.4    344.4    60.7  skew <= 80, max <= 350                   ok
   shift  ff  all_core    7471    161.2    178.5    198.2    37.0  skew <= 80                               ok

Sign-off
--------

``signoff run signoff/ppe_compact.toml --record``: SIGNOFF PASS, 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record.

.. code-block:: text

   setup func SS +41.7 func TT +192.3 func FF +241.5 shift SS +602.0 shift TT +714.1 shift FF +777.3
   hold  func SS +20.7 func TT +13.7 func FF +4.8 shift SS +15.3 shift TT +12.3 shift FF +3.8
   drop/VDD 0.79429 % (at most 2.5), 5.56 mV at u_preamble_store/u_pre_1/u_macro (127.7, 99.36)
   drop/VSS 1.7873 % (at most 2.5), 12.5 mV at u_seed_table/u_seed/u_macro (127.7, 159.456)
   equiv 7551 of 7551 registers' next states proved equal to the synthesised netlist
   mutants 30 of 30 and 18 of 20 caught; coverage 98.5% lines, 97.9% branches
   goals 4604 (at most 4648), 215.1 (at least 215), 23888 (at most 23888)

Own checks: clock trees with the shift windows, crossings, Vt share (no SLVT, LVT 26.9%, by unit),
divider alignment on the RTL and the netlist, four-state reset, resets from random starts, a record
through a core reset and scan shift all pass, and so does the spare report:

.. code-block:: text

   Clusters: 69 (spare_000 to spare_068), 19 to 20 cells each
     cells 1346 of 59394: 2.27% (plan about 2.6%, bounds 2.0 to 3.0%)
     area 148.6 of 8783.6 um2: 1.69% (plan under 2.0%)
     largest 13.97 um: u_accum/stage_gradient[41]$_DFF_P_ at 81.08 22.01, nearest cluster spare_020 at 71.26 12.07
   PASS: spare report

The 15 um rule alone takes 50 grid clusters on this outline (20 um, 16 um over control logic), and
the capacity rule adds 19 beside registers, so the spares are 2.27% of the routed cells, under the
2.6% of the base's larger outline.

Hold budget: two misses
-----------------------

.. code-block:: text

   func_ss: 910 hold buffers, 13 of them on no timed path, 776 endpoints
   class                  stage                     cells   delay ps  paths    need ps delay/need
   west port              all stages                  584    19952.7    490    16156.4       1.23
   capture to SRAM        tree step                    37     1166.0     37      167.3       6.97
   SRAM input             tree step                    73     3552.5     73      930.2       3.82
   scan input             all stages                   91     1533.6     88      753.7       2.03
   clk_core into divided  tree step                    72     1530.8     51      924.9       1.66
   scene       paths  untimed  in need  cells   delay ps    need ps delay/need
   func FF      1570        0      514    621    21118.7    12051.4       1.75
   shift FF     1570        0      521    621    21118.7    14965.5       1.41
   at FF        1570        0      521    621    21118.7    16323.7       1.29
   Governing scene of the paths in need: func SS 0, func FF 38, shift SS 239, shift FF 244

The hold cells are 910, over the 900 of the target (854 in r39), and the capture stage's hold delay
is 1.75 times its functional need at FF, over 1.5 (1.41 against the shift need at FF, and 1.29 with
each path at FF in its governing mode). Both come from the sample inputs. Their natural hold slack is
lower on the derivative (median -24.8 ps in shift at SS against -19.2 ps on the grade), because the
capture registers sit closer to their west pins, and shift now governs 483 of the 521 paths in need.
The tree step pads each input to the shift need, 584 cells on the west ports against 485 on the
grade, and at FF in function those cells give 1.75 times what function needs. The tree step added
167 hold cells in its shift session in r40 against 51 in r39, 106 of them on ``smp_`` inputs. The
check-scan bench shows that the capture registers take their scan input in shift, so that need is
one that the sign-off times and not one of the circuit (specification, Hold margins).
