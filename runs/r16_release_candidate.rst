r16: bypass taps aimed per tree, release 1.1
=============================================

Run r15 signed off with each bypass input on a tap of its own, but its divided trees' shift latest
sinks landed 1.0 ps (``clk_half``) and 3.4 ps (``clk_qtr``) under the specification's windows,
because the tree step's estimate led the extraction by 4.4 and 8.0 ps, not 2 ps. Run r16 (commit
072f90b) aims each tap at its window's middle plus the lead that r15 measured for that tree, and
the repair after routing aims setup at 20 ps instead of 16, since r15's sign-off read 25.5 ps
against the flow's 18.6. Placement is r12's; the tree stage and everything after it ran again.

.. image:: r16_final.png
   :alt: Routed layout of run r16 with the cells colored by unit and the clock trees in black

Bypass taps
-----------

.. code-block:: text

   Early tap: clock_tap_buffer at 95.2 72.2 um drives 2 divider flops
   clk_half: bypass tap BUFx2_ASAP7_75t_R 6.0 um west, latest register 349.0 ps in shift at the slow corner (target 348.1,  window 342.2 to 345.2 at sign-off)
   clk_qtr: bypass tap BUFx5_ASAP7_75t_L 6.0 um west, latest register 349.1 ps in shift at the slow corner (target 349.9,  window 339.4 to 344.4 at sign-off)

