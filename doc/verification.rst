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
       a full queue, age-outs, EMIT into a full record register, sequence-number wrap, and a
       sync word placed only past position 447 with valid paused before the last word, which
       must not be found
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
       shift, both resets at minimum length, reconfiguration and replay; then a burst start and a
       schedule word in each cycle after a minimum core reset, and est_ready, a word and a burst
       start in the first cycle after each reset
   * - reset_sweep
     - a core reset in every cycle of a write and a read at four phases, both resets together;
       then accesses starting in each pclk cycle around a core reset, a core reset in each
       clk_core cycle of a write and a read, both resets at every offset, and writes in the first
       pclk cycle after presetn
   * - program
     - sixteen bursts under the program that the case gives, with a halting word after each record,
       a different solve mask for each burst (all sixteen), a stop in pass 2 resumed at the solve
       and a stop in pass 4 resumed after it. Each halt is checked at the word, ``BUSY`` and record
       count that the model gives

Every run compares each record in full with the model's, whatever the solve mask, and checks one
transfer for each record, ``est_valid`` at 0 in reset, the APB protocol and the counters. The
exception is short_program, whose bursts the bench builds as it runs. It predicts each record
itself, from the schedule word and the default estimate, because its program makes no pass, and a
model test runs that program and confirms the rule. The twelve runs take about 17 s together in the
sign-off command's build.

The repaired bench
------------------

The testbench in ``tb/`` and its cases test the schedule queue of one word and the halt that shows
the word to run next in ``STATUS.PC`` (specification, Schedule words and Execution). Release 1.6's
bench tested a queue of four words that paired the oldest word in its window, and a halt that kept
the halting word, and on the repaired block seven of its twelve runs fail. The runs and cases
changed as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run or case
     - what it shows
   * - every run
     - each word is sent no earlier than the previous slot's start (``make_cases`` refuses a case
       that breaks the rule), and each record's tag, ONU and slot are checked against its own
       burst's word
   * - short_program
     - at exact cycles, a word replaced by a newer one, a late word, a word in a burst's start
       cycle, an age-out in the cycle of a new word, and bursts at a lead of L_max and L_max + 1
   * - schedule
     - a missing word; a late word (lead 8) removed at its burst's start, with the next burst 1,000
       cycles later taking its own word; a stale word at L_max + 1 and a burst paired at exactly
       L_max; a silent slot at a spacing below L_max (words of ONUs 30, 31, 40, 32 and 33 with
       tags 0x7000, 0x7001, 0x7EEE, 0x7002 and 0x7003, the silent slot 1,000 cycles before the next
       burst), whose word the next burst's word replaces; silent slots whose words age out, one in
       the cycle of the next word; a word in another burst's start cycle
   * - drops, onu_repeat
     - as before, with words sent 120 to 250 cycles ahead
   * - program
     - a stop in the solve at the loop word in each of the four passes, read at ``STATUS.PC`` 2, 2,
       2 and 4 and resumed there, a stop in pass 2 and one in pass 4 resumed after the solve, and
       a halt while idle before burst 15 (``STATUS.PC`` 0). Every record is compared in all 160
       bits, and the bursts after the halted ones repeat their ONUs, so they start from the seeds
       that the resumed bursts wrote
   * - missing_word (in the program run)
     - eight bursts 1,500 cycles apart with words 1,400 cycles ahead, and eight 1,700 cycles apart
       with words 1,600 ahead, one word missing in each group, under a program of one pass and one
       solve: only those two bursts are dropped, in ``DROP_NO_WORD``

On the RTL of release 1.6 the repaired bench fails in short_program (record 162 differs from the
prediction), schedule (the late word's and the silent slot's records, for example record 6 carries
tag 0x7EEE, ONU 40 and slot 3 where its burst's word has 0x7002, 32 and 0), and program (the first
stop in a solve reads ``STATUS.PC`` 3 where 2 is expected, and ten records differ). The
missing_word case passes there too: under the MAC's rule the next word always comes after the
start of the burst whose word is missing, so the old queue had nothing to pair it with. On the
repaired RTL all twelve runs pass on the base, ECO 1, the grade and the low-power copy, with 98.5%
of the lines and 97.8% of the branches covered and 30 of 30 and 18 of 20 mutants killed, the same
two control survivors (91 and 109) as before. With the release bars, which count the design's own bench
alone, the base's draw is caught 29 of 30 times and 17 of 20 in control logic: mutant 24 (the
clock enable of sample-buffer macro ``u_sbuf_a0`` stuck at 1) and mutant 97 (the training store's
read enable set by reset in ``ppe_replay``) only read a macro outside a pass, whose data no load
takes, and only the extra bench's macro checks catch them (``a macro read with no burst since the
core reset``, in its workload run).

Resets
------

