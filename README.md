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

![The routed block](runs/images/t-route-30_final.png)

*The block's routed layout (run `t-route-30`): the four tiles, drawn as blocks,
along the north, and the band with the two snapshot SRAMs along the south.*

**Status: both levels end in SIGNOFF PASS from one clean `make signoff` (tile `a-route-13`, top `t-route-30`, commit 3ac4e2c, recorded), and every own check passes: flat timing of the block meets setup, hold and every tile port budget in both modes at both corners, and the tile's and the block's views agree with flat timing within 0.1 ns.**
`make signoff SIGNOFF_ARGS=--record` ran from an empty build folder at 3ac4e2c
and gave SIGNOFF PASS at the tile (29 checks; setup +0.313 ns, hold +0.050 ns)
and at the top (31 checks; setup +0.287 ns, hold +0.051 ns, DRC 0, LVS clean,
165.0 mW), with sign-off reading the kit's own cell Liberty at every corner. The
own checks (floorplan at both levels, four-state, scan shift at both levels,
current density at both levels, flat timing and the block's views against
flat timing) all pass, 14 of 14. The commits after 3ac4e2c change records and
documents only.

RTL freeze is declared at commit 03c5f01, with the outline
6,327.84 x 1,406.16 um (implementation plan, RTL freeze). One RTL change has been made
since, in the tile's FFT clock gate, for a failing gate-level test; the plan
gives the reason.

## Targets and results

Every figure below names its run; the run table lists every run and
the closure record gives the records of the latest ones (a-route-11 to a-route-13,
t-route-19 to t-route-30). a-route-13 and t-route-30 are the recorded clean
build at commit 3ac4e2c.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pass time, sustained workload | at most 8,400 cycles | 8,256 cycles | bench `test=workload`, `t-route-30` |
| Bench runs on the RTL | all pass | 11 of 11 | `a-route-13`, `t-route-30` |
| Coverage, lines and branches | at least 90% | top 99.7% and 99.6%, tile 100% and 100% | `t-route-30`, `a-route-13` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 18, tile 27 and 18 | `t-route-30`, `a-route-13` |
| Tile setup and hold, extracted, both corners and modes | not negative | +0.313 ns, +0.050 ns | `a-route-13` (3ac4e2c) |
| Tile DRC (kit deck), LVS | clean | 0 markers, clean | `a-route-13` (3ac4e2c) |
| Tile static IR drop | at most 1.5% | 0.470% (5.63 mV) | `a-route-13` (3ac4e2c) |
| Tile power, workload, typical corner | | 36.7 mW | `a-route-13` (3ac4e2c) |
| Tile gate simulation | all runs pass | 22 of 22 | `a-route-13` (3ac4e2c) |
| Tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded | `a-route-13` (3ac4e2c) |
| Top setup, extracted, slow corner | not negative | +0.287 ns (cand_data_reg[22]) | `t-route-30` (3ac4e2c) |
| Top hold, extracted, both corners and modes | not negative | +0.051 ns (fast corner) | `t-route-30` (3ac4e2c) |
| Top DRC (kit deck), LVS | clean | 0 markers, clean | `t-route-30` (3ac4e2c) |
| Top static IR drop | at most 1.5% | 0.541% (6.49 mV) | `t-route-30` (3ac4e2c) |
| Top power, workload, typical corner | | 165.0 mW | `t-route-30` (3ac4e2c) |
| Top gate simulation | all runs pass | 22 of 22, from every start | `t-route-30` (3ac4e2c) |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks, recorded; signoff/pending empty | `t-route-30` (3ac4e2c) |
| Sign-off's release bars | pass at both levels | SIGNOFF PASS with `--release`: tile 30 checks, top 32 checks | `a-route-13`, `t-route-30` (3ac4e2c) |
| Flat timing of the block, both corners and modes | setup, hold and tile budgets met | met: setup +0.287 ns (slow), hold +0.050 ns (fast); every tile port within its budget (tightest 0.171 ns, `u_tile0/rd_power[2]` output minimum, fast) | `check-flat` on `t-route-30` |
| Tile views against flat timing | within 0.1 ns | every group within 0.052 ns in both modes at both corners (worst: readout setup, `u_tile2/rd_power[19]`, slow) | `check-flat` on `t-route-30` |
| Block views against flat timing | within 0.1 ns | 820 arcs a corner, every one within 0.1 ns (worst 0.051 ns, `scan_out[9]` late, slow) | `make check-views` on `t-route-30` |
| Scan shift through every chain, tiles included | intact | 20 chains intact (top), 4 (tile) | `check-scan-*` on `t-route-30`, `a-route-13` |
| Current density of the supplies | within the DC limits | passes at both levels | `check-current` on `t-route-30`, `a-route-13` |
| Four-state simulation, no unknown control output | none | none | `make check-fourstate`, clean build at 3ac4e2c |
| Outline | 4.5 : 1, frozen | 6,327.84 x 1,406.16 um; tile 1,550.40 x 1,020.60 um | `t-route-30`, `a-route-13` |
| Tile utilization at floorplan | 54% | 53.7% | `a-route-8`, `a-route-9` |
| Tile cells, synthesis | planned 17,000 | 24,539 logic cells | `a-route-13` |
| Top cells, synthesis | planned 13,000 | 14,099 logic cells | `t-route-30` |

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

