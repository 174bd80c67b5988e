Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan, each working concrete cases through it. Every fault that they could show is listed below
with the fix that the plan and the specification now carry, and the test or run that covers it.
A second reading of the plan gave cases C1 to C5. The last column says where each test stands;
"Planned" means that the test is specified but has not yet run on the design; "passes" names the
bench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The lane clock gate also stopped the ``clk_half`` registers that act between passes: the
       coefficient copy, accumulator clears, training loads and the ``clk_half`` reset were lost,
       so passes 2 to 4 reran pass 1's coefficients and lane flops stayed unknown after power-up.
     - high
     - Only the lane pipelines and accumulators are gated. The training store, active coefficients,
       phase flags and replay run on the free ``clk_half``. The gate is open during a pass, during
       the ``clk_half`` reset and for each clear and copy.
     - Bench: four passes that each move the coefficients, compared with the model (workload);
       training load while idle; four-state reset run with no unknown control output; RTL assertion
       that every clear and copy lands on an enabled edge. The workload and swap runs pass bit for
       bit against the model with the assertions on; the four-state reset run (check-xprop) finds no
       unknown control output on the RTL and the netlist.
   * - R2
     - With the divider flops as ordinary ``clk_core`` sinks, the divided trees had about 60 ps
       left under their 420 ps cap; tapped early, ``clk_core``'s skew was about 250 ps and the phase
       flag had about 345 ps of hold offset into ``clk_qtr``.
     - high
     - Divider clocked from an early trunk tap (at most 110 ps at SS), its flops are the divided
       trees' roots and are left out of ``clk_core``'s skew and mean. Phase flags come from a second
       counter on the balanced tree.
     - Own clock-tree check on the routed layout (r08): divider tap 72.9 ps, ``clk_core`` skew
       52.0 ps at SS with the SRAM macros (clocked one level early) and 29.8 ps at FF; sign-off hold
       at FF +10.0 ps on every path, and the phase-flag paths in the crossing report. Passes.
   * - R3
     - Over the sample-buffer block, 32 mW of macros in about 7,500 um2 (4.5 W/mm2) gave an
       estimated static drop of 3.7 to 3.9% against 2.5%.
     - high
     - Straps over the west block sized for that density; drop analysed from the first floorplan
       with the bumps as sources.
     - IR analysis at the first floorplan (1.02%, r02) and sign-off ``ir`` fed at the bumps
       (1.26%, r08). Passes.
   * - R4
     - ``presetn`` cleared the held APB address, data and direction while ``clk_qtr`` could still
       sample them, so a late ``clk_qtr`` edge acted on a cleared address with cleared data.
     - high
     - The held registers have no reset and load only when a transfer starts; ``presetn`` clears
       only the request and the slave's state.
     - Bench: ``presetn`` in each ``pclk`` cycle of a write and a read, at every ``clk_qtr`` phase;
       the access is done whole or not at all. Passes (schedule run with the ``presetn`` sweep at 8
       phases, reset_sweep; sign-off bench and gate-level runs of r08).
   * - R5
     - A synchronous crossing that meets timing can still act several times or not at all: one
       record left as up to four est transfers, a one-cycle ``clk_core`` decision was missed three
       times in four, and a ``clk_half`` pass-done pulse half the time.
     - medium
     - Slow-to-fast controls are qualified by the phase flag in the faster domain; fast-to-slow
       events are held levels or toggles. The record crosses by a toggle.
     - Bench: one est transfer for each record, at all phase alignments; RTL assertions that each
       decision and each pass end is taken once. Passes in every run.
   * - R6
     - A 48-bit microcode word written as two APB words while the sequencer runs could be fetched
       torn, wait on a condition that never comes and drop every later burst.
     - medium
     - A staging register committed by the second write; store writes only while halted, otherwise
       ``apb_pslverr`` and no change.
     - Bench: store write while running gives ``apb_pslverr`` and leaves the store unchanged; split
       write then commit while halted. Passes (onu_repeat).
   * - R7
     - A missing schedule word with the next word already queued paired every later burst one word
       off.
     - medium
     - Words carry their ages and pair only within their lead window. The MAC sends each word no
       earlier than the previous slot's start, and the queue holds one word, which a burst start
       pairs or removes and a newer word replaces.
     - Bench (schedule case): missing word with the next queued, late word, stale word, two words in
       one window. Passes (schedule).
   * - R8
     - One clock per chain and lengths within 10% could not both hold, since the ``pclk`` side has
       about 90 flops.
     - medium
     - Chains 0 to 14 (``clk_core`` and its divided clocks) balanced within 10%; chain 15 holds the
       ``pclk`` flops and its length is stated.
     - Own floorplan and scan check in CI (chains 0 to 14 of 480 or 481 flops, chain 15 of 85);
       scan shift simulation through every chain of the final netlist. Passes.
   * - R9
     - The sequencer's budget could not hold its 32 x 48 flop store.
     - low
     - Sequencer budgeted at 3,000 cells with a clock gate for each store entry.
     - Cell count for each unit at the first synthesis: the sequencer is 1,960 cells (run r01).
       Passes.
   * - R10
     - Divided-to-core paths into a macro pin miss hold at FF by 23 ps, because the macro's 55 ps
       hold (with derate) does not shrink with the corner.
     - low
     - Room for up to five hold buffers on each of the 1,052 sample-buffer inputs.
     - Hold at SS and FF on every routed run: sign-off slack passes, +10.0 ps at FF (r08). The
       SRAM clocks now run one tree level ahead of their registers, which took the macro inputs
       from 963 hold buffers (r03) to 373 hold cells (r08); see runs r04 and r08. In release 1.2
       (r22) the macro inputs carry 85 hold cells (40 on SRAM inputs, 45 on the sample-buffer
       writes), and hold at FF passes at +5.6 ps in function and +3.1 ps in shift.
   * - C1
     - The sign-bit correlator scored a burst rotated by 90 degrees like a random offset, and one
       rotated by 180 degrees as 0, so bursts with an unknown carrier phase or exchanged
       polarizations were lost.
     - high
     - The correlator forms real and imaginary correlations of both received polarizations with
       both sync polarizations and searches the peak of their summed magnitudes.
     - Model test at random phases and polarization exchanges; workload case with phases all round
       the circle. Both pass.
   * - C2
     - Words of four scheduled but silent bursts filled the queue, so the next real burst's word
       was refused and the burst dropped.
     - medium
     - A word that no burst has paired is removed and counted as lost by its lead of L_max, and
       a newer word replaces it at once.
     - Bench (schedule case): five silent slots followed by a burst that must be processed.
       Passes.
   * - C3
     - At ``REPLAY_WIDTH`` 3 the 2,048-cycle window exceeded the closest burst spacing, so one
       silent burst shifted the pairing of all later bursts.
     - medium
     - The longest lead L_max is derived from the width and stays below the closest spacing
       (1,792 cycles at width 3).
     - Model test of the L_max table and of every case at widths 1 to 3; the silent-slot test at
       the built width 1. Pass.
   * - C4
     - After a dropped burst the equalizer could not tell which burst an estimate belonged to.
     - medium
     - The record carries the schedule word's tag and a sequence number counted at every burst
       start, dropped bursts included.
     - Bench: sequence-number gap after each kind of drop. Passes (drops, schedule).
   * - C5
     - A training swap requested during a burst could change the reference between passes, or let
       software overwrite the macro still in use.
     - medium
     - The swap is held pending and applied only between bursts, shown in ``STATUS``, and training
       writes are refused while it is pending.
     - Bench (swap case): a swap requested in each of the four passes. Passes.

