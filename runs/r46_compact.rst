r46: the compact derivative with its hold budget met
====================================================

Run r46 lays out the derivative from the committed settings of commit ceb369e, which take run r45's
uncommitted ones: the fastest delay cell HB1xp67 and SLVT stay out of placement, the tree step and
every repair, the SLVT views are loaded for the shift window stage, and the bypass taps aim with the
leads measured without HB1xp67 (``clk_half`` -4.1 ps, ``clk_qtr`` -8.6 ps). ``make compact-layout``
rebuilt r45's DEF byte for byte. It passed the whole sign-off (SIGNOFF PASS with ``--record``),
every own check and the spare report, and it meets every target of the derivative, the two of the
hold budget that r40 missed among them: 712 hold cells (at most 900) and the capture stage's hold
delay at 1.48 times its functional need at FF (at most 1.5). It replaces r40 as the derivative's
layout of release 1.5.

.. image:: r46_final.png
   :alt: Routed layout of r46 by unit: the correlator over the north band, the lanes and solver in the south and east, clock trees in black

Floorplan and placement
-----------------------

The floorplan is r40's (the same ``2_floorplan.def``). Placement is new: with HB1xp67 and SLVT kept
out and the SLVT views loaded, global placement differs from r43's, whose settings differ from these
only in those views and the SLVT entry of the list; that difference was not traced further.

.. code-block:: text

   compact-floorplan-check   utilization 71.5% (cells, taps and macros over the core)   PASS
   region       rows um2  cells um2   density   base (r29) density
   north band     4493.3     2764.4     61.5%     48.8%
   south band     4838.7     2979.2     61.6%     45.5%
   channel        1522.9      950.2     62.4%     45.0%
   middle band    3324.2     2011.6     60.5%     45.7%
   all rows      14179.1     8705.5     61.4%     46.5%

Timing by setup relation at SS in function (``make compact-relations`` at placement with the
planned latencies and after the tree; ``make setup-relations-exact`` on the sign-off's layout and
extraction):

.. code-block:: text

   relation             span   placed   after tree   sign-off    worst path at sign-off
   clk_core to clk_core    1    +26.1         +9.4      +31.4    u_correlator/previous_signs[54] -> u_correlator/lane_counts[220]
   clk_core to clk_half    1   +514.4       +427.5     +479.4    u_capture/bus_start -> u_accum/stage_gradient[143]
   clk_core to clk_qtr     1   +302.5       +240.4     +234.5    u_output/ack_visible -> u_output/bursts_done[15]
   clk_half to clk_core    1   +381.0       +114.5     +144.2    u_replay/rd_half -> u_sample_buffer/u_sbuf_b0
   clk_half to clk_half    2   +157.2        +87.3     +118.8    u_jones/rotated_aligned[6] -> u_accum/stage_covariance[67]
   clk_half to clk_qtr     2   +266.6       +170.4     +197.1    u_accum/gp[1] -> u_solver/work[1][8]
   clk_qtr to clk_core     1   +228.9       +176.4     +186.2    u_output/record_toggle -> u_output/slot_data[254]
   clk_qtr to clk_half     2   +371.1       +335.2     +378.5    u_solver/tau[10] -> u_replay/rd_addr[4]
   clk_qtr to clk_qtr      4   +781.5       +724.6     +762.7    u_solver/step[1] -> u_solver/remainder[2]
   zero-slack period           915.1        931.8      909.8    ps, clk_core to clk_core

Setup at SS is 10.3 ps under r40's (+31.4 against +41.7 ps), and the zero-slack period 10.3 ps
longer (909.8 against 899.5 ps), still under the base's 911.9 ps. The worst path is a correlator
lane count in both.

Global route, congestion and routing
------------------------------------

The global route ended with 57 gcell edges over their adjusted capacity (r40: 100) and none short
of tracks; the tightest cell lies in the sample buffer's channel, as in r40 and the base. Detailed
routing ended clean.

