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

![The routed block](runs/images/t-route-31_final.png)

*The block's routed layout (run `t-route-31`, release 1.1): the four tiles, drawn as blocks,
along the north, and the band with the two snapshot SRAMs along the south.*

**Status: release 1.1, commit 50d96cf. Both levels end in SIGNOFF PASS from one clean `make signoff` (tile `a-route-14`, top `t-route-31`, recorded), sign-off's release bars pass at both, and every own check passes: flat timing of the block meets setup, hold and every tile port budget in both modes at both corners, and the tile's and the block's views agree with flat timing within 0.1 ns in both modes.**
`make signoff SIGNOFF_ARGS=--record` ran from an empty build folder at 50d96cf
and gave SIGNOFF PASS at the tile (29 checks; setup +0.313 ns, hold +0.050 ns)
and at the top (31 checks; setup +0.287 ns, hold +0.051 ns, DRC 0, LVS clean,
165.0 mW), with sign-off reading the kit's own cell Liberty at every corner.
`make release` then passed at both levels (tile 30 checks, top 32). The own
checks (floorplan at both levels, four-state, scan shift at both levels,
current density at both levels, flat timing and the block's views against
flat timing) all pass, 14 of 14. The layouts are those of the recorded build
at 3ac4e2c (a-route-13, t-route-30), byte for byte in DEF and netlist. The
commits after 50d96cf change records and documents, and add the area-recovery
trials behind a switch that is off in the default build (see Size).

RTL freeze is declared at commit 03c5f01, with the outline
6,327.84 x 1,406.16 um (implementation plan, RTL freeze). One RTL change has been made
since, in the tile's FFT clock gate, for a failing gate-level test; the plan
gives the reason.

## Targets and results

