r22: hold cells fitted to their need, release 1.2
=================================================

Run r22 (commit bbb8cdc) takes every change of runs r18 to r21 with the margins of the
specification's section "Hold margins": 8.5 ps in function and 9.5 ps in shift at the tree step,
6 and 7 ps after routing. Every hold repair pads only the ends that miss its margin; the tree step
trims its new hold cells to the delay that their paths need, and before the shift repair and before
each repair after routing the ends a few picoseconds short step the hold cells already on their
paths up to slower ones. Placement is r12's; the tree stage and everything after it ran again. A
clean checkout of the same commit gave a byte-equal DEF (run r23).

.. image:: r22_final.png
   :alt: Routed layout of run r22 with the cells colored by unit and the clock trees in black

Hold repairs
------------

.. code-block:: text

   [INFO RSZ-0032] Inserted 646 hold buffers.
   Trimmed 496 of 656 hold cells by 815 steps in all, to a hold margin of 8.5 ps
   Lifting hold cells on 386 ends under a hold margin of 9.5 ps
   Lifted 333 of 386 ends to the hold margin by 338 steps of hold cells
   [INFO RSZ-0032] Inserted 63 hold buffers.
   Trimmed 62 of 63 hold cells by 64 steps in all, to a hold margin of 9.5 ps
   Repair after routing on base/5_3_fillcell.odb, functional mode, both corners
   before   setup  worst     15.0 ps, total negative        0.0 ps
   before   hold   worst      2.2 ps, total negative        0.0 ps
   after    setup  worst     21.7 ps, total negative        0.0 ps
   after    hold   worst      6.1 ps, total negative        0.0 ps
   shift_before hold   worst      2.0 ps, total negative        0.0 ps
   shift_after hold   worst      7.0 ps, total negative        0.0 ps
   Added 29 cells named hold*
   Resized 42 cells, removed 0

Sign-off
--------

``signoff run signoff/ppe.toml``: SIGNOFF PASS (29 checks), 18 minutes, and every own check
passed (``make own-checks``, 12 minutes).

.. code-block:: text

   setup func SS +32.5 func TT +232.3 func FF +275.9 shift SS +594.9 shift TT +710.5 shift FF +773.2
   hold  func SS +24.5 func TT +14.0 func FF +5.6 shift SS +26.7 shift TT +15.7 shift FF +3.1
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst hold at FF is +3.1 ps in shift (+9.4 in r16), on an end that the repair after routing
left at its 7 ps margin; the sign-off's extraction reads it lower, as the margin allows for.

.. code-block:: text

   mode   corner tree       sinks      min     mean      max    skew  limits                                   result
   func   ss  clk_core    2326    287.7    333.6    340.8    53.2  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    344.1    382.5    387.9    43.8  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  clk_qtr     2743    350.2    392.3    395.9    45.7  skew <= 80, max <= 420, mean >= 380      ok
   shift  ss  clk_half    2139    300.1    338.5    343.9    43.8  skew <= 80, max 342.2 to 345.2           ok
   shift  ss  clk_qtr     2743    297.1    339.2    342.7    45.7  skew <= 80, max 339.4 to 344.4           ok
   shift  ss  all_core    7208    287.7    337.2    343.9    56.2  skew <= 80, max <= 350                   ok
   PASS: clock_tree

