Releases
========

Each release hands ``ppe`` to chip integration as one flat block in ASAP7 at 1.0625 GHz, from
release 1.4 also as a second speed grade at 1.125 GHz, from release 1.5 also as a compact
derivative in a smaller outline, and from release 1.6 also as a low-power derivative of it. The integration notes (:doc:`integration`)
tell you how to place, connect, time, test and power it, with the figures of the latest release.

Release 1.7
-----------

Release 1.7 mends two faults that gave wrong estimates at the east port for legal input, in every
layout: the base, ECO 1, the grade and both derivatives are built again from the repaired RTL,
with the pins, outline and power grid of their release 1.6 counterparts and the same register map
and ID.

* A program halted at the end of a word could not be resumed: the loop counter had already counted
  the pass while ``STATUS.PC`` kept the halting word, so after a halt at the default program's loop
  word no value of ``SEQ_PC`` was right in every pass. A halt at the end of a word now moves the PC
  to the word that the FLOW field picks, with the loop counter updated as for a word that goes on,
  and a halt at once on a wait for a burst keeps the waiting word. Either way ``STATUS.PC`` shows
  the word to run next, and you resume by writing it to ``SEQ_PC`` (specification, Execution). A
  FLOW 3 word now leaves ``STATUS.PC`` at the next address.
* A word whose burst never came (a silent slot) or a missing word made a later burst take another
  slot's word whenever slots were closer than L_max. The MAC now sends each word no earlier than
  the start cycle of the slot scheduled before it, whether that burst comes or not, and the queue
  holds one word, which a burst start pairs (lead 16 to L_max) or removes, and which a newer word
  replaces (specification, Schedule words; interface, Sample and schedule ports). A MAC that sends
  words further ahead than the previous slot's start must change; at the closest spacing of the
  workload (4,648 cycles, above L_max) every word already keeps the rule.

The testbench, its cases and the model test the repaired block: every record's tag, ONU and slot
against its own burst's word, the silent slot and the missing word at spacings below L_max, and a
stop in the solve at the loop word in each pass resumed at ``STATUS.PC`` (verification, The
repaired bench). Release 1.6's bench fails in seven of its twelve runs on the repaired block.

Other changes since release 1.6:

* The documents correct five statements that the design did not meet: the APB accesses refused
  just after a core reset (up to 2 ``pclk`` cycles after the domains leave reset), ``apb_pready``
  in an APB reset (0 from the third ``pclk`` rising edge), the wait states of an access whose setup
  cycle is the first or second ``pclk`` cycle after ``presetn`` rises (2 or 1 more), the moment a
  schedule word ages out (in the cycle of its lead of L_max) and the data that the divider flops
  take. They also fill ten gaps
  of the interface: what ``BURSTS_DONE`` counts, a sync word or threshold written during a search,
  a seed clear beside a seed read, the address after 31, a write of ``CTRL.RUN`` while running, the
  wait states of an access, when a refined or a no-sync burst frees its half, and the actions that
  a program must not issue with no burst taken.
* The tree step's margins are settings of each layout: over a tree's mean floor
  (``TREE_MEAN_MARGIN``, 10 ps on the base), under its cap (``TREE_CAP_MARGIN``, 10 ps on the
  low-power derivative), and the hold margins at the tree step (the repair's own on the grade and
  both derivatives). The base's bypass taps aim at the shift windows' early side, and the tree
  step speeds ``clk_core``'s latest branches where they pass the cap.
* ECO 1's change file and spare-cell patch name the nets of the re-laid base, and the counter proof
  takes ``WORDS_LOST``'s single loss bit. ECO 1's patch nets are routed with twice each layer's
  spacing, so that none runs at minimum spacing beside ``clk_core``'s root nets, and ECO 1's copy
  is synthesized with the base's operator choices, so that the equivalence check proves the
  patched netlist against it.
* The repair after routing extracts the wires before it reads each mode's constraints on the grade
  and both derivatives, so that the port budgets count from the register nearest the mean on those
  wires; on the low-power derivative it had padded the capture stage for a need that the sign-off
  does not see. The grade's spare clusters aim at 14.3 and 28.5 um.
* On the compact derivative the repair after routing trims the capture stage's hold cells, stepping
  each down the delay cells or taking it out while both modes keep their hold margins at SS and FF,
  since the tree step pads the capture inputs well past their routed need there
  (``ROUTED_HOLD_TRIM``).

The sign-offs of the five layouts, each with the release bars (the run record *r70*):

