r12: setup target after routing, release 1.1 candidate
======================================================

Run r11 met every target of release 1.1 except the setup margin: +22.1 ps at SS in function,
under the 25 ps that the release keeps. Its two worst endpoints are correlator paths whose clocks
did not move, and the flow's extraction reads them 11.5 to 11.7 ps worse than the sign-off. The
repair after routing aimed setup at 0 ps. Run r12 (commit da95440) gives it a setup target of
16 ps on the flow's figures, which stands for 25 ps at the sign-off with 3 ps to spare. Nothing
before routing changed, so the clock trees and the hold repair of the tree step are r11's.

.. image:: r12_final.png
   :alt: Routed layout of run r12 with the cells colored by unit and the clock trees in black

Repair after routing
--------------------

.. code-block:: text

   Repair after routing on base/5_3_fillcell.odb, functional mode, both corners
   before   setup  worst     10.6 ps, total negative        0.0 ps
   after    setup  worst     18.2 ps, total negative        0.0 ps
   after    hold   worst      9.1 ps, total negative        0.0 ps
   Shift mode
   shift_after hold   worst      8.2 ps, total negative        0.0 ps
   Added 103 cells named hold*
   Resized 29 cells, removed 0

The setup target resized 11 more cells than r11's repair.

Sign-off
--------

``make signoff``: 28 minutes, SIGNOFF PASS (29 checks), and every own check passed, the divider
trials on the layout's netlist and the whole shift domain included.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (release 1.0)
     - r12
   * - setup at SS / TT / FF, function
     - +28.9 / +212.8 / +262.0 ps
     - +28.4 / +189.1 / +249.1 ps
   * - setup at SS / TT / FF, shift
     - +582.0 / +703.0 / +768.4 ps
     - +593.5 / +709.7 / +772.6 ps
   * - hold at SS / TT / FF, function
     - +29.0 / +21.1 / +10.0 ps
     - +37.0 / +20.5 / +9.9 ps
   * - hold at SS / TT / FF, shift
     - +29.0 / +21.0 / +8.6 ps
     - +18.6 / +15.0 / +7.4 ps
   * - placed cells (hold cells)
     - 57,837 (1,551)
     - 57,665 (1,596)
   * - cell area
     - 8,508.5 um2
     - 8,498.2 um2
   * - power on the workload (TT), clock share
     - 65.6 mW, 2.1 mW
     - 65.6 mW, 2.1 mW
   * - static IR drop
     - 1.26%
     - 1.26%
   * - SLVT share
     - 0%
     - 0%

