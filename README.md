# Marigold-PPE

Marigold-PPE is the burst preamble processor of a 50G-class coherent PON line terminal's upstream
receiver. For every dual-polarization QPSK burst it finds the sync word, replays the preamble four
times through an interpolator, a phase rotator and a Jones multiplier, and takes a Newton step on
timing, frequency, phase and the 2x2 Jones matrix after each pass. The estimate leaves on a 160-bit
valid/ready port. The block is one flat level, `ppe`, in ASAP7 with seven SRAM macros.

Release 1.7 is five layouts of one repaired RTL. The schedule queue holds one word, which a burst
start pairs or removes and a newer word replaces, and the MAC sends each word no earlier than the
start of the slot before it, so a silent slot or a missing word affects only its own burst at any
burst spacing. A program halted at the end of a word shows in `STATUS.PC` the word to run next, so
writing it to `SEQ_PC` resumes the program exactly (specification, Schedule words and Execution).
The base and ECO 1 made on it in the metal and via masks alone, whose five loss counters saturate
and whose ID reads 0x50504502, run at 1.0625 GHz. The 1.125 GHz grade carries ECO 1's function
with two correlator changes. The compact derivative is the grade's netlist at 1.0625 GHz in an
outline 16.4% smaller, 138.24 x 172.80 um, and the low-power derivative gates each SRAM macro's
clock to the edges that access it. Each keeps the pins, outline and power grid of its release 1.6
counterpart. The release run [r70](runs/r70_release.rst) rebuilt all five in one `make signoff`
from a clean checkout and signed each off with the release bars. The verdicts, the own checks and
the misses are in Status.

