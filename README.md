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

**Status: not signed off.** Both levels have been taken through placement on
the full-size design. Clock tree, routing, GDS and the sign-off runs of every
level are still to come, and every miss stands in `signoff/pending` or
`tb/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pass time, steady state | at most 8,400 cycles | see `tb/pending` | bench `test=workload` |
| Tile placed setup slack, slow corner | no worse than -0.42 ns | +0.257 ns | `a-place-2` |
| Top placed setup slack, slow corner | | +0.008 ns | `t-place-4` |
| Tile cells, synthesis | planned 17,000 | 25,013 logic cells | `a-place-2` |
| Top cells, synthesis | planned 13,000 | 14,019 logic cells | `t-place-4` |
| Outline | 4.5 : 1 | 6,089.76 x 1,353.24 um (4.50) | `t-place-4` |
| Channels between tiles | at most 30 um | 29.76 um | `t-place-4` |
| Tile utilization at floorplan | 54% | 53.9% | `a-place-2` |
| Flat timing, both corners | setup and hold met | not run | |
| Static IR drop | 1.5% tile, 1.5% top | not run | |
| DRC, LVS | clean | not run | |

Cell counts leave out buffers and tie cells. The runs are listed in
`runs/runs.rst`.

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
