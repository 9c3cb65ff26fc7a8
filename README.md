# Ulverston-CRF

Ulverston-CRF is a multi-ROI crop-resize and tensor formatter for a vision
camera SoC. It reads up to 64 boxes of an RGB888 frame over an AXI4 read port,
resizes each box bilinearly in parallel lanes, normalizes the samples to INT8
and streams them to an NPU as planar rows on AXI4-Stream. A 288-bit
pass-through bus crosses it with a fixed latency of two cycles. It is one flat
block, `ulverston_crf`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 10 SRAM
macros.

Status: not signed off. See the table below for what is closed and open.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload throughput | at least 0.4 pixels per lane per cycle | pending | |
| Grant loop slack at SS | positive, no exception | pending | |
| Setup and hold, both modes | no negative slack | pending | |
| Static IR drop | 3% per rail | pending | |
| SLVT share | at most 25% of cells | pending | |
| Outline | about 1.6:1, 54% starting utilization | pending | |
| Signals M1 to M7, power M8 and M9 | | pending | |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | Self-checking testbench |
| model/ | Python reference model, case generator, Murphi models, macro and cell simulation models |
| tests/cases/ | Test cases written by the generator |
| constraints/ | One SDC for each mode (`func`, `shift`) |
| flow/ | Layout settings and hook scripts (floorplan, macros, pins, power grid, scan, clock tree, repair) |
| scripts/ | The project's own checks |
| tools/ | Everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| signoff/ | Sign-off configuration and the specification's limits |
| doc/ | Specification, interface, design review |
| runs/ | Run table and run records |

## Use

The project needs the tools of tools/README.rst, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3 and the sign-off command `signoff`. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make check-model` | Reference model tests, case files up to date |
| `make model` | Murphi models of tile residency (about three minutes, outside CI) |
| `make bench` | Sign-off checks `lock`, `design` and `bench` on the RTL |
| `make synth` | Synthesis |
| `make flow-ci` | Layout through placement, with the placed-design checks |
| `make equiv` | Equivalence of the synthesized netlist with the RTL |
| `make early` | Early sign-off on the placed design |
| `bash .ci/run` | Everything CI runs |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before you start.
