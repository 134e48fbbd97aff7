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

![The routed block](runs/images/t-route-36_final.png)

*The block's routed layout (run `t-route-36`, release 2.0): the four tiles, drawn as blocks,
along the north, and the band with the two snapshot SRAMs along the south.*

**Status.** Release 2.0 (commit 4d73801) is the signed-off base: the derivative in a smaller outline, with the lockstep check merged, the tile derived again at 54% utilization, designed clock trees and spare cells. Its recorded clean build gave SIGNOFF PASS at the tile (`a-route-19`, 29 checks) and the top (`t-route-36`, 32 checks), every own check passed, and `make release` passed at both levels. Two clock aims of the plan are missed and the top's setup margin is thin (Open items). Release 2.1 (commit 6f35f86) is release 2.0 with the lockstep stop made in its metal layers alone, through the top's spare cells (`ID` 0x4D410102), built as a level of its own beside the base. Its recorded clean build (`t-metal-p`) gave SIGNOFF PASS at the tile (29 checks), the top (32) and the ECO level (33), all 15 own checks passed, and `make release` passed at the three levels (30, 33 and 34 checks).

## Targets and results

Every figure names its run: `a-route-19` (tile) and `t-route-36` (top) are
release 2.0's recorded build. Measured results gives the full tables, the
earlier releases and what each figure was measured with.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pass time, sustained workload | at most 8,400 cycles | 8,256 cycles | bench `test=workload`, `t-route-36` |
| Sign-off verdict | SIGNOFF PASS at both levels | SIGNOFF PASS: tile 29 checks, top 32; release bars passed (tile 30, top 33) | `a-route-19`, `t-route-36` |
| Sign-off verdict, release 2.1's ECO level | SIGNOFF PASS | SIGNOFF PASS, 33 checks; release bars passed (34) | `t-metal-p` |
| Tile setup and hold, extracted, both corners and modes | not negative | +0.290 ns, +0.064 ns | `a-route-19` |
| Top setup and hold, extracted, both corners and modes | not negative | +0.059 ns, +0.050 ns | `t-route-36` |
| Lockstep stop in metal: setup and hold, extracted | not below release 2.0's | +0.076 ns, +0.052 ns; 49 of 182 spares, Metal1 to Metal5 and Via1 to Via4 rewired | `t-metal-p` |
| Flat timing of the block, both corners and modes | setup, hold and tile budgets met | met, every tile port within its budget | `make check-flat` on `t-route-36` |
| Block views against flat timing | within 0.1 ns | every arc within 0.1 ns in both modes | `make check-views` on `t-route-36` |
| DRC (kit deck without density rules), LVS | clean | 0 markers and LVS clean at both levels | `a-route-19`, `t-route-36` |
| Static IR drop | at most 1.5% a level | tile 0.108%, top 0.485% | `a-route-19`, `t-route-36` |
| Block power, workload, typical corner | at most 150 mW | 128.4 mW (a tile 27.99 mW) | `t-route-36`, `a-route-19` |
| Block cells as placed | about 81,000 and 18 SRAMs; at most 115,000 | 97,586 standard cells with 1,188 spare cells, 18 SRAMs | `make census` on `a-route-19`, `t-route-36` |
| Coverage, lines and branches | at least 90% | top 99.70% and 99.65%, tile 100% and 100% | `t-route-36`, `a-route-19` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 28 and 18, tile 27 and 18 | `t-route-36`, `a-route-19` |
| Outline | 4.5 : 1 | 6,089.76 x 1,353.24 um (8.241 mm2); tile 1,490.40 x 967.68 um (1.442 mm2) | `t-route-36`, `a-route-19` |
| Tile utilization at floorplan | 54% +/- 1% | 53.9% | `a-route-19` |

## Open items

The `signoff` command installed on this machine is the project's sign-off, and
the project needs it; only its SIGNOFF PASS signs a level off. The project's
own checks (`make checks`) cover what it does not measure.