.. list-table::
   :header-rows: 1

   * - layout
     - run
     - verdict
     - setup at SS, function
     - hold at FF, function / shift
     - power on the workload at TT
   * - base
     - r70
     - PASS
     - +30.5 ps
     - +3.9 / +4.5 ps
     - 65.3 mW
   * - ECO 1
     - r70
     - PASS
     - +31.4 ps
     - +4.6 / +4.0 ps
     - 65.3 mW
   * - 1.125 GHz grade
     - r70
     - PASS
     - +47.5 ps (at 888.88 ps)
     - +4.0 / +6.2 ps
     - 69.8 mW
   * - compact derivative
     - r70
     - PASS
     - +27.3 ps
     - +5.4 / +3.6 ps
     - 65.9 mW
   * - low-power derivative
     - r70
     - PASS
     - +46.2 ps
     - +5.1 / +2.6 ps
     - 50.9 mW

The release run r70, one ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit
1528756, built all five layouts, byte-equal to those of the runs r68 and r69 that the record *r68
and r69* describes. Every own check passes on every layout but one: the low-power derivative's
capture stage takes 2.38 times its functional need for hold at FF, where the shift mode's need,
1.63 times the functional one, governs (README, Status).

Release 1.6
-----------

Release 1.6 adds a low-power derivative of the compact derivative: the same function at the ports,
register map and ID, outline, pins and power grid, with each SRAM macro's clock gated to the edges
that access it, as a drop-in for release 1.5's derivative. It draws 51.1 mW on the workload at TT
against the compact derivative's 65.9 mW, under the goal of 54.0 mW. The base, ECO 1, the grade and
the compact derivative stay as they are and keep their sign-off. The derivative's figures come from
run r50, and the release run r51 rebuilt all five layouts byte for byte and passed the five
sign-offs with the release bars (the run records *r48* to *r51*). Its hand-off target of the
low-power derivative needed a fix to the settings file that it reads the outline from, and then
passed on the same build.

Each SRAM wrapper places a clock gate of its own in front of its macro, enabled by the macro's
``ce`` and opened by ``scan_en`` in shift. Replay requests each sample-buffer and training word
once, one of the macro's own clock edges before the load that takes it, and the sample buffer
takes its request on the ``clk_core`` edge that a new phase flag marks. Each enable is masked by
its clock domain's reset (specification, Low-power derivative). The copy is the grade's with the
four patches of the low-power series, synthesised at 888.88 ps and laid out at 941.17 ps with the
compact derivative's settings. The tree step hangs each gate in its macro's place, at the macro
pin, one tree level higher, and pads hold to the margins of the repair after routing. A port
comparison runs every bench run on the grade's copy and the derivative's and finds every output
port equal on every ``clk_core`` edge.

Other changes since release 1.5:

* The hold budget (at most 900 hold cells, the capture stage at most 1.5 times its functional
  need at FF) is an own check that ``make signoff`` runs on every layout; r40's figures fail it.
* The runs table's overflow column counts the gcell edges over their adjusted capacity, and the
  rows of r41, r44 and r47 give the derivative's.
* ``make signoff`` clears the build folders and checks the free space first, builds the five
  layouts, and runs each layout's own checks three at a time.
* The four-state reset check watches every macro clock pin, ``ce`` and ``we``, and sweeps a core
  reset across a sample-buffer read.

.. list-table:: Figures of the low-power derivative (r50) against the compact derivative (r46)
   :header-rows: 1

   * - figure
     - compact
     - low-power
   * - power on the workload at TT; in the macros; leakage
     - 65.9 mW; 56.9 mW; 0.92 mW
     - 51.1 mW; 42.1 mW; 0.92 mW
   * - setup at SS in function; zero-slack period
     - +31.4 ps; 909.8 ps
     - +36.2 ps; 905.0 ps
   * - hold at FF, function / shift
     - +6.8 / +5.1 ps
     - +3.5 / +4.6 ps
   * - hold cells; capture stage at FF in function
     - 712; 1.48
     - 473; 1.47
   * - trees at SS, latest sink (clk_core, clk_half, clk_qtr)
     - 342.9, 402.1, 396.7 ps
     - 333.2, 404.2, 400.4 ps
   * - clk_core's whole domain in shift, spread at SS
     - 57.9 ps
     - 76.5 ps
   * - cells; cell area; wire length
     - 58,536; 8,741.1 um2; 415,834 um
     - 58,323; 8,722.1 um2; 422,540 um
   * - global-route edges over their adjusted capacity
     - 57
     - 105
   * - static IR, VDD / VSS
     - 0.79% / 1.77%
     - 0.57% / 1.38%

Open in release 1.6:

* The capture stage reads 1.47 times its functional need at FF against the bound of 1.5, and the
  need moves with each placement (r48 1.63, r49 1.89, r50 1.47).
* ``clk_core``'s whole domain in shift spreads over 76.5 ps at SS against 80, its earliest sinks
  the gated sample-buffer macros.