Cell counts leave out buffers and tie cells. The tile is over its planned size
because the FFT alone is about 12,000 cells; the implementation plan gives the figures and
why the lane count stays at 16. DRC ran with the kit's deck without its density
rules at both levels, because the layouts carry no metal fill yet and the
density rules are a chip-level step after fill; that check was not run.

The `signoff` command installed on this machine is the project's sign-off, and
the project needs it; only its SIGNOFF PASS signs a level off. The project's
own checks (`make checks`) cover what it does not measure.

## Release 1.0

Release 1.0 is declared at commit 84c52e9, the commit from which both levels were
built in an empty build folder with `make signoff` and recorded (`--record`).
The tile passes sign-off's release bars (`signoff run --release`, 30 checks).
The block does not: its recorded run fails slack and electrical after several
attempts (the closure record gives each), so the release goes ahead from the best
routed database, t-route-9, with both items in `signoff/pending`, and the
block is not signed off. The release bars were not run at the top, since its
recorded run already fails. Since the release, the recorded clean build at
3ac4e2c (a-route-13, t-route-30) ends in SIGNOFF PASS at both levels with every
own check passing, and sign-off's release bars pass at both (`signoff run
--release` on the same layouts: tile 30 checks, top 32); no new release is
declared. The hand-off views in `views/` are those of t-route-30, whose
functional arcs equal t-route-29's, with the shift-mode arcs and an early view
at each corner for the chip's minimum analysis, and the pin tables in `doc/`
those of every run since t-route-9. Every arc of the block's Liberty views is
within 0.1 ns of flat timing in both modes (`make check-views` on the hand-off
of t-route-30), and the integration notes say how the chip selects each mode's
arcs.

## Building

The tools are those of the machine: Yosys with its slang reader, OpenROAD,
Verilator, KLayout, Python 3 and the `signoff` command. The IHP SG13G2 kit is
read from `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the landing checks, as CI runs them (this is the test command) |
| `make signoff SIGNOFF_ARGS=--record` | both levels from the committed files to GDS, the hand-off views, `signoff run` at each level and every own check (about 2 hours) |
| `make release` | sign-off's release bars at both levels, after a recorded `make signoff` |
| `make handoff` | every hand-off file in `build/handoff`: both GDS, the block's abstract and its slow, typical and fast Liberty views, both netlists, SPEF of both levels at each corner, the SDC of both levels by mode, both pin tables |
| `make pins` | the pin tables of both levels, checked against the specified edges and layers |
| `make update-views` | copies the built abstract, timing views and pin tables into `views/` and `doc/` |
| `make checks` | the own checks: four-state simulation, scan shift, flat timing, current density |
| `make check-views` | the block's Liberty views against flat timing of both levels |
| `make place-acq_tile`, `make finish-acq_tile` | the tile to placement or to GDS |
| `make views-acq_tile` | the tile's abstract and its slow, typical and fast Liberty views |
| `make finish-mendipite_acq` | the top through its clock tree, routing, ECO and GDS with the tiles inside |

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
