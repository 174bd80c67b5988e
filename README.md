# Marigold-PPE

Marigold-PPE is the burst preamble processor of a 50G-class coherent PON line terminal's upstream
receiver. For every dual-polarization QPSK burst it finds the sync word, replays the preamble four
times through an interpolator, a phase rotator and a Jones multiplier, and takes a Newton step on
timing, frequency, phase and the 2x2 Jones matrix after each pass. The estimate leaves on a 160-bit
valid/ready port. The block is one flat level, `ppe`, in ASAP7 at 1.0625 GHz, with seven SRAM
macros. Release 1.1 of the block is signed off on run [r16](runs/r16_release_candidate.rst)
(commit 072f90b), and a clean checkout reproduced it in the release run
[r17](runs/r17_release.rst): the sign-off command gives SIGNOFF PASS in both modes at SS and FF,
also with `--release`, every project check passes, and [signoff/pending](signoff/pending) is empty
(see "Status" and the [release note](doc/release.rst)). An earlier layout of release 1.1 (run
[r12](runs/r12_release_candidate.rst), commit da95440) shared the divider's tap between the clock
muxes' bypass inputs and missed the planned shift windows; it is superseded.

![Routed layout of ppe (run r16): cells colored by unit, clock trees in black, the sample buffer's four macros on the west side and the training and seed macros on the east edge](runs/r16_final.png)

## Targets and results

Figures come from the whole sign-off run and the project's own checks on the routed layout of run
[r16](runs/r16_release_candidate.rst) (commit 072f90b), unless another run is named.

| target | limit | measured | result |
|---|---|---|---|
| setup at SS with 5% OCV, function | no negative slack; the release keeps 25 ps | +30.5 ps (clk_core the worst) | met |
| setup at SS, scan shift | no negative slack | +592.6 ps | met |
| hold at SS / FF, function | no negative slack | +36.2 / +9.4 ps | met |
| hold at SS / FF, scan shift | no negative slack | +36.2 / +9.4 ps | met |
| clk_core insertion at SS | at most 350 ps, mean at least 310 | 341.7 ps at most, mean 333.4 | met |
| clk_half insertion at SS | at most 420 ps, mean at least 380 | 387.2 ps at most, mean 381.4 | met |
| clk_qtr insertion at SS | at most 420 ps, mean at least 380 | 394.9 ps at most, mean 390.8 | met |
| clk_core's whole domain in scan shift (all three trees) | every sink at most 350 ps at SS | 343.2 ps at most (287.1 to 343.2) | met |
| divided trees' latest sink in scan shift (the specification's windows) | clk_half 342.2 to 345.2 ps, clk_qtr 339.4 to 344.4 ps at SS | clk_half 343.2 ps, clk_qtr 341.6 ps (moves of 69.0 and 62.8 ps from release 1.0) | met |
| skew within each clock, every corner and mode | at most 80 ps | each tree at SS, SRAM macros included: clk_core 54.6 ps, clk_half 43.5, clk_qtr 46.1 (FF: 28.9, 26.2, 20.3); clk_core's whole domain in shift 56.1 ps at SS, 30.8 ps at FF | met |
| divider tap | at most 110 ps at SS | 71.4 ps | met |
| SLVT share of cells | at most 28% | 0% (LVT 25.1%, RVT 74.9%) | met |
| static IR drop per rail, fed at the bumps | 2.5% | 1.26% (8.8 mV), estimate | met |
| crossing report, each clock pair at each corner | report | `make check-crossings`, on the sign-off's extraction | written |
| divider alignment after reset and after scan shift | every time | 200 of 200 trials in each of three simulations, on the RTL and on the layout's netlist | met |
| burst latency, worst of the workload | 4,648 cycles at width 1 | 4,604 cycles | met |
| sustained throughput at the closest spacing | at least 215.0 bursts per million clk_core cycles | 215.1 | met |
| standard cells, placed without taps, fill and decap | about 52,000 (55,000 in the corrected plan) | 58,361 routed, 2,038 of them hold cells | |
| REPLAY_WIDTH | 1 to 3 | 1 ([r01](runs/r01_width_trial.rst)) | |
| utilization at the first floorplan | 54% | 54.6%; 59.2% routed | |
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
`clk_core` edge of a core reset, as the specification requires (commit 7876d07). Release 1.1 changed
the layout only.

Changed since release 1.0 (commit 342bd29, figures of run r08):