* The global route leaves 105 gcell edges over their adjusted capacity in the sample buffer's
  block, none short of tracks, and detailed routing ends clean. The cause is the half A over half B
  placement of the sample buffer; the macro swap that removes it costs hold cells and is left to a
  later release (run record *r48*).
* The port comparison covers the bench runs of the design description; the extra bench's runs,
  ``burst_reset`` among them, exist on the derivative's copy alone and are not compared.
* No register bank is gated, and the read term of the sample buffer's reset mask is exercised by
  the four-state reset check's sweep, not by a bench run.

Release 1.5
-----------

Release 1.5 adds a compact derivative of ``ppe`` for the chip's cost-reduced eight-port line
terminal: the function that ships at 1.0625 GHz in an outline of 138.24 x 172.80 um, 16.4% under
release 1.3's 151.20 x 189.00 um, with the same pin edges, pin order and pin layers, port budgets
and power grid design. It is a new mask set and a new LEF, not a drop-in. Release 1.3's base and
ECO 1 and release 1.4's grade stay as they are and keep their sign-off. The derivative's figures
come from run r46, and the release run r47 rebuilt all four layouts (the run records *r35* to
*r47*).

The derivative is laid out from the grade's own netlist, synthesised at 888.88 ps, and placed,
routed and signed off at 941.17 ps (specification, Compact derivative). Its outline is fixed in its
settings, with the core width rounded down to the grid, and the base's floorplan, macro, pin, power
grid and spare scripts derive everything else from the new core box. Its floorplan check has a
window of 60 to 73%, and its placement density is 0.70 over the rows left outside the macros'
keep-outs. The fastest delay cell, HB1xp67, stays out of its placement, tree step and repairs,
which keeps its hold cells within budget, and the SLVT views are loaded for its shift window stage,
as on the grade. Its own bypass-tap leads aim the trees at the shift windows, and its repair after
routing mends the scan-enable tree's slew, which no repair had seen because both modes hold
``scan_en`` constant.

Other changes since release 1.4:

* The hold repair in shift and the repair after routing keep out the threshold voltages that the
  layout's settings hold back, so the grade has no SLVT data cell. The grade was laid out again
  (r35): its full adder is LVT, setup at SS in function reads +29.8 ps, and its other figures are
  r33's.
* ``make grade1125-proof-faulty`` shows the grade's proof target running the counter proof on a
  series that changes the capture unit, and failing on the planted counter.
* The own clock-tree check reads the clock-gate views of the crossing report, so in shift it names
  the sign-off's port reference register, and it fails where the reference is not nearest the mean
  with every register clocked.
* The shift window stage may set a bypass tap's threshold voltage.
* ``make signoff SIGNOFF_ARGS=--release`` applies the release bars in the one run.

.. list-table:: Figures of the derivative (r46) against release 1.3's base (r29)
   :header-rows: 1

   * - figure
     - base
     - derivative
   * - die
     - 151.20 x 189.00 um, 28,576.8 um2
     - 138.24 x 172.80 um, 23,887.9 um2
   * - placed utilization; density of the free rows
     - 59.2%; 46.5%
     - 71.5%; 61.4%
   * - setup at SS in function; zero-slack period
     - +29.3 ps; 911.9 ps
     - +31.4 ps; 909.8 ps
   * - hold at FF, function / shift
     - +4.2 / +3.5 ps
     - +6.8 / +5.1 ps
   * - hold cells; capture stage at FF in function
     - 689; 1.27
     - 712; 1.48
   * - cells; cell area
     - 58,579; 8,625.6 um2
     - 58,536; 8,741.1 um2
   * - wire length
     - 449,743 um
     - 415,834 um
   * - global-route usage
     - 24.6%
     - 28.7%
   * - static IR, VDD / VSS
     - 1.26% / 1.17%
     - 0.79% / 1.77% (over the seed macro)
   * - power on the workload at TT, leakage
     - 65.5 mW, 0.92 mW
     - 65.9 mW, 0.92 mW

What was run:

* Runs r36 to r40, the derivative's trials, each judged at placement and global route before
  detailed routing: r36 stopped at the shift window stage; r37's sign-off failed the scan-enable
  slew and the design description's target; r38's repair cost hold at FF; r39 passed the sign-off
  and missed the spare report; r40 passed the sign-off (with ``--record``), every own check and the
  spare report, and missed two targets of the hold budget (910 hold cells, the capture stage at
  1.75).
* Runs r42 and r43, two trials on the hold budget without the fastest delay cell, each to the
  repair after routing; both missed a shift window.
* Run r45, a third trial on the hold budget with the grade's SLVT step in the shift window stage,
  to GDS: 712 hold cells and the capture stage at 1.48 at FF, with the sign-off's slack,
  electrical, clocks and IR checks alone (all passed).
