Measured results
================

Release 2.0 of mendipite-acq is a derivative in a smaller outline: the
lockstep check of release 1.3 merged into the base RTL, the outline derived
again from the recovered netlist at 54% utilization, both clock trees
designed, and spare cells at both levels. Every figure here names the run that
made it. The table of runs (Runs) lists every run, and the closure record
gives the records of the release builds. The sections after Release 2.0 build
describe release 1.3, whose figures they keep.

Release 2.0 build
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran from an empty build folder in a
clean clone at commit dfddf22, brought to 4d73801 (hand-off views only) before
its hand-off step, and ``make release`` ran after it on the same build folder
(closure record, Release 2.0 build). Sign-off gave these verdicts:

======================== ======== ============================================ ==========
Configuration            Checks   Figures                                      Run
======================== ======== ============================================ ==========
``acq_tile``             29       setup +0.290 ns, hold +0.064 ns, 27.99 mW,   a-route-19
                                  IR drop 0.108%, DRC 0, LVS clean
``mendipite_acq``        32       setup +0.059 ns, hold +0.050 ns, DRC 0,      t-route-36
                                  LVS clean, IR drop 0.485%, 128.4 mW for the
                                  block
======================== ======== ============================================ ==========

Both verdicts were SIGNOFF PASS, and sign-off's release bars then passed at
both levels (tile 30 checks, top 33). The own checks all passed: the
floorplans at both levels (the tile's utilization now without a listed miss),
four-state simulation, scan shift through all 20 chains, current density,
flat timing with every tile port within its budget, and the block's views
within 0.1 ns of flat timing in both modes. Gate simulation passed 22 of 22
runs at the tile and 24 of 24 at the top; coverage is 100% of lines and
branches at the tile and 99.70% and 99.65% at the top; mutants 27 of 30 and
18 of 20 at the tile, 28 of 30 and 18 of 20 at the top.

The tile repeats a-route-17 byte for byte. The top's clock tree differs from
the first derivative build (t-route-34), whose ``clocks`` check failed on the
clock slew below the replica gate: that gate now reaches its registers
through an H-tree of its own (implementation plan, Clock trees), and the
worst clock slew is 105.3 ps against the limit of 150 ps. The top's setup
margin, +0.059 ns, is the thinnest of any release: the worst path runs in the
candidate list, where weak gates drive long wires after the route stage's
repair (Derivative builds, Trial t-route-i). An earlier recorded build of
commit 05a6051 (a-route-18, t-route-35), with another form of the replica
gate's tree, also passed sign-off, the own checks and the release bars, with
setup +0.338 ns but 1.319 ns of ``clk`` skew; the release takes the later
tree, which the flow builds from then on.

The block places 97,586 standard cells (fill apart) and 18 SRAMs, 1,188 of
the cells spare cells with their ties (runs/census_2_0.txt), against 98,265 in
release 1.3, and the die is 6,089.76 x 1,353.24 um (8.241 mm2) against
6,327.84 x 1,406.16 um (8.898 mm2).

Metal revision build
--------------------

Release 2.1, the lockstep stop in release 2.0's metal (implementation plan,
Lockstep stop in metal), was built by ``make signoff SIGNOFF_ARGS=--record``
from an empty build folder, then ``make release`` on the same build. The build
is that of commit 6f35f86, to which its clone was brought during the tile's
stage (runs/t-metal.rst, Sign-off of t-metal-p):

======================== ======== ======= ============================================ ==========
Configuration            Checks   Release Figures                                      Run
======================== ======== ======= ============================================ ==========
``acq_tile``             29       30      as release 2.0                               a-route-19
``mendipite_acq``        32       33      as release 2.0, DEF byte for byte            t-route-36
``mendipite_acq_eco``    33       34      setup +0.076 ns, hold +0.052 ns, 128.46 mW,  t-metal-p
                                          DRC 0, LVS clean, 49 of 182 spares, 165
                                          nets routed again on Metal1 to Metal5
======================== ======== ======= ============================================ ==========

Every verdict was SIGNOFF PASS, with the release bars too, and the 15 own
checks passed on the build. The hand-off views it wrote equal the committed
ones, and its recorded figures equal those of runs/signoff.csv. The ECO stage
gave the same slack, spares and rerouted nets as the earlier build of
t-metal-p at commit 87b9122, whose release bars passed as well.

