Integration notes
=================

These notes are for the chip team that places eight copies of ``ppe`` in the line terminal DSP,
one for each upstream port. The ports and registers are in :doc:`interface`; the function is in
:doc:`specification`.

Clocks
------

``clk_core`` enters at the middle of the west edge and is shared with both neighbours. The block
builds its own tree for ``clk_core`` and for the two divided clocks that it makes from it.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay from the pin at SS
     - skew within the clock
   * - clk_core
     - at most 350 ps, mean at least 310 ps
     - at most 80 ps
   * - clk_half, clk_qtr
     - at most 420 ps, mean at least 380 ps
     - at most 80 ps

The divider flops hang on an early tap of the ``clk_core`` trunk, at most 110 ps from the pin, and
are the roots of the divided trees. They are left out of ``clk_core``'s skew and mean, because they
clock no data. ``pclk`` is asynchronous to ``clk_core`` and runs at 100 MHz.

The Liberty model of the block is timed to ``clk_core`` and ``pclk``. No port is on a divided
clock.

Resets
------

Hold ``rst_core_n`` low for at least 16 ``clk_core`` cycles with the clock running, and ``presetn``
for at least 4 ``pclk`` cycles. The block leaves a core reset at most 48 ``clk_core`` cycles after
``rst_core_n`` rises; until then APB accesses end with ``apb_pslverr``. After a core reset, software
must load the sync word, the threshold, the training sequences and the microcode program before it
sets ``CTRL.RUN`` (see "Start-up" below). A ``presetn`` alone leaves all of these in place.

Start-up
--------

1. Write ``SYNC_LO``, ``SYNC_HI`` and ``SYNC_THRESHOLD``.
2. Write ``PRE_ADDR`` = 0, then the 128 training words as ``PRE_DATA_LO`` and ``PRE_DATA_HI`` pairs.
3. Write ``COMMAND.SWAP`` and wait until ``STATUS.SWAP_PENDING`` is 0.
4. Write ``UCODE_ADDR`` = 0, then the six words of the default program as ``UCODE_LO`` and
   ``UCODE_HI`` pairs (the specification lists them).
5. Write ``SEQ_PC`` = 0 and ``CTRL.RUN`` = 1.

The MAC must send each burst's schedule word 16 to 2,048 ``clk_core`` cycles before the burst's
``smp_start``, and bursts must start at least 4,648 ``clk_core`` cycles apart for every burst to
meet the latency bound. Closer bursts are accepted while a half is free and are otherwise dropped
and counted.

Port timing
-----------

Each input is budgeted as driven by a BUFx4_ASAP7_75t_R and each output as loaded by 5 fF. The
budgets count from the mean clock arrival at the port registers, so the chip's timing of the
block's ports follows its tree.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - smp_data, smp_valid, smp_start
     - clk_core
     - input delay 400 ps
   * - sched_data, sched_valid
     - clk_core
     - input delay 350 ps
   * - est_data, est_valid
     - clk_core
     - output delay 450 ps
   * - est_ready
     - clk_core
     - input delay 500 ps
   * - apb_*
     - pclk
     - 4.0 ns in and out
   * - rst_core_n, presetn
     - asynchronous
     - each reaches only its two-flop synchronizer

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by
``clk_core`` in shift mode (``test_mode`` = 1 replaces both divided clocks by ``clk_core``), and
chain 15 by ``pclk``. Shift at 100 MHz with ``test_mode`` and ``scan_en`` at 1. The chains invert
where the scan flop has only an inverted output, so a pattern's expected values follow each chain's
polarity, which the implementation record lists.

Power
-----

The block's grid runs on M1 to M9; M8 and M9 carry only power. Bumps feed each rail on a 50 um
square pitch, VDD and VSS offset by half a pitch, under 16 um pads. The static drop inside the
block is held to 2.5% per rail, and the chip's own drop adds to it.
