Integration notes
=================

``ppe`` is the burst preamble processor of one upstream port. The line terminal DSP places eight
copies, one for each port. These notes give you what you need to place, connect, time, test and
power a copy. The ports and registers are specified in the interface description
(:doc:`interface`) and the function in :doc:`specification`.

Release 1.3 is release 1.2's RTL, testbench and constraints with spare cells added to the layout
(the base), on which ECO 1 then changes five counters and the ID register in the metal and via
layers alone. The outline, the pins and the scan chains are those of release 1.2.

Release 1.4 adds a second speed grade for a ``clk_core`` of 1.125 GHz. It is a block of its own
with ECO 1's function, and it drops into the same place on the chip. "The 1.125 GHz grade" below
gives what differs for it.

Release 1.5 adds a compact derivative for the chip's cost-reduced revision: the grade's netlist at
1.0625 GHz in an outline of 138.24 x 172.80 um, with the same pin edges, order and layers, as a new
block with its own LEF and pin places. "The compact derivative" below gives what differs for it.

Release 1.6 adds a low-power derivative: the compact derivative with each SRAM macro's clock gated
to the edges that access it, in the same outline with the same pins, as a drop-in for the compact
derivative. "The low-power derivative" below gives what differs for it.

Release 1.7 builds all five layouts again from RTL with two repairs: the schedule queue holds one
word, for which the MAC keeps a rule on when it sends each word ("Start-up" below), and a halt
leaves the word to run next in ``STATUS.PC``. Each layout keeps its outline, pins, power grid, clock
structure and hand-off views, so nothing changes in how you place, connect or power it. Its
timing, clock and power figures are in the README's table and the run records *r52 to r64* and
*r65 to r67* (runs r54, r67, r66, r61 and r65 for the base, ECO 1, the grade, the compact and the
low-power derivative); the figures below that name an earlier run describe that run.

The figures below are those of ECO 1's layout, which is the one that ships at 1.0625 GHz, from run
r31 of release 1.3 (the run record *r31: release 1.3 from a clean checkout*), in which the base and
ECO 1 each passed the whole sign-off. Each figure names its run, and a few comparisons give release
1.2's run r22 beside it. The grade's and the derivative's figures are in their own sections.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final routed database as it
stands, after ``make signoff``, and then checks them. It rebuilds nothing, and it stops when the
sign-off extracted another layout than the database.

In release 1.3 the layout that ships is ECO 1's, not the base's. ``make handoff`` writes the views
from ECO 1's routed database (``build/eco1/results/``), with ECO 1's sign-off extraction, and
``make handoff-base`` writes the same views of the base's layout; each stops when its sign-off
extracted another layout. ``make handoff-grade1125`` writes the views of the 1.125 GHz grade (see
"The 1.125 GHz grade").

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - view
     - files
     - made from
   * - layout
     - ``ppe.gds``
     - the final GDS, with the pin shapes copied onto the drawn metal
   * - abstract
     - ``ppe.lef``
     - the final database, 151.20 x 189.00 um
   * - timing model
     - ``ppe_ss.lib``, ``ppe_ff.lib``
     - the final database, the sign-off's extraction of that corner and the functional constraints
       without ``set_driving_cell``, each corner in a session of its own
   * - netlist
     - ``ppe.v``
     - the final netlist, with tap, fill and decap cells
   * - parasitics
     - ``ppe_ss.spef``, ``ppe_ff.spef``
     - the sign-off's own extraction at SS and FF
   * - constraints
     - ``ppe_func_ss.sdc``, ``ppe_func_ff.sdc``, ``ppe_shift_ss.sdc``, ``ppe_shift_ff.sdc``
     - each mode's constraints with the port budgets resolved at that corner (see "Port timing")

The SPEF files are the sign-off's extraction and not a second one made for the hand-off. The kit
has one set of RC rules, so both corners' files hold the same values. Each constraint file stands
alone. It sources no helper and names only the netlist's ports, pins and cells and the kit's cells.

Pins
----

Every signal pin is on the die edge, in the order that the data flow sets. The sample bus enters
on the west edge over the sample-buffer macros with ``clk_core`` at mid-edge, the schedule words,
APB, ``pclk`` and ``presetn`` are on the north edge, the estimate record is on the east edge, and
the test ports are on the south edge. West and east pins are listed from south to north, north and
south pins from west to east, and each position is the pin's centre in um from the block's
lower-left corner (r31, unchanged since r08). Each pin is a shape at the edge on the layer given.

.. Pin map generated by scripts/pin_map.py from the hand-off LEF, not edited by hand

.. list-table:: Pins along each edge
   :header-rows: 1

   * - edge
     - layer
     - pins in order
     - count
     - first at (um)
     - last at (um)
     - pitch (um)
   * - west
     - M6
     - ``smp_data[0]`` to ``smp_data[255]``
     - 256
     - 47.632
     - 92.816
     - 0.177
   * - west
     - M6
     - ``rst_core_n``
     - 1
     - 93.328
     -
     -
   * - west
     - M6
     - ``clk_core``
     - 1
     - 94.096
     -
     -
   * - west
     - M6
     - ``smp_valid``
     - 1
     - 94.928
     -
     -
   * - west
     - M6
     - ``smp_start``
     - 1
     - 95.696
     -
     -
   * - west
     - M6
     - ``smp_data[256]`` to ``smp_data[511]``
     - 256
     - 96.208
     - 141.776
     - 0.179
   * - north
     - M5
     - ``sched_data[0]`` to ``sched_data[23]``
     - 24
     - 47.436
     - 56.652
     - 0.401
   * - north
     - M5
     - ``sched_valid``
     - 1
     - 57.036
     -
     -
   * - north
     - M5
     - ``pclk``
     - 1
     - 67.596
     -
     -
   * - north
     - M5
     - ``presetn``
     - 1
     - 68.316
     -
     -
   * - north
     - M5
     - ``apb_psel``
     - 1
     - 69.084
     -
     -
   * - north
     - M5
     - ``apb_penable``
     - 1
     - 69.804
     -
     -
   * - north
     - M5
     - ``apb_pwrite``
     - 1
     - 70.524
     -
     -
   * - north
     - M5
     - ``apb_paddr[0]`` to ``apb_paddr[11]``
     - 12
     - 71.292
     - 79.356
     - 0.733
   * - north
     - M5
     - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - 32
     - 80.124
     - 102.924
     - 0.735
   * - north
     - M5
     - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - 32
     - 103.644
     - 126.444
     - 0.735
   * - north
     - M5
     - ``apb_pready``
     - 1
     - 127.212
     -
     -
   * - north
     - M5
     - ``apb_pslverr``
     - 1
     - 127.932
     -
     -
   * - east
     - M4
     - ``est_data[0]`` to ``est_data[159]``
     - 160
     - 120.780
     - 159.564
     - 0.244
   * - east
     - M4
     - ``est_valid``
     - 1
     - 159.804
     -
     -
   * - east
     - M4
     - ``est_ready``
     - 1
     - 160.044
     -
     -
   * - south
     - M5
     - ``test_mode``
     - 1
     - 8.220
     -
     -
   * - south
     - M5
     - ``scan_en``
     - 1
     - 12.300
     -
     -
   * - south
     - M5
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[15]``, ``scan_out[15]``, alternating
     - 32
     - 16.380
     - 143.004
     - 4.085