Release 1.3 build
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran from an empty build folder at
commit e7fbbd7. It rebuilt release 1.2's layouts byte for byte (tile
a-route-16, top t-route-33), apart from the date fields in the GDS headers,
and took the lockstep check into the routed top as a functional ECO
(t-eco-1). Sign-off gave these verdicts:

======================== ======== ============================================ ==========
Configuration            Checks   Figures                                      Run
======================== ======== ============================================ ==========
``acq_tile``             29       setup +0.342 ns, hold +0.052 ns, 28.75 mW    a-route-16
``mendipite_acq``        31       setup +0.169 ns, hold +0.052 ns, DRC 0,      t-route-33
                                  LVS clean, 132.7 mW for the block
``mendipite_acq_eco``    33       setup +0.112 ns, hold +0.035 ns, DRC 0,      t-eco-1
                                  LVS clean, 132.8 mW for the block
======================== ======== ============================================ ==========

Every verdict was SIGNOFF PASS. The ECO added 379 cells and removed 106, moved
or resized none, and routed 1,113 nets again. Its ``[frozen]`` check held
placement, clock tree, pins, pin order and outline to the top's. Sign-off's
release bars then passed at all three levels (tile 30 checks, top 32, ECO 34),
each run with ``make release``'s command on the same build folder.

The own checks passed on both tops: floorplan at both levels and on the ECO,
four-state simulation, scan shift, current density, flat timing, and the
block's views against flat timing. The floorplan check reports one listed
miss, the tile's utilization in its frozen outline (Size). The tiles and
release 1.2's top were rebuilt unchanged, and the ECO's patch, scripts,
configuration and views stand apart from them (Lockstep ECO). Release 1.2 is
therefore still what ``make finish-mendipite_acq`` builds at that commit, and
it stays buildable from its own commit (Releases).

The RTL was frozen at commit 03c5f01 with the outline 6,327.84 x 1,406.16 um
(implementation plan, RTL freeze). One RTL change has been made since, in the
tile's FFT clock gate, for a failing gate-level test, and the plan gives the
reason. In release 1.3 the lockstep check is a change of the specification,
taken in as a patch (eco/lockstep.patch) to a copy of the RTL and bench, so
``rtl/`` and ``tb/`` stay frozen.

Targets and results
-------------------

