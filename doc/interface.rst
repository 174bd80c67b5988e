Marigold-PPE interface
======================

This page gives everything that can be seen at the ports and registers of ``ppe``, fully enough to
verify the block from. The function behind it is in :doc:`specification`.

Ports
-----

Every input is driven as if by a BUFx4_ASAP7_75t_R and every output drives 5 fF. Budgets count
from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 10 45

   * - port
     - dir
     - width
     - clock
     - edge
     - timing and use
   * - clk_core
     - in
     - 1
     -
     - west
     - 1.0625 GHz, from the chip clock generator
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low, at least 16 ``clk_core`` cycles
   * - smp_data
     - in
     - 512
     - clk_core
     - west
     - 16 symbols a cycle, input delay up to 400 ps
   * - smp_valid
     - in
     - 1
     - clk_core
     - west
     - smp_data holds 16 symbols, 400 ps
   * - smp_start
     - in
     - 1
     - clk_core
     - west
     - first cycle of a burst (with smp_valid), 400 ps
   * - sched_data
     - in
     - 24
     - clk_core
     - north
     - schedule word, 350 ps
   * - sched_valid
     - in
     - 1
     - clk_core
     - north
     - sched_data holds a word, 350 ps; no ready, every word is taken or counted as lost
   * - pclk
     - in
     - 1
     -
     - north
     - APB clock, 100 MHz, asynchronous to clk_core
   * - presetn
     - in
     - 1
     - asynchronous
     - north
     - APB reset, active low, at least 4 ``pclk`` cycles
   * - apb_paddr
     - in
     - 12
     - pclk
     - north
     - byte address, 4.0 ns
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - north
     - APB control, 4.0 ns
   * - apb_pwdata
     - in
     - 32
     - pclk
     - north
     - write data, 4.0 ns
   * - apb_prdata
     - out
     - 32
     - pclk
     - north
     - read data, output delay 4.0 ns
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - pclk
     - north
     - 4.0 ns
   * - est_data
     - out
     - 160
     - clk_core
     - east
     - record, output delay 450 ps
   * - est_valid
     - out
     - 1
     - clk_core
     - east
     - est_data holds a record, 450 ps
   * - est_ready
     - in
     - 1
     - clk_core
     - east
     - the equalizer takes the record, input delay 500 ps
   * - test_mode
     - in
     - 1
     - static
     - south
     - 0 in function; 1 in scan shift and capture (divided clocks replaced by clk_core)
   * - scan_en
     - in
     - 1
     - static in each mode
     - south
     - 1 shifts the chains
   * - scan_in
     - in
     - 16
     - clk_core or pclk in shift
     - south
     - chain inputs; chain 15 is on pclk
   * - scan_out
     - out
     - 16
     - clk_core or pclk in shift
     - south
     - chain outputs; 0 in the RTL, connected when the chains are stitched

Sample and schedule ports
-------------------------

The formats of symbols, schedule words and records are in :doc:`specification`. A burst starts on
a cycle with ``smp_valid`` and ``smp_start`` both 1, and its preamble is its first 64 valid cycles.
``smp_valid`` may fall at any cycle; only valid cycles count. The schedule word for a burst must
arrive 16 to L_max ``clk_core`` cycles before the burst's start (L_max is 2,048 at W = 1 or 2 and
1,792 at W = 3), and no earlier than the start cycle of the slot scheduled before it, whether that
slot's burst comes or not. A word in the same cycle as a burst start has a lead of 0 and is not
paired with it, and waits for the next burst.

Estimate port
-------------

``est_valid`` rises with a record and stays 1, with ``est_data`` unchanged, until a cycle in which
``est_ready`` is 1. That cycle transfers the record. ``est_valid`` may stay 1 for the next record in
the following cycle. Each record is transferred exactly once, and records leave in burst order.
With ``est_ready`` held 0, the block completes at most one more burst (held in its record register)
and then stalls the refinement path; the halves and the drop counters then take the overflow.

APB
---

