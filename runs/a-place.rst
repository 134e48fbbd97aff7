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

Area-mapped tile (a-place-b to a-place-f)
=========================================

The recorded tile, a-route-13, maps its logic with the delay-oriented ABC
script and comes to 24,539 logic cells, 27,948 standard cells at placement and
29,535 routed. The specification sizes the whole block at about 81,000 cells,
so these trials look for the paths that need the delay map and map the rest
for area. Each trial is the flow of its commit through ``make
place-acq_tile``, on the RTL of a-route-13. We then ran the clock-tree stage's
script on a copy of each placed database, with four threads where the script
sets eight. Slack is at the slow corner, with ideal clocks at placement.

a-place-b maps the whole tile with ABC's area-weighted map and ABC's own
sizing (``map -B 0.9``, then ``buffer``, ``upsize`` and ``dnsize``). The
script of a-place-a is not in the history, and this one comes closest to its
count, 19,864 logic cells against 19,723 on the RTL of that time. It places
5,475 fewer cells than a-route-13, and no logic path comes nearer the period
than with the delay map. Its WNS of +0.164 ns is the scan_en tree, which the
placement stage times at 40% of the clock so that repair builds it, here a
chain of eight buffers to ``u_correlator.g_lane[15].sum_i[5]``. After the clock
tree the tile had +0.484 ns, against +0.362 ns for a-route-13.

The delay map's cells are nearly all in the two twiddle rotators of the FFT.
a-place-d's flow with ``acq_tile_DELAY_MODULES=acq_fft_twiddle`` on make's
command line, which maps only the rotators for delay, synthesized to 23,826
logic cells. That is 6,648 of the 7,361 cells between a-place-c (all area)
and a-route-13 (all delay). We think the cause is the fanout inside the
rotators' 16 partial-product multipliers. Each input bit reaches four
multipliers and every partial product in them, and ABC maps before any
buffering and counts that load as delay, so the delay script keeps the fastest
and largest form of these multipliers.

