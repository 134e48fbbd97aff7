# mendipite-acq

mendipite-acq is the GPS L1 C/A acquisition accelerator of a spacecraft GNSS
receiver, in IHP SG13G2 at 120 MHz. The top level, `mendipite_acq`, captures up
to 8 ms of samples from the RF front end (or takes a snapshot written over
AXI4-Lite) and replays it to four instances of one hardened partition,
`acq_tile`. Each tile correlates the snapshot against 16 code phases of one PRN,
spreads the partial correlations over 64 Doppler bins with a streaming FFT and
adds bin power over the snapshot. The top estimates the noise floor, ranks the
best cell of every PRN by its peak-to-floor ratio and sends the candidates above
a threshold to the tracking channels.

![The routed block](runs/images/t-route-32_final.png)

*The block's routed layout (run `t-route-32`, release 1.2): the four tiles, drawn as blocks,
along the north, and the band with the two snapshot SRAMs along the south.*

**Status: release 1.3, commit e7fbbd7. One clean `make signoff SIGNOFF_ARGS=--record` rebuilds release 1.2's layouts byte for byte but the GDS header dates (tile `a-route-16`, top `t-route-33`) and takes the lockstep check of the four tiles into the routed top as a functional ECO (`t-eco-1`); the tile, the top and the ECO end in SIGNOFF PASS, with the ECO's `[frozen]` check holding placement, clock tree, pins, pin order and outline to the top's, sign-off's release bars pass at all three, and every own check passes on both tops; the floorplan check reports one listed miss, the tile's utilization in its frozen outline (49.1% against a start of 54%, see Size). With the ECO the block places 98,265 standard cells (target 115,000) and draws 132.8 mW on the workload (target 150 mW).**
`make signoff SIGNOFF_ARGS=--record` ran from an empty build folder at
e7fbbd7 and gave SIGNOFF PASS at the tile (29 checks; setup +0.342 ns,
hold +0.052 ns, 28.75 mW), at the top (31 checks; setup +0.169 ns, hold
+0.052 ns, DRC 0, LVS clean, 132.7 mW for the block) and on the ECO
(33 checks; setup +0.112 ns, hold +0.035 ns, DRC 0, LVS clean, 132.8 mW
for the block; 379 cells added, 106 removed, none moved or resized, 1,113 nets
routed again). Sign-off's release bars then passed at all three (tile 30
checks, top 32, ECO 34), each run with `make release`'s command on the same
build folder. The
own checks (floorplan at both levels and on the ECO, four-state, scan shift,
current density, flat timing and the block's views against flat timing, on
both tops) all pass. The tiles and release 1.2's top are rebuilt unchanged, and
the ECO's patch, scripts, configuration and views stand apart from them (Lockstep
ECO below), so release 1.2 is still what `make finish-mendipite_acq` builds
and stays buildable from its commit (Releases).

RTL freeze is declared at commit 03c5f01, with the outline
6,327.84 x 1,406.16 um (implementation plan, RTL freeze). One RTL change has been made
since, in the tile's FFT clock gate, for a failing gate-level test; the plan
gives the reason. The lockstep check of release 1.3 is a change of the
specification, taken in as a patch (eco/lockstep.patch) to a copy of the RTL
and bench, so `rtl/` and `tb/` stay frozen.

## Targets and results