The runs a-route-15 and t-route-32 are the release 1.2 build at commit
73f2423, whose layouts are those of the trial build a-route-n and t-route-d.
Release 1.1's runs are a-route-14 and t-route-31. Release 1.3's build at e7fbbd7 rebuilt both
levels byte for byte (a-route-16, t-route-33, the tile's GDS differing only in
its header dates) and gave the same figures, so this table keeps release 1.2's
run names. The lockstep ECO's own figures follow it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 35 15

   * - Target
     - Specification
     - Measured
     - Run
   * - Pass time, sustained workload
     - at most 8,400 cycles
     - 8,256 cycles
     - bench ``test=workload``, t-route-32
   * - Bench runs on the RTL
     - all pass
     - 11 of 11
     - a-route-15, t-route-32
   * - Coverage, lines and branches
     - at least 90%
     - top 99.7% and 99.6%, tile 100% and 100%
     - t-route-32, a-route-15
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - top 27 and 18, tile 27 and 18
     - t-route-32, a-route-15
   * - Tile setup and hold, extracted, both corners and modes
     - not negative
     - +0.342 ns, +0.052 ns
     - a-route-15 (73f2423)
   * - Tile DRC (kit deck), LVS
     - clean
     - 0 markers, clean
     - a-route-15 (73f2423)
   * - Tile static IR drop
     - at most 1.5%
     - 0.259% (3.10 mV)
     - a-route-15 (73f2423)
   * - Tile power, workload, typical corner
     -
     - 28.75 mW
     - a-route-15 (73f2423)
   * - Tile gate simulation
     - all runs pass
     - 22 of 22
     - a-route-15 (73f2423)
   * - Tile sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, recorded
     - a-route-15 (73f2423)
   * - Top setup, extracted, slow corner
     - not negative
     - +0.169 ns (``u_candidates.u_list.g_entry[7].shift``)
     - t-route-32 (73f2423)
   * - Top hold, extracted, both corners and modes
     - not negative
     - +0.052 ns (fast corner)
     - t-route-32 (73f2423)
   * - Top DRC (kit deck), LVS
     - clean
     - 0 markers, clean
     - t-route-32 (73f2423)
   * - Top static IR drop
     - at most 1.5%
     - 0.523% (6.28 mV)
     - t-route-32 (73f2423)
   * - Block power, workload, typical corner
     - at most 150 mW (release 1.2 target)
     - 132.7 mW (the top's own cells and SRAMs 17.6 mW, and four tiles)
     - t-route-32 (73f2423)
   * - Top gate simulation
     - all runs pass
     - 22 of 22, from every start
     - t-route-32 (73f2423)
   * - Top sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks, recorded, with signoff/pending empty
     - t-route-32 (73f2423)
   * - Sign-off's release bars
     - pass at both levels
     - SIGNOFF PASS with ``--release``, tile 30 checks, top 32 checks
     - a-route-15, t-route-32 (73f2423)
   * - Flat timing of the block, both corners and modes
     - setup, hold and tile budgets met
     - met, with setup +0.169 ns (slow) and hold +0.052 ns (fast), and
       every tile port within its budget (tightest 0.124 ns,
       ``u_tile2/scan_out[0]`` output minimum, fast)
     - ``check-flat`` on t-route-32
   * - Tile views against flat timing
     - within 0.1 ns
     - every group within 0.057 ns in both modes at both corners (worst is
       readout setup, ``u_tile1/rd_power[1]``, slow)
     - ``check-flat`` on t-route-32
   * - Block views against flat timing
     - within 0.1 ns
     - 820 arcs a corner in functional use and 848 in shift, every one
       within 0.1 ns (worst 0.057 ns, ``scan_out[5]`` late arrival,
       functional, slow)
     - ``make check-views`` on t-route-32
   * - Scan shift through every chain, tiles included
     - intact
     - 20 chains intact (top), 4 (tile)
     - ``check-scan-*`` on t-route-32, a-route-15
   * - Current density of the supplies
     - within the DC limits
     - passes at both levels
     - ``check-current`` on t-route-32, a-route-15
   * - Four-state simulation, no unknown control output
     - none
     - none
     - ``make check-fourstate``, release build at 73f2423
   * - Outline
     - 4.5 : 1, frozen
     - 6,327.84 x 1,406.16 um, tile 1,550.40 x 1,020.60 um
     - t-route-32, a-route-15
   * - Tile utilization at floorplan
     - 54%
     - 49.1% in the outline frozen at 54% for the RTL freeze's netlist
       (53.7% in release 1.1), a listed miss of the floorplan check (Size)
     - a-route-15
   * - Tile cells, synthesis
     - planned 17,000
     - 15,736 logic cells
     - a-route-15
   * - Top cells, synthesis
     - planned 13,000
     - 14,099 logic cells
     - t-route-32
   * - Block cells as placed, four tiles and the top
     - about 81,000 and 18 SRAMs, at most 115,000 (release 1.2 target)
     - 97,992 standard cells (fill apart), 18 SRAMs
     - ``make census`` on a-route-15, t-route-32

Lockstep ECO
------------

Release 1.3 adds the lockstep check of the four tiles (interface
specification, Lockstep check) to release 1.2's routed top as a functional ECO
(implementation plan, Functional ECO). The tiles and every start cell stay as
they were, and the patch's cells are placed, repaired and routed alone.
t-eco-1 is the ECO of the release build, and its layout is that of the trial
t-eco-g. The figures below are sign-off's on the ECO's own configuration,
signoff/mendipite_acq_eco.toml.

.. list-table::
   :header-rows: 1
   :widths: 30 20 35 15

   * - Target
     - Specification
     - Measured
     - Run
   * - Bench runs on the patched RTL
     - all pass
     - 12 of 12 (the new run ``lockstep`` among them)
     - t-eco-1
   * - Coverage, lines and branches
     - at least 90%
     - 99.7% and 99.65%
     - t-eco-1
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28 and 18
     - t-eco-1
   * - Planted comparator fault
     - caught
     - caught by ``lockstep``
     - t-eco-1
   * - Final netlist against the resynthesized patched RTL (``equiv``)
     - equal
     - equal
     - t-eco-1
   * - Setup and hold, extracted, both corners and modes
     - not negative
     - +0.112 ns (``u_candidates.u_list.g_entry[7].shift``, release 1.2's
       worst path), +0.035 ns (fast corner)
     - t-eco-1
   * - Clock slew at the registers
     - at most 150 ps
     - 115 ps
     - t-eco-1
   * - Start cells moved, resized
     - none
     - 0, 0
     - ``[frozen]`` on t-eco-1
   * - Start cells removed
     - the swept cones, listed
     - 106, each under ``except``
     - ``[frozen]`` on t-eco-1
   * - Cells added (goal at most 400)
     -
     - 379
     - ``[frozen]`` on t-eco-1
   * - Nets routed again (goal at most 1,200)
     -
     - 1,113
     - ``[frozen]`` on t-eco-1
   * - Pins, pin order, outline
     - unchanged
     - unchanged
     - ``[frozen]`` on t-eco-1
   * - Static IR drop
     - at most 1.5%
     - 0.528%
     - t-eco-1
   * - Block power, workload, typical corner
     - at most 150 mW
     - 132.84 mW
     - t-eco-1
   * - Block cells as placed
     - at most 115,000
     - 98,265 (97,992 + 379 - 106)
     - t-eco-1
   * - Views against flat timing
     - within 0.1 ns
     - every port group within 0.058 ns in both modes at both corners
       (worst is ``scan_out[11]`` late arrival, slow)
     - ``make check-views-eco`` on t-eco-1
   * - Own checks on the ECO's layout
     - pass
     - floorplan, four-state, scan shift (20 chains, 1,218 and 1,221 flops
       on chains 16 and 17), current density, flat timing (every tile port
       within its budget) and views all pass
     - ``make checks-eco check-views-eco`` on t-eco-1

Timing views
------------

The tile's views carry a transition budget of 0.15 ns on its data inputs, as
``max_transition``, so that the top repairs every edge into a tile to it. Each
corner's tile view is written in a functional and a shift-mode session, and
``rst_n``'s arcs from both are kept under the conditions ``!scan_mode`` and
``scan_mode`` (implementation plan, Tile port budgets). The block's own
hand-off views are written the same way. The arcs of its three reset pins and
of ``scan_en``, which differ in shift, stand under those conditions, and every
other arc holds in both modes (integration notes).

What was not proven or not run
------------------------------

Sign-off reports where the recorded build falls short of a full proof:

- The RTL-to-netlist comparison runs with ``scan_en`` low and leaves the scan
  outputs out. The own scan checks flush every chain, which is no equivalence
  proof of shift.
- At the tile, 168 of its 9,303 compare points rest on 20,000 random cycles
  rather than a proof. They are 149 product registers of the two twiddle
  stages and 19 of the accumulator's squares (``u_accumulator.b_square_re``
  and ``b_square_im``), where Booth multipliers stand against the RTL's and
  the prover does not settle them. Release 1.1's delay map left 18.