* Run r46, r45's settings committed: ``make compact-layout`` rebuilt r45's DEF, and the whole
  sign-off (with ``--record``), every own check, the spare report and the hold tables passed, with
  712 hold cells and the capture stage at 1.48.
* Run r35, the grade with the repair held to its threshold voltages: the whole sign-off with
  ``--record``, every own check and the spare report.
* Run r41, the release run: ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit
  f1e4c6e, 105 minutes without a stop, rebuilt the four layouts with routed DEFs equal to r29's,
  r30's, r35's and r40's, and passed the base, ECO 1 and the grade with the release bars, every own
  check on each, the spare reports and the proofs. The derivative's sign-off in that run stopped on
  every check, because ``make compact-layout`` did not write its design description (fixed in commit
  50a13f9). In the same build it was then signed off with the release bars, its own checks ran on
  that extraction, and ``make handoff-compact`` wrote and compared its views once the hand-off check
  read the derivative's outline (commit a75b7ac); ``make handoff``, ``make handoff-grade1125`` and
  ``make handoff-faulty`` passed in the run. The base's release sign-off in ``make signoff`` had no
  lock beside the checkout to compare, and passed again with it afterwards.
* Run r44, the release run again from a clean checkout of commit 1ec1728, with both fixes:
  ``make signoff SIGNOFF_ARGS=--release`` passed the four sign-offs with the release bars and every
  own check on each layout without a stop (125 minutes), with the four DEFs equal to r29's, r30's,
  r35's and r40's, and the four hand-off targets and ``make handoff-faulty`` passed.
* Run r47, the release run of the derivative's settings from a clean checkout of commit c683643:
  ``make signoff SIGNOFF_ARGS=--release`` passed the four sign-offs with the release bars and every
  own check on each layout without a stop (118 minutes), with the four DEFs equal to r29's, r30's,
  r35's and r46's, and the four hand-off targets and ``make handoff-faulty`` passed. The
  derivative's figures equal r46's rows of ``runs/signoff.csv``.

What was not run:

* The derivative's views have not been read into a chip's timing or floorplan.
* The counter proof was not run on the derivative, which carries the grade's netlist; the grade's
  patches touch neither file that the proof reads.
* The rest is as for 1.0 below: no ATPG, no silicon, and SRAM models with a typical corner only.

Weaknesses of the derivative:

* The capture stage's hold delay is 1.48 times its functional need at FF, close under the bound
  of 1.5. The sample inputs need more hold in scan shift than in function on this floorplan, and
  the tree step pads them to the shift need, so a layout whose inputs need a little more hold in
  shift may cross the bound again.
* The tree step's leads vary between layouts of the same floorplan (6.4 and 9.7 ps in r37, 2.5
  and 2.2 ps in r40, -4.1 and -8.6 ps in r42 without HB1xp67), and the trees reach their windows
  by the window stage's swaps (one in r46).
* Why r45's tree step came nearer its targets than r43's was not traced: their global placements
  differ, though their settings differ only in the SLVT views loaded and kept out.
* The repair of the scan-enable tree's limits is a setting of the derivative alone; the base and
  the grade keep 54 and 17 ps of slew margin there, which no repair of theirs watches.
* The spare step's 2 um margin in the reach rests on one layout (r39).

Release 1.4
-----------

Release 1.4 adds a second speed grade of ``ppe`` for line cards whose clock generator runs at
1.125 GHz (``clk_core`` 888.88 ps). The grade is a mask set of its own: ECO 1's RTL with two
changes in the correlator, synthesised at the grade's period and laid out again, as a drop-in for
release 1.3's block with the same outline, pins, power grid and port budgets. It has its own sign-off
configuration, ``signoff/ppe_grade1125.toml``, with locked limits of its own. Release 1.3's base
and ECO 1 stay as they are, and ECO 1's layout still ships at 1.0625 GHz. The grade's figures come
from run r33 (the run records *r32* and *r33*).

The grade is built from ECO 1's patched copy with the patches of ``grade/series`` (specification,
1.125 GHz grade). A register stage splits the correlator's metric, and a ``clk_core`` copy of the
sync word takes the divided tree's late launch out of the lane counts' paths. Synthesis at the
grade's period closed setup on its own, with no SLVT on any data path (r32). The grade's layout
settings time placement against the trees' planned latencies, aim the bypass taps with the grade's
own shift estimate leads (4.4 ps for ``clk_half`` and 5.1 ps for ``clk_qtr``), and let the shift
window stage after routing take a clock cell to SLVT. The grade's sign-off runs the frozen check
with the base's routed layout as its start, keeping the ports, pins and outline and holding M8, V8
and M9 unchanged.

