r68 and r69: release 1.7 from a clean checkout, and the compact derivative's hold trim
=====================================================================================

Run r68 is ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit ee3c9e8, with the
lock beside it. It rebuilt the base to GDS, made ECO 1 on the base's routed layout and laid out the
grade from its netlist, each signed off with the release bars and followed by its own checks. Run
r69 laid out the compact derivative at commit ed270fe, whose repair after routing trims the
capture stage's hold cells on that layout, and the low-power derivative beside it, each with its
sign-off, its own checks and, for the low-power derivative, the port comparison.

.. image:: r69_compact.png
   :alt: Routed layout of r69 by unit, the compact derivative with the hold trim after routing

The runs
--------

.. code-block:: text

   run  commit   what                                                          result
   --   e7f0683  make signoff --release, clean checkout                        base SIGNOFF PASS; stopped at
                                                                               ECO 1's patch file check
   r68  ee3c9e8  make signoff --release, clean checkout                        base, ECO 1: SIGNOFF PASS, every
                                                                               own check; stopped by hand in
                                                                               the grade's sign-off
   r68  ee3c9e8  the grade's sign-off --release on r68's grade layout          SIGNOFF PASS
   r68  08228e7  the grade's own checks and counter proof on that layout        every own check; the proof holds
   r69  ed270fe  compact derivative: layout, sign-off --release, own checks    SIGNOFF PASS, every own check
   r69  ed270fe  low-power derivative: layout, sign-off --release, own         SIGNOFF PASS, own checks but
                 checks, port comparison                                       the hold budget; ports equal
   --   08228e7  hand-off targets of ECO 1, the grade and both derivatives,    each passes
                 and the faulty views

The first attempt rebuilt the base with the tree step of its last change, which r54 predates, so
the base's DEF is new. It passed its sign-off, but ECO 1's patch check then stopped the run,
because eight spares of the patch lie 0.01 to 0.43 um from where the committed patch file put the
cells they join. The spares, their pins and nets are the same, and the patch file was regenerated
on the new base (commit ee3c9e8). The base's DEF of the first attempt equals r68's byte for byte.

Run r68 was stopped 2 hours 4 minutes in, during the grade's sign-off, by a command meant to stop a
later step of the same run, whose pattern also matched the run's own shell. The grade's layout was
complete, so its sign-off, own checks and counter proof were run on it by their make targets, as
the run would have; the own checks and the proof ran in the same checkout moved to commit 08228e7,
whose checks are those of ee3c9e8. The compact and low-power derivatives of r69 ran beside r68 in
a checkout of their own.

``make handoff`` first stopped on ECO 1's layout: its DEF marks 4,359 wire segments of ECO 1's 154
patch nets and of 14 clock nets TAPER, and the sign-off's copy of the layout keeps the mark only on
the clock nets, which carry a non-default rule. The shapes are the same line for line, so the
comparison now leaves the marks out (commit 08228e7); it still rejects ECO 1's DEF with one wire
end moved by one database unit. The other hand-off targets ran after it.

Figures
-------

.. code-block:: text

                             base r68          ECO 1 r68         grade r68          compact r69       low-power r69
   verdict                   PASS              PASS              PASS               PASS              PASS
   setup SS func             +30.5             +31.4             +47.5              +27.3             +46.2
   hold SS/FF func           +15.8 / +3.9      +15.0 / +4.6      +14.4 / +4.0       +15.3 / +5.4      +12.9 / +5.1
   hold SS/FF shift          +17.4 / +4.5      +22.0 / +4.0      +21.5 / +6.2       +15.3 / +3.6      +9.9 / +2.6
   hold cells                684               684               791                749               515
   capture stage / need      11.75/8.39, 1.40  11.75/8.07, 1.46  11.66/10.05, 1.16  9.60/6.57, 1.46   5.80/2.43, 2.38
   half/qtr latest in shift  344.4/343.3       344.6/343.5       342.7/344.1        342.7/342.3       344.4/343.8
   cells (um2)               58,348 (8,545.8)  58,348 (8,545.8)  58,678 (8,728.5)   57,924 (8,653.6)  58,246 (8,682.5)
   power TT, leakage         65.3, 0.93        65.3, 0.93        69.8, 0.93         65.9, 0.92        50.9, 0.92

