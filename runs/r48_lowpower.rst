r48: the low-power derivative, macro clocks gated to their access edges
======================================================================

Run r48 lays out the low-power derivative from its first committed copy: the grade's copy with the
three patches of the low-power series (each macro's clock gate, one read request for each word,
the macro checks), synthesised at 888.88 ps by the grade's script and placed, routed and signed off
at 941.17 ps with the compact derivative's settings, its floorplan, macro places, pins, grid and
spare plan. Its own settings add the gate's cell and tap (``SRAM_GATE_CELL``,
``SRAM_GATE_TAP_LEVELS``). It passed the whole sign-off of ``signoff/ppe_lowpower.toml`` (the
frozen check against r46's routed layout included) and draws 51.07 mW on the workload at TT
against the goal of 54.0 mW (r46: 65.95 mW). It passed every own check and the spare report but
one: the hold budget check failed, with the capture stage's hold delay at 1.63 times its
functional need at FF against the bound of 1.5 (516 hold cells, within 900). Runs r49 and r50 (the
record *r49 and r50: the low-power derivative's hold budget*) take that up.

.. image:: r48_final.png
   :alt: Routed layout of r48 by unit, the compact derivative's floorplan with the same macro places

Power before and after
----------------------

The measurement on r46's sign-off came first. Of its 65.95 mW, the macros take 56.90 mW: 41.0 mW
are the requirements' fixed figures for IR analysis, which the sign-off adds to each instance
whatever the activity, and 14.99 mW is the macros' internal power, which the Liberty charges on
every clock edge (1.426 mW for each clk_half macro, 2.856 mW for each clk_core macro, 0.713 mW for
the seed macro). That agrees with the plan's 15.0 mW. The sign-off's power report by class, on the
same workload run (``test=workload``, 60.86 us, 8 bursts):

.. code-block:: text

   class            r46 (mW)   r48 (mW)   change
   total              65.945     51.073   -14.872
   internal           21.050      6.209   -14.842
   switching           2.973      2.944    -0.028
   leakage             0.922      0.921    -0.002
   clock               2.159      2.060    -0.099
   sequential          4.857      4.867    +0.010
   combinational       2.030      2.039    +0.008
   macro              56.899     42.107   -14.791

By macro and unit, from the report's instance table (each macro with its fixed 0.129 mW of
leakage; the units are their cells, the clock trees counted at the top):

.. code-block:: text

   instance                      r46 (mW)   r48 (mW)   change
   u_sbuf_a0, a1, b0, b1 (each)      2.99       0.17     -2.82
   u_pre_1 (active)                  1.56       0.18     -1.37
   u_pre_0 (loading)                 1.56       0.13     -1.43
   u_seed                            0.84       0.13     -0.71
   seven macro gates                    -      0.004
   clock trees at the top            2.62       2.48     -0.14
   u_correlator                      1.67       1.67      0.00
   u_accum                           1.27       1.29     +0.02
   u_capture                         0.89       0.89      0.00
   every other unit                  2.54       2.57     +0.03
   fixed macro figures              41.00      41.00

The macro clock pins now take 0.20 mW of internal power in place of 14.99 mW, under the plan's
0.3 mW, because the active training macro sees 132 edges a burst and the loading one none, and the
workload's 8 bursts are spread over 64,606 ``clk_core`` cycles where the plan counted 4,650 a
burst. The correlator's register banks were not gated: their flops take 1.60 mW in all, the largest
bank (``lane_counts``, 768 flops) 0.93 mW, and the goal is met with 2.9 mW to spare without them.

Each macro's clock edges a burst, counted by the macro checks in the workload run (from its first
burst start to its last record, 37,203 ``clk_core`` cycles); the compact derivative's column is the
same count on the grade's copy:

.. code-block:: text

   macro                        plan now   compact   plan gated             low-power
   each sample-buffer macro       4,650    4,650.4   64 writes, 132 reads   64 writes, 136 reads a burst of its half (100.0 a burst over 8)
   active training macro          2,325    2,325.1   132 reads              132.0
   loading training macro         2,325    2,325.1   APB loads only         0
   seed macro                     1,162    1,162.6   2 reads, 2 writes      3.9

The counts differ from the plan's table in two places. A pass loads 34 sample-buffer words, since
the fill takes two, not 33, and the seed macro's count is 31 edges for 8 bursts because the last
burst's second seed word is written after its record has left.

Floorplan and placement
-----------------------

The floorplan is r46's. Placement is new, with the gates and the read requests in the netlist, and
the synthesis has 52,201 cells against the grade's 51,903. The floorplan check passes at 71.5%.
Timing by setup relation at SS in function (``flow-relations`` at placement with the planned
latencies and after the tree, and the crossing report on the sign-off's extraction):

.. code-block:: text

   relation             span   placed   after tree   sign-off   worst path at sign-off
   clk_core to clk_core    1    +34.1        +11.8      +38.5    u_correlator/sync_copy[28] -> u_correlator/lane_counts[460]
   clk_core to clk_half    1   +589.5       +513.7     +521.4    -> u_replay/sample_upper[178]
   clk_core to clk_qtr     1   +315.6       +268.4     +266.5    -> u_sequencer/burst_slot[0]
   clk_half to clk_core    1   +218.3        +51.6     +105.7    -> u_sample_buffer/u_sbuf_b0/u_clock_gate/u_icg/ENA
   clk_half to clk_half    2   +177.0       +174.8     +159.8    -> u_accum/stage_gradient[98]
   clk_half to clk_qtr     2   +205.9       +198.8     +178.5    -> u_solver/work[1][2]
   clk_qtr to clk_core     1   +247.9       +138.4     +200.0    -> u_output/slot_data[230]
   clk_qtr to clk_half     2   +322.0       +557.7     +322.5    -> u_replay/rd_addr[4]
   clk_qtr to clk_qtr      4   +789.5       +933.9     +865.4    -> u_solver/remainder[4]
   zero-slack period           907.1        929.4      902.7    ps, clk_core to clk_core

Setup at SS is 7.1 ps over r46's (+38.5 against +31.4 ps). The replay's read request now reaches a
gate's enable in ``clk_core`` from ``clk_half`` (+105.7 ps at SS, the gate's clock-gating check),
where r46's worst path of that relation ended at a macro's ``ce``.

Clock gates and trees
---------------------

The tree step takes each macro's gate off the tree in the macro's place, swaps it to ICGx8DC, puts
it at the macro's clock pin and feeds it one tree level above the tap that an ungated macro gets,
so that the gate's own delay does not take the macro's early clock from its inputs' hold. A trial
on the compact netlist with gates added by hand showed the need for both: ICGx4 drove the macro
pin at 108 to 126 ps of slew at SS, and without the level the gated sample-buffer macros lost about
45 ps of their early clock. A gated macro that lands more than 65 ps ahead of its tree's latest
register is delayed in front of its gate. After the tree the sample-buffer macros are clocked at
280.1 to 290.9 ps against their registers' 325.9 to 339.7 ps at SS (r46: 281.2 to 284.5 against
321.3 to 337.4 ps).

The own clock-tree check on the routed layout, at SS, counts the macro pins through their gates:

.. code-block:: text

   mode   clock      sinks   min_ps  mean_ps   max_ps  skew_ps  target
   func   clk_core    2590    271.0    329.1    335.7     64.7  max <= 350, mean >= 310, skew <= 80
   func   clk_half    2137    343.8    396.3    401.0     57.1  max <= 420, mean >= 380, skew <= 80
   func   clk_qtr     2743    338.8    388.3    397.5     58.7  max <= 420, mean >= 380, skew <= 80
   shift  clk_half    2137    285.7    338.1    342.8     57.1  max 342.2 to 345.2
   shift  clk_qtr     2743    284.3    333.8    343.0     58.7  max 339.4 to 344.4
   FF     skew 33.2, 32.7 and 31.3 ps in both modes