a-place-c uses ABC's area mapper with an even area and delay weighting
(``amap -Q 0.5``) after choice computation, for 17,178 logic cells. The
16-point twiddle products then come within +0.069 ns at placement and
+0.033 ns after the clock tree, with 25 logic levels. The accumulator's sum of
the old word and both squares, behind the bank select, follows at +0.110 ns
after the clock tree, because the area mapper turns its carry logic into a
ripple of 20 levels::

    Startpoint: u_fft.h16_im[0] (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_fft.u_twiddle_16.im_sine_high[13]
                                         0.033   slack (MET)

a-place-d keeps the accumulator apart through mapping and maps it alone for
delay. The slang reader keeps the hierarchy, the module is marked
``keep_hierarchy``, ABC maps it with the delay script, and the design is
flattened before the registers are named, so that every register keeps the
name of the flat flow (its netlist and a-route-13's list the same 2,736
register names).
It cost 1,276 logic cells and left the 16-point twiddle products as the limit,
at +0.012 ns at placement and +0.060 ns after the clock tree, so we reverted
it.

a-place-e has Yosys build every multiplier with Booth encoding (``synth
-booth``). That halves the partial products of the twiddle multipliers and
the power squares, and the tile comes to 15,736 logic cells and 18,685 placed
cells. The twiddle products rise to +0.346 ns with 18 logic levels, and the
worst path at placement is the accumulator sum at +0.096 ns, which the
placement stage's repair leaves alone because it is positive. After the clock
tree the tile had +0.262 ns. The top's netlist comes out the same, byte for
byte. a-place-f repairs setup at placement to a 0.3 ns margin,
as the routing stage does. That took one buffer and brings the WNS to
+0.329 ns, the accumulator square::

    Endpoint: u_accumulator.b_square_re[27]
                                         0.329   slack (MET)

The clock-tree stage repairs only to 0.05 ns, so its result is the same as
a-place-e's.

======================================= ========== ========= ========= ========= ========= =========
Figure                                  a-route-13 a-place-b a-place-c a-place-d a-place-e a-place-f
======================================= ========== ========= ========= ========= ========= =========
Commit                                  3ac4e2c    b7b4fd9   f5665ba   ee2370d   7a8a538   8aed83e
Logic cells, synthesis                  24,539     19,864    17,178    18,454    15,736    15,736
Standard cells, placed                  27,948     22,473    20,707    21,634    18,685    18,686
Repair buffers, placement               2,728      1,928     2,848     2,499     2,268     2,269
Standard-cell area, placed (um2)        398,342    360,650   343,845   348,974   324,068   324,081
WNS, placement (ns)                     +0.265     +0.164    +0.069    +0.012    +0.096    +0.329
TNS, placement (ns)                     0          0         0         0         0         0
Worst hold, unrepaired (ns)             -0.390     -0.475    -0.416    -0.431    -0.484    -0.484
Standard cells after the clock tree     29,284     23,931    22,050    22,986    20,038    20,042
WNS after the clock tree (ns)           +0.362     +0.484    +0.033    +0.060    +0.262    +0.262
Hold after the clock tree (ns)          +0.100     +0.100    +0.100    +0.100    +0.099    +0.099
======================================= ========== ========= ========= ========= ========= =========

a-route-13's WNS at placement is also the scan_en tree, and its worst logic
path was at +0.612 ns. The worst path of each shape, with its slack and its
logic levels (buffers and inverters apart), shows where the area map is
tight. The twiddle products are the multiply of an input register by half of
a coefficient into a partial-product register, and the accumulator sum adds
three 32-bit words after the bank select:

================================== ============== ============== ============== ============== ==============
Path shape, worst endpoint         a-route-13     a-place-b      a-place-c      a-place-f      a-place-f,
                                                                                               clock tree
================================== ============== ============== ============== ============== ==============
Twiddle products, 16-point         +0.612, 17     +0.928, 19     +0.069, 25     +0.346, 18     +0.262, 18
Twiddle products, 64-point         +1.040, 18     +1.475, 19     +0.495, 17     +0.371, 24     +0.317, 24
Coefficient lookup                 +1.531, 17     +0.721, 17     +1.417, 16     +0.906, 18     +0.525, 18
Accumulator square                 +0.934, 19     +1.868, 20     +0.396, 24     +0.329, 20     +0.299, 20
Accumulator sum                    +1.567, 16     +1.314, 22     +0.500, 20     +0.331, 22     +0.284, 22
Butterfly add and rotation         +1.454, 19     +1.916, 18     +0.972, 18     +1.488, 18     +1.417, 18
Lane sums                          +1.469, 14     +1.855, 15     +1.369, 13     +1.069, 13     +0.766, 13
================================== ============== ============== ============== ============== ==============

No stage needs more than its cycle in any of these maps, so no pipeline stage
has to move. After the clock tree a-place-f keeps +0.26 ns or more on every
shape, against the route stage's repair margin of 0.3 ns. With 20,042 cells
after the clock tree, and the 251 cells that a-route-13 added from there to
the routed tile, a routed tile of about 20,300 cells is expected, which puts
the block at about 103,500 with the top of t-route-29 (22,295).

What failed or was not run:

- ``make ci`` on 8aed83e (the same steps, with four sign-off jobs in place of
  eight) passed 8 of its 9 steps. The floorplan check failed on utilization
  alone, 0.491 at the floorplan against the 0.54 +/- 0.01 target, since the
  frozen outline now holds fewer cells. Sign-off's early run of the tile and
  every other floorplan and scan check passed. Neither the target nor the
  outline is changed here.
- The clock-tree figures come from the stage's script with four threads, not
  from ``make cts-acq_tile``. Routing, the ECO and sign-off were not run, so
  the routed cell count and the extracted slack are estimates.
- Sign-off's comparison of the netlist with the RTL was not run. With Booth
  multipliers on the netlist side, more of the twiddle and square outputs may
  rest on random cycles rather than a proof, as ``u_accumulator.b_square_im``
  already does.
- Each trial was placed once. Placement is repeatable on one machine (a-place-b
  came out equal to an earlier run of the same netlist), but we did not vary
  the seed or the thread count.

Tie cells, scan order and dummy loads (a-place-g to a-place-j)
==============================================================

The area-mapped tile of a-place-f still places cells that carry no function.
Synthesis gives every constant pin a tie cell of its own, 681 in the tile
(610 low, 71 high), nearly all on the SRAMs' BIST and unused pins. Hold repair
after the clock tree inserts 321 delay cells, and 184 of them sit on scan
hops, the wire from one flop's Q to the next flop's SCD. The clock tree also
hangs dummy loads on its leaves. Each trial starts from a-place-f's netlist and
is judged after the clock tree, where the stage's script ran on a copy of the
placed database with four threads. Hold before repair was read just before
``repair_timing -hold``.

a-place-g shares tie cells after global placement (``share_tie_cells`` in
flow/common/ties.tcl). Each tie type's pins are sorted into bands and walked
in a serpentine, and a group closes at 8 pins, Liberty's fanout limit, or when
the next pin lies more than 50 um from the group's first. Every group keeps
one of the old tie cells, moved to its centre, and the rest are removed::

    ties: sg13g2_tiehi, 71 pins on 27 cells, 44 removed
    ties: sg13g2_tielo, 610 pins on 79 cells, 531 removed

Nothing else moved. The repair buffers, the setup slack and the hold repair
came out as in a-place-f, and the placed wire fell by 1.6% (777,656 um against
789,939 um). a-place-i widens the span to 100 um, which brings the high ties
down to 15 and the tile to 93 ties.

On a-place-f, the hops that cross between two leaves of the clock tree take
the skew between them. 1,456 of the 2,732 hops cross leaves, and 180 of those
got a hold cell, against 3 of the 1,276 hops inside a leaf. The cause is the
chain order, which is fixed after global placement, before any tree exists.
a-place-h keeps each chain's flops and ports and reorders it in the
clock-tree stage (``restitch_scan`` in flow/common/scan.tcl), before any
repair. A chain visits each leaf's flops in one run, nearest first, so only
494 hops still cross leaves. The leaves are ordered by a nearest-next pass and
segment reversals, with a hop's cost being its length plus 2,000 um per ns by
which the capturing leaf is clocked later than the launching one (arrival at
the fast corner). A hop that has to cross leaves therefore goes from a later
leaf to an earlier one where that costs little wire. The synchronizer rule of
the placement stitch is kept through the same procedure, and the chain report
is rewritten, which the scan shift check reads::

    scan: chain 0 reordered, 684 flops on 119 leaves
    [INFO RSZ-0046] Found 250 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 211 hold buffers.

We tried three skew weights on a-place-g's placement. Leaf order alone does
most of the work, and a heavier weight buys little more hold for a lot of
wire:

=================================== ========== ========= ========= =========
Chain order                         placement  by leaf   by leaf   by leaf
Skew weight (um per ns)                        0         2,000     10,000
=================================== ========== ========= ========= =========
Hold cells after the clock tree     321        254       211       199
Hold cells on scan hops             184        92        40        29
Scan hop length, flop to flop (um)  52,889     56,676    58,701    64,785
Placed wire after the tree (um)     855,500    857,324   859,441   865,904
WNS after the clock tree (ns)       +0.263     +0.292    +0.282    +0.217
=================================== ========== ========= ========= =========

a-place-j builds the tree with ``-dont_use_dummy_load``. The dummy loads were
94 buffers and 147 inverters on the leaves. Without them the registers'
arrivals spread by 0.625 ns at the slow corner against 0.627 ns, and the 41
port registers by 69 ps against 67 ps, while hold repair needed 10 more cells.

================================== ========== ========= ========= ========= =========
Figure                             a-place-f  a-place-g a-place-h a-place-i a-place-j
================================== ========== ========= ========= ========= =========
Commit                             8aed83e    46deb10   e61b5d3   d6c5fa6   e63c623
Tie cells                          681        106       106       93        93
Standard cells, placed             18,686     18,111    18,111    18,098    18,098
Repair buffers, placement          2,269      2,269     2,269     2,269     2,269
WNS, placement (ns)                +0.329     +0.329    +0.329    +0.329    +0.329
Hold before repair, tree (ns)      -0.497     -0.497    -0.462    -0.462    -0.450
Hold TNS before repair (ns)        -17.545    -17.603   -16.624   -16.666   -14.732
Hold cells after the clock tree    321        321       211       210       220
Clock buffers and inverters        966        966       966       966       725
Repair buffers after the tree      2,659      2,659     2,547     2,546     2,557
Standard cells after the tree      20,042     19,467    19,355    19,341    19,111
Standard-cell area, tree (um2)     367,331    363,158   361,343   361,233   357,108
WNS after the clock tree (ns)      +0.262     +0.263    +0.282    +0.282    +0.302
TNS after the clock tree (ns)      0          0         0         0         0
Hold after the clock tree (ns)     +0.099     +0.099    +0.101    +0.101    +0.100
================================== ========== ========= ========= ========= =========

The repair buffers after the tree include the hold cells. Together the four
changes take 931 cells off the tile after the clock tree, and setup slack
rises by 0.04 ns. We would keep all four. With a-route-13's 251 cells from
the tree to the routed tile, a routed tile of about 19,400 cells is expected
(an estimate).

The top's placement target rebuilt this tile's later stages from a-place-g's
placement, since the top's stamps follow the tile's views and those follow
the tile's final database. The tile's clock tree, routing (with the eight
threads that its script sets), ECO and final stage ran, but the views
themselves were not rewritten. That gives the first routed area-mapped tile,
a-route-g, with the flow's own figures and no sign-off. It has 19,689
standard cells against a-route-13's 29,459, setup +0.460 ns and hold
+0.069 ns on the final stage's extraction, and no routing or antenna
violation. Its chains are in placement order, and 263 of its 462 hold cells
sit on scan hops.

The flow changes of these trials are selected with ``make AREA_RECOVERY=1``:
the area map with Booth multipliers, the setup margin at placement, shared
tie cells at both levels, the scan order by clock leaf and the tree without
dummy loads. They are off in the default build until they are signed off.
The area-mapped tile fills only 0.491 of the frozen outline at the floorplan,
which fails the floorplan check's 0.54 +/- 0.01 (a-place-f), and no tile
built with them has been through sign-off. With the switch off, the tile's
netlist comes out byte-identical to a-route-13's, and its placement and
clock-tree databases and the top's placement write the same DEF as
a-route-13's and t-route-30's. With it on, the tile gives a-place-j's
figures again (15,736 logic cells, 19,111 standard cells after the clock
tree, +0.302 ns) and the top t-place-b's (17,380 placed cells, -1.661 ns).

What failed or was not run:

- The scan shift check (``make check-scan-acq_tile``) needs a routed tile,
  and no tile was routed with the new chain order. We ran the check's own
  script on a-place-h's clock-tree database in place of the final one. It
  passed, with every chain shifting intact and equal to the rewritten report.
  The floorplan check on that database found the four chains of 684 flops
  from scan_in to scan_out with no synchronizer first stage at an end, and
  failed only on utilization (0.491), as for a-place-f.
- ``make ci-flow`` at a-place-h's commit passed both modes' flow checks and
  failed the floorplan check on utilization alone. Sign-off's early run on
  that placement, which is a-place-g's, passed (lock, sdc, constrained,
  exceptions).
