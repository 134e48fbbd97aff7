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

![Placed top level](runs/images/top_place.png)

*The placed top level (run `t-place-4`): the four tile abstracts along the
north, the band with the two snapshot SRAMs either side of the central
corridor along the south.*

**Status: not signed off.** The partition `acq_tile` has been taken to GDS and
through a whole sign-off run: timing after extraction at both corners in both
modes, DRC with the kit's deck, LVS, routing and antennas pass, and the items
that remain open are listed in `signoff/pending`. The top level has been taken
through placement on the tile's views; its clock tree, routing, GDS and
sign-off run, the flat timing of the assembled block, and static IR drop at
either level are still to come. The top's global route does not converge
on the present floorplan, whose band is too short for the clock tree and
repair (runs/t-route.rst), so the outline is not frozen and RTL freeze is not
declared.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pass time, sustained workload | at most 8,400 cycles | 8,256 cycles | bench `test=workload` |
| Bench runs on the RTL | all pass | 10 of 10, 9.5 s in all | `signoff run --only bench` |
| Tile setup slack, extracted, both corners and modes | not negative | +0.144 ns | `a-route-2` |
| Tile hold slack, extracted, both corners and modes | not negative | +0.026 ns | `a-route-2` |
| Tile DRC (kit deck), LVS | clean | 0 markers, clean | `a-route-2` |
| Tile static IR drop | at most 1.5% | not judged yet | |
| Top placed setup slack, slow corner, ideal clocks | | +0.008 ns | `t-place-4` |
| Top routed timing, DRC, LVS, IR drop | | not run | |
| Flat timing of the block, both corners | setup and hold met | not run | |
| Four-state simulation, no unknown control output | none | none | `make check-fourstate` |
| Scan shift through every chain | intact | tile's 4 chains intact, top not routed | `make check-scan-acq_tile` |
| Outline | 4.5 : 1 | 6,089.76 x 1,353.24 um (4.50) | `t-place-4` |
| Channels between tiles | at most 30 um | 29.76 um | `t-place-4` |
| Tile utilization at floorplan | 54% | 53.9% | `a-place-2` |
| Tile cells, synthesis | planned 17,000 | 25,013 (19,898 area-mapped) | `a-place-2` |
| Top cells, synthesis | planned 13,000 | 14,019 | `t-place-4` |

Cell counts leave out buffers and tie cells. The tile is over its planned size
because the FFT alone is about 12,000 cells; doc/plan.rst gives the figures and
why the lane count stays at 16. The runs are listed in `runs/runs.rst`.

## Building

The tools are those of the machine: Yosys with its slang reader, OpenROAD,
Verilator, KLayout, Python 3 and the `signoff` command, which is the project's
sign-off. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the landing checks, as CI runs them (this is the test command) |
| `make place-acq_tile` | the tile through synthesis, floorplan, grid and placement |
| `make views-acq_tile` | the tile's abstract and its slow, typical and fast Liberty views |
| `make top-place` | the top through placement on the tile's views |
| `make ci-flow` | the tile through placement with the flow's own checks |
| `make cts-acq_tile route-acq_tile finish-acq_tile` | the tile's clock tree, routing and GDS |
| `make checks` | the project's own checks: four-state simulation, scan shift, flat timing, current density |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `tile/`, and `common/` for the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `flow/` | Yosys synthesis and one OpenROAD script per stage for each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