In shift the three trees on ``clk_core`` spread over 72.0 ps at SS (271.0 to 343.0 ps). The shift
window stage took two ``clk_half`` leaves to LVT (342.8 ps) and three clock cells in all.

Global route and the sample buffer's channel
--------------------------------------------

The global router holds the demand on every gcell edge against two limits. The adjusted capacity
is the routing tracks left after the straps and the macro obstructions, less the platform's layer
adjustment of 25% on M2 to M7. The tracks themselves are the hard limit, and an edge is short of
tracks only where its demand passes them. In the sample buffer's channel a gcell (0.57 um) has 37
vertical tracks (M3 16, M5 12, M7 9) and an adjusted capacity of 27, less under an M5 or M7
strap. Over the west column's pin edge M6 is the only horizontal layer open, with 9 tracks and an
adjusted capacity of 6.

r48 left the global route with 105 edges over the adjusted capacity and none short of tracks
(r46: 57 and none). Every one of them lies in the sample buffer's block. Five seeds of the global
router on r48's tree stage give 100 to 119 edges, against 53 to 74 on r46's, so the rise does not
come from the seed.

.. code-block:: text

   Overflow of the first routes: 68472 tracks on 5922 gcell edges, 3802 edges short of tracks.
   105 gcell edges exceed the adjusted capacity by 105 tracks; all have free tracks.
   Tightest area (37.6, 69.5) (39.9, 71.8) um: 110% of what detailed routing can fill; 0.8% of the die is above 100%.
   layer   usage r48   usage r46
   M2        19.51%      19.10%
   M3        32.85%      32.47%
   M4        34.41%      34.06%
   M5        25.90%      24.78%
   M6        33.56%      33.16%
   M7        26.78%      26.44%
   total     29.21%      28.69%

.. list-table:: Edges over the adjusted capacity at the end of the global route
   :header-rows: 1

   * - place
     - r46
     - r48
     - r48 by layer
   * - west column's pin edge
     - 28
     - 52
     - M6 52
   * - west edge at the gap between the macro rows (y = 86.1 um)
     - 0
     - 2
     - M4 1, M6 1
   * - east column's pin edge (y = 87.2 to 92.3 um)
     - 0
     - 3
     - M6 3
   * - channel, lower band (y = 69 to 73 um)
     - 6
     - 11
     - M3 5, M5 3, M7 3
   * - channel, upper band (y = 81 to 88 um)
     - 23
     - 37
     - M3 12, M5 9, M7 16
   * - all
     - 57 (M3 17, M5 5, M6 28, M7 7)
     - 105
     - M3 17, M4 1, M5 12, M6 56, M7 19

.. image:: r48_congestion.png
   :alt: Congestion map of r48: the global route's cells over their adjusted capacity at the west column's pin edge and in the channel between the sample buffer's columns

The map is drawn by ``make lowpower-congestion-map`` from the tree stage and the global router's
congestion report.

The cause is the one found in r46. Half A sits over half B in each column, so bit k's write net
joins ``wd_in[k]`` of the lower and the upper macro, and its replay read joins both macros'
``rd_out[k]`` through the half select. These 1,024 joins run 47.5 um along the channel and fill
it to its adjusted capacity. The joins that do not fit run over the macros on M5 and M7 and step
onto M6 at the macro's pin edge, where the 512 sample inputs already cross. The clock gates change
no data net of the sample buffer. In the overflowing gcells they add two nets, the clock input of
``u_sbuf_b1``'s gate and the enable of the B half.

.. code-block:: text

   vertical nets across the channel        row y = 70.1 um     row y = 84.9 um
                                             r46     r48         r46     r48
   read joins (rd_out)                       440     450         442     444
   write joins (wd_in)                       339     326         332     318
   sample input paths (pin to register)        7      14          40      46
   other                                      52      61          36      51
   all                                       838     851         850     859

