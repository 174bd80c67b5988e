r32: the 1.125 GHz grade, synthesis at the grade's period alone
================================================================

Run r32 is the grade's first trial and the first step of the plan's order: ECO 1's copy, with no
patch of the grade, synthesised at 888.88 ps with the base's script, and laid out with the base's
flow and settings unchanged apart from the period (``PPE_CORE_PERIOD=888.88`` through every stage).
It was built from the working tree after commit 1d57bf8 into a trial folder, and its sign-off ran
the timing checks alone (``--only slack,clocks,sdc``).

.. image:: r32_final.png
   :alt: Routed layout of run r32 with the cells colored by unit and the clock trees in black

The trial folder was cleared before the release run, so the picture is drawn from a rebuild of the
same inputs with commit ae7f410's scripts, whose reports read as r32's (clk_half's shift latest
sink 348.7 ps, setup +21.8 ps after the repair after routing).

Before: release 1.3's base at the grade's period
------------------------------------------------

``make setup-relations`` on run r29's sign-off reports, with each relation made exact by the
crossing report (SS, func):

.. code-block:: text

   launch    capture   span   worst slack   at 888.88   zero at   worst path
   clk_core  clk_core     1         +29.3       -23.0     911.9   u_correlator/lane_counts -> metric
   clk_half  clk_half     2         +72.4       -32.2     905.0   u_jones/rotated_aligned -> u_accum/stage_gradient
   clk_half  clk_qtr      2        +179.8       +75.2     851.3   u_accum/prefix_sum -> u_solver/work
   clk_qtr   clk_core     1         +31.7       -20.6     909.5   u_apb/u_config/sync_word -> u_correlator/lane_counts
   Zero slack at clk_core 911.9 ps, from clk_core to clk_core

By the plan's rule (design review G4) the base's zero-slack period is 911.9 ps, from the correlator
inside ``clk_core``. The ``clk_half`` group's own figure is 905.0 ps, and it is the worst relation at
888.88 ps, since it spans two periods. ECO 1 (r30) gives the same figures.

Cause of the clk_half loss since r22
------------------------------------

The ``clk_half`` group fell from +104.3 ps (r22) to +72.4 ps (r29). The three worst endpoints are
``u_accum/stage_gradient[172]`` to ``[174]``, all launched from ``u_jones/rotated_aligned[24]`` and
all on the leaf ``clkbuf_leaf_7__05238_``. The next endpoint is at r22's level, so the loss is a
local tail and not a shift of the group.

- 10.9 ps come from the shift window stage after routing, which took that leaf from RVT to LVT to
  bring the shift latest sink into its window. 54 of its 55 registers are
  ``u_accum/stage_gradient``, whose captures moved 9.2 ps earlier. Timed on r29's parasitics with
  the stage's four leaf swaps undone, the group reads +83.3 ps. The stage judges only the shift latest
  sink and the mean, and never times functional setup.
- About 21 ps come from the tree and the repair rebuilt on the spare-cell placement (r27 on).
  ``clk_half``'s 58 leaves of BUFx4 and BUFx5 with 17 to 26 registers each (r22) became 23 leaves of
  BUFx12f and BUFx16f with 45 to 64 (r29). The worst path's registers no longer share a level-2
  buffer, so the effective skew went from -8.9 to -17.9 ps, and the tree step's repair left the
  launch flop driving 8 loads in place of one buffer:

  .. code-block:: text

     r22 4_cts.def: - _03078_ ( u_jones\/rotated_aligned\[24\]$_DFF_P_ QN ) ( rebuffer3146 A )
     r29 4_cts.def: - _03078_ ( u_jones\/rotated_aligned\[24\]$_DFF_P_ QN ) ( u_accum\/_10771_ A1 ) ( rebuffer3146 A ) ... 8 loads
     clock to output 88.4 -> 124.8 ps

  This part is a breakdown of the path, not an experiment. Placement is not the cause: the
  registers moved 0.5 um or less, and the wire delay on the path fell from 23.4 to 18.4 ps.

Both causes act on any new layout of the grade. The first is bounded there by the setup margin that
the repair after routing keeps. The second only appeared because at 941.17 ps the group had 70 to
100 ps in hand, so the tree step's repair had no reason to keep it; at 888.88 ps the group fails at
the tree step and the repair works on it.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core group
     - clk_half group
     - clk_qtr group
   * - synthesis, before repair (fan-out wires, ideal clocks)
     - -85.7 (sync word into the lane counts)
     - -103.0 (Jones)
     - -129.1 (solver remainder)
   * - placed, ideal clocks
     - -11.4
     - +105.1
     - +212.5
   * - placed, with the planned latencies
     - -42.7 (sync word into the lane counts)
     - +105.1
     - +212.5
   * - routed, the flow's extraction after its repair
     - +21.8 (worst of all)
     -
     -
   * - sign-off, SS func
     - +28.5
     - +67.6
     - +114.1

.. code-block:: text

   launch    capture   span   worst slack   zero at   worst path
   clk_half  clk_half     2         +67.6     855.1   u_jones/equalized[44] -> u_accum/stage_gradient[123]
   clk_half  clk_qtr      2        +114.1     831.8   u_accum/prefix_sum[1] -> u_solver/work[1][14]
   clk_qtr   clk_core     1         +28.5     860.4   u_apb/u_config/sync_word[3] -> u_correlator/lane_counts[230]
   Zero slack at clk_core 860.4 ps, from clk_qtr to clk_core

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   figures: period_ns=0.88888 setup_slack_ns=0.028511 hold_slack_ns=0.004688

Synthesis at the grade's period closed setup on its own: the plan's budget expected -32.2 ps on
``clk_half``, and the grade's synthesis and repair gave +67.6 ps there and +28.5 ps at worst. No
data path needed SLVT. Hold reads +16.4 / +4.7 ps in func and +14.5 / +6.9 ps in shift at SS / FF.
The layout holds 59,323 standard cells, 33.1% LVT and no SLVT.

Miss
----

The ``clk_half`` shift window was missed after routing: its latest sink read 348.7 ps against 342.2
to 345.2 ps. The tree step's bypass tap aimed at 352.3 ps with the base's lead of 8.6 ps, and the
routed extraction read only 3.8 ps under the tree step's estimate (5.0 ps in r29). The shift window
stage then found no faster twin, because every clock cell near the late sinks was LVT already:

.. code-block:: text

   clk_half: latest sink 348.7 ps in shift at the slow corner, window 342.2 to 345.2, aimed at 342.5 to 344.9
     try u_pre_0_clock_buffer, then : latest sink 347.4 ps, mean 341.8 ps
     try u_lane_gate\/u_icg, then : latest sink 348.7 ps, mean 336.5 ps
   Warning: clk_half ends at 348.7 ps in shift, outside its window

Fix in run r33: the grade's own leads (the means of r29's and r32's, 4.4 ps for ``clk_half`` and
5.1 ps for ``clk_qtr``), and an SLVT step for clock cells in the shift window stage. The own checks,
gate simulation, equivalence and the rest of the sign-off were not run on r32.