.. code-block:: text

   Tightest area (37.6, 69.5) (39.9, 71.8) um: 109% of what detailed routing can fill; 0.7% of the die is above 100%.
   layer   usage r46   usage r40   usage base (r29)
   M2        19.10%      19.69%       17.29%
   M3        32.47%      32.67%       26.54%
   M4        34.06%      35.21%       30.14%
   M5        24.78%      25.84%       20.10%
   M6        33.16%      33.87%       29.87%
   M7        26.44%      26.55%       23.31%
   total     28.69%      29.33%       24.59%

.. image:: r46_congestion.png
   :alt: Congestion map of r46: the global route's cells over their adjusted capacity, all at the channel between the sample buffer's columns

The map is drawn by ``make compact-congestion-map`` from the tree stage and the global router's
congestion report; the base's map is in the record of r40.

Trees and shift windows
-----------------------

The repair after placement inserted 4 hold buffers, the tree step 646 in function and 46 in its
shift session (r40: 735 and 167), and the repair after routing 16. The taps aimed with the new leads; ``clk_half``'s
nearest tap estimated 346.4 ps against its target of 339.6 ps, and ``clk_qtr``'s 339.5 against
333.3. The routed trees read 346.6 ps for ``clk_half``, which the shift window stage brought into
its window with one swap from RVT to LVT, and 341.6 ps for ``clk_qtr``, inside its window. The
stage had its SLVT step and did not need it: the layout has no SLVT cell.

.. code-block:: text

   clk_half: latest sink 346.6 ps in shift at the slow corner, window 342.2 to 345.2
     clkbuf_0__05239_ INVx4_ASAP7_75t_R to INVx4_ASAP7_75t_L
     latest sink 343.6 ps
   clk_qtr: latest sink 341.6 ps in shift at the slow corner, window 339.4 to 344.4

.. code-block:: text

   mode   corner tree       sinks      min     mean      max    skew  limits                                   result
   func   ss  clk_core    2589    285.7    334.2    342.9    57.2  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    374.1    386.9    402.1    28.1  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  clk_qtr     2743    353.1    389.9    396.7    43.5  skew <= 80, max <= 420, mean >= 380      ok
   shift  ss  clk_half    2139    315.5    328.4    343.6    28.1  skew <= 80, max 342.2 to 345.2           ok
   shift  ss  clk_qtr     2743    298.1    334.9    341.6    43.5  skew <= 80, max 339.4 to 344.4           ok
   shift  ss  all_core    7471    285.7    332.8    343.6    57.9  skew <= 80, max <= 350                   ok
   shift  ff  all_core    7471    154.5    177.0    186.7    32.2  skew <= 80                               ok

Sign-off
--------

``signoff run signoff/ppe_compact.toml --record``: SIGNOFF PASS, 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record. It wrote the derivative's rows of
``runs/signoff.csv``.

.. code-block:: text

   setup func SS +31.4 func TT +219.0 func FF +266.2 shift SS +603.6 shift TT +718.5 shift FF +780.0
   hold  func SS +25.0 func TT +16.1 func FF +6.8 shift SS +14.7 shift TT +10.6 shift FF +5.1
   drop/VDD 0.79386 % (at most 2.5), 5.56 mV at u_preamble_store/u_pre_1/u_macro (127.7, 99.36)
   drop/VSS 1.7726 % (at most 2.5), 12.4 mV at u_seed_table/u_seed/u_macro (127.7, 159.456)
   total 65.95 mW on the run test=workload, mode func, corner TT (leakage 0.92 mW, power/instances.tsv)
   equiv 7551 of 7551 registers' next states proved equal to the synthesised netlist
   mutants 30 of 30 and 18 of 20 caught; coverage 98.5% lines, 97.9% branches
   goals 4604 (at most 4648), 215.1 (at least 215), 23888 (at most 23888)
   figures: cell_area_um2=8741.1 wire_length_um=4.1583e+05 power_mw=65.945 setup_slack_ns=0.03137 hold_slack_ns=0.005116

Own checks (``make compact-checks``): clock trees with the shift windows, crossings, Vt share (no
SLVT, core utilization 71.5%), divider alignment on the RTL and the netlist, four-state reset,
resets from random starts, a record through a core reset and scan shift all pass, and so does the
spare report:

