r51: release 1.6 from a clean checkout
======================================

Run r51 is ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit 4fde555, which
carries the low-power derivative's settings of run r50 and its rows of ``runs/signoff.csv``,
followed by the hand-off targets. The checkout was new, with the lock beside it. ``make signoff``
now clears the build folders and reads the free space itself before it starts; the older release
builds of r44 and r47 had been removed first. A CI run of commit 4fde555 and one of f30572e ran
beside it.

.. code-block:: text

   commit 4fde555
   make signoff start Sat Dec 26 21:03:24 UTC 2026
   make signoff SIGNOFF_ARGS=--release exit 0 after 9262 s
   Cleared the build folders; 71 GB free under build/ (at least 60 GB needed)
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-grade1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe-lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
   handoff exit 0 after 58 s
   handoff-grade1125 exit 0 after 50 s
   handoff-compact exit 0 after 55 s
   handoff-lowpower exit 2 after 25 s
   handoff-faulty exit 0 after 32 s
   DEF equal to r29
   DEF equal to r30
   DEF equal to r35
   DEF equal to r46
   DEF equal to r50
   /dev/vda        252G   85G   48G  64% /

In one run without a stop, ``make signoff`` rebuilt the five layouts byte for byte to the DEFs of
runs r29, r30, r35, r46 and r50 and passed the five sign-offs with the release bars, each with its
lock and record checks (17 of 17 figures within 2% of ``runs/signoff.csv`` in each). The
low-power derivative's figures equal r50's rows, which are the ones this run compared:

.. code-block:: text

   figures: bench_latency_cycles=4604 bench_throughput_bursts_per_mcycle=215.1 synth_cells=52061
   die_area_um2=23888 core_area_um2=22563 cell_area_um2=8722.1 wire_length_um=4.2254e+05
   power_mw=51.074 period_ns=0.94117 setup_slack_ns=0.036163 hold_slack_ns=0.003546
   timed_endpoints=33216 exceptions=29 excepted_endpoints=324 max_delays_ns=0.94117

Every own check passed on each of the five layouts, three at a time, the hold budget among them:

.. code-block:: text

   PASS: hold budget, 689 hold cells and the capture stage at 1.27 times its functional need at FF   (base)
   PASS: hold budget, 689 hold cells and the capture stage at 1.27 times its functional need at FF   (ECO 1)
   PASS: hold budget, 788 hold cells and the capture stage at 1.38 times its functional need at FF   (grade)
   PASS: hold budget, 712 hold cells and the capture stage at 1.48 times its functional need at FF   (compact)
   PASS: hold budget, 473 hold cells and the capture stage at 1.47 times its functional need at FF   (low-power)
   PASS: every output port equal on every clk_core cycle of all 12 runs (1409781 cycles), the grade's copy against the derivative's

The spare report passed on the base, the grade and both derivatives, ECO 1's counter proof passed
(``PASS: 82 properties proved or reached in 9 tasks``), and the grade's target said that ECO 1's
proof holds for the grade. ``make handoff``, ``make handoff-grade1125`` and ``make
handoff-compact`` wrote and checked their views, and ``make handoff-faulty`` rejected every faulty
view.

``make handoff-lowpower`` stopped in its hand-off check: ``flow/config_lowpower.mk: no DIE_AREA``.
The check reads the outline from the settings file that the target names, and the derivative's
file includes the compact derivative's and gives no outline of its own. Commit 1f5f57a has the
target name the compact derivative's settings for the outline. In the same checkout, brought to
that commit, ``make handoff-lowpower`` then wrote the views from this run's build and passed:

.. code-block:: text

   handoff-lowpower exit 0 after 63 s
   Pin names
     822 pins, 822 in the reference
   Pin layers and shapes
     996 pin shapes compared
   LEF comparison passed: the outline, pin names, pin layers and pin shapes are the reference's

The derivative's LEF therefore has the compact derivative's outline and every pin in the same
place, layer and shape. The run took 154 minutes for ``make signoff`` against 118 for four layouts
in r47; the own checks three at a time kept the fifth layout and the hold budget checks to about
36 minutes more.

Not run: the hand-off target of the low-power derivative at commit 4fde555 (it ran at 1f5f57a, on
the same build), and the rebuilds of releases 1.0 to 1.5 from their own commits.