At sign-off the shift latest sinks are 343.2 ps (``clk_half``, a move of 69.0 ps from release
1.0's 412.2 ps) and 341.6 ps (``clk_qtr``, 62.8 ps from 404.4 ps), both inside their windows.

Repair after routing
--------------------

.. code-block:: text

   Repair after routing on base/5_3_fillcell.odb, functional mode, both corners
   before   setup  worst     15.9 ps, total negative        0.0 ps
   before   hold   worst      1.5 ps, total negative        0.0 ps
   after    setup  worst     23.0 ps, total negative        0.0 ps
   after    hold   worst      9.2 ps, total negative        0.0 ps
   Shift mode
   shift_before hold   worst      0.8 ps, total negative        0.0 ps
   shift_after hold   worst      9.5 ps, total negative        0.0 ps
   Added 922 cells named hold*
   Resized 49 cells, removed 0

Sign-off
--------

``make signoff`` (the tree stage to GDS, the whole sign-off, the own checks): 28 minutes,
SIGNOFF PASS (29 checks), and every own check passed.

.. code-block:: text

   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: SLVT share 0.0% within 28%
   PASS: divider alignment in all three runs
   PASS: divider alignment on the netlist in all three runs
   PASS: four-state reset on the RTL and the netlist
   PASS: minimum resets from random starts
   PASS: record through a core reset
   PASS: scan shift in both simulators
   PASS: clock_tree
   PASS: crossings

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (release 1.0)
     - r12 (first 1.1 layout)
     - r15
     - r16
   * - setup at SS / TT / FF, function
     - +28.9 / +212.8 / +262.0 ps
     - +28.4 / +189.1 / +249.1 ps
     - +25.5 / +190.9 / +249.9 ps
     - +30.5 / +219.9 / +270.0 ps
   * - setup at SS / TT / FF, shift
     - +582.0 / +703.0 / +768.4 ps
     - +593.5 / +709.7 / +772.6 ps
     - +593.8 / +710.0 / +773.3 ps
     - +592.6 / +709.0 / +772.4 ps
   * - hold at SS / TT / FF, function
     - +29.0 / +21.1 / +10.0 ps
     - +37.0 / +20.5 / +9.9 ps
     - +37.6 / +20.4 / +9.8 ps
     - +36.2 / +19.4 / +9.4 ps
   * - hold at SS / TT / FF, shift
     - +29.0 / +21.0 / +8.6 ps
     - +18.6 / +15.0 / +7.4 ps
     - +32.2 / +20.4 / +9.8 ps
     - +36.2 / +19.4 / +9.4 ps
   * - placed cells (hold cells)
     - 57,837 (1,551)
     - 57,665 (1,596)
     - 58,081 (1,613)
     - 58,361 (2,038)
   * - cell area
     - 8,508.5 um2
     - 8,498.2 um2
     - 8,526.4 um2
     - 8,555.7 um2
   * - power on the workload (TT), clock share
     - 65.6 mW, 2.1 mW
     - 65.6 mW, 2.1 mW
     - 65.6 mW, 2.1 mW
     - 65.6 mW, 2.1 mW
   * - static IR drop
     - 1.26%
     - 1.26%
     - 1.26%
     - 1.26%
   * - SLVT share (LVT)
     - 0%
     - 0% (23.1%)
     - 0%
     - 0% (25.1%)

Worst setup at SS in function by capture clock (crossing report): ``clk_core`` +30.5 ps (inside
the correlator, ``lane_counts[582]`` to ``metric[90]``; ``clk_qtr`` into the correlator +35.5 ps),
``clk_half`` +105.7 ps, ``clk_qtr`` +200.9 ps, ``pclk`` +592.6 ps. ``clk_half`` is back over
+100 ps: the HB1 delay cell that r11 and r12's tree step had taken as a rebuffer on an accumulator
path is not there.

Clock trees
-----------

``make check-clock-tree`` on the sign-off's extraction, each mode and corner in a session of its
own:

.. code-block:: text

   mode   corner tree       sinks      min     mean      max    skew  limits                                   result
   func   ss  clk_core    2326    287.1    333.4    341.7    54.6  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    343.7    381.4    387.2    43.5  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  clk_qtr     2743    348.7    390.8    394.9    46.1  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  pclk          85    125.7    126.5    127.2     1.5  skew <= 80                               ok
   func   ss  divider        2     71.4     71.4     71.4     0.0  max <= 110 at ss                         ok
   func   ff  clk_core    2326    162.9    186.1    191.8    28.9  skew <= 80                               ok
   func   ff  clk_half    2139    189.1    208.8    215.3    26.2  skew <= 80                               ok
   func   ff  clk_qtr     2743    194.9    211.2    215.2    20.3  skew <= 80                               ok
   func   ff  pclk          85     63.4     65.3     65.9     2.4  skew <= 80                               ok
   shift  ss  clk_core    2326    287.1    333.4    341.7    54.6  skew <= 80                               ok
   shift  ss  clk_half    2139    299.7    337.4    343.2    43.5  skew <= 80                               ok
   shift  ss  clk_qtr     2743    295.4    337.4    341.6    46.1  skew <= 80                               ok
   shift  ss  all_core    7208    287.1    336.1    343.2    56.1  skew <= 80, max <= 350                   ok
   shift  ff  clk_half    2139    161.1    180.8    187.3    26.2  skew <= 80                               ok
   shift  ff  clk_qtr     2743    164.7    181.0    185.0    20.3  skew <= 80                               ok
   shift  ff  all_core    7208    161.1    182.6    191.8    30.8  skew <= 80                               ok
   PASS: clock_tree

Against r12, ``clk_core``'s functional tree moved by at most 3.2 ps (latest sink 343.6 to 341.7 ps)
and ``clk_qtr``'s by 2.9 ps (397.8 to 394.9 ps). ``clk_half``'s latest sink is 15.8 ps earlier
(403.0 to 387.2 ps): the divider's tap, now driving the divider alone, is 2.1 ps earlier (73.5 to
71.4 ps). At the tree step, though, the estimate put the divider's output at the mux 1 to 2.5 ps
later than in r12 (136.4 to 137.7 against 135.2 ps), the tree's mean after speeding its latest
branches came out at 385.6 ps (384.2 in r12), and the mean floor then lifted 4 of its early leaves
where r12 lifted 19. Its spread narrowed (58.9 to 43.5 ps) and its mean stayed at the floor (384.5
to 381.4 ps).

Shift port budgets
------------------

.. list-table:: Register that the shift port budgets count from
   :header-rows: 1

   * - corner
     - r08
     - r12
     - r16
   * - SS
     - ``u_replay/group[1]`` (``clk_half``), 386.6 ps
     - ``u_output/record_data[12]`` (``clk_core``), 333.9 ps
     - ``u_correlator/lane_counts[759]`` (``clk_core``), 334.2 ps
   * - FF
     - ``u_correlator/lane_counts[254]`` (``clk_core``), 194.4 ps
     - ``u_sched_queue/entry_time[35]`` (``clk_core``), 181.7 ps
     - ``u_sched_queue/words_lost[4]`` (``clk_core``), 182.9 ps

