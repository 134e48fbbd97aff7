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

![The routed block](runs/images/t-route-23_final.png)

*The block's routed layout (run `t-route-23`): the four tiles, drawn as blocks,
along the north, and the band with the two snapshot SRAMs along the south.*

**Status: both levels end in SIGNOFF PASS from one clean `make signoff` (tile `a-route-12`, top `t-route-23`, commit 18aa952, recorded); flat timing of the block meets every check, but two own checks still fail on the views: the tile's and the block's views differ from flat timing by more than 0.1 ns on the scan inputs and one configuration input, and in shift mode by 5.2 ns on the tile's reset.**
`make signoff SIGNOFF_ARGS=--record` ran from an empty build folder at 18aa952
and gave SIGNOFF PASS at the tile (29 checks; setup +0.313 ns, hold +0.050 ns)
and at the top (31 checks; setup +0.119 ns, hold +0.050 ns, DRC 0, LVS clean,
165.6 mW), with sign-off reading the kit's own cell Liberty at every corner. Of
the own checks, floorplan, four-state, scan shift and current density pass;
`check-flat` and `make check-views` fail (Targets and results). The commits
after 18aa952 change records, the documents and the Makefile's stage stamps,
and add a view option that is off; none changes a layout.

RTL freeze is declared at commit 03c5f01, with the outline
6,327.84 x 1,406.16 um (implementation plan, RTL freeze). One RTL change has been made
since, in the tile's FFT clock gate, for a failing gate-level test; the plan
gives the reason.

## Targets and results

Every figure below names its run; the run table lists every run and
the closure record gives the records of the latest ones (a-route-11 to a-route-12,
t-route-19 to t-route-23). a-route-12 and t-route-23 are the recorded clean
build at commit 18aa952.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pass time, sustained workload | at most 8,400 cycles | 8,256 cycles | bench `test=workload`, `t-route-23` |
| Bench runs on the RTL | all pass | 11 of 11 | `a-route-12`, `t-route-23` |
| Coverage, lines and branches | at least 90% | top 99.7% and 99.6%, tile 100% and 100% | `t-route-23`, `a-route-12` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 18, tile 27 and 18 | `t-route-23`, `a-route-12` |
| Tile setup and hold, extracted, both corners and modes | not negative | +0.313 ns, +0.050 ns | `a-route-12` |
| Tile DRC (kit deck), LVS | clean | 0 markers, clean | `a-route-12` |
| Tile static IR drop | at most 1.5% | 0.470% (5.63 mV) | `a-route-12` |
| Tile power, workload, typical corner | | 36.7 mW | `a-route-12` |
| Tile gate simulation | all runs pass | 22 of 22 | `a-route-12` |
| Tile sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded | `a-route-12` (18aa952) |
| Top setup, extracted, slow corner | not negative | +0.119 ns (g_entry[8].shift) | `t-route-23` (18aa952) |
| Top hold, extracted, both corners and modes | not negative | +0.050 ns (fast corner) | `t-route-23` (18aa952) |
| Top DRC (kit deck), LVS | clean | 0 markers, clean | `t-route-23` (18aa952) |
| Top static IR drop | at most 1.5% | 0.543% (6.52 mV) | `t-route-23` (18aa952) |
| Top power, workload, typical corner | | 165.6 mW | `t-route-23` (18aa952) |
| Top gate simulation | all runs pass | 22 of 22, from every start | `t-route-23` (18aa952) |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks, recorded; signoff/pending empty | `t-route-23` (18aa952) |
| Sign-off's release bars | pass at both levels | SIGNOFF PASS with `--release`: tile 30 checks, top 32 checks | `a-route-12`, `t-route-23` (18aa952) |
| Flat timing of the block, both corners and modes | setup, hold and tile budgets met | met: setup +0.119 ns (slow), hold +0.050 ns (fast); every tile port within its budget (tightest 0.106 ns, `u_tile1/bc_readout_en` minimum, fast) | `check-flat` on `t-route-23` |
| Tile views against flat timing | within 0.1 ns | fails: scan inputs' setup 0.147 ns and `cfg_shift[3]` 0.109 ns at the slow corner (input edges the views do not model); in shift the view has no reset-bypass arcs (5.2 ns); every other group within 0.065 ns | `check-flat` on `t-route-23` |
| Block views against flat timing | within 0.1 ns | fails: 12 arcs over 0.1 ns (0.101 to 0.130 ns), all scan inputs' setup at the slow corner | `make check-views` on `t-route-23` |
| Scan shift through every chain, tiles included | intact | 20 chains intact (top), 4 (tile) | `check-scan-*` on `t-route-23`, `a-route-12` |
| Current density of the supplies | within the DC limits | passes at both levels | `check-current` on `t-route-23`, `a-route-12` |
| Four-state simulation, no unknown control output | none | none | `make check-fourstate`, clean build at 18aa952 |
| Outline | 4.5 : 1, frozen | 6,327.84 x 1,406.16 um; tile 1,550.40 x 1,020.60 um | `t-route-23`, `a-route-12` |
| Tile utilization at floorplan | 54% | 53.7% | `a-route-8`, `a-route-9` |
| Tile cells, synthesis | planned 17,000 | 24,539 logic cells | `a-route-12` |
| Top cells, synthesis | planned 13,000 | 14,099 logic cells | `t-route-23` |

The tile's and the block's views differ from flat timing on the scan inputs
because the tile's views time each input for a sharp edge, while the top drives
some tile pins with edges up to 0.32 ns. A transition budget of 0.15 ns on the
tile's data inputs, carried in its views, closes that gap (trial t-route-22:
every tile port group within 0.052 ns, `make check-views` passes), but its top
missed sign-off on one flop output's capacitance and a 0.0075 ns shift-mode
hold, so the option is in the flow and off (implementation plan, Tile port
budgets). The shift-mode reset difference stays: in shift the tile's `rst_n`
reaches every register through the scan bypass, which a functional view cannot
carry without charging the functional path, and sign-off takes one view for
both modes; flat timing meets that path with 10.4 ns to spare.

A weakness found on trial t-route-22 stands in the flow: in shift, `scan_en`'s
hold into `clk`'s registers is also timed from `axi_aclk`'s reference with a
0.20 ns inter-clock uncertainty, which the ECO's hold repair (under the
functional constraints) does not see. t-route-23 meets it without a repair
aimed at it; t-route-22 missed it by 0.0075 ns (closure record).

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
recorded run already fails. Since the release, the clean build at 18aa952
(a-route-12, t-route-23) ends in SIGNOFF PASS at both levels (recorded), and
sign-off's release bars pass at both (`signoff run --release` on the same
layouts: tile 30 checks, top 32); no new release is declared. The hand-off views in `views/` are those of t-route-23,
with an early view at each corner for the chip's minimum analysis, and the pin
tables in `doc/` those of every run since t-route-9. The block's Liberty views
miss flat timing by more than 0.1 ns on 12 scan-input setup arcs at the slow
corner (`make check-views` on t-route-23), which the integration notes state.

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
