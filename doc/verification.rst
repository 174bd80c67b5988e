Verification
============

The block is verified against a bit-exact Python model by a self-checking testbench written from
the specification and the interface, by assertions in the RTL for every crossing rule, by the
sign-off command's checks, and by the project's own checks of what that command does not measure.

Reference model and vectors
---------------------------

``model/`` models the whole block at transaction level: the correlator, the schedule queue and its
ages, the halves and drops, the seed table, the passes and solves, the records and the training
swap. Its sequencer runs whatever program the bench loads, word by word, with the halts, store
writes and resumes that the bench makes. It models the order of actions and not their cycles, so it
refuses a program whose records would depend on timing (for example an operation left running while
the next word starts another, or an EMIT that does not wait for a free record register).
``python3 -m model.make_cases`` writes the cases under ``tests/cases/`` for the width in the RTL,
and checks that every case gives its outcomes for any refinement latency from 85% to 100% of the
bound, with 1,500 cycles more in the program case for its halts. ``make test`` runs the model's own
tests, which include a comparison of the default program with the specification's table and a
regeneration of every case byte for byte.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it shows
   * - workload
     - eight bursts at the closest spacing, random ONUs, slots, leads and impairments, exchanged
       polarizations. It prints the worst latency (``FIGURE latency_cycles``), checks that every
       burst meets the bound with none dropped and that each preamble starts before the record of
       the burst ahead of it, and prints the sustained throughput in bursts per million ``clk_core``
       cycles (``FIGURE throughput_bursts_per_mcycle``)
   * - short_program
     - a program of its own: sync threshold at the peak and 2 above it in every lane, peaks on
       every real and imaginary term of the metric, held records, starts at the end of a capture,
       a full queue, age-outs, EMIT into a full record register, sequence-number wrap
   * - schedule
     - missing, late, stale and doubled schedule words, five silent slots and a burst; ``presetn``
       in mid-traffic and in every ``pclk`` cycle of a write and a read at eight phases
   * - drops
     - overrun, short burst, sync word not found, sequence-number gaps, backpressure
   * - onu_repeat
     - back-to-back bursts of one ONU, microcode writes refused while running, a split store
       write, SEED_CLEAR and COUNTER_CLEAR
   * - swap (four runs)
     - a training swap requested in each of the four passes
   * - core_reset
     - a core reset in mid-traffic, accesses during the reset, accesses in test mode, a scan
       shift, both resets at minimum length, reconfiguration and replay
   * - reset_sweep
     - a core reset in every cycle of a write and a read at four phases, both resets together
   * - program
     - sixteen bursts under the program that the case gives, with a halting word after each record,
       a different solve mask for each burst (all sixteen), a stop in pass 2 resumed at the solve
       and a stop in pass 4 resumed after it. Each halt is checked at the word, ``BUSY`` and record
       count that the model gives

Every run compares each record in full with the model's, whatever the solve mask, and checks one
transfer for each record, ``est_valid`` at 0 in reset, the APB protocol and the counters. The
exception is short_program, whose bursts the bench builds as it runs. It predicts each record
itself, from the schedule word and the default estimate, because its program makes no pass, and a
model test runs that program and confirms the rule. The twelve runs take about 12 s together in the
sign-off command's build.

Coverage and mutants
--------------------

The sign-off command measures 98.5% of lines and 97.8% of branches, and catches 29 of 30 drawn
mutants and 17 of 20 in control logic (bench commit of 03:10). The mutants that survive, and why no
port can show them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - reason
   * - a sample-buffer macro's chip enable stuck at 1
     - it only adds reads at the address that replay already holds; the data is the same or unused
   * - the record register loading on EMIT while full
     - the sequencer never issues EMIT while the register is full, and the register's contents are
       not read again before the next accepted EMIT reloads it
   * - a training-store read enable set in reset
     - it only adds reads of the active macro before the first pass, which no output uses and
       which cannot meet a write
   * - a burst start ignored in the capture's finish condition
     - a capture finishes in the cycle that writes its 64th word, so a start cannot meet a
       finished capture that has not yet ended; the guard is redundant

Own checks
----------

``make own-checks`` runs the checks that the sign-off command does not make. Each prints its
figures and a PASS or FAIL line, fails on anything that it cannot read, and rejects a faulty input
(``make own-checks-faulty``).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - what it measures
   * - check-clock-tree
     - insertion delay from the pin to every sink and skew of each clock at SS and FF, in both
       modes, with the divider flops left out of ``clk_core``'s figures; the divider tap
   * - check-crossings
     - the worst setup and hold slack for each pair of clocks at each corner and mode, on the
       sign-off command's own extraction of that corner, and the ten worst setup and hold paths of
       each pair
   * - check-vt
     - the SLVT share of standard cells and the core utilization
   * - check-divider
     - both divided clocks first rise on one ``clk_core`` edge after every reset, from random
       states and after scan shift, in four-state and two-state simulation
   * - check-scan
     - a pattern shifted through all sixteen chains of the final netlist
   * - check-xprop
     - no unknown control output after reset, from an unknown start, on the RTL and the
       synthesized netlist

``make timing-triage`` counts the failing and near-critical paths (under 50 ps by default) of the
sign-off command's path reports and of the crossing check's path files, by mode, corner, clock
pair, unit and endpoint class (SRAM input, port, scan input, ``clk_core`` into a divided clock,
other). It judges no slack, but stops on a report that it cannot read whole, and
``make timing-triage-faulty`` shows it rejecting the faulty reports in ``tests/cases/timing_triage``.

Not run
-------

The testbench has not run on the final netlist outside the sign-off command's gate-level check.
The four-state simulation covers reset only, not a workload.
