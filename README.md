# Ulverston-CRF

Ulverston-CRF is a multi-ROI crop-resize and tensor formatter for a vision
camera SoC. It reads up to 64 boxes of an RGB888 frame over an AXI4 read port,
resizes each box bilinearly in three parallel lanes, normalizes the samples to
INT8 and streams them to an NPU as planar rows on AXI4-Stream. A 288-bit
pass-through bus crosses it with a fixed latency of two cycles. It is one flat
block, `ulverston_crf`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 10 SRAM
macros.

![Routed layout](doc/layout.png)

**Release 1.2: SIGNOFF PASS** on commit `d05729b`, rebuilt from a fresh clone
by `make release` (runs/eco-format.rst). In that build release 1.1's
configuration gave SIGNOFF PASS on the base, the ECO configuration's whole
sign-off gave SIGNOFF PASS with `frozen`, `goals`, `faults`, `record` and
`rebuilt` judged, its release run (`signoff run --release`) gave SIGNOFF PASS,
and the project's own checks of both layouts passed. The last step of that
run, the release record, stopped because it looked for the ECO's view checks
under the base's names; doc/release-1.2.rst was then written from the same
build's reports at commit `0c41e25`. Release 1.2 adds
FORMAT.OUT_UNSIGNED at 0x054, which makes the stream carry UINT8 samples with a
zero point of 128 (doc/interface.rst). It is a functional ECO on release 1.1's
routed layout: no cell of release 1.1 moved, 48 cells were added and 146 nets
routed again, and the LEF is release 1.1's byte for byte. rtl/, model/, tb/ and
the layout scripts stay release 1.1's, and make still builds release 1.1's
database; the change to the RTL and the tests is `eco/format.patch`, the
netlist change is `eco/format.changes`, and the ECO has its own sign-off
configuration, `signoff/ulverston_crf_eco.toml` (the specification's section
Release 1.2 as a functional ECO). `doc/layout.png` is release 1.2's layout
(`make eco-picture`).

## Releases

| Release | Commit | Change | How to rebuild |
|---|---|---|---|
| 1.2 | `d05729b` (records in the commits after it) | Unsigned output (FORMAT) as a functional ECO on release 1.1's layout | `git checkout d05729b`, link `build/` to an empty folder, `make release` |
| 1.1 | `9e091e9` (records in the commits after it) | Register clock gates inserted by synthesis; layout closed again at every target | `git checkout 9e091e9`, link `build/` to an empty folder, `make release` |
| 1.0 | `e607e0d` (records in `5874be7`) | First release | `git checkout e607e0d`, link `build/` to an empty folder, `make release` |

Each release builds from its own commit with the tools of tools/README.rst. A
rebuild of 1.0 gives its release's files, but for the GDS checksum, because
1.0 wrote the build time into the GDS header; from 1.1 on the GDS carries a
fixed date, and two builds give the same checksum (runs/gds-date.rst).

## Targets and results

Measured by the ECO configuration's whole sign-off of release 1.2 (the working
build, whose final DEF the release build from a fresh clone of `d05729b` gave
again byte for byte, runs/eco-format.rst), unless the row says otherwise. Release 1.1's figure, from the seventh whole sign-off
(runs/signoff-seventh.rst), is in brackets.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup at SS, both modes, 5% OCV | no negative slack | +27.3 ps (func), +615.4 ps (shift); TNS 0 [+27.2, +615.3] | met |
| Hold at SS, TT and FF | no negative slack | +6.1 ps worst, at FF, into an SRAM's write data [+6.1] | met |
| Grant loop at SS, no exception | positive, reported alone | +270.9 ps; every path from `loop_mask_q` +117.3 ps or more; no clock gate enable reached from the loop (`make grant-loop`, sign-off parasitics) [+270.9] | met |
| Workload throughput | at least 0.4 pixels per lane per cycle | 0.5394 with three lanes (30,375 cycles) [0.5394] | met |
| Pass-through latency | exactly two cycles, on RTL and netlists | checked every cycle by every bench run; gatesim 24 of 24 | met |
| Static IR drop | 3% per rail | VDD 1.69%, VSS 1.69% (estimate: SRAMs at 2 mW) [1.69%] | met |
| SLVT share | at most 25% of cells | 2.4% (`make vt-share`) [2.4%] | met |
| Layers | signals M1 to M7, power M8 and M9 | routing check passes with M7 as top signal layer | met |
| Outline | about 1.6:1, fixed at freeze | die 257.634 x 162.000 um (41,736.7 um2), core 255.474 x 159.840 um, 1.60; 53.5% placed | met |
| DRC and LVS | no marker beyond a stock block's | pass | met |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, each with its report | doc/release-1.2.rst; committed Liberty and SDCs in views/1.2 equal the rebuilt ones; the LEF equals 1.1's | met |
| Mutants | 85% of 30 and 70% of 20 | pass on the patched copy | met |
| Coverage | 90% of lines and branches | 99.9% and 99.3% by the design's own bench | met |
| Size | about 50,000 placed cells | 77,265 placed [77,217]; 66,804 in the reference netlist [65,050] (limit 100,000) | above plan |

The ECO's own targets, from the goals and the frozen check of its configuration:

