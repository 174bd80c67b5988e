r52 to r64: the five layouts with the one-word schedule queue and the resume at STATUS.PC
=========================================================================================

The schedule queue now holds one word and the sequencer's PC moves to the word that FLOW picks
when a program halts at the end of a word (specification, Schedule words and Execution). Both
changes are in the base's RTL, so every layout was built again: the base and ECO 1 on it, the
grade, and both derivatives. Each first layout passed every check of the sign-off that reads a
layout, but four of them missed a target of the project's own checks. The fixes are settings of
the tree step and of the spare clusters, each written for the layout that needed it, so that the
other layouts build as before.

.. image:: r54_final.png
   :alt: Routed layout of r54 by unit, the base with its spare clusters

The runs
--------

.. code-block:: text

   run  layout     change                                         own-check target missed
   r52  base       the repaired RTL                               clk_qtr mean insertion 378.3 ps (at least 380)
   r53  base       tree step lifts the means 10 ps over the floor clk_half latest register in shift 346.1 ps (window 342.2 to 345.2)
   r54  base       bypass taps aim at the windows' early side     none in the own checks that ran
   r55  ECO 1      the spare-cell patch regenerated on r54         clk_half's latest register in shift 345.4 ps (window top 345.2)
   r56  grade      the repaired RTL                               hold budget 1.52 (at most 1.5); a register 15.02 um from a cluster
   r57  grade      tree step pads hold to the repair's margins    hold budget 1.52 (889 hold cells); spare report as r56
   r58  grade      spare clusters 14.3 um and 28.5 um             not finished: the shift window stage timed out
   r59  compact    the repaired RTL, the grade's netlist          hold budget 2.19 (at most 1.5)
   r60  low-power  the repaired RTL                               clk_core's latest register 350.2 ps (at most 350)
   r61  compact    tree step pads hold to the repair's margins    none in the own checks that ran; hold budget not measured
   r62  low-power  tree step keeps 10 ps under the cap            not signed off: clk_core's tree unchanged (below)
   r63  low-power  clk_core's latest branches sped up             not signed off: clk_core's mean 290.6 ps at the tree step
   r64  low-power  clk_core padded again after the speed-up       hold budget 4.89 (706 hold cells)

r52. The tree step had lifted ``clk_qtr``'s mean insertion to 386.2 ps on its own estimate, 6 ps
over the floor, and the sign-off's extraction read it 7.9 ps earlier (``clk_half`` 4.5 ps). The
margin over the floor is now a setting, ``TREE_MEAN_MARGIN``, 10 ps on the base. In r53 the tree
step lifted 100 ``clk_half`` and 47 ``clk_qtr`` leaves, and the sign-off read the means at 390.4
and 389.6 ps.

r53. ``clk_half``'s bypass tap aimed with the base's lead of 8.6 ps, and the sign-off read its
latest register in shift 6.7 ps under the tree step's estimate (8.0 ps in r52), 0.9 ps over the
window. The shift window stage after routing can delay a tree into its window but not advance it,
so the base now aims ``clk_half`` with a lead of 5 ps. In r54 the tap lands at 341.6 ps after
routing and the stage delays it to 344.8 ps (``clk_qtr`` 339.9 ps).

r55. Synthesis renumbered every net of the changed base, so ECO 1's change file names the new
ones: each loss counter's step, its carry into the upper bits where the detect would otherwise
lie on the whole carry chain, and the identity bits. The patch takes 41 spare gates and one tie
cell, moves 25 pins, and routes 154 of its 155 nets anew with every other net held; the cells,
pins and supply wiring are those of r54.

r56 and r57. The grade's capture stage took 1.52 times its functional need at FF with 873 hold
cells. The grade now pads hold at the tree step to the repair's own margins after routing, as the
low-power derivative does since release 1.6. r57 kept r56's placement, so the spare report missed
as before: one register 15.02 um from its nearest cluster and one without spares for two patches
within 30 um. r58, in a work folder of its own, aimed the clusters at 14.3 um and 28.5 um, and its
placement passed the spare report with 2.69% of the cells and 1.99% of the cell area in spares
(14.0 um and 28.0 um had given 2.02% of the area, over the 2% bound). Its shift window stage ran
into its 30-minute time-out while two sign-offs shared the machine, and r58 was not taken
further, so the grade of this release is r57, and the settings of r58 are not committed.