![Routed layout of the base (runs r68 and r70, the same layout): cells colored by unit, clock trees in black, the sample buffer's four macros on the west side and the training and seed macros on the east edge](runs/r68_base.png)

## Targets and results

Figures come from the whole sign-off runs, with the release bars, and the project's own checks on
the routed layouts of the release run r70, whose record is [r70](runs/r70_release.rst); its five
layouts are byte-equal to those of runs r68 and r69 ([r68 and r69](runs/r68_r69_release.rst)). The
grade keeps every target but setup, whose margin at SS is +10 ps at 888.88 ps; the compact
derivative has its own outline and floorplan window, and the low-power derivative the power goal.
ECO 1 is checked against the base's layout (no cell added, removed, moved or resized, exactly the
patch's 155 nets routed again), the grade against the base's ports, pins, outline and top metals,
and the low-power derivative against the compact derivative's; those frozen checks pass in each
sign-off.

| target | limit | base (r70) | ECO 1 (r70) | grade (r70) | compact (r70) | low-power (r70) |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| setup at SS with 5% OCV, function | at least +25 ps (grade: +10 ps at 888.88 ps) | +30.5 ps | +31.4 ps | +47.5 ps | +27.3 ps | +46.2 ps |
| setup at SS, scan shift | no negative slack | +559.1 ps | +559.1 ps | +554.9 ps | +612.1 ps | +612.3 ps |
| hold at SS / FF, function | positive | +15.8 / +3.9 ps | +15.0 / +4.6 ps | +14.4 / +4.0 ps | +15.3 / +5.4 ps | +12.9 / +5.1 ps |
| hold at SS / FF, scan shift | positive | +17.4 / +4.5 ps | +22.0 / +4.0 ps | +21.5 / +6.2 ps | +15.3 / +3.6 ps | +9.9 / +2.6 ps |
| hold cells | at most 900 | 684 | 684 | 791 | 749 | 515 |
| hold delay on the capture stage against its need at FF | at most 1.5 times | 11.75 ns against 8.39 ns, 1.40 | 11.75 ns against 8.07 ns, 1.46 | 11.66 ns against 10.05 ns, 1.16 | 9.60 ns against 6.57 ns, 1.46 | 5.80 ns against 2.43 ns, 2.38 |
| clk_core insertion at SS | at most 350 ps, mean at least 310 | 327.1 ps at most, mean 317.8 | 328.3 ps at most, mean 319.1 | 331.6 ps at most, mean 316.4 | 334.5 ps at most, mean 325.4 | 332.3 ps at most, mean 317.5 |
| clk_half insertion at SS | at most 420 ps, mean at least 380 | 403.2 ps at most, mean 390.4 | 403.2 ps at most, mean 390.4 | 397.9 ps at most, mean 385.8 | 392.7 ps at most, mean 386.8 | 400.0 ps at most, mean 392.4 |
| clk_qtr insertion at SS | at most 420 ps, mean at least 380 | 403.6 ps at most, mean 389.3 | 403.7 ps at most, mean 389.5 | 399.9 ps at most, mean 394.7 | 412.0 ps at most, mean 404.4 | 400.6 ps at most, mean 392.5 |
| clk_core's whole domain in scan shift | every sink at most 350 ps at SS, spread at most 80 ps | 268.9 to 344.4 ps (75.5), 51.0 ps at FF | 270.2 to 344.6 ps (74.4), 51.0 ps at FF | 269.8 to 344.1 ps (74.3), 41.9 ps at FF | 272.9 to 342.7 ps (69.8), 39.6 ps at FF | 276.6 to 344.4 ps (67.8), 45.4 ps at FF |
| divided trees' latest sink in scan shift | clk_half 342.2 to 345.2 ps, clk_qtr 339.4 to 344.4 ps at SS | 344.4 and 343.3 ps | 344.6 and 343.5 ps | 342.7 and 344.1 ps | 342.7 and 342.3 ps | 344.4 and 343.8 ps |
| skew within each clock at SS (clk_core, clk_half, clk_qtr) | at most 80 ps | 58.1, 64.8, 43.9 ps at SS | 58.2, 64.8, 43.9 ps at SS | 61.8, 22.4, 34.5 ps at SS | 61.5, 45.7, 44.3 ps at SS | 55.2, 67.8, 33.1 ps at SS |
| static IR drop per rail, fed at the bumps | 2.5% | VDD 1.25%, VSS 1.17%, estimate | VDD 1.25%, VSS 1.17%, estimate | VDD 1.34%, VSS 1.25%, estimate | VDD 1.04%, VSS 1.74%, estimate | VDD 0.56%, VSS 1.43%, estimate |
| placed utilization | base 50 to 70%; compact 60 to 73% | 59.1% | 59.1% | 59.8% | 71.1% | 71.2% |
| burst latency, worst of the workload | 4,648 cycles at width 1 | 4,604 | 4,604 | 4,603 | 4,604 | 4,604 |
| sustained throughput at the closest spacing | at least 215.0 bursts per million clk_core cycles | 215.1 | 215.1 | 215.1 | 215.1 | 215.1 |
| standard cells without taps, fill and decap (cell area) | about 52,000 (55,000 in the corrected plan) | 58,348 (8,545.8 um2) | 58,348 (8,545.8 um2) | 58,678 (8,728.5 um2) | 57,924 (8,653.6 um2) | 58,246 (8,682.5 um2) |
| power on the workload (TT), leakage | low-power: at most 54.0 mW | 65.3 mW, 0.93 mW, estimate | 65.3 mW, 0.93 mW, estimate | 69.8 mW, 0.93 mW, estimate | 65.9 mW, 0.92 mW, estimate | 50.9 mW, 0.92 mW, estimate |
| coverage, mutants caught by the design's own bench | 90%; 85% and 70% | 98.5% lines, 97.8% branches; 29 of 30 and 17 of 20 | 98.5% lines, 97.8% branches; 29 of 30 and 17 of 20 | 98.5% lines, 97.9% branches; 29 of 30 and 17 of 20 | 98.5% lines, 97.9% branches; 29 of 30 and 17 of 20 | 98.5% lines, 97.8% branches; 28 of 30 and 18 of 20 |

Figures that rest on the SRAM models, which have a typical-only Liberty derated by 10%, are
estimates. `ppe` is one flat level, so the sign-off's flat timing across a hierarchy has nothing to
judge.

## Status

The sign-off verdicts of this release's layouts, each with the release bars:

| layout | run | commit | verdict |
|---|---|---|---|
| base | r70 | 1528756 | SIGNOFF PASS |
| ECO 1 | r70 | 1528756 | SIGNOFF PASS |
| grade | r70 | 1528756 | SIGNOFF PASS |
| compact | r70 | 1528756 | SIGNOFF PASS |
| low-power | r70 | 1528756 | SIGNOFF PASS |

Each of the five sign-offs passes, all from one `make signoff SIGNOFF_ARGS=--release` in a clean
checkout of commit 1528756 (run r70, [run record](runs/r70_release.rst)), and every own check
passes on each layout but one: the low-power derivative misses the hold budget of the own checks
(listed in `tb/pending`), so `make signoff` ends with an error and the release is not signed off as
a whole. Later commits change only documents and run records. ECO 1's equivalence check
proves every register against ECO 1's synthesis, which builds its operators as the base's
synthesis did; against a synthesis built afresh it left 71 multiplier-fed registers undecided in
each of three runs (r55 and r67).

The project's own checks on this release's layouts, each run on the layout and the sign-off's
parasitics named in its column:

| own check | base (r70) | ECO 1 (r70) | grade (r70) | compact (r70) | low-power (r70) |
|---|---|---|---|---|---|
| clock trees with the shift windows | pass | pass: `clk_half`'s latest register in shift at 344.6 ps (window 342.2 to 345.2) | pass | pass | pass |
| hold budget (at most 900 hold cells, capture stage at most 1.5 times its functional need at FF) | pass: 684 hold cells, 1.40 | pass: 684 hold cells, 1.46 | pass: 791 hold cells, 1.16 | pass: 749 hold cells, 1.46 | fails: 515 hold cells, 2.38 (1.46 against the shift need, which is 1.63 times the functional need; `tb/pending`) |
| spare report | pass: 2.57% of the cells, 1.94% of their area | (the base's spares) | pass: 2.63% of the cells, 1.95% of their area | pass: 2.26% of the cells, 1.67% of their area | pass: 2.21% of the cells, 1.63% of their area |
| crossings | pass | pass | pass | pass | pass |
| Vt share, divider alignment on the RTL and the netlist, four-state reset, scan shift | pass | pass | pass | pass | pass |
| resets from random starts, a record through a core reset | pass | pass | pass | pass | pass |
| counter proof (`make eco1-proof`) | | pass: 65 properties | holds: the grade's patches touch neither file (`make grade1125-proof`) | | |
| port comparison of the low-power copy against the grade's | | | | | pass: every output port equal on every `clk_core` cycle of the twelve runs |

The base's RTL is release 1.2's with the two repairs of release 1.7. ECO 1's RTL and test changes
live in `eco/eco1.patch`, the grade's two correlator changes in the patches that `grade/series`
lists, and the low-power derivative's gates, read requests, macro checks and bench run in the
patches that `lowpower/series` lists. The copies are built in `build/eco1/source`,
`build/grade1125/source` and `build/lowpower/source`. The compact derivative is laid out from the
grade's netlist, and the low-power derivative from its own copy's synthesis.

The layouts of release 1.7 before the release run are in the records
[r52 to r64](runs/r52_r64_repair.rst), [r65 to r67](runs/r65_r67_hold_reference.rst) and
[r68 and r69](runs/r68_r69_release.rst): the settings of the tree step, the spare clusters and the
repair after routing that each layout needed, ECO 1's patch file regenerated on the rebuilt base
(the spares, pins and nets are the same), and the compact derivative's capture stage taken within
its hold budget by trimming its hold cells after routing. The release run r70 rebuilt all five
byte for byte.

Changed since release 1.6 (commit fdf1ccd, run r51):

- The schedule queue holds one word and the MAC's rule for sending words; `STATUS.PC` after a
  halt is the word to run next (specification, Schedule words and Execution; interface, Sample and
  schedule ports, CTRL and STATUS; integration notes, Start-up).
- The repaired bench, cases and model: the stop in the solve at the loop word in each pass
  resumed at `STATUS.PC`, the silent slot and the missing word at spacings below L_max, and every
  record's tag, ONU and slot checked against its own burst's word (verification, The repaired
  bench).
- ECO 1's change file and patch name the nets of the re-laid base (41 spare gates, 155 nets), its
  goal holds the reroute to those 155 nets, and the counter proof takes `WORDS_LOST`'s single
  loss bit.
- The tree step's margins are settings of each layout (`TREE_MEAN_MARGIN`, `TREE_CAP_MARGIN`, the
  tree-step hold margins), the base's bypass taps aim at the shift windows' early side, and a
  `clk_core` tree over its cap is sped up from above and padded again.
- The documents correct five statements and fill ten gaps of the interface (release note 1.7).
- `tb/pending` replaces `signoff/pending`, since the lock brings the testbench's list.
- ECO 1's copy is synthesized with the base's operator choices (`make eco1-synth`), and each
  synthesis writes its choices beside its netlist.
- The repair after routing extracts the wires before it reads the constraints on the grade and both
  derivatives (`PORT_REFERENCE_EXTRACTED`), so that the port budgets count from the register
  nearest the mean on the wires; the grade's spare clusters aim at 14.3 and 28.5 um; ECO 1's patch
  nets are routed with twice each layer's spacing (`ECO1_PATCH_SPACING`).
- The two reset checks pass the design description's bench defines, so that a copy's runs read its
  own cases.
- The compact derivative's repair after routing trims the capture stage's hold cells to both
  modes' margins (`ROUTED_HOLD_TRIM`).
- The hand-off's comparison of the layout with the sign-off's copy leaves out TAPER marks, which
  the sign-off's copy drops on ECO 1's patch nets.

`make signoff` in a clean checkout of release 1.7's last commit builds the five layouts as run r70
did at commit 1528756; the commits after it change only documents and run records.

Release 1.6 is rebuilt by `make signoff` in a clean checkout of commit fdf1ccd, as run
[r51](runs/r51_release.rst) did (from 4fde555); release 1.5 from commit c683643
([r47](runs/r47_release.rst)), 1.4 from dc0289a ([r34](runs/r34_release.rst)), 1.3 from 4582211
([r31](runs/r31_release.rst)), 1.2 from bbb8cdc ([r23](runs/r23_release.rst)), 1.1 from 072f90b
([r17](runs/r17_release.rst)) and 1.0 from 342bd29. Before you run one, copy in the present
project's limits files in `signoff/`, since the sign-off's lock check fails while a locked file is
missing or differs. The lock now holds release 1.7's testbench and cases, which those releases'
RTL does not pass, so their lock check fails on `tb/` and six cases. None of these rebuilds was run
for release 1.7.

Open, and listed as weaknesses:

- ECO 1's equivalence proof rests on its copy's synthesis being built like the base's: a synthesis
  from scratch maps the solver lanes' and the accumulator's multipliers another way, and the check
  then leaves 71 registers undecided (runs r55 and r67, before the change).
- The hold budget is missed on the low-power derivative (2.38 times its functional need, 515 hold
  cells, r70, as in r65 and r69). Its shift need is 1.63 times the functional need and every
  repair meets it, so no padding that meets shift can meet the budget as it stands; against the
  shift need the stage is at 1.46. The trim after routing is off there.
- The compact derivative meets its hold budget (1.46) through the trim after routing. Twelve cells
  that the trim took out came back as new cells, because the timer estimates a joined net until it
  is routed; the trim reads functional hold from the shift session and per-pin differences, and
  the sign-off alone times function after it. The tree step's shift session, on every layout,
  still chooses the port reference before the wire estimates (about 4.4 ps a capture input on the
  compact derivative), which is left as it is.
- A slot's missing word right after a silent slot whose word has not aged out is paired with that
  word (specification, Schedule words); only a model test shows it. A word with TAKE and WAIT 1 cut
  by a halt in the cycle of its take is not tested, and the default program has none.
- The base and ECO 1 keep the repair after routing that reads its constraints before the wires
  (`PORT_REFERENCE_EXTRACTED = 0`), since ECO 1's patch stands on the base's cells; their capture
  stage passes the hold budget at 1.40 and 1.46.
- Both derivatives go to detailed routing with gcell edges over the global router's adjusted
  capacity in the sample buffer's block (57 in r46, 105 in r50; not recorded for this release's
  runs), none short of tracks, and detailed
  routing ends clean. The cause is half A placed over half B: each bit's write and read joins cross
  the whole channel. Swapping the macros so that the halves face each other brought r46's netlist
  to 2 edges but 1,077 hold cells at the tree step, so it is left to a later release that reviews
  the floorplan and the sample path's hold plan (run record [r48](runs/r48_lowpower.rst)).
