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

Tile scan pins, whole re-routes and the ECO (t-route-4)
--------------------------------------------------------

With the changes above, the next route stage repaired setup at global route
to -0.577 ns and stopped on the tile chains' inputs::

    final | ... | -0.577 | -52.4 | -0.6 | 4 | u_tile0/scan_in[3]

Every scan pin sat at the middle of the south edge, and the path from there to
tile 0's chain inputs, 2.4 mm away, does not fit in the 60% of clk that the
40% port budget leaves. Each tile's chains now enter and leave under that tile
(implementation plan, Floorplan). The incremental global route after repair also hung
in its maze router for over 15 minutes, on a few gcells at the top of the
corridor that stay one track over, so the stage now routes the whole top again
after each repair, in under a minute each.

The routed top read -0.668 ns at its last global route and +0.021 ns after
extraction, but sign-off read the slow corner with 1.12 times that
capacitance. A new ECO stage on the routed database (eco.tcl) reads the
layout's own parasitics, extracted in a session of its own because extraction
alters the router's patches, repairs setup with 0.3 ns in hand and hold, and
routes the touched nets again with antenna repair. A first version that also
ran repair_design ended at -4.99 ns, because legalization pushed a buf_1 far
from its load (0.93 pF), so the ECO repairs timing alone.

The sign-off run of t-route-4 (at commit 190b32f, on the layout built at
3887caf) passed 27 checks, DRC with the kit's deck and LVS among them::

    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  slack        setup/func/slow_1p08V_125C: -0.26761 ns, s_axi_awvalid to access_write_data[9]/D; 21 of 5547 endpoints miss
    FAIL  gatesim      acq_fft64.sv:266: Assertion failed in tb_mendipite_acq.dut.u_u_tile1.u_fft (from seed1 and seed3)
    FAIL  levels       acq_tile: build/signoff/acq_tile/report.json says FAIL
    SIGNOFF FAIL mendipite_acq (not signed off): 27 passed; failed: gatesim, slack, levels

=================================== ============ ============
Figure (sign-off, extracted)        t-route-3    t-route-4
=================================== ============ ============
Setup slack, worst mode and corner  -0.807 ns    -0.268 ns
Hold slack, worst mode and corner   -1.921 ns    +0.009 ns
Global-route overflow               0            0
KLayout DRC markers, LVS            0, clean     0, clean
Static IR drop, worst net           no figure    0.539% (VSS)
Power, workload, typical corner     no figure    161.9 mW
Lines and branches covered          n/r          99.7%, 99.6%
Mutants caught, all and control     n/r          90%, 90%
Standard-cell area                  348,024 um2  369,361 um2
Wire length                         1.683 m      1.705 m
=================================== ============ ============

The setup miss is on the AXI write inputs: hold repair put three delay cells
(2.5 ns) on the path that s_axi_awvalid shares with the transfer registers,
and a nor2_1 drives 154 fF after it. The levels check read the tile's run as
FAIL only because its gate-simulation row in the pending list no longer
failed; after the tile's run ended in SIGNOFF PASS, ``signoff run --only
levels`` on the top passed. The gate simulation fails on a tile assertion deep into the runs, from
two of the four starts. The cause and the fix are in the last section. Power is mostly the
four tiles' (35.8 mW each). DRC ran without the density rules.

The project's own checks on t-route-4: the scan shift passes through all 20
chains, the tiles' included, and current density passes (Metal1 at 48% of its
DC limit). Flat timing (``make check-flat``) ran at both corners in both modes
and fails::

    func   slow_1p08V_125C     -0.356    -0.494     -1.762  u_tile1/scan_in[3] input max 5.095 against 3.333
    func   fast_1p32V_m40C      3.175    -0.183     -0.614  u_tile1/scan_in[3] input max 3.947 against 3.333
    shift  slow_1p08V_125C     11.076    -0.494     -6.663  u_tile3/rst_n input max 22.663 against 16
    shift  fast_1p32V_m40C     18.366    -0.183     -2.456  u_tile3/rst_n input max 18.456 against 16

The hold miss is a readout path from tile 0, whose capture register in the top
sees its clock 1.7 ns after the tile's register, more than the tile's Liberty
view gives the top to see. The budget misses come from the tile's own
constraints, which give its scan ports 40% of clk and its rst_n and scan_en
40% of the shift period, the same as the block's pins, and so leave no time
for the top's wire between them. The next tile run needs those budgets split
like the other tile ports.

.. image:: images/top_final.png

Gate simulation of t-route-4: the FFT frame count through reset
---------------------------------------------------------------

The FFT frame check that stopped the top's gate simulation was traced in a
rebuild of the saved synthesized run with monitors on each tile's reset and
FFT. From seed 1 the reset net of tile 1 (the tile's reset stage, which starts
at random) started low and never fell, so the FFT's registers saw no reset
edge. Their clock gate opens only on ``advance``, which is itself held in
reset, so they saw no clock edge either, and the frame count left reset at 41::

    DBG 0          u_u_tile1.u_fft  fft rst_n=0 count=41
    DBG 1138000    u_u_tile1.u_fft  fft rst_n=1 count=41
    [287836000] %Error: acq_fft64.sv:266: Assertion failed in tb_mendipite_acq.dut.u_u_tile1.u_fft

The first corner-turn read then came 41 advances into the FFT's frame. Every
register of the FFT has an asynchronous reset, so silicon and the tile's
netlist (whose flops sign-off's gate simulation resets by level at power-on)
clear the count. The tiles' RTL, which the top's gate simulation runs, does
not. The FFT's clock gate now also opens while the tile is in reset (plan, RTL
freeze). A bench run, ``power_up``, starts every register at random with a
fixed Verilator seed in which tile 2's reset net starts low. It fails on the
frozen RTL and passes with the change::

    FAIL  bench   15 of 16 items passed
          fail run/test=power_up,verilator+rand+reset+2,verilator+seed+11: %Error: acq_fft64.sv:266:
          Assertion failed in tb_mendipite_acq.dut.u_tile2.u_fft

Random starts also showed that the tile's five-cycle check could fire in the
first cycles, when the top's reset pipeline releases a tile briefly while its
broadcast is still random. That check now skips sample pairs taken while the
tile was in reset.

=========================================== =============== ===============
Run                                         frozen RTL      with the fix
=========================================== =============== ===============
Top gate simulation, synthesized netlist    33 of 40 pass   44 of 44 pass
Top gate simulation, final netlist          26 of 40 pass   44 of 44 pass
Tile gate simulation, both netlists         not run         88 of 88 pass
``power_up`` from 100 Verilator seeds (RTL) 79 pass         100 pass
Bench, coverage and mutants of the top      pass            pass
=========================================== =============== ===============

The frozen RTL's gate simulation counts are from the saved run, before
``power_up`` was added. Every failure there was the FFT frame check. The
top's gate simulation with the fix ran on the t-route-4 netlists, since the
top's netlist does not change with the tile's RTL. The tile's own gate simulation ran on the tile synthesized with the change
and on the routed tile a-route-4, which still has the frozen RTL. The tile has
not been placed and routed again with the change.
