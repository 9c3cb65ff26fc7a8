# Ulverston-CRF

Ulverston-CRF is a multi-ROI crop-resize and tensor formatter for a vision
camera SoC. It reads up to 64 boxes of an RGB888 frame over an AXI4 read port,
resizes each box bilinearly in three parallel lanes, normalizes the samples to
INT8 and streams them to an NPU as planar rows on AXI4-Stream. A 288-bit
pass-through bus crosses it with a fixed latency of two cycles. It is one flat
block, `ulverston_crf`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 10 SRAM
macros.

![Routed layout](doc/layout.png)

**Release 1.1: SIGNOFF PASS** on commit `9e091e9`, rebuilt from a fresh
clone by `make release` (runs/signoff-seventh.rst). Release 1.1 puts
integrated clock gates, inserted by synthesis, in place of the hold
multiplexers of the enabled registers (the specification's Register clock gates
section, runs/clock-gating.rst). The RTL, the testbench, the outline, the pins,
the SRAMs and the power grid are those of release 1.0, and the LEF is
unchanged. The whole sign-off gave SIGNOFF PASS with `record`, `goals`,
`faults` and `rebuilt` judged, the release run (`signoff run --release`) gave
SIGNOFF PASS with nothing open, and the project's own checks passed. The layout
is run 38 of runs/runs.rst; the release build's final DEF and GDS equal the
working build's. doc/release.rst lists the hand-off files with their checks,
and doc/integration.rst tells chip integration how to place the block and what
changed for it. `doc/layout.png` is made by `make picture`.

## Releases

| Release | Commit | Change | How to rebuild |
|---|---|---|---|
| 1.1 | `9e091e9` (records in the commits after it) | Register clock gates inserted by synthesis; layout closed again at every target | `git checkout 9e091e9`, link `build/` to an empty folder, `make release` |
| 1.0 | `e607e0d` (records in `5874be7`) | First release | `git checkout e607e0d`, link `build/` to an empty folder, `make release` |

Each release builds from its own commit with the tools of tools/README.rst. A
rebuild of 1.0 gives its release's files, but for the GDS checksum, because
1.0 wrote the build time into the GDS header; from 1.1 on the GDS carries a
fixed date, and two builds give the same checksum (runs/gds-date.rst).

## Targets and results

Measured on the release build of 1.1 by the seventh whole sign-off (`make
release` from a fresh clone of commit `9e091e9`, runs/signoff-seventh.rst),
unless the row says otherwise. Release 1.0's figure is in brackets.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup at SS, both modes, 5% OCV | no negative slack | +27.2 ps (func), +615.3 ps (shift); TNS 0 [+33.0, +647.2] | met |
| Hold at SS, TT and FF | no negative slack | +6.1 ps worst, at FF, into an SRAM's write data [+9.3] | met |
| Grant loop at SS, no exception | positive, reported alone | +270.9 ps; every path from `loop_mask_q` +117.3 ps or more; no clock gate enable reached from the loop (`make grant-loop`, sign-off parasitics) [+273.3] | met |
| Workload throughput | at least 0.4 pixels per lane per cycle | 0.5394 with three lanes (30,375 cycles), the RTL being unchanged | met |
| Pass-through latency | exactly two cycles, on RTL and netlists | checked every cycle by every bench run; gatesim 24 of 24 | met |
| Static IR drop | 3% per rail | VDD 1.69%, VSS 1.69% (estimate: SRAMs at 2 mW) [1.73%] | met |
| SLVT share | at most 25% of cells | 2.4% (`make vt-share`) [2.0%] | met |
| Layers | signals M1 to M7, power M8 and M9 | routing check passes with M7 as top signal layer | met |
| Outline | about 1.6:1, fixed at freeze | die 257.634 x 162.000 um (41,736.7 um2, goal 41,736.0 to 41,737.5), core 255.474 x 159.840 um, 1.60; 50.1% at start [53.9%], 53.5% placed [56.5%] | met |
| DRC | no marker beyond a stock block's | passes | met |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, each with its report | doc/release.rst; committed LEF, Liberty and SDCs equal the rebuilt ones; the LEF equals 1.0's | met |
| Mutants | 85% of 30 and 70% of 20 | 26 of 30, 18 of 20 | met |
| Coverage | 90% of lines and branches | 100% and 99.6% | met |
| Size | about 50,000 placed cells | 77,217 placed, 65,050 from synthesis (limit 100,000) [94,008, 81,224] | above plan |

