r65 to r67: the repair's port reference on extracted wires, the grade's spares, ECO 1's patch spacing
======================================================================================================

Three own-check misses of the layouts of *r52 to r64* had a cause that this record traces: the
low-power derivative's hold budget (4.89 times its functional need in r64), the grade's spare reach
(r57) and ECO 1's ``clk_half`` shift window (r55, 0.2 ps over). Each fix is a setting of the layout
that needed it, and each layout was taken again from the stage that the fix changes: the repair
after routing for the low-power and compact derivatives, the whole layout for the grade, and the
patch's route for ECO 1. The base is r54's DEF, signed off again. ECO 1's equivalence check, which
left 71 registers undecided on r55 and on r67 at first, proves every register once ECO 1's copy is
synthesized with the base's operator choices.

.. image:: r65_final.png
   :alt: Routed layout of r65 by unit, the low-power derivative after the repair on extracted wires

The runs
--------

.. code-block:: text

   run  layout     change                                                   from
   r65  low-power  repair after routing reads its constraints on extracted   r64's routed and filled layout
                   wires (PORT_REFERENCE_EXTRACTED = 1)
   --   compact    the same setting                                         r61's routed and filled layout;
                                                                            made r61's DEF again, byte for byte
   r66  grade      the same setting, spare clusters aimed at 14.3 / 28.5 um  the grade's netlist, whole layout
   r67  ECO 1      the patch's nets routed with twice the layers' spacing   r54 with the same patch

r65: the port reference
-----------------------

The port budgets count from the register whose clock arrives nearest the mean, and the sign-off's
helper chooses it from the arrivals that the session has when it reads the constraints. The repair
after routing loaded ``5_3_shift_windows.odb``, which has no parasitics, and read the constraints at
once. On r64's final layout, timed in such a session (both corners loaded) with the sign-off's own
parasitics read afterwards, the helper had chosen the clock pin of the sample buffer's macro
``u_sbuf_b0`` as the reference: its early arrival at FF is 150.2 ps, against 162.2 ps for the
sign-off's reference, and ``smp_data[1]`` into its capture register read 16.5 ps of hold slack there
against 28.5 ps in the sign-off. Chosen after the parasitics are read, the reference is
``u_correlator/lane_counts[729]``, 3.1 ps before the mean at FF (170.9 against 174.0 ps) and the
nearest register at both corners at once.

In r64 the repair after routing had found 943.7 ps of negative hold at its margin before it
started and added 317 hold cells, 281 of them on the capture stage, whose paths then ended 15 to
24 ps over the margin at the sign-off. With the constraints read after extraction it found 2.0 ps
(one end), added 126 hold cells and resized 27 (r64: 317 and 216).

.. code-block:: text

   low-power                        r64         r65
   hold cells                       706         515
   capture stage delay at FF        11,075 ps   5,804 ps
   functional need at FF            2,264 ps    2,435 ps
   shift need at FF                 4,148 ps    3,969 ps
   against the functional need      4.89        2.38   (budget 1.5)
   against the shift need           2.67        1.46
   sign-off hold at FF, func/shift  +5.1/+3.6   +5.1/+2.6 ps
   setup at SS, function            +46.2 ps    +46.2 ps

The stage still misses its budget, which counts against the functional need alone. The shift
constraints count the port budgets from the mean over all registers, which at FF lies 4.5 ps
before the functional reference on this layout (157.7 against 162.2 ps), so the shift need is 1.63
times the functional one, and every repair must meet it (specification, Hold margins). Against
the shift need the stage is at 1.46.

The compact derivative's repair with the same setting added the same 42 hold cells and wrote r61's
DEF again, byte for byte: on that layout the constraints read without wires had chosen a reference
that gave the same repair. Its sign-off was run again on that DEF.

r66: the grade
--------------

The grade was laid out again from its netlist with r58's spare aims (14.3 um to the nearest
cluster, 28.5 um for two patches) and the port reference on extracted wires. The spare report
passes at placement and on the routed layout (2.63% of the cells, 1.95% of their area). Its repair
after routing added 55 hold cells (r57: 179) and resized 116 (r57: 256). Global routing ended with
70 gcell edges over their adjusted capacity and none short; detailed routing ended clean. The
shift window stage brought ``clk_half``'s latest register in shift from 339.7 to 342.7 ps with two
swaps, and ``clk_qtr``'s from 349.5 to 344.1 ps with 18, 13 of them to SLVT.

.. image:: r66_final.png
   :alt: Routed layout of r66 by unit, the 1.125 GHz grade with its spare clusters

r67: ECO 1's patch route
------------------------

r55's own clock-tree check found every ``clk_core`` register 6.6 ps later at SS than on the base
(latest 347.5 against 340.9 ps) and ``clk_half``'s latest register in shift 0.6 ps later (345.4
against 344.8 ps; window 342.2 to 345.2). ECO 1 changes no cell, so the cause lay in the wires.
Comparing the sign-off's SPEF of r55 with the base's, the nets that gained capacitance were the
clock trees' top nets, each from a patch net routed beside it at minimum spacing:
``clknet_0_clk_core`` 1.4 to 2.8 fF, 1.72 fF of it from ``eco1_drop_overrun_ones0``, and
``clknet_1_0_0_clk_core`` 0.96 fF from ``eco1_drop_overrun_carry_n``. On the path to ``clk_half``'s
latest register in shift the delay grew 0.29 ps on ``clk_core``'s input net (0.16 fF from a patch
net) and 0.32 ps after ``clk_half_bypass_tap`` (0.17 fF). The route holds every other net as special
wiring, which the router keeps at minimum spacing only.