What r48 changes is the local logic around the joins. Its placement puts 32 cells of the capture
unit's control and 26 of the schedule queue into the channel, where r46 had 3 and none, and 386
input buffers against 358. Each row of the bands carries about as many nets as in r46, but 10 to 16
fewer of them are write joins, and local nets take their place. The write joins that leave the
channel run over the macros and step onto M6 at the west column's pin edge, where the overflow
rises from 28 to 52 edges. The channel's rows keep less room than in r46 (0 to 11 adjusted tracks
to spare across each row of the upper band, against 3 to 17), and the channel's overflow rises from
29 to 48 edges. The new places are edges that r46 filled to their capacity or to one track short of
it. They are the gap between the macro rows at the west edge, where the sample pins beside
``clk_core`` pass on M4 and M6, and three M6 edges at the east column's pin edge beside
``u_sbuf_a1``'s read outputs.

Nets are counted once for each overflowing gcell, from the global router's congestion report.
Capture bus covers the sample inputs, the capture registers' data pins and the write joins, and
scan enables count as other. Correlator taps are write joins that also load ``u_correlator``, and
replay reads are ``rd_out`` nets. Clock includes the gates' clock, enable and gated clock nets. A
net through a hold cell counts as a hold cell.

.. list-table:: Nets through the overflowing gcells
   :header-rows: 1

   * - gcells (um), edge
     - adjusted / global
     - capture bus
     - correlator taps
     - replay reads
     - replay logic
     - clock
     - hold cells
     - other
   * - r48, 37.05, 70.11, vertical
     - 27 / 29
     - 18
     - 0
     - 10
     - 1
     - 0
     - 0
     - 0
   * - r48, 54.15, 86.07, vertical
     - 21 / 23
     - 15
     - 0
     - 8
     - 0
     - 0
     - 0
     - 0
   * - r48, 34.77, 86.07, horizontal
     - 16 / 18
     - 16
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
   * - r48, channel, lower band (9 gcells)
     -
     - 85 (42%)
     - 10 (5%)
     - 90 (44%)
     - 8 (4%)
     - 2 (1%)
     - 2 (1%)
     - 6 (3%)
   * - r48, channel, upper band (36 gcells)
     -
     - 383 (41%)
     - 18 (2%)
     - 479 (52%)
     - 3 (0%)
     - 12 (1%)
     - 18 (2%)
     - 14 (2%)
   * - r48, west column's pin edge, M6 (52 gcells)
     -
     - 309 (91%)
     - 0
     - 29 (9%)
     - 1 (0%)
     - 0
     - 0
     - 1 (0%)
   * - r48, east column's pin edge and row gap (4 gcells)
     -
     - 22 (61%)
     - 0
     - 9 (25%)
     - 1 (3%)
     - 0
     - 0
     - 4 (11%)
   * - r46, channel, lower band (6 gcells)
     -
     - 45 (28%)
     - 13 (8%)
     - 87 (53%)
     - 12 (7%)
     - 4 (2%)
     - 0
     - 2 (1%)
   * - r46, channel, upper band (20 gcells)
     -
     - 171 (35%)
     - 29 (6%)
     - 256 (52%)
     - 0
     - 3 (1%)
     - 29 (6%)
     - 2 (0%)
   * - r46, west column's pin edge, M6 (28 gcells)
     -
     - 114 (62%)
     - 1 (1%)
     - 23 (12%)
     - 0
     - 0
     - 45 (24%)
     - 1 (1%)

In the tightest gcell, at (37.05, 70.11), 17 of the 18 capture bus nets are write joins between
``u_sbuf_b0`` and ``u_sbuf_a0`` (``net4630`` from ``rebuffer4630`` to ``wd_in[53]`` of both, for
example), and the 10 replay reads are ``rd_out`` nets of the same two macros.

