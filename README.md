# Marigold-PPE

Marigold-PPE is the burst preamble processor of a 50G-class coherent PON line terminal's upstream
receiver. For every dual-polarization QPSK burst it finds the sync word, replays the preamble four
times through an interpolator, a phase rotator and a Jones multiplier, and takes a Newton step on
timing, frequency, phase and the 2x2 Jones matrix after each pass. The estimate leaves on a 160-bit
valid/ready port. The block is one flat level, `ppe`, in ASAP7 at 1.0625 GHz, with seven SRAM
macros. Release 1.2 of the block is signed off on run [r22](runs/r22_release_candidate.rst)
(commit bbb8cdc), and a clean checkout of that commit reproduced it byte for byte in the release
run [r23](runs/r23_release.rst): the sign-off command gives SIGNOFF PASS in both modes at SS and
FF, also with `--release`, every project check passes, and [signoff/pending](signoff/pending) is
empty (see "Status" and the [release note](doc/release.rst)). Release 1.2 changes the layout's
hold repair only: 748 hold cells where release 1.1 (run [r16](runs/r16_release_candidate.rst),
commit 072f90b) placed 2,038.

![Routed layout of ppe (run r22): cells colored by unit, clock trees in black, the sample buffer's four macros on the west side and the training and seed macros on the east edge](runs/r22_final.png)

## Targets and results

Figures come from the whole sign-off run and the project's own checks on the routed layout of run
[r22](runs/r22_release_candidate.rst) (commit bbb8cdc), unless another run is named.

| target | limit | measured | result |
|---|---|---|---|
| setup at SS with 5% OCV, function | no negative slack; the release keeps 25 ps | +32.5 ps (clk_core the worst) | met |
| setup at SS, scan shift | no negative slack | +594.9 ps | met |
| hold at SS / FF, function | no negative slack | +24.5 / +5.6 ps | met |
| hold at SS / FF, scan shift | no negative slack | +26.7 / +3.1 ps | met |
| hold cells | at most 1,400 | 748 (2,038 in release 1.1) | met |
| hold delay on the capture stage (`smp_` inputs and their writes into the sample buffer) | at most 1.5 times the need, each path at its governing scene | 14.85 ns at FF against 11.61 ns, 1.28 times (1.37 with each cell at its governing scene) | met |
| clk_core insertion at SS | at most 350 ps, mean at least 310 | 340.8 ps at most, mean 333.6 | met |
| clk_half insertion at SS | at most 420 ps, mean at least 380 | 387.9 ps at most, mean 382.5 | met |
| clk_qtr insertion at SS | at most 420 ps, mean at least 380 | 395.9 ps at most, mean 392.3 | met |
| clk_core's whole domain in scan shift (all three trees) | every sink at most 350 ps at SS | 343.9 ps at most (287.7 to 343.9) | met |
| divided trees' latest sink in scan shift (the specification's windows) | clk_half 342.2 to 345.2 ps, clk_qtr 339.4 to 344.4 ps at SS | clk_half 343.9 ps, clk_qtr 342.7 ps (moves of 68.3 and 61.7 ps from release 1.0) | met |
| skew within each clock, every corner and mode | at most 80 ps | each tree at SS, SRAM macros included: clk_core 53.2 ps, clk_half 43.8, clk_qtr 45.7 (FF: 28.9, 26.2, 20.4); clk_core's whole domain in shift 56.2 ps at SS, 30.8 ps at FF | met |
| divider tap | at most 110 ps at SS | 72.8 ps | met |
| SLVT share of cells | at most 28% | 0% (LVT 26.4%, RVT 73.6%) | met |
| static IR drop per rail, fed at the bumps | 2.5% | 1.26% (8.8 mV), estimate | met |
| crossing report, each clock pair at each corner | report | `make check-crossings`, on the sign-off's extraction | written |
| divider alignment after reset and after scan shift | every time | 200 of 200 trials in each of three simulations, on the RTL and on the layout's netlist | met |
| burst latency, worst of the workload | 4,648 cycles at width 1 | 4,604 cycles | met |
| sustained throughput at the closest spacing | at least 215.0 bursts per million clk_core cycles | 215.1 | met |
| standard cells, placed without taps, fill and decap | about 52,000 (55,000 in the corrected plan) | 57,071 routed, 748 of them hold cells (cell area 8,479.7 um2) | |
| REPLAY_WIDTH | 1 to 3 | 1 ([r01](runs/r01_width_trial.rst)) | |
| utilization at the first floorplan | 54% | 54.6%; 58.9% routed | |
| outline | fixed at RTL freeze, at most 28,577 um2 | die 151.20 x 189.00 um (28,576.8 um2), core 146.88 x 183.60 um | met |
| DRC, LVS, routing | clean | 0 router and 0 DRC violations, LVS clean | met |
| power on the workload (TT) | | 65.6 mW, 56.9 of it in the macros, estimate | |
| coverage, mutants | 90%; 85% and 70% | 98.5% lines, 97.8% branches; 30 of 30 and 18 of 20 with the macro-use bench, 29 of 30 and 17 of 20 by the main bench alone | met |