- The port comparison covers the bench runs of the design description; the extra bench's runs
  exist on the derivative's copy alone and are not compared. The read term of the sample buffer's
  reset mask is exercised by the four-state reset check's sweep, and no bench run reaches it.
- No register bank is gated: the power goal is met without it, with 2.9 mW to spare.
- The shift window stage only warns when no swap lands a tree inside its window, and the flow
  goes on; the own clock-tree check on the final layout is what fails. The tree step's leads vary
  between layouts of one floorplan (6.4 and 9.7 ps in r37, 2.5 and 2.2 ps in r40, -4.1 and
  -8.6 ps in r42 without HB1xp67), so the derivative's trees land in their windows by the
  window stage's swaps (one RVT to LVT swap in r46).
- Why r45's tree step came out nearer its targets than r43's, whose settings differ only in the
  SLVT views loaded and kept out, was not traced: their global placements differ.
- The repair of the scan-enable tree's limits runs on the derivative alone. The base's tree keeps
  54 ps of slew margin and the grade's 17 ps, but no repair of theirs would see a miss there.
- The base and the grade plan their spares 1 um inside the 30 um reach; on the derivative's denser
  rows that was not enough (r39), and 2 um is a margin from one layout.
- DROP_OVERRUN, DROP_SHORT and DROP_NO_SYNC reach 0xFFFF only in the proof, on the two counter
  modules with free inputs (LMAX 2,048); BURSTS_DONE's wrap is not simulated.
