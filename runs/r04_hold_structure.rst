r04: hold repair by class, and the first structural fixes
==========================================================

Run r03 closed with 3,070 hold buffers: 2,260 after the clock tree, 37 for shift and 773 at global
routing. Placed cells rose from 55,407 to 59,054 between placement and the end. This run breaks the
buffers down, removes the classes that a structural fix removes, and leaves the rest to the repair.

Breakdown of run r03
--------------------

Each hold buffer was followed forward to the pin that it serves and timed on the final layout
(``make hold-buffers``, the same listing on r03's database). The stage is the one whose database
first holds the buffer.

.. list-table:: Hold buffers of run r03 by endpoint class
   :header-rows: 1

   * - endpoint class
     - after the tree
     - at global routing
   * - port (input ports into their first registers)
     - 1,043
     - 252
   * - SRAM input
     - 830
     - 133
   * - scan input
     - 288
     - 362
   * - ``clk_core`` into a divided clock
     - 153
     - 23
   * - other
     - 0
     - 3
   * - no timed path
     - 1
     - 0

By launch and capture clock: ``clk_core`` to ``clk_core`` 2,096, ``clk_qtr`` to ``clk_qtr`` 497,
``clk_qtr`` to ``clk_half`` 221, ``clk_core`` to ``clk_qtr`` 178, ``clk_half`` to ``clk_half`` 49,
``clk_core`` to ``clk_half`` 40, ``clk_half`` to ``clk_qtr`` 6. The port class is ``smp_data``
(1,231) and ``sched_data`` (53). The SRAM inputs are the sample buffer's write data (717), the
preamble store's write data (198) and a few addresses. Of the scan inputs, 465 lie in the
sequencer's store.

Causes and fixes
----------------

* **Late buffers.** On one ``smp_data`` input the tree step's estimate read the same clock
  arrivals as the sign-off (reference 162 ps, capture 191 ps at FF) and left +13 ps with three
  buffers. Global routing's estimate then read the path below its margin and added a fourth, after
  which the sign-off read +35 ps. Its wires read hold about 10 ps worse than extraction. Global
  routing now repairs nothing, and a stage of its own repairs the routed layout on extracted wires
  in both modes (``flow/eco.tcl``).
* **SRAM inputs.** Every macro input needs 55 ps of hold (50 ps with the 10% derate) at every
  corner, and the macros were clocked with the registers beside them. Each SRAM clock buffer is now
  fed from one tree level higher and placed beside the repeater whose input it shares, so that the
  macros are clocked about 45 ps ahead at SS.
* **Scan inputs in the sequencer.** Flops stitched by location alone hopped between the 32 store
  entries, whose gated branches lie up to 40 ps apart. Within each clock the chain now takes the
  flops of one clock gate after the other.
* **Core into divided.** The root padding now reads the latest arrival without derates, the
  figure of the clock check, and pads ``clk_core`` up to its cap and the divided trees only to
  their floor, which narrows the gap that these paths must cover.

Result
------

.. list-table:: Before and after (sign-off, run r03 against run r04)
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - hold buffers (after the tree / later)
     - 2,315 / 773
     - 1,688 / 213
   * - placed cells
     - 59,054
     - 57,943
   * - cell area
     - 8,661.1 um2
     - 8,545.7 um2
   * - setup slack, func SS
     - +25.7 ps
     - +25.8 ps
   * - hold slack, func SS / FF
     - +29.7 / +10.2 ps
     - +24.2 / +12.6 ps
   * - hold slack, shift SS / FF
     - +16.5 / +8.6 ps
     - +34.3 / +12.6 ps
   * - power on the workload (TT)
     - 65.5 mW
     - 65.5 mW

In r04 the port class still held 1,034 buffers and the SRAM inputs 402. The repair after routing
added 213 hold buffers and resized 879 cells, and read before and after:

.. code-block:: text

   before   setup  worst     17.8 ps, total negative        0.0 ps
   before   hold   worst      5.0 ps, total negative        0.0 ps
   after    hold   worst     13.3 ps, total negative        0.0 ps
   shift_before hold   worst      4.5 ps, total negative        0.0 ps
   shift_after hold   worst     13.3 ps, total negative        0.0 ps

What failed
-----------

The clock-tree check, now on the sign-off's extraction, failed on skew:

.. code-block:: text

   func   ss  clk_core    2326    279.3    323.6    343.2    63.9  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    314.9    382.1    401.4    86.5  skew <= 80, max <= 420, mean >= 380      MISS skew
   func   ss  clk_qtr     2743    372.3    396.0    404.4    32.1  skew <= 80, max <= 420, mean >= 380      ok

The preamble store's macros hung one level above a ``clk_half`` leaf whose parent is the tree's
second level, 67 ps ahead of the registers, and the check counts macros in a tree's skew. The
gatesim check failed on the program run because the testbench files changed while the sign-off was
running; a separate ``--only gatesim`` run on unchanged files passed 24 of 24. The sign-off's
record check missed the new throughput figure for the same reason.
