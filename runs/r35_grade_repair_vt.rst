r35: the grade with the repair held to its threshold voltages
=============================================================

Run r35 lays the 1.125 GHz grade out again after one change to the flow. The hold repair in shift
and the repair after routing run in sessions of their own, and until now they applied no cell list.
On the grade, whose settings keep SLVT out of placement and the tree step, the repair after routing
therefore took one full adder of the correlator (``u_correlator/_36804_``) to SLVT in r33. Both
sessions now keep out the threshold voltages that the layout's settings hold back
(``REPAIR_DONT_USE``, filled from the grade's ``FLOW_MORE_DONT_USE``). The grade's setting does not
allow SLVT on that adder, so it goes.

A first version applied the whole cell list of placement to both sessions, weak cells included.
The base then chose other sizes for nine rebuffers in its repair after routing and its DEF no longer
equalled r29's, so only the held-back threshold voltages are passed. The base, whose list is empty,
rebuilt byte for byte to r29's DEF with that version (commit 387f199).

Layout
------

The grade's netlist is r33's, byte for byte. The DEF differs from r33's in the adder's cell
(``FAx1_ASAP7_75t_L`` in place of ``FAx1_ASAP7_75t_SL``) and in the routing of its four nets and
the fill beside it (41 lines of the DEF). The repair after routing reads the same slacks as in r33:

.. code-block:: text

   before   setup  worst     19.6 ps, total negative        0.0 ps
   before   hold   worst      0.3 ps, total negative        0.0 ps
   after    setup  worst     20.8 ps, total negative        0.0 ps
   after    hold   worst      6.0 ps, total negative        0.0 ps
   Added 12 cells named hold*
   Resized 12 cells, removed 0

Sign-off and own checks
-----------------------

``signoff run signoff/ppe_grade1125.toml --record``: SIGNOFF PASS, 29 passed; not applicable:
antenna, rebuilt, levels, faults, record. ``make grade1125-checks`` passed every own check and the
spare report, and the hold-cell and capture-stage tables were made again.

.. code-block:: text

   setup func SS +29.8 func TT +164.2 func FF +209.2 shift SS +521.6 shift TT +646.7 shift FF +712.9
   hold  func SS +14.1 func TT +11.4 func FF +3.3 shift SS +10.2 shift TT +7.5 shift FF +3.7
   figures: bench_latency_cycles=4603 bench_throughput_bursts_per_mcycle=215.1 power_mw=70.011
            cell_area_um2=8756.2 wire_length_um=4.4237e+05 period_ns=0.88888

   Standard cells: 58917 (fill, taps and decap left out)
     SLVT        2    0.0%
     LVT     16442   27.9%
     RVT     42473   72.1%
   func_ss: 788 hold buffers, 8 of them on no timed path, 739 endpoints
     func FF      1570        0      536    567    16153.8    11693.0       1.38

   func   ss  clk_core    2589    278.2    330.4    344.7    66.5  skew <= 80, max <= 350, mean >= 310      ok
   shift  ss  clk_half    2139    302.3    327.2    343.8    41.5  skew <= 80, max 342.2 to 345.2           ok
   shift  ss  clk_qtr     2743    295.4    334.0    340.1    44.7  skew <= 80, max 339.4 to 344.4           ok

.. list-table::
   :header-rows: 1

   * - figure
     - r33
     - r35
   * - SLVT cells
     - 3 (two clock buffers, one full adder)
     - 2 (two clock buffers)
   * - setup at SS, func
     - +30.4 ps
     - +29.8 ps
   * - worst setup end
     - ``u_correlator/lane_counts[658]``
     - ``u_correlator/lane_counts[4]``
   * - zero-slack period
     - 858.5 ps
     - 859.1 ps
   * - hold at FF, func / shift
     - +3.3 / +3.7 ps
     - +3.3 / +3.7 ps
   * - hold cells, capture stage at FF
     - 788, 1.38 times its need
     - 788, 1.38 times its need
   * - power at TT, latency
     - 70.0 mW, 4,603 cycles
     - 70.0 mW, 4,603 cycles

The adder's SLVT was worth 0.6 ps at sign-off. Every other figure of r33's record holds for r35,
and ``runs/signoff.csv`` carries r35's grade rows. Release 1.5 ships the grade as r35 laid it out.
