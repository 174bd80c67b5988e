Release 1.0
===========

Release 1.0 hands ``ppe`` to chip integration as one flat block in ASAP7 at 1.0625 GHz. Its
figures come from run r08, and a clean checkout rebuilt and signed it off again in the release run
(the run records *r08: SIGNOFF PASS, and every own check passing* and *r09: release 1.0 from a
clean checkout*). The integration notes (:doc:`integration`) tell you how to place, connect, time,
test and power it.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the signed-off database.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - corners
     - modes
   * - GDS (``ppe.gds``)
     - none
     - none
   * - abstract LEF (``ppe.lef``)
     - none
     - none
   * - Liberty (``ppe_ss.lib``, ``ppe_ff.lib``), timed to ``clk_core`` and ``pclk``
     - SS (0.63 V, 100 C) and FF, each written alone
     - function
   * - netlist (``ppe.v``)
     - none
     - both
   * - SPEF (``ppe_ss.spef``, ``ppe_ff.spef``), the sign-off's extraction
     - SS and FF (one set of RC rules)
     - none
   * - constraints (``ppe_func_ss.sdc``, ``ppe_func_ff.sdc``, ``ppe_shift_ss.sdc``,
       ``ppe_shift_ff.sdc``), port budgets resolved to numbers
     - SS and FF
     - function and scan shift

What was run
------------

* The whole sign-off on run r08 (SIGNOFF PASS, 28 checks) and again from a clean checkout in the
  release run, with ``--release`` (run r09).
* Every own check on both: clock trees and the crossing report on the sign-off's extraction, Vt
  share, divider alignment in three simulations, four-state reset on the RTL and the netlist, resets
  from random starts, a record through a core reset, and a scan shift through all 16 chains in two
  simulators.
* The hand-off check on the views (``make handoff``), and its rejection of faulty views
  (``make handoff-faulty``).

What was not run
----------------

* No timing at the top: the Liberty views have not been read into a chip's timing, and the
  constraints assume the clock arrivals that they state.
* The testbench has not run on the final netlist outside the sign-off command's gate-level check,
  and the four-state simulation covers reset only, not a workload.
* The SRAM macros have a typical-only timing and power model, derated by 10%, so every path into or
  out of them, the power and the IR drop are estimates. No silicon exists.
* No ATPG: the scan chains are proved to shift, but no fault coverage is claimed.