Every figure below names its run; the run table lists every run and
the closure record gives the records of the latest ones. a-route-15 and
t-route-32 are the release 1.2 build at commit 73f2423, whose layouts are
those of the trial build a-route-n and t-route-d; a-route-14 and t-route-31
are release 1.1's. Release 1.3's build at e7fbbd7 rebuilt both levels byte for
byte (a-route-16, t-route-33; the tile's GDS differs only in its header dates)
and gave the same figures, so the table keeps release 1.2's run names; the
lockstep ECO's own figures follow it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pass time, sustained workload | at most 8,400 cycles | 8,256 cycles | bench `test=workload`, `t-route-32` |
| Bench runs on the RTL | all pass | 11 of 11 | `a-route-15`, `t-route-32` |
| Coverage, lines and branches | at least 90% | top 99.7% and 99.6%, tile 100% and 100% | `t-route-32`, `a-route-15` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 18, tile 27 and 18 | `t-route-32`, `a-route-15` |
| Tile setup and hold, extracted, both corners and modes | not negative | +0.342 ns, +0.052 ns | `a-route-15` (73f2423) |
| Tile DRC (kit deck), LVS | clean | 0 markers, clean | `a-route-15` (73f2423) |
| Tile static IR drop | at most 1.5% | 0.259% (3.10 mV) | `a-route-15` (73f2423) |
| Tile power, workload, typical corner | | 28.75 mW | `a-route-15` (73f2423) |
| Tile gate simulation | all runs pass | 22 of 22 | `a-route-15` (73f2423) |
| Tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded | `a-route-15` (73f2423) |
| Top setup, extracted, slow corner | not negative | +0.169 ns (`u_candidates.u_list.g_entry[7].shift`) | `t-route-32` (73f2423) |
| Top hold, extracted, both corners and modes | not negative | +0.052 ns (fast corner) | `t-route-32` (73f2423) |
| Top DRC (kit deck), LVS | clean | 0 markers, clean | `t-route-32` (73f2423) |
| Top static IR drop | at most 1.5% | 0.523% (6.28 mV) | `t-route-32` (73f2423) |
| Block power, workload, typical corner | at most 150 mW (release 1.2 target) | 132.7 mW (the top's own cells and SRAMs 17.6 mW, and four tiles) | `t-route-32` (73f2423) |
| Top gate simulation | all runs pass | 22 of 22, from every start | `t-route-32` (73f2423) |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks, recorded; signoff/pending empty | `t-route-32` (73f2423) |
| Sign-off's release bars | pass at both levels | SIGNOFF PASS with `--release`: tile 30 checks, top 32 checks | `a-route-15`, `t-route-32` (73f2423) |
| Flat timing of the block, both corners and modes | setup, hold and tile budgets met | met: setup +0.169 ns (slow), hold +0.052 ns (fast); every tile port within its budget (tightest 0.124 ns, `u_tile2/scan_out[0]` output minimum, fast) | `check-flat` on `t-route-32` |
| Tile views against flat timing | within 0.1 ns | every group within 0.057 ns in both modes at both corners (worst: readout setup, `u_tile1/rd_power[1]`, slow) | `check-flat` on `t-route-32` |
| Block views against flat timing | within 0.1 ns | 820 arcs a corner in functional use and 848 in shift, every one within 0.1 ns (worst 0.057 ns, `scan_out[5]` late arrival, functional, slow) | `make check-views` on `t-route-32` |
| Scan shift through every chain, tiles included | intact | 20 chains intact (top), 4 (tile) | `check-scan-*` on `t-route-32`, `a-route-15` |
| Current density of the supplies | within the DC limits | passes at both levels | `check-current` on `t-route-32`, `a-route-15` |
| Four-state simulation, no unknown control output | none | none | `make check-fourstate`, release build at 73f2423 |
| Outline | 4.5 : 1, frozen | 6,327.84 x 1,406.16 um; tile 1,550.40 x 1,020.60 um | `t-route-32`, `a-route-15` |
| Tile utilization at floorplan | 54% | 49.1% in the outline frozen at 54% for the RTL freeze's netlist (53.7% in release 1.1): a listed miss of the floorplan check, see Size | `a-route-15` |
| Tile cells, synthesis | planned 17,000 | 15,736 logic cells | `a-route-15` |
| Top cells, synthesis | planned 13,000 | 14,099 logic cells | `t-route-32` |
| Block cells as placed, four tiles and the top | about 81,000 and 18 SRAMs; at most 115,000 (release 1.2 target) | 97,992 standard cells (fill apart), 18 SRAMs | `make census` on `a-route-15`, `t-route-32` |


### Lockstep ECO (release 1.3)

Release 1.3 adds the lockstep check of the four tiles (interface
specification, Lockstep check) to release 1.2's routed top as a functional ECO
(implementation plan, Functional ECO): the tiles and every start cell stay as
they were, and the patch's cells are placed, repaired and routed alone.
`t-eco-1` is the ECO of the release build, whose layout is that of the trial
`t-eco-g`; the figures below are sign-off's on its configuration,
signoff/mendipite_acq_eco.toml.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs on the patched RTL | all pass | 12 of 12 (the new run `lockstep` among them) | `t-eco-1` |
| Coverage, lines and branches | at least 90% | 99.7% and 99.65% | `t-eco-1` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 and 18 | `t-eco-1` |
| Planted comparator fault | caught | caught by `lockstep` | `t-eco-1` |
| Final netlist against the resynthesized patched RTL (`equiv`) | equal | equal | `t-eco-1` |
| Setup and hold, extracted, both corners and modes | not negative | +0.112 ns (`u_candidates.u_list.g_entry[7].shift`, release 1.2's worst path), +0.035 ns (fast corner) | `t-eco-1` |
| Clock slew at the registers | at most 150 ps | 115 ps | `t-eco-1` |
| Start cells moved, resized | none | 0, 0 | `[frozen]` on `t-eco-1` |
| Start cells removed | the swept cones, listed | 106, each under `except` | `[frozen]` on `t-eco-1` |
| Cells added (goal at most 400) | | 379 | `[frozen]` on `t-eco-1` |
| Nets routed again (goal at most 1,200) | | 1,113 | `[frozen]` on `t-eco-1` |
| Pins, pin order, outline | unchanged | unchanged | `[frozen]` on `t-eco-1` |
| Static IR drop | at most 1.5% | 0.528% | `t-eco-1` |
| Block power, workload, typical corner | at most 150 mW | 132.84 mW | `t-eco-1` |
| Block cells as placed | at most 115,000 | 98,265 (97,992 + 379 - 106) | `t-eco-1` |
| Views against flat timing | within 0.1 ns | every port group within 0.058 ns in both modes at both corners (worst: `scan_out[11]` late arrival, slow) | `make check-views-eco` on `t-eco-1` |
| Own checks on the ECO's layout | pass | floorplan, four-state, scan shift (20 chains, 1,218 and 1,221 flops on chains 16 and 17), current density, flat timing (every tile port within its budget) and views all pass | `make checks-eco check-views-eco` on `t-eco-1` |

The tile's views carry a transition budget of 0.15 ns on its data inputs, as
`max_transition`, so that the top repairs every edge into a tile to it, and
each corner's tile view is written in a functional and a shift-mode session,
with `rst_n`'s arcs from both kept under the conditions `!scan_mode` and
`scan_mode` (implementation plan, Tile port budgets). The block's own hand-off
views are written the same way: the arcs of its three reset pins and of
`scan_en`, which differ in shift, stand under those conditions, and every other
arc holds in both modes (integration notes).

What the recorded build leaves short of a full proof, as sign-off reports it:
the RTL-to-netlist comparison runs with `scan_en` low and leaves the scan
outputs out (the own scan checks flush every chain, which is no equivalence
proof of shift), and at the tile
168 of its 9,303 compare points rest on 20,000 random cycles rather than a
proof (149 product registers of the two twiddle stages and 19 of the
accumulator's squares, `u_accumulator.b_square_re` and `b_square_im`: Booth
multipliers against the RTL's, which the prover does not settle; release
1.1's delay map left 18); at each level three of the 30 mutants and
two of the 20 control mutants survive the bench (the implementation plan,
Verification, gives for each why no output shows it); IR drop is static, with
ideal supplies at the power sources.

DRC ran with the kit's deck without its density rules at both levels, because
the layouts carry no metal fill yet and the density rules are a chip-level step
after fill; that check was not run.

The `signoff` command installed on this machine is the project's sign-off, and
the project needs it; only its SIGNOFF PASS signs a level off. The project's
own checks (`make checks`) cover what it does not measure.

## Size

Release 1.2 places 97,992 standard cells and the 18 SRAMs in the block, with
the four tiles and the top counted together and fill cells apart (`make
census` on a-route-15 and t-route-32; no tap or decap cells are placed),
against 140,435 in release 1.1 (a-route-14, t-route-31).

| Cells | Tile 1.1 | Tile 1.2 | Top 1.1 | Top 1.2 | Block 1.1 | Block 1.2 | Specification |
|---|---|---|---|---|---|---|---|
| Logic from synthesis (registers, clock gates, combinational) | 24,539 | 15,736 | 14,100 | 14,100 | 112,256 | 77,044 | |
| Buffers and inverters added by repair | 2,812 | 2,402 | 4,385 | 4,380 | 15,633 | 13,988 | |
| Hold delay cells | 493 | 259 | 930 | 1,058 | 2,902 | 2,094 | |
| Clock tree cells | 934 | 729 | 1,043 | 1,019 | 4,779 | 3,935 | |
| Tie cells | 681 | 93 | 1,620 | 230 | 4,344 | 602 | |
| Antenna diodes | 76 | 26 | 217 | 225 | 521 | 329 | |
| Standard cells | 29,535 | 19,245 | 22,295 | 21,012 | 140,435 | 97,992 | about 81,000; at most 115,000 (release 1.2 target) |
| SRAMs | 4 | 4 | 2 | 2 | 18 | 18 | 18 |

The block is 16,992 cells over the specification's 81,000, and the logic from
synthesis alone, 77,044 cells, is under it. Each tile's logic is 15,736 cells
against the planned 17,000 now that it is mapped for area with Booth-encoded
multipliers, and the top's is 14,100 against 13,000. The rest is what the back
end adds: repair buffers on nets over the fanout limit of 8 and on the band's
long wires, hold cells (most of the top's on scan hops between clock
branches), the clock trees, one shared tie cell for nearby constant pins, and
antenna diodes. The implementation plan (Size, Area recovery, and Power)
gives the breakdown by unit, the workload power by group and unit, the cause
of each class and every change against release 1.1.

The tile's outline was frozen with the RTL at 54% utilization of the freeze's
netlist. The area-mapped tile fills 49.1% of it at the floorplan, and the
outline stays as frozen, since the channels, the band and the pins of both
levels were planned on it. The floorplan check keeps its test of 54% +/- 1%
and reports the figure as a listed miss, with that reason, rather than a pass.

## Releases

| Release | Commit | Sign-off | What it holds | Hand-off from |
|---|---|---|---|---|
| 1.0 | 84c52e9 | tile SIGNOFF PASS with the release bars (30 checks); top not signed off: slack (setup -1.108 ns on `s_axi_awvalid`) and electrical (28 slew and 10 capacitance misses after the ECO's global route) stood in `signoff/pending` | the first hand-off: both layouts, functional timing views that missed flat timing by more than 0.1 ns on the scan paths and on the AXI ready outputs' early arrival | `a-route-8`, `t-route-9` |
| 1.1 | 50d96cf | SIGNOFF PASS at both levels from one recorded clean build, release bars passing (tile 30 checks, top 32), 14 of 14 own checks, `signoff/pending` empty | since 1.0: the top closed (AXI skew as inter-clock uncertainty, the FFT clock-gate fix, the tile port budgets split 70/30 with a 0.15 ns input transition, the ECO routing only the nets it changes); views of both modes in one file a corner, held to flat timing within 0.1 ns in both; antenna figures in both abstracts; the placed-cell census | `a-route-14`, `t-route-31` |
| 1.2 | 73f2423 | SIGNOFF PASS at both levels from one recorded clean build, release bars passing (tile 30 checks, top 32), 14 of 14 own checks (the tile's utilization a listed miss), `signoff/pending` empty | since 1.1, no change to the RTL, outline, pins, budgets, modes or bench: the tile mapped for area with Booth multipliers, shared tie cells, the tile's scan chains ordered by clock leaf, clock trees with buf_4 leaves and without dummy loads, input hold repaired as sign-off times it, views derated for each input edge; 140,435 to 97,992 placed cells and 165.0 to 132.7 mW (table below) | `a-route-15`, `t-route-32` |
| 1.3 | e7fbbd7 | SIGNOFF PASS at the tile, the top and the ECO from one recorded clean build, release bars passing at all three, every own check on both tops, `signoff/pending` empty | since 1.2: the lockstep check of the four tiles (`IRQ_STATUS` and `IRQ_ENABLE` bit 5, `LOCKSTEP_TEST` at 0x003C, `ID` 0x4D410101), taken into the routed top as a functional ECO; tiles unchanged, no start cell moved or resized, 379 cells added, 106 removed, 1,113 nets routed again; the ECO's views in `views/eco` | `a-route-16`, `t-route-33`, `t-eco-1` |

Release 1.3 (the ECO, `t-eco-1`) against release 1.2 (`t-route-32`), each
from its recorded clean build:

| Figure | 1.2 | 1.3 |
|---|---|---|
| Standard cells of the block, fill apart | 97,992 | 98,265 |
| Block power, workload, typical corner | 132.7 mW | 132.8 mW |
| Top setup, slow corner | +0.169 ns | +0.112 ns |
| Top hold, fast corner | +0.052 ns | +0.035 ns |
| Worst arc of the block's views against flat timing | 0.057 ns | 0.058 ns |

The ECO costs 0.057 ns of setup on release 1.2's worst path
(`new_entry[4]` to `g_entry[7].shift`), whose cells it does not touch: its new
sinks and leaf buffer load the clock tree, and the launching register's edge
comes later. Hold at the fast corner falls to +0.035 ns on a shift path into
`u_pass_engine.u_replica.fraction_low[11]/SCD`, which the ECO's hold repair
leaves above zero but under its 0.05 ns margin. The ECO record (runs/t-eco.rst)
gives every trial and what failed on the way.

Release 1.2 against release 1.1, each from its recorded clean build:

| Figure | 1.1 (`a-route-14`, `t-route-31`) | 1.2 (`a-route-15`, `t-route-32`) |
|---|---|---|
| Standard cells of the block, fill apart | 140,435 | 97,992 |
| Tile / top standard cells | 29,535 / 22,295 | 19,245 / 21,012 |
| Block power, workload, typical corner | 165.0 mW | 132.7 mW |
| Tile power / the top's own cells and SRAMs | 36.71 / 18.21 mW | 28.75 / 17.64 mW |
| Tile setup / hold | +0.313 / +0.050 ns | +0.342 / +0.052 ns |
| Top setup / hold | +0.287 / +0.051 ns | +0.169 / +0.052 ns |
| Tile utilization at floorplan | 53.7% | 49.1% (listed miss) |
| Worst arc of the block's views against flat timing | 0.071 ns | 0.057 ns |

Every margin holds or grows but the top's setup, which falls by 0.118 ns to
+0.169 ns on the candidate list's insertion path (`new_entry[4]` to
`g_entry[7].shift`), the path that the top's ECO has found hardest since
release 1.1's trials. Its launching register sits behind two of the tree
corrections' repeaters for far registers and gets its edge 1.12 ns after the
capturing one at the slow corner, and the 5% on-chip variation of both
branches below the buffer where the two clock paths part
(`clkbuf_2_3_0_clk_regs`) comes off it too. The top's tree is
longer with buf_4 leaves, its clocks' mean arrival at the slow corner 5.09 ns
against 4.72. The figure is slack beyond sign-off's 0.25 ns setup
uncertainty and 5% derates, at the slow corner with the slow extraction, so
we accept it; it leaves less room for a late ECO in the band than release
1.1 did.

Each release's hand-off is what `make handoff` writes from its build: both GDS,
both netlists, SPEF of both levels at each corner, the SDC of both levels by
mode, both pin tables, the block's abstract with its pins' antenna figures, and
its slow, typical and fast Liberty views with an early view of each. The
abstract, the Liberty views and the pin tables are committed in `views/` and
`doc/`, and sign-off's `rebuilt` check holds them to the ones the build makes.
The integration notes say how the chip uses them. Each release rebuilds from its
commit with `make signoff SIGNOFF_ARGS=--record` and `make release`: release
1.1 from 50d96cf (its flow predates the `AREA_RECOVERY` switch), release 1.2
from 73f2423, and release 1.3 from e7fbbd7. At later commits the default build
gives release 1.2's top (`make finish-mendipite_acq`) and the ECO on it (`make
eco`); the ECO's hand-off is written by `make handoff-eco` and committed in
`views/eco/`.

## Building

The tools are those of the machine: Yosys with its slang reader, OpenROAD,
Verilator, KLayout, Python 3 and the `signoff` command. The IHP SG13G2 kit is
read from `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the landing checks, as CI runs them (this is the test command) |
| `make signoff SIGNOFF_ARGS=--record` | both levels from the committed files to GDS, the lockstep ECO on the routed top, the hand-off views of both tops, `signoff run` on the tile, the top and the ECO, and every own check on both tops (about 3 hours) |
| `make release` | sign-off's release bars on the tile, the top and the ECO, after a recorded `make signoff` |
| `make handoff` | every hand-off file in `build/handoff`: both GDS, the block's abstract with antenna figures and its slow, typical and fast Liberty views, both netlists, SPEF of both levels at each corner, the SDC of both levels by mode, both pin tables |
| `make pins` | the pin tables of both levels, checked against the specified edges and layers |
| `make update-views` | copies the built abstract, timing views and pin tables into `views/` and `doc/` |
| `make checks` | the own checks: four-state simulation, scan shift, flat timing, current density |
| `make check-views` | the block's Liberty views against flat timing of both levels, in both modes |
| `make census`, `make census-power` | every instance of both levels' final databases by class, stage and unit, and the workload power by group and unit from the sign-off runs, in `build/census`; fails on an instance that fits no class |
| `make place-acq_tile`, `make finish-acq_tile` | the tile to placement or to GDS |
| `make views-acq_tile` | the tile's abstract and its slow, typical and fast Liberty views |
| `make finish-mendipite_acq` | the top through its clock tree, routing, ECO and GDS with the tiles inside |
| `make eco-source` | the patched copy of the RTL, bench and design description of the lockstep ECO, in `build/eco` |
| `make eco` | the lockstep ECO on release 1.2's routed top: the patched copy synthesized, the changed registers proved, their cones copied into the routed database, three rounds of repair and routing of the patch alone, and the top's finish stage, in `build/mendipite_acq_eco` |
| `make handoff-eco`, `make update-views-eco` | the ECO's abstract, Liberty views, SDC and pin table, and the copy of its views into `views/eco/` |
| `make checks-eco`, `make check-views-eco` | the own checks on the ECO's layout, and its views against flat timing |
| `make clock-report-mendipite_acq`, `make clock-report-acq_tile` | the clock arrivals at a level's registers at each corner, into its reports folder |
| `make ... AREA_RECOVERY=0` | any of the above with release 1.1's stages in place of the area and power recovery (on by default since release 1.2) |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes. The port budgets of both levels and the pin
assignment are in the integration notes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `tile/`, and `common/` for the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `flow/` | Yosys synthesis, one OpenROAD script per stage for each level, the hand-off scripts |
| `signoff/` | sign-off configurations, the locked limits, the pending list and the own checks |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the pin tables |
| `views/` | the block's abstract and timing views as handed off, generated by `make handoff`; those of the lockstep ECO in `views/eco/`, generated by `make handoff-eco` |
| `eco/` | the lockstep ECO's patch to the RTL, bench and design description, and its planted comparator fault |
| `runs/` | the table of runs and a record of each run that decided something |