Every figure below names its run; the run table lists every run and
the closure record gives the records of the latest ones (a-route-11 to a-route-14,
t-route-19 to t-route-31). a-route-14 and t-route-31 are the release 1.1 build
at commit 50d96cf, whose layouts are those of a-route-13 and t-route-30.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pass time, sustained workload | at most 8,400 cycles | 8,256 cycles | bench `test=workload`, `t-route-31` |
| Bench runs on the RTL | all pass | 11 of 11 | `a-route-14`, `t-route-31` |
| Coverage, lines and branches | at least 90% | top 99.7% and 99.6%, tile 100% and 100% | `t-route-31`, `a-route-14` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 18, tile 27 and 18 | `t-route-31`, `a-route-14` |
| Tile setup and hold, extracted, both corners and modes | not negative | +0.313 ns, +0.050 ns | `a-route-14` (50d96cf) |
| Tile DRC (kit deck), LVS | clean | 0 markers, clean | `a-route-14` (50d96cf) |
| Tile static IR drop | at most 1.5% | 0.470% (5.63 mV) | `a-route-14` (50d96cf) |
| Tile power, workload, typical corner | | 36.7 mW | `a-route-14` (50d96cf) |
| Tile gate simulation | all runs pass | 22 of 22 | `a-route-14` (50d96cf) |
| Tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded | `a-route-14` (50d96cf) |
| Top setup, extracted, slow corner | not negative | +0.287 ns (cand_data_reg[22]) | `t-route-31` (50d96cf) |
| Top hold, extracted, both corners and modes | not negative | +0.051 ns (fast corner) | `t-route-31` (50d96cf) |
| Top DRC (kit deck), LVS | clean | 0 markers, clean | `t-route-31` (50d96cf) |
| Top static IR drop | at most 1.5% | 0.541% (6.49 mV) | `t-route-31` (50d96cf) |
| Top power, workload, typical corner | | 165.0 mW | `t-route-31` (50d96cf) |
| Top gate simulation | all runs pass | 22 of 22, from every start | `t-route-31` (50d96cf) |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks, recorded; signoff/pending empty | `t-route-31` (50d96cf) |
| Sign-off's release bars | pass at both levels | SIGNOFF PASS with `--release`: tile 30 checks, top 32 checks | `a-route-14`, `t-route-31` (50d96cf) |
| Flat timing of the block, both corners and modes | setup, hold and tile budgets met | met: setup +0.287 ns (slow), hold +0.050 ns (fast); every tile port within its budget (tightest 0.171 ns, `u_tile0/rd_power[2]` output minimum, fast) | `check-flat` on `t-route-31` |
| Tile views against flat timing | within 0.1 ns | every group within 0.052 ns in both modes at both corners (worst: readout setup, `u_tile2/rd_power[19]`, slow) | `check-flat` on `t-route-31` |
| Block views against flat timing | within 0.1 ns | 820 arcs a corner in functional use and 848 in shift, every one within 0.1 ns (worst 0.071 ns, `sample_rst_n` setup in shift, slow, the view pessimistic) | `make check-views` on `t-route-31` |
| Scan shift through every chain, tiles included | intact | 20 chains intact (top), 4 (tile) | `check-scan-*` on `t-route-31`, `a-route-14` |
| Current density of the supplies | within the DC limits | passes at both levels | `check-current` on `t-route-31`, `a-route-14` |
| Four-state simulation, no unknown control output | none | none | `make check-fourstate`, release build at 50d96cf |
| Outline | 4.5 : 1, frozen | 6,327.84 x 1,406.16 um; tile 1,550.40 x 1,020.60 um | `t-route-31`, `a-route-14` |
| Tile utilization at floorplan | 54% | 53.7% (58.0% as routed, SRAMs included, sign-off's figure) | `a-route-14` |
| Tile cells, synthesis | planned 17,000 | 24,539 logic cells | `a-route-14` |
| Top cells, synthesis | planned 13,000 | 14,099 logic cells | `t-route-31` |
| Block cells as placed, four tiles and the top | about 81,000 and 18 SRAMs | 140,435 standard cells (fill apart), 18 SRAMs | `make census` on `a-route-14`, `t-route-31` |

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
18 of its 9,303 compare points (`u_accumulator.b_square_im`) rest on 20,000
random cycles rather than a proof; at each level three of the 30 mutants and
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

The block places 140,435 standard cells and the 18 SRAMs, with the four tiles
and the top counted together and fill cells apart (`make census` on the release
1.1 build, a-route-14 and t-route-31; no tap or decap cells are placed).

| Cells | Tile | Top | Block | Specification |
|---|---|---|---|---|
| Logic from synthesis (registers, clock gates, combinational) | 24,539 | 14,100 | 112,256 | |
| Buffers and inverters added by repair | 2,812 | 4,385 | 15,633 | |
| Hold delay cells | 493 | 930 | 2,902 | |
| Clock tree cells | 934 | 1,043 | 4,779 | |
| Tie cells | 681 | 1,620 | 4,344 | |
| Antenna diodes | 76 | 217 | 521 | |
| Standard cells | 29,535 | 22,295 | 140,435 | about 81,000 |
| SRAMs | 4 | 2 | 18 | 18 |

The block is 59,435 cells over the specification's 81,000. Just over half of
that is logic: each tile has 24,539 logic cells against the planned 17,000,
mostly because the FFT alone is about 12,000 cells and the tile's flow maps for
delay, and the top has 14,100 against 13,000 (one buffer that synthesis left
in place, which the synthesis count of 14,099 leaves out). The rest is what
the back end adds, mainly repair buffers on nets over the fanout limit of 8 and
on the band's long wires, one tie cell for every constant pin, and hold cells
on scan hops between clock branches. The implementation plan (Size, and Power)
gives the breakdown by unit, the workload power by group and unit, and the
cause of each class, and why the lane count stays at 16.

Trials on the same RTL show that most of the overhead can come back without
easing any budget (run table, a-place-b to a-place-j, t-place-a and t-place-b):
the tile mapped for area with Booth-encoded multipliers, shared tie cells,
scan chains ordered by clock leaf and a clock tree without dummy loads reach
the clock tree with 19,111 cells a tile and setup +0.302 ns, and shared ties
take the top's placement from 18,766 to 17,380 cells. `make AREA_RECOVERY=1`
selects these changes. Taken through the whole flow and sign-off (trial build
a-route-j and t-route-b at 85c51a8, not recorded), they give 97,873 standard
cells in the block and 154.0 mW, with every sign-off check of both levels
passing but the comparison with the recorded figures (tile setup +0.374 ns,
top +0.252 ns, hold +0.047 ns at both). They are off in the default build,
which is release 1.1, because that build fails two own checks: the
area-mapped tile fills the frozen outline to only 49.1% at floorplan against
the specification's starting 54%, which the floorplan check holds, and one
shift-mode arc of the block's view (`rst_n` into tile 3's FFT clock gate) is
0.236 ns pessimistic against flat timing (closure record).

