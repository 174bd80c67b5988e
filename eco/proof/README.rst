Loss counter proof
==================

ECO 1 makes the five loss counters saturate at 0xFFFF. The bench drives only DROP_NO_WORD and
WORDS_LOST to the top, so this proof covers all five on the patched RTL, for every reachable state
and beyond: the start state is left free, so no reset sequence or cycle count limits it.

.. list-table::
   :header-rows: 1

   * - property
     - checks that, in the cycle after
   * - ``saturates``
     - a cycle without a clear, the count is the old count plus the increment, at most 0xFFFF
   * - ``holds_full``
     - a cycle at 0xFFFF without a clear, the count is still 0xFFFF
   * - ``clear_wins``
     - a clear (reset or COUNTER_CLEAR), the count is 0, whatever the increment
   * - ``leaves_full_by_clear``
     - a cycle at 0xFFFF, the count is 0xFFFF, or 0 after a clear
   * - ``increment_in_range``
     - any cycle, the increment was at most 1

Cover statements show that each counter reaches 0xFFFF, holds it against an increment and is
cleared at 0xFFFF in a cycle with an increment.

Running it
----------

You run the proof from the top of the project with ``make eco1-proof``. It reads
``ppe_capture.sv`` and ``ppe_sched_queue.sv`` from ``ECO1_PROOF_RTL`` (``build/eco1/source/rtl``
unless you set it), runs in ``build/eco1_proof/proof/`` and fails unless every property is proved
and every cover reached. ``make eco1-proof-faulty`` checks that the proof fails on a counter
planted to wrap (``tests/cases/eco1_proof``). Each task takes about a second, and the whole
proof a few seconds.

.. list-table::
   :header-rows: 1

   * - task
     - design
     - method
   * - ``capture_pdr``, ``capture_induction``, ``capture_cover``
     - ``ppe_capture`` with free inputs, four counters
     - PDR (ABC, with a result for each property), k-induction (Yices), cover to depth 4
   * - ``queue_pdr``, ``queue_induction``, ``queue_cover``
     - ``ppe_sched_queue`` with free inputs, WORDS_LOST
     - the same

The harnesses take the counters from the modules' ports. The increments and the clear are internal
nets, which the proof script turns into ports with Yosys's ``expose`` before the harness is read.
The RTL is read without its own concurrent assertions, which the SystemVerilog reader does not
take, and which in any case assume the clock phases of the whole block. The queue keeps
its default ``LMAX`` of 2,048, the block's value at ``REPLAY_WIDTH`` 1, on which the counter's
update does not depend.
