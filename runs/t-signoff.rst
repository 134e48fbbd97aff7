Top level on the wider tile: clock tree, route and first sign-off (t-place-6 to t-route-4)
===========================================================================================

With the tile at 1,550.40 x 1,020.60 um (plan, Outline) the die is 6,327.84 x
1,406.16 um and the band under the tiles has 357 um of rows, 156 um of them
above each snapshot SRAM. The top was placed on the tile's placement views
(t-place-6) and then on the views of the routed tile a-route-4 (t-place-7).
Placement spreads the logic from the corridor over both SRAMs, as the layout
picture shows, and the top's global route now converges with no overflow,
against 283,105 on the old outline.

Clock tree
----------

The first tree on the new outline (c6) ended at -1.34 ns after repair. Its
worst paths ran from axi_aclk registers into clk registers through chains of
hold buffers::

    access_address[3]/CLK   0.919  (axi_aclk)
    hold7281/X ... hold7031/X, eleven dlygate4sd3_1
    code_step[22]/D        13.019
    slack                  -1.344 (VIOLATED)

The tree gives clk the tiles' insertion delay of 2.5 ns, so clk's registers
see their edge at about 4.4 ns, while axi_aclk's tree, built alone, reached
its registers at 0.9 ns. Hold repair then filled the synchronous AXI-to-core
transfer with delay cells, which broke its setup. A chain of 34 buffers now
sits at axi_aclk's root, sized in rounds until the mean arrivals of the two
clocks differ by less than 0.1 ns (c7). The remaining misses were scan_en's
paths into the sample_clk domain, which only the flow times, so the flow no
longer times scan_en's setup outside clk.

============================ ========== ========== ==========
Figure (slow corner, flow)   c6         c7         c8
============================ ========== ========== ==========
Tile views from              a-route-3  a-route-3  a-route-4
axi_aclk balance buffers     0          35         34
WNS after repair (ns)        -1.344     -0.018     -0.057
TNS (ns)                     -173.6     -0.102     -0.208
Worst hold (ns)              +0.043     +0.050     +0.045
============================ ========== ========== ==========

First routed top and its sign-off run (t-route-3)
-------------------------------------------------

c8 went through global route (no overflow), detailed route (no violations)
and finishing to a GDS with the tiles' layouts in it. The flow's own
extraction read setup at -0.430 ns and hold at -0.059 ns, and the sign-off
run found::

    FAIL  parasitics   32 of 21122 loaded nets have no or partial parasitics: axi_aclk_balance_1, ...
    FAIL  electrical   slew 16 pins over, worst _17089_/A 2.932 ns (at most 2.507); fanout clkbuf_0_u_sample_path.front_end_clk/X 16 (at most 8)
    FAIL  slack        setup/func/slow -0.807 ns, scan_in[7] to u_tile1/scan_in[3]; hold/shift/slow -1.921 ns, scan_en to access_address[11]/SCE
    FAIL  clocks       slew/func/typ 415.83 ps (at most 150), u_pass_engine.u_replica.delay[34]/CLK; 26 of 2578 pins over
    FAIL  gatesim      yosys: Cannot add cell `\axi_aclk_balance_1' because a signal with the same name was already created

Each has its own cause:

- The balance chain named each buffer and its output net alike, the same
  SPEF clash as the tile's readout nets. Instances and nets now get different
  names.
- The tree builder leaves leaf buffers at its branch points. On a band 6 mm
  long and 0.36 mm high some of them landed 1.3 mm from their registers, for
  example the leaf of four replica delay registers. Registers farther than
  150 um from their driver are now grouped under a buffer at their centre,
  fed by repeaters every 400 um, and clock nets over a fanout of 8 are split.
- The input buffers that repair puts at the south pins are buf_1 cells, and
  after hold repair and legalization some drove 650 um of wire (342 fF). The
  flow now splits wires at 400 um with a 40% slew margin, lets repair_design
  see the held scan_mode net, and keeps 0.2 ns of setup in hand at global
  route, since extraction reads these wires slower.
- In shift mode scan_en is timed against each of the three clocks, and
  sample_clk's tree reached its registers 3.7 ns before clk's. sample_clk is
  now balanced to clk like axi_aclk. The reset pins' removal paths through the
  scan bypass (shift only) also get a hold repair in the route stage.
- The gate simulation also failed on tile assertions that fire before reset
  from a random start, which the assertion change of this series addresses.

LVS, routing, antennas, grid, placement, bench, coverage and mutants passed on
t-route-3.