Worst setup at SS in function by capture clock (crossing report): ``clk_core`` +28.4 ps
(``clk_qtr`` into the correlator; the correlator's own worst is +32.5 ps), ``clk_half`` +82.8 ps,
``clk_qtr`` +194.9 ps, ``pclk`` +593.5 ps. The ``clk_half`` figure was +125.9 ps in r08: since
r11, the accumulator's worst path from ``u_jones/rotated_aligned[1]`` passes a hold delay cell
(HB1) that the tree step's repair took as a rebuffer, 86 ps on its own.

Clock trees
-----------

``make check-clock-tree`` on the sign-off's extraction, each mode and corner in a session of its
own:

.. code-block:: text

   mode   corner tree       sinks      min     mean      max    skew  limits                                   result
   func   ss  clk_core    2326    290.3    336.4    343.6    53.3  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    344.1    384.5    403.0    58.9  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  clk_qtr     2743    351.2    393.0    397.8    46.5  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  pclk          85    125.0    126.0    126.8     1.8  skew <= 80                               ok
   func   ss  divider        2     73.5     73.5     73.5     0.0  max <= 110 at ss                         ok
   func   ff  clk_core    2326    164.4    187.4    193.4    29.0  skew <= 80                               ok
   func   ff  clk_half    2139    190.2    211.2    221.7    31.5  skew <= 80                               ok
   func   ff  clk_qtr     2743    197.0    213.1    217.7    20.8  skew <= 80                               ok
   func   ff  pclk          85     63.0     65.1     65.8     2.8  skew <= 80                               ok
   shift  ss  clk_core    2326    290.3    336.4    343.6    53.3  skew <= 80                               ok
   shift  ss  clk_half    2139    280.8    321.2    339.8    58.9  skew <= 80                               ok
   shift  ss  clk_qtr     2743    287.8    329.6    334.4    46.5  skew <= 80                               ok
   shift  ss  pclk          85    125.0    126.0    126.8     1.8  skew <= 80                               ok
   shift  ss  all_core    7208    280.8    329.3    343.6    62.7  skew <= 80, max <= 350                   ok
   shift  ff  clk_core    2326    164.4    187.4    193.4    29.0  skew <= 80                               ok
   shift  ff  clk_half    2139    154.5    175.5    186.0    31.5  skew <= 80                               ok
   shift  ff  clk_qtr     2743    161.1    177.3    181.9    20.8  skew <= 80                               ok
   shift  ff  all_core    7208    154.5    180.0    193.4    38.9  skew <= 80                               ok

Against release 1.0, the functional trees stay within 2.6 ps of r08 (``clk_core``'s latest sink
341.5 to 343.6 ps, ``clk_qtr``'s 395.2 to 397.8 ps), and in shift the domain's spread falls from 122.6 to 62.7 ps at SS and its
latest sink from 412.2 to 343.6 ps.

Shift port budgets
------------------

.. list-table:: Register that the shift port budgets count from
   :header-rows: 1

   * - corner
     - r08
     - r12
   * - SS
     - ``u_replay/group[1]`` (``clk_half``), 386.6 ps
     - ``u_output/record_data[12]`` (``clk_core``), 333.9 ps
   * - FF
     - ``u_correlator/lane_counts[254]`` (``clk_core``), 194.4 ps
     - ``u_sched_queue/entry_time[35]`` (``clk_core``), 181.7 ps

In r08 the mean of the shift domain (377.5 ps at SS) fell between ``clk_core``'s tree and the
later divided trees, 36 ps after ``clk_core``'s latest register, so a small change could move the
reference to another tree and the scan ports' hold by over 20 ps. In r12 the three trees overlap (280.8 to
343.6 ps at SS), and r11 and r12 picked different registers (``record_data[120]`` and
``record_data[12]``) at the same 333.9 ps. The listed weakness is closed.

Hold cells by class
-------------------

``make hold-buffers`` on the sign-off's extraction at FF. A cell's stage is the first of: the list
that the shift hold repair after the tree wrote, the tree step's DEF, later (the repair after
routing). The classes are those of the function mode, where ``clk_half`` and ``clk_qtr`` still
tell the trees apart.

.. list-table::
   :header-rows: 1

   * - endpoint class
     - r08, all stages
     - r12, tree step
     - r12, shift hold after the tree
     - r12, after routing
     - r12, all stages
   * - west port (``smp_`` inputs)
     - 951
     - 491
     - 474
     - 13
     - 978
   * - capture writes into the sample buffer
     - 346
     - 278
     - 18
     - 0
     - 296
   * - other SRAM inputs
     - 27
     - 25
     - 0
     - 4
     - 29
   * - ``clk_core`` into a divided clock
     - 62
     - 53
     - 0
     - 3
     - 56
   * - a divided clock into ``clk_core``
     - 0
     - 0
     - 57
     - 0
     - 57
   * - scan inputs
     - 125
     - 29
     - 4
     - 82
     - 115
   * - other ports
     - 35
     - 29
     - 17
     - 0
     - 46
   * - other, and shift-only paths
     - 5
     - 2
     - 16
     - 1
     - 19
   * - total
     - 1,551
     - 907
     - 586
     - 103
     - 1,596