Each reset requirement of the specification (Resets) is covered by the runs below. A core reset
and ``presetn`` are 16 ``clk_core`` and 4 ``pclk`` cycles long wherever the row says minimum
length, and the bench asserts them at random points of a cycle unless the row names a cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - requirement
     - run
     - what is checked
   * - ``rst_core_n`` alone in mid-traffic
     - core_reset, reset_sweep
     - A core reset during a pass, with a read in flight, held for a few hundred cycles
       (core_reset) or at minimum length (reset_sweep). Every register and store word then reads as
       cleared, and no word or burst sent during the reset or its release is counted.
   * - ``presetn`` alone in mid-traffic
     - schedule
     - Pulses of 4 to 12 ``pclk`` cycles while the case plays. Every record still matches the
       model, and the configuration is kept.
   * - APB access in the first cycle after ``rst_core_n``
     - core_reset, reset_sweep
     - Writes back to back from the first ``pclk`` cycle after ``rst_core_n`` rises are refused
       until the core has left reset, and the first one taken acts. The flag sweep below starts
       accesses in each ``pclk`` cycle around a minimum core reset.
   * - APB access in the first cycle after ``presetn``
     - reset_sweep
     - Eight writes whose setup is sampled on the first ``pclk`` edge after ``presetn`` rises, at
       four ``clk_qtr`` phases, are done and read back.
   * - ``smp_`` and ``sched_`` in each cycle after ``rst_core_n``
     - core_reset
     - A burst start, or a schedule word with a burst 80 cycles after the reset, in each
       ``clk_core`` cycle from 1 to 56 after ``rst_core_n`` rises, each after a minimum core reset
       of its own. SEQ_NUMBER and DROP_NO_WORD show whether the input was taken. Both ports must
       switch once, at the same cycle, from ignored to taken, between cycle 35 (two synchronizer
       cycles and 8 ``clk_qtr`` cycles) and cycle 49. The RTL takes both from cycle 36.
   * - ``est_ready`` after ``rst_core_n``
     - core_reset
     - ``est_ready`` is 1 from the fifth cycle of a minimum core reset on. Nothing leaves the port,
       and the first record after the reset is transferred once.
   * - a record waiting at the port through ``rst_core_n``
     - check-record-reset
     - The same with a record on the port as the reset falls. It must be dropped whole with
       ``est_valid`` at 0 from the third edge (see below).
   * - ``smp_``, ``sched_`` and ``est_ready`` in the first cycle after ``presetn``
     - core_reset
     - A record waiting at the port is taken by ``est_ready`` in the first ``clk_core`` cycle after
       a minimum ``presetn``, and a schedule word or a burst start in that cycle gives its record.
   * - ``rst_core_n`` alone at minimum length
     - reset_sweep, core_reset
     - Every core reset of the sweeps above and below.
   * - ``presetn`` alone at minimum length
     - schedule, reset_sweep, core_reset
     - The ``presetn`` sweep, the first-cycle writes and the first-cycle data ports.
   * - both resets together at minimum length
     - reset_sweep, core_reset, check-reset-start
     - ``presetn`` falls from 6 ``pclk`` cycles before to 8 after ``rst_core_n`` (15 trials). A
       write in the first ``pclk`` cycle after ``presetn`` is refused with no effect or acts, and
       STATUS, SYNC_LO and PRE_ADDR read as cleared. Both resets also follow the scan shift
       (core_reset) and start every run from power-up (check-reset-start).
   * - a random start state of every register
     - check-reset-start, check-xprop, check-divider
     - check-reset-start draws every register and memory word of ``ppe`` at random in two states
       (three seeds), ends both power-up resets after their minimum number of edges, reads back
       every register and all 32 store words as cleared, and then passes the reset_sweep and
       workload runs. A store that clears only its lower 16 words fails it, and passes from the
       zero start that the sign-off command's bench uses. check-xprop starts from unknown values in
       four states, and check-divider from random counter states.
   * - a core reset in each cycle of an APB transfer
     - reset_sweep
     - A minimum core reset in each of 90 ``clk_core`` cycles from the setup of a write and of a
       read, which places one in every ``clk_qtr`` cycle of the request and of the acknowledge, and
       one in each ``pclk`` cycle at four phases. A read gives ID or ``apb_pslverr``, the write's
       register reads as cleared, and a write issued right after acts exactly when it is not
       refused.
   * - ``presetn`` in each cycle of an APB transfer
     - schedule
     - ``presetn`` in each ``pclk`` cycle of a write and a read, at eight ``clk_qtr`` phases. The
       write is done whole or not at all, the read changes nothing, and the next access gets its
       own data.
   * - the core-in-reset flag in each cycle
     - reset_sweep
     - A write and a read starting in each ``pclk`` cycle from 2 before to 10 after a minimum core
       reset falls, at four phases of the fall. An access that starts 4 or more ``pclk`` cycles
       after the fall and before the domains can have left reset completes in its first access
       cycle with ``apb_pslverr``. One that starts after the release and the flag's synchronizer is
       taken, only one that started earlier may be cut, and a write acts exactly when it started
       after the fall and was not refused.

One reset requirement was missed by the frozen RTL and is now met. With a record waiting at the
port, ``est_valid`` stayed 1 after the third ``clk_core`` edge after ``rst_core_n`` fell and dropped
after the fourth, where the specification (Core reset) requires 0 from the third: the two-flop
synchronizer asserts the synchronized reset after the second edge, the registered ``rst_core``
follows after the third, and the output register was cleared on the fourth. The output register
now clears ``est_valid`` from the synchronized reset itself, one edge ahead of ``rst_core``, and
check-record-reset passes. It stays outside the sign-off command's bench, whose twelve runs are
taken. It runs outside the sign-off command's bench, because a failing bench run stops the coverage
and mutant checks.

Coverage and mutants
--------------------

The sign-off command measures 98.5% of lines and 97.8% of branches. Of its drawn mutants it catches
30 of 30, and 18 of 20 in control logic. The design's own bench alone, which is what counts at a
release, catches 29 of 30 and 17 of 20.

The two mutants that the own bench misses, a sample-buffer macro's chip enable stuck at 1 and the
training-store read enable set in reset, read a macro right after reset and change nothing else.
The macro checks in ``tb/ppe_tb_macros.sv`` catch both. They are bound into the macro models, and
the main bench may not reach inside the design, so they run as an extra bench of the sign-off
configuration (the workload, reset_sweep and core_reset runs again), which counts for coverage and
mutants but not at a release. Each check fails the run as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - fails on
   * - macro reads after reset
     - any macro read between the end of a core reset and the first burst start, because the
       specification lets only replay of a busy half read the sample buffer, only a pass read a
       training macro, and only a taken burst reach the seed table
   * - sample-buffer read length
     - more than 1,100 ``clk_core`` cycles of reads of one sample-buffer macro without a pause. A
       pass reads its 512-symbol window at one symbol per ``clk_half`` cycle (1,024 cycles and the
       fill, 1,028 in the bench), and the buffer is then idle until the next pass
   * - macro clock edges
     - a macro clock that rises while ``clk_core`` is low, outside the cycle in which
       ``test_mode`` switches, because every macro runs on ``clk_core`` or a divided clock that
       rises with it
   * - macro clock gaps
     - a macro clock that stays low for more than 40 ns outside a core reset. The slowest clock,
       ``clk_qtr``, rises every 3.8 ns in function, and in test mode every divided clock is
       ``clk_core`` at 10 ns

