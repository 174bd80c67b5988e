r49 and r50: the low-power derivative's hold budget
====================================================

Run r48 (the record *r48: the low-power derivative, macro clocks gated to their access edges*)
passed the derivative's whole sign-off and every own check but the hold budget: the capture
stage's hold delay came to 1.63 times its functional need at FF, against the bound of 1.5, with
516 hold cells. The capture inputs of r48 need about 10.6 ps each where r46's needed 21 ps, so
whole hold cells of 20 ps and more leave a larger share over the need. Two more runs took it up
from the same netlist and placement settings. r49 kept BUFx2 out of the repairs and missed by
more. r50 has the tree step pad to the margins of the repair after routing, and meets the budget
with every other target. r50 is the derivative's layout of release 1.6.

.. image:: r50_final.png
   :alt: Routed layout of r50 by unit, the compact derivative's floorplan with a clock gate at each macro's clock pin

The three trials
----------------

.. code-block:: text

   run   change against r48                                   hold cells   capture delay / need at FF   ratio   setup SS   power
   r48   (the first layout)                                         516      6,539 / 4,006 ps             1.63    +38.5 ps   51.07 mW
   r49   BUFx2 out of placement, the tree step and repairs          702     13,371 / 7,091 ps             1.89    +25.9 ps   51.02 mW
   r50   tree step's hold margins 6.0 and 7.0 ps (were 8.5, 9.5)    473      5,833 / 3,964 ps             1.47    +36.2 ps   51.07 mW

r49. In r48 the hold repair after the tree put BUFx2_R on 240 of the capture stage's 391 hold
cells. At FF it delays 21 to 26 ps, and the trimming steps only delay cells to faster ones, so each
such path kept about twice its need. r49 kept BUFx2 out of placement, the tree step and every
repair, so that the repair would take delay cells, which the trimming can step down. The repair
took HB2 to HB4 cells instead (515 on the capture stage, 26 ps each on average), the placement
moved, and the capture inputs' need rose to 7,091 ps, so the ratio rose to 1.89. r49 passed the
whole sign-off (setup +25.9 ps at SS, hold +3.1 ps in shift at SS) and was not taken further.

