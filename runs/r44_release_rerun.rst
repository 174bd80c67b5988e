r44: release 1.5 again, uninterrupted
=====================================

Run r44 is ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit 1ec1728, which
carries both make fixes that run r41 found (the derivative's layout target writes its design
description, and the hand-off check takes the derivative's outline), followed by the hand-off
targets. The checkout had the lock beside it. The build folders of r41 and of this session's work
stayed on the disk (72 GB free at the start, 52 GB at the end), and r45's trial ran beside the
run's first hour.

.. code-block:: text

   commit 1ec1728
   /dev/vda        252G   61G   72G  46% /
   make signoff start Sat Dec 26 12:25:50 UTC 2026
   make signoff SIGNOFF_ARGS=--release exit 0 after 7501 s
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-grade1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   handoff exit 0
   handoff-grade1125 exit 0
   handoff-compact exit 0
   handoff-faulty exit 0 after 215 s
   DEF equal to r29
   DEF equal to r30
   DEF equal to r35
   DEF equal to r40

In one run without a stop, ``make signoff`` rebuilt the four layouts byte for byte to the DEFs of
runs r29, r30, r35 and r40, and passed the four sign-offs with the release bars, each with its lock
and record checks. Every own check passed on each of the four layouts (four clock-tree and four
crossing checks among them), the spare report passed on the base, the grade and the derivative,
ECO 1's counter proof passed (``PASS: 82 properties proved or reached in 9 tasks``), and the grade's
target said that ECO 1's proof holds for the grade. ``make handoff``, ``make handoff-grade1125`` and
``make handoff-compact`` wrote and checked their views, the last with its LEF comparison by edge,
order, layers and shapes:

.. code-block:: text

   Hand-off check passed
   LEF comparison passed: the given outline, and the reference's pin names, edges, order, layers and shape sizes

and ``make handoff-faulty`` rejected every faulty view. The run took 125 minutes, longer than r41's
105 because a trial and its partial sign-off shared the machine with it.

The derivative's two misses of its hold budget stand, since the layout is r40's. The hold breakdowns
and the setup relation tables were not run again.