A second draw of mutants (``--seed 2``, for review only) was caught 25 of 30 times and 18 of 20
in control logic before the tests below were added. The survivors and what now shows them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - test
   * - ``clk_core`` stuck at 0 at the ``clk_half`` mux (``ppe_clock_mux``), so that test mode
       stops ``clk_half``
     - macro clock gaps, in the core_reset run's test-mode accesses and scan shift, at the
       training macros
   * - the pass end taken in DRAIN instead of RUN for the read enable (``ppe_replay``), so that
       replay reads the sample buffer until the next pass starts
     - sample-buffer read length
   * - the clock pin of sample-buffer macro ``u_sbuf_a0`` inverted
     - macro clock edges
   * - the correlator's search flag held at 1 after reset (``ppe_correlator``), so that the
       search goes on past group 27 and decides again at valid cycle 60
     - short_program's late sync word, whose valid pause lets that second decision reach the
       capture before the last word
   * - the capture's decision inverted (``ppe_capture``)
     - none can show it (see the table of survivors below)
   * - bit 10 of lane 3's shifter input stuck at 1 (``ppe_solver_shift``)
     - open
   * - bit 0 of the covariance exponent inverted (``ppe_solver``)
     - open

With these tests the second draw is caught 28 of 30 times and 19 of 20 in control logic, with one
more control mutant proved equivalent. The design's own bench alone catches 25 of 30 and 19 of 20,
because the first three tests above are macro checks of the extra bench. The two solver mutants
are still open. Lane 3's shifter carries the imaginary part of the cross covariance and of two
terms of the inverse, and bit 10 reaches the mantissa only where the shift is under 11. The
exponent is set by the highest bit of the covariance, and an inverted bit 0 shifts the covariance
one place too far or too short, which the determinant's own normalization may take up. Every
burst of the cases comes from the model at one nominal amplitude, so both need bursts at other
signal levels, which means new model cases, to be tried.

Two mutants of the recorded draw and one of the second draw survive, and no port, register read
or bench assertion can show them:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - reason
   * - the record register loading on every EMIT (``emit && out_free`` stuck at 1 in
       ``ppe_output``)
     - The register is copied into a port slot on the first ``clk_core`` edge after its toggle,
       which always comes before the next ``clk_qtr`` edge, and that copy is its only reader. While
       it is full no toggle happens, so a record loaded by a refused EMIT is overwritten by the next
       accepted one before anything reads it. The register's name does not survive into the
       netlist that the mutant check simulates, so a bench assertion cannot reach it either.
   * - a burst start ignored in the capture's finish condition (``!burst_start`` stuck at 1 in
       ``ppe_capture``)
     - With a burst start, the decision and the word write are both held off, so the mutant
       finishes a capture only when it is live, has 64 words and has decided. The correlator
       decides before the last word (the RTL assertion ``decision_before_last_word``), so every
       capture finishes in the cycle that writes its 64th word and is no longer live afterwards.
       The mutant changes no signal in any reachable state.
   * - the capture's decision inverted (``decision_now`` in ``ppe_capture``, second draw)
     - The mutant sets ``decided`` in the first cycle after a burst start and copies the
       correlator's found flag and position in every cycle but the one in which ``corr_done`` is
       1, so after that cycle it holds the values that the design takes in it. The correlator
       sets them with ``corr_done`` and keeps them until the next burst start. They are read only
       when the capture finishes, at its 64th word, and ``corr_done`` comes through five
       registers after the 28th valid cycle, so at least 25 valid cycles earlier. ``decided`` itself
       gates only that finish, which cannot come before the 64th word either way.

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
       modes, with the divider flops left out of ``clk_core``'s figures; ``clk_core``'s whole
       domain in shift (all three trees) against ``clk_core``'s cap at SS and its skew limit; the
       divider tap; the register that each clock's port budgets count from, measured again with
       every register clocked
   * - check-crossings
     - the worst setup and hold slack for each pair of clocks at each corner and mode, on the
       sign-off command's own extraction of that corner, and the ten worst setup and hold paths of
       each pair
   * - check-vt
     - the SLVT share of standard cells and the core utilization
   * - check-divider
     - both divided clocks first rise on one ``clk_core`` edge after every reset, from random
       states and after scan shift, in four-state and two-state simulation
   * - check-divider-netlist
     - the same trials on the final netlist, with the divided clocks read at register clock pins at
       the ends of both trees and the scan chains shifting in test mode. The netlist has no delays,
       so the check covers the divider's logic, its hold at count 3, the clock muxes and the tap's
       wiring, and leaves their timing to the sign-off
   * - check-scan
     - a pattern shifted through all sixteen chains of the final netlist, with ``smp_data``,
       ``smp_valid`` and ``smp_start`` random on both ``clk_core`` edges, and every capture
       register (``u_capture/bus_data``, ``bus_valid``, ``bus_start``) checked on every edge to
       take its scan input, with any register that takes D named. It shows that D is deselected
       while shifting, so the shift-mode hold need on the ``smp_`` inputs into D, which the
       sign-off times, is not a real one (specification, Hold margins)
   * - check-xprop
     - no unknown control output after reset, from an unknown start, on the RTL and the
       synthesized netlist
   * - check-reset-start
     - the reset_sweep and workload runs in the simulator from three random two-state starts of
       ``ppe``, with both power-up resets at minimum length and every cleared register read back
   * - check-record-reset
     - the core_reset run with a record waiting at the port as a minimum core reset falls
   * - check-hold-budget
     - the specification's hold budget on the layout: the hold cells in the final DEF, and the
       capture stage's hold delay at FF in the functional mode against its functional need at FF.
       The stage is the ``smp_`` inputs and the capture registers' writes into the sample buffer,
       each path once, timed as ``make capture-hold`` times them on the sign-off command's
       extraction. The ratio against the shift need at FF is printed and not judged. A first step
       writes the figures to a file and a second judges them, and ``make hold-budget-faulty`` shows
       the judge passing run r46's figures and failing run r40's on each bound