Release 1.1 change
------------------

Release 1.1 moves the divided trees earlier in scan shift, so that ``clk_core``'s whole domain in
that mode keeps ``clk_core``'s insertion cap and skew limit, and weighs moving the west port
registers' clocks. The change was reviewed by reading and arithmetic, with the requirements and the
plan only, before the layout was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Moving the ``smp_`` capture registers' clock earlier moves their hold delay onto their writes
       into the sample buffer. A register moved 48 ps earlier gains about 50 ps of hold on its input
       and loses about 46 ps on its two to four macro write pins, whose 55 ps hold does not shrink
       at FF, so the total over both stages hardly changes.
     - medium
     - No hold-cell target from the move. The measure is the total over the port inputs and the
       writes, at SS and FF in both modes, and a register moves only where its writes have natural
       delay to spare.
     - Hold-cell breakdown with the port and capture-to-SRAM classes side by side
       (``make hold-buffers``) and the per-register analysis (``make capture-hold``) on r08, r12
       and r16; sign-off hold in both modes at SS and FF. A move of all capture registers together
       does not lower the total (run r12). Per-leaf moves within the hold of the paths that each
       leaf launches were built as a step of the clock-tree scripts and tried at the tree step in
       two forms (run r14): both left the ``smp_`` input cells where they were (964 and 946
       against 903 without moves) and raised the capture writes' cells (470 and 530 against 351),
       so the step is off.
   * - S2
     - With the divided trees about 65 ps earlier in shift, paths from ``clk_half`` and ``clk_qtr``
       registers into ``clk_core`` registers and SRAM pins (the replay's address and enables into
       the sample buffer, the record handshake, scan stitches across trees) lose about 53 ps of
       hold at SS and 25 ps at FF.
     - medium
     - Shift-mode hold repair after the tree and after routing, with the new taps in place, at SS
       and FF; its cells counted by class.
     - Sign-off shift hold at SS and FF (+18.6 and +7.4 ps in r12, +36.2 and +9.4 ps in r16);
       crossing report; hold-cell breakdown, which gives 57 cells on ``clk_qtr`` paths into the
       output record, 18 on capture writes and 4 on scan inputs in r12, and 86 on divided-clock
       paths into ``clk_core`` in r16, 82 of them from the repair after routing (runs r11, r12 and
       r16).
   * - S3
     - With the divider's count held at 0 in reset, ``clk_half`` would first rise two edges before
       ``clk_qtr``, a reset entered at count 2 would make ``clk_qtr`` rise alone, and a
       ``test_mode`` fall while held would make a rising edge.
     - medium
     - The count runs on to 3 in reset and is held there, with both divided clocks low. Both first
       rise on the 3-to-0 edge, and a ``test_mode`` change can only make a falling edge.
     - Divider alignment after reset and after shift, 200 trials of which 50 follow a scan shift,
       in three simulations each on the RTL and on the 1.1 layout's netlist
       (``make check-divider``, ``make check-divider-netlist``). Both pass on runs r12 and r16.
   * - S4
     - The first form of the rule, every shift sink inside ``clk_core``'s own window, could not
       hold, since ``clk_half``'s 58.7 ps spread does not fit ``clk_core``'s 51.9 ps, and the
       smallest planned moves left the latest sink at 350.2 ps.
     - low
     - Two rules: every sink of the shift domain at most about 346 ps at SS, and its spread at
       most 80 ps at SS and FF.
     - Own clock-tree check on the whole shift domain: fails on the 1.0 layout (run r10, 412.2 ps
       and 122.6 ps), passes on r11, r12, r15 and r16 (343.2 ps and 56.1 ps at SS in r16).