Other changes since release 1.3:

* The specification takes about 2.6% of the cells as the spare-cell plan's figure, since the reach
  and capacity rules need 78 clusters on this floorplan, and the spare share has left
  ``signoff/pending``.
* The patch-file check and the shift window stage have faulty cases (``make
  eco1-patch-file-faulty``, ``make shift-windows-faulty``), both seen failing on run r29's layout.
* ``make setup-relations`` gives the worst setup slack of each setup relation, its span in
  ``clk_core`` periods and the zero-slack period from the sign-off's reports, and it has faulty
  reports of its own.
* The own clock-tree and crossing checks take a ``clk_core`` period under 500 ps for nanoseconds,
  where they took any period under 900 ps, which stopped them on the grade's 888.88 ps.
* The scan stitch no longer ends a chain on a synchronizer's first stage when two first stages
  close its order. The grade's netlist stopped global placement there, and the base's chains are
  as before.
* ``make handoff-grade1125`` compares the grade's LEF with release 1.3's (the outline, pin names,
  and each pin's layers and shapes), and ``make handoff-faulty`` shows the comparison failing on a
  LEF with moved pins.
* The hand-off sessions read the library lists of the layout's own settings, so that the grade's
  SLVT cells are timed in its views. With the base's lists the grade's ``clk_qtr`` tree, whose root
  buffer is SLVT, had no arrival, and the target stopped.
* The functional period and the ``set_max_delay`` bounds of both modes come from one setting,
  941.17 ps unless the grade's targets give 888.88 ps. The base rebuilt with it gives run r29's
  routed DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 base (r29)
     - 1.4 grade (r33)
   * - ``clk_core`` period
     - 941.17 ps
     - 888.88 ps
   * - zero-slack period, from the worst relation
     - 911.9 ps (clk_core to clk_core)
     - 858.5 ps (clk_core to clk_core)
   * - setup at SS, function
     - +29.3 ps
     - +30.4 ps
   * - hold at SS / FF, function
     - +17.6 / +4.2 ps
     - +14.1 / +3.3 ps
   * - hold at SS / FF, shift
     - +13.9 / +3.5 ps
     - +10.2 / +3.7 ps
   * - shift latest sink, clk_half / clk_qtr
     - 344.7 / 341.7 ps
     - 343.8 / 340.1 ps
   * - hold cells
     - 689
     - 788
   * - capture stage hold delay against its need at FF
     - 1.27
     - 1.38
   * - cells (spares), cell area
     - 58,579 (1,521), 8,625.6 um2
     - 58,917 (1,502), 8,756.2 um2
   * - threshold voltage
     - no SLVT, LVT 26.8%
     - 3 SLVT cells, LVT 27.9%
   * - power at TT on the workload, leakage
     - 65.5 mW, 0.92 mW
     - 70.0 mW, 0.93 mW
   * - static IR drop
     - 1.26%
     - 1.33%
   * - worst burst latency, throughput
     - 4,604 cycles, 215.1 bursts a million cycles
     - 4,603 cycles, 215.1 bursts a million cycles

Power and IR drop are estimates, because the macros' share rests on their typical-only models.

What changes for you: a chip that runs ``clk_core`` at 1.125 GHz places the grade where it would
place release 1.3's block, with the same neighbour budgets, and times it with the grade's own views.
Inside the block each port path has 52.3 ps less, and the reset and ``pclk`` bounds are 888.88 ps.
A write of the sync word reaches the correlator one ``clk_qtr`` cycle after the register changes,
still before the access completes. The scan chains are those of the grade's netlist, with 497 or
498 flops in chains 0 to 14 (integration notes, The 1.125 GHz grade).

``make handoff-grade1125`` writes the grade's views into ``build/handoff_grade1125/`` from the
grade's routed database and its sign-off's extraction, and then compares its LEF with release 1.3's
in ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - corners
     - modes
   * - GDS (``ppe.gds``) and abstract LEF (``ppe.lef``)
     - none
     - none
   * - Liberty (``ppe_ss.lib``, ``ppe_ff.lib``), timed to ``clk_core`` at 888.88 ps and ``pclk``
     - SS and FF, each written alone
     - function
   * - netlist (``ppe.v``)
     - none
     - both
   * - SPEF (``ppe_ss.spef``, ``ppe_ff.spef``), the grade's sign-off extraction
     - SS and FF
     - none
   * - constraints (``ppe_func_ss.sdc``, ``ppe_func_ff.sdc``, ``ppe_shift_ss.sdc``,
       ``ppe_shift_ff.sdc``), with the grade's period and port budgets resolved to numbers
     - SS and FF
     - function and scan shift

What was run:

* Run r32, the grade's first trial: ECO 1's copy without the grade's patches, synthesised at
  888.88 ps and laid out with the base's flow. Its sign-off ran the slack, clocks and sdc checks
  (PASS), and its ``clk_half`` shift window was missed.
* Run r33, the grade as make builds it: the whole sign-off with ``--record`` (SIGNOFF PASS, 29
  checks), every own check (clock trees with the shift windows, crossings, Vt share, divider
  alignment on the RTL and the netlist, four-state reset, resets from random starts, a record
  through a core reset, scan shift), the spare report, the hold breakdowns and the setup relations
  at each stage.
* Run r34, the release run: ``make signoff`` in a clean checkout of commit dc0289a, 90 minutes
  without a stop, which rebuilt the base, ECO 1 and the grade with routed DEFs equal to r29's, r30's
  and r33's, and gave SIGNOFF PASS for all three with every own check passing on each layout. Each
  configuration then passed with ``--release``, and ``make handoff``, ``make handoff-grade1125`` (with
  the LEF comparison) and ``make handoff-faulty`` passed.

What was not run:

* The counter proof was not run on the grade's copy, because the grade's patches touch neither the
  capture unit nor the schedule queue. ``make grade1125-proof`` reads the patches and says so.
* The grade's views have not been read into a chip's timing, and nothing at the top has been timed
  at 1.125 GHz.
* The rest is as for 1.0 below: no ATPG, no silicon, and SRAM models with a typical corner only.

Weaknesses of the grade:

* The shift window stage warns and exits with success when it cannot bring a tree into its window,
  so only the own clock-tree check on the final layout fails on a missed window.
* The tree step's estimate of the latest shift sink runs ahead of the routed extraction by an
  amount that varies from layout to layout: 5.0 and 3.7 ps (``clk_half``, ``clk_qtr``) in r29, 3.8
  and 6.5 ps in r32, and 2.8 and 9.1 ps in r33 (its tree step's log against the shift window
  stage's first reading). The grade's layout therefore needed one SLVT clock cell on each divided
  tree to land in the windows of 3 and 5 ps.
* The repair after routing may take a cell to SLVT on a path under its setup target, as it did
  with one full adder of the correlator in r33.
* The setup relation tables of a stage (``make grade1125-relations``) only print, and judge
  nothing.
* ``make grade1125-proof`` has no faulty case of its own.
* A sync word copy that loads in every cycle is caught only by the correlator's assertions, not at
  the ports.
* The grade's zero-slack period rests on the flow's and the sign-off's reports of one layout.

The other weaknesses of release 1.3 stand in the README, apart from the spare share, which is no
longer a miss. The shift window stage and the patch file now have faulty cases.

Release 1.3
-----------

Release 1.3 is two layouts. The base is release 1.2's RTL, testbench and constraints with spare
cells in the layout: 78 clusters of 19 or 20 cells (run r29, commit 090cdfa). ECO 1 is then made on
the base's routed layout in the metal and via masks alone (run r30, commit f0178ff). ECO 1's layout
is the one that ships. Its function changes the five loss counters, which now saturate at 0xFFFF,
and the ID, which reads 0x50504502 (integration notes, Counters and ID in release 1.3). A clean
checkout rebuilt both layouts byte for byte and signed them off again in the release run (the run
records *r24* to *r31*).

In the base, the spare clusters sit on a 20 um grid, 16 um over control logic, with clusters added
beside registers until every register has one within 15 um and four within 30 um (specification,
Spare cells). The clusters moved the divided clock trees, and the tree step's estimate could no
longer place their latest shift sinks in their windows of 3 and 5 ps. A stage after routing now
measures the trees on an extraction equal to the sign-off's and swaps clock cells to their other
threshold voltage until each tree lies in its window (specification, Clock balance in scan shift).

ECO 1's RTL and test changes are a patch (``eco/eco1.patch``) that make applies to a copy. The
patched RTL is synthesised, and the logic difference is mapped onto 36 named spare gates and one
spare tie cell (``eco/eco1_patch.tsv``). The patch's 146 nets are routed with every other net held
and spliced into the base. ECO 1 has its own sign-off configuration with the same limits, a frozen
table on the base and goals of no cell added, removed, moved or resized and exactly the patch's
nets rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r22)
     - 1.3 base (r29)
     - 1.3 ECO 1 (r30)
   * - setup at SS, function
     - +32.5 ps
     - +29.3 ps
     - +29.3 ps
   * - hold at SS / FF, function
     - +24.5 / +5.6 ps
     - +17.6 / +4.2 ps
     - +17.8 / +4.1 ps
   * - hold at SS / FF, shift
     - +26.7 / +3.1 ps
     - +13.9 / +3.5 ps
     - +16.1 / +3.4 ps
   * - shift latest sink, clk_half / clk_qtr
     - 343.9 / 342.7 ps
     - 344.7 / 341.7 ps
     - as the base (clock nets not touched)
   * - hold cells
     - 748
     - 689
     - 689
   * - capture stage hold delay against its need at FF
     - 1.28
     - 1.27
     - 1.27
   * - cells, cell area
     - 57,071, 8,479.7 um2
     - 58,579 (1,521 spares), 8,625.6 um2
     - the same cells, 36 spares in use
   * - spares' share of cells and of cell area
     -
     - 2.60%, 1.94%
     - 2.60%, 1.94%
   * - power, static IR drop
     - 65.6 mW, 1.26%
     - 65.5 mW, 1.26%
     - 65.5 mW, 1.26%

The spares are 2.60% of the cells where the plan estimated about 1.5%, because the distance and
capacity rules need 78 clusters on this floorplan. This was listed in ``signoff/pending`` as a miss
until release 1.4, which takes about 2.6% as the plan's figure.
Timing of the loss counters after ECO 1 is in run r30's record (worst setup at SS +50.3 ps, on
WORDS_LOST). A bench run cannot show WORDS_LOST's step of 2 at 0xFFFE, because an age-out and a
refused word never meet in one cycle; the formal proof covers it with the increment cut free.