In scan shift the constraints choose the register that the port budgets count from while they are
read, among the registers that then have a clock. The kit's clock-gate views make the gate's
open-gate arc depend on the test enable, so with ``scan_en`` held at 1 the timer passes no clock
through the 33 clock gates. In run r34 the clock-tree check therefore read its reference from the
register nearest the mean of the 4,377 ungated ``clk_core`` registers (320.013 ps at SS), while
the sign-off, whose gate views carry no such condition, counted from the register nearest the mean
of all 7,203 (320.489 ps). The two references lay 0.48 ps apart at SS and 1.05 ps at FF. The check
now reads the same clock-gate views as the crossing report and measures each reference again with
every register clocked, and it fails where the reference lies more than 0.1 ps further from the
mean than the nearest register. ``own-checks-faulty`` runs it on the kit's views in shift at SS,
where it must fail. The check prints a register's late arrival without derates and the sign-off
the midpoint of its early and late arrival with derates, so one register's two figures differ by
about 10 ps (330.7 and 320.5 ps for ``u_solver/work[3][11]`` at SS).

``make timing-triage`` counts the failing and near-critical paths (under 50 ps by default) of the
sign-off command's path reports and of the crossing check's path files, by mode, corner, clock
pair, unit and endpoint class (SRAM input, port, scan input, ``clk_core`` into a divided clock,
other). It judges no slack, but stops on a report that it cannot read whole, and
``make timing-triage-faulty`` shows it rejecting the faulty reports in ``tests/cases/timing_triage``.

``make hold-buffers`` lists every hold cell on the sign-off command's extraction at SS and FF in
both modes. Each line gives the cell's delay on the worst hold path through its first load, that
path's slack and the summed delay of every hold cell on the path. The need of a path is the delay
that it lacks, with its hold cells taken out, to reach 5 ps of hold slack: 5 ps less the path's
natural slack (its slack less its hold-cell delay), or zero where that is negative. A path is
named by its endpoint and counted once, at its governing scene, which is the scene where its need
is largest. A path that a scene does not time (a scan input in the functional mode, or a path
under a hold false path) needs nothing in that scene. A cell takes its endpoint class and its path
from the first scene that times it, functional mode first, because in shift every register is on
``clk_core``.

The first table gives, by endpoint class and stage, the cells and their summed delay, the paths and
their need, and the ratio of delay to need. A cell's delay is taken at FF in the mode of its path's
governing scene, and the table says how many cells took it from each FF scene. A path whose cells
come from several stages is counted in the stage that put the most delay on it. Two tables follow
by endpoint class: how many paths each scene governs, with the paths that need nothing in any scene
apart, and the need summed in each scene beside the governing sum, so that you can see why a scene
governs. The cells by clock pair in each scene, the ten largest groups by endpoint class and unit,
and the west port inputs (``smp_`` into the capture registers) beside the capture registers' writes
into the sample-buffer macros, by stage and scene, come last. A stage is read from its DEF, or from
a list of the hold cells that it added (one name a line), given ahead of the DEF that contains
them. The table stops on a listing of the older form without the path's slack, on a missing scene
and on listings that name different hold cells.

``make capture-hold`` times each of the 514 capture registers at SS and FF in both modes: the slack
and hold-cell delay of its input path, and the slack and natural slack (without its hold cells) of
each of its writes into the sample buffer. An input with no hold path from its port fails the
check, unless a hold false path of that scene's constraints names the port and the register's D
pin (or the register), with no ``-through``. The check reads the exceptions back from the timer's
own copy of the constraints, so lists, variables and wildcards in the constraints count, but an
exception that names a clock in place of the port or the register does not. Such an input is
reported as untimed and needs nothing in that scene. Each scene is reported on its own: cells, delay and need
of the inputs and of the writes, each path once. From the worst write of each register it also
gives how far each register's clock could move earlier without new delay on its writes, within
the port-register window and ``clk_core``'s skew limit, and what that would save on the inputs. A
move is shared by all four scenes as the same share of the register's clock arrival. The last
table takes the inputs and the writes together, in each scene and at each path's governing scene.
Its governing row takes each hold cell's delay at the governing scene of the neediest path through
it, and the row below takes the same cells at FF in that scene's mode. Each row gives the ratio of
the hold delay to the need, which is printed and not judged.

``make hold-checks-faulty`` shows both rejecting the faulty inputs in ``tests/cases/hold_breakdown``,
a missing listing, a missing extraction, and functional constraints without the sample bus's
minimum input delay, which leave the inputs untimed with no exception to say why. Each case must
fail for its stated reason, so an input that is rejected for another reason fails the target.

Spare cells
-----------

From release 1.3 the layout carries spare cells (specification, Spare cells). The spare flops are
on no chain and no clock tree, so the three checks that count registers set aside exactly the
flops whose names begin with ``spare_`` and whose clock, D, SI and SE are all on tie nets. Each
prints how many it set aside, names any flop with the prefix that has a live pin, and still fails
on every other flop that is unchained or unclocked. Each faulty case joins one pin of
``spare_000_flop`` to the net of the same pin on the nearest scan flop, so that the flop is no
longer set aside. The cases run in ``make own-checks-faulty``, and alone in
``make spare-checks-faulty``.

