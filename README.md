# Marigold-PPE

Marigold-PPE is the burst preamble processor of a 50G-class coherent PON line terminal's upstream
receiver. For every dual-polarization QPSK burst it finds the sync word, replays the preamble four
times through an interpolator, a phase rotator and a Jones multiplier, and takes a Newton step on
timing, frequency, phase and the 2x2 Jones matrix after each pass. The estimate leaves on a 160-bit
valid/ready port. The block is one flat level, `ppe`, in ASAP7 with seven SRAM macros.

Release 1.5 is four layouts. Release 1.3's two stay as they were at 1.0625 GHz: a base with 78
clusters of spare cells (run [r29](runs/r29_base.rst)), and ECO 1 made on it in the metal and via
masks alone (run [r30](runs/r30_eco1.rst)), whose five loss counters saturate and whose ID reads
0x50504502. Release 1.4's speed grade at 1.125 GHz carries ECO 1's function with two correlator
changes as a drop-in for release 1.3's block; it is laid out again in run
[r35](runs/r35_grade_repair_vt.rst), with the repair after routing held to the grade's threshold
voltages. The new one is a compact derivative for the chip's cost-reduced revision (run
[r46](runs/r46_compact.rst)): the grade's netlist at 1.0625 GHz in an outline 16.4% smaller,
138.24 x 172.80 um, with the same pin edges, pin order and pin layers, port budgets and power grid
design, as a new mask set with a new LEF. All four are signed off with SIGNOFF PASS in both modes
at SS and FF, and the derivative meets every target of its own, its hold budget included (see
Status). Run [r47](runs/r47_release.rst) rebuilt the four byte for byte from a clean checkout of
commit c683643 and passed all four sign-offs with `--release`, every own check and the four
hand-offs in one `make signoff` without a stop. The earlier release runs
[r41](runs/r41_release.rst) and [r44](runs/r44_release_rerun.rst) did the same with the
derivative of run [r40](runs/r40_compact.rst), which missed two targets of its hold budget.

