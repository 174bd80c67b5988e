r18: causes of release 1.1's hold padding, and a shift exception that the sign-off refuses
==========================================================================================

Release 1.1 (run r16) placed 2,038 hold cells. At FF its ``smp_`` inputs carried 24.1 ns of hold
delay against a need of 9.6 ns (function) or 11.4 ns (shift), and its writes from the capture
registers into the sample buffer carried 12.4 ns against 0.4 ns. This record traces both
mechanisms on r16's own databases and reports run r18, the first layout with the fixes. The
probes read r16's tree database (``4_cts.odb``) as the tree step timed it (both corners, placement
estimates with the router's extraction rules), and r16's routed database three ways: the same
estimates, the router's extraction, and the sign-off's SPEF with one corner loaded.

Writes into the sample buffer
-----------------------------

The tree step's estimate of the sample-buffer clock pins and of the write paths agrees with the
sign-off's extraction to within a few picoseconds. Over the 514 capture registers' worst write
paths (extraction less the tree step's estimate):

.. code-block:: text

   FF SRAM clock pin arrival:   median -1.8, 10% -2.0, 90% -1.8, range  -9.5 to +4.3 ps
   FF launch clock arrival:     median -0.9, 10% -2.5, 90% +1.0, range  -7.9 to +4.0 ps
   FF write natural slack:      median -0.5, 10% -4.5, 90% +2.4, range -19.0 to +8.0 ps
   SS SRAM clock pin arrival:   median -3.4, 10% -3.7, 90% -3.2, range -13.4 to +6.6 ps
   SS write natural slack:      median -0.9, 10% -9.3, 90% +5.4, range -28.2 to +15.7 ps

So neither the macro clock pins' arrival nor the path delay explains 262 cells. The repair does.
With every hold cell taken out of r16's tree database, no write pin is under the 5 ps margin at
FF, and the stock repair still puts a cell on 257 of them:

.. code-block:: text

   before fast: write data pins 1024, under 0: 0, under 5: 0, worst 6.209869
   [INFO RSZ-0046] Found 523 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 892 hold buffers.
   after fast: write data pins 1024, under 0: 0, under 5: 0, worst 15.527389
   hold cells driving an SRAM pin directly: 257 of 892

The repair pads ends that meet the margin narrowly as well as those that miss it, and the write
pins of the ``u_sbuf_b`` macros, whose clocks come about 10 ps after the ``u_sbuf_a`` macros', sit
at 6 to 15 ps. Each took a whole HB1 cell, about 40 ps beside a macro pin. With only the ends that
miss padded, the same repair puts 586 cells in all and none on a write.

Cells after routing
-------------------

r16's repair after routing read one end under its 2 ps margin in each mode and still added 922
cells, again by padding the ends that met the margin narrowly:

.. code-block:: text

   before   hold   worst      1.5 ps, total negative        0.0 ps
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 366 hold buffers.
   shift_before hold   worst      0.8 ps, total negative        0.0 ps
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 556 hold buffers.

The inputs that the tree step had left at its margin lose hold on the way to routing. On the
``smp_`` inputs at FF, the router's extraction reads the natural slack (hold cells taken out) 1.6
ps under the tree step's estimate at the median and 5.5 ps under it at one input in ten. The
sign-off's extraction reads it lower again than the router's, by 1.1 ps (function) and 2.9 ps
(shift) at the median, up to 5.5 and 7.0 ps. Over every end within 40 ps of hold:

.. code-block:: text

   func fast: sign-off less the router's extraction
      all                n  8800 min   -5.6 p1   -3.3 p5   -2.3 p10   -1.7 med   -0.6
      capture to SRAM    n   811 min   -5.6 p1   -4.1 p5   -3.4 p10   -3.1 med   -2.0
      west port          n   503 min   -5.2 p1   -4.4 p5   -3.1 p10   -2.4 med   -1.1
   shift fast: sign-off less the router's extraction
      all                n  9086 min   -7.0 p1   -4.5 p5   -3.3 p10   -2.6 med   -0.7
      west port          n   507 min   -7.0 p1   -6.2 p5   -5.0 p10   -4.3 med   -2.9
   func fast: the router's extraction less the tree step's estimate
      all                n  8720 min  -41.7 p1   -5.1 p5   -2.3 p10   -1.3 med    0.2
   shift fast: the router's extraction less the tree step's estimate
      all                n  9003 min  -41.4 p1   -4.9 p5   -2.4 p10   -1.4 med    0.2

Loading only the fast corner changes neither reading by more than 0.4 ps, and the sign-off's
SPEF read with both corners loaded gives the sign-off's figures, so the difference lies in the
extraction, not in the corners. These figures set the margins of the specification's section
"Hold margins".

Which mode governs
------------------

The scan flops' Liberty has an unconditional hold arc on D beside the two conditioned on scan
enable low, so the sign-off times the ``smp_`` inputs into the capture registers' D pins in shift.
In shift the port budgets count from the mean over all 7,201 registers, 178.5 ps at FF in r16,
against which the capture registers' clocks lie 6.9 ps late at the median; in function the mean
over 2,322 ``clk_core`` registers lies 2.8 ps under them. So shift needs about 4 ps more on each
input and governs the inputs (11.4 against 9.6 ns). The writes are the same paths in both modes and
need the same. Scan enable deselects D while shifting, so the shift need is not real: the scan
shift check now drives the sample bus with new values on both clock edges while shifting and
asserts that every capture register takes its scan input.

Run r18
-------

Run r18 (from r12's placement, the tree stage and all after it again) took three changes: every
hold repair pads only the ends that miss its margin, the margins of 8.5 ps at the tree step and
6 ps after routing, and a shift-mode ``set_false_path -hold`` from the ``smp_`` inputs to the
capture registers' D pins, with the reason above. Its flow placed 646 hold cells at the tree step
in function, 19 in shift and 42 after routing:

.. code-block:: text

   Repair after routing on base/5_3_fillcell.odb, functional mode, both corners
   before   hold   worst      0.6 ps, total negative        0.0 ps
   after    hold   worst      6.4 ps, total negative        0.0 ps
   shift_before hold   worst      1.2 ps, total negative        0.0 ps
   shift_after hold   worst      6.4 ps, total negative        0.0 ps
   Added 42 cells named hold*

The sign-off failed on the exception:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
           fail port_hold: 514 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): smp_data[0], smp_data[100], smp_data[101], smp_data[102], smp_data[103] and 509 more
   SIGNOFF FAIL ppe (not signed off): 26 passed; failed: constrained, exceptions, record

The sign-off keeps a hold check on every clocked port, so the exception was taken out again and
the shift need stands. Setup (+31.9 ps) and hold (+5.7 ps at the worst scene) passed. r18 is not a
release candidate; run r19 repeats it without the exception.
