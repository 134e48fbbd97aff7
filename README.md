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

![The routed block](runs/images/top_final.png)

*The block's routed layout (run `t-route-17`): the four tiles, drawn as blocks,
along the north, and the band with the two snapshot SRAMs along the south.*

**Status: both levels end in SIGNOFF PASS (tile `a-route-9`, top `t-route-17`); the project's flat-timing and view checks still fail, and the top's pass came from an incremental ECO round, not from one clean build.** `make signoff`
from an empty build folder (commits b2566bb and 66f1b8f, the closure record gives
the details) rebuilt both levels: the tile (`a-route-9`, equal to `a-route-8`)
ends in SIGNOFF PASS, and the top (`t-route-15`, an ECO of two rounds) failed
only slack (setup -0.164 ns on one endpoint) and electrical (one SRAM data pin
0.008 ns over its slew limit), with 28 checks passing. A third ECO round on
t-route-15's database, which repairs on the extraction alone and sizes up the
SRAM pin's driver (`t-route-17`, commit fe5feaf), reads setup +0.069 ns and hold
+0.072 ns at sign-off with no electrical miss. t-route-17 was not built by one
clean `make signoff`: its first two ECO rounds are t-route-15's, made by the
script before fe5feaf. The project's own flat timing check still fails inside
tile 1 (below).

RTL freeze is declared at commit 03c5f01, with the outline
6,327.84 x 1,406.16 um (implementation plan, RTL freeze). One RTL change has been made
since, in the tile's FFT clock gate, for a failing gate-level test; the plan
gives the reason.

## Targets and results

Every figure below names its run; the run table lists every run and
the closure record gives the records of the latest ones (a-route-9, t-route-15
and t-route-17).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pass time, sustained workload | at most 8,400 cycles | 8,256 cycles | bench `test=workload` |
| Bench runs on the RTL | all pass | 11 of 11 | `a-route-8`, `t-route-9` |
| Coverage, lines and branches | at least 90% | top 99.7% and 99.6%, tile 100% and 100% | `t-route-9`, `a-route-8` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 18, tile 27 and 18 | `t-route-9`, `a-route-8` |
| Tile setup and hold, extracted, both corners and modes | not negative | +0.149 ns, +0.043 ns | `a-route-8`, `a-route-9` |
| Tile DRC (kit deck), LVS | clean | 0 markers, clean | `a-route-8`, `a-route-9` |
| Tile static IR drop | at most 1.5% | 0.465% (5.58 mV) | `a-route-8`, `a-route-9` |
| Tile power, workload, typical corner | | 36.2 mW | `a-route-8`, `a-route-9` |
| Tile gate simulation | all runs pass | 22 of 22 | `a-route-8`, `a-route-9` |
| Tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars passed (30, a-route-8 only) | `a-route-8`, `a-route-9` |
| Top setup, extracted, slow corner | not negative | +0.069 ns (g_entry[8].shift); clean build t-route-15: -0.164 ns | `t-route-17` (fe5feaf) |
| Top hold, extracted, both corners and modes | not negative | +0.072 ns (fast corner) | `t-route-17` (fe5feaf) |
| Top DRC (kit deck), LVS | clean | 0 markers, clean | `t-route-17` (fe5feaf) |
| Top static IR drop | at most 1.5% | 0.542% (6.50 mV) | `t-route-17` (fe5feaf) |
| Top power, workload, typical corner | | 163.5 mW | `t-route-17` (fe5feaf) |
| Top gate simulation | all runs pass | 22 of 22, from every start | `t-route-17` (fe5feaf) |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks, recorded; signoff/pending empty; release bars not run. Clean build t-route-15: SIGNOFF FAIL (28 passed; slack -0.164 ns, one SRAM pin 0.008 ns over its slew limit) | `t-route-17` (fe5feaf) |
| Flat timing of the block, both corners and modes | setup, hold and tile budgets met | fails inside tile 1: setup -0.089 ns (slow), hold -0.014 ns (fast), -0.001 ns (shift); every tile port within its budget (worst margin 0.017 ns) | `check-flat` on `t-route-17` |
| Tile views against flat timing | within 0.1 ns | fails: up to 0.18 ns at the slow corner (tile 1 ports); in shift the view has no reset-bypass arcs (5.2 ns) | `check-flat` on `t-route-17` |
| Block views against flat timing | within 0.1 ns | fails: 37 arcs over 0.1 ns, the tiles' scan paths, cand_data[0] and the AXI ready outputs' early arrival | `make check-views` on `t-route-17` |
| Scan shift through every chain, tiles included | intact | 20 chains intact (top), 4 (tile) | `check-scan-*` on `t-route-17`, `a-route-9` |
| Current density of the supplies | within the DC limits | passes at both levels | `check-current` on `t-route-17`, `a-route-9` |
| Four-state simulation, no unknown control output | none | none | `make check-fourstate` |
| Outline | 4.5 : 1, frozen | 6,327.84 x 1,406.16 um; tile 1,550.40 x 1,020.60 um | `t-route-9`, `a-route-8` |
| Tile utilization at floorplan | 54% | 53.7% | `a-route-8`, `a-route-9` |
| Tile cells, synthesis | planned 17,000 | 24,539 logic cells | `a-route-8`, `a-route-9` |
| Top cells, synthesis | planned 13,000 | 14,099 logic cells | `t-route-9` |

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
recorded run already fails. Since the release, t-route-17 ends in SIGNOFF PASS at the top (recorded); no new release is declared, and its release bars were not run. The hand-off views in `views/` are now those of t-route-17, and the pin
tables in `doc/`, which it left unchanged, those of every run since. The
block's Liberty views miss flat timing by more than 0.1 ns on the scan paths,
on `cand_data[0]` and on the early arrival at the AXI ready outputs
(`make check-views`, 37 arcs on t-route-17), which the integration notes state.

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