![Routed layout of the compact derivative (run r46): cells colored by unit, clock trees in black, the sample buffer's four macros on the west side and the training and seed macros on the east edge](runs/r46_final.png)

## Targets and results

Figures come from the whole sign-off runs and the project's own checks on the routed layouts of
run [r29](runs/r29_base.rst) (base, commit 090cdfa), run [r30](runs/r30_eco1.rst) (ECO 1, commit
f0178ff), run [r35](runs/r35_grade_repair_vt.rst) (1.125 GHz grade, commit 387f199, otherwise as
run [r33](runs/r33_grade.rst)) and run [r46](runs/r46_compact.rst) (compact derivative, commit
ceb369e), unless another run is named. The grade keeps every target of release 1.3 but setup, whose
margin at SS is +10 ps at 888.88 ps. The derivative keeps every target of release 1.3 at
1.0625 GHz, with its own outline and floorplan window.

| target | limit | base (r29) | ECO 1 (r30) | grade (r35) | compact (r46) | result |
|---|---|---|---|---|---|---|
| setup at SS with 5% OCV, function | at least +25 ps (grade: +10 ps at 888.88 ps) | +29.3 ps (clk_core) | +29.3 ps; the loss counters at +50.3 ps or more | +29.8 ps (clk_core) | +31.4 ps (clk_core) | met |
| clk_core period at which the worst path at SS would have zero slack | | 911.9 ps (clk_core to clk_core) | 911.9 ps | 859.1 ps (clk_core to clk_core) | 909.8 ps (clk_core to clk_core) | |
| setup at SS, scan shift | no negative slack | +593.5 ps | +589.3 ps | +521.6 ps | +603.6 ps | met |
| hold at SS / FF, function | positive | +17.6 / +4.2 ps | +17.8 / +4.1 ps | +14.1 / +3.3 ps | +25.0 / +6.8 ps | met |
| hold at SS / FF, scan shift | positive | +13.9 / +3.5 ps | +16.1 / +3.4 ps | +10.2 / +3.7 ps | +14.7 / +5.1 ps | met |
| hold cells | at most 900 | 689 | 689 | 788 | 712 | met |
| hold delay on the capture stage against its need at FF | at most 1.5 times | 13.58 ns against 10.65 ns, 1.27 | the same cells | 16.15 ns against 11.69 ns, 1.38 | 16.14 ns against 10.88 ns, 1.48 (1.24 against the shift need) | met |
| clk_core insertion at SS | at most 350 ps, mean at least 310 | 341.8 ps at most, mean 327.0 | clock nets not touched; own check passes | 344.7 ps at most, mean 330.4 | 342.9 ps at most, mean 334.2 | met |
| clk_half insertion at SS | at most 420 ps, mean at least 380 | 388.4 ps at most, mean 382.0 | as the base | 401.0 ps at most, mean 384.5 | 402.1 ps at most, mean 386.9 | met |
| clk_qtr insertion at SS | at most 420 ps, mean at least 380 | 395.0 ps at most, mean 383.5 | as the base | 388.3 ps at most, mean 382.3 | 396.7 ps at most, mean 389.9 | met |
| clk_core's whole domain in scan shift | every sink at most 350 ps at SS, spread at most 80 ps | 282.7 to 344.7 ps (62.0), 35.3 ps at FF | as the base | 278.2 to 344.7 ps (66.5), 42.1 ps at FF | 285.7 to 343.6 ps (57.9), 32.2 ps at FF | met |
| divided trees' latest sink in scan shift | clk_half 342.2 to 345.2 ps, clk_qtr 339.4 to 344.4 ps at SS | 344.7 and 341.7 ps | as the base | 343.8 and 340.1 ps | 343.6 and 341.6 ps | met |
| skew within each clock, every corner and mode | at most 80 ps | clk_core 59.1, clk_half 54.7, clk_qtr 42.1 ps at SS | as the base | 66.5, 41.5 and 44.7 ps at SS | 57.2, 28.1 and 43.5 ps at SS | met |
| SLVT share of cells | at most 28% | 0% (LVT 26.8%) | 0% | 2 cells, both clock buffers (LVT 27.9%) | 0% (LVT 24.6%) | met |
| static IR drop per rail, fed at the bumps | 2.5% | 1.26%, estimate | 1.26%, estimate | 1.33%, estimate, with the macros at 8.5 and 3.2 mW | VDD 0.79%, VSS 1.77% over the seed macro, estimate | met |
| a spare cluster near every register | about 15 um | 13.98 um at most | | 13.92 um at most (77 clusters) | 13.69 um at most (68 clusters) | met |
| spares for two 16-bit compares near every register | 8 NAND4, 8 NOR4, 2 AND2, 2 inverters within 30 um | at least 8, 8, 4 and 8 | | at least 8, 8, 4 and 8 | at least 8, 8, 4 and 8 | met |
| spares' share of cells / of cell area | about 2.6% / under 2% | 2.60% / 1.94% | | 2.55% / 1.89% | 2.27% / 1.67% | met |
| ECO 1 in metal only | no cell added, removed, moved or resized; rerouted nets equal the patch's | | 0, 0, 0, 0; 146 of 146; masks V1 to M7 changed, M1 and M8 to M9 not | | | met |
| drop-in of the grade | ports, pins and outline of the base's layout; M8, V8 and M9 unchanged; LEF outline, pins and layers of release 1.3 | | | frozen check passes; LEF comparison passes | | met |
| compact outline and pins | die at most 23,888 um2; release 1.3's pin edges, order and layers | | | | 23,887.9 um2; LEF comparison by edge, order, layers and shapes passes (r47) | met |
| placed utilization (floorplan check) | base 50 to 70%; compact 60 to 73% | 59.2% | | | 71.5% | met |
| function | ECO 1: the five loss counters saturate, the clear wins, ID 0x50504502 | | equivalence with the patched RTL's synthesis; bench; proof of all five counters | ECO 1's bench and the grade's patches; equivalence with the grade's synthesis; the proof holds, since the patches touch neither counter file | the grade's bench; equivalence with the grade's synthesis at 888.88 ps | met |
| burst latency, worst of the workload | 4,648 cycles at width 1 | 4,604 cycles | 4,604 | 4,603 | 4,604 | met |
| sustained throughput at the closest spacing | at least 215.0 bursts per million clk_core cycles | 215.1 | 215.1 | 215.1 | 215.1 | met |
| standard cells without taps, fill and decap | about 52,000 (55,000 in the corrected plan) | 58,579 routed, 1,521 spares and 689 hold cells (8,625.6 um2) | the same | 58,917 routed, 1,502 spares and 788 hold cells (8,756.2 um2) | 58,536 routed, 1,326 spares and 712 hold cells (8,741.1 um2) | |
| outline | at most 28,577 um2 (compact: 23,888 um2) | die 151.20 x 189.00 um, core 146.88 x 183.60 um | the same | the same | die 138.24 x 172.80 um, core 133.92 x 168.48 um | met |
| DRC, LVS, routing | clean | clean | clean | clean | clean | met |
| power on the workload (TT), leakage | | 65.5 mW, 0.92 mW, estimate | 65.5 mW | 70.0 mW, 0.93 mW, estimate | 65.9 mW, 0.92 mW, estimate | |
| coverage, mutants | 90%; 85% and 70% | 98.5% lines, 97.8% branches; 30 of 30 and 18 of 20 (29 and 17 by the main bench alone) | 98.5%, 97.9%; 30 of 30, 18 of 20 | 98.5%, 97.9%; 96.7% and 85.0% by the main bench alone | 98.5%, 97.9%; 30 of 30 and 18 of 20 (96.7% and 85.0% by the main bench alone) | met |

Figures that rest on the SRAM models, which have a typical-only Liberty derated by 10%, are
estimates. `ppe` is one flat level, so the sign-off's flat timing across a hierarchy has nothing to
judge.

## Status

The four sign-offs pass every check of the command in both modes at SS and FF, and the project's
own checks pass on the four layouts (clock trees with the shift windows, crossings, Vt share,
divider alignment, four-state reset, resets from random starts, a record through a core reset, scan
shift), with the spare report on the base, the grade and the derivative, and the counter proof. The
base's RTL is release 1.2's. ECO 1's RTL and test changes live in `eco/eco1.patch`, and the grade's
two correlator changes in the patches that `grade/series` lists, which make applies after ECO 1's
to a copy in `build/grade1125/source`; the derivative is laid out from the grade's netlist.

The derivative's hold budget took three attempts beyond the first layout that signed off (run
[r40](runs/r40_compact.rst): 910 hold cells against at most 900, and the capture stage's hold
delay at 1.75 times its functional need at FF against at most 1.5). On the compact floorplan the
sample inputs need more hold in scan shift than in function, and the tree step pads them to the
shift need. Runs [r42 and r43](runs/r42_r43_compact_hold_trials.rst) kept the fastest delay cell,
HB1xp67, out of the repairs: the hold cells fell to 634 and 654, but the divided trees then missed
their shift windows. Run [r45](runs/r45_compact_hold_slvt_windows.rst) kept it out of placement,
the tree step and every repair, loaded the SLVT views for the shift window stage as the grade does,
and aimed the taps with leads measured without HB1xp67; its settings are committed (commit
ceb369e), and run [r46](runs/r46_compact.rst) rebuilt its DEF from them, passed the whole
sign-off, every own check and the spare report, with 712 hold cells and the capture stage at 1.48.
The window stage needed no SLVT there, and `signoff/pending` is empty.

