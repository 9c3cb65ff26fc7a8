# Ulverston-CRF

Ulverston-CRF is a multi-ROI crop-resize and tensor formatter for a vision
camera SoC. It reads up to 64 boxes of an RGB888 frame over an AXI4 read port,
resizes each box bilinearly in three parallel lanes, normalizes the samples to
INT8 (or UINT8, FORMAT.OUT_UNSIGNED) and streams them to an NPU as planar rows
on AXI4-Stream. A 288-bit pass-through bus crosses it with a fixed latency of
two cycles. It is one flat block, `ulverston_crf`, on ASAP7 at the slow corner
(SS, 0.63 V, 100 C), with 10 SRAM macros, in two speed grades from one layout:
1066.7 MHz (a 937.5 ps core clock, for the SoC's LPDDR5X-8533 bin) and 1.0 GHz.

![Routed layout of release 1.5.2, run 55](doc/layout.png)

*Release 1.5.2's routed layout (run 55, whose picture has the same pixels as
release 1.5.1's run 54): the bank row along the north edge, the box store on the
south edge and the output buffer on the east side.*

![Clock tree of release 1.5.2, run 55](doc/clock_tree.png)

*Release 1.5.2's routed clock tree (run 55), with the ten SRAM clock gates (red)
beside their macros' clock pins.*

**Release 1.5.2** takes `LANES` = 3 alone: the top stops at elaboration at any
other count (`make lane-count`, in CI). With four lanes the 16 tile slots do not
hold the tiles that the lanes need next, and on a frame drawn as the workload is
the bench gave 0.385 pixels per lane per cycle, below the 0.4 goal, where three
lanes gave 0.470 (run record "Lane count: four lanes refused (run 55)"). The
requirements accept three lanes, and the block is built with three. Synthesis
gives release 1.5.1's netlist byte for byte, and its layout, run 55, gives
release 1.5.1's LEF, Liberty models, SDCs, spare cell and scan chain lists byte
for byte, so views/1.5.1 serves it. The whole sign-off of each grade on run 55
gave **SIGNOFF PASS**. No release run from a fresh clone was made.

**Release 1.5.1** holds `m_axi_arvalid` and `m_axi_rready` low from the moment
`core_rst_n` is asserted, with `core_clk` running or stopped, as the interface
specification says (section "Core reset alone"). In release 1.5 both stayed high
until the next edge of `core_clk`, and a read beat at that edge was taken at the
port and dropped. Each is now its flop ANDed with the synchronized core reset,
as `m_axis_tvalid` was, and a harness of the project's own shows the ports low
throughout a reset (`make reset-ports`). Release 1.5.1 is a new layout (run 54)
in release 1.3's die, core, pins and power grid, by release 1.5's flow, whose
post-route ECO stage now also mends slew and capacitance misses. The whole
sign-off of each grade on run 54 gave **SIGNOFF PASS**. No release run from a
fresh clone was made.

**Release 1.5** clocks each SRAM only in the cycles in which it is accessed,
through a clock gate of its own in its wrapper, fed from the point of the tree
that clocks the macro a little ahead of the flops at its pins, and reorders the
scan chains by the flops' clock arrival before hold repair (the specification's
section "Release 1.5: SRAM clock gates"). Release 1.5.1 keeps both. On the
workload at TT the sign-off's power is 64.7 mW at 1066.7 MHz and 61.2 mW at
1.0 GHz, 18% below release 1.4 in both grades.

The tool that runs each step is listed in the tools notes in tools/ ("Tools",
section "Steps").

## Releases

