# Marigold-PPE

Marigold-PPE is the burst preamble processor of a 50G-class coherent PON line terminal's upstream
receiver. For every dual-polarization QPSK burst it finds the sync word, replays the preamble four
times through an interpolator, a phase rotator and a Jones multiplier, and takes a Newton step on
timing, frequency, phase and the 2x2 Jones matrix after each pass. The estimate leaves on a 160-bit
valid/ready port. The block is one flat level, `ppe`, in ASAP7 at 1.0625 GHz, with seven SRAM
macros. Release 1.3 is two layouts: a base with 78 clusters of spare cells (run
[r29](runs/r29_base.rst), commit 090cdfa), and ECO 1 made on that base's routed layout in the metal
and via masks alone (run [r30](runs/r30_eco1.rst), commit f0178ff). ECO 1's layout ships: its five
loss counters saturate at 0xFFFF and its ID reads 0x50504502. Both are signed off with SIGNOFF
PASS in both modes at SS and FF and pass every project check; the base's spares are 2.60% of its
cells against the plan's estimate of 1.5%, which [signoff/pending](signoff/pending) lists (see
"Status" and the [release note](doc/release.rst)). A clean checkout rebuilt both layouts byte for
byte and signed them off again, with `--release` too, in run [r31](runs/r31_release.rst).

![Routed layout of ppe (run r29): cells colored by unit, clock trees in black, the sample buffer's four macros on the west side and the training and seed macros on the east edge](runs/r29_final.png)

## Targets and results

Figures come from the whole sign-off runs and the project's own checks on the routed layouts of
run [r29](runs/r29_base.rst) (base, commit 090cdfa) and run [r30](runs/r30_eco1.rst) (ECO 1,
commit f0178ff), unless another run is named.

| target | limit | base (r29) | ECO 1 (r30) | result |
|---|---|---|---|---|
| setup at SS with 5% OCV, function | at least +25 ps | +29.3 ps (clk_core) | +29.3 ps; the loss counters at +50.3 ps or more | met |
| setup at SS, scan shift | no negative slack | +593.5 ps | +589.3 ps | met |
| hold at SS / FF, function | positive | +17.6 / +4.2 ps | +17.8 / +4.1 ps | met |
| hold at SS / FF, scan shift | positive | +13.9 / +3.5 ps | +16.1 / +3.4 ps | met |
| hold cells | at most 900 | 689 (748 in 1.2) | 689 | met |
| hold delay on the capture stage against its need at FF | at most 1.5 times | 13.58 ns against 10.65 ns, 1.27 | the same cells | met |
| clk_core insertion at SS | at most 350 ps, mean at least 310 | 341.8 ps at most, mean 327.0 | clock nets not touched; own check passes | met |
| clk_half insertion at SS | at most 420 ps, mean at least 380 | 388.4 ps at most, mean 382.0 | as the base | met |
| clk_qtr insertion at SS | at most 420 ps, mean at least 380 | 395.0 ps at most, mean 383.5 | as the base | met |
| clk_core's whole domain in scan shift | every sink at most 350 ps at SS, spread at most 80 ps | 282.7 to 344.7 ps (62.0), 35.3 ps at FF | as the base | met |
| divided trees' latest sink in scan shift | clk_half 342.2 to 345.2 ps, clk_qtr 339.4 to 344.4 ps at SS | 344.7 and 341.7 ps | as the base | met |
| skew within each clock, every corner and mode | at most 80 ps | clk_core 59.1, clk_half 54.7, clk_qtr 42.1 ps at SS | as the base | met |
| SLVT share of cells | at most 28% | 0% (LVT 26.8%) | 0% | met |
| static IR drop per rail, fed at the bumps | 2.5% | 1.26%, estimate | 1.26%, estimate | met |
| a spare cluster near every register | about 15 um | 13.98 um at most | | met |
| spares for two 16-bit compares near every register | 8 NAND4, 8 NOR4, 2 AND2, 2 inverters within 30 um | at least 8, 8, 4 and 8 | | met |
| spares' share of cells / of cell area | about 1.5% / under 2% | 2.60% / 1.94% | | cells missed, area met |
| ECO 1 in metal only | no cell added, removed, moved or resized; rerouted nets equal the patch's | | 0, 0, 0, 0; 146 of 146; masks V1 to M7 changed, M1 and M8 to M9 not | met |
| ECO 1's function | the five loss counters saturate, the clear wins, ID 0x50504502 | | equivalence with the patched RTL's synthesis; bench; proof of all five counters | met |
| burst latency, worst of the workload | 4,648 cycles at width 1 | 4,604 cycles | 4,604 | met |
| sustained throughput at the closest spacing | at least 215.0 bursts per million clk_core cycles | 215.1 | 215.1 | met |
| standard cells without taps, fill and decap | about 52,000 (55,000 in the corrected plan) | 58,579 routed, 1,521 spares and 689 hold cells (8,625.6 um2) | the same | |
| outline | at most 28,577 um2 | die 151.20 x 189.00 um, core 146.88 x 183.60 um | the same | met |
| DRC, LVS, routing | clean | clean | clean | met |
| power on the workload (TT) | | 65.5 mW, estimate | 65.5 mW | |
| coverage, mutants | 90%; 85% and 70% | 98.5% lines, 97.8% branches; 30 of 30 and 18 of 20 (29 and 17 by the main bench alone) | 98.5%, 97.9%; 30 of 30, 18 of 20 | met |

Figures that rest on the SRAM models, which have a typical-only Liberty derated by 10%, are
estimates. `ppe` is one flat level, so the sign-off's flat timing across a hierarchy has nothing to
judge.

## Status

Closed: both sign-offs pass every check of the command in both modes at SS and FF, and the
project's own checks pass on both layouts (clock trees with the shift windows, crossings, Vt share,
divider alignment, four-state reset, resets from random starts, a record through a core reset, scan
shift), with the spare report and the counter proof. The base's RTL is release 1.2's; ECO 1's RTL
and test changes live in `eco/eco1.patch`, which make applies to a copy in `build/eco1/source`.

