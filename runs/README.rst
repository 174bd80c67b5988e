Runs
====

Each row is a run that decided something. The record beside it gives the cause, the fix that
followed and the report lines. Timing is at SS (0.63 V, 100 C) with 5% OCV and the uncertainties of
the specification; "placed" figures use estimated wires and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - width
     - stage reached
     - WNS clk_core / clk_half / clk_qtr / pclk (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - utilization
   * - :doc:`r01_width_trial`
     - a84ad0f
     - 2
     - detailed placement
     - +21.9 / +167.5 / +264.8 / +5124
     - 0
     - not run
     - not run
     - not run
     - 69,477 placed
     - 57.3% placed
   * - :doc:`r02_place_w1`
     - c4421c6
     - 1
     - detailed placement
     - +22.6 / +168.5 / +253.5 / +5245
     - 0
     - not run
     - not run
     - not run
     - 55,465 placed
     - 54.6% floorplan, 58.3% placed

   * - :doc:`r03_first_full_pass`
     - 533bf7a
     - 1
     - GDS, whole sign-off
     - +25.7 / +172 / +209 / +5254 (SS, extracted)
     - 0
     - +29.7 SS, +10.2 FF; shift +16.5 SS, +8.6 FF
     - none (205 edges over adjusted capacity, all with free tracks)
     - 0
     - 59,054 routed
     - 59.6% routed

"cells" counts placed standard cells without taps, fill and decap.