The slave follows AMBA APB (version 2 signals with ``pready`` and ``pslverr``). Addresses are byte
addresses of 32-bit registers; ``apb_paddr[1:0]`` is ignored. The slave starts a transfer on
``apb_psel`` and inserts wait states until it completes, so it reads no ``apb_penable``: a master
that follows the protocol has ``apb_penable`` at 1 in every cycle in which ``apb_pready`` can be 1.
An access that a core reset neither refuses nor cuts has 4 wait states when two or more idle
``pclk`` cycles come before its setup cycle, 4 or 5 after one idle cycle, and 5 or 6 after none,
because the bridge first waits for the previous access's acknowledge to clear. An access whose
setup cycle is the first or second ``pclk`` cycle after ``presetn`` rises has 2 or 1 more, because
the slave leaves the APB reset two ``pclk`` rising edges after ``presetn`` rises and starts such an
access in its access phase. ``apb_prdata`` is 0 except in the cycle that completes a read without
error.

An access ends with ``apb_pslverr`` and has no effect when:

* the address is not in the table below;
* it writes a read-only register;
* it writes ``UCODE_ADDR``, ``UCODE_LO``, ``UCODE_HI`` or ``SEQ_PC`` while ``STATUS.HALTED`` is 0;
* it writes ``PRE_DATA_HI`` while ``STATUS.SWAP_PENDING`` is 1;
* it starts 4 or more ``pclk`` cycles after ``rst_core_n`` falls and no more than 2 ``pclk``
  cycles after the core side has left reset (then it completes in its first access cycle).

An access starts at the ``pclk`` rising edge that ends its setup cycle. The core side leaves reset
at most 48 ``clk_core`` cycles after ``rst_core_n`` rises (:doc:`specification`, Core reset). An
access that starts 3 or more ``pclk`` cycles after that is served, and one that starts between 2
and 3 ``pclk`` cycles after it may be refused or served.

Registers
~~~~~~~~~

All registers are cleared by a core reset. ``presetn`` changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 67

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x50504501
   * - 0x004
     - CTRL
     - RW
     - [0] RUN: 1 starts the halted sequencer at ``SEQ_PC``, 0 halts it at the end of the current
       word, or at once on a word that waits for a burst. A write of 1 while ``STATUS.HALTED`` is 0 does not restart the program, and only
       cancels a halt that has not yet taken effect
   * - 0x008
     - STATUS
     - RO
     - [0] HALTED, [1] SWAP_PENDING, [2] ACTIVE_BANK (the active training macro), [3] BUSY (a burst is
       taken and not yet released), [4] HALF_A_FREE, [5] HALF_B_FREE, [12:8] PC (the word being run,
       and once halted the word to run next)
   * - 0x00C
     - COMMAND
     - WO
     - write 1 to act: [0] SWAP (request a training macro swap), [1] SEED_CLEAR (clear every seed
       valid flag), [2] COUNTER_CLEAR (clear the six counters); reads as 0
   * - 0x010
     - SYNC_LO
     - RW
     - sync word, sign word bits 31:0 (symbols 0 to 7)
   * - 0x014
     - SYNC_HI
     - RW
     - sync word, bits 63:32 (symbols 8 to 15)
   * - 0x018
     - SYNC_THRESHOLD
     - RW
     - [8:0] least peak metric for a found sync word (0 to 128; above 128 nothing is found)
   * - 0x020
     - PRE_ADDR
     - RW
     - [6:0] word address in the loading training macro (slot x 32 + word)
   * - 0x024
     - PRE_DATA_LO
     - RW
     - staging, sign word bits 31:0
   * - 0x028
     - PRE_DATA_HI
     - RW
     - a write commits {written value, PRE_DATA_LO} to the loading macro at ``PRE_ADDR`` and adds 1
       to ``PRE_ADDR`` (mod 128); reads give the last written value
   * - 0x030
     - UCODE_ADDR
     - RW
     - [4:0] microcode store address
   * - 0x034
     - UCODE_LO
     - RW
     - a write sets staging bits 31:0; a read gives bits 31:0 of the store word at ``UCODE_ADDR``
   * - 0x038
     - UCODE_HI
     - RW
     - a write of [15:0] commits {[15:0], staging} as the 48-bit word at ``UCODE_ADDR`` and adds 1
       to ``UCODE_ADDR`` (mod 32); a read gives bits 47:32 of the store word at ``UCODE_ADDR``
   * - 0x03C
     - SEQ_PC
     - RW
     - [4:0] the address at which ``CTRL.RUN`` starts the sequencer; reads give the value written
   * - 0x040
     - BURSTS_DONE
     - RO
     - [15:0] records loaded into the record register by EMIT
   * - 0x044
     - DROP_OVERRUN
     - RO
     - [15:0] bursts with no free half
   * - 0x048
     - DROP_NO_WORD
     - RO
     - [15:0] bursts with no schedule word in their window
   * - 0x04C
     - DROP_NO_SYNC
     - RO
     - [15:0] bursts whose sync word was not found
   * - 0x050
     - DROP_SHORT
     - RO
     - [15:0] bursts cut by the next burst start
   * - 0x054
     - WORDS_LOST
     - RO
     - [15:0] schedule words that no burst paired (replaced by a newer word, removed at a burst
       start or aged out)
   * - 0x058
     - SEQ_NUMBER
     - RO
     - [7:0] the sequence number that the next burst start will take

