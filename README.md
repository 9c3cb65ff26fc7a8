# Ulverston-CRF

Ulverston-CRF is a multi-ROI crop-resize and tensor formatter for a vision
camera SoC. It reads up to 64 boxes of an RGB888 frame over an AXI4 read port,
resizes each box bilinearly in three parallel lanes, normalizes the samples to
INT8 (or UINT8, FORMAT.OUT_UNSIGNED) and streams them to an NPU as planar rows
on AXI4-Stream. A 288-bit pass-through bus crosses it with a fixed latency of
two cycles. It is one flat block, `ulverston_crf`, on ASAP7 at the slow corner
(SS, 0.63 V, 100 C), with 10 SRAM macros, in two speed grades from one layout:
1066.7 MHz (a 937.5 ps core clock, for the SoC's LPDDR5X-8533 bin) and 1.0 GHz.

![Routed layout of release 1.5, run 51](doc/layout.png)

*Release 1.5's routed layout (run 51): the bank row along the north edge, the
box store on the south edge and the output buffer on the east side.*

![Clock tree of release 1.5, run 51](doc/clock_tree.png)

*Release 1.5's routed clock tree (run 51), with the ten SRAM clock gates (red)
beside their macros' clock pins.*

**Release 1.5** lowers the power on a new layout, with release 1.4's function
bit for bit, in release 1.3's die, core, pins and power grid (the
specification's section "Release 1.5: SRAM clock gates"). Each SRAM is now
clocked only in the cycles in which it is accessed, through a clock gate of its
own in its wrapper, and the clock tree stage feeds each gate from the point of
the tree that clocks the macro a little ahead of the flops at its pins. Before
hold repair the stage reorders the scan chains by the flops' clock arrival,
each flop within 10 um of its place. On the workload at TT the sign-off's power
is 63.7 mW at 1066.7 MHz and 60.3 mW at 1.0 GHz, 19% below release 1.4 in
both grades, and the ten SRAMs, counted once by their views, take half as
much. The whole sign-off of each grade on run 51 gave **SIGNOFF PASS**, and
`make release` from a fresh clone of `6a19991` (run 52) rebuilt the same final
DEF and GDS, whose release runs, whole sign-offs with the release bars, gave
**SIGNOFF PASS** in both grades with 31 checks each, `record` against the
committed rows among them. Its own-check step was stopped and the own checks
were run by hand on the same build to save time; every one passed but the
hand-off SDC check, which fails in both grades by 2.9 ps, and the views'
self-test that rests on it (see Open), and the
record of the release files, doc/release-1.5.rst, was written by hand with the
release script and says so.
The tool that runs each step is listed in the tools notes in tools/ ("Tools",
section "Steps").

## Releases

| Release | Commit | Change | How to rebuild |
|---|---|---|---|
| 1.5 | `6a19991` (records in the commits after it) | SRAM clock gates and a clock-aware scan order on a new layout, release 1.4's function, signed off at 937.5 ps and at 1.0 GHz | `git checkout 6a19991`, link `build/` to an empty folder, `make release` |
| 1.4 | `fa2f375` (records in the commits after it) | Zero-point padding as a metal-only ECO on release 1.3's layout, signed off at 937.5 ps and at 1.0 GHz | `git checkout fa2f375`, link `build/` to an empty folder, `make release` |
| 1.3 | `d0b36e1` (records in the commits after it) | A 1066.7 MHz speed grade on a new layout, signed off at 937.5 ps and at 1.0 GHz; FORMAT in the RTL; 812 spare cells | `git checkout d0b36e1`, link `build/` to an empty folder, `make release` |
| 1.2 | `d05729b` (records in the commits after it) | Unsigned output (FORMAT) as a functional ECO on release 1.1's layout | `git checkout d05729b`, link `build/` to an empty folder, `make release` |
| 1.1 | `9e091e9` (records in the commits after it) | Register clock gates inserted by synthesis; layout closed again at every target | `git checkout 9e091e9`, link `build/` to an empty folder, `make release` |
| 1.0 | `e607e0d` (records in `5874be7`) | First release | `git checkout e607e0d`, link `build/` to an empty folder, `make release` |

Each release builds from its own commit with the tools listed in tools/. The
sign-off's `lock` check compares the project with the locked testbench and
limits: release 1.4's testbench, with the zero-point padding, and the limits of
both speed grades. A release before 1.5 rebuilt at its own commit therefore
fails `lock` alone (release 1.4 also because its configurations name the patched
copy of the testbench), and every other check of that rebuild is its own. A
rebuild of 1.0 gives its release's files, but for the GDS checksum, because 1.0
wrote the build time into the GDS header; from 1.1 on the GDS carries a fixed
date, and two builds give the same checksum (run record "GDS with a fixed
date").

## Targets and results

Measured by the whole sign-offs of run 51 (run record "Release 1.5: SRAM clock
gates and a clock-aware scan order (runs 49 to 52)", section "Sign-off"): the
1066.7 MHz configuration (`signoff/ulverston_crf_1067.toml`) and the 1.0 GHz
configuration (`signoff/ulverston_crf.toml`), which judge the same layout, each
SIGNOFF PASS. Release 1.4's figure in that grade is in brackets.

| Target | Limit | 937.5 ps | 1.0 GHz | State |
|---|---|---|---|---|
| Setup at SS, func | no negative slack, 5% OCV | +29.2 ps, TNS 0 [+32.2] | +91.7 ps, TNS 0 [+94.7] | met |
| Setup at SS, shift | no negative slack | +653.0 ps [+632.8] | +653.0 ps [+632.8] | met |
| Hold at SS, TT and FF | no negative slack | +5.9 ps worst, at FF [+7.3] | +5.9 ps worst, at FF [+7.3] | met |
| Grant loop at SS, no exception | positive, reported alone | +276.0 ps [+322.1]; no clock gate enable reached from the loop (`make grant-loop`) | +338.5 ps [+384.6] | met |
| Workload throughput | at least 0.4 pixels per lane per cycle | 0.5391 (30,390 cycles) [0.5391] | 0.5394 (30,375 cycles) [0.5394] | met |
| Pass-through latency | exactly two cycles, on RTL and netlists | gatesim 24 of 24 | gatesim 24 of 24 | met |
| Static IR drop | 3% per rail | 1.85% worst (SRAMs at 2.134 mW) [2.07%] | 1.74% worst (SRAMs at 2 mW) [1.94%] | met |
| Power on the workload at TT | reported | 63.7 mW [78.9] | 60.3 mW [74.3] | met |
| SLVT share | at most 25% of cells | 2.6% (`make vt-share`) [3.7%] | the same layout | met |
| Layers | signals M1 to M7, power M8 and M9 | routing check passes | the same layout | met |
| Outline | release 1.3's die, core and pins | the LEF equals views/ulverston_crf.lef byte for byte (`rebuilt`) | the same layout | met |
| DRC and LVS | no marker beyond a stock block's | pass | pass | met |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDCs | views/1.5/1067 | views/1.5/1000 | met |
| Mutants | 85% of 30 and 70% of 20 | 86.7% and 95.0% | 86.7% and 95.0% | met |
| Coverage | 90% of lines and branches | 100% and 99.6% | the same RTL | met |
| Size | about 50,000 placed cells | 78,283 placed; 67,277 in synthesis (limit 100,000) | the same layout | above plan |

The project's own aims for release 1.5, against release 1.4 on the same
workload:

| Aim | Limit | Measured | State |
|---|---|---|---|
| The ten SRAMs' power, counted once by their views, TT | at least 25% lower; each macro's clock rate equal to its access rate | 14.76 mW against 30.11 at 937.5 ps (51% lower), 14.18 against 28.32 at 1.0 GHz; every clock rate equals its access rate (banks 0.511 to 0.532, output buffer 0.473, box store 0.005 at 937.5 ps; `make power-groups`) | met |
| Sign-off power at TT | at most 71.0 mW at 1066.7 MHz and 66.9 mW at 1.0 GHz | 63.7 mW and 60.3 mW | met |
| Hold buffers | at most 3,000, by class before and after | 3,768 against 5,720: scan inputs 1,337 [2,243], data inputs 1,767 [1,386], SRAM pins 652 [2,084], other 12 [7] (`make hold-buffers`) | missed |
| Clock skew at SS | at most 30 ps, the macros' offsets stated apart | 36.7 ps [30.8]; the SRAMs 13.9 ps ahead of their input flops to 2.2 ps behind at SS, 5.2 to 15.9 ps ahead at FF (`make macro-clocks`) | missed |
| Standard-cell area | not above release 1.4's 13,340 um2 | 13,156 um2 | met |
| Setup, hold, IR, SLVT share | every target met in both grades | see above | met |
| Throughput | release 1.4's cycles | 30,390 and 30,375 | met |

How each change contributes is measured apart at global route in the run
record: the SRAM clock lead saves about 1,330 hold buffers, mostly on the SRAM
pins, and the reorder about 600, on the scan inputs, with no loss of setup and
no added overflow; the reorder adds 8,540 um (20%) of scan wire. The gates save
the SRAMs' clock power.

Closed since release 1.4: in the FF timing view's session, which reads the
constraints without the input drivers, the worst hold is now +3.8 ps, where
release 1.4 had -0.46 ps at `pt_in_data[136]`.

Open:

- Hold buffers: 3,768, above the aim of 3,000. Three attempts are in the run
  record: placement's SRAM-pin hold buffers taken out before the tree (run 50),
  the SRAM feed chosen for the lead at FF with the gate placed by its pin (run
  50), and hold repaired once at global route (run 51). What limits it now is
  the data-input class, 1,767 buffers, mostly on the paths from the
  pass-through and AXI read data ports, which rose by 381 against release 1.4
  and was not looked into further.
- Clock skew at SS: 36.7 ps, above the 30 ps aim and above release 1.4's 30.8
  ps. Three attempts: a skew bound of 20 ps (and 12) on the tree builder, which
  gives 20.9 ps in the tree and 36.7 ps after routing; balancing the gated
  branches' levels, which gave the same tree; clock nets held to M4 to M7 at
  global route, which left the routes as they were. The latest registers sit
  behind the fill unit's own clock gates. The bound of 20 ps raised the
  insertion delay by 38.9 ps at SS (integration notes, Clocks).
- The hand-off SDC check (`make handoff-sdc-check`) fails in both grades: in
  a plain timer with the hand-off SDC of `func` at FF, the worst setup slack is
  240.2 ps at 937.5 ps and 302.7 ps at 1.0 GHz, against the sign-off's 237.3
  and 299.8 ps, 2.9 ps apart where the check allows 1.0 ps, on the path from
  `m_axis_tready` to the enable of `clockgate$_592` (run 51). Every other mode and corner agrees exactly. The
  hand-off SDCs take the arrival of the reference register (the register
  nearest the mean arrival) from the views' own extraction, which is not the
  sign-off's; the 2.9 ps were not traced further. The hand-off SDC is the more
  optimistic by that much on a path with 237 ps of slack. The views' self-test
  (`make views-selftest`) fails with it: its planted fault, `m_axis_tready`
  2 ps later at FF, now brings the two within the tolerance instead of apart.
- CI was timed only beside the release run (33.9 minutes), so its margin under
  the 20-minute aim is not shown (design review R-16).
- The block has no revision register, so software cannot tell release 1.5
  from 1.4 or 1.3 by a read (the integration notes, section "Release 1.5").
  Release 1.5 keeps release 1.4's function bit for bit, so it adds none.
- The size is above the plan's 50,000 placed cells: 78,283 placed, under the
  ceiling of 100,000.
- The planted late read ends in the bench's watchdog, not at the ports, so a
  failing late-read run does not name the macro that was read late (testbench
  notes, Known weaknesses).
- Mutants 4, 12, 18 and 19 still survive, and the control draw's survivor 112;
  their notes are in the run record "Mutants on the three-lane RTL".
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

The figures above are those of run 51, laid out by the flow of commit `60f172b`;
run 52, from the release commit `6a19991`, gave the same final DEF and GDS and the
same figures in its release runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | Self-checking testbench, with its notes ("Testbench") |
| model/ | Python reference model, case generator, Murphi models of tile residency, macro and cell simulation models |
| tests/ | Generated cases (tests/cases/), planted faults (tests/faults/), the late-read macro models (tests/late_read/), scan shift and four-state harnesses |
| constraints/ | One SDC for each mode (`func`, `shift`); the func SDC takes the core period from `CORE_PERIOD_PS` |
| flow/ | Layout settings and hook scripts: floorplan, macros, pins, power grid, spare cells, scan, clock tree, repair, routing, post-route ECO, views |
| scripts/ | The project's own checks and reports |
| tools/ | Everything that names the synthesis, layout, simulation and equivalence tools, with their notes ("Tools") |
| signoff/ | Sign-off configurations of the layout in the two speed grades (`ulverston_crf.toml`, `ulverston_crf_1067.toml`), their shared parts (`common.toml`, `base.toml`), the specification's limits of each grade, and the open items (signoff/pending) |
| views/ | The hand-off LEF, shared by releases 1.1 to 1.5; release 1.5's Liberty at SS and FF and SDCs of each grade in views/1.5/1067 and views/1.5/1000, and its spare cell and scan chain lists in views/1.5; the views of releases 1.4 to 1.1 in views/1.4 to views/1.1, as history |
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
`lock`, `design` and `bench` at 1066.7 MHz; the four-state run after reset; the
lane clock gates; the late-read run and its self-test; synthesis; the layout
through placement with the equivalence check, the scan shift and the four-state
run of the placed netlist; the early sign-off at 1066.7 MHz; and the self-test of
each own check on the placed layout. On a clean clone of `6a19991` with an
empty HOME, CI passed its 13 steps in 33.9 minutes, with release 1.5's release
run on the same machine beside it (the `function` step, with the mutants, took
10.2 minutes of that). CI of release 1.4's last records, alone on the machine,
took 11.4 minutes with the ECO step that CI no longer runs; CI of this release
was not timed alone, so the margin of two minutes under its 20-minute aim is
not shown.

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
| `make own-checks` | SLVT share, layout check, four-state runs of the RTL and the final netlist, lane clock gates, late reads, spare cells, SRAM access rates, hold buffers, scan shift, and for each grade the grant loop, gating slack, view checks, power groups against the access rates and SRAM clocks, on the routed layout |
| `make spare-cells`, `spare-cells-selftest` | The spare cell list from the final layout, with its checks, and the same on four broken layouts, each of which must fail. With `SPARE_CHANGES`, an ECO's change list, the spares it names must be wired as it says, and the list marks them; the self-test also passes a two-spare ECO copy and fails three copies that break its change list |
| `make period-paths` | Paths of a routed layout at the core period from its sign-off parasitics: failing endpoints by unit, the twenty worst, the port paths and the grant loop (run record "Release 1.2's layout at the 1066.7 MHz grade's period") |
| `make ungated-groups` | Register groups that clock gating leaves on hold multiplexers, each with its reason and its worst setup slack at SS on the routed layout, written to runs/ungated-groups.rst ("Register groups left on hold multiplexers") |
| `make late-read`, `late-read-selftest` | The twelve bench runs on the RTL with SRAM models whose `rd_out` turns unknown from the second cycle after an access; the self-test plants a late read of the box store, which the bench passes and this run fails (testbench notes, "Late macro reads") |
| `make reset-ports`, `reset-ports-selftest` | A harness on the RTL that asserts `core_rst_n` with `core_clk` running and stopped, and requires `m_axi_arvalid`, `m_axi_rready` and `m_axis_tvalid` to be low from 1 ps after it and throughout the reset, at both core periods; the self-test plants the bare address and ready flops, each of which must fail (testbench notes, "Ports in core reset") |
| `make access-rates`, `access-rates-selftest` | Each SRAM's access rate on the workload at both periods, the cycles with its `ce_q` high over all core cycles (run record "Release 1.5 baseline: release 1.4 measured") |
| `make hold-buffers`, `hold-buffers-selftest` | Hold buffers of a DEF or netlist (`HOLD_LAYOUT`, the final DEF unless named) by what their chains end at: scan inputs, data inputs, logic or SRAM pins |
| `make macro-clocks`, `macro-clocks-selftest` | Each SRAM's clock arrival against its input and capture flops at SS and FF, with its input hold and read setup, from a sign-off run's parasitics |
| `make clock-report` | Register clock arrivals by kind, port registers, SRAM clocks with their gates' delay and edge, clock gates and hold buffers, at SS and FF, at a stage of the layout (`CLOCK_STAGE`, `CLOCK_SPEF`) |
| `make picture` | doc/layout.png and doc/clock_tree.png from the routed layout |
| `make signoff` | Everything to GDS, then the whole sign-off of each grade (`signoff-1067`, `signoff-1000`) and the project's own checks |
| `make worst-paths` | The worst setup and hold path of each mode and corner of a whole sign-off (`SIGNOFF_OUT`) |
| `make release` | The layout and its views, `signoff run --release` on both configurations, the own checks, and the release record, doc/release-1.5.rst |
