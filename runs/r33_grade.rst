r33: the 1.125 GHz grade as built
=================================

Run r33 is the grade built by ``make grade1125-layout`` with the settings of commit 5471584: ECO 1's
copy with the grade's two correlator patches, synthesised at 888.88 ps, placed against the trees'
planned latencies, with the grade's shift estimate leads and the SLVT step of the shift window
stage. The patches were then changed in their assertions alone (commit 5d804d6), and the grade's
synthesis from the committed copy gives a netlist equal to r33's byte for byte. The filler list
that SLVT needs was added after the first routed stage stopped on it (``DPL-0050 No fillers found
for SLVTN``), and the run went on from detailed routing. Its whole sign-off passed and recorded the
grade's row of ``runs/signoff.csv``. Every own check and the spare report pass on its layout.

.. image:: r33_final.png
   :alt: Routed layout of run r33 with the cells colored by unit and the clock trees in black

Steps by setup relation
-----------------------

Worst setup slack in ps at SS in func, at 888.88 ps, by relation (span in ``clk_core`` periods).
Release 1.3's base is r29 moved to the grade's period, r32 is synthesis at the grade's period, and
r33 adds the correlator patches and placement against the planned latencies. The placed and
post-tree columns are the flow's estimates (``make grade1125-relations``), the last two the
sign-off's extraction, exact by the crossing report.

.. list-table::
   :header-rows: 1

   * - relation
     - span
     - r29 at 888.88
     - r32 sign-off
     - r33 placed
     - r33 after the tree
     - r33 sign-off
   * - clk_core to clk_core
     - 1
     - -23.0
     - +28.5 or more
     - +21.9
     - +1.8
     - +30.4
   * - clk_core to clk_half
     - 1
     - +490.4
     - +67.6 or more
     - +421.8
     - +328.1
     - +379.1
   * - clk_core to clk_qtr
     - 1
     - +193.3
     - +114.1 or more
     - +235.1
     - +167.3
     - +175.5
   * - clk_half to clk_core
     - 1
     - +173.1
     - +28.5 or more
     - +306.5
     - +233.5
     - +280.1
   * - clk_half to clk_half
     - 2
     - -32.2
     - +67.6
     - +145.7
     - +77.0
     - +147.0
   * - clk_half to clk_qtr
     - 2
     - +75.2
     - +114.1
     - +203.9
     - +155.2
     - +172.1
   * - clk_qtr to clk_core
     - 1
     - -20.6
     - +28.5
     - +213.5
     - +204.5
     - +209.2
   * - clk_qtr to clk_half
     - 2
     - +181.2
     - +67.6 or more
     - +282.2
     - +170.0
     - +216.2
   * - clk_qtr to clk_qtr
     - 4
     - +792.5
     - +114.1 or more
     - +947.4
     - +424.6
     - +458.9
   * - zero-slack period (ps)
     -
     - 911.9 (at 941.17)
     - 860.4
     - 867.0
     - 887.1
     - 858.5

r32's sign-off ran the timing checks alone, whose reports give each group's worst path only, so its
other relations are bounds. The two correlator groups are gone in r33: the sync word now reaches the
lane counts from a ``clk_core`` copy, and the metric's carry chain has a cycle of its own. The worst
relation at sign-off is the copy's fan-out into the lane counts:

.. code-block:: text

   clk_core  clk_core  1  +30.4  858.5  u_correlator/sync_copy[48] -> u_correlator/lane_counts[658]
   clk_half  clk_half  2 +147.0  815.4  u_jones/rotated_aligned[33] -> u_accum/stage_gradient[173]
   clk_half  clk_qtr   2 +172.1  802.8  u_accum/prefix_sum[0] -> u_solver/work[1][13]
   Zero slack at clk_core 858.5 ps, from clk_core to clk_core

The grade's zero-slack period is 858.5 ps, and the base's 911.9 ps (r29 and r30). The post-tree
column is the tree step's placement estimate after its repair, which the repair after routing
raises to its 20 ps target on the flow's extraction (20.8 ps in its report).

Placement against the planned latencies (design review G2)
-----------------------------------------------------------