| Release | Commit | Change | How to rebuild |
|---|---|---|---|
| 1.5.2 | `629b008` (records in the commits after it) | `LANES` = 3 alone, the top refusing any other count at elaboration; release 1.5.1's netlist and views, laid out again as run 55; whole sign-offs at 937.5 ps and at 1.0 GHz, no release run | `git checkout 629b008`, link `build/` to an empty folder, `make signoff` |
| 1.5.1 | `9f22b9d` (records in the commits after it) | The read port's `m_axi_arvalid` and `m_axi_rready` low from the moment `core_rst_n` is asserted, on a new layout; whole sign-offs at 937.5 ps and at 1.0 GHz, no release run | `git checkout 9f22b9d`, link `build/` to an empty folder, `make signoff` |
| 1.5 | `6a19991` (records in the commits after it) | SRAM clock gates and a clock-aware scan order on a new layout, release 1.4's function, signed off at 937.5 ps and at 1.0 GHz | `git checkout 6a19991`, link `build/` to an empty folder, `make release` |
| 1.4 | `fa2f375` (records in the commits after it) | Zero-point padding as a metal-only ECO on release 1.3's layout, signed off at 937.5 ps and at 1.0 GHz | `git checkout fa2f375`, link `build/` to an empty folder, `make release` |
| 1.3 | `d0b36e1` (records in the commits after it) | A 1066.7 MHz speed grade on a new layout, signed off at 937.5 ps and at 1.0 GHz; FORMAT in the RTL; 812 spare cells | `git checkout d0b36e1`, link `build/` to an empty folder, `make release` |
| 1.2 | `d05729b` (records in the commits after it) | Unsigned output (FORMAT) as a functional ECO on release 1.1's layout | `git checkout d05729b`, link `build/` to an empty folder, `make release` |
| 1.1 | `9e091e9` (records in the commits after it) | Register clock gates inserted by synthesis; layout closed again at every target | `git checkout 9e091e9`, link `build/` to an empty folder, `make release` |
| 1.0 | `e607e0d` (records in `5874be7`) | First release | `git checkout e607e0d`, link `build/` to an empty folder, `make release` |

Each release builds from its own commit with the tools listed in tools/. The
sign-off's `lock` check compares the project with the locked testbench and
limits: release 1.4's testbench, with the zero-point padding, and the limits of
both speed grades, whose planned size is 50,000 cells. A release before 1.5.1
rebuilt at its own commit therefore fails `lock` alone (its limits files set
100,000; releases before 1.5 also lack the padding, and release 1.4's
configurations name the patched copy of the testbench), and every other check
of that rebuild is its own. A
rebuild of 1.0 gives its release's files, but for the GDS checksum, because 1.0
wrote the build time into the GDS header; from 1.1 on the GDS carries a fixed
date, and two builds give the same checksum (run record "GDS with a fixed
date").

## Targets and results

Measured by the whole sign-offs of run 55 (run record "Lane count: four lanes
refused (run 55)", section "Sign-off"), whose every figure equals run 54's: the
1066.7 MHz configuration (`signoff/ulverston_crf_1067.toml`) and the 1.0 GHz
configuration (`signoff/ulverston_crf.toml`), which judge the same layout, each
SIGNOFF PASS. Release 1.5's figure in that grade is in brackets.

| Target | Limit | 937.5 ps | 1.0 GHz | State |
|---|---|---|---|---|
| Setup at SS, func | no negative slack, 5% OCV | +32.8 ps, TNS 0 [+29.2] | +95.3 ps, TNS 0 [+91.7] | met |
| Setup at SS, shift | no negative slack | +648.2 ps [+653.0] | +648.2 ps [+653.0] | met |
| Hold at SS, TT and FF | no negative slack | +8.8 ps worst, at FF [+5.9] | +8.8 ps worst, at FF [+5.9] | met |
| Grant loop at SS, no exception | positive, reported alone | +231.8 ps [+276.0]; no clock gate enable reached from the loop (`make grant-loop`) | +294.3 ps [+338.5] | met |
| Workload throughput | at least 0.4 pixels per lane per cycle | 0.5391 (30,390 cycles) [0.5391] | 0.5394 (30,375 cycles) [0.5394] | met |
| Pass-through latency | exactly two cycles, on RTL and netlists | gatesim 24 of 24 | gatesim 24 of 24 | met |
| Static IR drop | 3% per rail | 1.63% worst (SRAMs at 2.134 mW) [1.85%] | 1.53% worst (SRAMs at 2 mW) [1.74%] | met |
| Power on the workload at TT | reported | 64.7 mW [63.7] | 61.2 mW [60.3] | met |
| SLVT share | at most 25% of cells | 2.1% (`make vt-share`) [2.6%] | the same layout | met |
| Layers | signals M1 to M7, power M8 and M9 | routing check passes | the same layout | met |
| Outline | release 1.3's die, core and pins | the LEF equals views/ulverston_crf.lef byte for byte (`rebuilt`) | the same layout | met |
| DRC and LVS | no marker beyond a stock block's | pass | pass | met |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDCs | views/1.5.1/1067; the Liberty models are up to 2.42 ps optimistic against flat timing, above the own check's 2 ps (`make liberty-check`) | views/1.5.1/1000; the same models' port times, up to 2.42 ps optimistic | built; Liberty check missed |
| Mutants | 85% of 30 and 70% of 20 | 86.7% and 95.0% | 86.7% and 95.0% | met |
| Coverage | 90% of lines and branches | 100% and 99.6% | the same RTL | met |
| Size | about 50,000 placed cells; the sign-off allows 1.5 times it, 75,000 cells from synthesis, buffers and ties aside | 77,959 placed [78,283]; 67,331 in synthesis, buffers and ties aside | the same layout | sign-off's bar met; placed count above plan |

The project's own aims for release 1.5, against release 1.4 on the same
workload, measured by the own checks on run 55, release 1.5.2's layout, which
gave run 54's figures (release 1.5's figure in brackets):

| Aim | Limit | Measured | State |
|---|---|---|---|
| The ten SRAMs' power, counted once by their views, TT | at least 25% lower than release 1.4's; each macro's clock rate equal to its access rate | 14.75 mW [14.76] against 30.11 at 937.5 ps (51% lower), 14.17 mW [14.18] against 28.32 at 1.0 GHz (50% lower); every clock rate equals its access rate (banks 0.511 to 0.532, output buffer 0.473, box store 0.005 at 937.5 ps; `make power-groups`) | met |
| Sign-off power at TT | at most 71.0 mW at 1066.7 MHz and 66.9 mW at 1.0 GHz | 64.7 mW [63.7] and 61.2 mW [60.3] | met |
| Hold buffers | at most 3,000, by class before and after | 3,628 [3,768] against release 1.4's 5,720: scan inputs 1,218 [1,337], data inputs 1,918 [1,767], SRAM pins 481 [652], other 11 [12] (`make hold-buffers`) | missed |
| Clock skew at SS | at most 30 ps, the macros' offsets stated apart | 41.1 ps [36.7]; the SRAMs 13.5 to 29.7 ps ahead of their input flops at SS, 13.0 to 22.4 ps ahead at FF (`make macro-clocks`) | missed |
| Standard-cell area | not above release 1.4's 13,340 um2 | 13,171 um2 [13,156] | met |
| Setup, hold, IR, SLVT share | every target met in both grades | see above | met |
| Throughput | release 1.4's cycles | 30,390 and 30,375 | met |

How each change of release 1.5 contributes was measured apart at global route
on release 1.5's placement (run record "Release 1.5: SRAM clock gates and a
clock-aware scan order (runs 49 to 52)"): the SRAM clock lead saves about 1,330
hold buffers, mostly on the SRAM pins, and the reorder about 600, on the scan
inputs, with no loss of setup and no added overflow; the reorder adds 8,540 um
(20%) of scan wire. The gates save the SRAMs' clock power. Against release 1.5,
run 54's clock tree takes 0.97 mW more at 937.5 ps (9.86 mW), and the sign-off's
power rose by 1.0 mW; this was not looked into.

Closed in release 1.5.2: `LANES` = 4, which missed the throughput goal on
frames of the workload's draw, is refused at elaboration (above); CI's time,
14.8 minutes on a clean clone of `629b008`, is within its 20-minute aim (see
Use), where an earlier run took 27.9. Closed since
release 1.5: the read port's `m_axi_arvalid` and `m_axi_rready`
in a core reset (above); the hand-off SDC check, which failed in both grades on
release 1.5's layout by 2.9 ps, passes on runs 54 and 55 (`func` at FF 0.6 ps apart at
937.5 ps, 0.6 ps at 1.0 GHz, against a tolerance of 1.0 ps), and the views'
self-test with it.

