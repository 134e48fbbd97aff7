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

*The block from its GDS (run `t-route-12`): the four tiles along the north, each
with its accumulator SRAMs at the top and corner-turn SRAMs in the middle, and
the band with the two snapshot SRAMs along the south.*

**Status: the tile is signed off, the block is not.** Both levels were built
from an empty build folder at commit 84c52e9 with `make signoff`. The tile
(`a-route-8`) ends in SIGNOFF PASS and passes sign-off's release bars. The top
of that build (`t-route-9`) passed 29 checks and failed slack (setup -1.108 ns)
and electrical (38 pins). The top's latest run, `t-route-12` at commit a73b457,
redid the ECO and the stages after it from `t-route-9`'s routed database (the
stages before are unchanged since 84c52e9), with an ECO that routes only the
nets that it changed. It passes DRC (0 markers), LVS, IR drop, power, gate
simulation, crossings, coverage, mutants and levels, and fails slack (setup
-0.395 ns at the slow corner on the candidate list's read-out, hold -0.113 ns at
the fast corner inside the candidate list) and electrical (7 slew pins and one
driver over 300 fF, on two nets that the routing stage left long). Every open
item is listed with its figure in `signoff/pending` and in the table below.

RTL freeze is declared at commit 03c5f01, with the outline
6,327.84 x 1,406.16 um (doc/plan.rst, RTL freeze). One RTL change has been made
since, in the tile's FFT clock gate, for a failing gate-level test; the plan
gives the reason.

## Targets and results

Every figure below comes from the runs of commit 84c52e9 unless the row says
otherwise; the own checks (flat timing, views, scan, current) were not run on t-route-12 and stand for t-route-9; `runs/runs.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pass time, sustained workload | at most 8,400 cycles | 8,256 cycles | bench `test=workload` |
| Bench runs on the RTL | all pass | 11 of 11 | `a-route-8`, `t-route-9` |
| Coverage, lines and branches | at least 90% | top 99.7% and 99.6%, tile 100% and 100% | `t-route-9`, `a-route-8` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 18, tile 27 and 18 | `t-route-9`, `a-route-8` |
| Tile setup and hold, extracted, both corners and modes | not negative | +0.149 ns, +0.043 ns | `a-route-8` |
| Tile DRC (kit deck), LVS | clean | 0 markers, clean | `a-route-8` |
| Tile static IR drop | at most 1.5% | 0.465% (5.58 mV) | `a-route-8` |
| Tile power, workload, typical corner | | 36.2 mW | `a-route-8` |
| Tile gate simulation | all runs pass | 22 of 22 | `a-route-8` |
| Tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars passed (30) | `a-route-8` |
| Top setup, extracted, slow corner | not negative | -0.395 ns (6 endpoints, link_state[0] to list_word[6]); t-route-9: -1.108 ns | `t-route-12` (a73b457) |
| Top hold, extracted, both corners and modes | not negative | -0.113 ns (8 endpoints, fast, candidate list shift entries); t-route-9: +0.038 ns | `t-route-12` (a73b457) |
| Top DRC (kit deck), LVS | clean | 0 markers, clean | `t-route-12` (a73b457) |
| Top static IR drop | at most 1.5% | 0.544% (6.53 mV) | `t-route-9` |
| Top power, workload, typical corner | | 163.4 mW | `t-route-12` (a73b457) |
| Top gate simulation | all runs pass | 22 of 22, from every start | `t-route-12` (a73b457) |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 29 passed, slack failed, electrical open (both in signoff/pending) | `t-route-12` (a73b457) |
| Flat timing of the block, both corners and modes | setup, hold and tile budgets met | fails: setup -1.222 ns (the AXI path), hold -0.018 ns inside tile 1 at the fast corner; every tile port within its budget (worst margin 0.029 ns) | `make check-flat` on `t-route-9` |
| Tile views against flat timing | within 0.1 ns | fails: within 0.10 ns at the fast corner, up to 0.20 ns at the slow one (scan, readout setup); in shift the view has no reset-bypass arcs | `make check-flat` on `t-route-9` |
| Block views against flat timing | within 0.1 ns | fails: 42 arcs over 0.1 ns, the tiles' scan paths and the AXI ready outputs' early arrival | `make check-views` on `t-route-9` |
| Scan shift through every chain, tiles included | intact | 20 chains intact (top), 4 (tile) | `make check-scan-*` |
| Current density of the supplies | within the DC limits | passes at both levels | `make check-current` |
| Four-state simulation, no unknown control output | none | none | `make check-fourstate` |
| Outline | 4.5 : 1, frozen | 6,327.84 x 1,406.16 um; tile 1,550.40 x 1,020.60 um | `t-route-9`, `a-route-8` |
| Tile utilization at floorplan | 54% | 53.7% | `a-route-8` |
| Tile cells, synthesis | planned 17,000 | 24,539 logic cells | `a-route-8` |
| Top cells, synthesis | planned 13,000 | 14,099 logic cells | `t-route-9` |

Cell counts leave out buffers and tie cells. The tile is over its planned size
because the FFT alone is about 12,000 cells; doc/plan.rst gives the figures and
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
attempts (runs/closure.rst gives each), so the release goes ahead from the best
routed database, t-route-9, with both items in `signoff/pending`, and the
block is not signed off. The release bars were not run at the top, since its
recorded run already fails. The hand-off views in `views/` are now those of t-route-12, and the pin
tables in `doc/`, which it left unchanged, those of both runs. The block's Liberty views miss flat timing by
more than 0.1 ns on the scan paths and on the early arrival at the AXI ready
outputs (`make check-views`), which the integration notes state.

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
assignment are in doc/integration.rst.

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