.. list-table::
   :header-rows: 1
   :widths: 26 16 30 28

   * - check
     - input
     - faulty case
     - must fail with
   * - floorplan and scan check of CI (``check-floorplan``)
     - placed layout
     - floorplan_spare (SE live), floorplan_spare_clock (clock live)
     - ``on no chain: spare_000_flop``
   * - chain tracer of ``check-scan``
     - final netlist
     - scan_spare (SE live)
     - ``on no chain: spare_000_flop``
   * - ``check-clock-tree``
     - final layout
     - clock_tree_spare (SE live, so the flop's tied clock pin is checked)
     - ``spare_000_flop/CLK has no clock``

``make spare-report`` measures the spares on the placed layout and, where it exists, on the routed
one. It fails on a layout that it cannot read whole and on any rule below that the layout misses.
``make spare-report-faulty`` shows it rejecting the placed layout with every spare cell and spare
net taken out, for the reason ``no spare cells``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - rule
   * - names
     - every instance with the prefix is named ``spare_<NNN>_<role>``
   * - share
     - spares are 2.0 to 3.0% of the standard cells (macros, tap, filler and decap cells aside),
       where the plan's figure is about 2.6%, and under 2.0% of their area
   * - distance
     - every register, the spare flops aside, lies within 15 um of a cluster's centre
   * - capacity
     - within 30 um of every register lie spares for two patches of a 16-bit compare and its gate,
       8 NAND4, 8 NOR4, 2 AND2 and 2 inverters
   * - loss counters
     - the spares within 30 um of any bit of each loss counter against one patch, and of the four
       capture counters together against four, which the report prints and does not judge

Shift windows after routing
---------------------------

A stage of the flow sets the divided trees' latest shift sinks inside their windows on the routed
wires, by swapping clock cells to their twin in the next threshold voltage (specification, Clock
balance in scan shift). The twins run from RVT to LVT, and in the 1.125 GHz grade on to SLVT. The
stage prints every trial, and where no swap lands a tree inside its window it warns and still ends
with status 0, so it judges nothing. It stops when the extraction rules give no via resistance, and
the step that applies the swaps stops on a cell without a twin of the same footprint. The verdict
is the clock-tree check's on the final layout, which fails a tree whose latest sink in shift at SS
lies outside its window.

``make shift-windows-faulty`` runs the stage on the filled layout with the cell that the
``clk_qtr`` mux drives replaced by a hold delay cell (HB3xp67) of the same footprint and pin
places, so that the routed wires still reach its pins and the tree ends far too late. Because the
stage only warns, the target judges its message and not its status. It passes only when the log
holds ``clk_qtr ends at ... ps in shift, outside its window``, and it fails when the stage ends
with status 0 and no such message, or stops without it.

ECO 1
-----

ECO 1's RTL, model and test changes are a patch that ``make eco1-source`` applies to a copy of the
project in ``build/eco1/source/``. Every check of the base stays as it is, and the patch leaves the
vectors unchanged.

The patched bench keeps the twelve runs of the design description and their 40 s limit. Every run
reads ``ID`` as 0x50504502. Two runs drive a loss counter to 0xFFFF by real events after their
case, chosen by a plusarg.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - run
     - counter
     - events
   * - drops ``+saturate=no_word``
     - ``DROP_NO_WORD``
     - a burst start in every cycle, with no schedule word
   * - onu_repeat ``+saturate=words_lost``
     - ``WORDS_LOST``
     - a schedule word in every cycle, each replacing the word before it

Each of the two clears the counters, drives its counter to 0xFFFE and then to 0xFFFF, sends 1,000
more events and checks that the counter holds, and clears it at 0xFFFF. It then drives the counter
to 0xFFFF again and clears it with a write in the middle of a stream that adds 1 in every cycle.
The value read afterwards tells which event the clear removed last, and that event must lie within
the cycles of the write, so no event before the clear is left and none after it is lost. All
seven counters are read and checked after every step. In onu_repeat a word that ages out in the cycle in which
the next word arrives takes the counter from 0xFFFD to 0xFFFE with one loss, and the next word's
own age-out takes it to the top.

``make eco1-bench`` runs the sign-off command's lock, design, bench, coverage and mutant checks on
the copy, and CI runs its lock, design and bench checks. ECO 1's whole sign-off runs the patched
bench on ECO 1's netlist in its gate simulation. ``make eco1-test`` runs the copy's model tests,
which check the counters' top and the clear in the model, that ``WORDS_LOST`` stops
at 0xFFFF while ``BURSTS_DONE`` counts on, and that the vectors regenerate byte for byte.

``make eco1-proof`` proves the five loss counters on the patched RTL from a free start state and
without a bound (PDR and k-induction), with covers that show each case is reached. The proof's
notes (Loss counter proof) list its properties. It reads ``ppe_capture`` and
``ppe_sched_queue`` with free inputs and proves that, in every cycle, the count is the old count
plus the increment up to 0xFFFF, stays at 0xFFFF, becomes 0 after a clear whatever the increment,
and leaves 0xFFFF only by a clear. The queue loses at most one word a cycle, so ``WORDS_LOST``'s
increment is one bit. The target fails unless every
property is proved and every cover reached, so an undecided or timed-out task fails it. ``make
eco1-proof-faulty`` plants a ``DROP_SHORT`` that wraps (``tests/cases/eco1_proof``) and passes only
if the proof fails on ``DROP_SHORT`` and on no other counter. CI runs the proof on every landing.

The change in the metal is checked at each step of its build, and each check rejects faulty
inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - step
     - check
     - faulty inputs
   * - ``eco1-patch-file``
     - the patch regenerated from the change description and the base's routed DEF equals the
       committed one
     - ``make eco1-patch-file-faulty``: the base's routed DEF with spare_055_nor4_1, one of the
       patch's spares, moved 10 um along its row, which must fail with the check's verdict and a
       difference that names that spare
   * - ``eco1-apply``
     - the netlist edit refuses any cell added, removed, moved or resized, and any moved pin whose
       old net is not the one that it is on in the base
     - ``make eco1-apply-faulty``: an unknown instance, a wrong old net and an unknown net
       (``tests/cases/eco1_patch``), each of which must stop the edit with the message that its
       file gives
   * - ``eco1-route``
     - every touched net of two pins or more routed with no router DRC violation; every section of
       the DEF but the nets, and every held net, byte for byte as in the patched DEF; the touched
       nets' connections unchanged and their new wiring off M8, M9, V7 and V8; no DRC, antenna or
       wiring fault in the whole layout
     - ``make eco1-route-faulty``: ten faults planted in copies of the routed DEF (below)
   * - ``eco1-gds``
     - every via of the DEF found in the GDS
     - ``make eco1-gds-faulty``: a GDS streamed from another folder, whose signal vias are lost,
       must fail with ``lacks vias``

.. list-table:: Faults planted in the routed DEF (``tests/cases/eco_route``)
   :header-rows: 1
   :widths: 25 20 55

   * - fault
     - rejected by
     - failure must hold
   * - held-wire-moved
     - comparison
     - ``held net``
   * - held-net-dropped
     - comparison
     - ``other nets``
   * - component-moved
     - comparison
     - ``section COMPONENTS``
   * - pin-moved
     - comparison
     - ``section PINS``
   * - power-wire-moved
     - comparison
     - ``section SPECIALNETS``
   * - patch-unrouted
     - comparison
     - ``not routed``
   * - patch-on-m8
     - comparison
     - ``frozen layers M8``
   * - patch-reconnected
     - comparison
     - ``connections``
   * - patch-short
     - layout check
     - ``DRC violations``
   * - patch-open
     - layout check
     - ``wiring faults``

ECO 1's own sign-off configuration then runs the frozen check against the base's routed DEF, with
its goals of no cell added, removed, moved or resized and exactly the patch's nets rerouted (the
integration notes, Metal-only changes), and ``make signoff`` runs every own check again on ECO 1's
layout.

