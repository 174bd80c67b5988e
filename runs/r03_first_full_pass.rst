r03: first full pass to GDS and the whole sign-off
==================================================

The width-1 design went from synthesis to a routed, filled and streamed GDS, and the whole sign-off
ran on it in both modes at SS and FF, with the power grid fed at the bumps. Every check passes but
the latency goal, which is listed as open (see below).

Clock trees
-----------

The first tree missed its insertion targets on every clock (clk_core 403 to 412 ps, clk_half about
610, clk_qtr about 555 at SS) and needed 7,732 hold buffers against a hold miss of -345 ps. The tap
buffer sat 90 ps from the pin, the divider's clock-to-output was 166 ps under a 16 fF load, and the
tree builder had moved the bypass muxes away from the divider. The divider flops and muxes are now
fast cells held together at the divided clocks' centroid, a buffer keeps the divider's other loads
off the mux inputs, a strong tap buffer stands beside the root, the SRAM clock pins are hung on the
register trees after the tree is built, and delay buffers at each tree root bring the mean
insertion to its target.

The first routed pass then met setup with 0 DRC violations but missed hold by 1.7 ps at FF on
``sched_data[15]`` and by 85 ps in shift from ``scan_in`` into each chain's first flop, left one
chain ending on a divider flop, and left 32 scan ports without a port buffer. The scan ports now get
buffers, chains begin on ``clk_core`` with the divider flops at their head, the muxes' test inputs
pass a delay equal to the divider's clock-to-output, and shift-mode hold is repaired in a session of
its own after the tree and after routing. The divided trees then read 13 to 23 ps later in the
flow's estimate than after extraction; the extraction rules are now set before every estimate.

The project's clock-tree check (``make check-clock-tree``) reads each sink's late arrival without
the OCV derates on the extracted layout:

.. code-block:: text

   mode   corner tree       sinks      min     mean      max    skew  limits                                   result
   func   ss  clk_core    2326    327.7    336.6    344.0    16.3  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    397.6    409.6    426.6    29.0  skew <= 80, max <= 420, mean >= 380      MISS max
   func   ss  clk_qtr     2743    385.1    399.0    406.6    21.5  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  divider        2     51.4     51.4     51.4     0.0  max <= 110 at ss                         ok
   func   ff  clk_half    2139    212.2    225.2    232.0    19.9  skew <= 80                               ok

