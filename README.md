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

**Release 1.4** gives every pad byte of the output stream the zero point of the
frame's format: 0x80 with FORMAT.OUT_UNSIGNED at 1 and 0x00 with it at 0, so
that an NPU reading UINT8 with a zero point of 128 sees zero in the padded
columns (the specification's section "Release 1.4: zero-point padding"). It is
a metal-only ECO on release 1.3's routed database. Release 1.3 is rebuilt by
make from the tree, its final DEF checked against SHA-256 `613664936072...`,
and 38 of its spare cells are connected. No cell is added, removed, moved or
resized, and nine masks change, M1 to M5 and V1 to V4 (the integration notes,
section "Masks changed in release 1.4"). rtl/, model/, tb/ and the flow stay
release 1.3's. The change is eco/zero_point.patch, which make applies to a
copy, and the change list eco/zero_point.changes, written by
`make eco-changes`. One ECO database is signed off in both grades.
`make release` from a fresh clone of `fa2f375` (run 48) rebuilt release 1.3's
layout and the ECO, with the same final DEF and GDS as the working build's run
47, and each ECO configuration's release run, a whole sign-off with the release
bars, gave **SIGNOFF PASS**: `ulverston_crf_1067_eco` at 937.5 ps and
`ulverston_crf_eco` at 1.0 GHz, each with 32 checks passed and `record`
against runs/signoff.csv among them. The project's own checks passed on the
ECO's database in the same run at both periods, and its last step wrote the
release record ("Ulverston-CRF release 1.4 files", doc/release-1.4.rst) on the
release commit.
The tool that runs each step is listed in the tools notes in tools/ ("Tools",
section "Steps").

## Releases

| Release | Commit | Change | How to rebuild |
|---|---|---|---|
| 1.4 | `fa2f375` (records in the commits after it) | Zero-point padding as a metal-only ECO on release 1.3's layout, signed off at 937.5 ps and at 1.0 GHz | `git checkout fa2f375`, link `build/` to an empty folder, `make release` |
| 1.3 | `d0b36e1` (records in the commits after it) | A 1066.7 MHz speed grade on a new layout, signed off at 937.5 ps and at 1.0 GHz; FORMAT in the RTL; 812 spare cells | `git checkout d0b36e1`, link `build/` to an empty folder, `make release` |
| 1.2 | `d05729b` (records in the commits after it) | Unsigned output (FORMAT) as a functional ECO on release 1.1's layout | `git checkout d05729b`, link `build/` to an empty folder, `make release` |
| 1.1 | `9e091e9` (records in the commits after it) | Register clock gates inserted by synthesis; layout closed again at every target | `git checkout 9e091e9`, link `build/` to an empty folder, `make release` |
| 1.0 | `e607e0d` (records in `5874be7`) | First release | `git checkout e607e0d`, link `build/` to an empty folder, `make release` |

Each release builds from its own commit with the tools listed in tools/. The
sign-off's `lock` check compares the project with the locked testbench and
limits, which are release 1.3's: release 1.2's testbench with FORMAT, and the
limits of both speed grades. A release before 1.3 rebuilt at its own commit
therefore fails `lock` alone, and every other check of that rebuild is its
own. A rebuild of 1.0 gives its release's files, but for the GDS checksum,
because 1.0 wrote the build time into the GDS header; from 1.1 on the GDS
carries a fixed date, and two builds give the same checksum (run record "GDS
with a fixed date").

## Targets and results

Measured by the whole sign-offs of run 47, the ECO of release 1.4 (run record
"Release 1.4: zero-point padding as a metal-only ECO (runs 46 to 48)", section
"Sign-off"): the 1066.7 MHz configuration (`signoff/ulverston_crf_1067_eco.toml`)
and the 1.0 GHz configuration (`signoff/ulverston_crf_eco.toml`), which judge
the same ECO build. Release 1.3's figure in that grade is in brackets.

| Target | Limit | 937.5 ps | 1.0 GHz | State |
|---|---|---|---|---|
| Setup at SS, func | no negative slack, 5% OCV | +32.2 ps, TNS 0 [+32.2] | +94.7 ps, TNS 0 [+94.7] | met |
| Setup at SS, shift | no negative slack | +632.8 ps [+632.8] | +632.8 ps [+632.8] | met |
| Hold at SS, TT and FF | no negative slack | +7.3 ps worst, at FF [+7.3] | +7.3 ps worst, at FF [+7.3] | met |
| Grant loop at SS, no exception | positive, reported alone | +322.1 ps [+322.1]; no clock gate enable reached from the loop (`make grant-loop`) | +384.6 ps [+384.6] | met |
| Workload throughput | at least 0.4 pixels per lane per cycle | 0.5391 (30,390 cycles) [0.5391] | 0.5394 (30,375 cycles) [0.5394] | met |
| Pass-through latency | exactly two cycles, on RTL and netlists | gatesim 24 of 24 | gatesim 24 of 24 | met |
| Static IR drop | 3% per rail | 2.07% worst (SRAMs at 2.134 mW) [2.07%] | 1.94% worst (SRAMs at 2 mW) [1.94%] | met |
| Power on the workload at TT | reported | 78.9 mW [78.9] | 74.3 mW [74.3] | met |
| SLVT share | at most 25% of cells | 3.7% (`make vt-share`) [3.7%] | the same layout | met |
| Layers | signals M1 to M7, power M8 and M9 | routing check passes; the ECO changes M1 to M5 and V1 to V4 | the same layout | met |
| Outline | release 1.3's die, core and pins | unchanged (`frozen`: ports, pins, pin order, outline); the LEF equals views/ulverston_crf.lef byte for byte | the same layout | met |
| DRC and LVS | no marker beyond a stock block's | pass | pass | met |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDCs | views/1.4/1067; file list "Ulverston-CRF release 1.4 files" | views/1.4/1000 | met |
| Mutants | 85% of 30 and 70% of 20 | 86.7% and 95.0%, on the patched RTL | 86.7% and 95.0%, on the patched RTL | met |
| Coverage | 90% of lines and branches | 100% and 99.6%, on the patched RTL | the same RTL | met |
| Size | about 50,000 placed cells | 80,615 placed; 67,679 in the reference netlist (limit 100,000) | the same layout | above plan |

The project's own aims for the ECO, against release 1.3:

| Aim | Limit | Measured | State |
|---|---|---|---|
| Cells added, removed, moved or resized | 0 | 0, 0, 0, 0 (`frozen`, and the ECO stage's own stop) | met |
| Spare cells used | at most 60, each select's group and reach stated | 38 in 8 groups (15 selects in groups 8, 17, 27, 37 and 48, 1.8 to 85.2 um from their flops; the format's chain of 4 buffers and an inverter; 2 buffers for the farthest select) | met |
| Nets rerouted | at most 150 | 95 | met |
| Metal and via layers changed | as few as the routes allow | 9: M1 to M5, V1 to V4 (`make mask-list`); routes on M6 changed 13 | met |
| Setup and hold, every mode and corner, both grades | within 5 ps of release 1.3's | the same to 0.4 ps or better everywhere (`goals` 20 of 20 in each grade) | met |
| The 15 changed D pins' own worst slack | stated | setup at SS +53.4 ps at 937.5 ps and +115.9 ps at 1.0 GHz (byte 10); hold at FF +46.1 ps (byte 3) | stated |
| Grant loop, throughput, power and IR | as release 1.3's, within the record window | within 2% (`record` against release 1.3's rows: see the run record) | met |
| LEF | views/ulverston_crf.lef byte for byte | equal (`rebuilt`) | met |

The change sits in 15 two-way selects ahead of bit 7 of bytes 1 to 15 of the
stream's output register, built from spare OAI21, AOI21, NAND2, NOR2, AO22
and inverter cells. The format is taken from the frame's copy
`u_cdc.cfg_format`, 121 um from the nearest of those flops, through a chain
of four spare buffers and one spare inverter. The routes stay on M2 to M5: no
select is built across the output buffer, whose obstruction covers M1 to M4,
and the one select 85 um from its flop reads its base nets through two spare
buffers. How the change list was reached, over seven trials, is in the run
record "Release 1.4: zero-point padding as a metal-only ECO (runs 46 to 48)",
and the figures that placed it in "Release 1.4 base reading".

The tests of the zero point ride on three existing bench runs, because the
sign-off allows twelve runs and the bench has twelve: every last-beat width
from 1 to 16 bytes in each plane and OUT_WIDTH 24 (`pad_widths`), a format
change between two padded frames, a padded beat held by backpressure, and a
core reset in mid-frame followed by a frame in the other format. Of the
existing expectations only the unsigned case's changed: 1,038 pad bytes in
96 of its 186 beats, each from 0x00 to 0x80. Three planted faults, one of
them the shared term of ME-2, are caught.

Open:

- The block has no revision register, so software cannot tell release 1.4
  from 1.3 by a read (the integration notes, section "Release 1.4").
- Clock skew at SS is 30.8 ps in both configurations, 0.8 ps above the 30 ps
  aim, as in release 1.3. The ECO changed no clock net.
- The size is above the plan's 50,000 placed cells: 80,615 placed, under the
  ceiling of 100,000.
- In the timing view's session at FF, which reads the constraints without
  the input drivers, the pass-through input `pt_in_data[136]` has -0.46 ps of
  hold into `u_pt.stage1_data[136]`, as in release 1.3. The sign-off, with
  the specified driver, passes it; the FF Liberty carries it as the port's
  hold constraint, which the SoC must meet.
- Mutants 4, 12, 18 and 19 still survive. The control draw's survivor 99 at
  1.0 GHz is now explained (run record "Mutants on the three-lane RTL",
  section "Release 1.3's control survivor 99"), and the test that catches
  it, a core reset soon after START followed by the frame again, is not in
  the locked testbench; survivor 112 survives in both grades and was not
  looked into.
- The bench's change of format between frames checks the frame's copy only
  through the APB reset run: a core reset that leaves the core copy set is not
  seen at the ports.
- Carried from earlier releases: `make ungated-groups` counts by register
  where synthesis counts by shared enable; DR-2 and DR-14 have no planted
  fault (run record "Planted faults for the review findings", section
  "Findings without a fault"); the Liberty views' delay arcs carry no derate,
  figures through the SRAMs rest on typical-only views, the SS and FF
  parasitics are one extraction, and the Liberty check covers the func mode
  only; the own gating check times the gate enables but, with `scan_en` held
  at 1 in shift, OpenSTA passes no clock edge through the gates there, so it
  sees only part of the shift mode.

The figures above are those of run 47 at commit `fa2f375`, the release commit,
whose release runs (run 48) gave the same figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | Self-checking testbench, with its notes ("Testbench") |
| model/ | Python reference model, case generator, Murphi models of tile residency, macro and cell simulation models |
| tests/ | Generated cases (tests/cases/), scan shift and four-state harnesses |
| constraints/ | One SDC for each mode (`func`, `shift`); the func SDC takes the core period from `CORE_PERIOD_PS` |
| flow/ | Layout settings and hook scripts: floorplan, macros, pins, power grid, spare cells, scan, clock tree, repair, routing, post-route ECO, views |
| eco/ | Release 1.4's patch of the RTL, model, case generator and testbench, its design descriptions, and the change list of the metal-only ECO |
| scripts/ | The project's own checks and the ECO's change list generator |
| tools/ | Everything that names the synthesis, layout, simulation and equivalence tools, with their notes ("Tools") |
| signoff/ | Sign-off configurations of release 1.3's layout (`ulverston_crf.toml`, `ulverston_crf_1067.toml`) and of release 1.4's ECO (`ulverston_crf_eco.toml`, `ulverston_crf_1067_eco.toml`) in the two speed grades, their shared parts (`common.toml`, `base.toml`, `eco.toml`), the specification's limits of each grade, and the open items (signoff/pending) |
| views/ | The hand-off LEF, shared by releases 1.1 to 1.4; release 1.4's Liberty at SS and FF and SDCs of each grade in views/1.4/1067 and views/1.4/1000, and its spare cell list with the used spares; release 1.3's in views/1.3, release 1.2's in views/1.2 and release 1.1's in views/1.1, as history |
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
| `make eco-design`, `eco-bench` | The patched copy of the design in build/eco/design, and `lock`, `design` and `bench` of the 1066.7 MHz ECO configuration on it |
| `make eco-synth` | The reference netlist: the patched RTL synthesized with release 1.3's settings, never laid out |
| `make eco-changes`, `eco-changes-check` | The change list from the base's and the reference netlists onto named spares, or a check that the committed one is what they give |
| `make eco-layout`, `eco-views` | The ECO stage on release 1.3's routed database, its DEF, netlist and GDS, and release 1.4's views |
| `make eco-stage-selftest` | The ECO stage with one spare moved by a site, which must stop |
| `make eco-signoff`, `eco-own-checks` | Whole sign-offs of both ECO configurations, and the own checks on the ECO database at both periods |
| `make zero-point-base` | Places, format nets, spare groups in reach, slack into the 15 D pins and routing use around them on a routed layout (run record "Release 1.4 base reading") |
| `make picture` | doc/layout.png from the routed layout |
| `make signoff` | Everything to GDS, then the whole sign-off of each grade on release 1.3's layout (`signoff-1067`, `signoff-1000`) and the project's own checks, then the same for release 1.4's ECO (`make eco-signoff`) |
| `make worst-paths` | The worst setup and hold path of each mode and corner of a whole sign-off (`SIGNOFF_OUT`) |
| `make release` | Release 1.3's layout, checked against its SHA-256, the ECO on it and its views, `signoff run --release` on both ECO configurations, the own checks on the ECO, and the release record, doc/release-1.4.rst |