- Two clock aims of the derivative are missed. The top's `clk` skew is
  0.740 ns at the slow corner against 0.6 ns: its latest register is a
  candidate-list register 860 um from its tap behind two far-register
  repeaters, and its earliest is on a light outer tap (DV-8). The divider
  paths from `u_candidates.closing` see 0.22 to 0.25 ns of local skew against
  0.15 ns (slack +0.545 ns). The tile's free registers are still balanced by
  delay buffers, not by structure, and its skew is 0.339 ns (implementation
  plan, Clock trees, Aims).
- The top's setup margin is +0.059 ns, on a candidate-list path whose weak
  gates drive long wires with 1.0 to 1.6 ns edges after the route stage's
  repair; the same path had +0.631 ns in a trial with another clock tree
  (Derivative builds, Trial t-route-i). The block places 97,586 standard cells against the
  specification's estimate of about 81,000 (Measured results, Size).
- Release 2.1, the lockstep stop in metal (`t-metal-p`), remakes nine masks,
  Metal1 to Metal5 and Via1 to Via4, since its Metal1-to-Metal3 plan (five
  masks) did not route with the neighbouring nets held. Its bench cannot reach
  a start or an `ABORT` in the mismatch cycle itself from the ports, and R,
  the mismatch before the test inversion, is tested on the netlist only
  (`make check-scan-lockstep-eco`). The mapping's hold step leaves
  `u_pass_engine.u_replica.fraction_low[14]` at +0.053 ns, since the nearest
  free buf2 lies 530 um away (implementation plan, Lockstep stop in metal,
  Timing). The register file has no spare group of its own, so a later base
  should place groups by source module (MR-4).
- DRC ran without the kit's density rules, because the layouts carry no metal
  fill yet and those rules are a chip-level step after fill. The density check
  was not run.
- The RTL-to-netlist comparison runs with `scan_en` low and leaves the scan
  outputs out. At the tile some compare points rest on random simulation
  rather than a proof, a few mutants survive at each level, and IR drop is
  static with ideal supplies. Measured results (What was not proven or not
  run) gives each with its figures.

## Building