.. End of the generated pin map

The table is written by ``python3 scripts/pin_map.py --lef build/handoff/ppe.lef --doc
doc/integration.rst`` (``make pin-map``), which replaces it between its two comment lines.

The abstract blocks M1 to M9 over the whole block, so no chip wire can cross it. The supply pins
are the ends of the block's own M8 and M9 straps, and the supplies come in through the bumps (see
"Power").

Clocks
------

``clk_core`` enters at the middle of the west edge and is shared with both neighbours. The block
builds its own trees for ``clk_core``, for ``pclk`` and for the two clocks that it divides from
``clk_core``. Both divided trees start from divider flops on an early tap of the ``clk_core``
trunk, and each clock mux's bypass input has a small tap of its own beside it. No port is on a
divided clock, and the timing model is timed to ``clk_core`` and ``pclk`` only.

.. list-table:: Clock trees from the pin on the routed layout (r31 ECO 1, ``make check-clock-tree``)
   :header-rows: 1

   * - clock
     - target at SS
     - insertion at SS (mean)
     - skew at SS
     - insertion at FF (mean)
     - skew at FF
   * - clk_core
     - at most 350 ps, mean at least 310
     - 282.8 to 341.9 ps (327.2)
     - 59.1 ps
     - 148.6 to 184.0 ps (170.2)
     - 35.3 ps
   * - clk_half
     - at most 420 ps, mean at least 380
     - 333.7 to 388.4 ps (382.0)
     - 54.7 ps
     - 177.6 to 212.2 ps (204.8)
     - 34.6 ps
   * - clk_qtr
     - at most 420 ps, mean at least 380
     - 353.0 to 395.0 ps (383.5)
     - 42.0 ps
     - 197.7 to 212.5 ps (207.2)
     - 14.7 ps
   * - pclk
     -
     - 116.1 to 118.5 ps (117.3)
     - 2.4 ps
     - 60.0 to 62.3 ps (61.2)
     - 2.3 ps
   * - divider tap
     - at most 110 ps
     - 69.3 ps
     -
     - 37.4 ps
     -

The check reads each sink's late arrival without the OCV derates. Every tree meets its targets at
SS, and skew is within the 80 ps limit for each clock at every corner. The SRAM macros are counted
with the registers, and each of the three synchronous trees has a macro as its earliest sink. The
divider flops are left out of ``clk_core``'s skew and mean, because they clock no data.

In scan shift ``test_mode`` makes both muxes pass ``clk_core``, which then reaches all three
trees. The divided trees arrive about 44 to 53 ps (SS) and 28 to 32 ps (FF) earlier in shift than
in function, with each tree's latest sink inside the specification's window (Clock balance in scan
shift), and ``clk_core``'s whole domain keeps ``clk_core``'s own targets:

.. list-table:: Clock arrivals in scan shift (r31, ECO 1's layout)
   :header-rows: 1

   * - tree
     - insertion at SS (mean)
     - insertion at FF (mean)
   * - clk_core tree
     - 282.8 to 341.9 ps (327.2)
     - 148.6 to 184.0 ps (170.2)
   * - clk_half tree
     - 290.0 to 344.7 ps (338.3)
     - 149.1 to 183.7 ps (176.3)
   * - clk_qtr tree
     - 299.7 to 341.7 ps (330.3)
     - 165.8 to 180.5 ps (175.3)
   * - all three, 7,208 clock pins
     - 282.8 to 344.7 ps (331.7), spread 61.9 ps
     - 148.6 to 184.0 ps (173.9), spread 35.3 ps

Port timing
-----------

The specification budgets each port from its clock's mean arrival at the block's registers, with
every input driven by a BUFx4_ASAP7_75t_R and every output loaded by 5 fF.

.. list-table:: Budgets from the mean clock arrival (functional mode)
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
   * - est_ready
     - clk_core
     - input delay 500 ps
   * - est_data, est_valid
     - clk_core
     - output delay 450 ps
   * - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata
     - pclk
     - input delay 4.0 ns
   * - apb_prdata, apb_pready, apb_pslverr
     - pclk
     - output delay 4.0 ns
   * - rst_core_n, presetn
     - asynchronous
     - each reaches only its two-flop synchronizer, within one ``clk_core`` period of the pin
       (941.17 ps, or 888.88 ps in the 1.125 GHz grade)
   * - test_mode, scan_en
     - static
     - held in each mode
   * - scan_in, scan_out
     - clk_core, pclk in shift
     - 4.0 ns in and out in shift, no functional path

Seen from the chip, the same budgets count from the clock's edge at the block's pin. The hand-off
constraints add the mean arrival to each input delay and subtract it from each output delay. They
measure the arrival as the sign-off's helper does, midway between each register's early and late
arrival on the sign-off's extraction, with the clock pin driven by the BUFx4, so it reads a few ps
off the clock-tree check above. With the arrivals of r31 in ECO 1's layout (``clk_core``
318.85 ps at SS and 166.69 ps at FF, ``pclk`` 114.54 and 59.87 ps), the functional delays are as
follows.

.. list-table:: Port delays from the clock pins in the hand-off constraints, function (r31 ECO 1)
   :header-rows: 1

   * - ports
     - clock
     - SS -max
     - SS -min
     - FF -max
     - FF -min
   * - smp_data, smp_valid, smp_start (input)
     - clk_core
     - 718.85 ps
     - 318.85 ps
     - 566.69 ps
     - 166.69 ps
   * - sched_data, sched_valid (input)
     - clk_core
     - 668.85 ps
     - 318.85 ps
     - 516.69 ps
     - 166.69 ps
   * - est_ready (input)
     - clk_core
     - 818.85 ps
     - 318.85 ps
     - 666.69 ps
     - 166.69 ps
   * - est_data, est_valid (output)
     - clk_core
     - 131.15 ps
     - -318.85 ps
     - 283.31 ps
     - -166.69 ps
   * - APB inputs
     - pclk
     - 4,114.54 ps
     - 114.54 ps
     - 4,059.87 ps
     - 59.87 ps
   * - APB outputs
     - pclk
     - 3,885.46 ps
     - -114.54 ps
     - 3,940.13 ps
     - -59.87 ps