.. code-block:: text

   Clusters: 68 (spare_000 to spare_067), 19 to 20 cells each
     cells 1326 of 58536: 2.27% (plan about 2.6%, bounds 2.0 to 3.0%)
     area 146.2 of 8741.1 um2: 1.67% (plan under 2.0%)
     largest 13.69 um: u_accum/gradient_sum[225]$_SDFFE_PP0P_ at 101.01 22.28, nearest cluster spare_025 at 91.41 32.04
     fewest in reach: NAND4 8, NOR4 8, AND2 4, INV 8; registers short of spares: 0
   PASS: spare report

The spare clusters are 68: 50 on the grid and 18 beside registers for the capacity rule (r40: 19).
Each cluster keeps one HB1xp67 among its spares; the list that keeps the cell out of the layout's
steps does not reach the spare step, which places its cells by name.

Hold budget
-----------

``make compact-hold-tables`` on the sign-off's extraction:

.. code-block:: text

   func_ss: 712 hold buffers, 19 of them on no timed path, 670 endpoints
   class                  stage                     cells   delay ps  paths    need ps delay/need
   west port              all stages                  450    16144.2    438    14945.7       1.08
   SRAM input             tree step                    81     1544.7     81      685.7       2.25
   scan input             all stages                   90     1534.5     81      645.4       2.38
   other port             all stages                   42     1079.4     34      927.9       1.16
   clk_core into divided  tree step                    49     1120.1     48      630.4       1.78
   all classes            all stages                  712    21422.9    682    17835.1       1.20
   scene       paths  untimed  in need  cells   delay ps    need ps delay/need
   func FF      1570        0      438    450    16144.2    10879.1       1.48
   shift FF     1570        0      438    450    16144.2    12985.4       1.24
   at FF        1570        0      438    450    16144.2    14945.7       1.08
   Governing scene of the paths in need: func SS 0, func FF 0, shift SS 225, shift FF 213

The west ports take 450 hold cells against r40's 584, and the capture stage's delay at FF falls
from 21.12 to 16.14 ns, against a functional need at FF of 10.88 ns (r40: 12.05 ns). Without
HB1xp67 the repairs pad with the larger delay cells, and fewer of them, as in r42 (634 hold cells).
Shift still governs every sample input in need, so the functional ratio at FF, 1.48, lies close
under its bound of 1.5; a layout whose inputs need more hold in shift than this one may cross it
again.

Against r40 and release 1.3's base
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r46
     - r40
     - base (r29)
   * - placed utilization (floorplan check), density of all rows
     - 71.5%, 61.4%
     - 71.1%, 61.5%
     - 59.2%, 46.5%
   * - wire length (sign-off)
     - 415,834 um
     - 422,098 um
     - 449,743 um
   * - global-route usage, overflowing edges
     - 28.69%, 57
     - 29.33%, 100
     - 24.59%
   * - routed cells, spares, hold cells, cell area
     - 58,536, 1,326, 712, 8,741.1 um2
     - 59,394, 1,346, 910, 8,783.6 um2
     - 58,579, 1,521, 689, 8,625.6 um2
   * - trees at SS in function, latest (clk_core, clk_half, clk_qtr)
     - 342.9, 402.1, 396.7 ps
     - 342.0, 405.9, 395.4 ps
     - 341.8, 388.4, 395.0 ps
   * - power at TT on the workload, leakage
     - 65.95 mW, 0.92 mW
     - 66.04 mW, 0.92 mW
     - 65.5 mW, 0.92 mW
   * - static IR, VDD / VSS, worst place
     - 0.79% / 1.77%, VSS over ``u_seed``
     - 0.79% / 1.79%, VSS over ``u_seed``
     - 1.26%
   * - setup at SS in function, zero-slack period
     - +31.4 ps, 909.8 ps
     - +41.7 ps, 899.5 ps
     - +29.3 ps, 911.9 ps
   * - hold at FF, function / shift
     - +6.8 / +5.1 ps
     - +4.8 / +3.8 ps
     - +4.2 / +3.5 ps
   * - hold cells; capture stage at FF against the functional need
     - 712; 1.48
     - 910; 1.75
     - 689; 1.27
   * - shift windows, ``clk_half`` / ``clk_qtr``
     - 343.6 / 341.6 ps
     - 344.4 / 341.1 ps
     - 344.7 / 341.7 ps
