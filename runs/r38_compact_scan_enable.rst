r38: the compact derivative with the scan-enable tree repaired
===============================================================

Run r38 adds the repair of the scan-enable tree's limits after routing to r37's layout, with the
description's target at 0.9412 ns. The placement, the trees and the global route are r37's. The
pass ran last in the repair after routing, after the hold repairs of both modes:

.. code-block:: text

   Shift mode with scan_en free, slew and capacitance limits alone
   u_capture/bus_data[487]$_DFF_P_/SE    320.00  357.19  -37.19 (VIOLATED)
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RCX-0911] Round 1 kept: setup slack 617.283, total 0.000, hold slack 1.590, pins at or over limits 0.

The flow's extraction read the worst scan enable at 357 ps, 14 ps above the sign-off's 343 ps, so
the repair's own view is the stricter one. The sign-off (``--record``) passed the electrical check,
and failed the slack check on hold at FF:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
   fail hold/func/FF: -0.00683 ns (at least 0), u_apb/u_config/pre_data_high[14]$_SDFFE_PP0P_/QN to u_preamble_store/u_pre_1/u_macro/wd_in[46]; 4 of 16389 endpoints miss
   fail hold/shift/FF: -0.00398 ns (at least 0), u_apb/u_config/pre_data_high[14]$_SDFFE_PP0P_/QN to u_preamble_store/u_pre_1/u_macro/wd_in[46]; 2 of 16405 endpoints miss

In r37 hold at FF was +4.9 ps in function and +5.2 ps in shift. The failing ends are the preamble
macro's write data, whose hold cells the functional repair had placed. The limits pass rerouted its
nets and their neighbours after that repair, and no hold repair came after it, so the pass goes
first in the next trial, ahead of both hold repairs, which then see its wires. The sign-off was
stopped after the slack check, since the layout was to be made again. Its other checks had passed
so far (lock, placement, size, structure, grid, design, crossings, equivalence, LVS, parasitics,
electrical, corners, coverage, macros, bench, routing).