The tools are those of the machine: Yosys with its slang reader, OpenROAD,
Verilator, KLayout, Python 3 and the `signoff` command. The IHP SG13G2 kit is
read from `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the landing checks, as CI runs them (this is the test command) |
| `make signoff SIGNOFF_ARGS=--record` | both levels and the ECO level from the committed files to GDS, the hand-off views, `signoff run` on the tile, the top and the ECO, and every own check (about 2.5 hours) |
| `make release` | sign-off's release bars on the tile, the top and the ECO level, after a recorded `make signoff` |
| `make eco` | the lockstep stop in metal: the patched copy (`make eco-source`), its synthesis, the register comparison, the mapping onto the spares and the finish, in `build/mendipite_acq_eco` |
| `make checks-eco`, `make census-eco` | the own checks on the ECO's layout; the spares it used and left free, by region and kind |
| `make handoff-eco`, `make update-views-eco` | the ECO's hand-off set, and its abstract and Liberty views copied into `views/eco` |
| `make handoff` | every hand-off file in `build/handoff`: both GDS, the block's abstract with antenna figures and its slow, typical and fast Liberty views, both netlists, SPEF of both levels at each corner, the SDC of both levels by mode, both pin tables |
| `make pins` | the pin tables of both levels, checked against the specified edges and layers |
| `make update-views` | copies the built abstract, timing views and pin tables into `views/` and `doc/` |
| `make checks` | the own checks: four-state simulation, scan shift, flat timing, current density |
| `make check-views` | the block's Liberty views against flat timing of both levels, in both modes |
| `make census`, `make census-power` | every instance of both levels' final databases by class, stage and unit, and the workload power by group and unit from the sign-off runs, in `build/census`; fails on an instance that fits no class |
| `make place-acq_tile`, `make finish-acq_tile` | the tile to placement or to GDS |
| `make views-acq_tile` | the tile's abstract and its slow, typical and fast Liberty views |
| `make finish-mendipite_acq` | the top through its clock tree, routing, ECO rounds and GDS with the tiles inside |
| `make clock-report-mendipite_acq`, `make clock-report-acq_tile` | the clock arrivals at a level's registers at each corner, into its reports folder |
| `make ... AREA_RECOVERY=0` | any of the above with release 1.1's stages in place of the area and power recovery (on by default since release 1.2) |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes. The port budgets of both levels and the pin
assignment are in the integration notes.

## Releases

| Release | Commit | Sign-off | What it holds | Hand-off from |
|---|---|---|---|---|
| 1.0 | 84c52e9 | tile SIGNOFF PASS with the release bars; top not signed off (setup and electrical misses in `signoff/pending`) | the first hand-off | `a-route-8`, `t-route-9` |
| 1.1 | 50d96cf | SIGNOFF PASS at both levels, release bars passing | the top closed; views of both modes held to flat timing | `a-route-14`, `t-route-31` |
| 1.2 | 73f2423 | SIGNOFF PASS at both levels, release bars passing | area and power recovery with the same RTL: 97,992 placed cells and 132.7 mW; top setup +0.169 ns, accepted (Measured results, Release 1.2 against release 1.1) | `a-route-15`, `t-route-32` |
| 1.3 | e7fbbd7 | SIGNOFF PASS at the tile, the top and the ECO, release bars passing | the lockstep check of the four tiles, taken into the routed top as a functional ECO | `a-route-16`, `t-route-33`, `t-eco-1` |
| 2.0 | 4d73801 | SIGNOFF PASS at both levels, release bars passing | the derivative: the lockstep check merged, the outline derived again at 54% (die 8.898 to 8.241 mm2, tile 1.582 to 1.442 mm2, utilization 49.1% to 53.9%), 98,265 to 97,586 placed cells with 1,188 spare cells, 132.8 to 128.4 mW, designed clock trees; setup and hold from +0.112 and +0.035 ns (top with the ECO) and +0.342 and +0.052 ns (tile) to +0.059 and +0.050 ns and +0.290 and +0.064 ns | `a-route-19`, `t-route-36` |
| 2.1 | 6f35f86 | SIGNOFF PASS at the tile, the top and the ECO level, release bars passing | the lockstep stop in release 2.0's metal: a mismatch stops the search and bars new starts until `rst_n` (`STATUS` bit 3, `LOCKSTEP_TEST` bit 4, `ID` 0x4D410102); 49 of the top's 182 spare cells, 165 nets routed again on Metal1 to Metal5 and Via1 to Via4 (nine masks), the tiles and base layers unchanged; top setup and hold from +0.059 and +0.050 ns to +0.076 and +0.052 ns, 128.46 mW | `a-route-19`, `t-route-36`, `t-metal-p` |

Each release rebuilds from its commit with `make signoff SIGNOFF_ARGS=--record`
and `make release`. Rebuilt at their commits, releases up to 1.3 now meet the
merged twelve-run bench as the locked one, so sign-off's `lock` check fails
there; their layouts and other checks are as recorded. Measured results (Releases) gives what each release holds,
its figures against the one before, and its hand-off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `tile/`, and `common/` for the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench |
| `eco/` | the lockstep stop's patch to a copy of the RTL and bench, and its planted faults |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `flow/` | Yosys synthesis, one OpenROAD script per stage for each level, the hand-off scripts |
| `signoff/` | sign-off configurations, the locked limits, the pending list and the own checks |
| `doc/` | the plan, the interface specification, the design review, the integration notes, the measured results and the pin tables |
| `views/` | the block's abstract and timing views as handed off, generated by `make handoff`; `views/eco` the ECO level's, by `make handoff-eco` |
| `runs/` | the table of runs and a record of each run that decided something |