In shift, ``clk_core`` reaches every flop of all three trees, so its mean arrival is 320.14 ps at
SS and 169.02 ps at FF (r31, ECO 1's layout; 367.62 and 199.73 ps in release 1.0, where the
divided trees ended later in shift), and each 4.0 ns budget moves by that amount. Note that the
resolved delays rest on the nominal mean arrival. The sign-off counts from the register nearest the
mean with the 5% OCV derate on its arrival, so the block timed with the hand-off constraints reads
port hold better and output setup worse than the sign-off does.

The timing model gives the same ports against the clock pins. The figures below are each group's
range over all of its pins' tables at the tables' least input slew and load
(``scripts/model_ranges.py`` on the r31 views of ECO 1's layout). For the outputs the model
carries a latest and an earliest clock to output.

.. list-table:: Timing model at the pins (r31, ECO 1's layout, least slew and load)
   :header-rows: 1

   * - ports
     - arc
     - SS
     - FF
   * - smp_data
     - setup / hold to clk_core
     - -179.9 to 31.8 / 54.4 to 252.7 ps
     - -96.9 to -3.6 / 48.8 to 136.7 ps
   * - smp_valid, smp_start
     - setup / hold to clk_core
     - -55.2 to -4.1 / 84.8 to 173.0 ps
     - -35.7 to -20.4 / 62.8 to 97.8 ps
   * - sched_data, sched_valid
     - setup / hold to clk_core
     - -154.1 to -100.8 / 173.2 to 233.0 ps
     - -86.6 to -63.4 / 103.7 to 130.5 ps
   * - est_ready
     - setup / hold to clk_core
     - -52.2 to -44.2 / 201.6 to 213.8 ps
     - -35.4 to -34.8 / 114.4 to 124.4 ps
   * - est_data, est_valid
     - clk_core to output, latest / earliest
     - 501.7 to 596.9 / 416.7 to 487.5 ps
     - 262.0 to 317.9 / 218.5 to 261.7 ps
   * - APB inputs
     - setup / hold to pclk
     - 28.1 to 400.0 / -108.8 to 37.0 ps
     - 6.1 to 185.5 / -41.5 to 28.4 ps
   * - APB outputs
     - pclk to output, latest / earliest
     - 238.4 to 314.7 / 225.8 to 302.8 ps
     - 121.1 to 154.9 / 115.6 to 149.6 ps

Release 1.3's base was placed and routed again around the spare clusters, with a hold repair of
its own (689 hold cells against 748 in r22, run record r29), and ECO 1 adds, moves and resizes no
cell. The input requirements at the pins moved with the new layout, most on ``smp_valid`` and
``smp_start``, whose hold requirement fell by up to 56.3 ps and whose setup requirement rose by up
to 50.4 ps at SS.

.. list-table:: Input setup and hold at the pins in r22 and r31 (least slew and load)
   :header-rows: 1

   * - ports
     - arc to clk_core
     - SS, r22
     - SS, r31
     - FF, r22
     - FF, r31
   * - smp_data
     - setup
     - -182.1 to 17.9 ps
     - -179.9 to 31.8 ps
     - -105.3 to -22.9 ps
     - -96.9 to -3.6 ps
   * - smp_data
     - hold
     - 71.1 to 259.2 ps
     - 54.4 to 252.7 ps
     - 69.5 to 149.7 ps
     - 48.8 to 136.7 ps
   * - smp_valid, smp_start
     - setup
     - -80.9 to -54.5 ps
     - -55.2 to -4.1 ps
     - -57.6 to -50.1 ps
     - -35.7 to -20.4 ps
   * - smp_valid, smp_start
     - hold
     - 141.1 to 190.2 ps
     - 84.8 to 173.0 ps
     - 98.6 to 122.9 ps
     - 62.8 to 97.8 ps
   * - sched_data, sched_valid
     - setup
     - -166.3 to -88.0 ps
     - -154.1 to -100.8 ps
     - -100.7 to -68.9 ps
     - -86.6 to -63.4 ps
   * - sched_data, sched_valid
     - hold
     - 162.8 to 243.6 ps
     - 173.2 to 233.0 ps
     - 111.0 to 144.5 ps
     - 103.7 to 130.5 ps
   * - est_ready
     - setup
     - -61.0 to -52.5 ps
     - -52.2 to -44.2 ps
     - -49.1 to -48.2 ps
     - -35.4 to -34.8 ps
   * - est_ready
     - hold
     - 199.6 to 220.5 ps
     - 201.6 to 213.8 ps
     - 128.6 to 138.4 ps
     - 114.4 to 124.4 ps

On ``smp_data`` the hold requirement fell by up to 16.7 ps and the setup requirement rose by up to
13.9 ps at SS. The schedule inputs moved both ways, by up to 12.8 ps, and ``est_ready`` by up to
8.8 ps. Of the outputs, the latest clock to output of ``est_data`` and ``est_valid`` moved most. It
fell to 596.9 ps at SS (613.9 ps in r22).

Nothing changes on your side, because the budgets still cover these figures. The hand-off
constraints let an input change no sooner than the clock's mean arrival after its edge at the pin
(318.85 ps at SS and 166.69 ps at FF in r31), and the largest hold requirement of any ``clk_core``
input, 252.7 ps at SS and 136.7 ps at FF on ``smp_data``, lies inside that by 66.2 ps and 30.0 ps.
A clock slew of 80 ps at the pin adds at most 20.0 ps at SS and 9.5 ps at FF to these
requirements. At SS the latest output still comes well within the 810.02 ps that the period leaves
after the 131.15 ps output delay.

Resets
------

Both resets are active low and asynchronous at the pin. Each reaches only a two-flop synchronizer
in the block, within one ``clk_core`` period of the pin (941.17 ps, or 888.88 ps in the 1.125 GHz
grade), so the chip's reset nets need no timing of their own.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - release
   * - rst_core_n
     - clk_core and its divided clocks
     - 16 ``clk_core`` cycles with ``clk_core`` running
     - the block leaves reset at most 48 ``clk_core`` cycles after the pin rises
   * - presetn
     - pclk
     - 4 ``pclk`` cycles
     - ``apb_pready`` is 0 while it is asserted, from the third ``pclk`` rising edge on

A core reset clears the configuration and the microcode, so software must load them again before
it sets ``CTRL.RUN`` (see "Start-up"). An APB access that starts 4 or more ``pclk`` cycles after
``rst_core_n`` falls, and no more than 2 ``pclk`` cycles after the block has left reset, ends with
``apb_pslverr`` and has no effect, because the APB side sees the release through a synchronizer.
Start the first access after a core reset at least 48 ``clk_core`` cycles and then 3 ``pclk``
cycles after ``rst_core_n`` rises. A ``presetn`` alone leaves the configuration in place.

Start-up
--------

1. Write ``SYNC_LO``, ``SYNC_HI`` and ``SYNC_THRESHOLD``.
2. Write ``PRE_ADDR`` = 0, then the 128 training words as ``PRE_DATA_LO`` and ``PRE_DATA_HI`` pairs.
3. Write ``COMMAND.SWAP`` and wait until ``STATUS.SWAP_PENDING`` is 0.
4. Write ``UCODE_ADDR`` = 0, then the six words of the default program as ``UCODE_LO`` and
   ``UCODE_HI`` pairs (the specification lists them).
5. Write ``SEQ_PC`` = 0 and ``CTRL.RUN`` = 1.

The MAC must send each burst's schedule word 16 to 2,048 ``clk_core`` cycles before the burst's
``smp_start``, and no earlier than the ``smp_start`` cycle of the slot scheduled before it, whether
that slot's burst comes or not. Bursts must start at least 4,648 ``clk_core`` cycles apart for every
burst to meet the latency bound. Closer bursts are accepted while a half is free and are otherwise dropped
and counted.

Counters and ID in release 1.3
------------------------------

ECO 1 changes what software reads in six registers. The five loss counters stop at 0xFFFF instead
of wrapping to 0, so a storm of losses between two reads can no longer show as a small number.
Read 0xFFFF in any of them as 65,535 or more losses since the last clear. ``BURSTS_DONE`` still
wraps, and ``ID`` now carries the revision in its low byte. The addresses are those of the
interface description's register map.

.. list-table:: Registers that release 1.3 changes
   :header-rows: 1
   :widths: 10 18 30 42

   * - address
     - register
     - release 1.2 and the base of 1.3
     - release 1.3 (ECO 1)
   * - 0x000
     - ID
     - 0x50504501
     - 0x50504502 (the low byte is the revision)
   * - 0x00C
     - COMMAND
     - [2] COUNTER_CLEAR clears the six counters and wins over an increment in the same cycle
     - the same, also at 0xFFFF
   * - 0x040
     - BURSTS_DONE
     - [15:0], wraps
     - unchanged, wraps
   * - 0x044
     - DROP_OVERRUN
     - [15:0], wraps
     - [15:0], stops at 0xFFFF
   * - 0x048
     - DROP_NO_WORD
     - [15:0], wraps
     - [15:0], stops at 0xFFFF
   * - 0x04C
     - DROP_NO_SYNC
     - [15:0], wraps
     - [15:0], stops at 0xFFFF
   * - 0x050
     - DROP_SHORT
     - [15:0], wraps
     - [15:0], stops at 0xFFFF
   * - 0x054
     - WORDS_LOST
     - [15:0], wraps
     - [15:0], stops at 0xFFFF

A loss counter at 0xFFFF stays there until a core reset or ``COMMAND.COUNTER_CLEAR``. The clear
works at 0xFFFF as at any other value, and a clear in the same cycle as a loss still leaves the
counter at 0. If you compute a loss rate from the difference of two reads, treat a read of 0xFFFF
as a bound and not as a count, then clear the counters and start again.

Read ``BURSTS_DONE`` as the difference of two reads modulo 65,536. At the closest burst spacing of
4,648 ``clk_core`` cycles it wraps about every 0.29 s, so read it more often than that.

Software that compared the whole of ``ID`` with 0x50504501 must accept 0x50504502. Read bits 31:8
(0x505045) as the block and bits 7:0 as the revision, which was 0x01 in every earlier release.
The base layout of release 1.3, before ECO 1, still reads 0x50504501 and has wrapping counters, but
it is not handed off.

The 1.125 GHz grade
-------------------

Some line cards run the chip's clock generator at 1.125 GHz, so that the same 16 symbols a cycle
carry up to 18 GBd. Release 1.4 adds a speed grade of the block for them. The grade is a mask set
of its own, laid out again from synthesis, and it drops into the same place on the chip as release
1.3's block. Its function is ECO 1's, with two changes inside the correlator that are described
below. Its figures come from run r33 (the run record *r33: the 1.125 GHz grade as built*), which
passed the whole sign-off with the grade's own configuration and every own check. Release 1.5 lays
the grade out again with one full adder back at LVT (run r35): its setup at SS in function is
+29.8 ps, and every other figure below is r33's.

What stays the same
~~~~~~~~~~~~~~~~~~~

You can use one floorplan, one power grid and one set of neighbour budgets for both grades:

* The outline is 151.20 x 189.00 um, and every pin is in the same place on the same layer, as the
  pin map under "Pins" gives them. ``make handoff-grade1125`` compares the grade's LEF with release
  1.3's (the outline, the pin names, and each pin's layers and shapes) and fails where they differ.
* The power grid on M8 and M9 lies under the same bumps (see "Power"). The grade's sign-off holds
  M8, V8 and M9 unchanged from the base's routed layout of release 1.3, and the ports, pins and
  outline with them.
* The register map and the function are release 1.3's: the loss counters stop at 0xFFFF, and
  ``ID`` reads 0x50504502 (see "Counters and ID in release 1.3").
* The port budgets outside the block are the same in picoseconds: 400 ps on the sample inputs,
  350 ps on the schedule inputs, 450 ps on the estimate outputs, 500 ps on ``est_ready`` and
  4.0 ns on APB, counted as in "Port timing". The neighbours' port timing therefore does not change.
* The resets and their lengths in cycles, the start-up sequence, the scan ports, ``test_mode``
  and the shift at 100 MHz.

Every rule that the interface gives in ``clk_core`` cycles keeps its number of cycles, so it takes
about 6% less time. The closest burst spacing of 4,648 cycles is 4.13 us, and ``BURSTS_DONE`` then
wraps about every 0.27 s.

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Functional clock periods
   :header-rows: 1

   * - clock
     - release 1.3
     - 1.125 GHz grade
   * - clk_core
     - 941.17 ps
     - 888.88 ps
   * - clk_half
     - 1,882.34 ps
     - 1,777.76 ps
   * - clk_qtr
     - 3,764.68 ps
     - 3,555.52 ps

The constraints use 888.88 ps, 1.125 GHz rounded down, so that four periods fit within
``clk_qtr``. The clock uncertainties, ``pclk`` and the shift mode do not change. Because the budgets
outside the block stay the same, the grade gives each port path inside the block less time:

.. list-table:: Port paths inside the block, the period less the budget and the 28 ps uncertainty
   :header-rows: 1

   * - ports
     - budget outside the block
     - inside, release 1.3
     - inside, 1.125 GHz grade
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

The ``set_max_delay`` bounds of the reset pins and of the ``pclk`` crossings are one ``clk_core``
period in both modes. Where these notes give 941.17 ps, that is release 1.3's bound, and the
grade's is 888.88 ps.

The grade's timing models are timed to ``clk_core`` at 888.88 ps and to ``pclk``. Its layout is
new, so its arcs differ from release 1.3's, and the model tables under "Port timing" hold for
release 1.3 only. Time a chip that runs at 1.125 GHz with the grade's own views and constraints.

.. list-table:: Clock trees of the grade at SS (r33, own clock-tree check)
   :header-rows: 1

   * - clock
     - target
     - insertion (mean)
     - skew
   * - clk_core
     - at most 350 ps, mean at least 310
     - 278.2 to 344.7 ps (330.4)
     - 66.5 ps
   * - clk_half
     - at most 420 ps, mean at least 380
     - 359.6 to 401.0 ps (384.5)
     - 41.5 ps
   * - clk_qtr
     - at most 420 ps, mean at least 380
     - 343.7 to 388.3 ps (382.3)
     - 44.7 ps

In scan shift the latest sinks of the divided trees are 343.8 ps for ``clk_half`` and 340.1 ps for
``clk_qtr``, inside their windows of 342.2 to 345.2 ps and 339.4 to 344.4 ps. ``clk_core``'s whole
domain spreads from 278.2 to 344.7 ps at SS (66.5 ps) and over 42.1 ps at FF.

.. list-table:: Sign-off of the grade (r33)
   :header-rows: 1

   * - figure
     - release 1.3 (r30, ECO 1)
     - 1.125 GHz grade (r33)
   * - setup at SS, function
     - +29.3 ps
     - +30.4 ps
   * - hold at SS / FF, function
     - +17.8 / +4.1 ps
     - +14.1 / +3.3 ps
   * - hold at SS / FF, shift
     - +16.1 / +3.4 ps
     - +10.2 / +3.7 ps

Correlator
~~~~~~~~~~

The grade's RTL adds a register stage inside the correlator's metric and reads the sync word from a
``clk_core`` copy of the configuration register. You see two effects at the ports and registers:

* A write of ``SYNC_LO`` or ``SYNC_HI`` reaches the correlator one ``clk_qtr`` cycle after the
  register changes, still before the APB access completes. A burst that starts after the access
  has completed is searched with the new word. A burst whose search meets the change may have
  groups tested against either word.
* The burst latency does not grow. The decision reaches the capture one cycle later, still before
  the last preamble word. Run r33 measured 4,603 cycles at worst on the workload at 888.88 ps
  (4,604 in release 1.3, run r30) and 215.1 bursts a million cycles at the closest spacing.

The grade's copy of the interface description (Where requests meet) gives the rule for the sync
word.

Scan chains
~~~~~~~~~~~

The grade has the same 16 chains with the same ports and clocks, but its netlist is new, so the
chains hold other flops and differ in length. Take the grade's patterns from its own netlist,
with these lengths and polarities:

.. list-table:: Scan chains of the grade (r33, scan shift simulation)
   :header-rows: 1

   * - chains
     - clock in shift
     - flops in each
     - polarity
   * - 1, 2, 4 to 6, 8 to 10, 12 to 14
     - clk_core
     - 498
     - kept
   * - 0, 3, 7, 11
     - clk_core
     - 497
     - inverted
   * - 15
     - pclk
     - 85
     - inverted

Power and IR drop
~~~~~~~~~~~~~~~~~

On the bench's sustained workload at TT the grade draws 70.0 mW, of which 0.93 mW is leakage and
60.4 mW is in the SRAM macros, against 65.5 mW and 0.92 mW for release 1.3's base (run r29). The
static drop, fed at the same bumps, is 1.33% against 1.26%, within the block's 2.5%. These figures
are estimates, because the macros' power rests on their typical-only models.

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each layout has its own make target, and each writes the views listed under "Hand-off views" from
its sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - make target
     - layout
     - folder
   * - ``make handoff``
     - ECO 1's layout, release 1.3 at 1.0625 GHz, which ships
     - ``build/handoff/``
   * - ``make handoff-grade1125``
     - the 1.125 GHz grade, with its LEF compared with ``build/handoff/ppe.lef``
     - ``build/handoff_grade1125/``
   * - ``make handoff-compact``
     - the compact derivative, with its LEF's pins compared with ``build/handoff/ppe.lef``
     - ``build/handoff_compact/``
   * - ``make handoff-base``
     - the base layout of release 1.3, which is not handed off
     - ``build/handoff/``, in place of ECO 1's views

Run ``make handoff`` before ``make handoff-grade1125``, because the comparison reads release 1.3's
LEF from its folder.

The compact derivative
----------------------

The chip's cost-reduced eight-port line terminal has less room for the eight instances. Release 1.5
adds a derivative of the block for it, with the function that ships at 1.0625 GHz in an outline
16.4% smaller: 138.24 x 172.80 um (23,887.9 um2) in place of 151.20 x 189.00 um. It is a new mask
set and a new LEF, and it does not drop into release 1.3's place: take its outline, pin map and bump
places from this section. Its figures come from run r46 (the run record *r46: the compact derivative with its hold budget
met*), which passed the whole sign-off with the derivative's own configuration and every own check.

What stays the same
~~~~~~~~~~~~~~~~~~~

* The function, the register map and the ID: the derivative is laid out from the 1.125 GHz grade's
  netlist, which is ECO 1's function with the grade's two correlator changes, so the loss counters
  stop at 0xFFFF and ``ID`` reads 0x50504502 (see "Counters and ID in release 1.3" and "The 1.125
  GHz grade").
* The clocks at 1.0625 GHz, their uncertainties, the resets, the start-up sequence, the scan ports
  and the shift at 100 MHz, and every port budget outside the block, counted as in "Port timing".
* Each pin's edge, its place in the order along that edge, its layer and its shape. ``make
  handoff-compact`` compares the derivative's LEF with release 1.3's pin by pin and fails where any
  of these differ.
* The power grid's design: the straps on M5 to M9, the macro grids, and the bump lattice on the
  50 um pitch, centred on the die, with VDD and VSS offset by half a pitch.

What differs
~~~~~~~~~~~~

* The outline is 138.24 x 172.80 um, with the core at 2.16 um inside each edge.
* Every pin has a new place along its edge. The pin map below gives them.
* The bump lattice has 5 x 7 places on the smaller die, which give 12 VDD and 6 VSS bumps in place
  of 12 and 9.
* The LEF, the Liberty views, the netlist, the parasitics and the constraints with resolved
  budgets are the derivative's own (``make handoff-compact``), and the model tables under "Port
  timing" hold for release 1.3 only.
* Power and the static drop, given below.

.. list-table:: Bumps over the derivative
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - bumps
   * - VDD
     - 19.1, 69.1, 119.1
     - 11.4, 61.4, 111.4, 161.4
     - 12
   * - VSS
     - 44.1, 94.1
     - 36.4, 86.4, 136.4
     - 6

Each pad lands on two M9 and two M8 straps of its own rail, 72 feed points in all. The derivative
has no VSS bump east of x = 94.1 um, so the three 128x64 macros on the east edge draw their current
through the mesh from 17 to 42 um away, and VSS's worst point lies over the seed macro in the
north-east corner.

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps release 1.3's periods (941.17, 1,882.34 and 3,764.68 ps), uncertainties and
port budgets, so the port paths inside the block have the times that "Port timing" gives. Its trees
are its own:

.. list-table:: Clock trees of the derivative at SS (r46, own clock-tree check)
   :header-rows: 1

   * - clock
     - target
     - latest sink
     - mean
     - skew
   * - clk_core
     - at most 350 ps, mean at least 310 ps
     - 342.9 ps
     - 334.2 ps
     - 57.2 ps
   * - clk_half
     - at most 420 ps, mean at least 380 ps
     - 402.1 ps
     - 386.9 ps
     - 28.1 ps
   * - clk_qtr
     - at most 420 ps, mean at least 380 ps
     - 396.7 ps
     - 389.9 ps
     - 43.5 ps

In shift the three trees on ``clk_core`` spread over 57.9 ps at SS (285.7 to 343.6 ps) and 32.2 ps
at FF. The worst setup slack at SS in function is +31.4 ps, and the worst hold slack at FF is
+6.8 ps in function and +5.1 ps in shift.

Power and IR drop
~~~~~~~~~~~~~~~~~

On the bench's sustained workload at TT the derivative draws 65.9 mW, of which 0.92 mW is leakage,
56.9 mW is in the SRAM macros and 2.2 mW in the clock network, against 65.5 mW for release 1.3's
base (r29). The static drop, fed at the 72 feed points above, is 0.79% (5.6 mV) on VDD, worst over
``u_pre_1``, and 1.77% (12.4 mV) on VSS, worst over the seed macro in the north-east corner, against
the block's 2.5% (r46). These figures are estimates, because the macros' power rests on their
typical-only models.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

West and east pins are listed from south to north, north and south pins from west to east, and
each position is the pin's centre in um from the derivative's lower-left corner (r41; run r47's LEF
gives the same map). Each pin is a shape at the edge on the layer given.

.. Pin map of the compact derivative generated by scripts/pin_map.py from the hand-off LEF, not edited by hand

.. list-table:: Pins along each edge
   :header-rows: 1

   * - edge
     - layer
     - pins in order
     - count
     - first at (um)
     - last at (um)
     - pitch (um)
   * - west
     - M6
     - ``smp_data[0]`` to ``smp_data[255]``
     - 256
     - 38.992
     - 84.688
     - 0.179
   * - west
     - M6
     - ``rst_core_n``
     - 1
     - 85.200
     -
     -
   * - west
     - M6
     - ``clk_core``
     - 1
     - 86.032
     -
     -
   * - west
     - M6
     - ``smp_valid``
     - 1
     - 86.800
     -
     -
   * - west
     - M6
     - ``smp_start``
     - 1
     - 87.632
     -
     -
   * - west
     - M6
     - ``smp_data[256]`` to ``smp_data[511]``
     - 256
     - 88.080
     - 133.136
     - 0.177
   * - north
     - M5
     - ``sched_data[0]`` to ``sched_data[23]``
     - 24
     - 40.956
     - 50.172
     - 0.401
   * - north
     - M5
     - ``sched_valid``
     - 1
     - 50.556
     -
     -
   * - north
     - M5
     - ``pclk``
     - 1
     - 61.068
     -
     -
   * - north
     - M5
     - ``presetn``
     - 1
     - 61.740
     -
     -
   * - north
     - M5
     - ``apb_psel``
     - 1
     - 62.412
     -
     -
   * - north
     - M5
     - ``apb_penable``
     - 1
     - 63.036
     -
     -
   * - north
     - M5
     - ``apb_pwrite``
     - 1
     - 63.708
     -
     -
   * - north
     - M5
     - ``apb_paddr[0]`` to ``apb_paddr[11]``
     - 12
     - 64.380
     - 71.580
     - 0.655
   * - north
     - M5
     - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - 32
     - 72.252
     - 92.652
     - 0.658
   * - north
     - M5
     - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - 32
     - 93.324
     - 113.676
     - 0.657
   * - north
     - M5
     - ``apb_pready``
     - 1
     - 114.348
     -
     -
   * - north
     - M5
     - ``apb_pslverr``
     - 1
     - 115.020
     -
     -
   * - east
     - M4
     - ``est_data[0]`` to ``est_data[159]``
     - 160
     - 114.252
     - 144.540
     - 0.190
   * - east
     - M4
     - ``est_valid``
     - 1
     - 144.732
     -
     -
   * - east
     - M4
     - ``est_ready``
     - 1
     - 144.924
     -
     -
   * - south
     - M5
     - ``test_mode``
     - 1
     - 8.028
     -
     -
   * - south
     - M5
     - ``scan_en``
     - 1
     - 11.724
     -
     -
   * - south
     - M5
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[15]``, ``scan_out[15]``, alternating
     - 32
     - 15.420
     - 130.236
     - 3.704

.. End of the compact derivative's generated pin map

``make pin-map-compact`` writes the table above from ``build/handoff_compact/ppe.lef``.

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compact`` writes the views listed under "Hand-off views" of the derivative's layout
into ``build/handoff_compact/``, from its sign-off's extraction, and compares its LEF with release
1.3's: the outline must be the derivative's, and each pin must keep its edge, its place in the order
along that edge, its layers and its shape sizes. Run ``make handoff`` before ``make
handoff-compact``, because the comparison reads release 1.3's LEF from its folder.

The low-power derivative
------------------------

Release 1.6 adds a low-power derivative of the compact derivative for the cost-reduced revision,
whose eight copies draw the most power of the block's uses. It is the compact derivative's
function in the same outline, with the same pins in the same places and layers and the same power
grid, and with each SRAM macro's clock gated to the edges that access it. It drops into release
1.5's place for the compact derivative. Its figures come from run r50 (the run record *r49 and
r50: the low-power derivative's hold budget*), which passed the derivative's whole sign-off and
every own check.

What stays the same
~~~~~~~~~~~~~~~~~~~

* The function at the ports, cycle for cycle: the port comparison runs every bench run on the
  grade's copy and on the derivative's and finds every output port equal on every ``clk_core``
  edge. The register map and ``ID`` (0x50504502) are the compact derivative's.
* The outline (138.24 x 172.80 um), every pin's place, layer and shape: ``make handoff-lowpower``
  compares the derivative's LEF with the compact derivative's and fails where any differs. The pin
  map of "The compact derivative" holds for it.
* The clocks, their uncertainties, the resets and start-up, the scan ports and the shift at
  100 MHz, and every port budget outside the block, counted as in "Port timing".
* The power grid and the bumps over it, as given for the compact derivative.

What differs
~~~~~~~~~~~~

* Each of the seven macros has a clock gate of its own at its clock pin (``u_clock_gate/u_icg`` in
  each SRAM wrapper, ICGx8DC), enabled by the macro's ``ce`` and opened by ``scan_en`` in scan
  shift. The macros are clocked only on their accesses in function, and on every edge in shift.
* Power: the macros' Liberty charges 1.345 pJ on every clock edge, whether ``ce`` is asserted or
  not, and the gates leave each macro only the edges of its accesses. The macros' clock pins take
  0.20 mW in place of 15.0 mW, so the block draws 51.1 mW on the workload at TT against 65.9 mW.
  The block's hand-off Liberty views hold timing and no power, so take the power from these notes.
* The netlist, the parasitics, the Liberty views and the constraints with resolved budgets are
  the derivative's own (``make handoff-lowpower`` into ``build/handoff_lowpower/``), and its trees
  and slacks are given below.

.. list-table:: Clock trees of the low-power derivative at SS (r50, own clock-tree check, macro pins through their gates)
   :header-rows: 1

   * - clock
     - target
     - latest sink
     - mean
     - skew
   * - clk_core
     - at most 350 ps, mean at least 310 ps
     - 333.2 ps
     - 326.8 ps
     - 65.3 ps
   * - clk_half
     - at most 420 ps, mean at least 380 ps
     - 404.2 ps
     - 396.5 ps
     - 60.3 ps
   * - clk_qtr
     - at most 420 ps, mean at least 380 ps
     - 400.4 ps
     - 388.8 ps
     - 61.7 ps

The worst setup slack at SS in function is +36.2 ps, the gates' clock-gating checks included, and
the worst hold slack at FF is +3.5 ps in function and +4.6 ps in shift. In shift the three trees on ``clk_core`` spread over 76.5 ps at SS (267.9 to 344.4 ps), the
sample-buffer macros through their gates being the earliest sinks, and 33.9 ps at FF.

On the bench's sustained workload at TT the derivative draws 51.1 mW, of which 0.92 mW is leakage,
42.1 mW is in the SRAM macros (41.0 mW of it the macros' fixed figures) and 2.1 mW in the clock
network, against 65.9 mW for the compact derivative (r46). The static drop is 0.57% (4.0 mV) on
VDD, worst over ``u_pre_1``, and 1.38% (9.6 mV) on VSS, worst over the seed macro. These figures
are estimates, because the macros' power rests on their typical-only models.

Hand-off views of the low-power derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-lowpower`` writes the views listed under "Hand-off views" of the derivative's layout
into ``build/handoff_lowpower/``, from its sign-off's extraction, and compares its LEF with the
compact derivative's, which ``make handoff-compact`` writes first: the outline, every pin, its
layers and its shapes must be the same.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Shift them at 100 MHz with
``test_mode`` and ``scan_en`` at 1. ``test_mode`` replaces both divided clocks by ``clk_core``, so
chains 0 to 14 shift on ``clk_core`` and chain 15 on ``pclk``. Each ``scan_out`` is the chain's last
output gated by ``scan_en``, so it is 0 in the functional mode. In shift the three trees on
``clk_core`` spread over 61.9 ps at SS and 35.3 ps at FF, with the latest sink at 344.7 ps at SS
(r31, ECO 1's layout, see Clocks). The scan ports' 4.0 ns budgets count from the register nearest
the mean of all three trees, which sits at 328.4 ps at SS and 172.6 ps at FF in r31. The sign-off's
shift hold slack is +16.1 ps at SS and +3.4 ps at FF, both from ``scan_in`` inputs, and its shift
setup slack +589.3 ps (r31). The scan flop has only an inverted output, so a chain of odd length
inverts, and a pattern's expected values follow the chain's polarity.

.. list-table:: Scan chains (r31, ECO 1's layout)
   :header-rows: 1

   * - chains
     - clock in shift
     - flops in each
     - polarity
   * - 0 to 3, 5 to 8, 10 to 13
     - clk_core
     - 480
     - kept
   * - 4, 9, 14
     - clk_core
     - 481
     - inverted
   * - 15
     - pclk
     - 85
     - inverted

Power
-----

The block has one supply, VDD, and one ground, VSS. Its grid runs from the M1 and M2 rails through
straps on M5, M6 and M7 to a mesh on M8 and M9, which carry only power. The chip's bumps land on
the M9 mesh. Each rail has its bumps on a 50 um square pitch, VDD and VSS offset by half a pitch,
under 16 um pads. Place the block so that the chip's bump lattice falls on these places, given
from the block's lower-left corner:

.. list-table:: Bumps over the block
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - bumps
   * - VDD
     - 13.1, 63.1, 113.1
     - 19.5, 69.5, 119.5, 169.5
     - 12
   * - VSS
     - 38.1, 88.1, 138.1
     - 44.5, 94.5, 144.5
     - 9

Each pad lands on two M9 and two M8 straps of its own rail, 84 feed points in all. With the
block fed there, the sign-off's static drop on the workload's activity at TT is 1.26% (8.8 mV) on
VDD and 1.17% (8.2 mV) on VSS, against the block's limit of 2.5% (r31, ECO 1's layout). The limit
is the block's share: the drop of the chip's supply network up to the bumps adds to it.

The block draws 65.5 mW on the bench's sustained workload at 1.0625 GHz and TT, of which 56.9 mW
is in the SRAM macros, 2.0 mW in the clock network and 0.9 mW is leakage (r31, ECO 1's layout).
These figures are estimates, because the macros' power and timing rest on a typical-only model.

Spare cells
-----------

From release 1.3 the layout carries clusters of spare cells, so that a later change of function can
be made in the metal and via masks alone. The clusters lie on a grid over the standard-cell rows
that may hold logic, the channel between the sample-buffer macros included, and outside the macro
halos. The grid is finer over the control logic (capture control and counters, schedule queue, APB
and configuration, sequencer, output), and further clusters are placed beside registers that were
far from one. Each cluster holds inverters, buffers, two- and four-input gates, complex and parity
gates, a hold delay cell and its own tie cells, and every other cluster a scan flop. The
specification gives the contents, the rules and the count (Spare cells).

.. list-table:: Spare cells in the netlist and the layout
   :header-rows: 1
   :widths: 25 75

   * - item
     - form
   * - instance names
     - ``spare_<NNN>_<role>``, with the cluster's number in three digits (``spare_012_nand4_1``)
   * - tie nets
     - ``spare_<NNN>_high`` and ``spare_<NNN>_low``, driven by the cluster's tie cells
   * - gates
     - every input on a tie net, the output on no net; ``dont_touch`` in the layout database
   * - scan flop
     - clock, D, scan input and scan enable on the cluster's low tie net and QN open, so it is on
       no scan chain and no clock tree. It is not ``dont_touch``, because the tree builder stops on
       a ``dont_touch`` register

The spares are in the hand-off netlist and GDS, so LVS at the top sees them. The sixteen chains
described under "Scan" do not include the spare flops, so your test flow must treat them as
non-scan cells with a tied clock. Keep every ``spare_`` instance through any netlist step at the
top, even though its output drives nothing. The timing model has no arc through a spare.

Metal-only changes
------------------

A change of function after tape-out is made as ECO 1 was made. The base's RTL, scripts and
constraints stay as they are, so that make rebuilds the base's routed database, and the change is a
patch of spare cells applied to that database, with a sign-off configuration of its own. ECO 1's
files and make targets are the model for the next change.

1. Find the spares. ``make spare-report`` reports on the base's placed and routed layouts
   (``build/spares/report_3_place.txt`` and ``report_6_final.txt``). Its capacity table gives the
   fewest spares of each kind within 30 um of any register against two patches, and its counter
   table the spares within 30 um of each loss counter against one patch. For other registers, add
   them to the report's list of counters.
2. Write the change description in terms of the base's netlist, as ``eco/eco1_change.toml`` does.
   A ``[[counter]]`` entry makes a counter stop at its top value (its registers, width, stored
   polarity, increment net and any carry), a ``[[gate]]`` entry adds a gate with its inputs, its
   output net and the pins that move to it, and a ``[[tie]]`` entry moves a pin to a tie net.
   ``scripts/eco_patch.py --find-increments`` lists the nets that enter each counter's logic, which
   helps you find the increment among the synthesized names.
3. Generate the patch file with ``scripts/eco_patch.py`` from the description and the base's
   routed DEF. ``make eco1-patch-file`` is the model, and it fails when the committed patch differs
   from the one generated. The patch lists each spare that it uses with its distance to the logic
   that it joins, every pin that moves and every net that the change touches.
4. Write the RTL, model and test changes as a patch in ``eco/`` (``eco/eco1.patch``). ``make
   eco1-source`` applies it without fuzz to a copy of the project in ``build/eco1/source/``, and
   ``make eco1-synth`` synthesizes the copy with its operators built as the base's synthesis built
   them, so that the sign-off's equivalence check can prove the patched netlist against it (a
   synthesis from scratch left 71 multiplier-fed registers undecided in release 1.7's first runs).
   The base's own RTL and bench are never edited. ``make
   eco1-bench`` runs the copy's bench, which must stay within the design description's twelve runs
   and 40 s.
5. Apply the patch to the routed base (``make eco1-apply``). The edit connects the spares, moves
   the pins and unroutes the touched nets. It stops on any cell added, removed, moved or resized,
   and on a pin whose old net is not the one that it is on in the base.
6. Route the touched nets with every other net held, and splice them into the base (``make
   eco1-route``). The touched nets are routed in a session of their own in which every other net is
   held as special wiring of the same shapes, and only their wiring is spliced back. An incremental
   route of the whole layout is not used, because the router then moves neighbouring wires and
   clock trunks. The comparison report (``build/eco1/results/6_final_compare.rpt``) must show every
   other net and every other section of the DEF unchanged and no new wiring on M8, M9, V7 or V8.
   ``make eco1-gds eco1-views`` then writes the GDS, the netlist and the parasitics.
7. Give the change its own sign-off configuration, as ``signoff/ppe_eco1.toml`` does for ECO 1. It
   names the copy's design description, the copy's synthesis as the netlist to compare with, and the
   ECO's DEF and GDS, and it carries the settings below.
8. Run the project's own checks on the ECO's layout. The Makefile's ``signoff`` target runs
   ``make -k own-checks`` with the variables below, and a new ECO sets them to its own folders.

.. list-table:: Sign-off configuration of a metal-only change
   :header-rows: 1
   :widths: 25 75

   * - setting
     - value
   * - limits
     - the base's limits file, included unchanged
   * - ``[frozen]`` start
     - the base's routed DEF (``build/flow/results/asap7/ppe/base/6_final.def``)
   * - ``[frozen]`` keep
     - base layers, pins, outline, ports and clock tree
   * - ``[frozen]`` layers
     - M8, V8 and M9, which carry power alone
   * - goals
     - no cell added, removed, moved or resized (each at most 0), and the nets rerouted exactly the
       nets that the patch touches (146 for ECO 1)

.. list-table:: Own checks on an ECO's layout (ECO 1's values)
   :header-rows: 1
   :widths: 30 70

   * - variable
     - value
   * - ``CHECK_RESULTS``
     - ``build/eco1/results``, the ECO's routed DEF, netlist and parasitics
   * - ``CHECK_SYNTH_NETLIST``
     - ``build/eco1/synth/ppe_synth.v``, the copy's synthesis
   * - ``CHECK_SIGNOFF_OUT``
     - ``build/signoff/eco1``, the ECO's sign-off with its extraction
   * - ``CHECK_DESIGN``
     - ``build/eco1/design.json``, whose RTL and bench the simulations read
   * - ``CHECK_OUT_DIR``
     - ``build/checks/eco1``, so that the base's results stay as they are

A setup or hold repair after the change may use spare buffers and spare hold delay cells only,
since no cell may be added, moved or resized. ``make signoff`` runs all of this for ECO 1 after the
base's own sign-off, and ``make handoff`` writes the views of ECO 1's layout, which is the one
that ships.

Limits of the timing model
--------------------------

* The model holds only the arcs between the ports and the clock pins. It carries no internal path,
  and the timing tool leaves out the path exceptions with ``-through`` or ``-to`` when it writes
  the model, which can make an arc tighter than the sign-off's.
* It is written at SS and at FF only, each in a session with that corner alone. No typical model
  is delivered.
* Every input is modelled without a driving cell, so your own driver's delay is counted once, at
  the top.
* ``clk_half`` and ``clk_qtr`` do not appear. Their trees and every crossing between the three
  synchronous clocks lie inside the block.
* The SRAM macros have a typical-only Liberty, which the block's constraints derate by 10%. No
  arc of the model passes a macro, but the block's internal timing and its power rest on that
  model, so every figure that involves a macro is an estimate.
* ``rst_core_n`` and ``presetn`` have setup arcs only, because the constraints give each a zero
  input delay so that its synchronizer is timed. They are asynchronous, and the bound that
  applies is the one in "Resets" (941.17 ps, or 888.88 ps in the 1.125 GHz grade).
* The test ports (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``) have no arcs, because the
  functional mode holds them. The shift mode is described by its constraints only.
* ``apb_paddr[1:0]`` and ``apb_penable`` are read by no cell and have no arcs (see
  :doc:`interface`).