## Releases

| Release | Commit | Sign-off | What it holds | Hand-off from |
|---|---|---|---|---|
| 1.0 | 84c52e9 | tile SIGNOFF PASS with the release bars (30 checks); top not signed off: slack (setup -1.108 ns on `s_axi_awvalid`) and electrical (28 slew and 10 capacitance misses after the ECO's global route) stood in `signoff/pending` | the first hand-off: both layouts, functional timing views that missed flat timing by more than 0.1 ns on the scan paths and on the AXI ready outputs' early arrival | `a-route-8`, `t-route-9` |
| 1.1 | 50d96cf | SIGNOFF PASS at both levels from one recorded clean build, release bars passing (tile 30 checks, top 32), 14 of 14 own checks, `signoff/pending` empty | since 1.0: the top closed (AXI skew as inter-clock uncertainty, the FFT clock-gate fix, the tile port budgets split 70/30 with a 0.15 ns input transition, the ECO routing only the nets it changes); views of both modes in one file a corner, held to flat timing within 0.1 ns in both; antenna figures in both abstracts; the placed-cell census | `a-route-14`, `t-route-31` |

Release 1.1's hand-off is what `make handoff` writes from its build: both GDS,
both netlists, SPEF of both levels at each corner, the SDC of both levels by
mode, both pin tables, the block's abstract with its pins' antenna figures, and
its slow, typical and fast Liberty views with an early view of each. The
abstract, the Liberty views and the pin tables are committed in `views/` and
`doc/`, and sign-off's `rebuilt` check holds them to the ones the build makes.
The integration notes say how the chip uses them. Release 1.1 rebuilds from its
commit with `make signoff SIGNOFF_ARGS=--record` and `make release`, and the
default build at later commits gives the same design.

## Building

The tools are those of the machine: Yosys with its slang reader, OpenROAD,
Verilator, KLayout, Python 3 and the `signoff` command. The IHP SG13G2 kit is
read from `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the landing checks, as CI runs them (this is the test command) |
| `make signoff SIGNOFF_ARGS=--record` | both levels from the committed files to GDS, the hand-off views, `signoff run` at each level and every own check (about 2 hours) |
| `make release` | sign-off's release bars at both levels, after a recorded `make signoff` |
| `make handoff` | every hand-off file in `build/handoff`: both GDS, the block's abstract with antenna figures and its slow, typical and fast Liberty views, both netlists, SPEF of both levels at each corner, the SDC of both levels by mode, both pin tables |
| `make pins` | the pin tables of both levels, checked against the specified edges and layers |
| `make update-views` | copies the built abstract, timing views and pin tables into `views/` and `doc/` |
| `make checks` | the own checks: four-state simulation, scan shift, flat timing, current density |
| `make check-views` | the block's Liberty views against flat timing of both levels, in both modes |
| `make census`, `make census-power` | every instance of both levels' final databases by class, stage and unit, and the workload power by group and unit from the sign-off runs, in `build/census`; fails on an instance that fits no class |
| `make place-acq_tile`, `make finish-acq_tile` | the tile to placement or to GDS |
| `make views-acq_tile` | the tile's abstract and its slow, typical and fast Liberty views |
| `make finish-mendipite_acq` | the top through its clock tree, routing, ECO and GDS with the tiles inside |
| `make ... AREA_RECOVERY=1` | any of the above with the area-recovery trials (Size); off by default |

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
| `views/` | the block's abstract and timing views as handed off, generated by `make handoff` |
| `runs/` | the table of runs and a record of each run that decided something |
