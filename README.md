# Ulverston-CRF

Ulverston-CRF is a multi-ROI crop-resize and tensor formatter for a vision
camera SoC. It reads up to 64 boxes of an RGB888 frame over an AXI4 read port,
resizes each box bilinearly in three parallel lanes, normalizes the samples to
INT8 and streams them to an NPU as planar rows on AXI4-Stream. A 288-bit
pass-through bus crosses it with a fixed latency of two cycles. It is one flat
block, `ulverston_crf`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 10 SRAM
macros.

![Routed layout](doc/layout.png)

**Release 1.0: SIGNOFF PASS** on commit `e607e0d`, rebuilt from a fresh
clone by `make release` (runs/signoff-sixth.rst). The whole sign-off gave
SIGNOFF PASS with `record`, `goals`, `faults` and `rebuilt` judged, the release
run (`signoff run --release`) gave SIGNOFF PASS with nothing open, and the
project's own checks passed. The layout is run 31's, unchanged by the
post-route ECO stage (runs 32 and 33 in runs/runs.rst). The RTL is frozen at
commit `2979c4a`, with one change after freeze in commit `b3f9094`, called for
by a failing bench run (runs/fill-wrap.rst). doc/release.rst lists the hand-off
files with their checks, and doc/integration.rst tells chip integration how to
place the block. `doc/layout.png` is made by `make picture`.

## Targets and results

Measured on the release build by the sixth whole sign-off (`make release`
from a fresh clone of commit `e607e0d`, runs/signoff-sixth.rst), unless
the row says otherwise.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup at SS, both modes, 5% OCV | no negative slack | +33.0 ps (func), +647.2 ps (shift); TNS 0 | met |
| Hold at SS, TT and FF | no negative slack | +9.3 ps worst, at FF, on a scan path | met |
| Grant loop at SS, no exception | positive, reported alone | +273.3 ps; every path from `loop_mask_q` +150.7 ps or more (`make grant-loop`, sign-off parasitics) | met |
| Workload throughput | at least 0.4 pixels per lane per cycle | 0.5394 with three lanes (30,375 cycles) | met |
| Pass-through latency | exactly two cycles, on RTL and netlists | checked every cycle by every bench run; gatesim 24 of 24 | met |
| Static IR drop | 3% per rail | VDD 1.73%, VSS 1.73% (estimate: SRAMs at 2 mW) | met |
| SLVT share | at most 25% of cells | 2.0% (`make vt-share`) | met |
| Layers | signals M1 to M7, power M8 and M9 | routing check passes with M7 as top signal layer | met |
| Outline | about 1.6:1, 54% at start, fixed at freeze | die 257.634 x 162.000 um (41,736.7 um2, goal 41,736.0 to 41,737.5), core 255.474 x 159.840 um, 53.9%, 1.60 | met |
| DRC | no marker beyond a stock block's | passes | met |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, each with its report | doc/release.rst; committed LEF, Liberty and SDCs equal the rebuilt ones | met |
| Mutants | 85% of 30 and 70% of 20 | 26 of 30, 18 of 20 | met |
| Coverage | 90% of lines and branches | 100% and 99.6% | met |
| Size | about 50,000 placed cells | 94,008 placed, 81,224 from synthesis (limit 100,000) | above plan |

Every other check of the sign-off passes: equivalence, the RTL comparison,
crossings, structure, placement, macros, grid, routing, power, LVS (metal and
vias traced to the cells' pins, since the kit has no LVS deck), corners,
parasitics, clocks, electrical, the constraint checks, gate-level simulation,
the ten planted faults of the design review (runs/faults.rst) and the record of
runs/signoff.csv. signoff/pending is empty. The project's own checks (`make
own-checks`: grant loop, SLVT share, layout check, four-state run, lane clock
gates, hand-off SDCs, Liberty views and their self-test, scan shift through all
eight chains) pass. Global routing ends with no edge over its reserve, and
detailed routing with no marker (runs/runs.rst).

Power on the workload reads 86.6 mW at TT. It counts the SRAMs twice, by their
Liberty tables (28.4 mW) and by the specification's 2 mW each (20 mW), so it is
an upper estimate. Counted once, it is 66.6 mW: flops 22.0 mW, clock tree
8.3 mW, other logic 7.9 mW and SRAMs 28.4 mW (`make power-groups` on the sixth
whole sign-off, runs/power-groups.rst).

Open:

- The size is above the plan's 50,000 placed cells, under the limits' ceiling.
- Mutants 3, 12, 18 and 19 survive the sign-off's draw. The lane clock check
  (`make lane-clock`) catches 12's change on the RTL, but the draw runs a flat
  netlist in which the check has no lane to bind to. runs/mutants.rst gives the
  reason for each survivor, and tb/README.rst lists the bench's known
  weaknesses.
- DR-2 and DR-14 have no planted fault: with either fault the bench still
  passes, and the workload stays above the specification's 0.4
  (runs/faults.rst).
- The Liberty views' delay arcs carry no derate, so the SoC derates them like
  its own cells (doc/integration.rst). Figures through the SRAMs rest on their
  typical-only views, and the SS and FF parasitics are one extraction.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | Self-checking testbench (see tb/README.rst) |
| model/ | Python reference model, case generator, Murphi models of tile residency, macro and cell simulation models |
| tests/ | Generated cases (tests/cases/), scan shift and four-state harnesses |
| constraints/ | One SDC for each mode (`func`, `shift`) |
| flow/ | Layout settings and hook scripts: floorplan, macros, pins, power grid, scan, clock tree, repair, routing, post-route ECO, views |
| scripts/ | The project's own checks |
| tools/ | Everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| signoff/ | Sign-off configuration, the specification's limits, and the open items (signoff/pending) |
| views/ | Hand-off LEF, Liberty at SS and FF and SDCs, as `make views` writes them |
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
| `make flow-final` | Layout to the final DEF and GDS, through the post-route ECO stage (record "Post-route ECO stage" in runs/) |
| `make eco-trial` | The ECO stage on tighter clocks, into build/flow/eco_trial |
| `make scan-shift` | Scan shift through every chain of a placed netlist |
| `make four-state-netlist` | Four-state simulation of the final netlist after reset, each register and output against the RTL (record "Four-state run of the netlist after reset" in runs/) |
| `make four-state-netlist-selftest` | The same run with each of its planted faults, which must fail |
| `make views` | Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, an SDC for each mode and corner (runs/views.rst) |
| `make handoff-sdc-check` | Hand-off SDCs in a plain timer against a sign-off run on the same layout (`HANDOFF_SIGNOFF`) |
| `make liberty-check` | Liberty views against the flat netlist at SS and FF, port by port |
| `make views-selftest` | Both view checks on a wrong input each, which must fail |
| `make lane-clock` | The bench with the lane clock gate checker, on the RTL |
| `make power-groups` | Power at TT on the workload of a whole sign-off (`POWER_OUT`) by flops, clock tree, logic and SRAMs, the SRAMs counted once (runs/power-groups.rst) |
| `make power-selftest` | The power groups on four wrong inputs, each of which must fail |
| `make own-checks` | Grant loop, SLVT share, layout check, four-state runs of the RTL and the final netlist, lane clock gates, view checks and scan shift on the routed layout |
| `make ungated-groups` | Register groups that clock gating leaves on hold multiplexers, each with its reason and its worst setup slack at SS on the routed layout (runs/ungated-groups.rst) |
| `make picture` | doc/layout.png from the routed layout |
| `make signoff` | Everything to GDS, then the whole sign-off and the project's own checks |
| `make release` | `make signoff`, then `signoff run --release` and doc/release.rst |
