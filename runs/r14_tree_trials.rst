r14: bypass taps of their own, capture leaves and hold order, tried at the tree step
==================================================================================

Release 1.1 (run r12) left two items of its plan open. The muxes' bypass inputs shared the
divider's early tap, so in shift ``clk_half`` moved 72.4 ps and ``clk_qtr`` 70.0 ps against the
planned 67 to 70 and 60 to 65 ps. The west capture registers' clocks were not moved; per-leaf
moves had been estimated at about a hundred hold cells. Run r14 tried both at the clock-tree step,
from r12's placement (unchanged), together with the order of the two hold repairs there. Each
trial ran the tree stage alone (``make flow-cts``, 7 minutes at 8 threads) and is judged on the
tree step's own log and on the hold cells in its DEF, counted by what each finally drives
(``scripts/hold_sinks.py``). The figures here are the flow's estimates, on estimated wires.

Bypass taps of their own
------------------------

Each bypass input now hangs on a small buffer of its own on the ``clk_core`` pin's net, beside
the divider's tap, which drives only the two divider flops and is now a BUFx6f (a BUFx12f in r12).
The three inputs load the pin's net about as the one BUFx12f did (2.2 against 2.26 fF): a probe on
r12's tree read about 3.6 ps of delay at every ``clk_core`` sink for each femtofarad there. The
step tries eight small cells (BUFx2 to BUFx5, low and regular Vt) at three places, 0, 3 and 6 um
west of the divider's tap along the pin's wire, and keeps the one whose shift estimate lands
nearest its target: the specification's window (section "Clock balance in scan shift") plus 2 ps,
the estimate's lead on the extraction of these trees in r12.

.. code-block:: text

   clk_half: bypass tap BUFx3_ASAP7_75t_R 6.0 um west, latest register 345.6 ps in shift at the slow corner (target 345.7,  window 342.2 to 345.2 at sign-off)
   clk_qtr: bypass tap BUFx2_ASAP7_75t_L 3.0 um west, latest register 344.0 ps in shift at the slow corner (target 343.9,  window 339.4 to 344.4 at sign-off)

The low-Vt cells alone reach the muxes at 77 to 86 ps and regular Vt at 89 to 104 ps. ``clk_half``
needed a later tap than r12's tree suggested: with the divider's tap 2.5 ps later, the tree step's
mean floor lifted 4 of ``clk_half``'s early leaves where r12 lifted 19, so its functional latest
register is 389.4 ps (401.9 in r12) and its bypass lead must be about 44 ps where ``clk_qtr``'s
is about 57.

Capture leaves
--------------

``flow/capture_leaves.tcl`` moves a leaf whose registers are at least half ``smp_`` capture
registers earlier, by one of three moves tried from the largest down: fed straight from the net
above its parent (23 to 35 ps at SS), fed from that net through a buffer of its own (13 to 16 ps),
or a faster leaf cell (about 12 ps). A move stands only if the paths that the leaf's registers
launch keep 1 ps over the repair's 5 ps hold margin at both corners, setup into them stays over
30 ps, and no sink leaves ``clk_core``'s skew limit or the port window. 37 leaves carry the 514
capture registers; 18 carry only or mostly capture registers, and two of those had no room.

.. list-table:: Tree step, hold cells in the DEF by what they drive
   :header-rows: 1

   * - trial
     - leaves moved
     - ``smp_`` inputs
     - writes into the sample buffer
     - all hold cells
   * - r12 (shared tap)
     - none
     - 946
     - 294
     - 1,493
   * - own taps, leaves moved
     - 9 (8 through a buffer of their own)
     - 964
     - 470
     - 1,795
   * - own taps, leaves moved with the SRAM bound
     - 9 (8 faster cells, 256 registers)
     - 946
     - 530
     - 1,729
   * - own taps only
     - none
     - 903
     - 351
     - 1,492

The first form loaded the nets that also feed the sample buffer's clock buffers (the clock-tree
step hangs each SRAM on the net above its nearest leaf's parent): ``u_sbuf_b0`` and ``u_sbuf_b1``
came 10.4 ps later at SS and 8.6 ps later at FF than in the trial without moves (a probe on each
tree database, estimated wires, no derates), and every write into them lost that much hold. The
step then gained a bound: no move may shift an SRAM's clock by more than 1 ps at either corner.
With it, the SRAM clocks stayed within 0.4 ps of the trial without moves and the capture registers
came 5.5 ps earlier at SS and 2.0 ps at FF on average, but against that trial the hold cells on
their writes rose by 179 and those on the ``smp_`` inputs by 43. Each kept move had left the
leaf's launched paths 11 to 18 ps of hold by the step's own reading just before the repair, so the
repair's extra write cells are not explained by the step's bound; that was not traced further.
Both forms raised the total over the two stages, so the step is off (``::move_capture_leaves 0``
in ``flow/clock_rules.tcl``) and stays in the flow as the trials' record.

Order of the hold repairs
-------------------------

The ``smp_`` inputs need more hold delay in shift than in function, so in r12 most of them took a
cell from each repair. A trial repaired setup in the tree step, then hold in shift, then hold in
function, each mode in a session of its own:

.. code-block:: text

   setup repair:        worst slack max 10.58
   shift hold repair:   Hold repair in shift added 1169 cells
   function hold:       worst slack min 7.20, worst slack max -36.39; Hold repair in func added 111 cells

1,280 hold cells instead of 1,493, but function lost 37 ps of setup: the shift repair, which sees
only shift's relaxed setup (+586 ps), put an HB1 cell on the sample buffer's shared address net
(``addr_in[5]`` of ``u_sbuf_b0`` and ``u_sbuf_b1``, 14.2 fF, 181.5 ps at SS). The order stays as
in r12: function's repair first, which weighs setup as it places hold cells, then shift's.

What stands
-----------

The bypass taps of their own go into the flow; the tree stage with them and without leaf moves
is byte for byte the trial "own taps only", and run r15 takes it through routing and the
sign-off. Nothing here was signed off: these are tree-step estimates.