Changed since release 1.4 (commits dc0289a and 5471584, figures of runs r33 and r34):

- The compact derivative (specification, Compact derivative): the grade's netlist, synthesised at
  888.88 ps, placed, routed and signed off at 941.17 ps in a fixed outline of 138.24 x 172.80 um
  (core width rounded down to the grid), with its own layout settings (`flow/config_compact.mk`),
  make targets (`compact/compact.mk`), design description, build folder `build/compact`, sign-off
  configuration `signoff/ppe_compact.toml` (`ppe-compact`, with the locked
  `signoff/ppe_compact.limits.toml`), floorplan window (60 to 73%) and hand-off target
  `make handoff-compact`, whose LEF comparison holds the pins to release 1.3's edges, order, layers
  and shapes. The floorplan, macro sites, pins, power grid and spare plan are the base's scripts
  driven by the new core box. Design review rows D1 to D4.
- Closure in trials [r36](runs/r36_compact_first_trial.rst) to [r40](runs/r40_compact.rst), and
  the hold budget in [r42, r43](runs/r42_r43_compact_hold_trials.rst), [r45](runs/r45_compact_hold_slvt_windows.rst)
  and [r46](runs/r46_compact.rst): HB1xp67 kept out of the derivative's layout steps, the SLVT
  views loaded for its shift window stage; the derivative's own bypass-tap leads; the shift window stage may set a bypass tap's threshold
  voltage; the repair after routing repairs the scan-enable tree's slew and capacitance with
  `scan_en` freed where a layout asks (both modes hold it constant, so no repair saw it, and the
  sign-off failed 39 scan enables at 343 ps in r37); the spare step aims 2 um inside the reach at
  the derivative's density.
