# Marigold-PPE

Marigold-PPE is the burst preamble processor of a 50G-class coherent PON line terminal's upstream
receiver. For every dual-polarization QPSK burst it finds the sync word, replays the preamble four
times through an interpolator, a phase rotator and a Jones multiplier, and takes a Newton step on
timing, frequency, phase and the 2x2 Jones matrix after each pass. The estimate leaves on a 160-bit
valid/ready port. The block is one flat level, `ppe`, in ASAP7 with seven SRAM macros.

Release 1.6 is five layouts. Release 1.3's two stay as they were at 1.0625 GHz: a base with 78
clusters of spare cells (run [r29](runs/r29_base.rst)), and ECO 1 made on it in the metal and via
masks alone (run [r30](runs/r30_eco1.rst)), whose five loss counters saturate and whose ID reads
0x50504502. Release 1.4's speed grade at 1.125 GHz carries ECO 1's function with two correlator
changes as a drop-in for release 1.3's block (run [r35](runs/r35_grade_repair_vt.rst)). Release
1.5's compact derivative is the grade's netlist at 1.0625 GHz in an outline 16.4% smaller,
138.24 x 172.80 um, for the chip's cost-reduced revision (run [r46](runs/r46_compact.rst)). The new
one is a low-power derivative of it (run [r50](runs/r49_r50_lowpower_hold.rst)): the same function
at the ports cycle for cycle, outline, pins and power grid, with each SRAM macro's clock gated to the
edges that access it, as a drop-in for the compact derivative. It draws 51.1 mW on the workload at
TT against 65.9 mW. All five are signed off with SIGNOFF PASS in both modes at SS and FF, and each
meets every target of its own, its hold budget included, which is now an own check of every layout
(see Status). Run [r51](runs/r51_release.rst) rebuilt the five byte for byte from a clean
checkout of commit 4fde555 and passed all five sign-offs with `--release`, every own check and the
port comparison in one `make signoff` without a stop; the low-power derivative's hand-off target
then passed at commit 1f5f57a, after a fix to the file it reads the outline from.

