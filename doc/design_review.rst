Ulverston-CRF design review
===========================

The architecture was reviewed against the requirements before design work
began, in three passes that each saw only the requirements and the plan: one
for faults in ordinary operation, one at limits, errors and mode changes, and
one against the budgets. Each pass worked concrete cases through the plan.
Findings DR-1 to DR-10 were fixed in the plan before the RTL was written.
DR-11 to DR-15 were found later, by the protocol models and in simulation, and
were fixed in the RTL or in the interface specification. DR-16 to DR-24 were
found by a second review of the documents as they stood after those changes,
by a pass that saw only the requirements, the plan and these documents. DR-26
came from a later reading of the plan and the requirements, with nothing run,
and DR-27 from a bench probe of the fill's run gathering after freeze. CG-1 to
CG-5 came from a review of the release 1.1 plan (register clock gating) that ran
nothing, and R-6 from a rebuild of release 1.0. ECO-1 to ECO-4 came from a
review of the release 1.2 plan (unsigned output as a functional ECO) that ran
nothing, and R-7 and R-8 from a review of release 1.1. SG-1 to SG-6 came from
a review of the release 1.3 plan (a 1066.7 MHz speed grade on a new layout)
that ran nothing, and R-9 from a review of release 1.2. R-10 to R-12 came from
a review of release 1.3, and ME-1 and ME-2 from a review of the release 1.4
plan (zero-point padding as a metal-only ECO), each in a section of its own
below. The last column names
the test or run that covers each finding, and its state. A check marked shown
passed in the first bench run at three lanes or in the last run of
``make model``. A check marked open has not yet run, or does not yet exist.
A fault named there is planted by the sign-off's faults check, which restores
the finding in a copy of the RTL and passes only if the named bench run then
fails. Such a fault is marked shown where that run was seen to fail (run
record Planted faults for the review findings).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The plan's 0.57 to 0.62 grants per lane per cycle at four lanes was
       overstated. Exact enumeration over x[2:0] gives 0.515, and only 0.479
       when lanes are tested against requests.
     - high
     - Lanes are tested against the masks already granted. Figures corrected.
       Five lanes reopen the plan.
     - Bench run ``test=workload`` (FIGURE pixels_per_lane_cycle), shown.
       The grant loop slack report on the routed layout (+346.1 ps at SS,
       ``make grant-loop``), shown. With lanes tested against requests again
       (``request_conflict.patch``) the workload reads 0.5096, above the
       specification's 0.4, so no check catches that fault and none is planted.
   * - DR-2
     - Fill writes took all four banks of a row parity and stalled every lane,
       about 3,700 cycles of 30,720 in the workload.
     - high
     - Fill writes have the lowest priority, use banks no lane was granted,
       come from a row buffer with ``m_axi_rready`` backpressure, and rise in
       priority only when the buffer is nearly full and a lane waits.
     - Bench run ``test=workload``, bit-exact with all lanes busy, shown. A
       check that a fill completes while all lanes fetch is open, because the
       bench stays at the ports. With the fill's writes above the lanes again
       (``fill_first.patch``) the workload reads 0.4932 (33,223 cycles against
       30,375), above the specification's 0.4, so the goals check cannot catch
       it and no fault is planted.
   * - DR-3
     - Sixteen outstanding 3-beat bursts at 120 cycles of latency gave 0.39
       beat a cycle, and modelled runs reached 0.34 to 0.40 per lane.
     - high
     - One burst covers a source row of up to four adjacent tiles (up to 12
       beats), and each lane's next band is prefetched.
     - Bench run ``test=workload``, shown. With one tile a burst and no
       prefetch again (``one_tile_no_prefetch.patch``) the workload reads
       0.4282, above the specification's 0.4, so no fault is planted.
   * - DR-4
     - A requested tile that was resident was not pinned, so LRU or prefetch
       evicted it while its lane waited (0.031 pixels per lane per cycle).
     - high
     - A request reserves all its tiles at once. Reserved and filling tiles
       are never evicted. Prefetch takes only free or unreserved slots.
     - Murphi model (``make model``, progress and eviction properties) and
       bench run ``test=scattered``, shown. Fault ``unpinned`` fails
       ``test=scattered`` on a stream beat, shown.
   * - DR-5
     - A 48-byte tile row crosses a 4 KB boundary when its address mod 4096 is
       4064 or 4080 (tile column 85 at a 4 KB-aligned base).
     - high
     - Such a burst is split in two.
     - Assertion in the bench's memory on every burst, and the ``edges`` case
       at tile column 85, shown. Fault ``page_cross`` fails ``test=edges`` at
       the memory's 4 KB check, shown.
   * - DR-6
     - With the pass-through stages under the core reset, a reset of N cycles
       lost about N + 4 words.
     - high
     - The two stages have no reset.
     - The bench's every-cycle latency check through the ``test=core_reset``
       run, shown on the RTL. The same run on both netlists, in the sign-off's
       gate-level check (24 of 24 items), shown. Fault ``pt_reset`` fails
       ``test=core_reset`` at the latency check, shown, though in the reset at
       the start of the run and not in the one in mid-frame.
   * - DR-7
     - With 16 bursts outstanding, a 20-cycle core reset let old beats be
       written as new tiles, and a packet was cut without ``m_axis_tlast``.
     - high
     - ``core_rst_n`` resets the AXI read and stream ports at both ends. A beat
       with no burst outstanding is dropped and flagged.
     - Bench runs ``test=core_reset`` (access in the first cycle after) and
       ``test=axi_error`` (stray beat), shown. Fault ``stray_taken`` fails
       ``test=axi_error``, where STRAY_BEAT stays clear after a stray beat,
       shown.
   * - DR-8
     - Origin 1900.5, step 1.0, width 20 reached tile column 120, which does
       not exist. Origin 1900.0, step 100.0, width 128 wrapped to 8.0.
     - high
     - Coordinates saturate, and x, x + 1, y and y + 1 are clamped to the
       frame before the mask, tiles and addresses are derived. The model
       clamps the same way.
     - The ``edges`` case, bit-exact against the model, shown. Fault
       ``coordinate_wrap`` fails ``test=edges`` on a stream beat, shown.
   * - DR-9
     - 1080 = 67 x 16 + 8, so tile row 67 read rows 1080 to 1087.
     - medium
     - Rows at or below the frame height are not read.
     - The bench's memory flags any read outside the frame, and the ``edges``
       case has a box on the bottom tile row, shown. Fault ``frame_bottom``
       fails ``test=edges`` with a read outside the frame, shown.
   * - DR-10
     - The lane clock gates' enable was 0 or unknown during reset, so lane
       flops never saw the synchronous reset and ``m_axis_tvalid`` was X.
     - high
     - The enable includes the synchronized core reset.
     - The four-state simulation after reset, and gate-level simulation from
       random starts, shown (``make four-state``, sign-off gatesim).
   * - DR-11
     - In the pipeline model without forwarding, a prefetch of tile 0 picked
       the free slot 0 in cycle 1. A second prefetch of tile 0 read the tags
       in cycle 2, before the first write landed, and also picked slot 0. In
       cycle 3 its write evicted a filling tile. A lane allocation followed by
       a prefetch of the same slot evicts a reserved tile in the same way.
     - high
     - Every tag lookup sees the writes before it. The tags are written at
       the end of the lookup or allocation cycle, and the registered victim is
       not used in the cycle after a lookup or an allocation.
     - Murphi configurations ``pipeline`` (passes) and
       ``pipeline_unforwarded`` (must fail), and for the RTL's registered
       victim ``registered_victim`` and ``registered_victim_unstalled``
       (DR-23), shown. Bench runs on case
       ``small``, whose box 5 starts on box 0's origin, and the workload's
       clusters, bit-exact, shown. Fault ``victim_unstalled``, which uses the
       registered victim in the cycle after a lookup or an allocation, fails
       ``test=workload`` on a stream beat, shown.
   * - DR-12
     - With two slots and two tiles a lane, lane 0 held tile 0 and lane 1
       tile 1, and each requested tile 2 while keeping its own. Both slots
       were reserved, no victim existed, and both lanes waited for ever.
       Requests can deadlock whenever SLOTS <= LANES x (MAX_HELD - 1) and
       there are more tiles than slots.
     - medium
     - The specification states the rule SLOTS > LANES x (MAX_HELD - 1). DR-16
       showed it too weak for the RTL, which takes ``LANES`` = 3 alone.
     - Murphi configurations ``residency_oversized`` (must deadlock) and
       ``residency`` (passes), shown. An elaboration-time check in the RTL
       that refuses any ``LANES`` but 3, so 16 >= 4 x ``LANES`` holds (see
       DR-16), shown.
   * - DR-13
     - Case ``random3`` deadlocked when lanes took their output entries at
       the grant. Lanes whose queued fetches waited for output room waited for an
       output half that a lane waiting for a tile still held, and that tile's
       fill waited for a slot still named in the stalled lanes' queues.
     - high
     - A lane takes its pair-queue entry when it queues a fetch, so a queued
       fetch waits only for the arbiter and its slot leaves the queue in
       bounded time.
     - Bench run ``test=backpressure`` with its second frame of case
       ``slow_row``, in which two lanes wait for room with fetches queued while
       the third holds the first output half and waits for its tiles, shown.
       Fault ``late_entry`` fails that run at the watchdog, with no beat of
       the second frame streamed, shown. Case ``random3`` alone never reached
       the deadlock with the fault, on seeds 1 to 40.
   * - DR-14
     - With eight row table entries in each output half, case ``scattered``
       ran past the testbench's watchdog. A slow lane held its row in a
       closed half while every other lane waited for room.
     - high
     - Each half has 16 row table entries.
     - Bench run ``test=scattered``, shown. With eight entries again
       (``short_row_table.patch``) every run passes, ``scattered`` and the
       ``slow_row`` frame included, so the bench no longer shows this finding
       and it has no fault. With DR-13's fix the fetches of a lane waiting for
       room still leave, so a half held by a slow row only delays the other
       lanes (at most 45% more cycles over 120 random cases).
   * - DR-15
     - The interface promised no wait state on the first access after
       ``presetn`` rises, but the APB logic leaves reset two ``pclk`` edges
       after the release. A read of ID half a ``pclk`` cycle after
       ``presetn`` rose took one or two wait states, and every bench run
       failed at that access.
     - medium
     - A transfer that starts within two ``pclk`` cycles after ``presetn``
       rises may wait until the APB logic has left reset, and then ends
       normally. Later transfers have no extra wait state. The interface
       specification states this.
     - Every bench run (an ID read in the first ``pclk`` cycle after
       ``presetn``) and ``test=apb_reset`` (the first access after each APB
       reset), which accept those wait states and check the data, shown.
   * - DR-16
     - At five lanes, with 16 slots, one lane on box V reserved tile (12, 0)
       and four lanes on boxes with steps of 1/64 each held four tiles. All
       16 slots were reserved. V then needed tile (13, 0) and waited, while
       the other lanes stalled for output room behind V's open row. No lane
       could release a slot. The slot rule of DR-12 allowed this size.
     - medium
     - The RTL's rule is SLOTS >= LANES x MAX_HELD, which allows at most four
       lanes with 16 slots. Five lanes would need 20 slots and already reopen
       the plan for bank rate. The top takes three lanes alone, because four
       miss the throughput goal (specification, Sizing).
     - An elaboration-time check in the top that refuses any ``LANES`` but 3,
       shown (``make lane-count``: four and five lanes stop at elaboration).
   * - DR-17
     - ``core_rst_n`` rose just after a ``pclk`` edge. A stray beat came in the
       first core cycle after the release, and its request was high before
       the ``pclk`` side left reset. The ``pclk`` receiver takes a request only
       after it has seen the line low while live, so it never took this one,
       and STRAY_BEAT was never set until the next core reset.
     - medium
     - The receiving synchronizer and its seen-low flag of each event
       handshake are held cleared while the ``pclk`` side is not live.
     - A stray beat in the first cycle after the core reset at several
       ``pclk`` phases, in bench run ``test=core_reset``, passes. The bench
       could not make the old RTL fail from the ports, so that it catches the
       fault is not shown (a unit testbench of the crossing did, at 2 of 11
       release phases).
   * - DR-18
     - ``core_rst_n`` fell about 20 ps before a ``pclk`` edge while BUSY was
       set. The reset view reached the BUSY clear in time and missed the
       ABORTED set, so BUSY cleared, ABORTED stayed 0 and software waited for
       ever. An APB reset at a START fire could split the configuration load
       in the same way.
     - medium
     - Each reset view is registered once more in its receiving domain before
       it qualifies state that it does not reset. BUSY clear and ABORTED set
       come from that one flop, and every START-fire register from one
       registered fire signal.
     - Zero-delay simulation cannot show a setup-window split, so the fix is
       argued in the specification's crossing section. The crossings check
       of the sign-off on the final netlist, shown (structure only).
   * - DR-19
     - After an APB reset alone during a frame of 64 boxes of 128 x 128
       pixels, a BOX_COMMIT waited for the rest of the frame, about 0.69 ms,
       or for ever while the NPU held ``m_axis_tready`` low. No register
       showed why.
     - medium
     - STATUS.FRAME_RUNNING shows a frame in the core domain. START and
       BOX_COMMIT end with ``apb_pslverr`` while it is 1 and BUSY is 0, and
       the unowned frame's events are dropped.
     - Bench run ``test=apb_reset``, shown (it failed on the RTL before the
       fix).
   * - DR-20
     - Software committed one box and wrote START with FRAME_HEIGHT at its
       reset value 0. The clamp to H - 1 wrapped, the fill read no row, the
       slot never became resident and the lane waited for ever.
     - medium
     - START ends with ``apb_pslverr`` and has no effect while FRAME_WIDTH or
       FRAME_HEIGHT is 0.
     - Bench run ``test=registers``, shown (it failed on the RTL before the
       fix).
   * - DR-21
     - The interface's table of colliding requests left out the fill's urgent
       cycles, a BOX_COMMIT cut by a core reset, the events of a frame that
       outlived an APB reset, the read-back of BOX_COUNT above 64 and a CTRL
       write of 0, and named a range of offsets where only registers were
       meant.
     - low
     - Each case now has a row in the interface specification.
     - Bench run ``test=registers`` for the register cases, shown.
   * - DR-22
     - The interface gave ``LANES`` as 4 while the design is built with 3, so
       a testbench written from it expected the ID 0x43524604.
     - low
     - The interface gives 3, the only count that the top takes.
     - Every bench run reads ID and accepts the lanes it gives, shown.
   * - DR-23
     - DR-11 was marked as covered by a model with forwarding, but the RTL
       writes the tags at the end of the lookup cycle and stalls the
       registered victim for one cycle, which no model configuration has.
     - low
     - A model of the RTL's scheme (tags written at the end of the cycle,
       registered victim, one-cycle stall) joins the protocol checks.
     - Murphi configurations ``registered_victim`` (registered victim and
       stall, passes) and ``registered_victim_unstalled`` (must fail), shown.
   * - DR-24
     - Requirement 3 names the accumulator update, the mask of the new sum,
       the conflict test and the grant in one cycle. The plan keeps the
       accumulator three stages ahead of the loop, throttled by queue space,
       and the ``grant_loop`` group covers only the paths from ``loop_mask_q``.
     - low
     - The specification states the restructured loop and its reason (no
       lost cycle after a grant), and the slack of every path from
       ``loop_mask_q`` is reported beside the group's own figure.
     - The grant loop slack report on the routed layout (``make
       grant-loop``), +273.3 ps at SS on run 31, shown. Beside it the script
       times every path from ``loop_mask_q`` in any group, 173 endpoints with
       +150.7 ps worst, and fails if any is under the bar; its self-test, with
       a 100 ps bound from the mask registers to the fill, fails on those
       paths, shown.
   * - DR-25
     - The bench cut a waiting BOX_COMMIT with ``core_rst_n`` at 32 times,
       0.5 ns apart. When the reset fell 12.8 to 15.8 ns into the access
       phase, the commit ended normally 6.7 to 9.7 ns later. The core domain
       had already written the entry, and its acknowledge reached the APB
       side before the registered reset view did, while the interface asked
       for PSLVERR.
     - low
     - The interface now allows such a commit to end normally up to three
       ``pclk`` cycles after the reset fell, with its entry holding the new
       descriptor. The bench holds the design to that bound.
     - Bench run ``test=commit_reset``, shown. The bench stages the same
       descriptor again, so it does not tell a written entry from an
       unwritten one after a normal end.
   * - DR-26
     - A frame of about 30,000 cycles runs when ``presetn`` alone pulses low.
       STATUS reads idle, software stages new boxes and writes START within a
       few microseconds, and the old frame still owns the box store and the
       sequencer. The plan said neither whether the commits and the START are
       lost, held or refused, nor whose frame the old DONE belongs to.
     - medium
     - Already settled by DR-19: FRAME_RUNNING reads 1 with BUSY at 0 while the
       old frame runs, START and BOX_COMMIT end with ``apb_pslverr`` and have
       no effect, staged words are accepted, and the old frame's DONE,
       AXI_ERROR and STRAY_BEAT are dropped, so DONE belongs only to a START
       that the registers accepted.
     - Bench run ``test=apb_reset``, shown (0.3 s on the frozen RTL): the
       refused START and commits, the dropped DONE and errors, no memory read
       after the old frame ends, then a new frame from the kept box store.
   * - DR-27
     - On an 8192-pixel frame a run of the fill started at tile column 511
       while tiles 0 and 1 of the same tile row were queued. The 9-bit
       neighbour column wrapped, the run took them, and each source row was
       read past the row's end into the next row.
     - high
     - The fill bounds a run's right-hand neighbours at column 511, a change
       after RTL freeze (the specification's RTL freeze section).
     - Bench run ``test=edges`` with its second frame of case
       ``last_column``, shown (it failed on the frozen RTL with a read
       outside the frame). Fault ``fill_wrap`` fails that run with the same
       read, shown.
   * - R-1
     - A later change brings back the DR-13 deadlock, or another finding
       that was fixed in the RTL, and no run is known to catch it. The
       sign-off's faults check had nothing to judge, and the table marked
       DR-2 and DR-13 open.
     - medium
     - Each finding whose fix is a small RTL change and whose fault a run can
       show has a fault under tests/faults/, named in the sign-off
       configuration with the run that must fail. DR-2 has none, because its
       fault leaves the workload at 0.4932, above the goal of 0.4 (run record
       "Planted faults for the review findings", section "Findings without a
       fault").
     - The sign-off's faults check: faults ``fill_wrap``, ``frame_bottom``,
       ``page_cross``, ``coordinate_wrap``, ``unpinned``,
       ``victim_unstalled``, ``pt_reset``, ``stray_taken``, ``late_entry``
       (DR-13) and ``lane_gate_open`` (R-2), 10 of 10 caught in the release
       run, shown (run records "Planted faults for the review findings" and
       "Sixth whole sign-off: release 1.0").
   * - R-2
     - Mutants 12 and 18 survived as test holes. Nothing checked that an
       idle lane's clock stops, and the bench memory answered every burst
       after exactly 120 cycles.
     - low
     - A checker bound into each lane requires the gated clock to stop from
       the first rising edge after the lane goes idle and to run while it
       works (the bound is stated in the specification's Scan and clock
       gating section). The memory draws each burst's latency from 1 to 250
       cycles and leaves gaps in ``m_axi_rvalid`` in the ``random``,
       ``edges`` and ``backpressure`` runs. The workload keeps its fixed 120
       cycles.
     - ``make lane-clock`` with fault ``lane_gate_open``, shown. Mutant 12
       still survives the sign-off's draw, whose flat netlist has no lane
       for the checker to bind to. Mutant 18 survives every latency and seed
       tried, and the run record "Mutants on the three-lane RTL", section
       "Mutant 18", gives the reason. Mutants 3 and 19 only
       slow the workload and stay listed.
   * - R-3
     - Every run but the slow-clock commits had ``core_clk`` at 1 ns and
       ``pclk`` at 5 ns, so one clock ratio was tested, while the
       specification lets ``pclk`` run at any phase.
     - low
     - The interface specification states the allowed range (any period of
       5 ns or more, any phase). The ``random`` and ``registers`` runs draw
       the ``pclk`` period (5 to 20 ns) and its phase from the seed.
     - Bench runs ``random`` (three cases) and ``registers``, which applied
       ``pclk`` at 5.0, 10.9, 11.28, 16.05 and 16.14 ns, shown.
   * - R-4
     - The hand-off SDC was a copy of the working constraints. It sourced the
       sign-off's helper from a path on this machine and branched on a flow
       variable, so an integrator's timer could not read it, and its port
       delays depended on the session that read it.
     - medium
     - Hand-off SDCs for each mode and corner stand alone, with the port
       delays resolved to numbers against the built tree at that corner.
     - ``make handoff-sdc-check``: a plain OpenSTA session reads each with no
       warning, and its worst setup and hold agree with the sign-off's at SS
       and FF within 1 ps, shown (run record "Hand-off views of run 31",
       section "Hand-off SDC check"). The committed files are
       judged by the sign-off's rebuilt check.
   * - R-5
     - The Liberty models were checked against nothing but a rebuild.
     - medium
     - A script times the ports of each interface through the model and
       through the flat netlist with its parasitics, at SS and at FF, and
       fails past 2 ps on the optimistic side or 2% of the period on the
       pessimistic side.
     - ``make liberty-check``, shown, with its self-test on a model of the
       wrong corner (run record "Hand-off views of run 31", section "Liberty
       check").
   * - CG-1
     - Gated registers are clocked one gate delay late. With about 86% of
       the flops behind gates and the pass-through port registers free, an
       unbalanced tree moves the mean arrival that the port budgets count
       from, and the SRAM pin flops lose their matched clock. The layout's
       list of unused cells also held every clock gate, so nothing could size
       one.
     - high
     - The layout may use the RVT gates without DC. The tree stage sizes each
       inserted gate by its flops and holds it there against repair, the tree
       builder may not shrink a gate below x3, and the tree balances through
       the gates. Synthesis puts at most eight flops behind a gate, so that
       each gate drives its flops directly.
     - ``make clock-report`` at SS and FF after the tree stage, before
       routing, and the sign-off's port skew (13.9 ps at SS against a window
       of 50 ps) and hold checks, shown (run record "Register clock gating:
       synthesis, tree stage and layout", sections "Tree stage" and "Sign-off
       of run 38"). The clock skew at SS, 35.8 ps, stays above the 30 ps aim.
   * - CG-2
     - Nothing connected the test enable of the gates that synthesis
       inserts, so in ``shift`` a closed gate would stop its flops and the
       chain would lose data.
     - high
     - The scan stage puts every gate's test enable on ``scan_en``.
     - The layout check fails on a gate whose test enable does not trace
       back to ``scan_en`` (bad input ``gate_se_mode.def``, shown), and
       ``make scan-shift`` shifts every chain of the routed netlist, shown.
   * - CG-3
     - The layout check held starting utilization to 53.5% to 54.5%, which
       the smaller netlist misses.
     - high
     - The check holds the frozen die and core, at the floorplan's origin and
       site grid, and prints the utilization without a window. The pins are
       also held at release 1.0's shapes, so the LEF does not change.
     - The layout check in CI, with bad input ``outline_moved.def`` (die moved
       0.54 um), shown. The rebuilt LEF equals release 1.0's.
   * - CG-4
     - A late enable had no remedy but an RTL change, and the RTL is frozen.
     - medium
     - A group whose enable synthesis finds late or untimed keeps its
       multiplexer. No gate may take its enable from the grant loop.
     - The sign-off's setup and hold checks in both modes at SS, TT and FF,
       which include the gates, and ``make gating-slack`` at SS and FF in
       both modes (worst +87.6 ps setup and +44.8 ps hold), shown
       (run record "Register clock gating: synthesis, tree stage and layout",
       section "Sign-off of run 38"); ``make ungated-groups`` lists the groups
       left on multiplexers with their slack (run record "Register groups left
       on hold multiplexers"), though its split between small groups and late
       enables does not reproduce synthesis's counts; the grant loop check fails on a gate enable that
       the grant loop reaches (bad input ``gate_ena_grant.def``), shown.
   * - CG-5
     - The hand-off views and the integration figures kept release 1.0's
       clock.
     - medium
     - The views, the integration notes' clock table and power, and the
       release record are made anew, and the change of insertion delay is
       stated.
     - The sign-off's ``rebuilt`` check, ``make handoff-sdc-check`` and
       ``make liberty-check``, shown. The hand-off check found that the shift
       constraints left OpenSTA timing no gated register, and the hand-off
       SDCs now hold ``scan_en`` at the scan flops (run record "Register clock
       gating: synthesis, tree stage and layout", section "Sign-off of run
       38").
   * - R-6
     - The release record gave a GDS checksum that no rebuild could repeat,
       because the GDS header carries the time of the build.
     - low
     - The flow writes the GDS with a fixed date (flow/gds_date.py), and the
       release record checks it.
     - Two rebuilds of release 1.0's layout gave the same SHA-256
       (run record "GDS with a fixed date", section "Result"), shown.
   * - ECO-1
     - FORMAT at 0x050 broke the locked register test, which writes 0x050 while
       BUSY as an unmapped offset and expects no error.
     - high
     - FORMAT is at 0x054, which no release 1.1 test uses.
     - Every release 1.1 run of the bench passes unchanged on the patched copy,
       and the ``registers`` run writes FORMAT while BUSY and expects
       ``apb_pslverr`` and no effect (fault ``format_busy``), shown.
   * - ECO-2
     - The nearest clock leaf of a new flop can be behind a register clock
       gate, which clocks it only when another group loads, so a frame with
       OUT_UNSIGNED at 1 would come out signed.
     - medium
     - Each new flop is clocked from the nearest ungated leaf of its clock,
       with a hold multiplexer for its load condition.
     - The sign-off's equivalence of the ECO's netlist with the reference
       netlist, the layout check's trace of each new flop's clock to its port
       without a gate (fails on ``eco_register_gated.def``), and the unsigned
       frames of the bench in the sign-off's gate-level runs, shown.
   * - ECO-3
     - The post-route timing stage locked only unchanged cells, and a hold
       repair moved base cells by a site.
     - medium
     - The ECO stage locks every base cell against the placer, holds it and
       every unchanged net against repair, and stops on a moved, resized or
       removed base cell.
     - The sign-off's frozen check (placement), and the stage's stop on a
       planted move (``make eco-stage-selftest``), shown.
   * - ECO-4
     - The timing stage repaired to 0 ps, so a new path with +0.5 ps of hold
       passed although it missed the aim of 5 ps from release 1.1.
     - medium
     - The stage takes each mode and corner's aim from the base's own worst
       slack less 5 ps, and repairs the new nets to it.
     - The ECO configuration's goals on setup and hold at every mode and
       corner, shown.
   * - R-7
     - The layout has no spare cells, so a fix after tape-out needs new base
       layers.
     - low
     - None in release 1.2. The integration notes and the README state it.
     - The integration notes, Known limits, shown.
   * - R-8
     - The record of the seventh whole sign-off named no worst setup path.
     - low
     - Each sign-off record names the worst setup and hold paths by mode and
       corner, from the run's report (``make worst-paths``).
     - The run records "Seventh whole sign-off: release 1.1" and "Release 1.2:
       the unsigned output as a functional ECO (run 40)", shown.
   * - SG-1
     - A spare flop with its clock tied off is an unclocked register whose
       data pin is an unconstrained endpoint, and out of the chains it breaks
       the rule that every scan flop is in one chain with ``scan_en`` on its
       scan enable.
     - high
     - Each spare flop is clocked from the nearest ungated ``core_clk`` leaf,
       has its scan enable on ``scan_en`` and its data input tied, and is
       stitched into a ``core_clk`` chain.
     - The flow's placed-design check, the sign-off's ``constrained`` item in
       both configurations, the layout check's chain rules, the scan shift of
       the final netlist with 2,611 flops in each ``core_clk`` chain, and
       ``make spare-cells``, which fails on a spare flop behind a clock gate
       (``make spare-cells-selftest``), shown.
   * - SG-2
     - ``m_axis_tready`` reaches the stream's credit and output registers with
       a 470 ps input delay that does not scale, so release 1.2's path missed
       by about 8 ps at 937.5 ps, and an early leaf for the output register
       would take time from it.
     - medium
     - The ready cone is read in both directions in the port-register report
       before any flop gets a short leaf. The new layout closes the path
       without an RTL change, so the stream is unchanged.
     - The 937.5 ps configuration's setup check at SS, whose worst path is
       the ready path (run record "Release 1.3: the 1066.7 MHz speed grade on
       a new layout", section "Sign-off of run 44"), shown. The stream is unchanged,
       so the backpressure run is release 1.2's.
   * - SG-3
     - The speed grade's power check would run the workload at 1.0 GHz against
       constraints at 937.5 ps, because the bench takes its clock from the
       design description.
     - medium
     - The 937.5 ps configuration has its own design description,
       ``design_1067.json``, with ``core_clk`` at 0.9375 ns.
     - The power and IR checks of the 937.5 ps configuration's whole run,
       whose workload ran ``core_clk`` at 0.938 ns against the mode's
       0.9375 ns, shown.
   * - SG-4
     - The new lock breaks the sign-off of earlier releases at their commits,
       which hold release 1.1's testbench and no copy of the new limits.
     - medium
     - None within the project. The releases table says that an earlier
       release rebuilt at its own commit fails ``lock`` alone.
     - The README's releases table, shown.
   * - SG-5
     - Spare groups on a 25 um grid do not reach the SRAM pin channels, where
       the worst hold path and the hold buffers sit.
     - medium
     - Two groups of buffers, inverters and NAND2 in each channel, at a third
       and two thirds of its height.
     - The spare cell list (``views/1.3/ulverston_crf_spare_cells.tsv``) with
       the farthest flop from any group, over the block and in each channel,
       shown.
   * - SG-6
     - Comparing the two grades' slack proves nothing where the bounds stated
       as one core period stay at 1,000 ps in an SDC that changes only the
       period.
     - medium
     - One func SDC takes the period from each configuration's mode
       (``CORE_PERIOD_PS``) and derives the scan input, reset and crossing
       bounds from it.
     - Both configurations read the same SDC files, and the sign-off's
       ``sdc``, ``constrained`` and ``exceptions`` checks pass in each, shown.
   * - R-9
     - Release 1.2's record was written by its step alone at a later commit,
       and no full ``make release`` ran on that commit.
     - low
     - Release 1.3's record is written by the last step of the fresh-clone
       ``make release`` that signs it off, on the release commit.
     - The release record "Ulverston-CRF release 1.3 files"
       (doc/release-1.3.rst), written by the last step of ``make release``
       from a fresh clone of ``d0b36e1``, shown.

Release 1.3 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-10
     - The README and the documents cited run records and other documents by
       file path. A path does not tell the reader what the record holds or
       which part of it applies, and it breaks when a file moves, as R-12
       moved files.
     - low
     - The README and every document cite records and documents by title and
       section. A path stays only where the file itself is the subject: a file
       to take, the output of a make target, or the folders of the views.
     - A search of the README and doc/ for the folders of records and
       documents (``git grep``), which finds only the picture, the sign-off
       figures, the release record that ``make release`` writes and the
       table written by ``make ungated-groups``, shown.
   * - R-11
     - The control draw of release 1.3 left one survivor at 937.5 ps and two
       at 1.0 GHz on the same RTL, and mutant 99, the one that survived at
       1.0 GHz alone, was not looked into.
     - low
     - The run record "Mutants on the three-lane RTL", section "Release 1.3's
       control survivor 99", names the mutant and what it changes. The
       preparer skips its wait state and never captures the descriptor, so
       the prefetch probes the wrong tiles and every frame stays bit-exact but
       slower. After a core reset between a read of the preparer and the next
       read of the hand-out, it sends a box twice. The RTL and the bench are
       unchanged.
     - In a copy of the RTL and bench, the mutant gave the sign-off's figures
       of the backpressure run at both periods, and a core reset 50 to 300
       core cycles after START of case ``small``, followed by the frame again,
       failed with it and passed without it, shown by hand. That step is not
       in the locked testbench, so mutant 99 stays a survivor of release
       1.3's configuration at 1.0 GHz. The patched bench of release 1.4,
       catches it in both ECO sign-offs of run 47; which of its runs fails
       on it was not read.
   * - R-12
     - Release 1.1's Liberty models and SDCs lay at the top of views/, beside
       the LEF that releases 1.1 to 1.3 share, so that a reader who took the
       files at the top of views/ took release 1.1's timing views with the
       current LEF.
     - low
     - Release 1.1's Liberty models and SDCs moved to views/1.1 unchanged.
       views/ holds the LEF and one folder for each release, and the README,
       the integration notes and the record of the views follow the move.
     - A search of the repository for the old places (``git grep``), which
       finds them only in the run record "Hand-off views of run 31", in a
       quoted report and in the note of the move below it, shown. The
       sign-off's ``rebuilt`` check still reads the LEF at
       views/ulverston_crf.lef.

Release 1.4 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ME-1
     - The spares near the stream's output register cannot build every
       select. The change needs 15 selects, one for each of bytes 1 to 15.
       Groups 8, 17 and 27, within 20 um, give about 9 to 12, and the rest
       must come from groups 7, 16 and 26 across the output buffer, about
       50 um away.
     - high
     - The change list is written from a reading of release 1.3's layout and
       maps each select onto the spare masters, placing each by the base's
       slack into its D pin. With the routes on M2 to M5, which keep six
       masks unchanged, no select crosses the output buffer: groups 8, 17
       and 27 take 11 selects, groups 37 and 48 the other four, 50.2 to
       85.2 um away, and the farthest reads its base nets through two spare
       buffers. Each select's group and reach are in the committed change
       list.
     - The run record "Release 1.4 base reading"; the change list; setup at
       SS into the 15 D pins from the sign-off parasitics of run 47, +53.4 ps
       at 937.5 ps and +115.9 ps at 1.0 GHz (run record "Release 1.4:
       zero-point padding as a metal-only ECO (runs 46 to 48)"), and the
       ``goals`` check of both ECO sign-offs.
   * - ME-2
     - A ``~keep & format`` term shared by two bytes gives wrong pad bytes.
       With OUT_WIDTH 24 the last beat of each plane keeps bytes 0 to 7, so a
       term shared by bytes 7 and 8 either sets bit 7 of the sample in byte 7
       or leaves pad byte 8 at 0x00.
     - medium
     - Each pad byte takes its term from its own keep bit, as the patch
       writes it, and each select in the change list reads its own byte's
       pad or keep net.
     - The ``equiv`` check of both ECO sign-offs, which proves the ECO's
       netlist equal to the reference netlist of the patched RTL; the bench
       case ``pad_widths`` with OUT_UNSIGNED at 1, every last-beat width from
       1 to 16 and OUT_WIDTH 24; and the planted fault ``zero_point_shared``
       (byte 8's select on byte 7's keep bit), which the ``registers`` run
       catches in the ``faults`` check.

Release 1.4 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-13
     - After the sign-off settings were split into common, base and ECO
       parts, release 1.3's 1.0 GHz configuration was only validated, not
       run, so a fault in the split parts could have reached a release.
     - medium
     - Every configuration that a change to the sign-off files touches is
       run whole before the release run, and the run table says so.
       Release 1.5 drops the ECO parts and changes ``base.toml`` (the views
       of release 1.5, the scan chain list and the zero-point faults), so
       both configurations were run whole.
     - The whole sign-offs of both configurations on run 51 in the run
       record "Release 1.5: SRAM clock gates and a clock-aware scan order
       (runs 49 to 52)", each SIGNOFF PASS, before the release run.
   * - R-14
     - Release 1.4's ECO configurations froze only M8, M9, V7 and V8,
       though the ECO left M6, M7, V5 and V6 unchanged too, so the sign-off
       did not hold the nine-mask claim; only the own mask list did.
     - low
     - The rule for the next metal-only ECO: ``layers`` under ``[frozen]``
       names every layer that the ECO leaves unchanged, and the mask claim
       is taken from the sign-off's ``frozen`` check.
     - Not applicable to release 1.5, which is a new layout. The rule is
       kept here for the next metal-only ECO.
   * - R-15
     - The README's picture was release 1.3's layout, and its caption named
       no release.
     - low
     - The picture is drawn from release 1.5's routed layout, with a
       caption that names the release and the run, and a second picture
       shows the clock tree with the ten SRAM gates and their feeds marked
       (``make picture``).
     - doc/layout.png and doc/clock_tree.png, both from run 51's final DEF
       (``make picture``), shown in the README with captions that name the
       release and the run.
   * - R-16
     - CI took 19.6 minutes against its 20-minute aim.
     - low
     - With the ECO step gone, the README says what CI runs and for how
       long, with a margin of at least two minutes.
     - The README's list of CI's steps. CI on a clean clone of ``629b008``,
       alone on the machine, passed its 16 steps in 14.8 minutes, more than
       two minutes within the aim. An earlier run, on a clean clone of
       ``9f22b9d``, took 27.9 minutes.

Release 1.5 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The tree stage took each macro's clock pin off its net and hung it
       afterwards on a buffer fed from the nearest leaf with the same root.
       With a gate in the wrapper, no leaf has the gate's output as its
       root, and mending only the name match would hang the macro past its
       gate, clocked every cycle, while every bench still passes.
     - high
     - The stage holds back each gate's clock input, leaves the macro on
       the gate's output and feeds the gate from the tree net that clocks
       the macro no later than its input flops. It stops on a macro whose
       clock pin is not alone on a gate of its own.
     - The layout check ("SRAM clock gates"), which fails a macro clock pin
       not driven by its own x5 gate enabled by its ``ce_in``, seen to fail
       in ``make check-selftest`` on a layout with one bank hung past its
       gate; and ``make power-groups`` with the measured access rates,
       which fails a macro clocked more often than it is accessed.
   * - PR-2
     - The lane gates' ICGx1 takes about 180 ps into the macro's 25 fF
       clock pin at SS with a 357 ps edge, over the macro's limit, and the
       tree stage resized gates by their register count.
     - high
     - The SRAM gate has a wrapper of its own, ``crf_sram_clock_gate``,
       with ICGx5, and the tree stage leaves it at that size.
     - The sign-off's ``electrical`` and ``clocks`` checks (clock-pin slew)
       in both grades, and the gate delays in the run record.
   * - PR-3
     - The hold-buffer aim assumed that nearly every buffer sits on a scan
       input; about a third sat on the SRAM input pins, which need about
       50 ps of hold against about 36 ps of clock-to-output at FF.
     - medium
     - Release 1.4's buffers were counted by endpoint class first, the aim
       is at most 3,000 in all, and each macro is clocked up to 30 ps ahead
       of its input flops at SS, its offset reported apart from the skew.
     - ``make hold-buffers`` at every run (run record "Release 1.5
       baseline: release 1.4 measured", and the release 1.5 record), and
       hold at FF in both grades' sign-off.
   * - PR-4
     - A global reorder loads functional nets and crosses the crossbar.
       Judged by shift timing at 10 ns, it reads the wrong mode.
     - medium
     - Flops move only within 10 um of their place in the placed order, and
       the reorder is judged by functional setup at SS and global-route
       overflow.
     - The tree-stage and global-route runs with and without the reorder in
       the release 1.5 record, with the added scan wire, and both grades'
       sign-off setup at SS.
   * - PR-5
     - Chain 7 cannot be within 2% of an equal length without mixing
       clocks.
     - low
     - Chains 0 to 6 stay within 2% of each other, and chain 7 holds the
       ``pclk`` flops.
     - The layout check's chain rule, seen to fail in ``make
       check-selftest`` on a chain list with 60 flops moved from chain 0 to
       chain 1.
   * - Also found
     - The four-state runs bind the project's macro models, which hold
       ``rd_out`` while ``ce_in`` is low, so they cannot show that no unit
       reads a macro's output later than the cycle after its access.
     - medium
     - A bench run with macro models whose ``rd_out`` turns unknown from
       the second cycle after an access (``make late-read``, the twelve
       bench runs).
     - ``make late-read-selftest``, in which the planted late read of the
       box store (tests/faults/late_read.patch) passes the bench with the
       project's models and fails ``late-read``.
