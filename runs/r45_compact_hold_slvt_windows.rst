r45: the derivative's hold budget with the grade's shift window step
=====================================================================

Run r45 is the third attempt at r40's two misses of the hold budget (910 hold cells against 900,
and the capture stage at 1.75 times its functional need at FF against 1.5). It keeps HB1xp67 out of
every repair, as r42 and r43 did, and adds what closed the grade's shift windows: the SLVT views
loaded for the shift window stage, SLVT kept out of placement, the tree step and every repair, and
the stage's SLVT step, with r43's measured leads. It ran in a folder of its own from a settings file
that was not committed:

.. code-block:: text

   include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk
   export SHIFT_ESTIMATE_LEADS = clk_half -4.1 clk_qtr -8.6
   export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
   export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
   export FILL_CELLS = $(addsuffix R,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
   export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
   export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)

   make FLOW_CONFIG=<that file> 'FLOW_MORE_DONT_USE=HB1xp67* *_SL' WINDOWS_SLVT=1 ... flow-final flow-gds

The placement differs from r40's (68 spare clusters). The tree step's taps landed above their
targets again, but by less, and the window stage brought ``clk_half`` in with one swap from RVT to
LVT and needed no SLVT; ``clk_qtr`` landed inside its window:

.. code-block:: text

   clk_half: bypass tap BUFx3_ASAP7_75t_L 0.0 um west, latest register 346.4 ps in shift at the slow corner (target 339.6)
   clk_qtr: bypass tap BUFx3_ASAP7_75t_L 0.0 um west, latest register 339.5 ps in shift at the slow corner (target 333.3)
   clk_half: latest sink 346.6 ps in shift at the slow corner, window 342.2 to 345.2
     latest sink 343.6 ps
   clk_qtr: latest sink 341.6 ps in shift at the slow corner, window 339.4 to 344.4

The sign-off ran only its slack, electrical, clocks and IR checks (``--only``, 4 cores, beside the
release run r44), all of which passed, and the hold tables read its extraction:

.. code-block:: text

   setup func SS +31.4  shift SS +603.6
   hold  func SS +25.0 func FF +6.8  shift SS +14.7 shift FF +5.1
   drop/VSS 1.7726 % (at most 2.5), 12.4 mV at u_seed_table/u_seed/u_macro (127.7, 159.456)
   func_ss: 712 hold buffers, 19 of them on no timed path, 670 endpoints
     func FF      1570        0      438    450    16144.2    10879.1       1.48
     shift FF     1570        0      438    450    16144.2    12985.4       1.24
     at FF        1570        0      438    450    16144.2    14945.7       1.08

.. list-table::
   :header-rows: 1

   * - figure
     - r40 (released)
     - r45
   * - hold cells
     - 910
     - 712
   * - capture stage at FF, function
     - 1.75
     - 1.48
   * - setup at SS in function
     - +41.7 ps
     - +31.4 ps
   * - hold at FF, function / shift
     - +4.8 / +3.8 ps
     - +6.8 / +5.1 ps
   * - shift windows, ``clk_half`` / ``clk_qtr``
     - 344.4 / 341.1 ps
     - 343.6 / 341.6 ps

r45 meets both targets of the hold budget with the other figures that were measured inside their
limits. It was not signed off whole, its own checks and spare report were not run, and it came too
late in the session for a layout and a release run of its own, so release 1.5 ships r40 with both
misses open. Taking r45's settings into the derivative's settings is the fix to try first.