Release 1.2
-----------

Release 1.2 changes the layout's hold repair only: the RTL, the testbench, the constraints, the
outline and the scan chains are those of release 1.1, and the clock trees, built again, lie within
1.5 ps of its. Its figures come from run
r22 (commit bbb8cdc), and a clean checkout of that commit rebuilt it byte for byte and signed it
off again in the release run (the run records *r18* to *r23*).

Release 1.1 placed 2,038 hold cells, most of them where no path needed them: the repairs padded
ends that already met their margins, 262 cells on writes into the sample buffer at the tree step
and 922 cells after routing where two ends were under the margin. In 1.2 every repair pads only the
ends that miss its margin, each margin is derived from the measured difference between the
repair's timing and the sign-off's (specification, Hold margins), the tree step trims its new cells
to the delay that their paths need, and ends a few picoseconds short first get a slower cell in
place of one already on their path.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r16)
     - 1.2 (r22)
   * - hold cells
     - 2,038
     - 748
   * - capture stage hold delay at FF against its need
     - 36.5 against 12.0 ns
     - 14.85 against 11.61 ns
   * - placed cells, cell area
     - 58,361, 8,555.7 um2
     - 57,071, 8,479.7 um2
   * - setup at SS, function
     - +30.5 ps
     - +32.5 ps
   * - hold at FF, function / shift
     - +9.4 / +9.4 ps
     - +5.6 / +3.1 ps
   * - power at TT
     - 65.6 mW
     - 65.6 mW
   * - ``smp_data`` hold at the pins in the timing model, SS / FF
     - 60.0 to 226.7 / 61.7 to 141.1 ps
     - 71.1 to 259.2 / 69.5 to 149.7 ps