![Routed layout of the low-power derivative (run r50): cells colored by unit, clock trees in black, the sample buffer's four macros on the west side and the training and seed macros on the east edge](runs/r50_final.png)

## Targets and results

Figures come from the whole sign-off runs and the project's own checks on the routed layouts of
run [r29](runs/r29_base.rst) (base, commit 090cdfa), run [r30](runs/r30_eco1.rst) (ECO 1, commit
f0178ff), run [r35](runs/r35_grade_repair_vt.rst) (1.125 GHz grade, commit 387f199, otherwise as
run [r33](runs/r33_grade.rst)), run [r46](runs/r46_compact.rst) (compact derivative, commit
ceb369e) and run [r50](runs/r49_r50_lowpower_hold.rst) (low-power derivative, commit 443d725),
unless another run is named. The grade keeps every target of release 1.3 but setup, whose
margin at SS is +10 ps at 888.88 ps. The derivative keeps every target of release 1.3 at
1.0625 GHz, with its own outline and floorplan window, and the low-power derivative every target of
the compact derivative with the power goal.

| target | limit | base (r29) | ECO 1 (r30) | grade (r35) | compact (r46) | low-power (r50) | result |
|---|---|---|---|---|---|---|---|
| setup at SS with 5% OCV, function | at least +25 ps (grade: +10 ps at 888.88 ps) | +29.3 ps (clk_core) | +29.3 ps; the loss counters at +50.3 ps or more | +29.8 ps (clk_core) | +31.4 ps (clk_core) | +36.2 ps (clk_core), the gates' clock-gating checks included | met |
| clk_core period at which the worst path at SS would have zero slack | | 911.9 ps (clk_core to clk_core) | 911.9 ps | 859.1 ps (clk_core to clk_core) | 909.8 ps (clk_core to clk_core) | 905.0 ps (clk_core to clk_core) | |
| setup at SS, scan shift | no negative slack | +593.5 ps | +589.3 ps | +521.6 ps | +603.6 ps | +608.5 ps | met |
| hold at SS / FF, function | positive | +17.6 / +4.2 ps | +17.8 / +4.1 ps | +14.1 / +3.3 ps | +25.0 / +6.8 ps | +12.3 / +3.5 ps | met |
| hold at SS / FF, scan shift | positive | +13.9 / +3.5 ps | +16.1 / +3.4 ps | +10.2 / +3.7 ps | +14.7 / +5.1 ps | +4.3 / +4.6 ps | met |
| hold cells | at most 900 | 689 | 689 | 788 | 712 | 473 | met |
| hold delay on the capture stage against its need at FF | at most 1.5 times | 13.58 ns against 10.65 ns, 1.27 | the same cells | 16.15 ns against 11.69 ns, 1.38 | 16.14 ns against 10.88 ns, 1.48 (1.24 against the shift need) | 5.83 ns against 3.96 ns, 1.47 (1.65 against the shift need) | met |
| clk_core insertion at SS | at most 350 ps, mean at least 310 | 341.8 ps at most, mean 327.0 | clock nets not touched; own check passes | 344.7 ps at most, mean 330.4 | 342.9 ps at most, mean 334.2 | 333.2 ps at most, mean 326.8, macro pins through their gates | met |
| clk_half insertion at SS | at most 420 ps, mean at least 380 | 388.4 ps at most, mean 382.0 | as the base | 401.0 ps at most, mean 384.5 | 402.1 ps at most, mean 386.9 | 404.2 ps at most, mean 396.5 | met |
| clk_qtr insertion at SS | at most 420 ps, mean at least 380 | 395.0 ps at most, mean 383.5 | as the base | 388.3 ps at most, mean 382.3 | 396.7 ps at most, mean 389.9 | 400.4 ps at most, mean 388.8 | met |
| clk_core's whole domain in scan shift | every sink at most 350 ps at SS, spread at most 80 ps | 282.7 to 344.7 ps (62.0), 35.3 ps at FF | as the base | 278.2 to 344.7 ps (66.5), 42.1 ps at FF | 285.7 to 343.6 ps (57.9), 32.2 ps at FF | 267.9 to 344.4 ps (76.5), 33.9 ps at FF | met |
| divided trees' latest sink in scan shift | clk_half 342.2 to 345.2 ps, clk_qtr 339.4 to 344.4 ps at SS | 344.7 and 341.7 ps | as the base | 343.8 and 340.1 ps | 343.6 and 341.6 ps | 344.4 and 341.3 ps | met |
| skew within each clock, every corner and mode | at most 80 ps | clk_core 59.1, clk_half 54.7, clk_qtr 42.1 ps at SS | as the base | 66.5, 41.5 and 44.7 ps at SS | 57.2, 28.1 and 43.5 ps at SS | 65.3, 60.3 and 61.7 ps at SS | met |
| SLVT share of cells | at most 28% | 0% (LVT 26.8%) | 0% | 2 cells, both clock buffers (LVT 27.9%) | 0% (LVT 24.6%) | 0% (LVT 20.7%) | met |
| static IR drop per rail, fed at the bumps | 2.5% | 1.26%, estimate | 1.26%, estimate | 1.33%, estimate, with the macros at 8.5 and 3.2 mW | VDD 0.79%, VSS 1.77% over the seed macro, estimate | VDD 0.57%, VSS 1.38% over the seed macro, estimate | met |
| a spare cluster near every register | about 15 um | 13.98 um at most | | 13.92 um at most (77 clusters) | 13.69 um at most (68 clusters) | 14.09 um at most (68 clusters) | met |
| spares for two 16-bit compares near every register | 8 NAND4, 8 NOR4, 2 AND2, 2 inverters within 30 um | at least 8, 8, 4 and 8 | | at least 8, 8, 4 and 8 | at least 8, 8, 4 and 8 | at least 8, 8, 4 and 8 | met |
| spares' share of cells / of cell area | about 2.6% / under 2% | 2.60% / 1.94% | | 2.55% / 1.89% | 2.27% / 1.67% | 2.27% / 1.68% | met |
| ECO 1 in metal only | no cell added, removed, moved or resized; rerouted nets equal the patch's | | 0, 0, 0, 0; 146 of 146; masks V1 to M7 changed, M1 and M8 to M9 not | | |  | met |
| drop-in of the grade | ports, pins and outline of the base's layout; M8, V8 and M9 unchanged; LEF outline, pins and layers of release 1.3 | | | frozen check passes; LEF comparison passes | |  | met |
| compact outline and pins | die at most 23,888 um2; release 1.3's pin edges, order and layers | | | | 23,887.9 um2; LEF comparison by edge, order, layers and shapes passes (r47) | the compact derivative's outline; frozen check against r46 passes (ports, pins, outline, M8 to M9) | met |
| placed utilization (floorplan check) | base 50 to 70%; compact 60 to 73% | 59.2% | | | 71.5% | 71.1% | met |
| function | ECO 1: the five loss counters saturate, the clear wins, ID 0x50504502 | | equivalence with the patched RTL's synthesis; bench; proof of all five counters | ECO 1's bench and the grade's patches; equivalence with the grade's synthesis; the proof holds, since the patches touch neither counter file | the grade's bench; equivalence with the grade's synthesis at 888.88 ps | the compact derivative's at the ports, cycle for cycle: every output port equal to the grade's copy on every bench run; the grade's bench and the copy's macro checks; equivalence with its own synthesis | met |
| burst latency, worst of the workload | 4,648 cycles at width 1 | 4,604 cycles | 4,604 | 4,603 | 4,604 | 4,604 | met |
| sustained throughput at the closest spacing | at least 215.0 bursts per million clk_core cycles | 215.1 | 215.1 | 215.1 | 215.1 | 215.1 | met |
| standard cells without taps, fill and decap | about 52,000 (55,000 in the corrected plan) | 58,579 routed, 1,521 spares and 689 hold cells (8,625.6 um2) | the same | 58,917 routed, 1,502 spares and 788 hold cells (8,756.2 um2) | 58,536 routed, 1,326 spares and 712 hold cells (8,741.1 um2) | 58,323 routed, 1,326 spares and 473 hold cells (8,722.1 um2) | |
| outline | at most 28,577 um2 (compact: 23,888 um2) | die 151.20 x 189.00 um, core 146.88 x 183.60 um | the same | the same | die 138.24 x 172.80 um, core 133.92 x 168.48 um | as the compact derivative | met |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | met |
| power on the workload (TT), leakage | low-power: at most 54.0 mW | 65.5 mW, 0.92 mW, estimate | 65.5 mW | 70.0 mW, 0.93 mW, estimate | 65.9 mW, 0.92 mW, estimate | 51.1 mW, 0.92 mW, estimate | met |
| coverage, mutants | 90%; 85% and 70% | 98.5% lines, 97.8% branches; 30 of 30 and 18 of 20 (29 and 17 by the main bench alone) | 98.5%, 97.9%; 30 of 30, 18 of 20 | 98.5%, 97.9%; 96.7% and 85.0% by the main bench alone | 98.5%, 97.9%; 30 of 30 and 18 of 20 (96.7% and 85.0% by the main bench alone) | 98.5%, 97.9%; 30 of 30 and 18 of 20 | met |

Figures that rest on the SRAM models, which have a typical-only Liberty derated by 10%, are
estimates. `ppe` is one flat level, so the sign-off's flat timing across a hierarchy has nothing to
judge.

## Status

The five sign-offs pass every check of the command in both modes at SS and FF, and the project's
own checks pass on the five layouts (clock trees with the shift windows, crossings, Vt share,
divider alignment, four-state reset, resets from random starts, a record through a core reset, scan
shift, and the hold budget), with the spare report on the base, the grade and both derivatives, the
counter proof, and the port comparison of the low-power copy against the grade's. The base's RTL is
release 1.2's. ECO 1's RTL and test changes live in `eco/eco1.patch`, the grade's two correlator
changes in the patches that `grade/series` lists, and the low-power derivative's gates, read
requests, macro checks and bench run in the patches that `lowpower/series` lists, which make
applies to copies in `build/grade1125/source` and `build/lowpower/source`. The compact derivative
is laid out from the grade's netlist, and the low-power derivative from its own copy's synthesis.

The low-power derivative's hold budget took three attempts. Its first layout, run
[r48](runs/r48_lowpower.rst), passed the whole sign-off and every other own check, but the new hold
budget check failed it: its capture inputs need about 10 ps each, and the repair padded most of
them with whole cells of 20 ps and more, so the capture stage's hold delay came to 1.63 times its
need. Run [r49](runs/r49_r50_lowpower_hold.rst) kept BUFx2 out of the repairs and came to 1.89. Run
[r50](runs/r49_r50_lowpower_hold.rst) has the tree step pad hold to the margins of the repair after
routing alone, and meets it at 1.47 with 473 hold cells. `signoff/pending` is empty.

Changed since release 1.5 (commits ceb369e and c683643, figures of runs r46 and r47):

- The low-power derivative (specification, Low-power derivative): a clock gate in each SRAM
  wrapper, enabled by the macro's `ce` and opened by `scan_en`; replay requests each word once,
  one of the macro's own clock edges before its load, the sample buffer on the `clk_core` edge that
  the new flag `core_half_start` marks; each enable masked by its domain's reset; the macro checks
  count the edges without `ce`; the bench run `burst_reset`. Its make targets
  (`lowpower/lowpower.mk`), layout settings (`flow/config_lowpower.mk`: the gate's cell and tap
  level, the tree step's hold margins), build folder `build/lowpower`, sign-off configuration
  `signoff/ppe_lowpower.toml` (`ppe-lowpower`, with the locked `signoff/ppe_lowpower.limits.toml`,
  frozen on the compact derivative's routed layout) and `make handoff-lowpower`, whose LEF
  comparison holds the outline and every pin to the compact derivative's. Design review rows L1 to
  L4.
- The tree step takes a macro's own clock gate off the tree in the macro's place, puts it at the
  macro pin, feeds it one tree level higher and delays it in front of the gate; the other layouts'
  DEFs are unchanged.
- The port comparison (`make lowpower-ports`, `make lowpower-ports-faulty`): every bench run on the
  grade's copy and the derivative's, every output port on every `clk_core` edge.
- The hold budget is an own check on every layout (`check-hold-budget`, `make hold-budget-faulty`
  with r40's figures). The four-state reset check watches every macro clock pin, `ce` and `we`.
- `make signoff` clears the build folders and checks the free space first, builds and signs off
  the five layouts, and runs each layout's own checks three at a time.
- The runs table's overflow column says what it counts, and r41, r44 and r47 give the
  derivative's edges.
- The measurement behind the derivative: r46's power by class, unit and macro, and each macro's
  clock edges a burst (run record [r48](runs/r48_lowpower.rst)); the sample buffer's channel, with
  the nets through its tightest gcells by unit and the router's own figures (the same record).

Release 1.4 is rebuilt by `make signoff` in a clean checkout of commit dc0289a, as run
[r34](runs/r34_release.rst) did; release 1.3 from commit 4582211 ([r31](runs/r31_release.rst)),
release 1.2 from commit bbb8cdc ([r23](runs/r23_release.rst)), 1.1 from 072f90b
([r17](runs/r17_release.rst)) and 1.0 from 342bd29. Before you run one, copy in every locked limits
file of the present project (`signoff/ppe.limits.toml`, `signoff/ppe_grade1125.limits.toml` and
`signoff/ppe_compact.limits.toml` and `signoff/ppe_lowpower.limits.toml`), since the sign-off's
lock check fails while any locked file is missing. Release 1.5 is rebuilt from commit c683643
([r47](runs/r47_release.rst)). None of these rebuilds was run for release 1.6.

Open, and listed as weaknesses:

- The capture stage reads 1.47 times its functional need at FF on the low-power derivative and
  1.48 on the compact derivative, against a bound of 1.5. The need moves with each placement
  (1.63, 1.89 and 1.47 in r48 to r50), so a later layout may cross the bound again.
- The low-power derivative's `clk_core` domain in shift spreads over 76.5 ps against 80 at SS,
  its earliest sinks the gated sample-buffer macros (r50).
- The low-power derivative's bypass taps aim with the compact derivative's leads (-4.1 and
  -8.6 ps); r50 measured its own at -2.1 and -2.6 ps. Both divided trees land in their shift
  windows (344.4 ps, 0.8 ps under the top of `clk_half`'s, and 341.3 ps), and the settings do not
  take the measured leads yet.
- Both derivatives go to detailed routing with gcell edges over the global router's adjusted
  capacity in the sample buffer's block (57 in r46, 105 in r50), none short of tracks, and detailed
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
- WORDS_LOST's step of 2 at 0xFFFE cannot be shown by the bench: an age-out frees its entry for
  the word of the same cycle, so a refusal and an age-out never meet. The proof covers the step
  with the increment cut free, on the two counter modules with free inputs (LMAX 2,048).
  DROP_OVERRUN, DROP_SHORT and DROP_NO_SYNC reach 0xFFFF only in the proof; BURSTS_DONE's wrap is
  not simulated.
- The five detects of ECO 1 needed 20 NOR4 near the counters, so most came from 20 to 31 um away;
  the farthest cell a spare joins is 49.7 um off.
- A mutant that loads the grade's sync copy every cycle changes nothing at the ports, so only the
  RTL assertion `sync_copy_held` would catch it; it was not drawn.
- The flow stage relation tables judge nothing. `make grade1125-proof-faulty` judges only the PDR
  tasks of its planted proof, since induction stops at the first failure.
- 58,323 cells in the low-power derivative, 58,536 in the compact one, 58,917 in the grade and 58,579 in the base against the 52,000
  first planned (the correlator alone is about 17,000).
- The `smp_` inputs carry more delay than their need at SS in shift (1.65 times in the grade with
  each cell at its governing scene, 2.05 in the base, 2.47 in the derivative's r46), because the tree
  step pads to its margins on placement estimates.
- The hold margins rest on one layout's measurement (r16); the worst hold at FF is +3.3 ps in the
  grade.
- Mutant survivors 91 and 109 have written arguments in [doc/verification.rst](doc/verification.rst);
  a second draw (`--seed 2`) is caught 25 of 30 times by the main bench alone.
- SRAM timing and power rest on typical-only models derated by 10%.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the solver chapter, verification, the design review, integration notes, the release note |
| `rtl/`, `macros/` | the RTL (one module per file) and behavioural models of the two SRAM macros |
| `model/`, `tests/cases/` | the bit-exact Python model and the vectors it writes |
| `tb/` | the self-checking testbench |
| `constraints/` | the functional and scan shift constraints of both grades and the derivative |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, repair after routing and hand-off scripts, the grade's and the derivative's settings; the floorplan and hand-off checks, the timing triage, the setup relation table, the hold-cell breakdown and counter, the timing-model ranges and the pin map generator |
| `eco/`, `grade/`, `compact/`, `lowpower/` | ECO 1's patch, its spare-cell patch file and scripts; the grade's patches and make targets; the compact derivative's make targets; the low-power derivative's patches and make targets |
| `checks/` | the project's own sign-off checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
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
its global placement. It takes about 17 minutes on this machine (1002 s on a clean
clone of commit 4fde555 with an empty HOME, while a release run went on beside it).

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
sign-offs. It took 154 minutes in run [r51](runs/r51_release.rst). `make handoff` then writes the hand-off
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
nothing needed repair. The sign-off reads its database. The mode constraints source the sign-off
command's port-budget helper, as its documentation gives it; the hand-off constraints resolve those
budgets to numbers and stand alone.