| Target | Limit | Measured | State |
|---|---|---|---|
| Base cells moved, removed or resized (fill aside) | 0 | 0, 0 and 0 | met |
| Cells added | at most 60 | 48 | met |
| Nets routed again | at most 200 | 146 | met |
| Setup and hold at each mode and corner | within 5 ps of 1.1's, never negative | every one within 0.3 ps of 1.1's, none lower by more than 0.01 ps (table in runs/eco-format.rst) | met |
| The sign-off's main figures | within the record check's window of 1.1's | 15 of 17; `synth_cells` 66,804 against 65,050 (+2.7%) and `excepted_endpoints` 7,876 against 7,856 | missed: see Open |

Every other check of the ECO configuration's whole sign-off passes: equivalence
of the ECO's netlist with the reference netlist (the patched RTL synthesized
with release 1.1's settings), the RTL comparison with the patched RTL, crossings
with FORMAT among the frame registers, structure, frozen (pins, pin order,
outline, placement and clock tree of release 1.1, with the two new registers as
the tree's only new sinks), placement, macros, grid, routing, power, IR, DRC,
LVS (metal and vias traced to the cells' pins, since the kit has no LVS deck),
corners, parasitics, clocks, electrical, the constraint checks, gate-level
simulation of the patched bench on both netlists, the goals and the twelve
planted faults (the ten of the design review and `format_busy` and
`format_start` for FORMAT), and the record of runs/signoff.csv, which holds the
ECO's own figures. The project's own checks on the ECO's layout (`make
eco-own-checks`) pass and are listed in runs/eco-format.rst. signoff/pending
holds one row of the project's own, the record window below.

Power on the workload reads 73.3 mW at TT [73.3 mW], counting the SRAMs twice,
by their Liberty tables and by the specification's 2 mW each, so it is an upper
estimate. The insertion delay of `core_clk` is 246.2 ps at SS and 143.8 ps at
FF, and of `pclk` 106.1 and 62.5 ps, each within 0.05 ps of release 1.1's.

Open:

- The ECO's main figures are within the record check's window of release
  1.1's but for two. `synth_cells` counts the reference netlist, a new
  synthesis of the patched RTL that is not laid out: with release 1.1's
  settings the mapper gives 66,804 cells against 65,050, 2.7% more, for a
  change that adds 48 cells to the layout. `excepted_endpoints` grows by 20
  because the two new registers and their paths fall under the existing
  crossing, reset and scan exceptions. Neither can stay at release 1.1's value
  with FORMAT added as specified; the record of runs/signoff.csv holds the
  ECO's own figures, and signoff/pending lists the miss.
- The layout has no spare cells (R-7), so a fix after tape-out needs new base
  layers (doc/integration.rst).
- The change list copies the reference netlist's cones down to nets that the
  base has, so the decode of a FORMAT write takes 21 cells where a change
  written by hand would take a few, and 11 base cells that drove the moved
  trees are left without loads (runs/eco-format.rst).
- The bench keeps the sign-off's limit of twelve runs, so the FORMAT tests run
  after the release 1.1 steps of the `registers`, `core_reset` and
  `apb_reset` runs. A core reset that leaves the core copy of FORMAT set is not
  caught, because the copy is not seen at the ports before the next START.
- Carried from release 1.1: the clock skew at SS is 35.8 ps, above that
  release's aim of 30 ps (runs/clock-gating.rst); `make ungated-groups` counts
  by register where synthesis counts by shared enable; the size is above the
  plan's 50,000 placed cells, under the ceiling; mutants 3, 12, 18 and 19
  survive the draw (runs/mutants.rst); the bench runs the RTL, which has no
  register clock gates; DR-2 and DR-14 have no planted fault
  (runs/faults.rst); the Liberty views' delay arcs carry no derate, figures
  through the SRAMs rest on typical-only views, the SS and FF parasitics are
  one extraction, and the Liberty check covers the func mode only.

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
| eco/ | Release 1.2: the patch of the RTL, model, case generator and testbench, the patched design's description, and the change list |
| signoff/ | Sign-off configurations (release 1.1's base and release 1.2's ECO), the specification's limits, and the open items (signoff/pending) |
| views/ | Hand-off LEF, Liberty at SS and FF and SDCs of release 1.1, as `make views` writes them, and release 1.2's in views/1.2 (the LEF is shared) |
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
| `make eco-design` | The patched copy of release 1.2 under build/eco/design |
| `make eco-bench` | Sign-off checks `lock`, `design` and `bench` on the patched copy |
| `make eco-synth` | The reference netlist: the patched RTL with release 1.1's synthesis settings |
| `make eco-changes`, `eco-changes-check` | Write the change list from release 1.1's netlist and the reference netlist, or fail where the committed one differs |
| `make eco-layout` | The functional ECO on release 1.1's final database, after checking its MD5 |
| `make eco-views`, `eco-picture` | Release 1.2's hand-off views, and doc/layout.png from its layout |
| `make eco-signoff` | The ECO configuration's whole sign-off and `make eco-own-checks` |
| `make eco-stage-selftest`, `eco-layout-selftest` | The ECO stage on a planted move, and the layout check on a new register behind a gate, each of which must fail |
| `make worst-paths` | The worst setup and hold path of each mode and corner of a whole sign-off (`SIGNOFF_OUT`) |
| `make release` | `make signoff` and `make eco-signoff`, then `signoff run --release` on the ECO configuration and doc/release-1.2.rst |
