r01: trial synthesis and placement at width 2
=============================================

The first full synthesis was made at the planned ``REPLAY_WIDTH`` of 2, and the same RTL was also
synthesized at width 1, to choose the width whose placed standard-cell count comes nearest the
planned 52,000.

.. list-table:: Cells by unit after synthesis (SS corner)
   :header-rows: 1

   * - unit
     - width 1
     - width 2
     - plan at width 2
   * - correlator
     - 16,868
     - 17,497
     - 5,000
   * - accumulator
     - 8,611
     - 14,993
     - 13,000
   * - Jones multiplier
     - 3,890
     - 7,674
     - 10,000
   * - rotator
     - 1,763
     - 3,575
     - 6,000
   * - interpolator
     - 662
     - 1,289
     - 4,000
   * - replay
     - 3,537
     - 3,707
     - 3,000
   * - solver
     - 6,227
     - 6,204
     - 4,000
   * - sequencer
     - 1,960
     - 1,911
     - 3,000
   * - APB and configuration
     - 1,411
     - 1,381
     - 800
   * - capture
     - 1,092
     - 1,093
     - 2,000
   * - output
     - 1,237
     - 1,239
     - 600
   * - schedule queue
     - 802
     - 844
     - 200
   * - sample buffer glue
     - 471
     - 473
     -
   * - seed table
     - 429
     - 432
     - 400
   * - training store
     - 20
     - 22
     - 300
   * - clock and reset, lane gate
     - 60
     - 60
     - 150
   * - logic between units
     - 2,195
     - 2,274
     -
   * - total
     - 51,235
     - 64,668
     - 52,000

The correlator is 3.4 times its plan, because the rotation-invariant metric of review case C1
needs 4,096 exclusive-ors and 256 popcounts every cycle. The solver holds four 16 x 12
multiply-accumulate lanes and a divider to finish a step in 18 ``clk_qtr`` cycles.

The width-2 netlist was placed on a floorplan sized from it. Placement met timing (clk_core
+21.9 ps, clk_half +167.5, clk_qtr +264.8 at SS) with 69,477 placed cells. That run used a copy of
the constraints with an output delay on ``scan_out``, which then had none; the committed design
gates ``scan_out`` with ``scan_en`` instead (r02).

Decision: width 1. Placement adds about 7% to the synthesized count, so width 1 lands near 55,000
placed cells (3,000 above the plan) and width 2 near 69,500 (17,500 above). At width 1 the
latency bound that scales with the width is 4 x 1024 + 552 = 4,648 ``clk_core`` cycles; the locked
goal of 2,600 states the width-2 bound and is listed in ``signoff/pending``.