- ECO 1's spares come from up to 38.7 um away (DROP_NO_WORD's detects), and the farthest cell a
  spare joins is 50.0 um off. In r67 its patch wires coupled up to 0.64 fF to
  `clknet_0_clk_core`; that was not measured on r68, where `clk_half`'s latest register in shift
  is at 344.6 ps, 0.6 ps inside its window.
- A mutant that loads the grade's sync copy every cycle changes nothing at the ports, so only the
  RTL assertion `sync_copy_held` would catch it; it was not drawn.
- The flow stage relation tables judge nothing. `make grade1125-proof-faulty` judges only the PDR
  tasks of its planted proof, since induction stops at the first failure.
- 58,246 cells in the low-power derivative, 57,924 in the compact one, 58,678 in the grade and
  58,348 in the base against the 52,000 first planned (the correlator alone is about 17,000).
- The `smp_` inputs carry more delay than their need at SS in shift (1.65 times in the grade with
  each cell at its governing scene, 2.05 in the base, 2.47 in the derivative's r46), because the tree
  step pads to its margins on placement estimates.
- The hold margins rest on one layout's measurement (r16); the worst hold at FF is +2.6 ps, in
  the low-power derivative's shift mode (r69). The repair after routing on extracted wires was
  measured on the low-power derivative's layout alone before the grade and the compact derivative
  took it too; the compact derivative's repair came out unchanged.
- Mutant survivors 91 and 109 have written arguments in [doc/verification.rst](doc/verification.rst);
  a second draw (`--seed 2`) is caught 25 of 30 times by the main bench alone. With the release
  bars, which count the design's own bench alone, mutants 24 and 97 survive on the base, ECO 1,
  the grade and the compact derivative, and 14 and 20 on the low-power derivative: each reads or
  enables a macro outside a pass or in a reset, and only the extra bench's macro checks catch it.
- SRAM timing and power rest on typical-only models derated by 10%.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the solver chapter, verification, the design review, integration notes, the release note |
| `rtl/`, `macros/` | the RTL (one module per file) and behavioural models of the two SRAM macros |
| `model/`, `tests/cases/` | the bit-exact Python model and the vectors it writes |
| `tb/` | the self-checking testbench and the open items (`tb/pending`) |
| `constraints/` | the functional and scan shift constraints of both grades and the derivative |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, repair after routing and hand-off scripts, the grade's and the derivative's settings; the floorplan and hand-off checks, the timing triage, the setup relation table, the hold-cell breakdown and counter, the timing-model ranges and the pin map generator |
| `eco/`, `grade/`, `compact/`, `lowpower/` | ECO 1's patch, its spare-cell patch file and scripts; the grade's patches and make targets; the compact derivative's make targets; the low-power derivative's patches and make targets |
| `checks/` | the project's own sign-off checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/` | the sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each |

## Building and testing

The project needs the machine's EDA tools (see [tools/README.rst](tools/README.rst)),
OpenROAD-flow-scripts with the ASAP7 platform, openroad (the shift window stage), SymbiYosys with
Yosys and Yices (the counter proof), Python 3 with numpy and pytest, and the `signoff` command,
which is the project's sign-off. Set `FLOW_HOME` to the flow folder of
OpenROAD-flow-scripts and `PYTHON_EXE` to a Python that imports klayout. [locations.mk](locations.mk)
takes every tool and kit location from these and from `PATH`, and a target stops with the name of
one that is missing.

The test command, which CI runs, is:

    make ci

It runs the model tests, the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis and the flow through placement with its spare clusters (which stops on a constraint that
names nothing, an unconstrained endpoint, an illegal macro or an unconnected supply), the
equivalence proof of the placed netlist against the RTL, the early sign-off of the constraints and
taps, the floorplan and scan check, ECO 1's patched copy with the sign-off's lock, design and bench
checks on it (`signoff/ppe_eco1.toml`) and the counter proof, the grade's copy with its lock and
design checks, its synthesis and flow through global placement and the early sign-off on that, and
the compact derivative's lock and design checks, its flow through placement on the grade's netlist,
its floorplan check with its own window and the early sign-off, and the low-power derivative's
copy with its lock and design checks, its synthesis, its floorplan check and the early sign-off on
its global placement. It takes about 20 minutes on this machine (1335 s on a clean
clone of commit 8d70e62 with an empty HOME, beside two sign-off runs).

`make signoff` rebuilds every result from a clean checkout: the base to GDS, its sign-off, the own
checks and the spare report; ECO 1's layout on the base's routed database (`make eco1-layout`), its
sign-off, the own checks on its layout and the counter proof; then the grade's layout from its own
synthesis (`make grade1125-layout`), its sign-off, the own checks and the spare report on its
layout, and the counter proof on its copy where its patches touch the counters; then the compact
derivative from the grade's netlist (`make compact-layout`), its sign-off, the own checks and the
spare report; then the low-power derivative from its copy's synthesis (`make lowpower-layout`), its
sign-off, the own checks and the spare report, and the port comparison (`make lowpower-ports`). It
first clears the build folders and checks that 60 GB are free, and it runs each layout's own checks
three at a time. `make signoff SIGNOFF_ARGS=--release` applies the release bars to the five
sign-offs. It took 208 minutes in run [r70](runs/r70_release.rst). `make handoff` then writes the hand-off
views of ECO 1's layout, which ships at 1.0625 GHz, into `build/handoff/`: GDS, LEF, Liberty at SS
and FF timed to clk_core and pclk, the netlist, the sign-off's SPEF at SS and FF, and each mode's SDC
at each corner with the port budgets resolved ([integration notes](doc/integration.rst)).
`make handoff-grade1125` writes the grade's into `build/handoff_grade1125/` and compares its LEF
with release 1.3's, `make handoff-compact` writes the derivative's into `build/handoff_compact/`
and holds its LEF's pins to release 1.3's edges, order, layers and shapes, `make handoff-lowpower`
writes the low-power derivative's into `build/handoff_lowpower/` and holds its LEF's outline and
pins to the compact derivative's, and `make handoff-base` writes the base's. Other targets: `make test`,
`make cases`, `make bench`, `make synth`, `make flow-place`, `make flow-gds`, `make equivalence`,
`make handoff-faulty`, `make pin-map`, `make timing-triage`, `make setup-relations`,
`make hold-buffers`, `make capture-hold`, `make spare-report`, `make eco1-bench`, `make eco1-proof`,
`make grade1125-synth`, `make grade1125-place`, `make grade1125-bench`, `make grade1125-checks`,
`make grade1125-relations`, `make compact-place`, `make compact-floorplan-check`, `make compact-ir`,
`make compact-density`, `make compact-relations`, `make compact-congestion-map`,
`make compact-checks`, `make compact-hold-tables`, `make compact-bench`, `make pin-map-compact`,
`make lowpower-source`, `make lowpower-synth`, `make lowpower-place`, `make lowpower-checks`,
`make lowpower-bench`, `make lowpower-ports`, `make lowpower-hold-tables`, `make check-hold-budget`,
and the faulty cases `make hold-budget-faulty`, `make lowpower-ports-faulty`, `make own-checks-faulty`, `make spare-report-faulty`,
`make setup-relations-faulty`, `make eco1-proof-faulty`, `make eco1-apply-faulty`,
`make eco1-patch-file-faulty`, `make eco1-route-faulty`, `make eco1-gds-faulty`,
`make shift-windows-faulty` and `make grade1125-proof-faulty`.

To make the next metal-only change, follow ECO 1: the integration notes ("Metal-only changes")
give the steps.

The flow after routing runs a scripted repair on the routed database (`flow/eco.tcl`), which
repairs setup and hold on extracted wires in both modes and reports what it changed, or that
nothing needed repair. On the grade and both derivatives it extracts the wires before it reads each
mode's constraints, so that the port budgets count from the register nearest the mean on those
wires. The sign-off reads its database. The mode constraints source the sign-off
command's port-budget helper, as its documentation gives it; the hand-off constraints resolve those
budgets to numbers and stand alone.