The clock trees are within 1.5 ps of r16's at SS, and the divided trees' shift latest sinks stay
in their windows (moves of 68.3 and 61.7 ps from release 1.0's 412.2 and 404.4 ps).

Hold cells against need
-----------------------

``make hold-buffers`` on the sign-off's extraction. The need of a path is the delay that it lacks,
hold cells taken out, to reach 5 ps of hold slack, counted once at its governing scene; delay at FF
in that scene's mode.

.. list-table::
   :header-rows: 1

   * - class
     - r16 cells
     - r16 delay / need (ns)
     - r22 cells
     - r22 delay / need (ns)
   * - ``smp_`` inputs
     - 1,268
     - 24.10 / 11.57
     - 511
     - 13.38 / 11.46
   * - writes into the sample buffer
     - 318
     - 12.35 / 0.39
     - 45
     - 1.47 / 0.15
   * - SRAM inputs
     - 88
     - 2.79 / 0.38
     - 40
     - 1.20 / 0.27
   * - scan inputs
     - 125
     - 2.31 / 0.45
     - 50
     - 0.82 / 0.49
   * - other ports
     - 94
     - 1.74 / 0.57
     - 40
     - 0.88 / 0.58
   * - ``clk_core`` into divided clocks
     - 54
     - 1.95 / 0.45
     - 59
     - 1.10 / 0.56
   * - divided clocks into ``clk_core``, other
     - 91
     - 1.28 / 0
     - 3
     - 0.05 / 0
   * - all
     - 2,038
     - 46.52 / 13.81
     - 748
     - 18.90 / 13.50

By endpoint class and stage, as ``make hold-buffers`` prints them (delay in ps at FF, need in ps at
each path's governing scene, each path counted in the stage that put most delay on it), r16 before
and r22 after:

.. code-block:: text

   r16
     class                  stage                     cells   delay ps  paths    need ps delay/need
     west port              shift hold, tree step       116     1550.7     10       57.8      26.83
     west port              tree step                   480    13275.6    417    10674.5       1.24
     west port              later                       672     9270.2     56      834.3      11.11
     west port              all stages                 1268    24096.5    483    11566.6       2.08
     capture to SRAM        shift hold, tree step        56     2101.8     56        0.0          -
     capture to SRAM        tree step                   262    10252.4    262      388.6      26.38
     capture to SRAM        all stages                  318    12354.2    318      388.6      31.79
     SRAM input             shift hold, tree step        41     1415.6     41       21.7      65.12
     SRAM input             tree step                    27      684.3     21       88.7       7.71
     SRAM input             later                        20      685.2     20      270.9       2.53
     SRAM input             all stages                   88     2785.2     82      381.4       7.30
     scan input             shift hold, tree step        13      204.4     11        5.4      38.06
     scan input             tree step                    30      791.3     24      438.0       1.81
     scan input             later                        82     1315.0     76        4.4     296.83
     scan input             all stages                  125     2310.6    111      447.8       5.16
     other port             shift hold, tree step         8      194.8      6      137.5       1.42
     other port             tree step                    27      661.0     17      274.6       2.41
     other port             later                        59      882.0     20      162.1       5.44
     other port             all stages                   94     1737.8     43      574.2       3.03
     clk_core into divided  tree step                    52     1924.5     51      453.8       4.24
     clk_core into divided  later                         2       28.3      0        0.0          -
     clk_core into divided  all stages                   54     1952.8     51      453.8       4.30
     divided into clk_core  shift hold, tree step         4       52.0      2        0.0          -
     divided into clk_core  later                        82     1164.6     81        0.0          -
     divided into clk_core  all stages                   86     1216.6     83        0.0          -
     other                  later                         5       63.4      5        0.0          -
     all classes            all stages                 2038    46517.1   1176    13812.4       3.37

   r22
     class                  stage                     cells   delay ps  paths    need ps delay/need
     west port              shift hold, tree step         5       82.3      4       39.1       2.10
     west port              tree step                   485    12981.9    442    11373.9       1.14
     west port              later                        21      317.2      4       45.8       6.93
     west port              all stages                  511    13381.4    450    11458.7       1.17
     capture to SRAM        shift hold, tree step        13      433.5     13       31.1      13.96
     capture to SRAM        tree step                    32     1035.5     32      115.3       8.98
     capture to SRAM        all stages                   45     1469.0     45      146.3      10.04
     SRAM input             shift hold, tree step        21      639.0     21       62.8      10.18
     SRAM input             tree step                    19      562.2     19      202.3       2.78
     SRAM input             all stages                   40     1201.2     40      265.1       4.53
     scan input             shift hold, tree step        15      198.9     15        7.0      28.37
     scan input             tree step                    34      612.0     28      486.3       1.26
     scan input             later                         1       13.2      0        0.0          -
     scan input             all stages                   50      824.2     43      493.3       1.67
     other port             shift hold, tree step         7      144.7      6      121.4       1.19
     other port             tree step                    26      575.2     24      394.1       1.46
     other port             later                         7      162.9      6       63.2       2.58
     other port             all stages                   40      882.8     36      578.7       1.53
     clk_core into divided  tree step                    59     1098.5     50      556.8       1.97
     divided into clk_core  shift hold, tree step         2       22.4      2        0.0          -
     other                  tree step                     1       22.8      1        0.0          -
     all classes            all stages                  748    18902.1    667    13499.0       1.40

By stage, the tree step's functional session holds 656 of the cells, its shift session 63 and the
repairs after routing 29 (r16: 878, 238 and 922). Shift governs 421 of the 450
inputs in need and the functional SS scene the other 29; the function at FF governs the writes.

``make capture-hold``, the capture stage's inputs and writes together:

.. code-block:: text

   scene       paths  untimed  in need  cells   delay ps    need ps delay/need
   func FF      1570        0      490    556    14850.4     9367.0       1.59
   shift FF     1570        0      492    556    14850.4    11517.1       1.29
   governing    1570        0      492    556    15923.3    11605.9       1.37
     at FF      1570        0      492    556    14850.4    11605.9       1.28

The capture stage carries 14.85 ns at FF against 11.61 ns, 1.28 times its need (r16: 36.5 ns
against 12.0 ns, 3.06 times). Taken at each path's governing scene, SS included, the delay is
15.92 ns, 1.37 times.

.. list-table:: Release 1.1 and 1.2
   :header-rows: 1

   * - figure
     - r16
     - r22
   * - hold cells
     - 2,038
     - 748
   * - placed cells
     - 58,361
     - 57,071
   * - cell area
     - 8,555.7 um2
     - 8,479.7 um2
   * - power at TT
     - 65.6 mW
     - 65.6 mW (leakage 0.924 mW in both)
   * - setup at SS, function
     - +30.5 ps
     - +32.5 ps
   * - hold at SS / FF, function
     - +36.2 / +9.4 ps
     - +24.5 / +5.6 ps
   * - hold at SS / FF, shift
     - +36.2 / +9.4 ps
     - +26.7 / +3.1 ps
   * - SLVT / IR drop
     - 0% / 1.26%
     - 0% / 1.26%

Power hardly moves, because the macros take 56.9 of the 65.6 mW and the 1,290 cells taken out
were small delay cells. Cell area falls by 76 um2.

Not done
--------

No step takes a hold cell out after routing: removal was tried only at the tree step (run r20)
and dropped, because joining a cell's loads to its input net cost other loads of that net hold.
The inputs still carry 1.17 times their need, mostly because the tree step pads to 8.5 and 9.5 ps
on estimates where the need counts to 5 ps on the sign-off's extraction.