Each sign-off's record check passed, so every main figure lies within 2% of ``runs/signoff.csv``,
which still holds the figures of r54, r67, r66, r61 and r65; it was not written again. The grade
and the low-power derivative came out with the figures of r66 and r65, every one. With the release
bars the mutant check counts the design's own bench alone: the draws of the base, ECO 1, the grade
and the compact derivative are caught 29 of 30 times and 17 of 20 in control logic, and mutants 24
and 97 read a macro outside a pass; on the low-power derivative, 28 of 30 and 18 of 20, with
mutants 14 and 20 enabling a macro in a reset or outside a pass. The extra bench's macro checks
catch all four (verification, The repaired bench); a run without the release bars on the low-power
copy left only the two control survivors that have written arguments.

r69: the compact derivative's hold trim
---------------------------------------

On the compact derivative (r61, rebuilt byte for byte at commit e7f0683) the capture stage carried
11,677 ps of hold delay at FF against a functional need of 6,412 ps, 1.82 times, with the budget at
1.5. The 514 capture inputs' hold in shift at FF, read at three points of that layout:

.. code-block:: text

   reading                                                            median   least
   the tree step's shift session (constraints read before estimates)  10.4 ps   6.5 ps
   the same database, constraints read after the estimates            14.8 ps  10.9 ps
   routed, on the router's extraction                                 14.9 ps   4.8 ps

Routing takes 0.9 ps of hold from these paths at the median, so the excess is the tree step's.
Its shift session reads the shift constraints before it estimates the wires, so the port budgets
count from a register chosen on clock arrivals without wires (4.4 ps a path at FF), and it pads
with whole delay cells (3.4 ps over the margin at the median): about 7.9 ps a path over the shift
margin of 7 ps. The repair after routing only adds or lifts cells.

With ``ROUTED_HOLD_TRIM = 1`` (compact derivative only) the repair after routing notes the
functional hold on every pin of the capture stage's 513 hold cells, then in shift steps each cell
down the delay cells and takes it out at the fastest while every pin keeps 7 ps in shift and 6 ps
in function at SS and FF, the functional slack being the shift slack plus the difference noted
before the trim. The repair's report:

.. code-block:: text

   Trimmed 340 of 513 capture hold cells by 469 steps and took out 50
   Routed 207 nets again
   Functional hold on the trimmed cells' pins at the slow corner, estimated: worst 28.2 ps
   Functional hold on the trimmed cells' pins at the fast corner, estimated: worst 6.3 ps

The shift repair after it added 57 hold cells (42 before), and the router left no violation.

.. code-block:: text

   compact derivative                 r61 (rebuilt)      r69
   hold cells                         784                749
   capture stage delay at FF          11,677 ps          9,596 ps
   functional need at FF              6,412 ps           6,570 ps
   shift need at FF                   7,652 ps           7,770 ps
   against the functional need        1.82               1.46   (budget 1.5)
   against the shift need             1.53               1.24
   sign-off hold func SS / FF         +15.3 / +5.4 ps    +15.3 / +5.4 ps
   sign-off hold shift SS / FF        +15.3 / +3.8 ps    +15.3 / +3.6 ps
   setup at SS, function              +27.3 ps           +27.3 ps
   cells (cell area)                  57,959 (8,658.2)   57,924 (8,653.6 um2)

The trim was tried in four forms on r61's routed layout, comparing the capture inputs' hold delay
at FF on the router's extraction: with removal as committed 9,712 ps, without removal 10,156 ps,
removal only with 4.5 ps to spare 10,054 ps, and BUFx2 added to the delay cells 9,708 ps. The
simplest, the first, was kept. Two builds of the trim gave the same DEF, and r69's equals them.

Open
----

* Twelve cells that the trim took out came back as new cells: until a joined net is routed, the
  timer estimates its wire, which read the moved loads' hold up to 4.3 ps high, and the shift
  repair then padded those 12 capture inputs again (19 to 25 ps of shift hold).
* The trim reads the functional hold from the shift session and the per-pin differences noted
  before it, and does not time the functional mode again; the sign-off's functional hold at FF is
  unchanged at +5.4 ps.
* The tree step's shift session still chooses the port reference before the wire estimates, on
  every layout. Reading them after would take about 4.4 ps a path from the compact derivative's
  capture inputs by arithmetic; it changes cells before routing and was not run.
* The low-power derivative keeps its hold budget miss (2.38 times its functional need, 515 hold
  cells): its shift need is 1.63 times the functional need, so no padding that meets shift meets
  the budget, and the trim is off there.
* No single ``make signoff`` ran at the last commit, and ``runs/signoff.csv`` was not written again.