1.125 GHz grade
---------------

The grade's copy is ECO 1's patched copy with the grade's two correlator patches applied after it
(specification, 1.125 GHz grade). It keeps ECO 1's patched bench and vectors, the twelve runs of
the design description and their 40 s limit, and every RTL assertion. The capture unit's assertion
that the correlator decides before the last preamble word (``decision_before_last_word``) covers
the metric stage. The sync word copy adds two assertions in the correlator: the copy holds after
every cycle without the phase flag, and after a cycle with the flag it holds the word of that
cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - check
     - run by
     - what it covers
   * - lock, design, bench, coverage and mutants of the sign-off
     - ``make grade1125-bench``, and lock and design in CI
     - the patched bench on the grade's RTL, with the macro checks as the extra bench
   * - gate simulation
     - the grade's whole sign-off
     - the patched bench on the grade's synthesized and final netlists
   * - equivalence
     - the grade's whole sign-off
     - the final netlist against the grade's own synthesis of its copy
   * - rtl
     - the grade's whole sign-off
     - the final netlist against the grade's RTL
   * - frozen
     - the grade's whole sign-off
     - the ports, pins and outline of release 1.3's base layout, and M8, V8 and M9 unchanged
   * - sdc and exceptions
     - the grade's whole sign-off
     - the grade's periods and port budgets, and every ``set_max_delay`` within 0.8889 ns
   * - own checks, spare report
     - ``make grade1125-checks``
     - the same checks as on the base, at the grade's period
   * - early check
     - CI, on the grade's global placement
     - the grade's constraints and taps before routing

On the grade's copy the bench passes with a worst burst latency of 4,603 cycles and 215.1 bursts a
million ``clk_core`` cycles, and the same two mutants survive as on the base (numbers 91 and 109).

The loss counter proof reads ``ppe_capture`` and ``ppe_sched_queue`` alone. ``make
grade1125-proof`` takes the changed files from the headers of the grade's patches and runs ECO 1's
proof on the grade's copy when a patch changes either module's file. Otherwise it states that ECO
1's proof holds for the grade. It fails when it cannot read the headers. The two patches change
the correlator, the top level and the documents only, so the proof is not run again.

``make grade1125-proof-faulty`` shows the decision and the proof acting on a series that changes
the capture unit. It appends ``tests/cases/grade1125_proof/series`` to the grade's series, which
plants a ``DROP_OVERRUN`` that wraps at 0xFFFF, builds a copy of the grade with that series in
``build/grade1125_proof_faulty`` and runs ``make grade1125-proof`` on it. The case passes only if
the target decides that the proof must run, the target then fails, and the proof's PDR tasks fail
on ``DROP_OVERRUN`` and on no other counter. Given a planted patch that changes only the
correlator, the case fails and reports that the decision skipped the proof.

Setup slack by relation
-----------------------

``make setup-relations`` reads the sign-off's setup report of the functional mode at SS and prints
the worst slack of each setup relation with its span in ``clk_core`` periods, the slack that each
would have at another ``clk_core`` period, and the zero-slack period with the relation that sets
it (specification, 1.125 GHz grade). ``RELATION_REPORT_PERIOD`` is the period of the reports
(941.17 ps unless you give another) and ``RELATION_PERIOD`` the other period (the grade's 888.88 ps
unless you give another). The sign-off lists the five worst endpoints of each path group, so only
each group's worst path is exact there, and the table gives the other relations as bounds. ``make
setup-relations-exact`` first times the layout on the sign-off's extraction with the crossing
check, whose paths of every clock pair make every relation exact.

