r24: first spare clusters
=========================

Run r24 put the first spare clusters into release 1.2's flow: 75 clusters of 19 RVT cells (20 with
the flop), with NAND4xp25, NOR4xp25 and the smallest complex and parity gates, placed after the
first global placement on a 20 um grid, 16 um over control logic, with clusters added beside
registers until each had four within 30 um. Everything after global placement ran again.

.. code-block:: text

   Placed 75 spare clusters of 1463 cells: 62 on the grid (20.0 um, 16.0 um over control logic), 13 beside registers
   Every register within 14.8 um of a cluster, and at least 4 clusters within 30.0 um (7308 registers)

The sign-off passed every check but the record (cell area 8,729.2 against 8,479.7 um2 recorded),
with setup at SS +38.4 ps and hold at FF +5.4 ps in function and +6.1 ps in shift. The spares were
2.43% of the cells and 1.54% of their area.

ECO 1's patch, mapped onto these spares and timed on placement parasitics, missed setup at SS on
all five loss counters, by up to 172 ps (DROP_OVERRUN). A NOR4xp25 driving the 20 to 30 um from a
counter's bits to the detect took 200 to 225 ps, and a NAND4xp25 130 to 180 ps, on paths whose
increment arrives about 70 ps after the counter's outputs. With the four-input gates at xp75 the
same patch met +25 ps on every counter (worst +32 ps). The gates became LVT with NAND4xp75 and
NOR4xp75 for run r25. The clock trees were not measured on the sign-off's extraction in this run.
