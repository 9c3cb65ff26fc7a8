# Ulverston-CRF

Ulverston-CRF is a multi-ROI crop-resize and tensor formatter for a vision
camera SoC. It reads up to 64 boxes of an RGB888 frame over an AXI4 read port,
resizes each box bilinearly in three parallel lanes, normalizes the samples to
INT8 (or UINT8, FORMAT.OUT_UNSIGNED) and streams them to an NPU as planar rows
on AXI4-Stream. A 288-bit pass-through bus crosses it with a fixed latency of
two cycles. It is one flat block, `ulverston_crf`, on ASAP7 at the slow corner
(SS, 0.63 V, 100 C), with 10 SRAM macros, in two speed grades from one layout:
1066.7 MHz (a 937.5 ps core clock, for the SoC's LPDDR5X-8533 bin) and 1.0 GHz.

![Routed layout](doc/layout.png)

**Release 1.3** is a new layout that closes the block at 1066.7 MHz and, unchanged,
at 1.0 GHz, with release 1.2's FORMAT now in the RTL and 812 spare cells for
metal-only changes (the specification's section Release 1.3: a 1066.7 MHz speed
grade). No RTL change was needed for the faster clock. `make release` from a fresh clone of `d0b36e1`
rebuilt the layout of run 44 (the same final DEF, SHA-256 `613664936072...`),
and each configuration's release run, a whole sign-off with the release bars,
gave **SIGNOFF PASS**: `ulverston_crf_1067` at 937.5 ps and `ulverston_crf` at
1.0 GHz, each with 31 checks passed and `record` 17 of 17 against
runs/signoff.csv. The project's own checks passed in the same
run at both periods (grant loop, gating slack, hand-off SDC and Liberty checks
at each; layout check, scan shift with the spare flops, four-state runs, SLVT
share, lane clock gates and the spare cells once), and its last step wrote the
release record ("Ulverston-CRF release 1.3 files", doc/release-1.3.rst) on
the release commit. The tool that runs each step is listed in the tools notes
in tools/ ("Tools", section "Steps").

## Releases

| Release | Commit | Change | How to rebuild |
|---|---|---|---|
| 1.3 | `d0b36e1` (records in the commits after it) | A 1066.7 MHz speed grade on a new layout, signed off at 937.5 ps and at 1.0 GHz; FORMAT in the RTL; 812 spare cells | `git checkout `d0b36e1``, link `build/` to an empty folder, `make release` |
| 1.2 | `d05729b` (records in the commits after it) | Unsigned output (FORMAT) as a functional ECO on release 1.1's layout | `git checkout d05729b`, link `build/` to an empty folder, `make release` |
| 1.1 | `9e091e9` (records in the commits after it) | Register clock gates inserted by synthesis; layout closed again at every target | `git checkout 9e091e9`, link `build/` to an empty folder, `make release` |
| 1.0 | `e607e0d` (records in `5874be7`) | First release | `git checkout e607e0d`, link `build/` to an empty folder, `make release` |

Each release builds from its own commit with the tools listed in tools/. The
sign-off's `lock` check compares the project with the locked testbench and
limits, which are now release 1.3's: release 1.2's testbench with FORMAT, and
the limits of both speed grades. A release before 1.3 rebuilt at its own
commit therefore fails `lock` alone, and every other check of that rebuild is
its own. A rebuild of 1.0 gives its release's files, but for the GDS checksum,
because 1.0 wrote the build time into the GDS header; from 1.1 on the GDS
carries a fixed date, and two builds give the same checksum (run record "GDS
with a fixed date").

## Targets and results

Measured by the whole sign-offs of run 44, the layout of release 1.3 (run record
"Release 1.3: the 1066.7 MHz speed grade on a new layout", section "Sign-off of run 44"):
the 1066.7 MHz configuration (`signoff/ulverston_crf_1067.toml`) and the 1.0 GHz
configuration (`signoff/ulverston_crf.toml`), which judge the same build.
Release 1.2's figure at 1.0 GHz (run record "Release 1.2: the unsigned output as a
functional ECO (run 40)", section "Whole sign-off") is in brackets.

| Target | Limit | 937.5 ps | 1.0 GHz | State |
|---|---|---|---|---|
| Setup at SS, func | no negative slack, 5% OCV | +32.2 ps, TNS 0 | +94.7 ps, TNS 0 [+27.3] | met |
| Setup at SS, shift | no negative slack | +632.8 ps | +632.8 ps [+615.4] | met |
| Hold at SS, TT and FF | no negative slack | +7.3 ps worst, at FF | +7.3 ps worst, at FF [+6.1] | met |
| Grant loop at SS, no exception | positive, reported alone | +322.1 ps; no clock gate enable reached from the loop (`make grant-loop`) | +384.6 ps [+270.9] | met |
| Workload throughput | at least 0.4 pixels per lane per cycle | 0.5391 (30,390 cycles) | 0.5394 (30,375 cycles) [0.5394] | met |
| Pass-through latency | exactly two cycles, on RTL and netlists | gatesim 24 of 24 | gatesim G+94.7 | met |
| Static IR drop | 3% per rail | VDD 1.81%, VSS 2.07% (SRAMs at 2.134 mW) | VDD 1.70%, VSS 1.94% (SRAMs at 2 mW) [1.69%] | met |
| SLVT share | at most 25% of cells | 3.7% (`make vt-share`) [2.4%] | the same layout | met |
| Layers | signals M1 to M7, power M8 and M9 | routing check passes | the same layout | met |
| Outline | release 1.2's die, core and pins | die 257.634 x 162.000 um, core 255.474 x 159.840 um; the LEF equals release 1.2's byte for byte | the same layout | met |
| DRC and LVS | no marker beyond a stock block's | pass | pass | met |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDCs | views/1.3/1067; file list "Ulverston-CRF release 1.3 files" | views/1.3/1000 | met |
| Mutants | 85% of 30 and 70% of 20 | 86.7% and 95.0% | the same RTL | met |
| Coverage | 90% of lines and branches | 100% and 99.6% | the same RTL | met |
| Size | about 50,000 placed cells | 80,615 placed; 67,661 from synthesis (limit 100,000) | the same layout | above plan |

The project's own aims for the speed grade, at 937.5 ps against release 1.2:

| Aim | Limit | Measured | State |
|---|---|---|---|
| Setup at SS, both modes; hold at SS, TT and FF | never negative, TNS 0 | as above | met |
| Grant loop at SS, no exception | positive, reported alone | +322.1 ps, its own path group | met |
| Standard-cell area | at most 10% above release 1.2's 13,105 um2 | 13,340 um2 (+1.8%) | met |
| Power on the workload at TT, 1066.7 MHz | at most 10% above 73.3 mW x 1.0667 (86.0 mW) | 78.9 mW | met |
| Hold buffers | no more than release 1.2's 6,063 | 5,720 | met |
| Clock skew at SS | the 30 ps aim | 30.8 ps (release 1.2: 35.8 ps) | missed by 0.8 ps |

No RTL change was made for the speed grade. Release 1.2's layout timed at
937.5 ps missed func setup at SS by 35.2 ps on 68 endpoints, in the
normalizer's and the lanes' multiplies and on the stream's ready input (run
record "Release 1.2's layout at the 1066.7 MHz grade's period"). The new layout,
placed and repaired at 937.5 ps from the start, met every path (run record
"Release 1.3: the 1066.7 MHz speed grade on a new layout", section "Runs"). The worst
setup path at SS runs from `u_cdc.cfg_scale_g[2]` into the normalizer's
`u_norm.s3_low_q[1][16]`; the stream's ready input `m_axis_tready` has
+56.9 ps into `u_stream.out_user_q` and +68.6 ps into `u_stream.credit_q`
(SG-2). The grades' power and IR checks each run the workload at their own
clock, from `design.json` and `design_1067.json` (SG-3).

The layout carries 812 spare cells in 71 groups (1.00% of the placed cells),
with 63 spare flops clocked from ungated `core_clk` leaves and stitched into
the `core_clk` chains. Every flop of the design is within 17.8 um of a group,
and every flop in an SRAM pin channel within 12.7 um
(views/1.3/ulverston_crf_spare_cells.tsv, and the integration notes, section
"Spare cells").

Open:

- Clock skew at SS is 30.8 ps in both configurations, 0.8 ps above the 30 ps
  aim (release 1.2: 35.8 ps). The port registers are within 17.5 ps of the
  mean at SS, under the sign-off's bound of 46.9 ps at 937.5 ps.
- The size is above the plan's 50,000 placed cells: 80,615 placed, under the
  ceiling of 100,000.
- In the timing view's session at FF, which reads the constraints without
  the input drivers, the pass-through input `pt_in_data[136]` has -0.46 ps of
  hold into `u_pt.stage1_data[136]`, on a leaf 34 ps later than the mean.
  The sign-off, with the specified driver, passes it; the FF Liberty carries
  it as the port's hold constraint, which the SoC must meet.
- After a metal-only change uses a spare, `make spare-cells` fails on it,
  because the list has no way yet to mark a spare as used.
- The four mutants that survived before still survive the draw (now
  numbered 4, 12, 18 and 19, run record "Mutants on the three-lane RTL"),
  and the control draw leaves one survivor at 937.5 ps and two at 1.0 GHz
  (19 and 18 of 20, both above 70%); the second was not looked into.
- Carried from earlier releases: `make ungated-groups` counts by register
  where synthesis counts by shared enable; DR-2 and DR-14 have no planted
  fault (run record "Planted faults for the review findings", section
  "Findings without a fault"); the Liberty views' delay arcs carry no derate,
  figures through the SRAMs rest on typical-only views, the SS and FF
  parasitics are one extraction, and the Liberty check covers the func mode
  only; the own gating check times the gate enables but, with `scan_en` held
  at 1 in shift, OpenSTA passes no clock edge through the gates there, so it
  sees only part of the shift mode.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | Self-checking testbench, with its notes ("Testbench") |
| model/ | Python reference model, case generator, Murphi models of tile residency, macro and cell simulation models |
| tests/ | Generated cases (tests/cases/), scan shift and four-state harnesses |
| constraints/ | One SDC for each mode (`func`, `shift`); the func SDC takes the core period from `CORE_PERIOD_PS` |
| flow/ | Layout settings and hook scripts: floorplan, macros, pins, power grid, spare cells, scan, clock tree, repair, routing, post-route ECO, views |
| scripts/ | The project's own checks |
| tools/ | Everything that names the synthesis, layout, simulation and equivalence tools, with their notes ("Tools") |
| signoff/ | Sign-off configurations of the two speed grades and their shared part (common.toml), the specification's limits of each grade, and the open items (signoff/pending) |
| views/ | The hand-off LEF, shared by releases 1.1 to 1.3; release 1.3's Liberty at SS and FF and SDCs of each grade in views/1.3/1067 and views/1.3/1000, and its spare cell list; release 1.2's in views/1.2 and release 1.1's in views/1.1, as history |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Run table ("Layout runs"), run records, and the sign-off figures (runs/signoff.csv) |

## Use

The project needs the tools listed in tools/, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, rumur (for `make model`) and the sign-off
command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts as signed
off. Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before you start.

| Command | What it does |
|---|---|
| `bash .ci/run` | Everything CI runs; the project's test command |
| `make check-model` | Reference model tests, case files up to date |
| `make model` | Murphi models of tile residency (about three minutes, outside CI) |
| `make bench` | Sign-off checks `lock`, `design` and `bench` on the RTL, at both speed grades |
| `make four-state` | Four-state simulation after reset |
| `make synth` | Synthesis |
| `make flow-ci` | Layout through placement, with the placed-design checks |
| `make equiv` | Equivalence of the synthesized netlist with the RTL |
| `make early` | Early sign-off on the placed design, at 937.5 ps |
| `make flow-final` | Layout to the final DEF and GDS, through the post-route ECO stage (record "Post-route ECO stage" in runs/) |
| `make eco-trial` | The ECO stage on tighter clocks, into build/flow/eco_trial |
| `make scan-shift` | Scan shift through every chain of a placed netlist |
| `make four-state-netlist` | Four-state simulation of the final netlist after reset, each register and output against the RTL (record "Four-state run of the netlist after reset" in runs/) |
| `make four-state-netlist-selftest` | The same run with each of its planted faults, which must fail |
| `make views` | Hand-off views: GDS, LEF, netlist, scan chain and spare cell lists, and for each grade Liberty at SS and FF, SPEF and an SDC for each mode and corner (run record "Hand-off views of run 31") |
| `make handoff-sdc-check` | Hand-off SDCs of one grade (`VIEW_GRADE`, 1067 or 1000) in a plain timer against that grade's sign-off run on the same layout |
| `make liberty-check` | Liberty views of one grade against the flat netlist at SS and FF, port by port |
| `make views-selftest` | Both view checks on a wrong input each, which must fail |
| `make lane-clock` | The bench with the lane clock gate checker, on the RTL |
| `make power-groups` | Power at TT on the workload of a whole sign-off (`POWER_OUT`) by flops, clock tree, logic and SRAMs, the SRAMs counted once (run record "Power by group") |
| `make power-selftest` | The power groups on four wrong inputs, each of which must fail |
| `make own-checks` | SLVT share, layout check, four-state runs of the RTL and the final netlist, lane clock gates, spare cells, scan shift, and for each grade the grant loop, gating slack and view checks, on the routed layout |
| `make spare-cells`, `spare-cells-selftest` | The spare cell list from the final layout, with its checks, and the same on four broken layouts, each of which must fail. With `SPARE_CHANGES`, an ECO's change list, the spares it names must be wired as it says, and the list marks them; the self-test also passes a two-spare ECO copy and fails three copies that break its change list |
| `make mask-list`, `mask-list-selftest` | The layers of the ECO's GDS (`MASK_ECO`) that differ from release 1.3's, into build/eco/mask_list.txt; fails if a base layer (any but M1 to M9, V1 to V8 and labels, so V0 too) or a cell instance changes. The self-test passes a copy with one more M2 wire and fails a cell moved by one site and an added V0 cut |
| `make period-paths` | Paths of a routed layout at the core period from its sign-off parasitics: failing endpoints by unit, the twenty worst, the port paths and the grant loop (run record "Release 1.2's layout at the 1066.7 MHz grade's period") |
| `make ungated-groups` | Register groups that clock gating leaves on hold multiplexers, each with its reason and its worst setup slack at SS on the routed layout, written to runs/ungated-groups.rst ("Register groups left on hold multiplexers") |
| `make picture` | doc/layout.png from the routed layout |
| `make signoff` | Everything to GDS, then the whole sign-off of each grade (`signoff-1067`, `signoff-1000`) and the project's own checks |
| `make worst-paths` | The worst setup and hold path of each mode and corner of a whole sign-off (`SIGNOFF_OUT`) |
| `make release` | `make signoff`, then `signoff run --release` on each grade's configuration and the release record, doc/release-1.3.rst |