r59 and r61. The compact derivative's capture inputs needed 5,917 ps at FF, where r46's needed
10,880 ps, while the tree step padded them to about the same delay, so the stage came to 2.19 times
its need (796 hold cells). r61 pads to the repair's margins, as r57 does for the grade.

r60 to r64. The sign-off read ``clk_core``'s latest register 8.9 ps later than the tree step's
estimate, 0.2 ps over the cap. The margin under the cap is now a setting, ``TREE_CAP_MARGIN``,
10 ps on the low-power derivative and 8 ps elsewhere. In r62 the tree step found ``clk_core`` at
341.3 ps against its cap of 340 ps, but only the divided trees' latest branches were sped up, so the
tree came out as in r60 and was not signed off. r63 speeds ``clk_core``'s latest branches too: it
took 34 repeaters to LVT, trunk cells among them, which moved every sink earlier (latest 307.9 ps,
mean 290.6 ps against the floor of 310). r64 pads the tree's root again after the speed-up, which
put it at 286.7 to 329.4 ps with a mean of 312.1 ps at the tree step. The other layouts' ``clk_core``
trees lie under their caps, so neither step acts on them.

Sign-off of the five layouts
----------------------------

``signoff run`` with ``--record`` on each layout; the figures are those of ``runs/signoff.csv``.

.. code-block:: text

   r54 base       SIGNOFF FAIL; setup +29.7 ps SS func, hold +3.6 / +2.5 ps FF func / shift
                  power 65.28 mW on the workload at TT (macros 56.90), IR VDD 1.2534 % (at most 2.5), VSS 1.1721 % (at most 2.5)
   r55 ECO 1      SIGNOFF FAIL; setup +29.7 ps SS func, hold +3.4 / +0.8 ps FF func / shift
                  power 65.28 mW on the workload at TT (macros 56.90), IR VDD 1.2534 % (at most 2.5), VSS 1.1721 % (at most 2.5)
   r57 grade      SIGNOFF PASS; setup +29.4 ps SS func, hold +5.4 / +6.3 ps FF func / shift
                  power 69.76 mW on the workload at TT (macros 60.41), IR VDD 1.334 % (at most 2.5), VSS 1.2474 % (at most 2.5)
   r61 compact    SIGNOFF PASS; setup +27.3 ps SS func, hold +5.4 / +3.8 ps FF func / shift
                  power 65.86 mW on the workload at TT (macros 56.90), IR VDD 1.0373 % (at most 2.5), VSS 1.7367 % (at most 2.5)
   r64 low-power  SIGNOFF PASS; setup +46.2 ps SS func, hold +5.1 / +3.6 ps FF func / shift
                  power 50.88 mW on the workload at TT (macros 42.11), IR VDD 0.557 % (at most 2.5), VSS 1.4309 % (at most 2.5)

The base's verdict is FAIL because its gate-level check failed the locked runs under item names
that ``tb/pending`` listed only after that run; its bench, coverage and mutant checks are open. ECO
1's first run left 71 registers undecided in its equivalence check and failed the goal of rerouted
nets (below). The own checks that ran on each layout, and those that did not, are in the README's
Status.

.. image:: r64_final.png
   :alt: Routed layout of r64 by unit, the low-power derivative with its gated macro clocks

The machine ran two or three sign-offs side by side for most of these runs, and several checks with
wall-clock limits ran out of time under that load: the shift window stage of r58 (30 minutes), the
netlist divider and scan shift checks of the base, the hold budget's timing of the capture stage
on the grade and the compact derivative, and ECO 1's equivalence check, which left 71 registers'
next states undecided after 63 minutes. ECO 1's sign-off also failed its goal of rerouted nets,
which still held release 1.3's 146; the goal is now the patch's 155. A second ECO 1 sign-off was
stopped unfinished to leave the machine to the own checks, so ECO 1 of this release is not signed
off.

The tree step's own hold margins did not bring the grade under its budget: r57 kept 889 hold
cells and 1.52 times the capture stage's need (r56: 873 and 1.52). On r64 the capture inputs'
functional need fell to 2,264 ps (r50: 3,964 ps) while the stage kept 11,075 ps of hold delay, so
the ratio came to 4.89. Speeding ``clk_core``'s trunk and padding its root again moved the capture
registers' clocks against the sample bus's port budgets; the record *r65 to r67* traces the cause
to the repair after routing.