Release 1.3 change
------------------

Release 1.3 adds spare cells to the layout and makes the first change of function in the metal
alone, ECO 1, which stops the five loss counters at 0xFFFF and raises the revision in ``ID``. Its
plan was reviewed in the same way, with the requirements and the plan only.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The bench may not reach inside the design, so presetting a counter by a deposit breaks the
       sign-off's bench rules, and the gate simulation cannot even build, because the RTL's register
       names are gone from the netlist. Real events are too slow for most counters.
       ``DROP_OVERRUN`` and ``DROP_SHORT`` need about 262,000 cycles to reach the top,
       ``DROP_NO_SYNC`` about 4.3 million (ten times the watchdog) and ``BURSTS_DONE`` 305 million,
       against at most twelve runs, all of them taken, and 40 s for them together.
     - high
     - No deposit. ``DROP_NO_WORD`` and ``WORDS_LOST``, which can gain 1 in every cycle, are driven
       to 0xFFFF by real events in two of the existing runs, held there, cleared at 0xFFFF and
       cleared in a cycle with an increment. A formal proof on the patched RTL covers saturation,
       holding at 0xFFFF and the clear's priority for all five counters.
       ``BURSTS_DONE``'s logic is unchanged, and its wrap is not simulated.
     - ECO 1's bench (``make eco1-bench``): twelve runs, of which drops and onu_repeat take
       ``DROP_NO_WORD`` and ``WORDS_LOST`` to saturation. The proof (``make eco1-proof``) passes,
       and fails on ``DROP_SHORT`` alone when that counter is planted to wrap
       (``make eco1-proof-faulty``). The queue holds one word, so ``WORDS_LOST`` gains at most 1 a
       cycle, and the bench takes it from 0xFFFD to 0xFFFF with two losses.
   * - E2
     - A spare scan flop with its clock tied and off the chains fails the project's own checks.
       The scan check in CI requires every scan flop on a chain and every scan enable on
       ``scan_en``, and the clock-tree check requires one clock on every register clock pin, so
       every landing of the base would fail.
     - high
     - Every spare's name begins with ``spare_``. The checks that count registers set aside
       exactly the flops with that prefix whose clock, D, SI and SE are all on tie nets, print how
       many, and still fail on any other flop that is unchained or unclocked. The spare step runs
       after the placement step's setup check.
     - The scan check in CI (``check-floorplan``), the chain tracer of the scan shift simulation
       (``check-scan``) and the clock-tree check pass on the base and print the spare flops set
       aside. Each fails on a spare flop with one live pin (faulty cases floorplan_spare,
       floorplan_spare_clock, scan_spare and clock_tree_spare in ``make own-checks-faulty`` and
       ``make spare-checks-faulty``).
   * - E3
     - A cluster of about a dozen two-input cells cannot carry ECO 1 near the counters. A 16-bit
       all-ones detect is 15 two-input gates in four levels plus the gate, so the four capture
       counters need about 64 gates, where a cluster offers about four. Counted over the rows that
       may hold logic (about 17,000 of the 26,967 um2 core), a 20 um pitch gives about 42 clusters,
       not 60 to 70, and the channel between the sample-buffer macros, where the 514 capture
       registers lie, had none.
     - medium
     - Each cluster adds NAND4, NOR4, AND2 and OR2 gates, so a detect and its gate take about 7
       cells in three levels. Clusters go into the channel's free rows, and the grid is finer over
       control logic. Every register has spares for two such patches within 30 um. Clusters are
       counted over the allowed rows only.
     - ``make spare-report`` on the base's placed and routed layouts of run r29: clusters and
       cells by type, the largest distance from a register to a cluster, and for each loss counter
       the spares within 30 um against the patch's need. The record of run r30 gives each spare
       that ECO 1 uses with its distance to the logic that it joins.
   * - E4
     - An incremental detailed route does not reroute only the nets whose pins change. It also
       moves neighbouring wires and clock trunks, and the frozen check's clock-tree item compares
       cells, places and sinks only. Release 1.2's shift windows have 1.3 and 1.7 ps to
       spare and its shift hold at FF +3.1 ps, and the plan measured the clocks nowhere after the
       change.
     - medium
     - The patch's nets are routed in a session of their own with every other net held as fixed
       special wiring, and only their wiring is spliced into the base. M8 and M9 are frozen layers.
       Every own check runs again on the ECO's layout, the clock-tree check among them, and the
       ECO's configuration requires the rerouted nets to be exactly the nets that the patch
       touches. Held wiring is an obstacle at minimum spacing only, and in run r55 two patch nets
       ran beside ``clk_core``'s root nets, which put ``clk_half``'s latest register in shift 0.2
       ps over its window; since run r67 the patch's nets keep twice each layer's spacing.
     - The ECO route (``make eco1-route``) with its comparison report, which holds every other net
       and section of the DEF unchanged and keeps new wiring off M8, M9, V7 and V8, and which
       rejects planted faults (``make eco1-route-faulty``). The frozen check's figures in run r30
       (cells added, removed, moved and resized, and nets rerouted against the patch's nets). The
       own clock-tree check and the hold figures of the crossing check on the ECO's layout in run
       r30.


Release 1.4 change
------------------

Release 1.4 adds a second speed grade at 1.125 GHz, laid out again from synthesis as a drop-in for
release 1.3's block (:doc:`specification`, 1.125 GHz grade). Its plan and the grade's locked limits
were reviewed in the same way, with the requirements, the plan and the project's run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The budget named the correlator as the worst group and took one loss for each clock. A
       ``clk_half`` to ``clk_half`` path spans two ``clk_core`` periods and loses 2 x 52.3 =
       104.6 ps, so r29's worst ``clk_half`` path, +72.4 ps (the Jones multiply into the
       accumulator), ends at -32.2 ps, under the correlator's -23.0 ps and 42.2 ps short of the
       +10 ps target. The worst ``clk_qtr`` paths are crossings that lose 52.3 or 104.6 ps, not
       209.2 ps. The ``clk_half`` group had also fallen from +104.3 ps (r22) to +72.4 ps (r29) with
       no cause recorded.
     - high
     - The budget is stated by setup relation (52.3, 104.6 and 209.2 ps), the ``clk_half`` lane
       group is named first to close, and the cause of its loss since r22 is traced first.
     - The relation table (``make setup-relations``) of r29 at 941.17 and 888.88 ps
       (specification, 1.125 GHz grade), and run r32's sign-off at 888.88 ps: +28.5 ps at worst
       (``clk_qtr`` to ``clk_core``), ``clk_half`` to ``clk_half`` +67.6 ps, ``clk_half`` to
       ``clk_qtr`` +114.1 ps.
       The traced cause has two parts. The shift window stage made the leaf clkbuf_leaf_7 LVT, and
       54 of its 55 registers are u_accum/stage_gradient, whose captures moved 9.2 ps earlier. This
       cost 10.9 ps, since with the leaf back at RVT the group reads +83.3 ps. About 21 ps came from
       the tree and repair rebuilt on the spare-cell placement, which a breakdown of the path shows.
       ``clk_half``'s 58 leaves of BUFx4 and BUFx5 with 17 to 26 registers (r22) became 23 leaves of
       BUFx12f and BUFx16f with 45 to 64 (r29), the worst path's registers no longer share a
       level-2 buffer (effective skew from -8.9 to -17.9 ps), and the repair left the launch flop
       u_jones/rotated_aligned[24] driving 8 loads in place of one buffer (clock to output from
       88.4 to 124.8 ps). Placement is not the cause, because the registers moved 0.5 um or less
       and the wire delay fell from 23.4 to 18.4 ps.
   * - G2
     - Placement timing uses ideal clocks, so judging the means at placement misreads the
       crossings. The ``clk_qtr`` sync word into the correlator's lane counts loses about 57 ps to
       the divided tree's late launch, about +34 ps at placement and about -23 ps after the tree
       at 888.88 ps (r12: -23.9 ps), so a rule of SLVT on what fails at placement skips it. Writes
       into the sample buffer read about 44 ps too good, since the macros are clocked early.
     - high
     - Placement is timed and judged with the trees' planned latencies on the clocks (divided
       clocks +70 ps, sample-buffer macros -44 ps) and confirmed after the tree with propagated
       clocks. Useful skew is judged only after the tree.
     - Run r32 timed after placement with the latencies: the sync word into the lane counts reads
       -42.7 ps, against +27.3 ps with ideal clocks. Run r33 places with the latencies, and its
       relation tables of the placed and the post-tree stages (``make grade1125-relations``) give
       both classes path by path, the ``clk_qtr`` to ``clk_core`` crossings and the writes into the
       sample buffer.
   * - G3
     - Moving the correlator toward the sample pins changes neither failing correlator path. One
       is a carry chain inside the unit (r11), and the other comes from the configuration registers
       in the north-east. Two cheap RTL changes fix them: a register stage between the lane counts
       and the metric, and a ``clk_core`` copy of the sync word loaded on the phase flag.
     - medium
     - Both changes come ahead of placement work on the correlator, each as a patch of the grade's
       own with its reason from r08, r11 and r16, applied after ECO 1's.
     - The grade's two patches (``make grade1125-source``), with the changed behaviour in the
       grade's copy of the specification. On the grade's copy the sign-off's bench, coverage and
       mutant checks pass (``make grade1125-bench``), with a worst latency of 4,603 cycles,
       215.1 bursts a million cycles and the same two mutant survivors as the base (91 and 109).
       The grade's whole sign-off (run r33) runs its equivalence and rtl checks on the patched
       RTL. Run r32 closed setup without the patches.
   * - G4
     - The period less the slack is the zero-slack period only for paths over one ``clk_core``
       period. For r29 it gives 911.9 ps from ``clk_core``, but the ``clk_half`` group's
       zero-slack period is 941.17 - 72.4 / 2 = 905.0 ps.
     - low
     - The zero-slack period is the largest, over the setup relations, of the period less the
       relation's slack divided by the ``clk_core`` periods that it spans.
     - The relation table prints it with the relation that sets it, and rejects reports that cannot
       decide it (``make setup-relations-faulty``). The run records give it for both grades:
       911.9 ps for r29 and r30 (``clk_core`` to ``clk_core``), 908.7 ps for r22 (``clk_qtr`` to
       ``clk_core``) and 860.4 ps for the grade's first trial, r32. Note that 905.0 ps is
       ``clk_half``'s own figure. The largest over the relations in r29 is 911.9 ps, so r29 is not a
       case that the old rule gets wrong.
   * - G5
     - The counter proof reads only the capture unit and the schedule queue. If the grade's patch
       touches either, the shipped RTL is left unproven.
     - low
     - The proof runs again on the grade's copy whenever a patch of the grade touches either file.
     - ``make grade1125-proof`` reads the files from the patches' headers and runs ECO 1's proof on
       the grade's copy when one of them is ``rtl/ppe_capture.sv`` or ``rtl/ppe_sched_queue.sv``.
       The grade's two patches change ``rtl/ppe_correlator.sv``, ``rtl/ppe.sv`` and documents only,
       so the target states that ECO 1's proof holds for the grade. ``make grade1125-proof-faulty``
       appends a patch that plants a wrapping ``DROP_OVERRUN`` in ``rtl/ppe_capture.sv``: the
       target decides that the proof must run, and fails on that counter alone.
   * - G6
     - The locked limits held no bound on ``set_max_delay``, so a grade's constraints that kept the
       base's 941.17 ps crossing bounds would pass. The shift mode's port budgets live in the
       project's own settings, which name the base's constraints.
     - low
     - The grade's locked limits hold ``max_delay_ns`` = 0.8889, and the bounds follow the grade's
       period in both modes from the one setting ``PPE_CORE_PERIOD``. The shift budgets stay the
       project's own setting, and the grade has its own mode settings.
     - The grade's sign-off with its own mode settings. Run r32's sign-off at 888.88 ps passed its
       sdc check, and the grade's whole sign-off (run r33) runs the sdc and exceptions checks with
       the bound. ``make grade1125-global-place`` prints each mode's period and bounds as the
       netlist and the placement read them.