The table fails on a report that it cannot read whole, on a missing group of ``clk_core``,
``clk_half`` or ``clk_qtr``, on a path of a clock pair that is no setup relation of the block, on a
path whose launch and capture edges are not its relation's span apart, and on a zero-slack period
that the reports cannot decide. ``make setup-relations-faulty`` runs it on the reports in
``tests/cases/setup_relations``, which carry r29's worst slacks. The well-formed report must pass
and each other case must fail for its stated reason.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - input
     - fault
     - failure must hold
   * - whole_func_ss.rpt
     - none (it passes with zero slack at 911.9 ps, from ``clk_core`` to ``clk_core``)
     -
   * - cut_path_func_ss.rpt
     - the ``clk_qtr`` path stops at its capture clock pin, before its slack
     - ``ends before its slack``
   * - no_qtr_group_func_ss.rpt
     - no ``clk_qtr`` group
     - ``missing report section``
   * - short_span_func_ss.rpt
     - the ``clk_half`` path captured one ``clk_core`` period after its launch
     - ``not 2 x 941.17 ps``
   * - undecided_func_ss.rpt
     - the ``clk_qtr`` group's worst path at +50.0 ps, so an unlisted ``clk_qtr`` to ``clk_qtr``
       path could reach zero slack at up to 928.7 ps
     - ``not decided by these reports``
   * - a sign-off folder with no report
     -
     - ``cannot read``
   * - no report at all
     -
     - ``no group report``

``make flow-relations`` (``make grade1125-relations`` for the grade) prints the same table for a
stage of the flow at the slow corner, ``3_place`` unless ``RELATION_STAGE`` names another. Before
the tree it times ideal clocks, with the planned latencies where the layout settings give them, as
the grade's do (``RELATION_IDEAL=1`` leaves them out), and after it the built trees. It also lists
the twenty worst ends of the two classes that ideal clocks misread, the ``clk_qtr`` to ``clk_core``
crossings and the writes into the sample buffer, so that you can compare placed and post-tree timing
path by path. It is a report for the run records and judges nothing.

Hand-off views
--------------

``make handoff`` checks the views that it writes. ``make handoff-grade1125`` then compares the
grade's LEF with release 1.3's (``scripts/compare_lef.py``). The outline must be the same, every pin
of release 1.3 must be there with no pin added, and each pin must have the same layers and the same
shapes, to half a nanometre. ``make handoff-faulty`` gives the view check a faulty copy of the views
and the LEF comparison a faulty copy of the LEF, and passes only when each fault is named.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - fault
     - rejected by
     - failure must hold
   * - the slow timing model in place of the fast one
     - view check
     - ``as if the slow corner were loaded``
   * - the functional constraints at SS left unresolved, still sourcing the budget helper and
       reading the environment
     - view check
     - ``sources``, ``read the environment``
   * - ``est_ready``'s setup budget at FF in shift 10 ps off its resolved value
     - view check
     - ``ppe_shift_ff.sdc: ... est_ready``
   * - the outline 0.216 um wider
     - LEF comparison
     - ``outline ... where the reference has``
   * - ``sched_valid`` renamed
     - LEF comparison
     - ``pins of the reference that are missing ... sched_valid``
   * - ``est_ready``'s first shape 0.144 um further along its edge
     - LEF comparison
     - ``pin est_ready: shape``
   * - ``smp_start``'s shapes one metal layer up
     - LEF comparison
     - ``pin smp_start: layers``

Compact derivative
------------------

The derivative carries the grade's netlist, so its function checks are the grade's: the sign-off
configuration ``signoff/ppe_compact.toml`` runs the grade's bench on the grade's copy, with gate
simulation, mutants and coverage, and proves the routed netlist equal to the grade's synthesis at
888.88 ps. Its own checks are the base's, run on its layout by ``make compact-checks`` with the
spare report, and ``make compact-hold-tables`` gives the hold-cell breakdown and the capture
stage's table.

These checks and tools were added for it, each seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - check
     - bad input
     - must fail with
   * - floorplan check with the window of the layout's settings (``FLOORPLAN_UTILIZATION``)
     - a window of 0.73 0.60; the base's upper bound of 70% on r40's placed layout
     - ``is not a window``; ``utilization 71.1% outside 60 to 70%``
   * - LEF comparison of a new outline (``scripts/compare_lef.py --outline``)
     - release 1.3's LEF with ``smp_data[3]`` and ``smp_data[4]`` swapped; the same LEF against
       the derivative's outline
     - ``the west edge's pins differ in order``; ``outline 151.2 x 189 um, not the 138.24 x 172.8 um given``
   * - density by region (``scripts/region_density.py``)
     - an empty DEF; a placed DEF without the sample-buffer macros
     - ``cannot read the inputs``; ``no sample-buffer macro``
   * - congestion map (``flow/picture.py --congestion``)
     - a congestion report with an unreadable box
     - ``unreadable box``
   * - the clock-tree check's port reference (own checks)
     - the kit's clock-gate views in shift at SS (``own-checks-faulty``)
     - ``from the mean with every register``

These bad inputs were run by hand once, on copies of the settings and views, and are not make
targets.

Low-power derivative
--------------------

The low-power derivative's copy is the grade's with the patches of the low-power series, so
ECO 1's bench runs on it unchanged, and the sign-off configuration ``signoff/ppe_lowpower.toml``
runs it with gate simulation, mutants and coverage, and proves the routed netlist equal to the
copy's own synthesis at 888.88 ps. Its extra bench runs the copy's testbench with the macro checks
bound into the macro models and the run ``burst_reset`` (specification, Low-power derivative,
Verification). Its own checks are the base's, run on its layout by ``make lowpower-checks`` with
the spare report.