- The top's chains and clock tree were not changed, and the top was not taken
  past placement. In t-route-30, 509 of the top's 930 hold cells sit on scan
  hops, so the same reordering should pay more there.
- Routing, the ECO and sign-off were not run on a-place-h to a-place-j, so
  extracted hold and the routed cell count are not known for them.

Clock tree buffers (a-place-k, a-place-l)
=========================================

The workload power of the area-recovery trial build (a-route-j, closure
record) put 11.4 mW of the tile's 34.0 mW in the clock network, and the power
table of its sign-off run showed why: every one of the tree's 725 buffers was
a ``sg13g2_buf_16``, the buffer that the tree builder characterizes with, and
their internal power alone was 7.8 mW. The kit's buf_16 takes about 0.078 pJ a
transition inside the cell, the buf_8 0.040 and the buf_4 0.020 (typical
Liberty), and a leaf buffer drives at most 8 clock pins within 50 um. The
trials give the builder a leaf buffer (``-sink_clustering_buffer``) and a trunk
buffer (``-tree_buf sg13g2_buf_8``), on a-place-j's placement with a-place-j's
flow otherwise: buf_4 leaves in a-place-k and buf_2 leaves in a-place-l. Both
ran the clock-tree stage with four threads on a copy of the area-recovery
trial build's placed database. Power is OpenROAD's ``report_power`` at the
typical corner on the stage's database with placement parasitics and the
default activities (every clock edge, data at 0.1), which overstates the
workload's figure but compares the trees:

================================== ========== ========== ==========
Figure                             a-place-j  a-place-k  a-place-l
================================== ========== ========== ==========
Leaf / trunk buffer                buf_16     buf_4/8    buf_2/8
Clock buffers (buf_16, 8, 4 or 2)  725, 0, 0  77/228/424 80/228/424
Hold cells after the clock tree    220        195        229
Standard cells after the tree      19,111     19,088     19,125
Standard-cell area, tree (um2)     357,108    338,801    337,184
WNS after the clock tree (ns)      +0.302     +0.282     +0.200
Hold after the clock tree (ns)     +0.100     +0.100     +0.100
Clock group, default activity (mW) 15.1       8.1        7.2
Tile, default activity (mW)        161.0      150.0      145.0
================================== ========== ========== ==========

The tree keeps its shape (the same clusters and 10 to 11 buffers from the root
to a register); only the masters change, and the buf_16 that remain are the
root and the builder's delay buffers. buf_2 leaves save another 0.9 mW a tile
but cost 0.08 ns of setup and 34 more hold cells than buf_4, whose slack is
within 0.02 ns of a-place-j's. We take buf_4 leaves and buf_8 trunks, at both
levels (the top's tree was all buf_8), under ``AREA_RECOVERY``. The figures of
the routed and signed-off design are in the closure record (release 1.2).
