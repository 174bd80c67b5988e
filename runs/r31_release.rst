r31: release 1.3 from a clean checkout
======================================

Run r31 is ``make signoff`` in a clean checkout of commit 4582211, with an empty build folder. The
commits after it change documents and the hand-off target's defaults only. It
rebuilt the base to GDS and ECO 1 on it, and both routed DEFs are byte for byte those of runs r29 and
r30; the committed patch file equalled the one generated from the rebuilt base. The whole run took
63 minutes.

The base's sign-off in that run stopped in its DRC check, when the machine's disk filled while
it wrote a window of the GDS (``Write error on file ... window21.gds (errno=28)``); every check
before it had passed. Space was freed and the base's sign-off was run again on the same build with
``--record``, then with ``--release``:

.. code-block:: text

   signoff run signoff/ppe.toml --record           SIGNOFF PASS ppe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/ppe.toml --release          SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1's sign-off in ``make signoff`` passed every check but the record, for which
``runs/signoff.csv`` had no row for ``ppe-eco1`` yet; it was then run with ``--record`` and with
``--release``:

.. code-block:: text

   signoff run signoff/ppe_eco1.toml               SIGNOFF FAIL ppe-eco1 (not signed off): 29 passed; failed: record
   signoff run signoff/ppe_eco1.toml --record      SIGNOFF PASS ppe-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/ppe_eco1.toml --release     SIGNOFF PASS ppe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on both layouts in the same run (clock trees with the shift windows,
crossings, Vt share, divider alignment on the RTL and the netlist, four-state reset, resets from
random starts, a record through a core reset, scan shift), and so did the spare report on the
placed and routed base and the counter proof. ``runs/signoff.csv`` is this run's record for both.
``make handoff-eco1`` (now ``make handoff``, with the same settings) wrote and checked the hand-off
views of ECO 1's layout, and ``make handoff-faulty`` rejected each faulty view:

.. code-block:: text

   SDC ppe_func_ss.sdc: clocks clk_core, pclk; 12 port delays resolved with the mean arrivals clk_core 318.85 ps, pclk 114.54 ps
   Hand-off check passed
   PASS: the hand-off check rejected each faulty view

.. code-block:: text

   setup func SS +29.3 func TT +227.6 func FF +279.7 shift SS +593.5 shift TT +709.9 shift FF +772.6   (base)
   hold  func SS +17.6 func TT +11.5 func FF +4.2 shift SS +13.9 shift TT +13.2 shift FF +3.5
   PASS: every register within 15.0 um of a cluster and with spares for 2 patches within 30.0 um, spares 2.60% of the cells and 1.94% of their area
   PASS: clock_tree
   PASS: crossings

The spares' share of cells, 2.60% against the plan's 1.5%, stays open in ``signoff/pending``; the
sign-off's release run passed with that row present.