The aims of release 1.1, against release 1.0 on the same workload and corner
(runs/clock-gating.rst):

| Aim | 1.0 | 1.1 | State |
|---|---|---|---|
| Cells from synthesis, at least 10,000 fewer | 81,224 | 65,050 (16,174 fewer) | met |
| Standard-cell power at TT on the workload, at least 15% less | 38.2 mW | 25.0 mW (34.5% less) | met |
| Clock skew at SS, at most 30 ps | 19.3 ps | 35.8 ps | missed |
| `core_clk` insertion delay within 10% | 227.9 ps SS, 133.5 ps FF | 246.2 ps (+8.0%), 143.8 ps (+7.7%) | met, stated in doc/integration.rst |
| Port-register skew within the sign-off's window (50 ps) | 9.8 ps | 13.9 ps | met |

Every other check of the sign-off passes: equivalence, the RTL comparison,
crossings, structure, placement, macros, grid, routing, power, LVS (metal and
vias traced to the cells' pins, since the kit has no LVS deck), corners,
parasitics, clocks, electrical, the constraint checks with the clock gating
checks, gate-level simulation, the ten planted faults of the design review
(runs/faults.rst) and the record of runs/signoff.csv. signoff/pending is empty.
The project's own checks (`make own-checks`: grant loop with the gate enables,
SLVT share, layout check with the frozen outline and the gates' test enables,
four-state runs of the RTL and of the final netlist, lane clock gates, hand-off
SDCs, Liberty views and their self-test, scan shift through all eight chains)
pass. Global routing ends with one track over on one gcell edge, and detailed
routing with no marker (runs/runs.rst).

Power on the workload reads 73.3 mW at TT [86.6 mW]. It counts the SRAMs
twice, by their Liberty tables (28.3 mW) and by the specification's 2 mW each
(20 mW), so it is an upper estimate. Counted once, by `make power-groups`:

| TT, mW | Flops | Clock tree and gates | Other logic | Standard cells | SRAMs | Total |
|---|---|---|---|---|---|---|
| 1.0 | 22.0 | 8.3 | 7.9 | 38.2 | 28.4 | 66.6 |
| 1.1 | 10.3 | 7.6 | 7.1 | 25.0 | 28.3 | 53.3 |

Open:

- The clock skew at SS is 35.8 ps, above the 30 ps aim. The trials of the
  gate sizes, the gate group size, the tree's skew limit and sink clusters, the
  layout tool's own tree repair and a balancing script (runs/clock-gating.rst)
  did not bring it under 30 ps without moving the insertion delay far past
  10%. What limits it is the tree builder's balancing of the 1,780 gated
  branches against the free ones. It costs hold buffers (6,063 against 4,599)
  and leaves the worst hold at 6.1 ps.
- Register groups that synthesis left on multiplexers are listed with their
  slack (`make ungated-groups`, runs/ungated-groups.rst), but the list counts by
  register while synthesis counts by shared enable, so its split between small
  groups and late enables does not reproduce synthesis's totals.
- The size is above the plan's 50,000 placed cells, under the limits' ceiling.
- Mutants 3, 12, 18 and 19 survive the sign-off's draw. The lane clock check
  (`make lane-clock`) catches 12's change on the RTL, but the draw runs a flat
  netlist in which the check has no lane to bind to. runs/mutants.rst gives the
  reason for each survivor, and tb/README.rst lists the bench's known
  weaknesses. The testbench is locked at release 1.0's for this release.
- The bench runs the RTL, which has no register clock gates: the gates are
  judged by the equivalence proofs, the gate-level simulation, the four-state
  run of the final netlist and the scan shift, not by the bench.
- DR-2 and DR-14 have no planted fault: with either fault the bench still
  passes, and the workload stays above the specification's 0.4
  (runs/faults.rst).
- The Liberty views' delay arcs carry no derate, so the SoC derates them like
  its own cells (doc/integration.rst). Figures through the SRAMs rest on their
  typical-only views, and the SS and FF parasitics are one extraction. The
  Liberty check covers the func mode only.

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