Release 1.5 change
------------------

Release 1.5 adds a compact derivative of the block in an outline 16.4% smaller, laid out from the
1.125 GHz grade's netlist at 1.0625 GHz (:doc:`specification`, Compact derivative). Its plan and
locked limits were reviewed by reading and arithmetic, with the requirements, the plan, the locked
limits and the project's scripts and run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - The outline generator rounds the core width to the nearest 2.16 um step. At 64% the width
       of 135.71 um is 62.83 steps and rounds to 136.08 um, a die of 140.40 x 175.50 um
       (24,640.2 um2), 752 um2 over the locked goal of 23,888 um2. The generator also sizes from
       the netlist that it is given, which for the derivative is not the width-1 netlist.
     - medium
     - The width is rounded down, and the outline is written as fixed in the derivative's layout
       settings (core 2.16 2.16 136.08 170.64, die 0 0 138.24 172.80), not generated.
     - The derivative's sign-off meets the die-area goal (23,888 of at most 23,888 um2, runs r40 and r46).
       The floorplan check reads the die from the placed DEF and fails where it differs from the
       settings' ``DIE_AREA``; it passes in every trial and in CI.
   * - D2
     - The floorplan check holds the placed utilization of cells, taps and macros to 50 to 70%.
       Release 1.3's placed cells (about 8,556 um2), taps (77 um2) and macros (7,307.9 um2) give
       70.7% of the new core, so the check would fail every landing, and a density of 0.57 left
       out the macros' row keep-outs.
     - medium
     - The derivative's floorplan check has its own window, 60 to 73%, set in its layout settings,
       and the placement density is set from the rows left outside the keep-outs (14,179 um2,
       filled to about 61%), at 0.70.
     - CI runs ``make compact-floorplan-check`` on the derivative's placed layout: 71.1% in r36 to
       r40, 71.5% in r46. ``make compact-density`` gives the density by region, 60.5 to 62.4% in
       r46 against 45.0 to 48.8% in the base (run records *r36*, *r40* and *r46*).
   * - D3
     - The plan counted on the grade's patches for the setup room, but they are worth about 2 ps
       (r32 already read 860.4 ps). Synthesised at 941.17 ps, the derivative would start from
       r29's +29.3 ps, 4.3 ps over its target, which a denser layout can lose.
     - medium
     - The derivative is laid out from the grade's own netlist, synthesised at 888.88 ps, and
       placed, routed and signed off at 941.17 ps, with equivalence against that netlist.
     - Relation tables at placement, after the tree and at sign-off (``make compact-relations``,
       ``make setup-relations``): clk_core to clk_core reads +69.3 ps at placement, +23.7 ps after the tree and +41.7 ps at
       sign-off in r40 (zero-slack periods 871.9, 917.5 and 899.5 ps), and +26.1, +9.4 and
       +31.4 ps in r46 (915.1, 931.8 and 909.8 ps), against r29's +29.3 ps. The sign-off's equivalence check
       proves the routed netlist equal to the grade's synthesis (7,551 of 7,551 registers).
   * - D4
     - The plan said that the die outside the sample buffer draws about a fifth more per area; it
       is about 30% more (21,077 to 16,388 um2). The three 128x64 macros draw 8.3 W/mm2 on the east
       edge, where the base has a VSS bump column and the derivative has none east of x = 94.1 um.
     - low
     - The plan gives the 30% and names VSS over the east macros as the area to watch.
     - ``make compact-ir`` on the first placed layout (r36): VDD 0.55% at ``u_pre_1``, VSS 1.49%
       at ``u_seed``, north-east. The sign-off's IR check on r40: VDD 0.79% (5.6 mV) over ``u_pre_1``, VSS 1.79% (12.5 mV)
       over the seed macro (r46: 0.79% and 1.77%, 12.4 mV, at the same places) in the north-east corner, near the plan's 1.7%; the base reads 1.26% and
       1.17%.

