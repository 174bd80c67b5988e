r70: release 1.7 in one run from a clean checkout
=================================================

Run r70 is ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit 1528756, with the
lock beside it, followed by the hand-off targets. It rebuilt all five layouts of release 1.7 from
the committed files in one run, signed each off with the release bars, and ran every own check on
each, the spare reports, the counter proofs and the low-power derivative's port comparison. It ran
to its end without a stop in 208 minutes (12,473 s), at eight threads, beside a run of the
continuous integration at the same commit.

.. image:: r70_lowpower.png
   :alt: Routed layout of r70 by unit, the low-power derivative

Result
------

.. code-block:: text

   layout      sign-off            own checks                                     DEF
   base        SIGNOFF PASS (29)   every own check and the spare report pass      equal to r68
   ECO 1       SIGNOFF PASS (30)   every own check; counter proof, 65 properties  equal to r68
   grade       SIGNOFF PASS (30)   every own check and the spare report pass;     equal to r68
                                   ECO 1's counter proof holds (files untouched)
   compact     SIGNOFF PASS (29)   every own check and the spare report pass      equal to r69
   low-power   SIGNOFF PASS (30)   every own check and the spare report but the   equal to r69
                                   hold budget; port comparison passes

``make signoff`` exits with an error because one own check failed, as it must:

.. code-block:: text

   SIGNOFF PASS ppe-lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL: the capture stage's hold delay at FF is 2.384 times its functional need at FF, over the budget of 1.5
   make[1]: *** [lowpower/lowpower.mk:118: lowpower-checks] Error 1

The port comparison ran after it:

.. code-block:: text

   PASS: every output port equal on every clk_core cycle of all 12 runs (1478486 cycles), the grade's copy against the derivative's

Each sign-off's record check passed (17 of 17 figures within 2% of ``runs/signoff.csv``), and each
sign-off's mutant check passed with the release bars. The five final DEFs are byte-equal to those of
r68 (base, ECO 1, grade) and r69 (compact and low-power derivatives), so every figure of the
README's targets table and of the record *r68 and r69* stands for r70 unchanged; the table was
generated again from r70's reports and own checks and equals it.

The hand-off targets ran after the run in the same checkout, each in 49 to 81 s, and each passed:
``make handoff``, ``handoff-grade1125``, ``handoff-compact`` (against the LEF that ``make handoff``
wrote), ``handoff-lowpower`` and ``handoff-faulty``, whose last line reads:

.. code-block:: text

   PASS: the hand-off check and the LEF comparison rejected each fault

Figures
-------

.. code-block:: text

                             base          ECO 1         grade          compact       low-power
   setup SS func             +30.5         +31.4         +47.5          +27.3         +46.2
   hold FF func / shift      +3.9 / +4.5   +4.6 / +4.0   +4.0 / +6.2    +5.4 / +3.6   +5.1 / +2.6
   hold cells                684           684           791            749           515
   capture stage / need      1.40          1.46          1.16           1.46          2.38
   cells                     58,348        58,348        58,678         57,924        58,246
   power TT                  65.3          65.3          69.8           65.9          50.9

Open
----

* The low-power derivative misses the hold budget of the own checks: its capture stage carries
  5,804 ps of hold delay at FF against a functional need of 2,435 ps. Its shift need is 3,969 ps,
  1.63 times the functional one, and the sign-off holds every layout to shift, so no padding that
  meets shift meets the budget as it is defined. The shift port budgets count from the mean over
  all registers, and the capture inputs' reference lies 4.35 ps earlier in shift than in function
  on this layout (2.76 ps on the compact derivative), the same on every input.

Record
------

``runs/signoff.csv`` held the figures of r54, r67, r66, r61 and r65, which r70's lie within 2% of.
It was written again on r70's layouts by a sign-off of the base, ECO 1 and the compact derivative
each with ``--record`` (without the release bars, which refuse it), in the same checkout after the
run; each of the three passed. The grade's and the low-power derivative's rows already equal r70's
figures to the file's precision. The rows that changed:

.. code-block:: text

   layout    figure            before      r70
   base      cell_area_um2     8534.13     8545.83
   base      hold_slack_ns     0.002535    0.003869
   base      power_mw          65.2781     65.2952
   base      setup_slack_ns    0.029712    0.030459
   base      wire_length_um    443694      446390
   compact   cell_area_um2     8658.23     8653.62
   compact   hold_slack_ns     0.003817    0.00361
   compact   power_mw          65.8603     65.8605
   compact   wire_length_um    422626      422614
   ECO 1     cell_area_um2     8534.13     8545.83
   ECO 1     hold_slack_ns     0.002532    0.004025
   ECO 1     power_mw          65.2796     65.2963
   ECO 1     setup_slack_ns    0.029696    0.031438
   ECO 1     wire_length_um    446702      449427