The same ends timed at placement with the planned latencies and after the tree with propagated
clocks, matched end by end. In r32 the placement itself used ideal clocks, and the sync word
crossing still ran from the divided tree into the lane counts:

.. code-block:: text

   r32, clk_qtr to clk_core      placed+latency  after tree   change   end
                                  -42.7          +14.3        +57.0   u_correlator/lane_counts[123]
                                  -39.3          +14.2        +53.5   u_correlator/lane_counts[124]
                                  -36.8           +9.7        +46.5   u_correlator/lane_counts[262]
   r32, writes into the sample buffer
                                  +85.6         +117.9        +32.3   u_sbuf_b0/u_macro/ce_in
                                  +87.6          +98.6        +11.0   u_sbuf_b0/u_macro/addr_in[1]
                                 +103.9          +97.7         -6.2   u_sbuf_b0/u_macro/addr_in[0]
   r33, clk_qtr to clk_core (the record toggle into the output slot)
                                 +213.5         +238.8        +25.3   u_output/slot_data[204]
                                 +228.9         +238.2         +9.3   u_output/slot_data[268]
   r33, writes into the sample buffer
                                  +98.5          +77.8        -20.7   u_sbuf_b0/u_macro/ce_in
                                 +101.5          +77.1        -24.4   u_sbuf_b1/u_macro/ce_in
                                  +99.9         +102.8         +2.9   u_sbuf_a0/u_macro/addr_in[0]

With ideal clocks r32's sync word read +27.3 ps at placement, and with the latencies -42.7 ps, so a
rule that judged the cones at placement with ideal clocks would have missed it. After the tree the
tree step's repair had raised it to +0.3 ps at worst. In r33 the patches leave no divided-tree launch
into the lane counts, and the worst ``clk_qtr`` to ``clk_core`` end has over 200 ps at every stage.
The sample buffer's write enables read up to 24 ps worse after the tree than the planned 44 ps lead
gives, and keep over 75 ps.

Shift windows and threshold voltage
-----------------------------------

The tree step aimed the bypass taps with the grade's leads. ``clk_half``'s nearest tap landed 7.5 ps
above its target, the tree read 352.8 ps after routing, and the shift window stage brought it in with
one SLVT clock cell:

.. code-block:: text

   clk_half: bypass tap BUFx3_ASAP7_75t_L 0.0 um west, latest register 355.6 ps in shift (target 348.1)
   clk_half: latest sink 352.8 ps in shift at the slow corner, window 342.2 to 345.2
     u_pre_1_clock_buffer BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L
     u_pre_0_clock_buffer BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L
     clkbuf_5_0__f__05239_ BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
     latest sink 343.8 ps
   clk_qtr: latest sink 338.1 ps in shift at the slow corner, window 339.4 to 344.4; mean 331.9 ps, to stay above 333.5
     clk_qtr_delay9739 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R
     latest sink 345.5 ps
     clkbuf_0__05237_ BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
     latest sink 340.0 ps

The tree step's estimates ran ahead of the routed extraction by 2.8 ps on ``clk_half`` (355.6
against 352.8 ps) and 9.1 ps on ``clk_qtr`` (347.2 against 338.1 ps), where the grade's leads are
4.4 and 5.1 ps, so the leads vary by several ps from one layout to the next, and the SLVT step
closed what the taps missed.

The repair after routing took one full adder of the correlator (``u_correlator/_36804_``) to SLVT
by its own threshold-voltage step, on a path under its setup target. No other data cell is SLVT. The
three SLVT cells add about 0.08 uW of leakage at TT over their LVT twins (the kit's Liberty, averaged
over states).

.. code-block:: text

   Standard cells: 58917 (fill, taps and decap left out)
     SLVT        3    0.0%
     LVT     16441   27.9%
     RVT     42473   72.1%
   Share by unit: clock trees 536 cells, 2 SLVT; u_correlator 17098 cells, 8850 LVT, 1 SLVT;
   every other unit 0 SLVT
   PASS: SLVT share 0.0% within 28%

Sign-off and own checks
-----------------------

``signoff run signoff/ppe_grade1125.toml --record``: SIGNOFF PASS, 29 passed; not applicable:
antenna, rebuilt, levels, faults, record. The plain run before it failed only the record check,
since ``runs/signoff.csv`` had no row for the grade yet.