Open:

- The Liberty check (`make liberty-check`) fails in both grades. At SS the
  models of runs 54 and 55 (the same files) give the pass-through outputs' earliest clock-to-output up
  to 2.42 ps later than flat timing of the same netlist and SPEF at 937.5 ps
  (`pt_out_data[234]`, 449.4 against 447.0 ps), and 418 port times at SS and
  26 at FF are optimistic by more than the check's 2.0 ps. The 1.0 GHz models
  give the same port times. Release 1.5's models stayed within it. On
  `pt_out_data[234]` at SS the top's clock driver is 4.5 ps faster into the
  model, which shows the clock pin as a lumped load, than into the block's own
  clock input wire, and the model's arc from the clock pin is 6.9 ps longer than
  the flat path from it (run record "Release 1.5.1: read port outputs low in a
  core reset (runs 53 and 54)", section "Own checks"); no fix was tried. A top that times hold at the pass-through's
  far end with these models may see up to 2.4 ps more hold slack than the
  block gives. It stands in signoff/pending.
- Hold buffers: 3,628, above the aim of 3,000. Three attempts are in the run
  record of release 1.5: placement's SRAM-pin hold buffers taken out before the
  tree, the SRAM feed chosen for the lead at FF with the gate placed by its pin,
  and hold repaired once at global route. What limits it is the data-input
  class, 1,918 buffers, mostly on the paths from the pass-through and AXI read
  data ports, 532 more than in release 1.4, which was not looked into further.
- Clock skew at SS: 41.1 ps, above the 30 ps aim and above release 1.5's 36.7
  ps. Three attempts on release 1.5's layout: a skew bound of 20 ps (and 12) on
  the tree builder, which gave 20.9 ps in the tree and 36.7 ps after routing;
  balancing the gated branches' levels, which gave the same tree; clock nets
  held to M4 to M7 at global route, which left the routes as they were. Run 54
  was not looked into again. Its registers are clocked from 283.2 to 324.3 ps
  at SS (mean 296.8 ps, `make macro-clocks`).
- The block has no revision register, so software cannot tell release 1.5.2
  or 1.5.1 from 1.5, 1.4 or 1.3 by a read (the integration notes, section "Release
  1.5.1").
- The size is above the plan's 50,000 placed cells: 77,959 placed. Synthesis
  gives 67,331 cells, buffers and ties aside, under the sign-off's bar of
  75,000.
- The planted late read ends in the bench's watchdog, not at the ports, so a
  failing late-read run does not name the macro that was read late (testbench
  notes, Known weaknesses).
- The core-reset port run checks the RTL only, from a waiting first burst, and
  not a netlist, a full fill buffer or a reset in the middle of a burst
  (testbench notes, "Ports in core reset").
- Mutants 4, 12, 19 and 20 still survive, and the control draw's survivor 112;
  their notes are in the run record "Mutants on the three-lane RTL", where 19
  and 20 are numbered 18 and 19 (release 1.5.2's RTL draws a new mutant 18,
  which is caught; run record "Lane count: four lanes refused (run 55)").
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

The figures above are those of run 55, laid out from an empty build folder by
the flow of commit `b2627f2` (unchanged since but for the picture's title) from
the RTL of commit `fd6fb0a`, and signed off at commits `8c77c2f` (937.5 ps) and
`629b008` (1.0 GHz), whose sign-off inputs are the same. Run 55 repeats run 54,
release 1.5.1's layout, figure for figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | Self-checking testbench, with its notes ("Testbench") |
| model/ | Python reference model, case generator, Murphi models of tile residency, macro and cell simulation models |
| tests/ | Generated cases (tests/cases/), planted faults (tests/faults/), the late-read macro models (tests/late_read/), the prefetch victim checker (tests/prefetch_victim/), the planted lane check (tests/lane_count/), scan shift and four-state harnesses |
| constraints/ | One SDC for each mode (`func`, `shift`); the func SDC takes the core period from `CORE_PERIOD_PS` |
| flow/ | Layout settings and hook scripts: floorplan, macros, pins, power grid, spare cells, scan, clock tree, repair, routing, post-route ECO, views |
| scripts/ | The project's own checks and reports |
| tools/ | Everything that names the synthesis, layout, simulation and equivalence tools, with their notes ("Tools") |
| signoff/ | Sign-off configurations of the layout in the two speed grades (`ulverston_crf.toml`, `ulverston_crf_1067.toml`), their shared parts (`common.toml`, `base.toml`), the specification's limits of each grade, and the open items (signoff/pending) |
| views/ | The hand-off LEF, shared by releases 1.1 to 1.5.2; release 1.5.1's Liberty at SS and FF and SDCs of each grade in views/1.5.1/1067 and views/1.5.1/1000, and its spare cell and scan chain lists in views/1.5.1, which serve release 1.5.2 unchanged; the views of releases 1.5 to 1.1 in views/1.5 to views/1.1, as history |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Run table ("Layout runs"), run records, and the sign-off figures (runs/signoff.csv) |

## Use

The project needs the tools listed in tools/, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, rumur (for `make model`) and the sign-off
command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts as signed
off. Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before you start.

CI runs `.ci/run`, the project's test command: the reference model and its
cases; `lock`, `design`, `bench`, `coverage` and `mutants` at 1.0 GHz and
`lock`, `design` and `bench` at 1066.7 MHz; the lane count check and its
self-test; the four-state run after reset; the lane clock gates; the late-read
run and its self-test; the prefetch victim run and its self-test; the
core-reset port run and its self-test; synthesis; the layout through placement with the equivalence
check, the scan shift and the four-state run of the placed netlist; the early
sign-off at 1066.7 MHz; and the self-test of each own check on the placed
layout. On a clean clone of `629b008` with an empty HOME, alone on the machine,
CI passed its 16 steps in 14.8 minutes, within its 20-minute aim (design review
R-16); the `function` step with the mutants took 6.3 minutes of it, the early
sign-off 2.7 and the self-tests 2.3. An earlier run, on a clean clone of
`9f22b9d` with 14 steps, took 27.9 minutes (the `function` step 10.5); the
difference, mostly in the sign-off's steps, was not looked into.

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
| `make own-checks` | SLVT share, layout check, lane count, four-state runs of the RTL and the final netlist, lane clock gates, late reads, ports in core reset, spare cells, SRAM access rates, hold buffers, scan shift, and for each grade the grant loop, gating slack, view checks, power groups against the access rates and SRAM clocks, on the routed layout |
| `make spare-cells`, `spare-cells-selftest` | The spare cell list from the final layout, with its checks, and the same on four broken layouts, each of which must fail. With `SPARE_CHANGES`, an ECO's change list, the spares it names must be wired as it says, and the list marks them; the self-test also passes a two-spare ECO copy and fails three copies that break its change list |
| `make period-paths` | Paths of a routed layout at the core period from its sign-off parasitics: failing endpoints by unit, the twenty worst, the port paths and the grant loop (run record "Release 1.2's layout at the 1066.7 MHz grade's period") |
| `make ungated-groups` | Register groups that clock gating leaves on hold multiplexers, each with its reason and its worst setup slack at SS on the routed layout, written to runs/ungated-groups.rst ("Register groups left on hold multiplexers") |
| `make late-read`, `late-read-selftest` | The twelve bench runs on the RTL with SRAM models whose `rd_out` turns unknown from the second cycle after an access; the self-test plants a late read of the box store, which the bench passes and this run fails (testbench notes, "Late macro reads") |
| `make lane-count`, `lane-count-selftest` | The top elaborated in the simulator at `LANES` 3, 4 and 5: three must elaborate, four and five must stop at the lane check; the self-test plants tests/lane_count/three_or_four.patch, the check that lets four lanes through, and must fail on four lanes elaborating |
| `make prefetch-victim`, `prefetch-victim-selftest` | The twelve bench runs on the RTL with a checker bound into the sequencer that fails a run in which a prefetch takes a resident slot whose need is not below its tile's (specification, Box preparation and prefetch); the self-test plants tests/prefetch_victim/equal_need.patch, which the bench passes bit-exact and this run fails in 8 of 12 runs |
| `make reset-ports`, `reset-ports-selftest` | A harness on the RTL that asserts `core_rst_n` with `core_clk` running and stopped, and requires `m_axi_arvalid`, `m_axi_rready` and `m_axis_tvalid` to be low from 1 ps after it and throughout the reset, at both core periods; the self-test plants the bare address and ready flops, each of which must fail (testbench notes, "Ports in core reset") |
| `make access-rates`, `access-rates-selftest` | Each SRAM's access rate on the workload at both periods, the cycles with its `ce_q` high over all core cycles (run record "Release 1.5 baseline: release 1.4 measured") |
| `make hold-buffers`, `hold-buffers-selftest` | Hold buffers of a DEF or netlist (`HOLD_LAYOUT`, the final DEF unless named) by what their chains end at: scan inputs, data inputs, logic or SRAM pins |
| `make macro-clocks`, `macro-clocks-selftest` | Each SRAM's clock arrival against its input and capture flops at SS and FF, with its input hold and read setup, from a sign-off run's parasitics |
| `make clock-report` | Register clock arrivals by kind, port registers, SRAM clocks with their gates' delay and edge, clock gates and hold buffers, at SS and FF, at a stage of the layout (`CLOCK_STAGE`, `CLOCK_SPEF`) |
| `make picture` | doc/layout.png and doc/clock_tree.png from the routed layout |
| `make signoff` | Everything to GDS, then the whole sign-off of each grade in turn (`signoff-1067`, `signoff-1000`) and the project's own checks. From a clean clone of f115193 both whole sign-offs gave SIGNOFF PASS (30 passed each); the own checks then stopped at `liberty-check`, the listed miss (2.42 ps against 2.0), so the command exits 2 and the checks after it did not run |
| `make worst-paths` | The worst setup and hold path of each mode and corner of a whole sign-off (`SIGNOFF_OUT`) |
| `make release` | The layout and its views, `signoff run --release` on both configurations, the own checks, and the release record, doc/release-1.5.2.rst |