Two checks show that the gates change nothing but power:

* ``make lowpower-ports`` runs every bench run of the design descriptions on the grade's copy and
  on the derivative's in four-state simulation, with a trace module bound into ``ppe`` that writes
  every output port after every rising ``clk_core`` edge, and compares the traces cycle for cycle.
  Both copies run at the derivative's ``clk_core`` period. It fails on the first difference, naming
  the run, the cycle and the port, and on a missing, empty or unfinished trace, a run that ends
  without BENCH PASS, or traces of different length. On the derivative of r50 all 12 runs are equal
  (1,409,781 ``clk_core`` cycles).
* The macro checks count each macro's clock edges and fail on an edge without ``ce`` in function
  mode, which is where a gate enable stuck at 1 shows, since it changes nothing at the ports.

These checks were added for it, each seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - check
     - bad input
     - must fail with
   * - port comparison (``make lowpower-ports-faulty``)
     - the training read request one ``clk_half`` cycle late
     - a first difference at ``est_data`` (11 of 12 runs)
   * - macro clock edges without ``ce`` (extra bench)
     - a sample-buffer gate enable stuck at 1 (``tests/cases/lowpower_edges``)
     - ``clock edge ... without ce``, and a clock edge in a core reset
   * - the run ``burst_reset`` (extra bench)
     - the reset mask taken off half A's enable, or half B's
     - a sample-buffer clock edge in a core reset
   * - four-state reset check on gated macros
     - the sample buffer's reset mask removed; no sample-buffer read at all
     - edges in the reset and unknown samples; the watchdog
   * - hold budget (``make hold-budget-faulty``)
     - run r40's figures; a figures file cut short
     - 910 hold cells; 1.752 times the functional need; ``cannot read``

The sign-off's mutant check on the derivative's copy catches 30 of 30 mutants and 18 of 20 in
control logic (run r50). The mutant that takes the sample buffer's reset mask off half A's enable
survived the first draw and is caught by the run ``burst_reset``; the two control survivors are
those of the compact derivative (``ppe_output`` and ``ppe_capture``).

Not run
-------

The testbench has not run on the final netlist outside the sign-off command's gate-level check.
The four-state simulation covers reset only, not a workload.

The repaired schedule queue and halt leave these gaps:

* A slot's missing word right after a silent slot whose word has not aged out is paired with that
  word, as the specification (Schedule words) states. A model test shows it; no bench run does.
* A word with both TAKE and WAIT 1 whose wait is cut by clearing ``CTRL.RUN`` in the cycle of the
  take halts at once with the burst taken, and a resume issues its actions again. The default
  program has no such word, and no run makes one.
* The bench times each stop in a solve inside a window of about 80 cycles, with 28 to 52 cycles to
  spare over nine ``pclk`` phases; a layout that moved it further would fail the run with the
  ``STATUS.PC`` it read.
* The interface gives the wait states of an APB access exactly (4 to 6); the bench checks only
  that ``apb_pready`` rises within 12 ``pclk`` cycles.

ECO 1 leaves these gaps:

* The proof covers ``ppe_capture`` and ``ppe_sched_queue`` alone, with free inputs, and the queue
  at its default ``LMAX`` of 2,048 (``REPLAY_WIDTH`` 1). It does not cover the register reads.
* ``DROP_OVERRUN``, ``DROP_NO_SYNC`` and ``DROP_SHORT`` reach 0xFFFF in no simulation, on the RTL or
  a netlist. On the gate level they rest on the sign-off's equivalence of ECO 1's layout with the
  patched synthesis, which decides every counter register.
* That equivalence proves every register only because ECO 1's copy is synthesized with the base's
  operator choices: synthesized afresh, it mapped the solver lanes' and the accumulator's
  multipliers another way than the base's synthesis in the routed netlist, and 71 registers that
  they feed stayed undecided in each run (runs r55 and r67). A later metal-only change must keep
  building its copy like the base.
* ``BURSTS_DONE``'s wrap is not simulated, since its logic is unchanged.
* The spare report's counter table lists the five loss counters only.

The 1.125 GHz grade leaves these gaps:

* The stage relation tables (``make flow-relations``) judge nothing and have no faulty case.
* ``make grade1125-proof-faulty`` judges the PDR tasks of its proof alone. Induction stops at the
  first failure and leaves the other counters undecided, and the wrapping counter's cover stays
  unreached, so those tasks say nothing by counter.
* The counter proof is not run on the grade's copy, because its patches touch neither file that
  the proof reads.

The compact derivative leaves these gaps:

* Its hold budget is met through the trim after routing (runs r69 and r70: 749 hold cells, the
  capture stage at 1.46 times its functional need at FF), which reads the functional hold from the
  shift session and the per-pin differences noted before the trim; the sign-off times function
  after it. The low-power derivative, where the trim is off, misses the budget (runs r69 and r70:
  2.38 times its functional need, 1.46 its shift need). The hold budget check of the own checks
  judges every layout.
* The scan-enable tree's limits are repaired on the derivative alone; no check of the project reads
  the slew of that tree on the base or the grade, whose sign-offs pass it with 54 and 17 ps to spare.
* The counter proof is not run on the derivative, which carries the grade's netlist.

The low-power derivative leaves these gaps:

* The port comparison covers the bench runs of the design descriptions. The extra bench's runs,
  ``burst_reset`` among them, exist on the derivative's copy alone and are not compared. Input
  ports and values between ``clk_core`` edges are not traced, and unknown values are compared as
  they are.
* The read term of the sample buffer's reset mask is reached by the four-state reset check's
  sweep alone; in the trials of ``burst_reset`` no read request was pending when the reset came.
* The clock edges a burst are counted on the workload run only.
* The counter proof is not run on the derivative's copy, because its patches touch neither file
  that the proof reads.