.. code-block:: text

   setup func SS +30.4 func TT +164.2 func FF +209.2 shift SS +521.6 shift TT +646.7 shift FF +712.9
   hold  func SS +14.1 func TT +11.4 func FF +3.3 shift SS +10.2 shift TT +7.5 shift FF +3.7
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (96.7% of all, 85.0% of control by the main bench)
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   figures: bench_latency_cycles=4603 bench_throughput_bursts_per_mcycle=215.1 power_mw=70.011
            period_ns=0.88888 max_delays_ns=0.88888

.. code-block:: text

   mode   corner tree       sinks      min     mean      max    skew  limits                                   result
   func   ss  clk_core    2589    278.2    330.4    344.7    66.5  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    359.6    384.5    401.0    41.5  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  clk_qtr     2743    343.7    382.3    388.3    44.7  skew <= 80, max <= 420, mean >= 380      ok
   shift  ss  clk_half    2139    302.3    327.2    343.8    41.5  skew <= 80, max 342.2 to 345.2           ok
   shift  ss  clk_qtr     2743    295.4    334.0    340.1    44.7  skew <= 80, max 339.4 to 344.4           ok
   shift  ss  all_core    7471    278.2    330.8    344.7    66.5  skew <= 80, max <= 350                   ok
   shift  ff  all_core    7471    149.7    177.1    191.8    42.1  skew <= 80                               ok
   PASS: clock_tree

The first run of the own checks stopped the clock-tree and crossing checks at their time-unit guard
(``FAIL: clk_core period reads 888.879944, not in ps``), which took any period under 900 ps for ns.
With the guard at 500 ps (commit 097ce30) both pass, as does every other own check (Vt share,
divider alignment on the RTL and the netlist, four-state reset, resets from random starts, a record
through a core reset, scan shift).

.. code-block:: text

   func_ss: 788 hold buffers, 8 of them on no timed path, 739 endpoints
     func FF      1570        0      536    567    16153.8    11693.0       1.38
   PASS: every register within 15.0 um of a cluster and with spares for 2 patches within 30.0 um, spares 2.60% of the cells and 1.92% of their area
   PASS: every register within 15.0 um of a cluster and with spares for 2 patches within 30.0 um, spares 2.55% of the cells and 1.89% of their area

The capture stage's hold delay is 1.38 times its need at FF in func (1.65 times with each path at its
governing scene, which is shift at SS for 172 of them).

.. list-table::
   :header-rows: 1

   * - figure
     - base (r29)
     - grade (r33)
   * - clk_core period
     - 941.17 ps
     - 888.88 ps
   * - zero-slack period
     - 911.9 ps (clk_core)
     - 858.5 ps (clk_core)
   * - setup at SS, func
     - +29.3 ps
     - +30.4 ps
   * - hold at SS / FF, func
     - +17.6 / +4.2 ps
     - +14.1 / +3.3 ps
   * - hold at SS / FF, shift
     - +13.9 / +3.5 ps
     - +10.2 / +3.7 ps
   * - hold cells
     - 689
     - 788
   * - capture stage against its need at FF
     - 1.27
     - 1.38
   * - cells, cell area
     - 58,579, 8,625.6 um2
     - 58,917, 8,756.2 um2
   * - synthesised cells
     - 51,200
     - 51,896
   * - threshold voltage
     - SLVT 0%, LVT 26.8%
     - SLVT 3 cells, LVT 27.9%
   * - power at TT on the workload, leakage
     - 65.5 mW, 0.92 mW
     - 70.0 mW, 0.93 mW
   * - static IR drop
     - 1.26%
     - 1.33%

The worst burst takes 4,603 cycles at 888.88 ps, one less than at 941.17 ps (r29 and r30). ECO 1's
copy without the grade's patches gives 4,603 cycles at 888.88 ps too, so the cycle comes from the
bench's clocks at the new period and not from the patches.

Power and IR drop are estimates, since the macros' share rests on their typical-only models: the
macros account for 60.4 of r33's 70.0 mW (56.9 of r29's 65.5 mW).
