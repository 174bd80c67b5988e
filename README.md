# Marigold-PPE

Marigold-PPE is the burst preamble processor of a 50G-class coherent PON line terminal's upstream
receiver. For every dual-polarization QPSK burst it finds the sync word, replays the preamble four
times through an interpolator, a phase rotator and a Jones multiplier, and takes a Newton step on
timing, frequency, phase and the 2x2 Jones matrix after each pass. The estimate leaves on a 160-bit
valid/ready port. The block is one flat level, `ppe`, in ASAP7 at 1.0625 GHz, with seven SRAM
macros. It is **not signed off**: the sign-off command gives SIGNOFF OPEN, and two items stay open
(see "Status").

![Placed layout of ppe: the sample buffer's four macros on the west edge, the training and seed macros on the east](doc/images/ppe_placed.png)

## Targets and results

Figures come from the whole sign-off run and the project's own checks on the routed layout of run
[r03](runs/r03_first_full_pass.rst) (RTL and scripts at commit 533bf7a and later), unless another
run is named.

| target | limit | measured | result |
|---|---|---|---|
| setup at SS with 5% OCV, function | no negative slack | +25.7 ps (clk_core the worst) | met |
| setup at SS, scan shift | no negative slack | +612.8 ps | met |
| hold at SS / FF, function | no negative slack | +29.7 / +10.2 ps | met |
| hold at SS / FF, scan shift | no negative slack | +16.5 / +8.6 ps | met |
| clk_core insertion at SS | at most 350 ps, mean at least 310 | 327.7 to 344.0 ps, mean 336.6 | met |
| clk_half insertion at SS | at most 420 ps, mean at least 380 | 397.6 to 426.6 ps, mean 409.6 | **missed by 6.6 ps** |
| clk_qtr insertion at SS | at most 420 ps, mean at least 380 | 385.1 to 406.6 ps, mean 399.0 | met |
| skew within each clock, every corner and mode | at most 80 ps | at most 29.0 ps | met |
| divider tap | at most 110 ps at SS | 51.4 ps | met |
| SLVT share of cells | at most 28% | 0% (LVT 26.6%, RVT 73.4%) | met |
| static IR drop per rail, fed at the bumps | 2.5% | 1.25% (8.8 mV), estimate | met |
| crossing report, each clock pair at each corner | report | `make check-crossings` | written |
| divider alignment after reset and after scan shift | every time | 200 of 200 trials in each of three simulations | met |
| burst latency, worst of the workload | 4,648 cycles at width 1 (locked: 2,600 at width 2) | 4,604 cycles | open |
| standard cells, placed without taps, fill and decap | about 52,000 | 55,407 placed, 59,054 after the tree and hold repair | |
| REPLAY_WIDTH | 1 to 3 | 1 ([r01](runs/r01_width_trial.rst)) | |
| utilization at the first floorplan | 54% | 54.6%; 59.6% routed | |
| outline | fixed at RTL freeze | die 151.20 x 189.00 um (28,576.8 um2), core 146.88 x 183.60 um | |
| DRC, LVS, routing | clean | 0 router and 0 DRC violations, LVS clean | met |
| power on the workload (TT) | | 65.5 mW, 56.9 of it in the macros, estimate | |
| coverage, mutants | 90%; 85% and 70% | 98.5% lines, 97.8% branches; 29 of 30 and 17 of 20 | met |

Figures that rest on the SRAM models, which have a typical-only Liberty derated by 10%, are
estimates. `ppe` is one flat level, so the sign-off's flat timing across a hierarchy has nothing to
judge.

## Status

The whole sign-off (`make signoff`) passes every check of the command in both modes at SS and FF
except the latency goal, and the project's own checks pass except the clk_half insertion limit.
Both stand in [signoff/pending](signoff/pending) with their figures:

- The locked latency goal of 2,600 cycles is the specification's bound at width 2. The block is
  built at width 1, the width whose placed cell count comes nearest the planned 52,000, and whose
  bound is 4 x 1024 + 552 = 4,648 cycles; the workload's worst burst takes 4,604.
- clk_half's latest sink is 6.6 ps over its 420 ps cap at SS, because the tree's root is padded
  in steps of about 15 ps.

The outline that 54% starting utilization gave is 151.20 x 189.00 um, and the RTL is ready to
freeze: the bench, coverage, mutants, equivalence and every layout check pass on it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the solver chapter, verification, the design review, integration notes |
| `rtl/`, `macros/` | the RTL (one module per file) and behavioural models of the two SRAM macros |
| `model/`, `tests/cases/` | the bit-exact Python model and the vectors it writes |
| `tb/` | the self-checking testbench |
| `constraints/` | the functional and scan shift constraints |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing and hand-off scripts; the floorplan and hand-off checks and the pin map generator |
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
and scan check. It takes about 10 minutes.

`make signoff` rebuilds every result from a clean checkout to GDS, runs the whole sign-off and then
the own checks (`make own-checks`). `make handoff` then writes the hand-off views into
`build/handoff/` from that database: GDS, LEF, Liberty at SS and FF timed to clk_core and pclk, the
netlist, the sign-off's SPEF at SS and FF, and each mode's SDC at each corner with the port budgets
resolved ([integration notes](doc/integration.rst)). Other targets: `make test`, `make cases`,
`make bench`, `make synth`, `make flow-place`, `make flow-gds`, `make equivalence`,
`make handoff-faulty` and `make pin-map`.