The shift hold repair after the tree added 586 cells (88 in r08). Finding S2's cost is the 57 on
``clk_qtr`` paths into the output record, the 18 on capture writes and 4 on scan inputs. The rest
follow from the shift port reference: with the divided trees earlier, the shift mean is 23.8 ps
earlier at FF (199.7 to 175.9 ps, as the hand-off constraints resolve it), the capture registers
sit 10.6 ps after it (median), and shift now needs more delay
on the ``smp_`` inputs than function does. The tree step's shift repair therefore adds the 474
west port cells that the repair after routing added in function in r08 (465).

West port registers
-------------------

``make capture-hold`` times the 514 capture registers at SS and FF in both modes. The "needed"
column is the delay that each path lacks to reach the flow's 5 ps hold margin without its hold
cells.

.. code-block:: text

   func FF: 514 capture registers, hold margin 5 ps
     stage                     cells   delay ps  needed ps  registers in need
     west port inputs            978    21302.3     9607.6                456
     capture-to-SRAM writes      296    11697.4      341.1                115
     Natural slack, median: input -15.9 ps, write 15.7 ps (399 registers over the margin)
     Move bounded by the write paths and clock bounds: 399 registers move (median 17.8 ps), the
       mean 2.90 ps earlier; 340 registers lower the total by 4003.2 ps (40% of the need),
       413 still need input delay
     Bound that limits each register's move: write paths 419, window SS 95

   shift FF: 514 capture registers, hold margin 5 ps
     west port inputs            978    21302.3    13362.0                474
     capture-to-SRAM writes      296    11697.4      341.1                115
     Clock arrival less the mean of 7201 registers (176.0 ps): median +10.6 ps, +4.2 to +12.8 ps
     Move bounded by the write paths and clock bounds: 399 registers move (median 17.8 ps);
       360 registers lower the total by 5213.7 ps (38% of the need), 454 still need input delay

The port-register window of the sign-off is read as 5% of the period (47.06 ps) around the mean of
all ``clk_core`` registers in function and 500 ps in shift. ``clk_core``'s 80 ps skew with its
SRAMs allows any sink down to 255.7 ps at SS, so the window binds first (95 registers) and the
write paths bind the rest (419).

The capture registers were not moved in this release. One by one, their writes allow a median of
17.8 ps at FF, and moved by that much the input need falls by 40% (function) and 38% (shift). The
tree moves whole leaves, though, and a leaf can move only as far as its tightest write allows: 0
to 15 ps at FF on the 15 leaves that carry 22 to 30 capture registers each, with five of them at
0 ps. A move of all capture registers together does not pay: past a few picoseconds each of a
register's two to four write pins needs as much new delay as its input saves, as finding S1 says.
Counted in cells of 13 ps, the least hold cell at FF, the inputs need 1,306 cells in the worse of
the two modes (an estimate from the per-register figures). The tree offers a faster leaf cell, a
leaf fed from the level above through one delay cell, or a whole level, which were taken as about
3.5, 12 and 25 ps at FF (estimates, not measured here). Those that fit each leaf's room (3.5 ps on
eight leaves, 12 ps on one) would take the estimate to about 1,193 cells, and exact moves to
1,137; leaves that carry other registers too would move those as well. For about a hundred cells,
0.2% of the block, the release keeps the signed-off tree, and the moves are listed as open. The
bound is the write paths' natural slack into the sample buffer, whose 55 ps hold does not shrink
at FF.

The placed delay (33.0 ns over both stages) is more than three times what the sign-off needs at
FF (9.9 ns in function, 13.7 ns in shift). Part of that is the cells' size: a west port input
lacks a median of 21.4 ps in function and 29.3 ps in shift, and gets two cells of 13 to 45 ps
(22.5 ps on average). Part is the tree step's view: 172 of the 296 write cells sit on writes
whose natural slack is over the margin at sign-off, where the tree step read them on estimated
wires. The natural slack removes the cells' delay but keeps the wire they drive, so it is an
estimate. This is listed as a weakness.

What failed or was not run
--------------------------

Nothing failed. The capture-hold figures rest on the natural-slack estimate above. The hold-cell
classes of r08 come from the same scripts run on r08's layout and extraction.
