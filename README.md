# Marigold-PPE

Marigold-PPE is the burst preamble processor of a 50G-class coherent PON line terminal's upstream
receiver. For every dual-polarization QPSK burst it finds the sync word, replays the preamble four
times through an interpolator, a phase rotator and a Jones multiplier, and takes a Newton step on
timing, frequency, phase and the 2x2 Jones matrix after each pass. The estimate leaves on a 160-bit
valid/ready port. The block is one flat level, `ppe`, in ASAP7 at 1.0625 GHz, with seven SRAM
macros. It is not signed off yet: see "Status" below.

![Placed layout of ppe: the sample buffer's four macros on the west edge, the training and seed macros on the east](doc/images/ppe_placed.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| standard cells (placed, no taps or fill) | about 52,000 | 55,465 | [r02](runs/r02_place_w1.rst) |
| REPLAY_WIDTH | 1 to 3 | 1 | [r01](runs/r01_width_trial.rst) |
| utilization at the first floorplan | 54% | 54.6% (die 151.20 x 189.00 um) | [r02](runs/r02_place_w1.rst) |
| placed WNS at SS, clk_core | within 5% of 941.2 ps | +22.6 ps | [r02](runs/r02_place_w1.rst) |
| placed WNS at SS, clk_half | within 5% of 1,882.4 ps | +168.5 ps | [r02](runs/r02_place_w1.rst) |
| placed WNS at SS, clk_qtr | within 5% of 3,764.7 ps | +253.5 ps | [r02](runs/r02_place_w1.rst) |
| placed WNS at SS, pclk | 10 ns | +5,245 ps | [r02](runs/r02_place_w1.rst) |
| burst latency (workload's worst) | 4,648 cycles at width 1 | 4,602 cycles | bench, `+test=workload`, commit df8f12a |
| static IR drop per rail | 2.5% | 1.02% VDD, 0.92% VSS (floorplan, flat activity, estimate) | [r02](runs/r02_place_w1.rst) |
| setup and hold at SS and FF, every path, both modes | no negative slack | not yet measured on a routed layout | |
| clock insertion, skew, SLVT share | 350 / 420 ps, 80 ps, 28% | not yet measured | |

Figures that rest on the SRAM models, which have a typical-only Liberty derated by 10%, are
estimates.

## Status

The RTL, the specification, the model, the testbench and the flow through placement are in place,
and the placed design meets timing at SS. Clock trees, routing and the whole sign-off run are the
next work; `signoff/pending` lists what is known to miss. The locked latency goal of 2,600 cycles
is the bound at width 2; the block is built at width 1, whose bound is 4,648 cycles, so that goal
stays listed as open.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the solver chapter, the design review, integration notes |
| `rtl/`, `macros/` | the RTL (one module per file) and behavioural models of the two SRAM macros |
| `model/`, `tests/cases/` | the bit-exact Python model and the vectors it writes |
| `tb/` | the self-checking testbench |
| `constraints/` | the functional and scan shift constraints |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement and clock scripts; the floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each |

## Building and testing

The project needs the machine's EDA tools (see [tools/README.rst](tools/README.rst)), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Python 3 with numpy and pytest, and the `signoff` command,
which is the project's sign-off.

The test command, which CI runs, is:

    make ci

It runs the model tests, the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis and the flow through placement (which stops on a constraint that names nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply), the equivalence proof of the
placed netlist against the RTL, the early sign-off of the constraints and taps, and the floorplan
and scan check. Other targets: `make test`, `make cases`, `make bench`, `make synth`,
`make flow-place`, `make eqcheck`.