Figures that rest on the SRAM models, which have a typical-only Liberty derated by 10%, are
estimates. `ppe` is one flat level, so the sign-off's flat timing across a hierarchy has nothing to
judge.

## Status

Closed: the whole sign-off passes every check of the command in both modes at SS and FF, and the
project's own checks pass (clock trees with clk_core's whole domain and the divided trees' windows
in shift, crossings, Vt share, divider alignment on the RTL and the netlist, four-state reset,
resets from random starts, a record through a core reset, scan shift). The RTL was frozen at the
first full pass and changed once since, for a failing check: `est_valid` now drops on the third
`clk_core` edge of a core reset, as the specification requires (commit 7876d07). Releases 1.1 and
1.2 changed the layout only.

Changed since release 1.1 (commit 072f90b, figures of run r16):

- Every hold repair pads only the ends that miss its margin. The stock repair also padded ends that
  met it narrowly: that put 262 cells of about 40 ps on sample-buffer writes that had 6 to 15 ps in
  hand at the tree step, and 922 cells after routing where two ends were under the margin
  ([r18](runs/r18_hold_causes.rst)).
- Each repair's margin is derived from the measured difference between its timing and the
  sign-off's (specification, "Hold margins"): 6 ps in function and 7 ps in shift after routing,
  8.5 and 9.5 ps at the tree step.
- The tree step trims its new hold cells to smaller or low-Vt delay cells while their paths keep
  the margin, and the ends a few picoseconds short in shift and after routing first step the hold
  cells already on their paths up to slower ones ([r20](runs/r20_fitted_delay.rst),
  [r22](runs/r22_release_candidate.rst)).
- Hold cells fall from 2,038 to 748 and the capture stage's hold delay from 36.5 to 14.85 ns at FF,
  against a need of about 11.6 ns. Placed cells fall from 58,361 to 57,071 and cell area from
  8,555.7 to 8,479.7 um2; power stays at 65.6 mW. Hold at FF is now +5.6 ps in function and +3.1 ps
  in shift (+9.4 ps in 1.1), as the margins intend.
- The hold-cell breakdown (`make hold-buffers`) gives every hold cell's path need at SS and FF in
  both modes, and `make capture-hold` reports both corners and the capture stage's delay against
  its need. The scan shift check drives the sample bus on both clock edges while shifting and
  asserts that every capture register takes its scan input.
- The sample-bus inputs' hold into the capture registers' D pins is still timed in shift, although
  scan enable deselects D there: a hold false path fails the sign-off's rule that a clocked port
  keeps its hold check ([r18](runs/r18_hold_causes.rst)), so shift governs those inputs.