Release 1.6 change
------------------

Release 1.6 adds a low-power derivative: the compact derivative with each SRAM macro's clock gated
to the edges that access it (:doc:`specification`, Low-power derivative). Its plan was reviewed by
reading and arithmetic, with the requirements and the plan. The power arithmetic and the hold of
the gate enables held when recomputed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - A register bank written as "clear on reset, else load on enable" clears on every reset edge
       whatever its enable. Gated by its load enable alone, such a bank would keep its old value
       through a core reset, and stay unknown after power-up until the first burst.
     - medium
     - A gated bank's gate opens on its load enable or on the domain's synchronized reset. No
       register bank is gated in the derivative: the largest candidate, the correlator's
       ``lane_counts`` (768 flops), takes 0.93 mW on the workload (run r46), and the power goal is
       met without it.
     - The port comparison against the grade's copy passes on every bench run, the core reset and
       reset sweep runs among them (``make lowpower-ports``, 12 of 12 runs equal), and the four-state
       reset check passes on the RTL and the netlist with no unknown control output or macro pin
       after reset (runs r48 and r50).
   * - L2
     - One rule, "the read enable is held for the clk_half cycle before each load", served both
       reads. The training macro runs on ``clk_half``, so its gate would pass the load's own edge,
       and each group would be compared with the word before it.
     - medium
     - Each macro's enabled edge comes one of its own clock edges before the load's edge, with the
       address stable: the sample buffer on the ``clk_core`` edge halfway through the ``clk_half``
       cycle of the load, the training macro on the ``clk_half`` edge before the load's.
     - The port comparison on every bench run (all equal), and fails at ``est_data`` with the
       training read one cycle late (``make lowpower-ports-faulty``). Assertions in the copy check
       that each training load takes the word read on the edge before it with its address
       unchanged, and that each sample-buffer request reads once with its address held to the load.
   * - L3
     - The sample buffer's enables carry replay's ``clk_half`` request, which takes no edge during
       a core reset, so at power-up the busy half's gates would see an unknown enable through the
       reset, and a reset during a request would leave the half read on every edge.
     - low
     - The sample-buffer wrapper masks its enables with the synchronized ``clk_core`` reset, and
       the training and seed enables are masked by their own domains' resets.
     - The four-state reset check: no unknown clock at any macro pin after reset, and a minimum core
       reset in each ``clk_core`` cycle from three before a sample-buffer read to two after it. The
       bench run ``burst_reset`` resets the block while capture writes a burst, and kills the mutant
       that takes the mask off.
   * - L4
     - The table counted two ``clk_core`` edges for each replay read, so a ``clk_half`` control
       would act twice in ``clk_core``, against the design's rule for slow-to-fast controls.
     - low
     - The read request is qualified by the ``clk_core`` phase flag ``core_half_start``, so the gate
       passes one edge a word.
     - Assertions on the read request (once a request, with the flag aligned to ``clk_half``), and
       each macro's clock edges a burst on the workload against the plan's table (run r48 record):
       100 a burst for each sample-buffer macro, 132 for the active training macro, 3.9 for the
       seed macro. The sign-off's power check reads 0.20 mW on the seven macro clock pins.
