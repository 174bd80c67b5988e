r11: bypass inputs on the early tap
===================================

Run r10 showed clk_core's whole domain in scan shift spreading 122.6 ps at SS, with its latest sink
at 412.2 ps against the 350 ps cap. In release 1.0 the muxes' bypass inputs hung on the early tap
behind three delay buffers, so that the divided trees ended as late in shift as in function. Run
r11 (commit 8618880) takes the delay buffers out: each bypass input is wired straight to the early
tap that clocks the divider flops. The tree below each mux serves both modes, so in shift each
divided tree moves earlier by the bypass input's lead on the divider's output, about 61 ps at SS,
and its functional arrivals stay where they were.

Trials before the run
---------------------

The plan gave each mux a tap of its own, sized to land the divided trees 67 to 70 ps (``clk_half``)
and 60 to 65 ps (``clk_qtr``) earlier. The clock-tree step's estimates at SS, without derates, on
the r08 placement:

.. list-table::
   :header-rows: 1

   * - bypass input fed from
     - arrival at the mux
     - wanted (``clk_half`` / ``clk_qtr``)
     - effect on the functional trees
   * - the early tap, straight (r11)
     - 74.2 ps
     - 76.3 / 79.0 ps
     - none: ``clk_core`` 327.8 to 341.2 ps, as in r08
   * - a buffer of its own on the early tap, best of six cells
     - 90.8 to 98.3 ps
     - 76.3 / 79.0 ps
     - none, but 12 to 20 ps late
   * - a buffer of its own on the ``clk_core`` pin's net, placed after the trees' padding
     - 80.6 to 86.5 ps
     - 76.3 / 79.0 ps
     - every ``clk_core`` sink 7.4 ps later (341.2 to 348.6 ps)
   * - a buffer of its own on the pin's net, placed before the padding
     - 78 to 81 ps
     - 90.3 / 79.0 ps
     - one ``clk_core`` padding buffer fewer: mean 324.0 ps against 335.3 ps

The clk_core pin's net is a long wire from the west edge to the tree's root, so the two extra
inputs slow it down. The straight tap is the only one early enough that leaves the functional
trees alone. It lands each divided tree about 2 to 5 ps earlier than the target, which gives a
little more margin under the cap and costs a little hold.

Clock trees
-----------

``make check-clock-tree`` on the sign-off's extraction:

.. code-block:: text

   mode   corner tree       sinks      min     mean      max    skew  limits                                   result
   func   ss  clk_core    2326    290.3    336.4    343.6    53.3  skew <= 80, max <= 350, mean >= 310      ok
   func   ss  clk_half    2139    344.1    384.5    403.0    58.9  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  clk_qtr     2743    351.2    393.0    397.8    46.5  skew <= 80, max <= 420, mean >= 380      ok
   func   ss  divider        2     73.5     73.5     73.5     0.0  max <= 110 at ss                         ok
   func   ff  clk_core    2326    164.4    187.4    193.5    29.0  skew <= 80                               ok
   func   ff  clk_half    2139    190.2    211.2    221.7    31.5  skew <= 80                               ok
   func   ff  clk_qtr     2743    197.0    213.1    217.7    20.8  skew <= 80                               ok
   shift  ss  clk_core    2326    290.3    336.4    343.6    53.3  skew <= 80                               ok
   shift  ss  clk_half    2139    280.9    321.2    339.8    58.9  skew <= 80                               ok
   shift  ss  clk_qtr     2743    287.8    329.6    334.4    46.5  skew <= 80                               ok
   shift  ss  all_core    7208    280.9    329.3    343.6    62.8  skew <= 80, max <= 350                   ok
   shift  ff  clk_half    2139    154.5    175.5    186.0    31.5  skew <= 80                               ok
   shift  ff  clk_qtr     2743    161.1    177.3    181.9    20.8  skew <= 80                               ok
   shift  ff  all_core    7208    154.5    180.0    193.5    39.0  skew <= 80                               ok
   PASS: clock_tree

In shift ``clk_half`` ends 72.4 ps earlier than in r08 (412.2 to 339.8 ps) and ``clk_qtr`` 70.0 ps
earlier (404.4 to 334.4 ps). The whole domain's latest sink is now a ``clk_core`` register.

Port budgets in shift
---------------------

.. list-table::
   :header-rows: 1

   * - corner
     - r08 reference register
     - r11 reference register
   * - SS
     - ``u_replay/group[1]`` (``clk_half``), 386.6 ps
     - ``u_output/record_data[120]`` (``clk_core``), 333.9 ps
   * - FF
     - ``u_correlator/lane_counts[254]`` (``clk_core``), 194.4 ps
     - ``u_sched_queue/entry_time[35]`` (``clk_core``), 181.7 ps

The three trees now overlap in shift (280.9 to 343.6 ps at SS), so the register nearest the mean
is within a few picoseconds of it whichever tree it sits in.

Sign-off and hold
-----------------

``make signoff``: SIGNOFF PASS, 29 checks, and every own check passed. Against r08:

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r11
   * - setup at SS, function
     - +28.9 ps
     - +22.1 ps
   * - hold at SS / FF, function
     - +29.0 / +10.0 ps
     - +36.9 / +9.9 ps
   * - hold at SS / FF, shift
     - +29.0 / +8.6 ps
     - +18.7 / +7.4 ps
   * - placed cells
     - 57,837
     - 57,665
   * - cell area
     - 8,508.5 um2
     - 8,498.3 um2
   * - power (workload, TT)
     - 65.6 mW
     - 65.6 mW

The shift hold repair after the tree added 586 cells (88 in r08), and the repair after routing 103
(563 in r08). ``make hold-buffers`` on r11 (FF, sign-off extraction) puts 474 of the 586 on the
``smp_`` inputs: with the earlier trees the shift reference register is 12.7 ps earlier at FF, so
shift now needs more port hold delay than function, and the tree step adds it where the repair
after routing did before. The crossing cost that finding S2 predicted is 57 cells on ``clk_qtr``
paths into ``clk_core`` registers (the output record), 18 on capture writes into the sample
buffer and 4 on scan inputs.

What failed
-----------

Setup at SS in function came out at +22.1 ps, under the 25 ps that the release keeps. The worst
path is a correlator path inside ``clk_core`` (``lane_counts[280]`` to ``metric[41]``, 862 ps of
logic), and the next is ``clk_qtr`` into the correlator at +23.8 ps; no other endpoint is under
25 ps. The clock arrivals of both did not move. The flow's extraction reads these paths 11.5 to
11.7 ps worse than the sign-off (10.6 and 12.1 ps), and the repair after routing aimed only at
0 ps. Run r12 gives that repair a setup target.