- In release 1.0 one target was missed and no check judged it: in scan shift, clk_core's whole
  domain spread 122.6 ps at SS (289.6 to 412.2 ps), with its latest sink 62 ps over clk_core's
  350 ps cap ([r10](runs/r10_shift_domain.rst)). The own clock-tree check now judges that domain.
- Each clock mux's bypass input hangs on a small buffer of its own on the clk_core pin's net,
  beside the divider's tap. The clock-tree step picks its cell and place so that each divided
  tree's latest sink in shift lands in the specification's window, with the lead of the tree
  step's estimate on the extraction that run [r15](runs/r15_bypass_taps.rst) measured
  ([r14](runs/r14_tree_trials.rst) to [r16](runs/r16_release_candidate.rst)). In shift clk_half
  ends 69.0 ps and clk_qtr 62.8 ps earlier than in 1.0, and the domain spreads 56.1 ps at SS with
  its latest sink at 343.2 ps. The functional trees stay in their windows.
- The shift port budgets' reference register no longer jumps between trees, since the three trees
  overlap in shift.
- The repair after routing aims setup at 20 ps on the flow's extraction, which reads the
  correlator's worst paths 7 to 12 ps under the sign-off (+30.5 ps at SS).
- The divider alignment trials also run on the layout's netlist, the hold-cell breakdown covers both
  modes with the west port and capture-to-SRAM classes side by side, and the layout picture shows
  the units and clock trees.
- The west port registers' clocks are not moved: a step that moves their leaves earlier within the
  hold of the paths that they launch was built and tried in two forms, and both raised the hold
  cells on the capture writes without lowering those on the `smp_` inputs
  ([r14](runs/r14_tree_trials.rst)); it is left off.

The first layout of release 1.1 (run r12, commit da95440; clean checkout r13, commit 6dd80fc) hung
both bypass inputs on the divider's tap and moved the divided trees 72.4 and 70.0 ps in shift,
outside the planned 67 to 70 and 60 to 65 ps. It passed the sign-off too and is superseded by r16.

Release 1.0 is rebuilt by `make signoff` in a clean checkout of commit 342bd29. The locked limits
have since gained the throughput goal (which 1.0 meets at 215.1), so copy the present
`signoff/ppe.limits.toml` into that checkout first, or the sign-off's lock check finds it changed.
This rebuild was not run for release 1.1.

Open, and listed as weaknesses rather than misses:

- 58,361 placed cells against the 52,000 first planned. The rotation-invariant correlator alone is
  about 16,900 cells against 5,000, and 2,038 cells are hold delay cells, 1,268 of them on the
  `smp_` inputs and 318 on the capture registers' writes into the sample buffer.
- Hold cells on the west port: the first layout of 1.1 had 978 on the `smp_` inputs, r16 has 1,268.
  With the divided trees where the specification's windows put them, shift no longer needs more port
  delay than function, so the tree step's functional repair alone sizes those inputs, on estimated
  wires and with a 5 ps margin; after routing, 672 of them read 0 to 2 ps of hold at FF on the
  extraction, under the repair's 2 ps margin, and each took a cell of 13 ps or more
  ([r16](runs/r16_release_candidate.rst)). The cells on the inputs and the capture writes carry 36.5
  ns of delay where the sign-off needs 10.0 ns (function) or 11.8 ns (shift) at FF. Smaller margins
  after routing, or a larger one at the tree step on these inputs, were not tried.
- West port registers: their clocks were not moved. Moving a leaf of capture registers earlier
  within the hold of the paths that they launch raised the total over the inputs and the writes in
  both forms tried ([r14](runs/r14_tree_trials.rst)); the first form also made two sample-buffer
  macros' clocks about 10 ps later at SS. Why the second form's writes took 179 more cells, when the
  step read 11 to 18 ps of hold left on each moved leaf's launched paths, was not traced.
- The bypass taps' aim rests on the tree step's estimate lead measured in run r15 (4.4 and 8.0 ps);
  the estimate of these trees varied from 1.1 to 8.0 ps against extraction over runs r12 and r15, so
  a change upstream of the trees can move the shift latest sinks out of their windows by a few
  picoseconds; the own clock-tree check then fails, as it does on r15's layout.
- Mutant survivors 91 and 109 have written arguments in
  [doc/verification.rst](doc/verification.rst). A second draw of mutants (`--seed 2`) is now caught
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
and scan check. It takes about 7 minutes on this machine (402 s on a clean clone of commit 21778f5,
with an empty HOME).

`make signoff` rebuilds every result from a clean checkout to GDS, runs the whole sign-off and then
the own checks (`make own-checks`), in about 32 minutes (run r17). `make handoff` then writes the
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