What changes for you: with fewer delay cells on the input ports, the timing model asks more hold
at the ``smp_``, ``sched_`` and ``est_ready`` pins and less setup (:doc:`integration`, Port
timing). The port budgets and the hand-off constraints count from the same mean clock arrival as
before, within 1.1 ps. Hold at FF keeps less slack than in 1.1, as the margins intend.

What was run: the whole sign-off on r22 and from a clean checkout with ``--release``, every own
check, the hold breakdowns (``make hold-buffers``, ``make capture-hold``) and the hand-off check.
What was not run is as for 1.0 below, and release 1.1 was not rebuilt. The weaknesses stand in the
README: the ``smp_`` inputs still carry 1.17 times their need, and the margins rest on one layout's
measurement.

Release 1.1
-----------

Release 1.1 changes the layout only: the RTL, the testbench and the outline are those of release
1.0. Its figures come from run r16, and a clean checkout rebuilt and signed it off again in the
release run (the run records *r10* to *r17*). An earlier layout of 1.1 (runs r12 and r13) is
superseded; it is described at the end of this section.

In release 1.0 one target of the specification was missed, and no check judged it. In scan shift
the clock muxes pass ``clk_core`` to both divided trees, so ``clk_core``'s domain is all three
trees, and it spread 122.6 ps at SS with its latest sink at 412.2 ps, against 80 ps and
``clk_core``'s 350 ps cap. In 1.1 each mux's bypass input hangs on a small buffer of its own on the
``clk_core`` pin's net, beside the divider's tap, timed so that in shift ``clk_half`` ends 69.0 ps
and ``clk_qtr`` 62.8 ps earlier than in 1.0, inside the specification's windows (Clock balance in
scan shift). The domain now spreads 56.1 ps at SS and 30.8 ps at FF, with its latest sink at
343.2 ps, and the own clock-tree check judges it and the windows. The functional trees stay in
their windows: ``clk_core`` and ``clk_qtr`` within 3.2 ps of 1.0's, and ``clk_half``'s latest sink
15.8 ps earlier (387.2 ps) with its mean at 381.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r08)
     - 1.1 (r16)
   * - ``clk_core``'s whole domain in shift at SS
     - 289.6 to 412.2 ps, 122.6 ps spread
     - 287.1 to 343.2 ps, 56.1 ps spread
   * - setup at SS, function
     - +28.9 ps
     - +30.5 ps
   * - hold at FF, function / shift
     - +10.0 / +8.6 ps
     - +9.4 / +9.4 ps
   * - placed cells (hold cells)
     - 57,837 (1,551)
     - 58,361 (2,038)
   * - shift mean clock arrival at SS / FF (port budgets)
     - 367.62 / 199.73 ps
     - 326.98 / 178.35 ps

