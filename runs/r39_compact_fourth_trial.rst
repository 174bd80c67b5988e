r39: the compact derivative, sign-off passed, spare report missed
=================================================================

Run r39 is r38's layout with the scan-enable tree's limits repaired first in the repair after
routing, ahead of both hold repairs. Placement, trees and global route are r37's. It passed the
whole sign-off and every own check but the spare report.

.. code-block:: text

   Repair after routing on base/5_3_shift_windows.odb, functional mode, both corners
   before   hold   worst     -3.0 ps, total negative        0.0 ps
   Scan-enable tree with scan_en free: slew and capacitance limits alone
   limits   setup  worst     26.4 ps, total negative        0.0 ps
   after    setup  worst     26.4 ps, total negative        0.0 ps
   after    hold   worst      6.1 ps, total negative        0.0 ps
   shift_after hold   worst      7.3 ps, total negative        0.0 ps

``signoff run signoff/ppe_compact.toml --record``: SIGNOFF PASS, 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record.

.. code-block:: text

   setup func SS +35.6 func TT +199.9 func FF +248.6 shift SS +619.5
   hold  func SS +19.8 func FF +2.4 shift SS +10.3 shift FF +4.2
   drop/VDD 0.79386 % (at most 2.5), 5.56 mV at u_preamble_store/u_pre_1/u_macro (127.7, 99.36)
   drop/VSS 1.7853 % (at most 2.5), 12.5 mV at u_seed_table/u_seed/u_macro (127.7, 159.456)
   goals 4604 (at most 4648), 215.1 (at least 215), 23888 (at most 23888)
   equiv 7551 of 7551 registers' next states proved equal to the synthesised netlist

The own checks passed: clock trees with the shift windows (``clk_half`` 343.1 ps, ``clk_qtr``
341.4 ps, ``clk_core`` at most 339.3 ps with a mean of 327.7 ps), crossings, Vt share (no SLVT,
21.8% LVT), divider alignment on the RTL and the netlist, four-state reset, resets from random
starts, a record through a core reset and scan shift. The setup relations at sign-off put the
zero-slack period at 905.6 ps, from clk_core to clk_core (``u_correlator/sync_copy[23]`` to
``u_correlator/lane_counts[39]``).

The spare report failed on one register of 7,551:

.. code-block:: text

   Clusters: 64 (spare_000 to spare_063), 19 to 20 cells each
     cells 1248 of 57945: 2.15% (plan about 2.6%, bounds 2.0 to 3.0%)
     largest 14.15 um: u_output/slot_data[313]$_DFFE_PP_ at 134.87 142.69, nearest cluster spare_048 at 121.46 138.15
     u_capture/bus_data[21]$_DFF_P_ at 3.21 36.59: NAND4 7/8, NOR4 7/8, AND2 4/2, INV 8/2
   FAIL: 1 registers lack spares for 2 patches within 30.0 um, the worst u_capture/bus_data[21]$_DFF_P_

The spare step had counted four clusters within 29 um of every register at global placement.
Detailed placement at 61% density spread one cluster's cells so that one NAND4 and one NOR4 of it
lay beyond 30 um of this capture register, in the south-west corner below the sample buffer. The
step's 1 um margin was set on the base, at 46% density. The next trial aims 2 um inside the
reach on the derivative (``SPARE_REACH = 28.0`` in its settings), which changes the spare
placement and so the whole layout.