The detailed router ran 6,828, 1,708, 553, 162, 69 and then 0 violations in its first six
iterations (r46: 6,355, 1,557, 525, 149, 60 and 0). It then ran iterations 5 to 8 once more, found
one M3 spacing violation in the first of them and cleared it, and left an empty DRC report. The
repair after routing rerouted 3 and then 24 nets, and each of those routes also ended at 0.

The routed wires of r48's final DEF were counted across the same 101 gcells. The detailed router
laid more wires than the adjusted capacity across 52 of them, and never more than the free tracks.
Over ``u_sbuf_b0``'s write pins (y = 58.1 to 64.4 um) it used every free M6 track on seven edges (9
of 9, or 8 of 8), where r46 used at most 8 of 9. In the channel it filled the last free track of
one layer on seven edges (r46: five), and the fullest edge holds 28 wires on 33 free tracks (r46:
36 on 37).

.. list-table:: Detailed wires against the free tracks on the overflowing edges
   :header-rows: 1

   * - edges
     - adjusted
     - global
     - free tracks
     - detailed
     - detailed over adjusted
     - fullest edge
   * - r48, west column's pin edge, M6 (52)
     - 288
     - 340
     - 435
     - 316
     - 26
     - 9 of 9
   * - r48, row gap, M2, M4 and M6 (1)
     - 16
     - 18
     - 24
     - 17
     - 1
     - 17 of 24
   * - r48, east column's pin edge, M6 (3)
     - 15
     - 18
     - 24
     - 17
     - 1
     - 5 of 6
   * - r48, channel, M3, M5 and M7 (45)
     - 1,092
     - 1,138
     - 1,525
     - 1,102
     - 24
     - 28 of 33
   * - r46, west column's pin edge, M6 (28)
     - 156
     - 184
     - 237
     - 167
     - 13
     - 8 of 9
   * - r46, channel, M3, M5 and M7 (26)
     - 630
     - 657
     - 892
     - 638
     - 14
     - 36 of 37

On r48's tree stage the global router's routability check reads as follows (r46: 108%):

.. code-block:: text

   The design will route. The tightest area, (37.6, 69.5) (39.9, 71.8) um, asks for 110% of what
   detailed routing fills with ease; 1% of the die asks for over 100%, and what passes 115% adds up
   to 0 tracks.

By the router's own figures the demand therefore stays within the free tracks. On these edges the
25% reserve holds straight pin-to-pin runs with no cell pin beneath them, and detailed routing
ended clean, as it did from r36 to r46. The overflow itself stays: no placement or global-route
setting tried on r46 removed it while half A sits over half B.

The fix that removes the cause swaps the sample buffer's macros so that each half has a column of
its own (``u_sbuf_a0`` under ``u_sbuf_a1`` in the west column, ``u_sbuf_b0`` under ``u_sbuf_b1`` in
the east), and bit k's two macros face each other across the channel in the same rows. On r46's
netlist it brought the overflow from 57 edges to 2. The long joins then no longer give the write
paths into the macros their delay, and the capture registers sit beside their input pins, so the
tree step needed 1,077 hold cells against 696, over the target of 900 (specification, Compact
derivative, Targets). The swap keeps the macro sites but changes which half sits in which column
(specification, Macro sites and the channel) and the macro roles of the floorplan check, and it
needs a hold plan for the sample path. The low-power derivative is a drop-in for the compact
derivative and keeps its floorplan and macro places. The swap is therefore left to a later release
of the compact and low-power derivatives, which reviews the floorplan and derives the sample path's
hold budget again.