- At each level three of the 30 mutants and two of the 20 control mutants
  survive the bench. The implementation plan (Verification) gives for each
  why no output shows it.
- IR drop is static, with ideal supplies at the power sources.

DRC ran with the kit's deck without its density rules at both levels, because
the layouts carry no metal fill yet and the density rules are a chip-level step
after fill. That check was not run.

Size
----

Release 1.2 places 97,992 standard cells and the 18 SRAMs in the block, with
the four tiles and the top counted together and fill cells apart (``make
census`` on a-route-15 and t-route-32). No tap or decap cells are placed.
Release 1.1 placed 140,435 (a-route-14, t-route-31).

============================================================ ======== ======== ======= ======= ========= =========
Cells                                                        Tile 1.1 Tile 1.2 Top 1.1 Top 1.2 Block 1.1 Block 1.2
============================================================ ======== ======== ======= ======= ========= =========
Logic from synthesis (registers, clock gates, combinational) 24,539   15,736   14,100  14,100  112,256   77,044
Buffers and inverters added by repair                        2,812    2,402    4,385   4,380   15,633    13,988
Hold delay cells                                             493      259      930     1,058   2,902     2,094
Clock tree cells                                             934      729      1,043   1,019   4,779     3,935
Tie cells                                                    681      93       1,620   230     4,344     602
Antenna diodes                                               76       26       217     225     521       329
Standard cells                                               29,535   19,245   22,295  21,012  140,435   97,992
SRAMs                                                        4        4        2       2       18        18
============================================================ ======== ======== ======= ======= ========= =========