Changed since release 1.2 (commit bbb8cdc, figures of run r22):

- Spare cells: 78 clusters of 19 or 20 tied cells, placed after the first global placement on a
  20 um grid, 16 um over control logic, with clusters added where a register was farther than
  14.5 um from one or had fewer than four within 29 um (specification, Spare cells). The gates are
  LVT, and the four-input gates NAND4xp75 and NOR4xp75, because NOR4xp25 spares were 200 ps too
  slow for ECO 1 ([r24](runs/r24_first_spares.rst)).
- The shift windows of the divided trees are set again after routing, on an extraction equal to
  the sign-off's, by threshold-voltage swaps of clock cells, since the tree step's estimate varies
  by 2 ps against windows of 3 and 5 ps ([r25](runs/r25_spare_lvt.rst) to
  [r28](runs/r28_shift_windows.rst)).
- The scan check of CI, the chain tracer and the clock-tree check set aside the spare flops whose
  clock, D, SI and SE are tied, and still fail on any other unchained or unclocked flop.
- ECO 1 (integration notes, Counters and ID in release 1.3; [r30](runs/r30_eco1.rst)): the patch,
  its copy and synthesis, 36 spares, 146 nets routed with the rest held, and its sign-off
  configuration `signoff/ppe_eco1.toml`.
- The interface no longer says that an age-out and a refused word can meet in one cycle: the
  counter proof shows WORDS_LOST gains at most 1 a cycle.

Release 1.2 is rebuilt by `make signoff` in a clean checkout of commit bbb8cdc, as run
[r23](runs/r23_release.rst) did; release 1.1 from commit 072f90b ([r17](runs/r17_release.rst)) and
1.0 from 342bd29, with the present `signoff/ppe.limits.toml` copied in. None of these rebuilds was
run for release 1.3.

Open, and listed as misses or weaknesses:

- The spares are 2.60% of the cells against the plan's about 1.5% (signoff/pending). On this
  floorplan the 15 um distance alone needs about 55 clusters, and eight NAND4 and eight NOR4 within
  30 um of every register need 78; three other mixes were tried (run records r24 and r27, and the
  specification).