What changes for you: in shift the block's clock arrivals are earlier, so the scan port delays
that the hand-off constraints resolve move with the mean arrival. The views are the same kinds as
in 1.0 (listed below), written from the 1.1 database.

What was run: the whole sign-off on r16 and from a clean checkout with ``--release``, every own
check (the clock trees with the whole shift domain and the windows, and the divider alignment
trials on the layout's netlist too), and the hand-off check. What was not run is as for 1.0
below. The west port registers' clocks were not moved: the step that moves their leaves was tried
and raised the hold cells (run r14). The weaknesses stand in the README; the hold cells grew by
about 440 against the first 1.1 layout, most of them on the ``smp_`` inputs after routing.

The first 1.1 layout (run r12, commit da95440; its clean checkout r13, commit 6dd80fc) hung both
bypass inputs straight on the divider's tap. It also passed the sign-off, with its shift domain at
280.8 to 343.6 ps, but it moved ``clk_half`` 72.4 ps and ``clk_qtr`` 70.0 ps in shift, outside the
planned 67 to 70 and 60 to 65 ps, and it had 1,596 hold cells. Views written from it are replaced
by those of r16.

Release 1.0
-----------

Release 1.0 hands ``ppe`` to chip integration as one flat block in ASAP7 at 1.0625 GHz. Its
figures come from run r08, and a clean checkout rebuilt and signed it off again in the release run
(the run records *r08: SIGNOFF PASS, and every own check passing* and *r09: release 1.0 from a
clean checkout*). The integration notes (:doc:`integration`) tell you how to place, connect, time,
test and power it.

Views
~~~~~

``make handoff`` writes every view into ``build/handoff/`` from the signed-off database.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - corners
     - modes
   * - GDS (``ppe.gds``)
     - none
     - none
   * - abstract LEF (``ppe.lef``)
     - none
     - none
   * - Liberty (``ppe_ss.lib``, ``ppe_ff.lib``), timed to ``clk_core`` and ``pclk``
     - SS (0.63 V, 100 C) and FF, each written alone
     - function
   * - netlist (``ppe.v``)
     - none
     - both
   * - SPEF (``ppe_ss.spef``, ``ppe_ff.spef``), the sign-off's extraction
     - SS and FF (one set of RC rules)
     - none
   * - constraints (``ppe_func_ss.sdc``, ``ppe_func_ff.sdc``, ``ppe_shift_ss.sdc``,
       ``ppe_shift_ff.sdc``), port budgets resolved to numbers
     - SS and FF
     - function and scan shift

What was run
~~~~~~~~~~~~

* The whole sign-off on run r08 (SIGNOFF PASS, 28 checks) and again from a clean checkout in the
  release run, with ``--release`` (run r09).
* Every own check on both: clock trees and the crossing report on the sign-off's extraction, Vt
  share, divider alignment in three simulations, four-state reset on the RTL and the netlist, resets
  from random starts, a record through a core reset, and a scan shift through all 16 chains in two
  simulators.
* The hand-off check on the views (``make handoff``), and its rejection of faulty views
  (``make handoff-faulty``).

What was not run
~~~~~~~~~~~~~~~~

* No timing at the top: the Liberty views have not been read into a chip's timing, and the
  constraints assume the clock arrivals that they state.
* The testbench has not run on the final netlist outside the sign-off command's gate-level check,
  and the four-state simulation covers reset only, not a workload.
* The SRAM macros have a typical-only timing and power model, derated by 10%, so every path into or
  out of them, the power and the IR drop are estimates. No silicon exists.
* No ATPG: the scan chains are proved to shift, but no fault coverage is claimed.