The specification sizes the block at about 81,000 standard cells and 18 SRAMs
as placed, and release 1.2's target allows at most 115,000. The block is 16,992
cells over the 81,000, while the logic from synthesis alone, 77,044 cells, is
under it. Each tile's logic is 15,736 cells against the planned 17,000 now that
it is mapped for area with Booth-encoded multipliers, and the top's is 14,100
against 13,000. The rest is what the back end adds: repair buffers on nets
over the fanout limit of 8 and on the band's long wires, hold cells (most of
the top's on scan hops between clock branches), the clock trees, one shared
tie cell for nearby constant pins, and antenna diodes. The implementation plan
(Size, Area recovery, and Power) gives the breakdown by unit, the workload
power by group and unit, the cause of each class and every change against
release 1.1.

The tile's outline was frozen with the RTL at 54% utilization of the freeze's
netlist. The area-mapped tile fills 49.1% of it at the floorplan (a-route-15).
The outline stays as frozen, since the channels, the band and the pins of both
levels were planned on it. The floorplan check keeps its test of 54% +/- 1%
and reports the figure as a listed miss, with that reason, rather than a pass.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 40 15

   * - Release
     - Commit
     - Sign-off
     - What it holds
     - Hand-off from
   * - 1.0
     - 84c52e9
     - tile SIGNOFF PASS with the release bars (30 checks). The top was not
       signed off, because slack (setup -1.108 ns on ``s_axi_awvalid``) and
       electrical misses (28 slew and 10 capacitance after the ECO's global
       route) stood in signoff/pending.
     - the first hand-off, with both layouts and functional timing views that
       missed flat timing by more than 0.1 ns on the scan paths and on the AXI
       ready outputs' early arrival
     - a-route-8, t-route-9
   * - 1.1
     - 50d96cf
     - SIGNOFF PASS at both levels from one recorded clean build, release bars
       passing (tile 30 checks, top 32), 14 of 14 own checks, signoff/pending
       empty
     - since 1.0, the top closed (AXI skew as inter-clock uncertainty, the FFT
       clock-gate fix, the tile port budgets split 70/30 with a 0.15 ns input
       transition, the ECO routing only the nets it changes), views of both
       modes in one file a corner, held to flat timing within 0.1 ns in both,
       antenna figures in both abstracts, and the placed-cell census
     - a-route-14, t-route-31
   * - 1.2
     - 73f2423
     - SIGNOFF PASS at both levels from one recorded clean build, release bars
       passing (tile 30 checks, top 32), 14 of 14 own checks (the tile's
       utilization a listed miss), signoff/pending empty
     - since 1.1, with no change to the RTL, outline, pins, budgets, modes or
       bench: the tile mapped for area with Booth multipliers, shared tie
       cells, the tile's scan chains ordered by clock leaf, clock trees with
       buf_4 leaves and without dummy loads, input hold repaired as sign-off
       times it, and views derated for each input edge. The block went from
       140,435 to 97,992 placed cells and from 165.0 to 132.7 mW.
     - a-route-15, t-route-32
   * - 1.3
     - e7fbbd7
     - SIGNOFF PASS at the tile, the top and the ECO from one recorded clean
       build, release bars passing at all three, every own check on both
       tops, signoff/pending empty
     - since 1.2, the lockstep check of the four tiles (``IRQ_STATUS`` and
       ``IRQ_ENABLE`` bit 5, ``LOCKSTEP_TEST`` at 0x003C, ``ID`` 0x4D410101),
       taken into the routed top as a functional ECO. The tiles are
       unchanged, no start cell was moved or resized, 379 cells were added,
       106 removed and 1,113 nets routed again. The ECO's views are in
       views/eco.
     - a-route-16, t-route-33, t-eco-1
   * - 2.0
     - 4d73801
     - SIGNOFF PASS at both levels from one recorded clean build, release bars
       passing (tile 30 checks, top 33), every own check passing
     - since 1.3, the derivative: the lockstep check merged into the RTL, the
       outline derived again at 54% utilization (die 8.898 to 8.241 mm2),
       designed clock trees and 1,188 spare cells
     - a-route-19, t-route-36
   * - 2.1
     - 6f35f86
     - SIGNOFF PASS at the tile, the top and the ECO level from one recorded
       clean build, release bars passing at all three (30, 33 and 34 checks),
       all 15 own checks, signoff/pending empty
     - since 2.0, the lockstep stop made in metal through the top's spare
       cells: a mismatch stops the search and bars new starts until
       ``rst_n`` (``STATUS`` bit 3, ``LOCKSTEP_TEST`` bit 4, ``ID``
       0x4D410102). 49 of 182 spares used, 165 nets routed again on Metal1 to
       Metal5 and Via1 to Via4; the tiles and the base layers are release
       2.0's. The ECO's views are in views/eco.
     - a-route-19, t-route-36, t-metal-p