The three trees overlap in shift (287.1 to 343.2 ps at SS), so the reference stays within a few
picoseconds of the mean whichever register it is.

Hold cells by class
-------------------

``make hold-buffers`` on the sign-off's extraction at FF, with the stages "shift hold, tree step"
(the list that the tree step's shift repair wrote), "tree step" (the rest of the tree stage's
DEF) and "later" (the repair after routing). The classes are those of the function mode.

.. code-block:: text

   Stage and endpoint class (cells, summed delay in ps)
     later                    SRAM input                   20      685.2
     later                    other                        89     1256.2
     later                    other port                   59      882.0
     later                    scan input                   82     1315.0
     later                    west port                   672     9270.2
     shift hold, tree step    SRAM input                   41     1415.6
     shift hold, tree step    capture to SRAM              56     2101.8
     shift hold, tree step    other                         4       52.0
     shift hold, tree step    other port                    8      194.8
     shift hold, tree step    scan input                   13      204.4
     shift hold, tree step    west port                   116     1550.7
     tree step                SRAM input                   27      684.3
     tree step                capture to SRAM             262    10252.4
     tree step                other                        52     1924.5
     tree step                other port                   27      661.0
     tree step                scan input                   30      791.3
     tree step                west port                   480    13275.6

Against r12 (west port 491 / 474 / 13 in the tree step, the shift repair and later), the tree
step's shift repair now adds few port cells, since with the divided trees later in shift than in
r12 the shift mean at FF (178.5 ps) lies 4.1 ps before the functional one (182.6 ps), where it
lay 8.0 ps before in r12 (176.0 and 184.0 ps); the repair after routing adds the 672. Finding S2's cost into ``clk_core`` (the
output record) is 81 cells in function's classes, against 57 in r12.

West port registers
-------------------

``make capture-hold`` on the sign-off's extraction, at FF:

.. code-block:: text

   func FF: 514 capture registers, hold margin 5 ps
     stage                     cells   delay ps  needed ps  registers in need
     west port inputs           1268    24096.5     9584.7                461
     capture-to-SRAM writes      320    12428.8      388.6                114
     both                       1588    36525.4     9973.4
     Clock arrival less the mean of 2322 registers (182.6 ps): median +2.8 ps, -3.8 to +5.1 ps
     Natural slack, median: input -15.5 ps, write 18.8 ps (400 registers over the margin)
     Bound that limits each register's move: write paths 415, window SS 99

   shift FF: 514 capture registers, hold margin 5 ps
     west port inputs           1268    24096.5    11390.1                468
     capture-to-SRAM writes      320    12428.8      388.6                114
     both                       1588    36525.4    11778.7
     Clock arrival less the mean of 7201 registers (178.5 ps): median +6.9 ps, +0.4 to +9.2 ps

The hold delay of the capture stage splits 24.1 ns on the ``smp_`` inputs and 12.4 ns on the
writes into the sample buffer, where the sign-off needs 9.6 ns (function) or 11.4 ns (shift) on
the inputs and 0.4 ns on the writes. One by one the registers could move a median of 17.9 ps
within their writes and every other launched path, which would lower the inputs' need by 41% in
function and 43% in shift; the tree moves whole leaves, and run r14 found the moves it can make
raising the total. The bound is the writes' natural slack into the sample buffer (415 registers)
and the port window at SS (99).

What failed or is weaker
------------------------

Nothing failed. Against r15, r16 carries 425 more hold cells, 347 more of them driving the
capture registers (1,299 against 952, ``scripts/hold_sinks.py`` on each final DEF), placed by the
repair after routing. The cause found: with the divided trees later in
shift than in r12 and r15, shift no longer needs more port delay than function, so the tree step's
shift repair added 116 cells on those inputs (474 in r12); the tree step's functional repair sized
them on estimated wires with its 5 ps margin, and on the extraction after routing 672 of them read
between 0 and 2 ps of hold at FF, under the repair's 2 ps margin, and each took a cell of 13 ps or
more. The west port now carries 24.1 ns of hold delay where the sign-off needs 9.6 ns (function) or 11.4 ns
(shift) at FF.
This is listed as a weakness; a smaller margin after routing or a larger one at the tree step on
these inputs was not tried.
