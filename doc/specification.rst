Marigold-PPE specification
==========================

Marigold-PPE is the burst preamble processor of the upstream receiver in a coherent PON line
terminal. For every upstream burst it estimates the symbol timing, the carrier frequency and phase
and the 2x2 polarization (Jones) matrix from the burst's preamble, and hands the estimate to the
payload equalizer as a 160-bit record. One instance serves one upstream port.

The block is one flat level, ``ppe``, in ASAP7 at 1.0625 GHz, with a second speed grade at
1.125 GHz (:ref:`grade1125`). The ports and registers are specified in the interface description
(:doc:`interface`). This document specifies the function, the arithmetic, the clocking, the resets
and the physical plan. The solver's arithmetic has its own chapter (:doc:`solver`).

.. contents::
   :local:
   :depth: 1

Overview
--------

Upstream bursts are dual-polarization QPSK at 16 GBd. The front-end DSP delivers 16 symbols per
``clk_core`` cycle on ``smp_data``. A burst begins with a preamble of 1,024 symbols (64 valid
cycles). The preamble contains a 16-symbol sync word followed by a known 512-symbol training
sequence.

For each burst:

1. The capture unit writes the preamble into the free half of a ping-pong sample buffer, and pairs
   the burst with a schedule word from the MAC, which names the ONU and the training sequence.
2. The correlator searches the first 463 symbols for the sync word and gives its position.
3. The sequencer reads the ONU's last estimate from the seed table, or the default estimate.
4. Four refinement passes follow. Each pass replays a 512-symbol window through the interpolator,
   the phase rotator and the Jones multiplier, compares the result with the training sequence and
   accumulates gradients and the input covariance. After each pass the solver takes one Newton step
   on timing, frequency, phase and the Jones matrix.
5. The estimate is written back to the seed table and leaves on the east port as a record.

The next burst is captured into the other half meanwhile. Bursts are refined in order, one at a
time.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 66

   * - module
     - clock
     - function
   * - ppe_clock_reset
     - clk_core
     - reset synchronizer, clock dividers, test bypass muxes, reset sequencing
   * - ppe_capture
     - clk_core
     - registers the west bus, frames bursts, pairs schedule words, owns the halves, writes the buffer
   * - ppe_correlator
     - clk_core
     - 16 complex sign-bit correlations a cycle, peak search, sync decision
   * - ppe_sample_buffer
     - clk_core
     - four 64x256 macros as two halves
   * - ppe_sched_queue
     - clk_core
     - one schedule word with its age
   * - ppe_replay
     - clk_half
     - reads the window, gives ``REPLAY_WIDTH`` + 1 consecutive symbols a cycle
   * - ppe_interp
     - clk_half (gated)
     - linear interpolation of each lane
   * - ppe_rotator
     - clk_half (gated)
     - phase accumulator, sine and cosine table, complex rotation
   * - ppe_jones
     - clk_half (gated)
     - 2x2 complex multiply of each lane
   * - ppe_accum
     - clk_half (gated)
     - error against the training sequence, gradients and covariance
   * - ppe_preamble_store
     - clk_half
     - two 128x64 macros, one active and one loading
   * - ppe_solver
     - clk_qtr
     - Newton step, estimate registers
   * - ppe_sequencer
     - clk_qtr
     - horizontal microcode, 32 x 48-bit store
   * - ppe_seed_table
     - clk_qtr
     - one 128x64 macro and 64 valid flags
   * - ppe_output
     - clk_qtr to clk_core
     - record register and the east valid/ready port
   * - ppe_apb
     - pclk to clk_qtr
     - APB slave, bridge, configuration and status registers

``REPLAY_WIDTH`` (W below) is the number of symbols that the refinement path handles in each
``clk_half`` cycle. It may be 1, 2 or 3. The block is built at W = 1, the width at which the placed
standard-cell count comes nearest the planned 52,000 (the implementation record in ``runs/`` gives
the counts at each width).

Data formats
------------

Samples
~~~~~~~

Symbol k of a cycle (k = 0 is first in time) is ``smp_data[32k+31:32k]``. Its bytes, from the low
end, are X.I, X.Q, Y.I and Y.Q, each a signed two's-complement number. The nominal amplitude of a
QPSK component is 64.

Within a burst, symbol n (n = 0 to 1023) is symbol n mod 16 of the burst's valid cycle n / 16,
counted from the cycle that carries ``smp_start``.

A symbol's sign bits are the most significant bits of its four bytes. A sign word packs 16 symbols
into 64 bits: symbol k occupies bits 4k+3 to 4k as Y.Q, Y.I, X.Q, X.I (X.I lowest). A set bit means
a negative component. The sync word and the training sequence are stored as sign words.

Schedule word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - onu
     - ONU number, 0 to 63
   * - 7:6
     - slot
     - training sequence slot, 0 to 3
   * - 23:8
     - tag
     - burst tag, returned in the record

Estimate
~~~~~~~~

The estimate is 128 bits. It is the seed table's entry and the low part of the record.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - tau, timing offset
     - signed, symbols, 10 fraction bits (Q6.10)
   * - 31:16
     - freq, frequency offset
     - signed, units of 2 pi / 2^20 radians per symbol
   * - 47:32
     - phase
     - unsigned, units of 2 pi / 2^16 radians
   * - 57:48, 67:58
     - J00 real, imaginary
     - signed, 7 fraction bits (Q3.7)
   * - 77:68, 87:78
     - J01 real, imaginary
     - as J00
   * - 97:88, 107:98
     - J10 real, imaginary
     - as J00
   * - 117:108, 127:118
     - J11 real, imaginary
     - as J00

The default estimate is tau = 0, freq = 0, phase = 0 and J = identity (J00 real = J11 real = 128,
all other parts 0).

Record
~~~~~~

``est_data[127:0]`` is the estimate after the fourth solve. ``est_data[133:128]`` is onu,
``est_data[135:134]`` slot, ``est_data[143:136]`` the burst sequence number and
``est_data[159:144]`` the tag. The sequence number counts every accepted ``smp_start``, including
those of bursts that are dropped, modulo 256, starting at 0 after a core reset. A gap in the
sequence numbers tells the equalizer that bursts were dropped (see :ref:`drops`). The equalizer
matches a record to its payload by the tag.

Capture and the sample buffer
-----------------------------

The west bus is registered once. A burst starts on a cycle with ``smp_valid`` and ``smp_start``
both 1; ``smp_start`` without ``smp_valid`` is ignored. The capture unit writes the burst's first
64 valid cycles, cycle c to word c of a free half: symbols 0 to 7 of the cycle to bits 255:0
(macro u_sbuf_a0 or u_sbuf_b0) and symbols 8 to 15 to macro u_sbuf_a1 or u_sbuf_b1. Cycles with
``smp_valid`` 0 are skipped. Valid cycles after the 64th are payload and are ignored until the next
``smp_start``.

Each half is in one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves when
   * - free
     - holds nothing
     - a burst starts in it
   * - capture
     - being written
     - the 64th word is written and the correlator has decided (to ready or free), or another
       ``smp_start`` arrives (to free, counted as short)
   * - ready
     - captured, sync found, waiting for the refinement path
     - the sequencer takes it (to busy)
   * - busy
     - being refined
     - the sequencer releases it (to free)

A new burst takes half A if it is free, else half B if it is free. With no free half the burst is
dropped and counted as an overrun. Ready halves are taken in the order in which their bursts
started. A macro is written only by capture and read only by replay, and never both in one cycle,
because capture writes only a half in the capture state and replay reads only the half in the busy
state.

Correlator
----------

The correlator finds the sync word in each burst. It is insensitive to the carrier phase and to
the polarization state, because neither is known before refinement.

Let r_a(n) be the sign symbol of received polarization a (X or Y) at burst symbol n, and c_b(k)
that of sync polarization b at sync symbol k, each taken as (+-1) + j(+-1) from its sign bits. For
each position p = 0 to 447:

.. math::

   C_{ab}(p) = \sum_{k=0}^{15} r_a(p+k)\,\overline{c_b(k)}, \qquad
   M(p) = \sum_{a,b \in \{X,Y\}} \left(|\mathrm{Re}\,C_{ab}(p)| + |\mathrm{Im}\,C_{ab}(p)|\right)

In bits, with ``^`` for exclusive or and sums over k = 0 to 15:

* Re C_ab = 32 - 2 x sum(rI ^ cI + rQ ^ cQ)
* Im C_ab = 2 x sum(rI ^ cQ) - 2 x sum(rQ ^ cI)

M(p) is an even number from 0 to 128, because each term of C_ab adds 2 to the magnitude of its
real or its imaginary part. The position p* is the smallest p with the largest M(p).
The sync word is found when M(p*) is at least ``SYNC_THRESHOLD``. Otherwise the burst is dropped and
counted, and its half is freed.

A random 448-position search of random data reaches a peak of about 84 to 88, and a true sync word
at a timing offset near half a symbol and a phase near 45 degrees can fall to about 76. Choose a
sync word with low correlation sidelobes (the test vectors use 0xb176b1faacee807f). The threshold
trades missed sync words against bursts of noise that pass as found; the test vectors use 64, and
92 in the case that must find nothing.

Positions 16(c-1) to 16(c-1)+15 are tested while valid cycle c (c = 1 to 28) is captured, using
cycles c-1 and c. The decision is ready a fixed number of cycles after cycle 28, well before the
capture ends.

Schedule words
--------------

The MAC sends each burst's schedule word at least 16 and at most L_max ``clk_core`` cycles before
the burst's ``smp_start`` (the lead, counted between the two ports' cycles), and no earlier than the
``smp_start`` cycle of the slot scheduled before it, whether that slot's burst comes or not. L_max
depends on W so that it stays below the closest burst spacing S_min (see :ref:`latency`):

.. math::

   L_{max} = \min\left(2048,\ 128 \left\lfloor \frac{S_{min} - 64}{128} \right\rfloor\right)

.. list-table::
   :header-rows: 1

   * - W
     - S_min (cycles)
     - L_max (cycles)
   * - 1
     - 4,648
     - 2,048
   * - 2
     - 2,600
     - 2,048
   * - 3
     - 1,920
     - 1,792

