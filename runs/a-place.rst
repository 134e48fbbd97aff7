Partition through placement (a-place-1, a-place-2)
==================================================

The tile's RTL at LANES = 16 synthesized to 25,858 cells (25,013 without
buffers and ties, 2,736 flops, 341,821 um2) with the flow's delay-mapping ABC
script. The floorplan sizes the core for 54% utilization from that area and
the four SRAMs (460,740 um2): 1,411.20 x 1,103.76 um of core in a die of
1,420.80 x 1,111.32 um, the accumulator pair along the north edge and the
corner-turn pair south of the accumulator logic, all pins facing south.

a-place-1 met setup at placement (WNS +0.037 ns), but its worst paths were
the recovery checks from the tile's rst_n pin to the 2,700 flops, which had
only the pin's 30% share of the period (2.5 ns) for a reset tree across the
whole tile. With an area-recovering ABC script the same paths failed by
0.091 ns. We added one reset stage at the pin in the RTL, asserted at once
and released a cycle later (bypassed in scan mode), so the tree has a whole
cycle.

======================================= ========== ==========
Figure                                  a-place-1  a-place-2
======================================= ========== ==========
WNS (ns)                                +0.037     +0.257
Worst path                              rst_n to   rst_n to
                                        tile flops reset_stage
Worst hold, unrepaired (ns)             -0.457     -0.462
Utilization                             55%        55%
Placed cells                            n/r        27,873
Standard-cell area (um2)                n/r        397,174
======================================= ========== ==========

From a-place-2's report::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: reset_stage (recovery check against rising-edge clock clk)
                                         1.881   slack (MET)
    u_corner_turn.g_bank[0].u_sram.u_macro/A_MEN    0.60    0.60   -0.01 (VIOLATED)

The placed WNS is well inside the target of -0.42 ns. Every register is a scan
flop, in four chains of 684, 684, 684 and 684 flops on clk. One SRAM enable
pin is 0.01 ns over its slew limit, left for the repair after the clock tree.
The tile is 25,013 logic cells against the planned 17,000; the size section
of the plan gives the figures at both lane counts.

.. image:: images/tile_place.png