The register bits not listed read as 0, and writes to them are ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - resource
     - outcome
   * - sample buffer half
     - capture writes only a half in the capture state and replay reads only the busy half, so they
       never meet
   * - seed table entry
     - only the sequencer reads and writes it, one access at a time, in program order; a read after
       a write of the same ONU returns the written estimate. SEED_CLEAR in the same ``clk_qtr`` cycle
       as a seed write, or as the first cycle of a seed read, clears first, so the written ONU stays
       valid and the read gives the default estimate
   * - training macros
     - APB writes go only to the loading macro and passes read only the active one. A swap takes
       effect only between bursts; while it is pending, writes of ``PRE_DATA_HI`` are refused. A
       swap requested while one is pending is merged with it
   * - sync word
     - a write of ``SYNC_LO`` or ``SYNC_HI`` reaches the correlator before the access completes, so
       a burst that starts after the access has completed is searched with the new word. A burst
       whose search (valid cycles 1 to 28) overlaps the write may have groups tested against either
       word
   * - SYNC_THRESHOLD
     - the correlator reads it once, at a burst's decision, so a burst that starts after a write has
       completed is judged with the new value. A burst whose decision comes while the write is in
       progress may be judged with either value
   * - microcode store
     - written only while halted, so the sequencer never fetches a word being written; an APB read
       may meet a fetch and both see the stored word
   * - CTRL.RUN
     - when an APB write and a halting word (FLOW 3) meet in one ``clk_qtr`` cycle, the APB write
       decides the value
   * - counters
     - COUNTER_CLEAR in the same cycle as an increment leaves the counter at 0
   * - record register
     - EMIT with the register full is ignored; the default program waits for the register first
   * - schedule queue
     - a word and a burst start in one cycle: the held word is paired or removed first, and the
       arriving word is held for the next burst. A word that arrives in the cycle of an age-out is
       held, and ``WORDS_LOST`` gains at most 1 a cycle
   * - halves
     - a half freed in a cycle (by a release, a short burst or a drop) can be taken by a burst that
       starts in the same cycle. A burst whose sync word is not found frees its half for a burst
       that starts in the cycle after its 64th valid cycle. The default program releases a half
       with the EMIT of its burst's record, so when ``est_valid`` is 0 as that record arrives, a
       burst that starts two cycles before ``est_valid`` rises with the record, or later, finds the
       half free, and one that starts earlier is dropped as an overrun if the other half is taken.
       Otherwise the release is tied to no cycle at the ports, and a burst that starts near the end
       of a refinement may find the half free or not