The schedule queue holds one word, with its age in ``clk_core`` cycles since the cycle in which it
arrived (age 0 in that cycle's successor counts as a lead of 1).

* At a burst start, the held word is paired with the burst if its lead lies within 16 to L_max. The
  held word leaves at every burst start, and one with a lead under 16 is counted as lost.
* A burst start with no paired word is dropped and counted. It still takes a sequence number.
* A word that arrives while another is held replaces it, and the replaced word is counted as lost.
  A word that arrives in the cycle of a burst start is taken after that burst has been paired or
  dropped, so it waits for the next burst.
* A word that no burst has paired by its lead of L_max is removed in that cycle and counted as lost.

Because of the MAC's rule, a word that arrived before a burst start belongs to that burst or to an
earlier slot, and a word that arrives after it belongs to a later slot. A word whose burst does not
come (a silent slot) is therefore replaced by the next slot's word, removed at the next burst start
or aged out, and a missing or late word leaves only its own burst without a word. One case cannot be
told from a normal one: when a slot's word is missing and the previous slot's burst did not come,
the burst is paired with the previous slot's word, unless that word has aged out.

.. _drops:

Dropped bursts and counters
---------------------------

Each accepted ``smp_start`` increments the sequence number and ends in exactly one of the outcomes
below. The checks are made in the order listed.

.. list-table::
   :header-rows: 1

   * - outcome
     - counter
     - when
   * - no schedule word
     - ``DROP_NO_WORD``
     - at the burst start, no word in the window
   * - overrun
     - ``DROP_OVERRUN``
     - at the burst start, no free half (the paired word is consumed)
   * - short
     - ``DROP_SHORT``
     - another ``smp_start`` before the 64th valid cycle
   * - no sync
     - ``DROP_NO_SYNC``
     - M(p*) below the threshold
   * - estimate
     - ``BURSTS_DONE``
     - EMIT loads the record into the record register

Lost schedule words count in ``WORDS_LOST``. Each counter is 16 bits and wraps.

Refinement pass
---------------

A pass replays 512 symbols of the busy half. All arithmetic is two's complement and exact unless a
rounding or saturation is stated; ``>>>`` is an arithmetic shift right.

Window
~~~~~~

With tau from the active estimate, tau_int = tau >>> 10 and mu = tau[9:2] (an unsigned number, 0 to
255), the window starts at n0 = p* + 16 + tau_int. When n0 lies outside 0 to 510, it is clamped to
that range and mu is taken as 0. Symbol i of the window (i = 0 to 511) uses burst symbols n0 + i
and n0 + i + 1.

Interpolator
~~~~~~~~~~~~

For each of the four components:

   x(i) = (256 s(n0+i) + mu (s(n0+i+1) - s(n0+i)) + 32) >>> 6

x is a signed 10-bit number with 2 fraction bits, so the nominal amplitude is 256.

Rotator
~~~~~~~

The phase of symbol i is theta(i) = (16 phase + i freq) mod 2^20, with phase and freq from the
active estimate. The table index is a = theta(i)[19:12], and the table holds
C(a) = floor(256 cos(2 pi a / 256) + 0.5) and S(a) = floor(256 sin(2 pi a / 256) + 0.5), signed
10-bit numbers. Each polarization is rotated by exp(-j theta):

* uI = (xI C + xQ S + 128) >>> 8
* uQ = (xQ C - xI S + 128) >>> 8

u is a signed 11-bit number. The rotation is a scalar, so it commutes with the Jones multiply. It is
applied first so that the Jones gradient can use the rotated input directly.

Jones multiplier
~~~~~~~~~~~~~~~~

   yX = J00 uX + J01 uY, yY = J10 uX + J11 uY

Each real part of the complex sums, for example
xI = J00r uXI - J00i uXQ + J01r uYI - J01i uYQ, is rounded as (sum + 64) >>> 7 and saturated to a
signed 12-bit number (-2048 to 2047).

Compare and accumulate
~~~~~~~~~~~~~~~~~~~~~~

The training sequence gives d(i), each component +256 for a clear sign bit and -256 for a set one,
and sigma = +1 or -1 with the same sign. The error is e = y - d (signed 13 bits). Over the window
the accumulator forms, exactly:

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - sum
     - definition
     - width
   * - GP
     - sum over i of eps(i), eps(i) = sum over X, Y of (sigmaI yQ - sigmaQ yI)
     - signed 24
   * - GF
     - sum over i of i eps(i)
     - signed 32
   * - GT
     - sum over i = 1 to 511, over X and Y, of sigmaI(i-1) yI(i) + sigmaQ(i-1) yQ(i) - sigmaI(i) yI(i-1) - sigmaQ(i) yQ(i-1)
     - signed 32
   * - Gab
     - sum over i of e_a conj(u_b), real part eI uI + eQ uQ, imaginary part eQ uI - eI uQ, for a, b in X, Y
     - signed 32 each part
   * - RXX, RYY
     - sum over i of uI^2 + uQ^2 for X and Y
     - signed 32
   * - RXY
     - sum over i of uX conj(uY), real part uXI uYI + uXQ uYQ, imaginary part uXQ uYI - uXI uYQ
     - signed 32 each part

eps is the phase error, GT is a Mueller and Mueller timing error, G is the gradient of the squared
error with respect to J, and R is the input covariance. None of the sums can overflow its width.
The solver chapter gives the Newton step that uses them.

Training sequences
------------------

The preamble store holds four training sequences (slots) of 512 symbols in each of two 128x64
macros: slot s occupies words 32s to 32s+31, word w holding symbols 16w to 16w+15 as a sign word.
One macro is active and the other loading. Passes read the active macro at the slot of the burst's
schedule word. APB writes go to the loading macro.

A swap request is held pending and takes effect in the first ``clk_qtr`` cycle in which no burst is
taken (between the sequencer's release of one burst and its take of the next, or while no burst is
in refinement). A burst therefore sees one training sequence in all four passes. While a swap is
pending, writes of training data end with ``apb_pslverr`` and change nothing.

Seed table
----------

The seed table holds one estimate for each ONU, in words 2n (estimate bits 63:0) and 2n+1 (bits
127:64) of u_seed, and a valid flag for each ONU. A core reset and the ``SEED_CLEAR`` command clear
all valid flags. A seed read of an ONU with a clear flag gives the default estimate. A seed write
sets the flag. Reads and writes come only from the sequencer, one at a time, so no two requests meet
on an entry.

Solver
------

The solver holds the current estimate. A seed read loads it. Each solve takes one Newton step from
the sums of the last pass, under the solve mask of the microcode word that started it, in 18
``clk_qtr`` cycles against a budget of 20. A seed load during a solve wins, and that solve then
writes nothing. The arithmetic is in :doc:`solver`.

Sequencer
---------

The sequencer follows a horizontal microprogram. Each 48-bit word drives every unit's controls in
parallel, and carries its own next address, wait condition and loop control, in the manner of the
control units in *Designing the Control Architecture for Algorithm Specific Custom Processors on
FPGAs* (Bishell, Bailey and Lyons) and *Semi-Automatic Control Unit Generation for Complex VLSI
Designs* (Carrion Schafer and Sarrafzadeh).

Word format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 4:0
     - NEXT
     - branch target
   * - 6:5
     - FLOW
     - 0 go to the next address (31 is followed by 0); 1 go to NEXT; 2 loop: if the loop counter is
       not 0, decrement it and go to NEXT, else go to the next address; 3 halt (clears ``CTRL.RUN``)
   * - 9:7
     - WAIT
     - 0 none; 1 a burst is ready; 2 seed access done; 3 pass done; 4 solve done; 5 output free;
       6 and 7 reserved (act as 0)
   * - 15:10
     - COUNT
     - value for the loop counter
   * - 16
     - TAKE
     - take the oldest ready burst (its half, sync position, onu, slot, tag and sequence number)
   * - 17
     - SEED_READ
     - read the burst's ONU entry into the solver's estimate
   * - 18
     - PASS
     - copy the solver's estimate into the active coefficients, clear the sums and run a pass
   * - 19
     - SOLVE
     - start a solve
   * - 20
     - SEED_WRITE
     - write the solver's estimate to the burst's ONU entry
   * - 21
     - EMIT
     - load the record register from the solver's estimate and the burst's fields
   * - 22
     - RELEASE
     - free the burst's half
   * - 23
     - LOAD
     - load the loop counter from COUNT
   * - 27:24
     - MASK
     - solve mask: bit 24 tau, 25 freq, 26 phase, 27 J
   * - 47:28
     - reserved
     - written as 0, no effect

Execution
~~~~~~~~~

When the sequencer enters a word, it issues the word's action bits once, in that first
``clk_qtr`` cycle, and then holds the word until its wait condition is true. A condition on an
operation that the same word started (seed access, pass, solve) waits for that operation's end;
otherwise it waits for the unit to be idle. The FLOW field then picks the next word, which is
entered in the following cycle. The actions of one word act in the order of their bits, so a
SEED_READ in the word that takes a burst reads that burst's ONU, and an EMIT after a SEED_WRITE
carries the estimate that was written. SEED_READ, SEED_WRITE, PASS and SOLVE start operations that last several cycles; they start in
bit order but do not wait for each other, so a word should start at most one of them. An action
whose unit cannot act is ignored: TAKE with no ready burst or with a burst already taken, EMIT with
the record register full, PASS or SOLVE with no burst taken or while the previous one runs,
SEED_READ or SEED_WRITE while a seed access runs, and RELEASE of a burst taken in the same word.
EMIT, SEED_READ and SEED_WRITE with no burst taken are not ignored. They act on the ONU and fields
of the last burst taken (zeros after a core reset), and such an EMIT sends a record and counts in
``BURSTS_DONE``, so a program must issue them only while a burst is taken. The default program waits
first, so it never issues one.

``CTRL.RUN`` set to 1 starts the sequencer at the address in ``SEQ_PC``. Cleared, the sequencer
halts at the end of the current word (when its wait condition is true), or at once when the word
waits for a burst (WAIT 1), and ``STATUS.HALTED`` rises. After a halt at the end of a word,
``STATUS.PC`` shows the word that the FLOW field picked, with the loop counter updated as for a word
that goes on (for FLOW 3, the next address). After a halt at once, it shows the waiting word, whose
actions a resume issues again. Either way it is the word to run next, so you resume a program by
writing ``SEQ_PC`` with ``STATUS.PC`` and then ``CTRL.RUN`` = 1. ``SEQ_PC`` keeps the value last
written.
While halted, ``SEQ_PC`` may be written and the store may be loaded. After a core reset the store
holds zeros, the sequencer is halted and ``SEQ_PC`` is 0.

Default program
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - addr
     - word
     - fields
   * - 0
     - 0x000000000080
     - WAIT 1 (burst ready)
   * - 1
     - 0x000000830D00
     - TAKE, SEED_READ, LOAD, COUNT 3, WAIT 2
   * - 2
     - 0x000000040180
     - PASS, WAIT 3
   * - 3
     - 0x00000F080242
     - SOLVE, MASK 15, WAIT 4, FLOW 2, NEXT 2
   * - 4
     - 0x000000000280
     - WAIT 5 (output free)
   * - 5
     - 0x000000700120
     - SEED_WRITE, EMIT, RELEASE, WAIT 2, FLOW 1, NEXT 0

The word values are generated from the fields by the reference model, which also checks this
table.

Output
------

EMIT loads the clk_qtr record register. The record crosses to ``clk_core`` by a toggle and is loaded
once into the east port's registers. ``est_valid`` stays 1 with ``est_data`` unchanged until
``est_ready`` is 1 in the same cycle; each record gives exactly one transfer. A skid register lets
``est_ready`` be registered on entry. The record register is free again once its record has reached
the ``clk_core`` side.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - clk_core
     - pin
     - 941.2 ps (1.0625 GHz)
     - 28 / 8 ps
   * - clk_half
     - clk_core divided by 2 on the block
     - 1,882.4 ps
     - 56 / 8 ps
   * - clk_qtr
     - clk_core divided by 4 on the block
     - 3,764.7 ps
     - 112 / 8 ps
   * - pclk
     - pin, asynchronous
     - 10 ns
     - 300 / 8 ps

The clock trees are built to these limits at the slow corner (SS, 0.63 V, 100 C), measured from
the clock pin to every register and macro clock pin:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay
     - skew within the clock, every corner
   * - clk_core
     - at most 350 ps, mean at least 310 ps
     - at most 80 ps
   * - clk_half, clk_qtr
     - at most 420 ps, mean at least 380 ps
     - at most 80 ps

These match the neighbouring blocks' trees. At most 28% of the standard cells may be SLVT cells.

Tree targets
~~~~~~~~~~~~

The caps of 350 and 420 ps and the skew of 80 ps are the requirements'. The floors on the mean
follow from them. The port budgets count from the mean arrival, and the neighbours build their
trees to the same caps, so the mean must stay near the cap. A tree whose sinks spread evenly over
the full 80 ps, with its latest sink at the cap, has its mean at the cap less half the spread:
350 - 80 / 2 = 310 ps for ``clk_core`` and 420 - 80 / 2 = 380 ps for the divided clocks. The
divided trees therefore end about 70 ps after ``clk_core``'s (380 - 310 and 420 - 350), which
paths from ``clk_core`` into a divided clock see as extra hold and paths the other way lose from
setup.

The divided clocks start at the divider flops, so their latest sink is the tap's delay, plus the
divider's clock to output and the bypass mux, plus the divided tree:

.. list-table::
   :header-rows: 1

   * - part
     - plan at SS
     - run r08 at SS
   * - tap on the ``clk_core`` trunk
     - at most 110 ps
     - 73 ps
   * - divider flop and bypass mux (fast cells)
     - about 70 ps
     - 94 ps to ``clk_half``, 105 ps to ``clk_qtr`` (mux outputs at 167 and 178 ps)
   * - divided tree, 2,100 to 2,700 sinks like ``clk_core``'s, five buffer levels of about 48 ps
     - about 240 ps
     - 172 to 236 ps
   * - latest sink
     - 420 ps
     - 403.0 ps

The tap limit is the remainder, 420 - 70 - 240 = 110 ps. In run r08 the divider and its muxes take
24 to 35 ps more than planned, which the shallower divided trees make up. The flow added no delay
buffers at the divided roots. It sped up the repeaters on the latest ``clk_half`` branches and
lifted its earliest leaves, so the latest divided sink ends 17 ps under the cap.

Clock balance in scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift both muxes pass ``clk_core``, so ``clk_core``'s domain holds all three trees, 7,208
register and SRAM clock pins. It keeps ``clk_core``'s own targets in that mode: every sink at most
350 ps at SS, and a spread of at most 80 ps at every corner. The divided trees below the muxes are
the same in both modes, so each tree's shift arrivals are its functional ones moved by the lead of
the mux's bypass input (B1) over its divided input (A1):

   shift latest = functional latest - (A1 arrival - B1 arrival)

Each bypass input hangs on a small buffer of its own on the ``clk_core`` pin's net, beside the
buffer that clocks the divider flops, so each lead is set by its own buffer. The lead sets a
second cap on each divided tree's functional latest sink, under the 420 ps one: 350 ps less the
4 ps that you keep for routing and extraction, plus the lead.

The windows for the shift latest sink keep each divided tree inside ``clk_core``'s range in
shift: release 1.0's shift latest sinks (412.2 ps for ``clk_half``, 404.4 ps for ``clk_qtr``, at SS)
less a move of 67 to 70 ps and of 60 to 65 ps.

.. list-table::
   :header-rows: 1

   * - at SS
     - ``clk_half``
     - ``clk_qtr``
   * - window for the shift latest sink
     - 342.2 to 345.2 ps
     - 339.4 to 344.4 ps
   * - bypass tap, clock-tree step of run r16
     - BUFx2 (regular Vt), 6 um west of the divider's tap
     - BUFx5 (low Vt), 6 um west
   * - lead of the bypass input, functional less shift latest sink, run r16
     - 44.0 ps
     - 53.3 ps
   * - cap on the functional latest sink, 350 - 4 + lead
     - 390.0 ps
     - 399.3 ps
   * - functional latest sink, run r16
     - 387.2 ps
     - 394.9 ps
   * - shift latest sink, run r16 (move against release 1.0)
     - 343.2 ps (69.0 ps)
     - 341.6 ps (62.8 ps)

The earliest sink of the shift domain is a ``clk_core`` sink (287.1 ps in run r16) and the
latest a ``clk_half`` register (343.2 ps), so the domain spreads 56.1 ps at SS and 30.8 ps at FF.
With one population, the register that the shift port budgets count from lies within a few
picoseconds of the mean, whichever tree it sits in.

The clock-tree step chooses each tap by query. It finds the muxes and the divider flops, puts the
divider's buffer and the two bypass buffers beside the tree's root, pads and balances the trees, and
then tries eight small cells (BUFx2 to BUFx5, low and regular Vt) at three places along the pin's
wire for each bypass buffer. It keeps the one whose estimated shift latest sink lands nearest the
window's middle plus the estimate's lead on the sign-off's extraction for that tree, and warns
where that lands outside half the window's width. Run r15 measured leads of 4.4 ps for
``clk_half`` and 8.0 ps for ``clk_qtr``. The spare cells of release 1.3 moved the trees, and run
r25 measured 8.6 and 5.4 ps, with which it had missed both windows by 0.5 and 0.3 ps. The base
aims ``clk_half`` with 5.0 ps, on the window's early side, where the window stage after routing can
bring it in, and ``clk_qtr`` with 5.4 ps. The pin's net is a long wire from the west edge, and each femtofarad at its
end delays every ``clk_core`` sink by about 3.6 ps at SS, so the three buffers are cells with small
inputs that together load the net about as the one BUFx12f that drove the divider and both bypass
inputs in run r12 did (2.1 to 2.3 fF against 2.26 fF). The buffers' reach at the muxes, 77 to 104 ps
at SS, spans both windows with room; were a tree's functional arrivals ever to need a lead that no
buffer gives, the remedy is a faster trunk below the mux, with the same delay moved between the
divider's output and the mux, so that its functional arrivals stay put. No run has needed it.

The leads still vary by about 2 ps from one layout to the next, against windows of 3 and 5 ps: run
r27 missed ``clk_half``'s window by 0.9 ps with r25's leads. The flow therefore sets the windows
again on the routed wires, after the fill and ahead of the repair after routing. It extracts the
layout with the kit's resistance of each cut layer, which reproduces the sign-off's clock arrivals,
measures each divided tree's latest shift sink as the clock-tree check does, and swaps clock cells
on the latest sinks' paths, from the bypass tap down to the leaves, to their twin in the other
threshold voltage. The twin shares the footprint and pins, so no wire moves. It tries each cell
alone, each group of cells on one net, and for a tree that ends too late all the leaf cells of its
late sinks together, and it pairs a swap that overshoots with one the other way. It keeps the
change that lands inside the window, 0.3 ps from each edge, and moves the tree's mean least, and
it keeps ``clk_half``'s functional mean at 380 ps or more, as its shift mean plus the divided
input's lead at the mux. In run r29 it made four ``clk_half`` leaves LVT, which took the latest
shift sink from 346.1 to 344.7 ps and left the functional mean at 382.0 ps, and left ``clk_qtr``
(341.7 ps) as it was.

Moving the divided trees earlier in shift costs hold on paths from ``clk_half`` and ``clk_qtr``
registers into ``clk_core`` registers and SRAM pins, and it moves the shift port reference earlier.
The flow therefore repairs shift-mode hold in a session of its own after the tree and again after
routing, at SS and FF.

The dividers are a 2-bit counter on ``clk_core``. clk_half and clk_qtr are its inverted bits, so
both rise on the ``clk_core`` edge on which the count wraps to 0. Each passes a clock mux that
selects ``clk_core`` when ``test_mode`` is 1. When the synchronized core reset rises, the counter
runs on until it reaches 3 (at most three more cycles, so no divided cycle is cut short) and is then
held at 3, with both divided clocks low, while the reset is asserted. After release both divided
clocks therefore rise first on the same ``clk_core`` edge, the one that takes the count to 0, from
any state and after scan shift.

The divider flops are clocked from an early tap of the ``clk_core`` trunk. They drive clocks only,
take as data only their own count and the synchronized core reset, and are the roots of the
divided trees, so they are left out of ``clk_core``'s skew and mean insertion delay. The reset and
its aged copy come from flops on the balanced tree, so those paths are timed against the tap's
early arrival. The logic's phase flags come from a second 2-bit counter with the same reset on the
balanced ``clk_core`` tree: ``phase_count`` is 3 in the last ``clk_core`` cycle before a
``clk_qtr`` edge, and its bit 0 is 1 in the last cycle before a ``clk_half`` edge.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times: after the clock trees on placement estimates, first in function and
then in shift, and after routing in both modes on the router's own extraction. Each repair pads only
the ends that miss its margin. The stock repair also pads ends that meet the margin narrowly, and in
run r16 that put a delay cell of about 40 ps on 262 sample-buffer writes that had 6 to 15 ps of hold
in hand at the tree step.

Each margin is the difference between the repair's timing and the sign-off's, measured on run r16's
routed layout at FF over every end within 40 ps of hold slack, with the delay of the hold cells on
its path taken out. The margin after routing covers the largest shortfall of the sign-off's reading
against the router's extraction, so that an end that the repair leaves at its margin still holds at
sign-off. The margin at the tree step adds what the placement estimates overrate hold by against the
router's extraction at one end in twenty, and the ends beyond that are completed after routing.

.. list-table::
   :header-rows: 1

   * - repair
     - timing read
     - shortfall against the next reading: median, one end in 100, largest (ps)
     - margin (ps)
   * - after routing, function
     - router's extraction
     - 0.6, 3.3, 5.6 (sign-off)
     - 6
   * - after routing, shift
     - router's extraction
     - 0.7, 4.5, 7.0 (sign-off)
     - 7
   * - after the tree, function
     - placement estimate
     - one end in 20 loses 2.3 (router's extraction)
     - 8.5
   * - after the tree, shift
     - placement estimate
     - one end in 20 loses 2.4 (router's extraction)
     - 9.5

The base and ECO 1 use these margins. The grade and both derivatives pad at the tree step to the
margins after routing (6 and 7 ps), and leave the ends that their extraction then finds short to
the repair after routing, which keeps the capture stage's hold delay within its budget on their
denser logic (run record *r52 to r64*).

The port budgets count from the register whose clock arrives nearest the mean, and the constraints
choose it from the clock arrivals that a session has when it reads them. The repair after routing
loads a layout without parasitics. On the grade and both derivatives it extracts the wires before
it reads the constraints, and the register that it chooses is then the one nearest the mean at SS
and FF at once (3.1 ps before the mean at FF on the low-power derivative's run r64). The base and
ECO 1 read the constraints first, as they were laid out. Read that way, the choice can fall on a
clock pin that the tree reaches earlier at FF than the sign-off's reference (a macro's, 12 ps
earlier, on the low-power derivative's layout), and the repair then pads the sample inputs for a
need that the sign-off does not see (run record *r65 to r67*).

The shift repair at the tree step also reads its constraints before it estimates the wires. On the
compact derivative's run r61 that reference read the capture inputs' hold 4.4 ps lower at FF than
one chosen on the estimates, and after routing the inputs kept 14.9 ps of hold in shift at FF at
the median against the margin of 7 ps. The compact derivative therefore trims the capture stage's
hold cells after routing (below).

The router's extraction reads hold higher than the sign-off's on almost every end. The largest
differences are on the sample-buffer inputs (2.0 ps at the median) and, in shift, on the sample-bus
inputs (2.9 ps at the median), whose port budgets count from the mean clock arrival of each
extraction.

The delay cells come in four sizes at two threshold voltages, and the repair takes whole cells, so a
path a few picoseconds short often gets 30 ps. Three steps fit the delay to the need:

* After each repair at the tree step, every new hold cell steps down (HB4 to HB1, each size at
  regular and then low Vt) while every path through it and every other load of its input net keeps
  the margin at SS and FF.
* Before the shift repair at the tree step, each end that misses shift's margin first steps the hold
  cells on its path up to slower cells, nearest the end first. A step may spend the cell's functional
  setup slack down to 50 ps. The repair then adds cells only where that is not enough.
* After routing, the same step up is limited to regular Vt in place of low Vt, which keeps the cell's
  footprint and its wires, and keeps 30 ps of setup slack.

On the compact derivative the repair after routing also trims the capture stage, ahead of its shift
repair. Each hold cell on a capture input or a sample-buffer write steps down the same cells (the
repair's BUFx2 buffers from regular to low Vt), and at the fastest it is taken out, while every pin
on its nets keeps both modes' margins after routing at SS and FF. The session times shift, and
takes the functional slack of a pin as its shift slack plus the difference that the two modes
showed there before the trim. The nets whose pins moved are routed again, and the shift repair
completes the ends that the new wiring leaves short.

The Liberty of the scan flops has an unconditional hold arc on D beside the arcs conditioned on scan
enable low, so the sign-off times the sample-bus inputs into the capture registers' D pins in shift
too. Scan enable deselects D while shifting, so that need is not real. A hold false path from these
inputs fails the sign-off's rule that a clocked port keeps its hold check (run r18), so the
constraint stands, and shift governs the sample-bus inputs: the shift port budgets count from the
mean over all registers, which lies about 4 ps earlier against the capture registers' clocks than
the functional mean does.

Crossings
~~~~~~~~~

The three synchronous clocks are timed together, and no multicycle path is used. A control going
from a slower to a faster clock is qualified by the registered phase flag in the faster domain, so
that it acts once, in the faster clock's last cycle before the slower edge. An event going from a
faster to a slower clock is a level held until the slower side acknowledges it, or a toggle. A
``clk_core`` register that a divided domain reads changes only in ``clk_core`` cycles that do not end
on that divided clock's rising edge, so the divided domain samples a settled value; simulation,
in which the divided clocks rise after the ``clk_core`` registers have updated, then agrees with
the silicon. The lane clock gate is opened for every clear and coefficient copy, which an assertion checks.

``pclk`` and ``clk_qtr`` are asynchronous. The APB bridge uses a four-phase request and acknowledge
through two-flop synchronizers, with the address, data and direction held in the ``pclk`` domain.
The held registers have no reset and load only when a transfer starts.

Lane clock gate
~~~~~~~~~~~~~~~

The interpolator, rotator, Jones multiplier and accumulator run on a gated ``clk_half``. The gate
is open while a pass runs (including its fill and drain), while the ``clk_half`` reset is asserted,
and in the ``clk_half`` cycles of each clear and coefficient copy. The preamble store, the active
coefficient set, the phase flags and replay run on the free ``clk_half``.

Resets
------

Both reset pins are active low and asynchronous at the pin. Every flop has a synchronous reset,
because the kit's scan flop has no asynchronous one.

Core reset
~~~~~~~~~~

``rst_core_n`` passes a two-flop synchronizer on ``clk_core``. While the synchronized reset is
asserted, the ``clk_core`` logic is reset and the divider is held, so the divided clocks stop.
After release the divider starts, and the ``clk_half`` and ``clk_qtr`` resets, registered in their
own domains, stay asserted for 8 ``clk_qtr`` cycles, so that every divided-clock flop sees its reset
with its clock running. All three domains leave reset on one ``clk_qtr`` edge, at most 48
``clk_core`` cycles after ``rst_core_n`` rises.

``rst_core_n`` must be held low for at least 16 ``clk_core`` cycles with ``clk_core`` running: two
for the synchronizer, one to reset every ``clk_core`` flop, and margin for the synchronizer's
metastable settling.

A core reset alone clears the configuration registers, the microcode store, the counters, the
sequence number, the schedule queue, every half, the seed valid flags and the record registers,
halts the sequencer at address 0 and makes macro 0 the active training macro. It leaves the macros'
contents as they were. From the third ``clk_core`` rising edge after ``rst_core_n`` falls (the
synchronizer's delay) until all three domains have left reset, the ``smp_``, ``sched_`` and
``est_ready`` inputs are ignored and ``est_valid`` is 0.

The APB slave learns of the core reset through a two-flop ``pclk`` synchronizer of the in-reset
flag, so on the ``pclk`` side the reset starts and ends one to two ``pclk`` cycles late. Counted
from the ``pclk`` rising edge that ends its setup cycle, an APB access that starts 4 or more
``pclk`` cycles after ``rst_core_n`` falls, and no more than 2 ``pclk`` cycles after the domains
have left reset, completes in its first access cycle with ``apb_pslverr`` and no effect. An access
that starts 3 or more ``pclk`` cycles after the domains have left reset is served, and one that
starts between 2 and 3 ``pclk`` cycles after may be refused or served. A transfer that the reset
cuts is either done whole or not at all; a waiting APB access ends with ``apb_pslverr``.

APB reset
~~~~~~~~~

``presetn`` passes a two-flop synchronizer on ``pclk`` and must be held low for at least 4
``pclk`` cycles. It resets only the APB slave and the bridge's ``pclk`` side (the request, the
acknowledge synchronizer and the slave's state), never the held address, data and direction. While
it is asserted ``apb_pready`` is 0 from the third ``pclk`` rising edge on. The synchronizer passes
the reset on the second edge and the slave's registers clear on the third, so an access that the
second edge completes still shows ``apb_pready`` at 1, with a read's data on ``apb_prdata``, in the
cycle after it. An APB master keeps its bus idle while its own reset is asserted. An access that
the reset cuts is either done whole (when the request had already reached ``clk_qtr``) or not at
all. The configuration and the rest of the block keep running.

.. _latency:

Latency and throughput
----------------------

A pass replays 512 symbols at W a ``clk_half`` cycle, which is 1024/W ``clk_core`` cycles. A
burst's estimate is ready within

.. math::

   B(W) = 4 \lceil 1024 / W \rceil + 552

``clk_core`` cycles of the port cycle that carries its last preamble symbol: 4,648 at the built
width 1, and 2,600 at W = 2. The bound is shared out as follows.

.. list-table::
   :header-rows: 1

   * - step
     - clk_core cycles at W = 1
     - at W = 2
   * - capture end, correlator decision, take and seed read
     - 16
     - 16
   * - 4 x (fill and drain at most 24, replay 1024/W)
     - 4,192
     - 2,144
   * - 4 x solve and sequencing (at most 20 clk_qtr cycles)
     - 320
     - 320
   * - record and output
     - 8
     - 8
   * - total against the bound
     - 4,536 against 4,648
     - 2,488 against 2,600

The closest burst spacing at which every burst meets the bound is S_min = B(W) cycles between
successive ``smp_start`` cycles: the refinement of one burst then ends before the next burst's
capture does, so no burst waits. A burst that arrives with no free half is dropped and counted.

Floorplan
---------

The die is a rectangle 1.25 times as tall as wide, sized at 54% utilization at the first
floorplan and fixed since. The four 64x256 macros form a 2x2 block against the west edge, centred
on the ``clk_core`` pin. The west column is mirrored so that its pins face east, the east column
faces west, and the channel between them holds the capture registers, the write fan-out and the
replay staging. The correlator lies north and south of the macro block, the lanes run west to east
through the middle, the preamble macros lie beside the accumulators, and the seed macro lies beside
the solver in the north-east, with the sequencer, configuration and APB bridge. Signals route on M2
to M7 (M1 is left to the cells' pins), and M8 and M9 carry power.

Outline
~~~~~~~

The outline was sized from the synthesized width-1 netlist, which holds 51,228 standard cells of
7,425.4 um2, and the seven macros, 7,307.9 um2 (four 64x256 of 33.25 x 46.80 um and three 128x64
of 16.72 x 21.60 um). The core's edges lie on a 2.16 um grid, the smallest common multiple of the
0.054 um site, the 0.27 um row and the 0.048 um M4 track.

.. list-table::
   :header-rows: 1

   * - quantity
     - arithmetic
     - result
   * - core area
     - (7,425.4 + 7,307.9) / 0.54
     - 27,283.8 um2
   * - core width
     - sqrt(27,283.8 / 1.25) = 147.74, to the grid
     - 146.88 um
   * - die width
     - 146.88 + 2 x 2.16 margin
     - 151.20 um
   * - die height
     - 1.25 x 151.20
     - 189.00 um
   * - core height
     - 189.00 - 2 x 2.16 = 184.68, down to the grid
     - 183.60 um
   * - utilization
     - 14,733.3 / (146.88 x 183.60)
     - 54.6%

The run record *r02: floorplan and placement at width 1* fixed this outline (die 28,576.8 um2),
and the locked limits hold the die area to at most 28,577 um2 as a goal. The netlist of run r08
(51,200 cells, 7,433.7 um2) gives the same outline at 54.7%. Placement, the clock trees and hold
repair then raised the utilization to 59.0%, with 57,837 placed cells of 8,508.5 um2 (r08), and
to 59.2% with 58,361 cells of 8,555.7 um2 in release 1.1 (r16). Release 1.2 (r22), with 1,290
fewer hold cells, stands at 58.9% with 57,071 cells of 8,479.7 um2.

Macro sites and the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample bus sets the west half. ``smp_data`` brings 512 bits a cycle, and each column of
macros takes 256 of them: the west column (u_sbuf_a0 over u_sbuf_b0) holds symbols 0 to 7 and the
east column symbols 8 to 15 of every word.

.. list-table::
   :header-rows: 1

   * - quantity
     - arithmetic
     - result
   * - block height
     - the upper macro on the next grid step: 22 x 2.16 + 46.80
     - 94.32 um
   * - lower row
     - centred on the pin at mid-edge: 94.50 - 94.32 / 2 = 47.34, to the grid
     - 47.52 um (upper row 95.04 um)
   * - west pin pitch
     - 516 pins (``smp_data``, ``smp_valid``, ``smp_start``, ``clk_core``, ``rst_core_n``) over 94.32 um
     - 0.18 um, about three M6 tracks
   * - channel logic
     - capture, sample-buffer glue and replay staging, about 5,100 cells at width 1 (run r01)
     - about 660 um2
   * - hold room
     - five BUFx2 of 0.073 um2 on each of 4 x (256 data + 6 address + write enable) = 1,052 inputs
     - 383 um2
   * - channel rows
     - (660 + 383) / 0.70 fill / 94.32 um = 15.8 um, rounded up
     - 16.2 um
   * - channel width
     - 16.2 + 2 x 2.16 row halo
     - 20.52 um
   * - east column
     - 2.16 + 33.25 + 20.52 = 55.93, down to the site grid
     - 55.89 um

The west pins fit over the macro block at their pitch, so the bus crosses the west column on M6,
above the macros' M4 pins, and reaches the channel without a detour. Only the W + 1 symbols that
replay selects leave the channel eastward. Every macro input needs about 55 ps of hold at every
corner, which is why the channel keeps room for five hold buffers on each input.

The three 128x64 macros sit against the east edge at x = 149.04 - 16.72 = 132.32, down to the
site grid 132.30 um. The two preamble macros are centred on the mid-edge with one 2.16 um grid step
between them (71.28 and 95.04 um), so that their facing supply pins share no vias, and the seed
macro sits in the north-east corner at 185.76 - 21.60 = 164.16 um.

Pins
~~~~

``smp_`` is on the west edge over the macro block in bit order, with ``clk_core`` and
``rst_core_n`` at mid-edge. ``sched_``, ``apb_``, ``pclk`` and ``presetn`` are on the north edge,
``est_`` on the east edge, and the test and scan ports on the south edge. The integration notes
(:doc:`integration`) give every pin's edge, layer and place.

Power grid
~~~~~~~~~~

The static drop is held to 2.5% of 0.70 V, 17.5 mV a rail. The grid is sized for the densest
area, the sample-buffer block, where 32 mW of macros in about 7,500 um2 draw 4.5 W/mm2, nearly
three times the die's average. Each bump of a rail serves a 50 x 50 um cell, so there it delivers
4.5 W/mm2 x 2,500 um2 / 0.70 V = 16 mA.

From a 16 um pad in the middle of its cell, a sheet of R ohms a square drops about 0.12 x I x R
at the cell's far corner (a numerical solution of the square cell). M8 and M9 have 0.34 and
0.36 ohm a square (the extraction rules' resistance at their 0.04 um width). Straps of 1.6 um at
a sixth of the bump pitch, 8.33 um, make a sheet of 0.36 x 8.33 / 1.6 = 1.9 ohm a square, which
drops 0.12 x 16 mA x 1.9 = 3.7 mV, about a fifth of the budget. A sixth of the bump pitch puts two
straps of each rail under each of its pads and repeats the same pattern under the other rail's
pads, half a pitch away.

Each lower layer carries a strip's current only to the next strap above it, so its drop is
:math:`i L^2 r / 8`, with i the current for each um of strap, L the distance between feeds and r the
strap's resistance for each um. At 6.4 uA/um2 (4.5 W/mm2 at 0.70 V):

.. list-table::
   :header-rows: 1

   * - layer
     - straps of each rail
     - fed every
     - drop
   * - M8, M9
     - 1.6 um every 8.33 um
     - 50 um (bumps)
     - 3.7 mV
   * - M7
     - 0.544 um every 5.4 um
     - 8.33 um
     - 0.2 mV
   * - M6
     - 0.288 um every 5.4 um
     - 5.4 um
     - 0.2 mV
   * - M5
     - 0.12 um every 5.4 um
     - 5.4 um
     - 0.5 mV
   * - M1 and M2 rails
     - 0.018 um every 0.54 um
     - 5.4 um
     - 0.4 mV
   * - total
     -
     -
     - 5.0 mV (0.7%)

The strap pitch of 5.4 um (twenty rows) keeps the rails, whose drop grows as the square of the
distance between feeds, below half a millivolt. The sum leaves out the vias and the crowding of the
current into the two straps under each pad, which the sign-off's analysis includes. It reads 1.26%
(8.8 mV) on the workload (r08). The 64x256 macros draw their 8 mW each through their M4 supply
pins, so they get a grid of their own, 0.504 um M5 straps every 2.16 um, joined to the M6 straps
above. The 128x64 macros, at 3 mW, get 0.12 um straps at the same pitch.

Spare cells
~~~~~~~~~~~

The layout carries clusters of spare cells, so that a late change of function can be made in the
metal and via masks alone. A cluster holds the gates that small fixes are made of, each with its
inputs tied and its output open:

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - count
   * - inverters
     - INVx1, INVx3
     - 2
   * - buffers
     - BUFx2, BUFx3
     - 2
   * - two-input gates
     - NAND2xp5, NOR2xp33, AND2x2, OR2x2
     - 4
   * - four-input gates
     - NAND4xp75, NOR4xp75
     - 2 each
   * - complex gates
     - AOI22xp5, OAI22xp5
     - 2
   * - parity
     - XOR2xp5, XNOR2xp5
     - 2
   * - hold delay
     - HB1xp67
     - 1
   * - tie cells
     - TIEHIx1, TIELOx1
     - 2
   * - scan flop, in every other cluster
     - SDFHx1
     - 1

A cluster is 19 cells, or 20 with the flop. The gates are LVT, because a late fix joins paths that
are already built, over wires of up to 30 um, and the four-input gates are of the stronger size for
the same reason: on ECO 1's counter paths a NOR4xp25 took about 200 ps at SS to drive such a wire.
The other gates are small, to keep the spares under 2% of the cell area. The tie cells, the hold
cell and the flop are RVT. Every spare's name begins with ``spare_``, followed by the cluster's
number and the cell's role (``spare_012_nand4_1``). The gates and their tie nets are kept from
every repair (dont_touch). The flop has its clock, D, scan input and scan enable on its cluster's
low tie net, so it is on no chain and no clock tree. It is not dont_touch, because the tree builder
stops on a dont_touch register.

The typical late fix is a 16-bit compare against a constant and a gate on an enable. With
four-input gates it takes four gates of the first level, one of the second and a two-input gate.
Since a scan flop has only QN, the first level is NAND4 or NOR4 as the constant's bits fall, so two
such fixes near one register take eight four-input gates of each kind in the worst case, which is
four clusters. The plan sets three rules:

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - a cluster near every register
     - within 15 um of its centre
   * - capacity near every register
     - eight NAND4, eight NOR4, two AND2 and two inverters within 30 um (four clusters)
   * - grid pitch
     - 20 um, and 16 um in tiles where control logic is a quarter of the cells or more

Control logic is the capture unit's control and counters (its sample registers aside), the
schedule queue, the APB bridge and configuration, the sequencer and the output unit, where late
changes fall. The step runs after the first global placement, once its check that every endpoint
is timed has passed, and before the clock trees. It reads the rows and the macros with their
halos from the database, puts each grid point's cluster on the nearest pair of stacked rows that
clears every macro halo (the channel between the sample-buffer columns included), drops a point
within half a pitch of one already placed, and then adds a cluster beside the register that is
farthest from one, or has the fewest within reach, until every register meets both rules. It aims
0.5 um inside the distance and 1 um inside the reach, because detailed placement still moves the
registers (without that margin, run r25 ended with one register 15.11 um from a cluster and two
with three clusters in reach). Detailed placement then legalizes the clusters with the rest.

The capacity rule sets the count, and the spares are planned at about 2.6% of the cells and under
2% of their area. The 15 um distance alone needs about 55 clusters on this floorplan, but eight
NAND4 and eight NOR4 within 30 um of every register need 75 to 78 (runs r24 and r29), because the
rule counts both kinds of four-input gate in the worst case. The first estimate of release 1.3,
about 1.5% of the cells, counted only 42 clusters of 18 cells on a 20 um grid.

In the base layout of release 1.3 (run r29), 62 grid clusters and 16 added beside registers make
78 clusters of 1,521 cells. The spare report measures every register within 13.98 um of a cluster
and at least eight NAND4 and eight NOR4 within 30 um of each. A 20 um grid alone (55 clusters)
would leave 464 registers with fewer than four clusters within 30 um. The spares are 2.60% of the
routed layout's 58,579 cells and 1.94% of their area (167.7 of 8,625.6 um2). The spare report
holds the share of the cells between 2% and 3% and the share of the area under 2%.

Test
----

Scan replaces every flop by a scan flop after the floorplan and stitches 16 chains by location:
chains 0 to 14 hold the flops of ``clk_core`` and its divided clocks (which are ``clk_core`` in
shift), balanced within 10%, and chain 15 holds the ``pclk`` flops. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and ``scan_out[i]`` is the chain's last output gated by
``scan_en``, so that it is 0 in function and starts no functional path. In shift mode ``test_mode``
and ``scan_en`` are 1, and ``clk_core`` and ``pclk`` run at 100 MHz, with ``clk_core``'s whole
domain held to ``clk_core``'s insertion cap and skew limit (Clock balance in scan shift). Every
data port then has an input or output budget of 4.0 ns from the mean clock arrival (on
``clk_core``, or ``pclk`` for the APB ports and chain 15): 40% of the period goes to the tester and
the chip's scan routing, and the rest to the wire and buffers between the port and its register.

.. _grade1125:

1.125 GHz grade
---------------

Some line cards run the chip's clock generator at 1.125 GHz, so that the same 16 symbols a cycle
carry up to 18 GBd. For them the block has a second speed grade. It is a mask set of its own, laid
out again from synthesis, and it drops into the same place on the chip as release 1.3's block. A new
mask set carries the function that ships, so the grade is ECO 1's RTL (the loss counters stop at
0xFFFF and ``ID`` reads 0x50504502) with two changes to the correlator, each a patch applied after
ECO 1's. Release 1.3's base and ECO 1 stay as they are and keep their sign-off.

The grade is built in a folder of its own:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - make target
     - what it does
   * - ``grade1125-source``
     - copies ECO 1's patched copy and applies the grade's patches in the order of the grade's
       series, refusing any hunk that needs fuzz
   * - ``grade1125-synth``
     - synthesizes the copy at the grade's period with the base's synthesis script
   * - ``grade1125-layout``
     - lays the grade out to GDS with the grade's layout settings
   * - ``grade1125-checks``
     - runs the own checks and the spare report on the grade's layout
   * - ``handoff-grade1125``
     - writes the grade's hand-off views and compares its LEF with release 1.3's

``make signoff`` lays the grade out after ECO 1 and signs it off with the grade's sign-off
configuration. That configuration includes the grade's locked limits, which stand on their own
with the grade's periods, every port budget, the goals and the macros' power at the grade's clock.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
   * - clk_core
     - 888.88 ps (1.125 GHz)
     - 28 / 8 ps
   * - clk_half
     - 1,777.76 ps
     - 56 / 8 ps
   * - clk_qtr
     - 3,555.52 ps
     - 112 / 8 ps
   * - pclk
     - 10 ns
     - 300 / 8 ps

The constraints use 888.88 ps, 1.125 GHz rounded down, so that four periods fit within the
3,555.6 ps of ``clk_qtr``. The uncertainties are those of release 1.3, because they come from the
clock generator's jitter and the divider and not from the period. Scan shift does not change.

Every stage that reads the constraints takes ``clk_core``'s period from one setting,
``PPE_CORE_PERIOD``, which the grade's make targets and its sign-off configuration give as
888.88 ps. Without it the constraints time the base's 941.17 ps, and the grade's layout settings
stop the flow. The ``set_max_delay`` bounds of the ``pclk`` crossings and of the reset pins follow
the same setting, so they are one period of the grade in both modes, and the grade's locked limits
hold the longest ``set_max_delay`` to 0.8889 ns.

The port budgets stay the same in picoseconds, so that the neighbours' port timing does not
change. Inside the block a port path then has the period less its budget and ``clk_core``'s
setup uncertainty:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - inside the block at 1.0625 GHz
     - at 1.125 GHz
   * - smp_data, smp_valid, smp_start
     - input 400 ps
     - 513.2 ps
     - 460.9 ps
   * - sched_data, sched_valid
     - input 350 ps
     - 563.2 ps
     - 510.9 ps
   * - est_ready
     - input 500 ps
     - 413.2 ps
     - 360.9 ps
   * - est_data, est_valid
     - output 450 ps
     - 463.2 ps
     - 410.9 ps

The shift mode's port budgets of 4.0 ns stay the project's own setting, as in the base, and the
grade has mode settings of its own, which also give each mode the grade's period. The insertion
delays, means and skew of the trees, ``clk_core``'s whole domain in shift and the divided trees'
shift windows keep the limits of release 1.3 (Tree targets, Clock balance in scan shift).

Setup budget
~~~~~~~~~~~~

A setup path loses the period's change, 52.3 ps, once for each ``clk_core`` period that it spans
from its launch edge to its capture edge:

.. list-table::
   :header-rows: 1

   * - setup relation
     - span
     - loss
   * - into ``clk_core``, and from ``clk_core`` into a divided clock
     - 1
     - 52.3 ps
   * - ``clk_half`` to ``clk_half`` or ``clk_qtr``, ``clk_qtr`` to ``clk_half``
     - 2
     - 104.6 ps
   * - ``clk_qtr`` to ``clk_qtr``
     - 4
     - 209.2 ps

Release 1.3's base (run r29) at SS in function, and the same paths at 888.88 ps:

.. list-table::
   :header-rows: 1
   :widths: 11 11 7 13 13 45

   * - launch
     - capture
     - span
     - r29 at 941.17 ps
     - at 888.88 ps
     - worst path
   * - clk_half
     - clk_half
     - 2
     - +72.4 ps
     - -32.2 ps
     - u_jones/rotated_aligned to u_accum/stage_gradient
   * - clk_core
     - clk_core
     - 1
     - +29.3 ps
     - -23.0 ps
     - u_correlator/lane_counts to u_correlator/metric
   * - clk_qtr
     - clk_core
     - 1
     - +31.7 ps
     - -20.6 ps
     - u_apb/u_config/sync_word to u_correlator/lane_counts
   * - clk_half
     - clk_qtr
     - 2
     - +179.8 ps
     - +75.2 ps
     -
   * - clk_half
     - clk_core
     - 1
     - +225.4 ps
     - +173.1 ps
     -
   * - clk_qtr
     - clk_half
     - 2
     - +285.8 ps
     - +181.2 ps
     -
   * - clk_core
     - clk_qtr
     - 1
     - +245.6 ps
     - +193.3 ps
     -
   * - clk_qtr
     - clk_qtr
     - 4
     - +1,001.7 ps
     - +792.5 ps
     -

The ``clk_half`` lane group (the Jones multiply into the accumulator's gradient registers) is
therefore the first to close, and the two correlator groups come next. The worst ``clk_qtr`` paths
are crossings from ``clk_half``, which lose 104.6 ps and not 209.2 ps. The grade's target is setup
at SS in function of at least +10 ps, the room that a later metal ECO needs, and hold above zero at
SS and FF in both modes.

The ``clk_core`` period at which the worst path at SS in function would have zero slack is the
largest, over the setup relations, of the period less the relation's worst slack divided by its
span. The period less the slack alone is right only for a span of 1. The run records give it for
both grades from the sign-off's reports, with no sweep:

.. list-table::
   :header-rows: 1

   * - run
     - zero-slack period
     - from
   * - r22, release 1.2
     - 908.7 ps
     - clk_qtr to clk_core
   * - r29 and r30, release 1.3
     - 911.9 ps
     - clk_core to clk_core (``clk_half``'s own is 905.0 ps)
   * - r32, the grade's first trial
     - 860.4 ps
     - clk_qtr to clk_core

Closing setup
~~~~~~~~~~~~~

Placement timing uses ideal clocks, which misread the crossings. The divided trees end about 70 ps
after ``clk_core``'s, so a ``clk_qtr`` to ``clk_core`` path, such as the sync word into the lane
counts, loses about 57 ps after the tree, which placement does not see. The sample buffer's macros
are clocked about 44 ps ahead of ``clk_core``'s mean, so the writes into them read too good. The
grade's layout settings therefore set these planned latencies on the clocks before global
placement and before the repair after it (``clk_half`` and ``clk_qtr`` +70 ps, the sample-buffer
macros' clock pins -44 ps), and the clock-tree step's propagated clocks replace them. Placement is
judged with the latencies and confirmed after the tree with propagated clocks.
``make grade1125-relations`` prints the setup relations of a stage, with the latencies before the
tree, and the worst ends of those two classes beside them.

The means of closing setup come in this order:

1. Synthesis at the grade's period, with the base's script.
2. The threshold-voltage budget (below).
3. The two correlator changes in the RTL (below), ahead of any placement work on the correlator.
4. Placement, with the floorplan's regions and macro sites refined within the same outline and pins.
5. Useful skew within the trees' limits, judged only after the tree.

An RTL change for the ``clk_half`` lane group needs a report that the other means cannot close it.
The locked burst latency of 4,648 cycles and throughput of 215.0 bursts a million cycles hold for
the grade, so the four passes can gain at most 44 cycles a burst, and one more ``clk_half`` stage
in the lanes costs 8 of them.

Run r32, the grade's first trial, synthesized ECO 1's copy at 888.88 ps, without the grade's
patches, and laid it out with the base's flow and settings unchanged. Synthesis at the grade's
period closed setup on its own, with no SLVT on any data path, so the later means were not needed
for setup. Its sign-off ran the slack, clocks and sdc checks only.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run r32
     - figure
   * - synthesis
     - 51,616 cells, worst path estimated at -129 ps on fan-out wires
   * - placement, ideal clocks
     - clk_core -11.4 ps, clk_half +105.1 ps, clk_qtr +212.5 ps
   * - placement, planned latencies
     - sync word into the lane counts -42.7 ps (+27.3 ps with ideal clocks)
   * - repair after routing, flow's extraction
     - setup +21.8 ps
   * - sign-off at SS in function
     - setup +28.5 ps (clk_qtr to clk_core, sync word into the lane counts), clk_half to clk_half
       +67.6 ps, clk_half to clk_qtr +114.1 ps
   * - sign-off hold
     - +4.7 ps
   * - clk_half latest sink in shift
     - 348.7 ps against its window of 342.2 to 345.2 ps

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps the grade to RVT and LVT cells, as it does the base, which has no SLVT and 26.8% LVT
(r29). At most 28% of the standard cells may be SLVT, which the own Vt check measures. The grade's
make targets keep SLVT out of placement, the clock-tree step and every repair, the repair after
routing included, and the layout loads the SLVT views for the shift window stage alone, which may
take a clock cell one step past LVT, to SLVT. No cone failed after synthesis at the grade's period.
Before release 1.5 the repair after routing ran without the layout's list and took one full adder of
the correlator to SLVT in r33. The grade's setting does not allow it, so in r35, with the repair
holding to the list, that adder stays LVT, the grade has two SLVT cells, both clock buffers, and
setup at SS in function reads +29.8 ps against r33's +30.4 ps.

The SLVT step is there because run r32 missed ``clk_half``'s shift window. Every clock cell near
the late sinks was already LVT, so the stage had no faster twin left. Note that the stage judges
only the shift latest sink and the functional mean, not functional setup, and a swap on a leaf
moves every register on it. In r29 its LVT leaf over the accumulator's gradient registers cost the
``clk_half`` lane group 10.9 ps (:doc:`design_review`, G1).

The tree step aims the bypass taps with the grade's own shift estimate leads, 4.4 ps for
``clk_half`` and 5.1 ps for ``clk_qtr``. They are the means of the leads measured in run r32 (3.8
and 6.5 ps) and in the base's run r29 (5.0 and 3.7 ps). In run r33, the grade as make builds it,
the shift window stage took ``clk_half``'s latest shift sink from 352.8 to 343.8 ps and
``clk_qtr``'s from 338.1 to 340.0 ps, inside both windows. The run record gives the SLVT share by
unit and the leakage that it costs.

Correlator changes
~~~~~~~~~~~~~~~~~~

Two RTL changes remove the two correlator groups. Each is a patch of the grade, with its reason
from runs r08, r11 and r16:

* A register stage between the lane counts and the metric splits the carry chain that added eight
  magnitudes in one ``clk_core`` cycle, the worst path inside a unit in r08, r11 and r16. The
  decision reaches the capture one cycle later, still before the last preamble word, so the burst
  latency does not change.
* A ``clk_core`` copy of the sync word, loaded on the registered phase flag, takes the divided
  tree's late launch out of the lane counts' paths. Only the copy's input is still a ``clk_qtr`` to
  ``clk_core`` path, a plain one-cycle crossing with no exception.

Run r32 closed setup without them, with the sync word into the lane counts as its worst path. The
grade's copy of this specification (Decision timing, Crossings) and of the interface description
(Where requests meet) gives the changed behaviour.

Drop-in
~~~~~~~

The grade keeps release 1.3's outline of 151.20 x 189.00 um, its pins in the same places on the
same layers, and the power grid on M8 and M9 under the same bumps. The grade's sign-off runs the
frozen check with the base's routed layout of release 1.3 as its start. It keeps the ports, pins
and outline and holds M8, V8 and M9 as frozen layers, so the sign-off itself shows that the grade
drops into the same place. It sets no goal on cells, because the placement is new. The spare-cell
plan and its checks are the base's (Spare cells), and the spare report runs on the grade's placed
and routed layouts. The grade's spare step aims 0.7 um inside the distance and 1.5 um inside the
reach (14.3 and 28.5 um), tighter than the base's, so that its placed registers stay within the
plan's 15 and 30 um (run record *r65 to r67*).

``make handoff-grade1125`` writes the grade's hand-off views into ``build/handoff_grade1125/`` and
compares its LEF with release 1.3's: the outline, the pin names, and each pin's layers and shapes.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power rises with the clock, by about 6%, and SLVT adds leakage. The IR analysis takes
8.5 mW for each 64x256 macro and 3.2 mW for each 128x64 macro, release 1.3's 8 and 3 mW scaled to
1.125 GHz, and the static drop must stay within 2.5% a rail. Every current of the estimate in
Power grid rises by about the same 6%, so its drop becomes about 5.3 mV (0.8%), and the grid stays
as it is.
Release 1.3's base draws 65.5 mW on the workload with a static drop of 1.26% (r29). The grade's run
record gives its power at TT on the workload, with the leakage part.

Hold
~~~~

The grade keeps the base's repairs, with the tree step's margins of the repair after routing
(Hold margins). SLVT and LVT cells are faster
at FF too, so a cone that gains them loses hold margin, and hold at FF in shift is only +3.5 ps in
release 1.3's base (r29) and +3.4 ps in ECO 1 (r30). The hold cells stay at most 900 (689 in r29),
and the capture stage's hold delay at most 1.5 times its need at FF (1.27 times in r29).

Compact derivative
------------------

The chip's cost-reduced eight-port line terminal has less room for the eight instances, so the
block has a derivative in an outline 16.4% smaller: 138.24 x 172.80 um (23,887.9 um2) in place of
151.20 x 189.00 um. It keeps the function that ships (ECO 1's RTL with the grade's two correlator
patches, ``ID`` 0x50504502), the clocks at 1.0625 GHz, the pin edges, pin order and pin layers,
the port budgets and the power grid's design. It is a new mask set and a new LEF, so it does not
drop into release 1.3's place, and the chip takes its outline and pin map from the integration
notes (:doc:`integration`). Release 1.3's base and ECO 1 and the 1.125 GHz grade stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - make target
     - what it does
   * - ``compact-source``
     - writes the derivative's design description from the grade's, with ``clk_core`` at 0.9412 ns
   * - ``compact-place``, ``compact-layout``
     - places the grade's netlist in the derivative's outline; lays it out to GDS
   * - ``compact-floorplan-check``
     - the floorplan and scan check on the placed layout, with the derivative's window
   * - ``compact-ir``, ``compact-density``
     - the static drop of both rails on a stage; the cell density by region against the base's
   * - ``compact-checks``
     - the own checks and the spare report on the derivative's layout
   * - ``handoff-compact``
     - writes the hand-off views and holds the LEF's pins to release 1.3's edges, order and layers

Netlist
~~~~~~~

The derivative is laid out from the grade's own netlist, which the grade's synthesis target builds
at 888.88 ps, and it is placed, routed and signed off at 941.17 ps, the periods of release 1.3
(0.9412, 1.8824 and 3.7647 ns). Its equivalence check compares the layout with that netlist. The
room comes from synthesis at the shorter period and not from the grade's patches, which are worth
about 2 ps: ECO 1's copy synthesised at 888.88 ps already has a zero-slack period of 860.4 ps
(run r32), against 911.9 ps for the base synthesised at 941.17 ps (run r29). The base's +29.3 ps
would leave 4.3 ps over the +25 ps target for a denser layout to lose. The grade's cells are about
1.5% larger in area than the base's (8,756 against 8,626 um2 as routed). The derivative plans no RTL
change of its own. The grade's patches touch neither counter file, so ECO 1's counter proof holds
for it.

Outline
~~~~~~~

The outline follows the first floorplan's arithmetic (Outline) at 64% starting utilization, with
the same width-1 netlist and macros, the same 1.25 aspect and the same 2.16 um grid and margins,
but with the core width rounded down to the grid. Rounded to the nearest step, as the outline
generator does, the width becomes 136.08 um and the die 140.40 x 175.50 um (24,640.2 um2), over
the goal, and the generator also sizes from whatever netlist it is given. The derivative's outline
is therefore written as fixed in its layout settings (core 2.16 2.16 136.08 170.64, die 0 0 138.24
172.80).

.. list-table::
   :header-rows: 1

   * - quantity
     - arithmetic
     - result
   * - core area
     - (7,425.4 + 7,307.9) / 0.64
     - 23,020.8 um2
   * - core width
     - sqrt(23,020.8 / 1.25) = 135.71, down to the grid
     - 133.92 um
   * - die
     - 133.92 + 2 x 2.16 wide, 1.25 x 138.24 tall
     - 138.24 x 172.80 um
   * - core height
     - 172.80 - 2 x 2.16
     - 168.48 um
   * - die area
     - 138.24 x 172.80
     - 23,887.9 um2, 16.4% under 28,576.8
   * - starting utilization
     - 14,733.3 / (133.92 x 168.48)
     - 65.3%

The locked limits hold the die area to at most 23,888 um2. Release 1.3's base as placed (about
8,556 um2 of cells with its spares, about 77 um2 of taps and 7,307.9 um2 of macros) would fill 70.7%
of this core, above the 50 to 70% window of the base's floorplan check, so the derivative's check
has a window of its own, 60 to 73%.

Macro sites, bands and density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan keeps its structure, and the base's scripts derive it from the new core box. The
sample buffer stays a 2x2 block against the west edge, centred at mid-edge (lower row at 38.88 um,
upper row at 86.40 um, top at 133.20 um), with the same 20.52 um channel, because the channel's
hold room is set by the 1,052 macro inputs and not by the outline. The east column ends at
89.14 um. The preamble pair stays at the east mid-edge (64.80 and 88.56 um) and the seed macro in
the north-east corner, at x = 136.08 - 16.72 = 119.36 um, down to the site grid 119.34 um.

What shrinks is the logic around the macros. The band between the sample-buffer block and the east
macros narrows from about 43 to about 30 um, and the north and south bands from about 44 and 45 um
to about 37 um each, over a width of 133.92 um in place of 146.88 um. The rows left outside the
macros and their keep-outs hold 14,179 um2 (18,583 um2 in the base), so placement fills about 61%
of them, against about 46% in the base. The flow's placement density is set from that figure, 0.70
in place of the base's 0.60, which leaves room for the 7 to 9 points that the trees, the hold cells
and the repairs add.

Pins
~~~~

The pins keep their edges, order and layers: ``smp_`` on the west over the macro block's 94.32 um
at the same 0.18 um pitch, with ``clk_core`` and ``rst_core_n`` at mid-edge (86.40 um), ``sched_``,
``apb_``, ``pclk`` and ``presetn`` on the north edge, now 138.24 um long, ``est_`` on the east edge,
and the test and scan ports on the south edge. The places are new, and the integration notes give
the pin map. ``make handoff-compact`` compares the derivative's LEF with release 1.3's: each pin's
edge, its place in the order along that edge, its layers and its shape sizes.

Power grid
~~~~~~~~~~

The grid is the base's (Power grid): the bump lattice on the 50 um pitch, centred on the die, with
the same straps and macro grids. The lattice now has 5 x 7 places, which give 12 VDD and 6 VSS
bumps against 12 and 9 in the base, so VSS feeds the block from two thirds of the bumps, each
serving about 4,000 um2 of die on average, against about 3,200 um2 in the base and 2,500 um2 inside
the lattice. The sample-buffer block keeps its 4.5 W/mm2, and the rest of the die, 16,388 um2 in
place of 21,077 um2, draws about 30% more per area. The densest load is the three 128x64 macros on
the east edge (3 mW in 361 um2, 8.3 W/mm2). In the base a VSS bump column lies over them at
x = 138.1 um, but the compact die has no VSS bump east of x = 94.12 um, 17 to 42 um from them, so
VSS over the east macros is the place to watch. A resistor estimate of the M8 and M9 mesh puts
VSS's worst point at the north-east corner at about 12 mV (1.7%), within the 2.5% limit.

Targets
~~~~~~~

The clocks, uncertainties, port budgets and tree limits are release 1.3's (Clocks, Tree targets,
Clock balance in scan shift, Hold margins). The smaller die gives shorter natural trees, so the
trees reach their mean floors with more inserted delay, and the bypass taps' leads are measured
again for this layout. Setup at SS in function keeps the margin of at least +25 ps, setup in shift
is positive and hold is positive at SS and FF in both modes. Hold cells stay at most 900 and the
capture stage's hold delay at most 1.5 times its need at FF. SLVT stays at most 28% of the cells,
with none planned on data paths. The spare plan's rules (Spare cells) apply on the new outline,
with the share that they take. Burst latency stays at most 4,648 cycles and throughput at least
215.0 bursts a million cycles, and scan keeps 16 chains stitched by location, within 10% of each
other.

Spare cells and the hold budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare plan's rules take 68 clusters on this outline (run r46; 69 in r40): 50 on the grid,
20 um apart and 16 um over control logic, and 18 beside registers for the capacity rule. They are
2.27% of the routed cells and 1.67% of their area, under the base's 2.6% because the die is
smaller. Detailed
placement at 61% density moves a cluster's cells further than in the base, so the spare step aims
2 um inside the 30 um reach on the derivative, where the base aims 1 um inside (run r39 ended with
one register short of a NAND4 and a NOR4 at 1 um).

The derivative's sample inputs reach their capture registers over shorter wires, and their natural
hold slack is lower than on the grade's floorplan (median -24.8 ps in shift at SS, against -19.2 ps).
The shift mode then governs 483 of the 521 inputs in need, and the tree step pads each to its shift
need. In r40 that gave 910 hold cells, over the target of 900, and a capture-stage hold delay of
1.75 times the functional need at FF, over the target of 1.5, with 331 of the hold cells the
fastest delay cell, HB1xp67, which the repairs use to trim a path a few ps short. The derivative's
layout therefore keeps HB1xp67 out of placement, the tree step and every repair, so that the
repairs pad with the larger delay cells, and fewer of them. Without it the divided trees came out
later in shift than the tree step estimates (by 4.1 and 8.6 ps), so the bypass taps aim with those
leads, and the shift window stage has the grade's SLVT step (SLVT views loaded for it alone). In
r46 shift governs all 438 inputs in need, and the layout has 712 hold cells and a capture-stage
hold delay of 1.48 times the functional need at FF (1.24 times against the shift need), both within
their targets; the window stage brought ``clk_half`` into its window with one swap from RVT to LVT
and used no SLVT.

Scan enable
~~~~~~~~~~~

Both modes hold ``scan_en`` constant, so the flow's repairs see no slew on its buffer tree, while
the sign-off judges it. On the derivative, inverters that timing-driven placement puts into the tree
drove scan enables at up to 343 ps against the 320 ps limit (run r37). The derivative's repair after
routing therefore frees ``scan_en`` and repairs the tree's slew and capacitance alone, 5% inside the
limits, ahead of its hold repairs (``REPAIR_SCAN_ENABLE_LIMITS`` in its layout settings).

Low-power derivative
--------------------

The low-power derivative is the compact derivative with each SRAM macro clocked only on the edges
that access it. It keeps the compact derivative's function at the ports cycle for cycle, its
registers (``ID`` stays 0x50504502), its clocks, outline, pins and power grid, so it drops into the
compact derivative's place. Each fakeram7 macro's Liberty charges 1.345 pJ on every clock edge,
rising and falling, whether ``ce`` is asserted or not. The seven macro clock pins therefore take
about 15.0 mW of the 65.9 mW that the compact derivative draws on the workload at TT (run r46),
although a burst needs only a few hundred macro accesses. The derivative's locked goal is at most
54.0 mW on the same workload.

Its source is the compact derivative's with the patches of the low-power series applied after the
grade's:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - patch
     - what it changes
   * - ``macro_reads.patch``
     - replay requests one sample-buffer word and one training word at a time, and the clock and
       reset unit gives the sample buffer the flag ``core_half_start``
   * - ``macro_clock_gates.patch``
     - a clock gate in each SRAM wrapper, ``scan_en`` to the sample buffer, the training store and
       the seed table, and the macro enables masked by the domain resets
   * - ``macro_edge_checks.patch``
     - the extra bench's macro checks for gated clocks, and the workload's clock edge counts
   * - ``macro_reset_test.patch``
     - the bench run ``burst_reset``, a minimum core reset while capture writes a burst

``make lowpower-source`` copies the grade's copy into ``build/lowpower/source`` and applies the
series in order, refusing any hunk that needs fuzz, and ``make lowpower-bench`` runs the sign-off
command's function checks on the copy. No patch of the series touches the capture unit or the
schedule queue, so ECO 1's counter proof holds for the derivative.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each SRAM wrapper (``ppe_sram_64x256``, ``ppe_sram_128x64``) places a clock gate of its own
(``u_clock_gate``, the ``ppe_clock_gate`` wrapper) in front of its macro's clock pin, so that the
gate sits beside the pin and the tree balances through it. The gate's enable is the macro's ``ce``,
which stays connected to the macro, and its test enable is ``scan_en``. No register bank is gated
beyond the lane gate (Lane clock gate).

A gated macro holds its outputs between its edges, so a word may be read ahead of the load that
takes it, as long as the address holds from the read to the load. Capture, the training loads and
the seed table already assert ``ce`` only on the edges that write or read. Replay held both of its
read enables for the whole pass, and now requests each word on its own:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - macros
     - clock
     - enabled edges
   * - u_sbuf_a0, u_sbuf_a1, u_sbuf_b0, u_sbuf_b1
     - clk_core
     - each capture write, and each replay read on the ``clk_core`` edge halfway through the
       ``clk_half`` cycle that ends with the word's load, one ``clk_core`` cycle ahead of the load
   * - u_pre_0, u_pre_1
     - clk_half
     - each read of the active macro on the ``clk_half`` edge before the load's edge, one
       ``clk_half`` cycle ahead of the load, and each training load of the loading macro
   * - u_seed
     - clk_qtr
     - the two words of each seed read and of each seed write

Replay's sample-buffer request ``rd_en`` is true in each ``clk_half`` cycle at whose end a word is
loaded: both cycles of the fill and every 16th cycle of the run at W = 1, which is 34 words a pass.
The sample buffer takes it in the first ``clk_core`` cycle of that ``clk_half`` cycle, which
``core_half_start`` marks. The flag is a register on the balanced ``clk_core`` tree, loaded from the
mirrored phase counter as ``core_phase_qtr`` is, so a request acts exactly once in ``clk_core``.
Note that this slow-to-fast control acts in the faster clock's first cycle of the slower cycle, not
in its last (Crossings): a read on the last ``clk_core`` edge, which is the load's own edge, would
reach the macro outputs after replay has sampled them. The request and the address leave
``clk_half`` registers and reach the gate and the macro pins within one ``clk_core`` period, the
same relation as the address had before.

The training request ``pre_rd_en`` is true in the ``clk_half`` cycle before each load, so the active
macro is read on the edge that starts the load's cycle, 33 words a pass. Its address is held for at
least these two cycles.

Each load takes the same word in the same cycle as before, so the ports see the compact
derivative's behaviour cycle for cycle. Assertions in the copy's RTL check that
``core_half_start`` marks the first ``clk_core`` cycle of each ``clk_half`` cycle, that each
sample-buffer request reads once with its half and address held to the load, and that each training
load takes the word read on the edge before it with its address unchanged.

Resets and scan shift
~~~~~~~~~~~~~~~~~~~~~

A gate's latch holds an unknown until its enable is known in a low phase of its clock. Replay's
registers take no edge while the dividers are held, so a request that a core reset catches at 1
would keep a sample-buffer gate open for the whole reset, or unknown after power-up. Each macro's
enable is therefore masked by its own clock domain's reset (``rst_core``, ``rst_half`` or
``rst_qtr``), which closes the gate from the first edge on which that reset is asserted, one edge
before the registers behind the enable are cleared. The masks drop only accesses that the reset
makes void, because a core reset frees every half, clears the seed valid flags and ends every pass.
A training load is not masked, because it completes an APB write that the bridge may already have
acknowledged. A load that a core reset holds therefore lands on the first ``clk_half`` edge after
the release, as in the compact derivative.

At power-up the divided domain resets take their first edge when the divided clocks first rise, on
the fourth ``clk_core`` edge after ``rst_core_n`` rises. In a four-state simulation the training and
seed macros' clock pins may therefore be unknown on that edge, and the seed macro's until
``clk_qtr`` falls on the sixth. This happens inside the domains' reset, before software has loaded
any training sequence, and the same reset clears every seed valid flag.

In scan shift ``scan_en`` opens every gate, so the macro clocks run as before, and the shift windows
and ``clk_core``'s whole domain in shift count the macro pins through their gates.

Clock edges
~~~~~~~~~~~

The macro checks count each macro's clock edges in the workload run, from its first burst start to
its last record (8 bursts, 37,203 ``clk_core`` cycles). The compact derivative's counts come from the
same checks on the grade's copy, run with ``+keep_going`` past the check that fails on its idle
edges. The clock-pin power below is estimated from these counts with the Liberty's 1.345 pJ an
edge at 215.1 bursts a million cycles, and is not a power analysis.

.. list-table::
   :header-rows: 1
   :widths: 24 24 13 13 13 13

   * - macro
     - accesses, derivative
     - edges a burst, compact
     - edges a burst, derivative
     - clock-pin power, compact
     - clock-pin power, derivative
   * - each sample-buffer macro
     - 64 writes and 136 reads a burst of its half
     - 4,650.4
     - 100.0
     - 11.44 mW for the four
     - 0.25 mW for the four
   * - active training macro
     - 132 reads a burst
     - 2,325.1
     - 132.0
     - 1.43 mW
     - 0.08 mW
   * - loading training macro
     - none in the workload
     - 2,325.1
     - 0
     - 1.43 mW
     - 0
   * - seed macro
     - 2 reads and 2 writes a burst
     - 1,162.6
     - 3.9
     - 0.72 mW
     - under 0.01 mW

The gated macro clocks take about 0.33 mW in place of 15.0 mW. The seed macro's count is 31 edges
for the 8 bursts because the last burst's second seed word is written after its record has left.

Verification
~~~~~~~~~~~~

ECO 1's bench runs unchanged on the derivative's copy. The macro checks of the extra bench
(:doc:`verification`, Coverage and mutants) change with the gates:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - fails on
   * - macro clock edges without ``ce``
     - a macro clock edge in function mode without ``ce``, from the first release on. A gate enable
       stuck at 1 changes nothing at the ports and shows only here;
       ``tests/cases/lowpower_edges/stuck_enable.patch`` plants one in the sample buffer
   * - sample-buffer read phase
     - a sample-buffer read an even number of ``clk_core`` cycles after the last training or seed
       macro edge, which is a ``clk_half`` edge
   * - sample-buffer clocks in reset
     - a sample-buffer macro clock edge from the fourth ``clk_core`` edge of a core reset, the
       power-up reset included, until 32 edges after its release
   * - macro clock gaps
     - a macro clock that stays low for more than 40 ns in scan shift, where ``scan_en`` opens every
       gate. In function mode a stopped macro clock is what the gates are for

The four-state reset check (check-xprop) watches every macro clock pin, those of the ``clk_core``
macros from the fourth edge of the first reset and those of the divided-clock macros from the
seventh edge after its release, and every macro's ``ce`` and ``we`` on each clock edge once the
domains have left reset. It then runs passes on a burst of zeros and applies a minimum core reset
that arrives in each ``clk_core`` cycle from three before a sample-buffer read to two after it. A
gated sample buffer must take that read exactly when the reset arrives after it, take no clock edge
from the fourth edge of the reset until 32 edges after its release, and read again in the next
pass.

The extra bench adds the run ``burst_reset``. It asserts a minimum core reset 8 to 40 cycles into
a burst while capture writes it, on the case's first burst, on its second, which goes to the other
half, and on the burst that follows its predecessor most closely, which is written while replay
reads the predecessor. After each reset every register, counter and microcode word must read as
cleared and no record may leave the port, and the case then plays in full from a new
configuration. With the sample buffer's reset mask taken off a half's enable, the macro checks
fail on that half's clock edge in the reset. The read term under a reset is not reached by this
run: in its trials no sample-buffer read request was pending when the reset arrived, and the
four-state reset check's sweep covers it.

Layout and targets
~~~~~~~~~~~~~~~~~~

The copy is synthesised at 888.88 ps by the grade's synthesis, as the compact derivative's netlist
is, and placed, routed and signed off at 941.17 ps with the compact derivative's settings, its
floorplan, macro places, pins, power grid and spare plan (``make lowpower-layout``, build folder
``build/lowpower``). Its own settings add three things. The tree step takes each macro's gate off
the tree in the macro's place, swaps it to ICGx8DC, which drives the 25 fF macro pin within the
clock slew limit, puts it at the macro pin and feeds it one tree level above the tap that an
ungated macro gets, so that the gate's delay does not take the macro's early clock from its
inputs' hold. A gated macro more than 65 ps ahead of its tree's latest register is delayed in
front of its gate. The tree step pads hold to the margins of the repair after routing (6.0 ps in
function, 7.0 ps in shift), because the derivative's capture inputs need about 10 ps each and the
compact derivative's margins left the capture stage at 1.63 times its need (run r48).

The sign-off configuration ``signoff/ppe_lowpower.toml`` (``ppe-lowpower``) takes the compact
derivative's locked limits with the power goal, and its frozen check takes the compact
derivative's routed layout as its start, keeping ports, pins and outline, with M8, V8 and M9 as
frozen layers. The targets are every target of the compact derivative at 941.17 ps and these:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target
     - bound
   * - power on the workload at TT
     - at most 54.0 mW
   * - setup at SS in function, the gates' clock-gating checks included
     - at least +25 ps
   * - trees, macro pins counted through their gates
     - the compact derivative's limits
   * - hold cells; capture stage's hold delay at FF
     - at most 900; at most 1.5 times its functional need
   * - SLVT share by unit
     - at most 28%, none on data paths
   * - the port comparison against the grade's copy
     - every output port equal on every ``clk_core`` edge of every bench run