- Release 1.4's review: the repairs that run in sessions of their own (shift hold after the tree,
  repair after routing) now keep out the threshold voltages that the layout's settings hold back,
  so the grade's full adder is LVT again ([r35](runs/r35_grade_repair_vt.rst), setup +29.8 ps);
  `make grade1125-proof-faulty` plants a wrapping counter in the capture unit and shows the proof
  run and fail; the own clock-tree check reads the clock-gate views of the crossing report and now
  names the sign-off's port reference register in shift (it had left the 33 gated registers out of
  the mean); the hold-breakdown case notes are corrected.
- The IR stage writes a layout's own feed points and each rail's worst place; the floorplan check
  takes a layout's own settings file and window; `scripts/region_density.py`, the congestion map
  (`flow/picture.py --congestion`) and a second generated pin map serve the derivative's records.
- `make signoff SIGNOFF_ARGS=--release` applies the release bars to the four sign-offs in the one
  run.

Release 1.4 is rebuilt by `make signoff` in a clean checkout of commit dc0289a, as run
[r34](runs/r34_release.rst) did; release 1.3 from commit 4582211 ([r31](runs/r31_release.rst)),
release 1.2 from commit bbb8cdc ([r23](runs/r23_release.rst)), 1.1 from 072f90b
([r17](runs/r17_release.rst)) and 1.0 from 342bd29. Before you run one, copy in every locked limits
file of the present project (`signoff/ppe.limits.toml`, `signoff/ppe_grade1125.limits.toml` and
`signoff/ppe_compact.limits.toml`), since the sign-off's lock check fails while any locked file is
missing. None of these rebuilds was run for release 1.5.

Open, and listed as weaknesses:

- The derivative's capture stage reads 1.48 times its functional need at FF against a bound of
  1.5: shift governs every sample input in need, so a layout whose inputs need a little more hold
  in shift may cross the bound again (run r46).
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
- 58,536 cells in the derivative, 58,917 in the grade and 58,579 in the base against the 52,000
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
| `eco/`, `grade/`, `compact/` | ECO 1's patch, its spare-cell patch file and scripts; the grade's patches and make targets; the compact derivative's make targets |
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
its floorplan check with its own window and the early sign-off. It takes about 13 minutes on this
machine (767 s on a clean clone of commit a70a6be with an empty HOME, while a release run went on
beside it).

`make signoff` rebuilds every result from a clean checkout: the base to GDS, its sign-off, the own
checks and the spare report; ECO 1's layout on the base's routed database (`make eco1-layout`), its
sign-off, the own checks on its layout and the counter proof; then the grade's layout from its own
synthesis (`make grade1125-layout`), its sign-off, the own checks and the spare report on its
layout, and the counter proof on its copy where its patches touch the counters; then the compact
derivative from the grade's netlist (`make compact-layout`), its sign-off, the own checks and the
spare report. `make signoff SIGNOFF_ARGS=--release` applies the release bars to the four
sign-offs. It took 118 minutes in run [r47](runs/r47_release.rst). `make handoff` then writes the hand-off
views of ECO 1's layout, which ships at 1.0625 GHz, into `build/handoff/`: GDS, LEF, Liberty at SS
and FF timed to clk_core and pclk, the netlist, the sign-off's SPEF at SS and FF, and each mode's SDC
at each corner with the port budgets resolved ([integration notes](doc/integration.rst)).
`make handoff-grade1125` writes the grade's into `build/handoff_grade1125/` and compares its LEF
with release 1.3's, `make handoff-compact` writes the derivative's into `build/handoff_compact/`
and holds its LEF's pins to release 1.3's edges, order, layers and shapes, and `make handoff-base`
writes the base's. Other targets: `make test`,
`make cases`, `make bench`, `make synth`, `make flow-place`, `make flow-gds`, `make equivalence`,
`make handoff-faulty`, `make pin-map`, `make timing-triage`, `make setup-relations`,
`make hold-buffers`, `make capture-hold`, `make spare-report`, `make eco1-bench`, `make eco1-proof`,
`make grade1125-synth`, `make grade1125-place`, `make grade1125-bench`, `make grade1125-checks`,
`make grade1125-relations`, `make compact-place`, `make compact-floorplan-check`, `make compact-ir`,
`make compact-density`, `make compact-relations`, `make compact-congestion-map`,
`make compact-checks`, `make compact-hold-tables`, `make compact-bench`, `make pin-map-compact`,
and the faulty cases `make own-checks-faulty`, `make spare-report-faulty`,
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