Not checked: the swap was not tried on the low-power netlist, so its overflow and hold cells there
are unmeasured (r48's tree step placed 501 hold cells). The seeds and the routability check ran
on r48's tree stage up to the global route only. The detailed counts are nets that cross each
edge's line within its gcell, once per layer.

Sign-off
--------

``signoff run signoff/ppe_lowpower.toml``: every check passed but the record, which had no row for
the derivative yet (29 passed; antenna, rebuilt, levels and faults not applicable), the frozen
check against r46's routed DEF with ports, pins, outline and M8, V8 and M9 kept. A run with
``--record`` on the same layout in a clean checkout of commit f32a52b gave SIGNOFF PASS; its rows
were not committed, because r50 replaces r48.

.. code-block:: text

   setup/func/SS    +38.5 ps  u_correlator/sync_copy[28] to u_correlator/lane_counts[460]
   hold/func/SS      +9.0 ps  smp_data[175] to u_capture/bus_data[175]
   hold/func/FF      +5.0 ps  u_apb/u_config/pre_data_high[1] to u_preamble_store/u_pre_1/u_macro/wd_in[33]
   setup/shift/SS  +609.3 ps
   hold/shift/SS     +3.1 ps  smp_data[175] to u_capture/bus_data[175]
   hold/shift/FF     +4.2 ps  smp_data[219] to u_capture/bus_data[219]
   ir drop/VDD   0.565% (at most 2.5), 3.96 mV at u_preamble_store/u_pre_1/u_macro (127.7, 99.36)
   ir drop/VSS   1.376% (at most 2.5), 9.63 mV at u_seed_table/u_seed/u_macro (127.7, 159.456)
   clocks slew/func/TT   41.8 ps (at most 60)
   goals  latency 4,604 (at most 4,648), throughput 215.1 (at least 215.0), die 23,888 um2, power 51.073 mW (at most 54)

.. code-block:: text

   figure                    r46         r48
   power at TT (mW)          65.95       51.07
   setup at SS, func (ps)    +31.4       +38.5
   zero-slack period (ps)    909.8       902.7
   hold at FF, func (ps)     +6.8        +5.0
   hold at FF, shift (ps)    +5.1        +4.2
   hold cells                712         516
   capture stage at FF       1.48        1.63 (missed)
   cells (routed)            58,536      58,366
   cell area (um2)           8,741.1     8,725.9
   wire length (um)          415,834     422,370
   GR usage                  28.69%      29.21%
   IR VDD / VSS              0.79/1.77%  0.57/1.38%
   SLVT share                0           0 (LVT 20.7%)

Own checks
----------

``make lowpower-checks`` on r48: every own check passes. Vt share (no SLVT), divider alignment on
the RTL and the final netlist, the four-state reset run (no unknown clock at any macro pin after
reset, ``ce`` and ``we`` known on every macro edge, a minimum core reset swept across a
sample-buffer read), minimum resets from random starts, a record through a core reset, scan shift
through 16 chains, the clock-tree check above, the crossing report (the worst ``clk_half`` to
``clk_core`` setup end is ``u_sbuf_b0``'s gate enable) pass. The hold budget check fails:

.. code-block:: text

     hold cells                                              516        900
     capture stage at FF against the functional need        1.63       1.50
     func FF: 391 hold cells with 6539.3 ps on 1570 capture-stage paths, 379 of them in need of 4005.9 ps
     shift FF: 391 hold cells with 6539.3 ps on 1570 capture-stage paths, 380 of them in need of 4343.4 ps
   FAIL: the capture stage's hold delay at FF is 1.632 times its functional need at FF, over the budget of 1.5

The capture inputs of r48 need about 10.6 ps each against 21 ps in r46, and the repair padded 240
of them with BUFx2_R, about 21 to 26 ps at FF, which the trimming cannot step down, since its
steps are the delay cells alone. The spare report passes (68 clusters, every register within
15 um, spares 2.30% of the cells and 1.69% of their area). ``make lowpower-ports`` compares every output port on every
``clk_core`` edge of the 12 bench runs on the grade's copy and this copy: all equal.

Not checked in this run: the counter proof, since no patch of the series touches the capture unit
or the schedule queue. The gate enables' hold at the gate pin is timed by the sign-off's slack
check with every other end and not reported apart.