Release 1.1 is rebuilt by `make signoff` in a clean checkout of commit 072f90b, as run
[r17](runs/r17_release.rst) did (its DEF equalled r16's). Release 1.0 is rebuilt the same way from
commit 342bd29; the locked limits have since gained the throughput goal (which 1.0 meets at 215.1),
so copy the present `signoff/ppe.limits.toml` into that checkout first, or the sign-off's lock check
finds it changed. Neither rebuild was run for release 1.2.

Open, and listed as weaknesses rather than misses:

- 57,071 placed cells against the 52,000 first planned. The rotation-invariant correlator alone is
  about 16,900 cells against 5,000, and 748 cells are hold delay cells, 511 of them on the `smp_`
  inputs.
- The `smp_` inputs carry 1.17 times their need, because the tree step pads to 8.5 and 9.5 ps on
  placement estimates where the need counts to 5 ps on the sign-off's extraction. No step takes a
  hold cell out after routing; taking cells out at the tree step was tried and dropped, because
  joining a cell's loads to its input net cost the net's other loads hold ([r20](runs/r20_fitted_delay.rst)).
- The hold margins rest on one layout's measurement (r16). The sign-off's extraction read shift
  hold up to 7.0 ps under the router's there; r22's worst hold at FF is +3.1 ps. A layout whose
  difference is larger could miss hold at sign-off; the sign-off would then fail, not pass it.
- The capture registers' clocks were not moved ([r14](runs/r14_tree_trials.rst)).
- In shift the own clock-tree check names another register nearest the mean than the sign-off
  does (r22: `lane_counts[129]` at 334.9 ps against `bus_data[41]` at 335.0 ps at SS), within 1 ps;
  the cause was not traced.
- The bypass taps' aim rests on the tree step's estimate lead measured in run r15 (4.4 and 8.0 ps);
  a change upstream of the trees can move the shift latest sinks out of their windows by a few
  picoseconds, and the own clock-tree check then fails, as it does on r15's layout.
- The hold-breakdown case notes in `tests/cases/hold_breakdown` still call `listing_func_ff.txt` a
  well-formed listing; the breakdown now refuses it as the older six-field form, and the case
  folder is locked.
- Mutant survivors 91 and 109 have written arguments in
  [doc/verification.rst](doc/verification.rst). A second draw of mutants (`--seed 2`) is caught
  28 of 30 times with the macro-check bench, but 25 of 30 by the main bench alone, under the 85%
  bar; two solver mutants of that draw are open.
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
OpenROAD-flow-scripts with the ASAP7 platform, Python 3 with numpy and pytest, and the `signoff`
command, which is the project's sign-off. Set `FLOW_HOME` to the flow folder of
OpenROAD-flow-scripts and `PYTHON_EXE` to a Python that imports klayout. [locations.mk](locations.mk)
takes every tool and kit location from these and from `PATH`, and a target stops with the name of
one that is missing.

The test command, which CI runs, is:

    make ci

It runs the model tests, the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis and the flow through placement (which stops on a constraint that names nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply), the equivalence proof of the
placed netlist against the RTL, the early sign-off of the constraints and taps, and the floorplan
and scan check. It takes about 6 minutes on this machine (352 s on a clean clone of commit 0b95dc7,
with an empty HOME).

`make signoff` rebuilds every result from a clean checkout to GDS, runs the whole sign-off and then
the own checks (`make own-checks`), in about 28 minutes (run r23). `make handoff` then writes the
hand-off views into `build/handoff/` from that database: GDS, LEF, Liberty at SS and FF timed to
clk_core and pclk, the
netlist, the sign-off's SPEF at SS and FF, and each mode's SDC at each corner with the port budgets
resolved ([integration notes](doc/integration.rst)). Other targets: `make test`, `make cases`,
`make bench`, `make synth`, `make flow-place`, `make flow-gds`, `make equivalence`,
`make handoff-faulty`, `make pin-map`, `make timing-triage`, `make hold-buffers` and
`make capture-hold`.

The flow after routing runs a scripted repair on the routed database (`flow/eco.tcl`), which
repairs setup and hold on extracted wires in both modes and reports what it changed, or that
nothing needed repair. The sign-off reads its database. The mode constraints source the sign-off
command's port-budget helper, as its documentation gives it; the hand-off constraints resolve those
budgets to numbers and stand alone.
