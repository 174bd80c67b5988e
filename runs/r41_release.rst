r41: release 1.5 from a clean checkout
======================================

Run r41 is ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit f1e4c6e, with an
empty build folder, followed by the hand-off targets. Before it started, the build folders of
earlier sessions were removed (this session's working build folder stayed, 24 GB), leaving the
reference DEFs of runs r29, r30, r35 and r40, and the disk had 92 GB free (75 GB at the end). A
first start at 09:44 was stopped in the base's sign-off to try runs r42 and r43, and the run
started again from an empty checkout.

.. code-block:: text

   commit f1e4c6e
   /dev/vda        252G   41G   92G  31% /
   make signoff start Sat Dec 26 09:57:30 UTC 2026
   make signoff SIGNOFF_ARGS=--release exit 2 after 6296 s
   SIGNOFF PASS ppe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-grade1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL ppe-compact (not signed off): 1 passed; failed: design, bench, ... goals, record
   handoff exit 0
   handoff-grade1125 exit 0
   handoff-compact exit 2
   handoff-faulty exit 0 after 139 s
   DEF equal to r29
   DEF equal to r30
   DEF equal to r35
   DEF equal to r40

The four routed DEFs are byte for byte those of runs r29, r30, r35 and r40. The base, ECO 1 and
the grade passed their sign-offs with the release bars, with every own check, the spare reports,
ECO 1's counter proof (``PASS: 82 properties proved or reached in 9 tasks``) and the grade's proof
decision. The derivative's sign-off stopped on every check:

.. code-block:: text

   error run: design: there is no file build/compact/design.json

``make compact-layout`` did not write the derivative's design description, which only
``compact-source`` and ``compact-checks`` wrote, and ``make signoff`` signs the derivative off right
after its layout. In the working build it had been written earlier. The own clock-tree and crossing
checks on the derivative then failed for want of the sign-off's extraction, and ``make
handoff-compact`` for want of its layout. Commit 50a13f9 makes the layout target write the
description. The base's release sign-off also compared no lock (``not applicable: lock``),
because the clean checkout had no lock beside it; the link was made before ECO 1's sign-off, whose
lock check passed, as did the grade's.

Completion in the same build
----------------------------

The derivative's description had been written by ``compact-checks`` in this build, from the same
commit. In the same build, after ``make signoff``, the derivative was signed off with the release
bars, its own checks ran again on that sign-off's extraction, its hand-off views were written, and
the base was signed off again with the release bars and the lock:

.. code-block:: text

   compact --release exit 0 after 1032 s: SIGNOFF PASS ppe-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ppe --release exit 0 after 1061 s: SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   compact-checks exit 0 after 1061 s
   PASS: clock_tree
   PASS: crossings
   PASS: spare report
   handoff-compact exit 2
     MISS size 138.24 x 172.8 is not the die
     MISS bounding box (0.0, 0.0, 138.24, 172.8) is not the die

The derivative's release sign-off passed its record check against the rows of run r40. The
hand-off check then compared the derivative's LEF and GDS with the base's die, which it read from
``flow/outline.mk``. Commits 882adfe and a75b7ac give it the outline of the layout's own settings
(``HANDOFF_OUTLINE``). The checkout was brought to a75b7ac, whose changes since f1e4c6e are those
two make files and documents, and ``make handoff-compact`` ran again on the same build:

.. code-block:: text

   Hand-off check passed
   LEF /var/cache/ppe-rel15/main/build/handoff_compact/ppe.lef against /var/cache/ppe-rel15/main/build/handoff/ppe.lef
   Outline
     138.24 x 172.8 um, the reference 151.2 x 189 um
   Pin names
     822 pins, 822 in the reference
   Pin edges, order, layers and shape sizes
     west: 516 pins, smp_data[0] to smp_data[511]
     east: 162 pins, est_data[0] to est_ready
     south: 34 pins, test_mode to scan_out[15]
     north: 108 pins, sched_data[0] to apb_pslverr
   LEF comparison passed: the given outline, and the reference's pin names, edges, order, layers and shape sizes

The integration notes' pin map of the derivative comes from this LEF (``make pin-map-compact``).

What this run does not show
---------------------------

The four layouts were rebuilt and signed off in one build, but the derivative's sign-off, its
clock-tree and crossing checks and its hand-off passed only after ``make signoff`` had ended, and
the base's release sign-off with the lock compared ran after it too. Run r44 then ran ``make
signoff`` of commit 1ec1728, with both fixes, uninterrupted from a clean checkout. The hold breakdowns and the setup relation
tables were not run again: the layouts are those of r29, r30, r35 and r40 byte for byte, and those
runs' figures stand.