- WORDS_LOST's step of 2 at 0xFFFE cannot be shown by the bench: an age-out frees its entry for
  the word of the same cycle, so a refusal and an age-out never meet. The proof covers the step
  with the increment cut free, on the two counter modules with free inputs (LMAX 2,048).
  DROP_OVERRUN, DROP_SHORT and DROP_NO_SYNC reach 0xFFFF only in the proof; BURSTS_DONE's wrap is
  not simulated.
- The five detects needed 20 NOR4 near the counters, so most came from 20 to 31 um away; the
  farthest cell a spare joins is 49.7 um off.
- The shift window stage runs in openroad, not the router, because the router's extraction reads
  the trees 4 ps later than the sign-off's; it has no faulty case of its own, and the patch-file
  check has none either.
- 58,579 cells against the 52,000 first planned (the correlator alone is about 16,900).
- The `smp_` inputs carry more delay than their need at SS in shift (2.05 times with each cell at
  its governing scene), because the tree step pads to its margins on placement estimates.
- The hold margins rest on one layout's measurement (r16); the worst hold at FF is +3.4 ps.
- In shift the own clock-tree check names another register nearest the mean than the sign-off
  does, within 1 ps; not traced.
- The hold-breakdown case notes in `tests/cases/hold_breakdown` still call `listing_func_ff.txt` a
  well-formed listing; the case folder is locked.
- Mutant survivors 91 and 109 have written arguments in [doc/verification.rst](doc/verification.rst);
  a second draw (`--seed 2`) is caught 25 of 30 times by the main bench alone.
- SRAM timing and power rest on typical-only models derated by 10%.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the solver chapter, verification, the design review, integration notes |
| `rtl/`, `macros/` | the RTL (one module per file) and behavioural models of the two SRAM macros |
| `model/`, `tests/cases/` | the bit-exact Python model and the vectors it writes |
| `tb/` | the self-checking testbench |
| `constraints/` | the functional and scan shift constraints |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, repair after routing and hand-off scripts; the floorplan and hand-off checks, the timing triage, the hold-cell breakdown and counter, the timing-model ranges and the pin map generator |
| `checks/` | the project's own sign-off checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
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
checks on it (`signoff/ppe_eco1.toml`), and the counter proof. It takes about 7 minutes on this
machine (376 s on a clean clone of commit b5d1ced, with an empty HOME).

`make signoff` rebuilds every result from a clean checkout: the base to GDS, its sign-off, the own
checks and the spare report, then ECO 1's layout on the base's routed database (`make eco1-layout`),
its sign-off, the own checks on its layout and the counter proof, in about an hour (63 minutes in
run [r31](runs/r31_release.rst)). `make handoff` then writes
the hand-off views of ECO 1's layout, which ships, into `build/handoff/`: GDS, LEF, Liberty at SS
and FF timed to clk_core and pclk, the netlist, the sign-off's SPEF at SS and FF, and each mode's
SDC at each corner with the port budgets resolved ([integration notes](doc/integration.rst));
`make handoff-base` writes the base's. Other targets: `make test`, `make cases`, `make bench`,
`make synth`, `make flow-place`, `make flow-gds`, `make equivalence`, `make handoff-faulty`,
`make pin-map`, `make timing-triage`, `make hold-buffers`, `make capture-hold`,
`make spare-report`, `make eco1-bench`, `make eco1-proof`, and the faulty cases
`make own-checks-faulty`, `make spare-report-faulty`, `make eco1-proof-faulty`,
`make eco1-apply-faulty`, `make eco1-route-faulty` and `make eco1-gds-faulty`.

To make the next metal-only change, follow ECO 1: the integration notes ("Metal-only changes")
give the steps.

The flow after routing runs a scripted repair on the routed database (`flow/eco.tcl`), which
repairs setup and hold on extracted wires in both modes and reports what it changed, or that
nothing needed repair. The sign-off reads its database. The mode constraints source the sign-off
command's port-budget helper, as its documentation gives it; the hand-off constraints resolve those
budgets to numbers and stand alone.