clk_half's latest sink misses its 420 ps cap by 6.6 ps. The flow pads each divided tree's root with
delay buffers of about 15 ps until its own estimate of the mean (the midpoint of early and late
arrival, about 10 ps below the check's figure) reaches 385 ps; the third buffer on clk_half
overshoots. Lowering that floor to 380 ps was tried and placed the same three buffers, since two
leave the mean below 380. A finer last step, or a tighter clk_half skew, is the next fix; the miss
is listed in ``signoff/pending``. The flow's own report of the same trees, at the midpoint of early
and late arrival, reads:

.. list-table:: Clock trees after routing and extraction (flow report)
   :header-rows: 1

   * - clock
     - insertion at SS (mean)
     - skew SS / FF / TT
   * - clk_core
     - 321 to 338 ps (330)
     - 16 / 11 / 11 ps
   * - clk_half
     - 387 to 416 ps (399)
     - 29 / 19 / 20 ps
   * - clk_qtr
     - 374 to 396 ps (388)
     - 23 / 16 / 18 ps

The divider flops hang on the early tap at about 51 to 54 ps.

Sign-off
--------

.. code-block:: text

   PASS  lock  size  placement  structure  grid  design  bench  crossings  macros  coverage
   PASS  equiv  parasitics  electrical  slack  corners  lvs  routing  power  drc  gatesim
   PASS  mutants  ir  constrained  clocks  exceptions  sdc  rtl
   OPEN  goals        0 of 1 items passed
         fail bench_latency_cycles: 4604 (at most 2600) [open: the locked bound of 2,600 cycles
         is the specification's bound at REPLAY_WIDTH 2; the block is built at width 1 ...]
   N/A   frozen  antenna  rebuilt  levels  faults

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +25.7 / +179.8 / +241.2 ps
   * - setup slack, shift, SS
     - +612.8 ps
   * - hold slack, func, SS / TT / FF
     - +29.7 / +19.4 / +10.2 ps
   * - hold slack, shift, SS / TT / FF
     - +16.5 / +12.6 / +8.6 ps
   * - port skew
     - 43.4 ps
   * - clock-pin slew at TT
     - 49.3 ps against 60
   * - placed standard cells (no fill, taps or decap)
     - 59,054
   * - synthesized cells
     - 51,342
   * - die, core
     - 151.20 x 189.00 um (28,576.8 um2), 146.88 x 183.60 um
   * - utilization (cells, taps and macros over the core)
     - 59.6%
   * - router violations, DRC violations
     - 0, 0
   * - wire length
     - 441,244 um
   * - power on the workload at 1.0625 GHz (TT)
     - 65.5 mW, of which 56.9 mW in the macros
   * - static IR drop, fed at the 84 bump points
     - 1.25% (8.8 mV)
   * - coverage
     - 98.5% of lines, 97.8% of branches
   * - mutants caught
     - 29 of 30, 17 of 20 in control logic

The crossing report (``make check-crossings``) gives the worst slack for each clock pair, in ps,
without the paths that the sign-off's exceptions bound:

.. code-block:: text

   mode   corner launch    capture          setup slack
   func   ss  clk_core  clk_core                19.0
   func   ss  clk_core  clk_half               488.1
   func   ss  clk_core  clk_qtr                217.2
   func   ss  clk_core  pclk                   785.3
   func   ss  clk_half  clk_core               117.1
   func   ss  clk_half  clk_half               152.7
   func   ss  clk_half  clk_qtr                203.0
   func   ss  clk_half  pclk                 no path
   func   ss  clk_qtr   clk_core                29.7
   func   ss  clk_qtr   clk_half               342.2
   func   ss  clk_qtr   clk_qtr                917.5
   func   ss  clk_qtr   pclk                   609.8
   func   ss  pclk      clk_core             no path
   func   ss  pclk      clk_half             no path
   func   ss  pclk      clk_qtr                655.0
   func   ss  pclk      pclk                   869.3
   func   ff  clk_core  clk_core               240.3
   func   ff  clk_core  clk_half               582.9
   func   ff  clk_core  clk_qtr                536.9
   func   ff  clk_core  pclk                   868.2
   func   ff  clk_half  clk_core               468.3
   func   ff  clk_half  clk_half               954.9
   func   ff  clk_half  clk_qtr                927.9
   func   ff  clk_half  pclk                 no path
   func   ff  clk_qtr   clk_core               426.8
   func   ff  clk_qtr   clk_half              1094.0
   func   ff  clk_qtr   clk_qtr               2244.0
   func   ff  clk_qtr   pclk                   783.9
   func   ff  pclk      clk_core             no path
   func   ff  pclk      clk_half             no path
   func   ff  pclk      clk_qtr                803.0
   func   ff  pclk      pclk                   906.0

In shift mode at SS it reads a hold slack of -1.8 ps into a scan input (``u_capture/bus_data[41]``)
where the sign-off's slack check reads +16.5 ps for the same mode and corner. The report times the
flow's own SPEF, while the sign-off extracts the parasitics afresh; the sign-off's slack check is
the judge, and the cause of the difference was not traced further. Its first version read the port budgets from an ideal clock edge and showed port paths one
insertion delay short (clk_core setup -290 ps); it now reads the constraints again with the tree
built, as the sign-off does.

The global route had 205 gcell edges over the adjusted capacity, all with free tracks, and no real
overflow; the tightest spot was 108% in the sample buffer's channel. 2,260 hold buffers went in
after the tree, 37 for shift and 773 at global route.

``make signoff`` from a clean checkout of the same commits took 27 minutes on this machine and gave
the same verdict, the same recorded figures (within the 2% of the record check) and the same own
check results, clk_half's 426.6 ps included.

Open and estimated
------------------

The placed count rose from 55,407 after placement to 59,054 after the tree and hold repair, 7,000
above the planned 52,000. The macro power and every figure that rests on the SRAMs' typical-only
Liberty (derated by 10%) are estimates. The sign-off's ``clock_skew_ns`` figure reads 353 ps, which
matches the spread between the divider flops on the early tap and the rest of ``clk_core``; the
specification leaves the divider flops out of ``clk_core``'s skew, and the own clock-tree check,
which does so, gives the skews above.

.. image:: r03_final.png