r50. The tree step's hold margins (8.5 ps in function, 9.5 ps in shift) are the repair's margins
after routing (6 and 7 ps) plus what the placement estimates overrate hold by at one end in twenty
(specification, Hold margins). Every capture input padded at the tree step therefore ends 2 to 3 ps
over the repair's margin, and the sign-off reads hold up to 5 ps higher still on most of them, so
each path carries several ps over the budget's need (counted to 5 ps of slack). r50 sets the tree
step's margins to the repair's own (``HOLD_SLACK_MARGIN = 6.0``, ``SHIFT_HOLD_SLACK_MARGIN = 7.0``
in the derivative's settings) and leaves the ends that its extraction then finds short to the
repair after routing, which added 35 hold cells. BUFx2 stays allowed, as in r48. The placement is
r48's up to the tree step.

.. code-block:: text

   tree step      r48: 622 hold cells, 292 trimmed; shift 37      r50: 428, 191 trimmed; shift 10
   after routing  r48: 0 added                                   r50: 35 added (hold*)
   hold budget    r50: 473 hold cells (900); capture stage at FF 1.47 against the functional need (1.50), 1.65 against the shift need
     func FF: 370 hold cells with 5832.7 ps on 1570 capture-stage paths, 350 of them in need of 3964.2 ps
     shift FF: 370 hold cells with 5832.7 ps on 1570 capture-stage paths, 348 of them in need of 3526.3 ps
   PASS: hold budget, 473 hold cells and the capture stage at 1.47 times its functional need at FF

The ratio lies 0.03 under its bound. The need of the capture inputs moves with each placement and
tree (4,006, 7,091 and 3,964 ps in these three runs), so a later layout can cross it again.

Sign-off of r50
---------------

``signoff run signoff/ppe_lowpower.toml --record`` on r50: SIGNOFF PASS, 29 checks passed
(antenna, rebuilt, levels and faults not applicable, the record written), the frozen check
against r46's routed DEF included. Its rows are the derivative's in ``runs/signoff.csv``.

.. code-block:: text

   setup/func/SS    +36.2 ps  u_correlator/sync_copy[16] to u_correlator/lane_counts[460]
   hold/func/SS     +12.3 ps  smp_data[368] to u_capture/bus_data[368]
   hold/func/FF      +3.5 ps  u_apb/u_config/pre_data_high[13] to u_preamble_store/u_pre_1/u_macro/wd_in[45]
   setup/shift/SS  +608.5 ps
   hold/shift/SS     +4.3 ps  smp_data[368] to u_capture/bus_data[368]
   hold/shift/FF     +4.6 ps  u_apb/u_config/pre_data_high[13] to u_preamble_store/u_pre_1/u_macro/wd_in[45]
   ir drop/VDD   0.565% (at most 2.5), 3.96 mV at u_preamble_store/u_pre_1/u_macro (127.7, 99.36)
   ir drop/VSS   1.376% (at most 2.5), 9.63 mV at u_seed_table/u_seed/u_macro (127.7, 159.456)
   power   51.07 mW on the run test=workload, mode func, corner TT (internal 6.21, switching 2.95,
           leakage 0.92, clock 2.06, sequential 4.87, combinational 2.04, macro 42.11 mW)
   goals   latency 4,604 (at most 4,648), throughput 215.1 (at least 215.0), die 23,888 um2, power 51.074 mW (at most 54)
   cells   58,323 standard cells (fill, taps and decap left out), cell area 8,722.1 um2, wire 422,540 um

The zero-slack period of ``clk_core`` to ``clk_core`` is 905.0 ps (r46: 909.8 ps). The worst
``clk_half`` to ``clk_core`` setup end is a sample-buffer gate's enable, as in r48.

.. code-block:: text

   figure                    r46 (compact)   r48          r50
   power at TT (mW)          65.95           51.07        51.07 mW
   setup at SS, func (ps)    +31.4           +38.5        +36.2
   hold at SS / FF, func     +25.0 / +6.8    +9.0 / +5.0  +12.3 / +3.5
   hold at SS / FF, shift    +14.7 / +5.1    +3.1 / +4.2  +4.3 / +4.6
   hold cells                712             516          473
   capture stage at FF       1.48            1.63         1.47
   GR edges over capacity    57              105          105
   IR VDD / VSS              0.79 / 1.77%    0.57 / 1.38% 0.57 / 1.38%

.. image:: r50_congestion.png
   :alt: Congestion map of r50: the global route's cells over their adjusted capacity at the sample buffer's pin edges and channel

.. code-block:: text

   layer   usage r50   usage r48   usage r46
   M2        19.44%      19.51%      19.10%
   M3        32.84%      32.85%      32.47%
   M4        34.42%      34.41%      34.06%
   M5        25.85%      25.90%      24.78%
   M6        33.58%      33.56%      33.16%
   M7        26.94%      26.78%      26.44%
   total     29.21%      29.21%      28.69%

r50's global route ends with 105 edges over the adjusted capacity and none short of tracks, the
same count as r48 (the placement is the same), and its detailed routing ran 6,786, 1,657, 584,
180, 70 and then 0 violations, with an empty DRC report. r48's record gives the channel's cause,
the nets by unit and the router's own figures.

Own checks of r50
-----------------

``make lowpower-checks`` on r50, with its own checks three at a time (9.5 minutes): every own
check and the spare report pass.

.. code-block:: text

   mode   corner tree       sinks      min     mean      max    skew  limits
   func   ss  clk_core    2590    267.9    326.8    333.2    65.3  skew <= 80, max <= 350, mean >= 310
   func   ss  clk_half    2137    343.9    396.5    404.2    60.3  skew <= 80, max <= 420, mean >= 380
   func   ss  clk_qtr     2743    338.7    388.8    400.4    61.7  skew <= 80, max <= 420, mean >= 380
   func   ff  clk_core / clk_half / clk_qtr skew 33.9 / 32.7 / 31.8
   shift  ss  clk_half    2137    284.0    336.7    344.4    60.3  max 342.2 to 345.2
   shift  ss  clk_qtr     2743    279.6    329.6    341.3    61.7  max 339.4 to 344.4
   shift  ss  all_core    7470    267.9    330.7    344.4    76.5  skew <= 80, max <= 350
   PASS: SLVT share 0.0% within 28% (LVT 20.7% of 58,323 cells)
   PASS: no unknown control output or macro pin after reset (RTL and netlist)
   PASS: divider alignment in all three runs, and on the netlist
   PASS: minimum resets from random starts; record through a core reset
   PASS: scan shift through 16 chains, every capture register took SI
   PASS: crossings; clock_tree
   PASS: hold budget, 473 hold cells and the capture stage at 1.47 times its functional need at FF
   PASS: every register within 15.0 um of a cluster and with spares for 2 patches within 30.0 um, spares 2.27% of the cells and 1.68% of their area

``clk_core``'s whole domain in shift spreads over 76.5 ps at SS against the bound of 80 ps (r46:
57.9 ps), because the sample-buffer macros, clocked through their gates about 60 ps ahead of
the registers, are its earliest sinks at 267.9 ps. The shift window stage swapped no clock cell:
the bypass taps landed both divided trees inside their windows (344.4 and 341.3 ps).
``make lowpower-ports`` on r50's copy: every output port equal on every ``clk_core`` edge of the
12 bench runs.

The bypass taps aimed with the compact derivative's leads (``clk_half`` -4.1 ps, ``clk_qtr``
-8.6 ps). On r50 the tree step's estimate read the latest registers in shift at 342.3 and 338.7
ps, and the sign-off's extraction at 344.4 and 341.3 ps, so this layout's own leads are -2.1 and
-2.6 ps. Both trees landed in their windows, 0.8 ps under the top of ``clk_half``'s, and the
derivative's settings do not yet take the measured leads, since that moves the taps and the DEF.

Not checked in these runs: r49's own checks other than the hold budget, and r49's and r50's
overflow beyond the counts given.