Release 1.3 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column comes from its recorded clean build, t-eco-1 for release 1.3 and
t-route-32 for release 1.2.

================================================== ========= =========
Figure                                             1.2       1.3
================================================== ========= =========
Standard cells of the block, fill apart            97,992    98,265
Block power, workload, typical corner              132.7 mW  132.8 mW
Top setup, slow corner                             +0.169 ns +0.112 ns
Top hold, fast corner                              +0.052 ns +0.035 ns
Worst arc of the block's views against flat timing 0.057 ns  0.058 ns
================================================== ========= =========

The ECO costs 0.057 ns of setup on release 1.2's worst path (``new_entry[4]``
to ``g_entry[7].shift``), although it touches none of that path's cells. Its
new sinks and leaf buffer load the clock tree, and the launching register's
edge comes later. Hold at the fast corner falls to +0.035 ns on a shift path
into ``u_pass_engine.u_replica.fraction_low[11]/SCD``, which the ECO's hold
repair leaves above zero but under its 0.05 ns margin. The ECO record (Lockstep
ECO on the routed top) gives every trial and what failed on the way.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column comes from its recorded clean build.

================================================== ============================ ============================
Figure                                             1.1 (a-route-14, t-route-31) 1.2 (a-route-15, t-route-32)
================================================== ============================ ============================
Standard cells of the block, fill apart            140,435                      97,992
Tile / top standard cells                          29,535 / 22,295              19,245 / 21,012
Block power, workload, typical corner              165.0 mW                     132.7 mW
Tile power / the top's own cells and SRAMs         36.71 / 18.21 mW             28.75 / 17.64 mW
Tile setup / hold                                  +0.313 / +0.050 ns           +0.342 / +0.052 ns
Top setup / hold                                   +0.287 / +0.051 ns           +0.169 / +0.052 ns
Tile utilization at floorplan                      53.7%                        49.1% (listed miss)
Worst arc of the block's views against flat timing 0.071 ns                     0.057 ns
================================================== ============================ ============================

Every margin holds or grows except the top's setup, which falls by 0.118 ns to
+0.169 ns on the candidate list's insertion path (``new_entry[4]`` to
``g_entry[7].shift``). The top's ECO has found this path the hardest since
release 1.1's trials. Its launching register sits behind two of the tree
corrections' repeaters for far registers and gets its edge 1.12 ns after the
capturing one at the slow corner. The 5% on-chip variation of both branches
below the buffer where the two clock paths part (``clkbuf_2_3_0_clk_regs``)
comes off it too. The top's tree is longer with buf_4 leaves, and its clocks'
mean arrival at the slow corner is 5.09 ns against 4.72. The figure is slack
beyond sign-off's 0.25 ns setup uncertainty and 5% derates, at the slow corner
with the slow extraction, so we accept it. It leaves less room for a late ECO
in the band than release 1.1 did.

Hand-off
~~~~~~~~

Each release's hand-off is what ``make handoff`` writes from its build: both
GDS, both netlists, SPEF of both levels at each corner, the SDC of both levels
by mode, both pin tables, the block's abstract with its pins' antenna figures,
and its slow, typical and fast Liberty views with an early view of each. The
abstract, the Liberty views and the pin tables are committed in views/ and
doc/, and sign-off's ``rebuilt`` check holds them to the ones the build makes.
The integration notes say how the chip uses them.

Each release rebuilds from its commit with ``make signoff
SIGNOFF_ARGS=--record`` and ``make release``. Release 1.1 rebuilds from
50d96cf (its flow predates the ``AREA_RECOVERY`` switch), release 1.2 from
73f2423, and release 1.3 from e7fbbd7. At release 1.3's commit the default
build gives release 1.2's top (``make finish-mendipite_acq``) and the ECO on
it (``make eco``). The ECO's hand-off is written by ``make handoff-eco`` and
committed in views/eco.