The patch's nets now get a rule of twice each layer's spacing on M2 to M7 for the route (the clock
trees' own rule has the same spacing). The route stays clean, 154 of 155 nets routed as before, and
the largest coupling to ``clknet_0_clk_core`` from a patch net fell to 0.64 fF in the sign-off's
extraction. On the flow's
extraction ``clk_half``'s latest register in shift is 0.18 ps later than on the base, against 0.84
ps in r55.

.. code-block:: text

   own clock-tree check at SS       base r54    ECO 1 r55   ECO 1 r67
   clk_core latest / mean           340.9/326.0 347.5/332.7 343.9/329.0 ps
   clk_half latest in shift         344.8       345.4 miss  344.9 ps (window 342.2 to 345.2)
   clk_qtr latest in shift          339.9       341.1       340.1 ps (window 339.4 to 344.4)

ECO 1's equivalence
-------------------

ECO 1's sign-off on r55's DEF was run again, with another sign-off and two layout runs beside it:
28 checks passed, and the equivalence check again left the same 71 of 7,177 registers' next states
undecided, after 36 minutes (63 in r55's first run under load); r67's first sign-off left the same
71 after 36 minutes. They are ``u_accum.stage_covariance[21]`` and 70 bits of the solver lanes'
``sum`` registers, all fed by multipliers. The check compares the routed netlist, which is the
base's synthesis with the patch, with ECO 1's own resynthesis, and the two syntheses map those
multipliers differently: most units differ in cell count (``u_correlator`` by 0.9%, ``u_accum`` by
0.5%, ``u_solver`` by 0.2%). The proof is not a matter of time: the same points stay undecided in
each run. eqcheck, given the base's synthesis stages as hints, proved nothing against ECO 1's RTL
either: 82 compare points stayed undecided in its 20-minute budget, and it ended INCONCLUSIVE
(exit 2).

The synthesis can build a run's operators as an earlier run built them, from the choices that the
earlier run wrote. The base's synthesis now writes them (its netlist came out byte for byte as
before), and ECO 1's copy is synthesized with them: all 266 operators were built as the base's,
and the equivalence check then proved every register of r67's DEF in 47 s. ECO 1's whole sign-off
on r67 was run again with that synthesis, and the own four-state reset check, the one own check
that reads the synthesis netlist, again on it.

Sign-off of the five layouts
----------------------------

``signoff run`` with ``--record`` on each layout; the figures are those of ``runs/signoff.csv``.
The base's DEF is r54's and the compact derivative's r61's, each signed off again.

.. code-block:: text

   r54 base       SIGNOFF OPEN (bench, coverage, mutants, gatesim: the locked bench, listed)
                  setup +29.7 ps SS func, hold +3.6 / +2.5 ps FF func / shift
                  power 65.28 mW on the workload at TT (macros 56.90), IR VDD 1.2534 %, VSS 1.1721 %
   r67 ECO 1      SIGNOFF PASS (with the synthesis built like the base's; OPEN before, equiv
                  leaving 71 registers undecided); setup +29.7 ps SS func, hold +3.3 / +2.5 ps FF func / shift
                  power 65.28 mW on the workload at TT (macros 56.90), IR VDD 1.2534 %, VSS 1.1721 %
   r66 grade      SIGNOFF PASS; setup +47.5 ps SS func at 888.88 ps, hold +4.0 / +6.2 ps FF func / shift
                  power 69.75 mW on the workload at TT (macros 60.41), IR VDD 1.3353 %, VSS 1.247 %
   r61 compact    SIGNOFF PASS; setup +27.3 ps SS func, hold +5.4 / +3.8 ps FF func / shift
                  power 65.86 mW on the workload at TT (macros 56.90), IR VDD 1.0373 %, VSS 1.7367 %
   r65 low-power  SIGNOFF PASS; setup +46.2 ps SS func, hold +5.1 / +2.6 ps FF func / shift
                  power 50.88 mW on the workload at TT (macros 42.11), IR VDD 0.557 %, VSS 1.4309 %

The grade's setup at SS rose from +29.4 ps (r57) to +47.5 ps with the new placement; nothing in
the settings aimed at it. ECO 1's shift hold at FF rose from +0.8 ps (r55) to +2.5 ps, the base's
figure, with the patch's wires further from their neighbours.

The own checks
--------------

Every own check ran on each of the five layouts, most of them while one sign-off ran beside them;
none ran into its time limit. The two reset checks of the copies (minimum resets from random starts,
a record through a core reset) first failed on the low-power derivative: they compiled the copy's
bench without its case folder and so read the locked cases of the project's root. They now take
the design description's bench defines, and pass on the four layouts of the copies. On the base
they read the locked cases with the locked bench and fail as its sign-off's bench does.

.. code-block:: text

   hold budget (at most 900 hold cells; capture stage at most 1.5 times its functional need at FF)
   layout          hold cells   delay      functional need   shift need   against functional / shift
   ECO 1 r67       684          12,917 ps  10,113 ps         10,435 ps    1.28 / 1.24    pass
   grade r66       791          11,663 ps  10,051 ps         8,321 ps     1.16 / 1.40    pass
   compact r61     784          11,677 ps  6,412 ps          7,652 ps     1.82 / 1.53    miss
   low-power r65   515          5,804 ps   2,435 ps          3,969 ps     2.38 / 1.46    miss
   base r54        684          12,917 ps  9,972 ps          10,432 ps    1.30 / 1.24    pass

On both derivatives the shift constraints need more hold delay on the capture stage than the
functional ones, and every repair must meet shift's need. On the low-power derivative that need is
1.63 times the functional one, so no padding that meets it comes within the budget. On the compact
derivative it is 1.19 times, and the stage carries 1.53 times the shift need: the tree step pads
the capture inputs on placement estimates, and most of its cells are the tree step's (the repair
after routing added 42 hold cells in all). The budget stays as it is and both misses are listed.

