r47: release 1.5 with the derivative of r46
===========================================

Run r47 is ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit c683643, which
carries the derivative's settings of run r46 and its rows of ``runs/signoff.csv``, followed by the
hand-off targets. The checkout was new, so its build folder began empty, and it had the lock beside
it. The free space was read before the run: the older release build of r41 was removed first, and
this session's build folders stayed on the disk (72 GB free at the start, 52 GB at the end). A CI
run of commit a70a6be ran beside the run's first quarter hour.

.. code-block:: text

   commit c683643
   /dev/vda        252G   61G   72G  46% /
   make signoff start Sat Dec 26 15:34:40 UTC 2026
   make signoff SIGNOFF_ARGS=--release exit 0 after 7095 s
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-grade1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   handoff exit 0
   handoff-grade1125 exit 0
   handoff-compact exit 0
   handoff-faulty exit 0 after 39 s
   DEF equal to r29
   DEF equal to r30
   DEF equal to r35
   DEF equal to r46
   /dev/vda        252G   80G   52G  61% /

In one run without a stop, ``make signoff`` rebuilt the four layouts byte for byte to the DEFs of
runs r29, r30, r35 and r46, and passed the four sign-offs with the release bars, each with its lock
and record checks (17 of 17 figures within 2% of ``runs/signoff.csv`` in each). The derivative's
figures equal r46's rows:

.. code-block:: text

   figures: bench_latency_cycles=4604 bench_throughput_bursts_per_mcycle=215.1 synth_cells=51896
   die_area_um2=23888 core_area_um2=22563 cell_area_um2=8741.1 wire_length_um=4.1583e+05
   power_mw=65.945 period_ns=0.94117 setup_slack_ns=0.03137 hold_slack_ns=0.005116
   timed_endpoints=33206 exceptions=29 excepted_endpoints=324 max_delays_ns=0.94117

Every own check passed on each of the four layouts (four clock-tree checks with the shift windows,
four crossing checks, four Vt shares, divider alignment, four-state reset, resets from random
starts, a record through a core reset and scan shift on each), the spare report passed on the
base, the grade and the derivative, ECO 1's counter proof passed (``PASS: 82 properties proved or
reached in 9 tasks``), and the grade's target said that ECO 1's proof holds for the grade, whose
patches touch neither counter file. ``make handoff``, ``make handoff-grade1125`` and
``make handoff-compact`` wrote and checked their views, the last with its LEF comparison by edge,
order, layers and shapes:

.. code-block:: text

   Hand-off check passed
   LEF comparison passed: the given outline, and the reference's pin names, edges, order, layers and shape sizes

and ``make handoff-faulty`` rejected every faulty view (``PASS: the hand-off check and the LEF
comparison rejected each fault``). The pin map of the derivative that ``make pin-map-compact``
writes from this run's LEF equals the one in the integration notes, which came from run r41's.

The run took 118 minutes, against 125 for r44, which had a trial beside it. The hold tables and
the setup relation tables were not run on this build; they are r46's, from the same DEF.
