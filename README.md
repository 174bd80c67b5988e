# Marigold-PPE

Marigold-PPE is the burst preamble processor of a 50G-class coherent PON line terminal's upstream
receiver. For every dual-polarization QPSK burst it finds the sync word, replays the preamble four
times through an interpolator, a phase rotator and a Jones multiplier, and takes a Newton step on
timing, frequency, phase and the 2x2 Jones matrix after each pass. The estimate leaves on a 160-bit
valid/ready port. The block is one flat level, `ppe`, in ASAP7 at 1.0625 GHz, with seven SRAM
macros. Release 1.0 of the block passes the sign-off command on run [r08](runs/r08_signoff_pass.rst),
and a clean checkout reproduced it in the release run [r09](runs/r09_release.rst): SIGNOFF PASS in
both modes at SS and FF, also with `--release`. One target of the specification is missed in that
release, and no check judged it: in scan shift, clk_core's whole domain spreads 122.6 ps at SS
against the 80 ps skew limit, and its latest sink is at 412.2 ps against clk_core's 350 ps cap (see
"Status" and the [release note](doc/release.rst)).

![Routed layout of ppe (run r08): the sample buffer's four macros on the west side, the training and seed macros on the east edge](runs/r08_final.png)

## Targets and results

Figures come from the whole sign-off run and the project's own checks on the routed layout of run
[r08](runs/r08_signoff_pass.rst) (commit f9e85c6), unless another run is named.

| target | limit | measured | result |
|---|---|---|---|
| setup at SS with 5% OCV, function | no negative slack | +28.9 ps (clk_core the worst) | met |
| setup at SS, scan shift | no negative slack | +582.0 ps | met |
| hold at SS / FF, function | no negative slack | +29.0 / +10.0 ps | met |
| hold at SS / FF, scan shift | no negative slack | +29.0 / +8.6 ps | met |
| clk_core insertion at SS | at most 350 ps, mean at least 310 | registers 341.5 ps at most, mean 334.6 | met |
| clk_half insertion at SS | at most 420 ps, mean at least 380 | 403.0 ps at most, mean 385.4 | met |
| clk_qtr insertion at SS | at most 420 ps, mean at least 380 | 395.2 ps at most, mean 391.5 | met |
| skew within each clock, every corner and mode | at most 80 ps | each tree at SS, SRAM macros included: clk_core 52.0 ps, clk_half 58.7, clk_qtr 45.7 (FF: 29.8, 31.7, 20.6); in scan shift, clk_core's whole domain (all three trees) spreads 122.6 ps at SS, 289.6 to 412.2 ps, with its latest sink over clk_core's 350 ps cap (58.0 ps at FF) | missed in shift |
| divider tap | at most 110 ps at SS | 72.9 ps | met |
| SLVT share of cells | at most 28% | 0% (LVT 26.0%, RVT 74.0%) | met |
| static IR drop per rail, fed at the bumps | 2.5% | 1.26% (8.8 mV), estimate | met |
| crossing report, each clock pair at each corner | report | `make check-crossings`, on the sign-off's extraction | written |
| divider alignment after reset and after scan shift | every time | 200 of 200 trials in each of three simulations | met |
| burst latency, worst of the workload | 4,648 cycles at width 1 | 4,604 cycles | met |
| sustained throughput at the closest spacing | every burst within the bound, none dropped | 215.1 bursts per million clk_core cycles | met |
| standard cells, placed without taps, fill and decap | about 52,000 (55,000 in the corrected plan) | 57,837 routed, 1,551 of them hold cells | |
| REPLAY_WIDTH | 1 to 3 | 1 ([r01](runs/r01_width_trial.rst)) | |
| utilization at the first floorplan | 54% | 54.6%; 59.0% routed | |
| outline | fixed at RTL freeze, at most 28,577 um2 | die 151.20 x 189.00 um (28,576.8 um2), core 146.88 x 183.60 um | met |
| DRC, LVS, routing | clean | 0 router and 0 DRC violations, LVS clean | met |
| power on the workload (TT) | | 65.6 mW, 56.9 of it in the macros, estimate | |
| coverage, mutants | 90%; 85% and 70% | 98.5% lines, 97.8% branches; 30 of 30 and 18 of 20 with the macro-use bench, 29 of 30 and 17 of 20 by the main bench alone | met |

Figures that rest on the SRAM models, which have a typical-only Liberty derated by 10%, are
estimates. `ppe` is one flat level, so the sign-off's flat timing across a hierarchy has nothing to
judge.

## Status

Closed: the whole sign-off passes every check of the command in both modes at SS and FF, and the
project's own checks pass (clock trees, crossings, Vt share, divider alignment, four-state reset,
resets from random starts, a record through a core reset, scan shift). The RTL was frozen at the
first full pass and changed once since, for a failing check: `est_valid` now drops on the third
`clk_core` edge of a core reset, as the specification requires (commit 7876d07).

Missed: in scan shift the bypass muxes put the clk_half and clk_qtr registers on clk_core, so
clk_core's domain in shift is all three trees, 7,208 register and SRAM clock pins. The own
clock-tree check printed that domain as a figure only. At SS it spreads 122.6 ps (289.6 to
412.2 ps) against the 80 ps skew limit, and its latest sink is 62 ps over clk_core's 350 ps cap.
At FF it spreads 58.0 ps.

Open, and listed as weaknesses rather than misses:

- 57,837 placed cells against the 52,000 first planned. The rotation-invariant correlator alone is
  about 16,900 cells against 5,000, and 1,551 cells are hold delay cells, 986 of them on the
  `smp_data` inputs, whose capture registers sit late on their leaves.
- Mutant survivors 91 and 109 have written arguments in [doc/verification.rst](doc/verification.rst).
  A second draw of mutants (`--seed 2`) is now caught 28 of 30 times with the macro-check bench, but
  25 of 30 by the main bench alone, under the 85% bar; two solver mutants of that draw are open.
- The shift-mode port budgets count from a mean that falls between the `clk_core` tree and the
  later divided trees, so a few picoseconds of change can move the reference register and the
  scan ports' hold slack by over 20 ps.
- SRAM timing and power rest on typical-only models derated by 10%.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the solver chapter, verification, the design review, integration notes |
| `rtl/`, `macros/` | the RTL (one module per file) and behavioural models of the two SRAM macros |
| `model/`, `tests/cases/` | the bit-exact Python model and the vectors it writes |
| `tb/` | the self-checking testbench |
| `constraints/` | the functional and scan shift constraints |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, repair after routing and hand-off scripts; the floorplan and hand-off checks, the timing triage, the hold-cell breakdown and the pin map generator |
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
and scan check. It takes about 8 minutes on this machine (a clean clone of commit 1a93651).

`make signoff` rebuilds every result from a clean checkout to GDS, runs the whole sign-off and then
the own checks (`make own-checks`), in about 27 minutes (run r09). `make handoff` then writes the hand-off views into
`build/handoff/` from that database: GDS, LEF, Liberty at SS and FF timed to clk_core and pclk, the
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
