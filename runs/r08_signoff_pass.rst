r08: SIGNOFF PASS, and every own check passing
===============================================

This run rebuilt the block from synthesis with the output fix (``est_valid`` cleared from the
synchronized reset) and the clock-tree steps of run r07, went to GDS with the repair after routing,
and passed the whole sign-off and every own check. Its figures are recorded in
``runs/signoff.csv`` (``--record``).

Sign-off
--------

.. code-block:: text

   PASS  lock  placement  size  structure  grid  design  bench  crossings  macros  coverage
   PASS  equiv  parasitics  electrical  slack  corners  lvs  routing  power  drc  gatesim
   PASS  ir  mutants  clocks  constrained  exceptions  sdc  rtl  goals
   SIGNOFF PASS ppe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a ``--record`` run, which writes the figures that later runs
are compared with.

.. list-table:: Run r03 against run r08 (sign-off)
   :header-rows: 1

   * - figure
     - r03
     - r08
   * - setup slack, func SS / TT / FF
     - +25.7 / +179.8 / +241.2 ps
     - +28.9 / +212.8 / +262.0 ps
   * - setup slack, shift SS
     - +612.8 ps
     - +582.0 ps
   * - hold slack, func SS / TT / FF
     - +29.7 / +19.4 / +10.2 ps
     - +29.0 / +21.1 / +10.0 ps
   * - hold slack, shift SS / TT / FF
     - +16.5 / +12.6 / +8.6 ps
     - +29.0 / +21.0 / +8.6 ps
   * - hold cells
     - 3,088 (buffers)
     - 1,551 (mostly HB delay cells)
   * - placed cells
     - 59,054
     - 57,837
   * - cell area
     - 8,661.1 um2
     - 8,508.5 um2
   * - utilization
     - 59.6%
     - 59.0%
   * - power on the workload (TT), of which clock
     - 65.5 mW, 1.96 mW
     - 65.6 mW, 2.11 mW
   * - static IR drop
     - 1.25%
     - 1.26% (8.8 mV)
   * - router and DRC violations
     - 0, 0
     - 0, 0

Power rose by 0.07 mW: the clock trees' low-Vt and larger trunk cells add more than the removed
hold buffers save, because most of the power is in the macros (56.9 mW, an estimate).

Clock trees
-----------

``make check-clock-tree`` on the sign-off's extraction (macros included in each tree's figures):

.. code-block:: text

   mode   corner tree       sinks      min     mean      max    skew  limits                                   result
   func   ss  clk_core    2326    289.6    334.6    341.5    52.0  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    344.3    385.4    403.0    58.7  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  clk_qtr     2743    349.5    391.5    395.2    45.7  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  divider        2     72.9     72.9     72.9     0.0  max <= 110 at ss                         ok
   func   ff  clk_core    2326    164.5    186.6    194.4    29.8  skew <= 80                               ok
   func   ff  clk_half    2139    190.1    211.7    221.8    31.7  skew <= 80                               ok
   func   ff  clk_qtr     2743    196.0    212.3    216.6    20.6  skew <= 80                               ok

The minimum of each tree is its SRAM macros, clocked one level early. The flow's own log, before
routing:

.. code-block:: text

   clk_half: 0 delay buffers at the root, latest arrival 391.0 to 422.6 ps, mean 397.0 ps at the slow corner
   clk_half: sped up 15 repeaters on the latest branches in round 0
   clk_half: latest arrival 361.9 to 387.4 ps, mean 383.6 ps at the slow corner after speeding the latest branches
   clk_half: lifted 24 early leaves in round 0
   clk_half: latest arrival 380.6 to 402.3 ps, mean 387.0 ps at the slow corner after lifting early leaves

Hold repair
-----------

``make hold-buffers`` (listing on the sign-off's extraction at FF, stage by the tree step's DEF):

.. list-table:: Hold cells of run r08 by endpoint class
   :header-rows: 1

   * - endpoint class
     - tree step (function and shift)
     - repair after routing
   * - port
     - 514
     - 472
   * - SRAM input
     - 370
     - 3
   * - scan input
     - 38
     - 87
   * - ``clk_core`` into a divided clock
     - 62
     - 0
   * - other, or no timed path
     - 4
     - 1

By launch and capture clock: ``clk_core`` to ``clk_core`` 1,362, ``clk_core`` to ``clk_qtr`` 62,
``clk_qtr`` to ``clk_qtr`` 62, ``clk_qtr`` to ``clk_half`` 28, ``clk_half`` to ``clk_half`` 18,
``clk_core`` to ``clk_half`` 12, ``clk_half`` to ``clk_qtr`` 5. The ports (951 on ``smp_data`` into
``u_capture``) are the largest class left. On the ``smp_data[12]`` path of run r03 the capture
register's clock came 28 ps at FF after the register that the port budgets count from, and the
early derate of that reference and the late derate of the capture clock added about 18 ps, so that
with the 0 ps minimum input delay each bit needs one or two delay cells. The repair after routing
reported:

.. code-block:: text

   before   setup  worst     19.1 ps, total negative        0.0 ps
   before   hold   worst     -1.9 ps, total negative       -3.3 ps
   after    hold   worst      9.9 ps, total negative        0.0 ps
   shift_before hold   worst     10.2 ps, total negative        0.0 ps
   Added 563 cells named hold*
   Resized 40 cells, removed 0

Setup
-----

The ten worst setup paths of each capture clock at SS in the function mode, from the crossing
check's path file (``build/checks/crossings/paths_func_ss.rpt``), grouped:

.. list-table::
   :header-rows: 1

   * - capture clock
     - slack (ps)
     - paths and cause
   * - ``clk_core``
     - 28.9 to 44.1
     - five from ``u_correlator/lane_counts`` into ``u_correlator/metric``, the sum of absolute
       sign correlations over both polarizations, a carry chain in one ``clk_core`` cycle; five from
       ``u_apb/u_config/sync_word`` (``clk_qtr``) into ``u_correlator/lane_counts``, where the
       divided tree launches 57 ps after ``clk_core`` and the word fans out to every lane
   * - ``clk_half``
     - 125.9 to 161.0
     - ``u_jones/equalized`` and ``rotated_aligned`` into ``u_accum/stage_gradient`` and
       ``stage_covariance``: the error and gradient multipliers of the accumulator
   * - ``clk_qtr``
     - 185.6 to 200.8
     - ``u_accum/prefix_sum`` (``clk_half``) into ``u_solver/work``, and
       ``u_capture/half_state`` (``clk_core``) into ``u_sequencer/burst_tag``
   * - ``pclk``
     - 582.0 to 588.1
     - ``u_apb/u_config/error`` into ``u_apb/u_slave/read_data``, bounded by one ``clk_core``
       period as a held result

Crossing report
---------------

Worst setup and hold slack for each clock pair with a path (ps), on the sign-off's extraction:

.. code-block:: text

   mode   corner launch    capture       setup      hold
   func   ss  clk_core  clk_core       28.9      40.6
   func   ss  clk_core  clk_half      478.6      52.0
   func   ss  clk_core  clk_qtr       191.4      70.0
   func   ss  clk_half  clk_core      230.6     186.7
   func   ss  clk_half  clk_half      125.9      29.0
   func   ss  clk_half  clk_qtr       185.6      45.0
   func   ss  clk_qtr   clk_core       29.3      93.3
   func   ss  clk_qtr   clk_half      305.7      73.1
   func   ss  clk_qtr   clk_qtr       976.8      39.1
   func   ss  pclk      pclk          877.8      38.4
   func   ff  clk_core  clk_core      262.0      11.2
   func   ff  clk_core  clk_half      579.4      19.7
   func   ff  clk_core  clk_qtr       501.2      21.7
   func   ff  clk_half  clk_core      548.4      62.6
   func   ff  clk_half  clk_half      962.1      10.4
   func   ff  clk_half  clk_qtr       932.5      17.1
   func   ff  clk_qtr   clk_core      431.9      36.8
   func   ff  clk_qtr   clk_half     1100.3      15.6
   func   ff  clk_qtr   clk_qtr      2318.0      10.0
   func   ff  pclk      pclk          908.2      10.7
   shift  ss  clk_core  clk_core      838.3      29.0
   shift  ff  clk_core  clk_core      889.5       8.6

The asynchronous pairs (``pclk`` with ``clk_core`` and ``clk_qtr``) have only the bounded setup
paths; their hold is not timed by design.

``make timing-triage`` found no failing path in the sign-off's reports or the check's path files;
its nearest groups are shift FF hold at ``u_capture`` scan inputs (8.6 ps) and func SS setup in
``u_correlator`` (28.9 ps). The first rows of its table on the sign-off's reports:

.. code-block:: text

   Sign-off reports: 140 paths, 0 failing, 65 under 50 ps

   scene     check launch    capture   unit             endpoint class  paths  fail  worst ps
   func FF   hold  clk_qtr   clk_qtr   u_sequencer      scan input          4     0      10.0
   func FF   hold  clk_half  clk_half  u_accum          scan input          2     0      10.4
   func FF   hold  pclk      pclk      u_apb/u_slave    other               5     0      10.7
   func FF   hold  clk_half  clk_half  u_replay         scan input          2     0      11.1
   func FF   hold  clk_core  clk_core  u_sched_queue    scan input          4     0      11.2

Own checks
----------

Every own check passed: check-vt (0% SLVT), check-divider (three simulations), check-xprop (RTL and
netlist), check-reset-start (three random starts), check-record-reset, check-scan (16 chains, both
simulators), check-clock-tree and check-crossings (four scenes each).

What is left
------------

* The port class holds 986 hold cells; a lighter leaf for the capture registers is the next
  structural step.
* The block has 57,837 placed cells against the 52,000 first planned (55,000 in the corrected
  plan), mostly the rotation-invariant correlator.

.. image:: r08_final.png
