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
     - WNS clk_core / clk_half / clk_qtr / pclk at SS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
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
     - not recorded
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
     - 7,425.4 synthesized
   * - :doc:`r03_first_full_pass`
     - 533bf7a
     - 1
     - GDS, whole sign-off (OPEN)
     - +25.7 / +172 / +209 / +5254
     - 0
     - +29.7 SS, +10.2 FF; shift +16.5 SS, +8.6 FF
     - 205 over adjusted capacity, none short
     - 0
     - 59,054 routed
     - 8,661.1
   * - :doc:`r04_hold_structure`
     - first versions of d5722f4 to 6bd70f2
     - 1
     - GDS, whole sign-off (FAIL: gatesim, record)
     - +25.8 (worst group)
     - 0
     - +24.2 SS, +12.6 FF; shift +34.3 SS, +12.6 FF
     - not recorded
     - 0
     - 57,943 routed
     - 8,545.7
   * - :doc:`r05_delay_cells`
     - as r04, with the cell list of 14ac703
     - 1
     - GDS, flow reports only
     - +14.2 (flow, extracted)
     - 0
     - +2.5 before and +11.9 after the repair (flow)
     - not recorded
     - not run
     - not measured
     - not measured
   * - :doc:`r06_clock_window`
     - 14ac703
     - 1
     - GDS, whole sign-off (FAIL: record)
     - +21.1 (worst group)
     - 0
     - +15.5 SS, +8.7 FF; shift +36.5 SS, +10.7 FF
     - not recorded
     - 0
     - 56,994 routed
     - 8,478.7
   * - :doc:`r07_late_branch`
     - 7876d07, with the leaf lifting of f9e85c6 alone
     - 1
     - GDS, flow reports only
     - +19.3 (flow, extracted)
     - 0
     - +9.9 after the repair (flow)
     - not recorded
     - not run
     - not measured
     - not measured
   * - :doc:`r08_signoff_pass`
     - f9e85c6
     - 1
     - GDS, whole sign-off (PASS)
     - +28.9 / +125.9 / +185.6 / +582.0
     - 0
     - +29.0 SS, +10.0 FF; shift +29.0 SS, +8.6 FF
     - not recorded
     - 0
     - 57,837 routed
     - 8,508.5
   * - :doc:`r09_release`
     - 3cc008d, clean checkout
     - 1
     - GDS, whole sign-off and release run (PASS)
     - +28.9 / +125.9 / +185.6 / +582.0
     - 0
     - +29.0 SS, +10.0 FF; shift +29.0 SS, +8.6 FF
     - not recorded
     - 0
     - 57,837 routed
     - 8,508.5
   * - :doc:`r10_shift_domain`
     - f9e85c6 layout, check as committed with this record
     - 1
     - own clock-tree check on r08's layout (FAIL: shift domain)
     - as r08
     - 0
     - as r08
     - not recorded
     - 0
     - 57,837 routed
     - 8,508.5
   * - :doc:`r11_bypass_tap`
     - 8618880
     - 1
     - GDS, whole sign-off (PASS; setup under the release's 25 ps)
     - +22.1 (worst group)
     - 0
     - +36.9 SS, +9.9 FF; shift +18.7 SS, +7.4 FF
     - not recorded
     - 0
     - 57,665 routed
     - 8,498.3
   * - :doc:`r12_release_candidate`
     - da95440
     - 1
     - GDS, whole sign-off (PASS)
     - +28.4 / +82.8 / +194.9 / +593.5
     - 0
     - +37.0 SS, +9.9 FF; shift +18.6 SS, +7.4 FF
     - not recorded
     - 0
     - 57,665 routed
     - 8,498.2
   * - :doc:`r13_release`
     - 6dd80fc, clean checkout
     - 1
     - GDS, whole sign-off, record and release runs (PASS)
     - +28.4 / +82.8 / +194.9 / +593.5
     - 0
     - +37.0 SS, +9.9 FF; shift +18.6 SS, +7.4 FF
     - not recorded
     - 0
     - 57,665 routed
     - 8,498.2
   * - :doc:`r14_tree_trials`
     - 44dbb46 and trial variants in the record
     - 1
     - clock-tree stage only, five trials (not signed off)
     - tree-step estimates only
     - 0
     - tree-step estimates only
     - not run
     - not run
     - 1,492 to 1,795 hold cells at the tree step
     - not recorded
   * - :doc:`r15_bypass_taps`
     - ec00861
     - 1
     - GDS, whole sign-off (PASS; shift windows missed by 1.0 and 3.4 ps)
     - +25.5 (worst group)
     - 0
     - +37.6 SS, +9.8 FF; shift +32.2 SS, +9.8 FF
     - not recorded
     - 0
     - 58,081 routed
     - 8,526.4
   * - :doc:`r16_release_candidate`
     - 072f90b
     - 1
     - GDS, whole sign-off (PASS)
     - +30.5 / +105.7 / +200.9 / +592.6
     - 0
     - +36.2 SS, +9.4 FF; shift +36.2 SS, +9.4 FF
     - not recorded
     - 0
     - 58,361 routed
     - 8,555.7
   * - :doc:`r17_release`
     - 072f90b, clean checkout (clock-tree check of 5b8d5b0)
     - 1
     - GDS, whole sign-off, record and release runs (PASS)
     - +30.5 / +105.7 / +200.9 / +592.6
     - 0
     - +36.2 SS, +9.4 FF; shift +36.2 SS, +9.4 FF
     - not recorded
     - 0
     - 58,361 routed
     - 8,555.7
   * - :doc:`r18_hold_causes`
     - first versions of 4f268a4 and 3648b9e, with a shift hold exception
     - 1
     - GDS, whole sign-off (FAIL: constrained, exceptions, record)
     - +31.9 (worst group)
     - 0
     - +20.0 SS, +5.7 FF; shift +21.6 SS, +5.7 FF (sample-bus inputs untimed in shift)
     - not recorded
     - 0
     - 57,040 routed
     - 8,478.9
   * - :doc:`r19_missed_ends`
     - first versions of 4f268a4 and 3648b9e
     - 1
     - GDS, whole sign-off (PASS)
     - +29.9 (worst group)
     - 0
     - +20.4 SS, +4.8 FF; shift +17.0 SS, +4.3 FF
     - not recorded
     - 0
     - 57,058 routed
     - 8,480.0
   * - :doc:`r20_fitted_delay` (r20, r21)
     - first versions of 4f268a4 and 3648b9e
     - 1
     - GDS, the flow's repair after routing (not signed off)
     - flow: +23.7 (r20), +22.7 (r21)
     - 0
     - flow: +6.1 (both modes)
     - not recorded
     - not run
     - 868 and 720 hold cells
     - not recorded
   * - :doc:`r22_release_candidate`
     - bbb8cdc
     - 1
     - GDS, whole sign-off (PASS)
     - +32.5 / +104.3 / +203.4 / +594.9
     - 0
     - +24.5 SS, +5.6 FF; shift +26.7 SS, +3.1 FF
     - not recorded
     - 0
     - 57,071 routed
     - 8,479.7
   * - :doc:`r23_release`
     - bbb8cdc, clean checkout
     - 1
     - GDS, whole sign-off, record and release runs (PASS)
     - +32.5 / +104.3 / +203.4 / +594.9
     - 0
     - +24.5 SS, +5.6 FF; shift +26.7 SS, +3.1 FF
     - not recorded
     - 0
     - 57,071 routed
     - 8,479.7
   * - :doc:`r24_first_spares`
     - 3a90f0a
     - 1
     - GDS, whole sign-off (record failed)
     - +38.4 (worst of all groups)
     - 0
     - +21.0 SS, +5.4 FF; shift +21.0 SS, +6.1 FF
     - not recorded
     - 0
     - 60,122 routed (1,463 spares)
     - 8,729.2
   * - :doc:`r25_spare_lvt`
     - working tree after 2963e70
     - 1
     - GDS, whole sign-off (PASS); shift windows and spare report missed
     - +27.1 (worst of all groups)
     - 0
     - +5.6 least
     - not recorded
     - 0
     - 58,168 routed (1,463 spares)
     - 8,604.7
   * - :doc:`r26_leads`
     - working tree after 2963e70
     - 1
     - GDS; clock trees on the sign-off's extraction
     - not run
     - not run
     - not run
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - :doc:`r27_spare_margins`
     - working tree after 2963e70
     - 1
     - GDS; clk_half shift window missed
     - not run
     - not run
     - not run
     - not recorded
     - 0
     - 58,579 routed (1,521 spares)
     - 8,625.6
   * - :doc:`r28_shift_windows`
     - working tree after 2963e70
     - 1
     - GDS; clk_half functional mean missed
     - not run
     - not run
     - not run
     - not recorded
     - 0
     - 58,579 routed (1,521 spares)
     - not recorded
   * - :doc:`r29_base`
     - 090cdfa
     - 1
     - GDS, whole sign-off (PASS), base of release 1.3
     - +29.3 / +72.4 / +179.8 / +593.5
     - 0
     - +17.6 SS, +4.2 FF; shift +13.9 SS, +3.5 FF
     - 83 over adjusted capacity (record of r36)
     - 0
     - 58,579 routed (1,521 spares)
     - 8,625.6
   * - :doc:`r30_eco1`
     - f0178ff
     - 1
     - ECO 1 on r29, metal only; whole sign-off of ppe-eco1 (PASS but record)
     - +29.3 (worst of all groups)
     - 0
     - +17.8 SS, +4.1 FF; shift +16.1 SS, +3.4 FF
     - not recorded
     - 0
     - 58,579 routed (36 spares used)
     - 8,625.6
   * - :doc:`r31_release`
     - 4582211, clean checkout
     - 1
     - base and ECO 1 to GDS, whole sign-offs, record and release runs (PASS)
     - +29.3 / +72.4 / +179.8 / +593.5
     - 0
     - base +17.6 SS, +4.2 FF; shift +13.9 SS, +3.5 FF
     - base 83 over adjusted capacity (DEF equal to r29)
     - 0
     - 58,579 routed (1,521 spares)
     - 8,625.6
   * - :doc:`r32_grade_synthesis`
     - working tree after 1d57bf8
     - 1
     - 1.125 GHz grade, ECO 1's copy at 888.88 ps with the base's flow; GDS, sign-off's timing
       checks only (PASS); clk_half shift window missed
     - +28.5 / +67.6 / +114.1 / +560.2
     - 0
     - +16.4 SS, +4.7 FF; shift +14.5 SS, +6.9 FF
     - not recorded
     - not run
     - 59,323 routed
     - not recorded
   * - :doc:`r33_grade`
     - 5471584, with the patches of 5d804d6 (equal netlist)
     - 1
     - 1.125 GHz grade to GDS, whole sign-off (PASS with --record), own checks and spare report
     - +30.4 / +147.0 / +172.1 / +521.6
     - 0
     - +14.1 SS, +3.3 FF; shift +10.2 SS, +3.7 FF
     - not recorded
     - 0
     - 58,917 routed (1,502 spares)
     - 8,756.2
   * - :doc:`r34_release`
     - dc0289a, clean checkout
     - 1
     - base, ECO 1 and the grade to GDS, whole sign-offs and release runs (PASS); DEFs equal to
       r29, r30 and r33
     - grade: +30.4 / +147.0 / +172.1 / +521.6
     - 0
     - grade +14.1 SS, +3.3 FF; shift +10.2 SS, +3.7 FF
     - grade: not recorded
     - 0
     - 58,917 routed (1,502 spares)
     - 8,756.2
   * - :doc:`r35_grade_repair_vt`
     - 387f199
     - 1
     - 1.125 GHz grade again with the repairs held to its threshold voltages; whole sign-off (PASS
       with --record), own checks and spare report; the full adder stays LVT
     - +29.8 / +147.0 / +172.1 / +521.6
     - 0
     - +14.1 SS, +3.3 FF; shift +10.2 SS, +3.7 FF
     - not recorded
     - 0
     - 58,917 routed (1,502 spares)
     - 8,756.2
   * - :doc:`r36_compact_first_trial`
     - 0ed52b3
     - 1
     - compact derivative, first trial: routed; stopped at the shift window stage (both windows
       missed with the base's leads, bypass tap dont_touch)
     - not signed off; after the tree +13.4 (flow's estimate)
     - not run
     - not run
     - 106 edges over adjusted capacity, none short of tracks
     - 0 (router)
     - not recorded
     - not recorded
   * - :doc:`r37_compact_second_trial`
     - de173f9
     - 1
     - compact derivative with its own leads: GDS, whole sign-off FAIL (scan-enable slew, the
       description's target, no record row)
     - +35.6 (sign-off's worst)
     - 0
     - +19.9 SS, +4.9 FF; shift +9.1 SS, +5.2 FF
     - 127 over adjusted capacity, none short
     - 0
     - 59,263 routed
     - 8,790.0
   * - :doc:`r38_compact_scan_enable`
     - 311b1de
     - 1
     - compact derivative with the scan-enable limits repaired last: sign-off stopped after its
       slack check failed hold at FF (-6.8 func, -4.0 shift)
     - not read
     - not read
     - -6.8 FF; shift -4.0 FF
     - 127 over adjusted capacity, none short
     - 0
     - not recorded
     - not recorded
   * - :doc:`r39_compact_fourth_trial`
     - 8523553
     - 1
     - compact derivative, scan-enable repair first: whole sign-off PASS (--record), own checks
       pass, spare report FAIL (one register short of 8 NAND4 and 8 NOR4)
     - +35.6 / +106.4 / +215.5 / +619.5
     - 0
     - +19.8 SS, +2.4 FF; shift +10.3 SS, +4.2 FF
     - 127 over adjusted capacity, none short
     - 0
     - 59,275 routed (1,248 spares)
     - 8,790.8
   * - :doc:`r40_compact`
     - 077a224
     - 1
     - compact derivative as released: whole sign-off PASS (--record), own checks and spare report
       pass; 910 hold cells and capture stage 1.75 at FF, both over target
     - +41.7 / +178.3 / +251.1 / +602.0
     - 0
     - +20.7 SS, +4.8 FF; shift +15.3 SS, +3.8 FF
     - 100 over adjusted capacity, none short
     - 0
     - 59,394 routed (1,346 spares)
     - 8,783.6
   * - :doc:`r41_release`
     - f1e4c6e, clean checkout (hand-off at a75b7ac)
     - 1
     - base, ECO 1, grade and derivative to GDS; release sign-offs PASS for the first three in make
       signoff; the derivative's, its checks and hand-off passed in the same build afterwards; DEFs
       equal to r29, r30, r35 and r40
     - compact: +41.7 / +178.3 / +251.1 / +602.0
     - 0
     - compact +20.7 SS, +4.8 FF; shift +15.3 SS, +3.8 FF
     - compact: 100 over adjusted capacity, none short
     - 0
     - 59,394 routed (1,346 spares)
     - 8,783.6
   * - :doc:`r42_r43_compact_hold_trials`
     - 077a224 with make's command line
     - 1
     - compact derivative without HB1xp67 in the repairs, to the repair after routing: 634 and 654
       hold cells, shift windows missed
     - not signed off
     - not run
     - not run
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
   * - :doc:`r44_release_rerun`
     - 1ec1728, clean checkout
     - 1
     - base, ECO 1, grade and derivative to GDS in one make signoff with the release bars (PASS x4),
       every own check and the four hand-offs; DEFs equal to r29, r30, r35 and r40
     - compact: +41.7 / +178.3 / +251.1 / +602.0
     - 0
     - compact +20.7 SS, +4.8 FF; shift +15.3 SS, +3.8 FF
     - compact: 100 over adjusted capacity, none short
     - 0
     - 59,394 routed (1,346 spares)
     - 8,783.6
   * - :doc:`r45_compact_hold_slvt_windows`
     - 1ec1728 with a settings file of its own
     - 1
     - compact derivative without HB1xp67 and with the grade's SLVT window step, to GDS; sign-off's
       slack, electrical, clocks and IR only (PASS); 712 hold cells, capture stage 1.48
     - +31.4 (sign-off's worst)
     - 0
     - +25.0 SS, +6.8 FF; shift +14.7 SS, +5.1 FF
     - 57 over adjusted capacity, none short (DEF equal to r46's)
     - 0 (router)
     - not recorded
     - not recorded
   * - :doc:`r46_compact`
     - ceb369e
     - 1
     - compact derivative with r45's settings committed (DEF equal to r45's): whole sign-off PASS
       (--record), own checks and spare report pass; 712 hold cells, capture stage 1.48 at FF
     - +31.4 / +118.8 / +197.1 / +603.6
     - 0
     - +25.0 SS, +6.8 FF; shift +14.7 SS, +5.1 FF
     - 57 over adjusted capacity, none short
     - 0
     - 58,536 routed (1,326 spares)
     - 8,741.1
   * - :doc:`r47_release`
     - c683643, clean checkout
     - 1
     - base, ECO 1, grade and derivative to GDS in one make signoff with the release bars (PASS x4),
       every own check and the four hand-offs; DEFs equal to r29, r30, r35 and r46
     - compact: +31.4 / +118.8 / +197.1 / +603.6
     - 0
     - compact +25.0 SS, +6.8 FF; shift +14.7 SS, +5.1 FF
     - compact: 57 over adjusted capacity, none short
     - 0
     - 58,536 routed (1,326 spares)
     - 8,741.1
   * - :doc:`r48_lowpower`
     - cee2fcb
     - 1
     - low-power derivative, first layout: whole sign-off passes but the record (no row yet), 51.07
       mW;
       own checks pass but the hold budget (capture stage 1.63 at FF, 516 hold cells)
     - +38.5 / +159.8 / +178.5 / +609.3
     - 0
     - +9.0 SS, +5.0 FF; shift +3.1 SS, +4.2 FF
     - 105 over adjusted capacity, none short
     - 0
     - 58,366 routed (1,326 spares)
     - 8,725.9
   * - :doc:`r49_r50_lowpower_hold` (r49)
     - cee2fcb with BUFx2 out of the repairs
     - 1
     - low-power derivative: whole sign-off passes, 51.02 mW; hold budget missed (capture stage
       1.89,
       702 hold cells); not taken further
     - +25.9 (clk_core)
     - 0
     - shift +3.1 SS
     - not recorded
     - 0
     - not measured
     - 8,811.1
   * - :doc:`r49_r50_lowpower_hold` (r50)
     - 443d725
     - 1
     - low-power derivative with the tree step's hold margins at the repair's: whole sign-off PASS
       (--record), every own check and the spare report pass; 473 hold cells, capture stage 1.47
     - +36.2 / +160.3 / +179.4 / +608.5
     - 0
     - +12.3 SS, +3.5 FF; shift +4.3 SS, +4.6 FF
     - 105 over adjusted capacity, none short
     - 0
     - 58,323 routed (1,326 spares)
     - 8,722.1
   * - :doc:`r51_release`
     - 4fde555, clean checkout
     - 1
     - base, ECO 1, grade and both derivatives to GDS in one make signoff with the release bars
       (PASS x5), every own check with the hold budget, port comparison; DEFs equal to r29, r30,
       r35, r46 and r50; handoff-lowpower passed at 1f5f57a after a fix to its outline file
     - low-power: +36.2 / +160.3 / +179.4 / +608.5
     - 0
     - low-power +12.3 SS, +3.5 FF; shift +4.3 SS, +4.6 FF
     - low-power: 105 over adjusted capacity, none short
     - 0
     - 58,323 routed (1,326 spares)
     - 8,722.1

   * - :doc:`r52_r64_repair` (r52)
     - 82c2eac
     - 1
     - base, the repaired RTL: every sign-off check that reads the layout passes; own clock-tree
       check misses clk_qtr's mean (378.3 ps against 380)
     - worst +27.4 (all groups); shift +562.1
     - 0
     - +15.5 SS, +4.2 FF; shift +14.4 SS, +6.6 FF
     - not recorded
     - 0
     - 58,525 routed
     - 8,579.9
   * - :doc:`r52_r64_repair` (r53)
     - 37d7bb7
     - 1
     - base with the tree step's mean margin at 10 ps: own clock-tree check on the sign-off's
       extraction misses clk_half's shift window (346.1 ps); not signed off
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - :doc:`r52_r64_repair` (r54)
     - ea4a9f2
     - 1
     - base with the bypass taps aimed at the windows' early side: whole sign-off (--record) FAIL on
       the locked bench's runs (tb/pending) and their gate-level items; own clock trees and spare
       report pass
     - worst +29.7 (all groups); shift +566.6
     - 0
     - +17.4 SS, +3.6 FF; shift +13.2 SS, +2.5 FF
     - not recorded
     - 0
     - 58,206 routed
     - 8,534.1
   * - :doc:`r52_r64_repair` (r55)
     - ea4a9f2
     - 1
     - ECO 1 on r54: 41 spare gates and a tie, 155 nets routed again; sign-off FAIL (equivalence
       undecided on 71 registers under load, goal of rerouted nets at 146); hold budget passes (684
       hold cells, 1.28), clock trees miss clk_half's shift window by 0.2 ps
     - worst +29.7 (all groups); shift +566.6
     - 0
     - +17.2 SS, +3.4 FF; shift +8.9 SS, +0.8 FF
     - not recorded
     - 0
     - 58,206 routed
     - 8,534.1
   * - :doc:`r52_r64_repair` (r56)
     - 82c2eac
     - 1
     - grade, the repaired RTL: every sign-off check that reads the layout passes; hold budget 1.52
       (873 hold cells) and the spare report miss
     - worst +28.5 (all groups, 888.88 ps); shift +552.2
     - 0
     - +20.3 SS, +5.3 FF; shift +12.8 SS, +7.5 FF
     - not recorded
     - 0
     - 58,447 routed
     - 8,652.9
   * - :doc:`r52_r64_repair` (r57)
     - 4758837
     - 1
     - grade with the tree step padding to the repair's margins: whole sign-off PASS (--record); own
       clock trees pass, spare report as r56
     - worst +29.4 (all groups); shift +549.8
     - 0
     - +19.7 SS, +5.4 FF; shift +14.6 SS, +6.3 FF
     - not recorded
     - 0
     - 58,463 routed
     - 8,652.5
   * - :doc:`r52_r64_repair` (r58)
     - settings not committed
     - 1
     - grade with spare clusters at 14.3 and 28.5 um: spare report passes on its placement; the
       shift window stage timed out, not finished
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - :doc:`r52_r64_repair` (r59)
     - 82c2eac
     - 1
     - compact derivative, the repaired grade netlist: every sign-off check that reads the layout
       passes; hold budget 2.19 (796 hold cells)
     - worst +29.3 (all groups); shift +612.3
     - 0
     - +16.1 SS, +4.2 FF; shift +16.1 SS, +6.0 FF
     - not recorded
     - 0
     - 57,971 routed
     - 8,660.0
   * - :doc:`r52_r64_repair` (r60)
     - 82c2eac
     - 1
     - low-power derivative, the repaired RTL: every sign-off check that reads the layout passes;
       clk_core's latest register 350.2 ps against 350
     - worst +49.9 (all groups); shift +612.8
     - 0
     - +15.5 SS, +5.5 FF; shift +17.9 SS, +5.5 FF
     - not recorded
     - 0
     - 58,387 routed
     - 8,718.5
   * - :doc:`r52_r64_repair` (r61)
     - 4758837
     - 1
     - compact derivative with the tree step padding to the repair's margins: whole sign-off PASS
       (--record); own clock trees and spare report pass
     - worst +27.3 (all groups); shift +612.1
     - 0
     - +15.3 SS, +5.4 FF; shift +15.3 SS, +3.8 FF
     - not recorded
     - 0
     - 57,959 routed
     - 8,658.2
   * - :doc:`r52_r64_repair` (r62, r63)
     - 4758837; r63 not committed
     - 1
     - low-power derivative with 10 ps under the cap (r62, tree as r60) and with clk_core's latest
       branches sped up (r63, mean 290.6 ps at the tree step); neither signed off
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - :doc:`r52_r64_repair` (r64)
     - 33f55a1
     - 1
     - low-power derivative with clk_core padded again after its latest branches are sped up: whole
       sign-off PASS (--record); own clock trees and spare report pass
     - worst +46.2 (all groups); shift +612.3
     - 0
     - +12.9 SS, +5.1 FF; shift +10.0 SS, +3.6 FF
     - not recorded
     - 0
     - 58,437 routed
     - 8,696.5
   * - :doc:`r65_r67_hold_reference` (r65)
     - 7a408d8
     - 1
     - low-power derivative, repair after routing again on r64's layout with the port budgets'
       reference chosen on extracted wires: whole sign-off PASS (--record); own checks pass but the
       hold budget (515 hold cells, capture stage 2.38 times its functional need, 1.46 its shift need)
     - worst +46.2 (all groups); shift +612.3
     - 0
     - +12.9 SS, +5.1 FF; shift +9.9 SS, +2.6 FF
     - not recorded
     - 0
     - 58,246 routed
     - 8,682.5
   * - :doc:`r65_r67_hold_reference` (r66)
     - 7a408d8
     - 1
     - 1.125 GHz grade, whole layout with spare clusters aimed at 14.3 and 28.5 um and the port
       reference on extracted wires: whole sign-off PASS (--record); spare report passes
     - worst +47.5 (all groups); shift +554.9
     - 0
     - +14.4 SS, +4.0 FF; shift +21.5 SS, +6.2 FF
     - 70 over adjusted capacity, none short
     - 0
     - 58,678 routed
     - 8,728.5
   * - :doc:`r65_r67_hold_reference` (r67)
     - 0baceef
     - 1
     - ECO 1 on r54, the patch's nets routed with twice the layers' spacing: whole sign-off PASS
       (--record) once ECO 1's synthesis builds its operators as the base's (OPEN before, the
       equivalence undecided on 71 registers); every own check passes
     - worst +29.7 (all groups); shift +566.6
     - 0
     - +17.2 SS, +3.3 FF; shift +6.9 SS, +2.5 FF
     - not recorded
     - 0
     - 58,206 routed
     - 8,534.1
   * - :doc:`r68_r69_release` (r68)
     - ee3c9e8
     - 1
     - base, release run from a clean checkout (``make signoff --release``): whole sign-off PASS;
       every own check and the spare report pass (684 hold cells, capture stage 1.40 times its
       functional need)
     - worst +30.5 (all groups); shift +559.1
     - 0
     - +15.8 SS, +3.9 FF; shift +17.4 SS, +4.5 FF
     - 85 over adjusted capacity, none short
     - 0
     - 58,348 routed
     - 8,545.8
   * - :doc:`r68_r69_release` (r68)
     - ee3c9e8
     - 1
     - ECO 1 on r68's base, its patch file regenerated on it: whole sign-off PASS; every own check
       and the counter proof pass (684 hold cells, 1.46)
     - worst +31.4 (all groups); shift +559.1
     - 0
     - +15.0 SS, +4.6 FF; shift +22.0 SS, +4.0 FF
     - not recorded
     - 0
     - 58,348 routed
     - 8,545.8
   * - :doc:`r68_r69_release` (r68)
     - ee3c9e8
     - 1
     - 1.125 GHz grade from its netlist; the run was stopped by hand during its sign-off, which then
       ran on the layout alone: whole sign-off PASS; every own check,
       the spare report and the counter proof pass (791 hold cells, 1.16)
     - worst +47.5 (all groups); shift +554.9
     - 0
     - +14.4 SS, +4.0 FF; shift +21.5 SS, +6.2 FF
     - 70 over adjusted capacity, none short
     - 0
     - 58,678 routed
     - 8,728.5
   * - :doc:`r68_r69_release` (r69)
     - ed270fe
     - 1
     - compact derivative with the trim of the capture stage's hold cells after routing: whole
       sign-off PASS; every own check passes (749 hold cells, capture stage 1.46 times its
       functional need)
     - worst +27.3 (all groups); shift +612.1
     - 0
     - +15.3 SS, +5.4 FF; shift +15.3 SS, +3.6 FF
     - 115 over adjusted capacity, none short
     - 0
     - 57,924 routed
     - 8,653.6
   * - :doc:`r68_r69_release` (r69)
     - ed270fe
     - 1
     - low-power derivative from its netlist: whole sign-off PASS; own checks pass but the hold
       budget (515 hold cells, 2.38 times the functional need, 1.46 the shift need); port
       comparison passes
     - worst +46.2 (all groups); shift +612.3
     - 0
     - +12.9 SS, +5.1 FF; shift +9.9 SS, +2.6 FF
     - 123 over adjusted capacity, none short
     - 0
     - 58,246 routed
     - 8,682.5
   * - :doc:`r70_release`
     - 1528756
     - 1
     - base, release run r70 (``make signoff --release`` in a clean checkout, all five layouts in one
       run): whole sign-off PASS; every own check and the spare report pass (684 hold cells, 1.40);
       DEF equal to r68's
     - worst +30.5 (all groups); shift +559.1
     - 0
     - +15.8 SS, +3.9 FF; shift +17.4 SS, +4.5 FF
     - 85 over adjusted capacity, none short
     - 0
     - 58,348 routed
     - 8,545.8
   * - :doc:`r70_release`
     - 1528756
     - 1
     - ECO 1 in r70: whole sign-off PASS; every own check and the counter proof pass (684 hold cells,
       1.46); DEF equal to r68's
     - worst +31.4 (all groups); shift +559.1
     - 0
     - +15.0 SS, +4.6 FF; shift +22.0 SS, +4.0 FF
     - not recorded
     - 0
     - 58,348 routed
     - 8,545.8
   * - :doc:`r70_release`
     - 1528756
     - 1
     - 1.125 GHz grade in r70: whole sign-off PASS; every own check and the spare report pass (791
       hold cells, 1.16); DEF equal to r68's
     - worst +47.5 (all groups); shift +554.9
     - 0
     - +14.4 SS, +4.0 FF; shift +21.5 SS, +6.2 FF
     - 70 over adjusted capacity, none short
     - 0
     - 58,678 routed
     - 8,728.5
   * - :doc:`r70_release`
     - 1528756
     - 1
     - compact derivative in r70: whole sign-off PASS; every own check and the spare report pass (749
       hold cells, 1.46); DEF equal to r69's
     - worst +27.3 (all groups); shift +612.1
     - 0
     - +15.3 SS, +5.4 FF; shift +15.3 SS, +3.6 FF
     - 115 over adjusted capacity, none short
     - 0
     - 57,924 routed
     - 8,653.6
   * - :doc:`r70_release`
     - 1528756
     - 1
     - low-power derivative in r70: whole sign-off PASS; own checks pass but the hold budget (515 hold
       cells, 2.38 times the functional need); port comparison passes; DEF equal to r69's
     - worst +46.2 (all groups); shift +612.3
     - 0
     - +12.9 SS, +5.1 FF; shift +9.9 SS, +2.6 FF
     - 123 over adjusted capacity, none short
     - 0
     - 58,246 routed
     - 8,682.5

"overflow" counts the gcell edges over their adjusted capacity at the end of the global route, as
the router reports them, and "none short" means that every such edge still had free tracks. A run
whose record does not give the figure reads "not recorded", and one that stopped before the global
route "not run". A row of a rebuild gives the figure of the run whose DEF it equals, for the layout
that its other columns name.

"cells" counts placed standard cells without taps, fill and decap, and "cell area" their area. The
WNS of r04 and r06 is the sign-off's worst over all groups; from r08 on each group's worst comes from
the crossing report on the sign-off's extraction. Runs r05 and r07 were judged on the flow's own
extracted figures before the sign-off and were not signed off.
