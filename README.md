# Ulverston-CRF

Ulverston-CRF is a multi-ROI crop-resize and tensor formatter for a vision
camera SoC. It reads up to 64 boxes of an RGB888 frame over an AXI4 read port,
resizes each box bilinearly in three parallel lanes, normalizes the samples to
INT8 and streams them to an NPU as planar rows on AXI4-Stream. A 288-bit
pass-through bus crosses it with a fixed latency of two cycles. It is one flat
block, `ulverston_crf`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 10 SRAM
macros.

![Routed layout](doc/layout.png)

**Status: not signed off.** The last whole sign-off run is summarized below,
with every open item and its figure. The RTL is frozen at commit `2979c4a`.

## Targets and results

Measured on the routed layout of the frozen RTL by the first whole sign-off
(runs/signoff-first.rst, run on commit 9ac37d7; verdict SIGNOFF FAIL on drc,
with mutants open), unless the row says otherwise.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup at SS, both modes, 5% OCV | no negative slack | +31.2 ps (func), +648.5 ps (shift) | met |
| Hold at SS, TT and FF | no negative slack | +7.7 ps worst, at FF, on an SRAM pin (estimate) | met |
| Grant loop at SS, no exception | positive, reported alone | +346.1 ps (`make grant-loop`, sign-off parasitics) | met |
| Workload throughput | at least 0.4 pixels per lane per cycle | 0.5394 with three lanes (30,375 cycles) | met |
| Pass-through latency | exactly two cycles, on RTL and netlists | checked every cycle by every bench run; gatesim 24 of 24 | met |
| Static IR drop | 3% per rail | VDD 2.12%, VSS 2.23% (estimate: SRAMs at 2 mW) | met |
| SLVT share | at most 25% of cells | 1.6% (`make vt-share`) | met |
| Layers | signals M1 to M7, power M8 and M9 | routing check passes with M7 as top signal layer | met |
| Outline | about 1.6:1, 54% at start, fixed at freeze | core 255.474 x 159.840 um, die 257.634 x 162.000 um (41,736.7 um2), 53.9%, 1.60 | met |
| DRC | no marker beyond a stock block's | 158 markers of M6.W.2 at power via stacks | **open** |
| Mutants | 26 of 30 and 14 of 20 | 23 of 30, 16 of 20 | **open** |
| Coverage | 90% of lines and branches | passes (sign-off coverage check) | met |
| Size | about 50,000 placed cells | 97,389 placed, 84,678 from synthesis (limit 100,000) | above plan |

Every open item stands in signoff/pending with its figure. Equivalence, the
RTL comparison, crossings, structure, LVS, power, clocks, electrical, the
constraint checks and gate-level simulation pass. Power on the workload is
86.7 mW at TT. The global route ends with one track over its reserve on one
M6 edge, and detailed routing is clean.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | Self-checking testbench (see tb/README.rst) |
| model/ | Python reference model, case generator, Murphi models of tile residency, macro and cell simulation models |
| tests/ | Generated cases (tests/cases/), scan shift and four-state harnesses |
| constraints/ | One SDC for each mode (`func`, `shift`) |
| flow/ | Layout settings and hook scripts: floorplan, macros, pins, power grid, scan, clock tree, repair, routing, views |
| scripts/ | The project's own checks |
| tools/ | Everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| signoff/ | Sign-off configuration, the specification's limits, and the open items (signoff/pending) |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Run table (runs/runs.rst), run records, and the sign-off figures (runs/signoff.csv) |

## Use

The project needs the tools of tools/README.rst, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, rumur (for `make model`) and the sign-off
command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts as signed
off. Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before you start.

| Command | What it does |
|---|---|
| `bash .ci/run` | Everything CI runs; the project's test command |
| `make check-model` | Reference model tests, case files up to date |
| `make model` | Murphi models of tile residency (about three minutes, outside CI) |
| `make bench` | Sign-off checks `lock`, `design` and `bench` on the RTL |
| `make four-state` | Four-state simulation after reset |
| `make synth` | Synthesis |
| `make flow-ci` | Layout through placement, with the placed-design checks |
| `make equiv` | Equivalence of the synthesized netlist with the RTL |
| `make early` | Early sign-off on the placed design |
| `make flow-final` | Layout to the final DEF and GDS |
| `make scan-shift` | Scan shift through every chain of a placed netlist |
| `make views` | Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | Everything to GDS, then the whole sign-off and the project's own checks |
