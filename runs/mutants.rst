Mutants on the three-lane RTL
=============================

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic. The first run failed before any mutant was judged: with no
mutant applied, every bench run failed on the RTL as the mutation tool reads
it. Each lane wrote a bank's address byte through a data-dependent
part-select, which that copy read as zero, so every lane fetched bank word 0.
The lanes now select each bank's byte by comparing bank numbers, and the
baseline passes.

======================================== =========== ============ =================
Run                                      All (of 30) Control (20) Verdict
======================================== =========== ============ =================
RTL 2979c4a, bench of ten runs           22          16           fail (26 needed)
RTL 2979c4a, bench of eleven runs        23          16           fail (26 needed)
RTL 2979c4a, bench of twelve runs        23          16           fail (26 needed)
RTL 2979c4a, wide rebuilt, slow commits  26          17           pass
RTL 2979c4a, wide with entry 62 last     26          18           pass
RTL b3f9094, with case last_column       26          18           pass
======================================== =========== ============ =================

The second row is ``signoff run signoff/ulverston_crf.toml --only mutants`` on
commit b8f0e2d (786 s at four threads). The survivors of the main draw, from
its mutants.csv:

========== ============================================================ =====================================
Survivor   Mutant                                                       Why no bench run fails
========== ============================================================ =====================================
2          crf_cdc_request.sv:42, ~ack_sync stuck at 1 in the commit    Ends like the correct design in every
           request                                                      sequence the bench reaches
3          crf_seq.sv:1085, need_q bit stuck at 1 in the need order     Only slows the workload (0.535)
12         crf_clock_gate.sv:10, scan_en stuck at 1 at one lane's gate  Holds the gate open; no port changes
18         ulverston_crf.sv:332, busy slot mask bit 3 stuck at 0        No wrong write seen in any case
19         crf_lane.sv:452, tile wait state compare                     Only slows the workload (0.513)
25         crf_fill.sv, near_x_q bit 8 stuck at 1                       Needs tiles 256 columns apart
26         crf_fill.sv:163, tile_x_q bit 6 inverted in run gathering    Needs tiles 64 columns apart
========== ============================================================ =====================================

The case ``wide`` (64 boxes on an 8,192-pixel frame, tiles 64 and 256 columns
apart on one tile row) was added for survivors 25 and 26. The third row is the
CI run on commit 372c838, which includes it: 25 and 26 still survive, so the
queued runs it forms are not yet the ones these mutants change. The control
draw passed (97, 99, 103 and 112 survived).

Closing the gap
---------------

Mutants 25 and 26 change which queued tiles the fill gathers into one run of
adjacent tiles, and mutant 2 changes when the commit request may rise again.
Each needs a queue or handshake state that no run reached, so two runs were
changed and none was added, as the bench is at its limit of twelve runs.

* The case ``wide`` was rebuilt around two groups of boxes. Tile row 0 holds
  three boxes, which sort first and go to the three lanes together. The first
  keeps the fill busy, so the tiles of the other two wait in the fill queue at
  the same time: columns n and n + 1 from one box and n + 258 from the other.
  Mutant 25 sets bit 8 of the column that the gathering looks for two to the
  right of the run's first tile (n + 2), so the run takes the tile at n + 258
  and fills it with the pixels of column n + 2. On tile row 1 the last box, at
  column 200, reaches into tile row 2, and its tile (200, 2) is prefetched and
  still waits, held by no lane, when another lane asks for (137, 2), the first
  box of row 2. Mutant 26 inverts bit 6 of the oldest queued column in the
  compare with the column left of the run's first tile (136 differs from 200
  in that bit alone), so the run takes tile 200 and fills it with column 136.
  The other boxes moved to tile row 3, so that they sort after both groups.
  Entry 62 holds a box of the last origin tile, so the sort, which reads the
  entries in order, inserts it at place 62 of its list. Mutant 97 of the
  control draw drops that write of the entry number, and the frame then sends
  another box twice. ``make check-model`` passes with the new case.
* The ``registers`` run commits one descriptor to the last three entries with
  no idle cycle between the transfers while ``core_clk`` runs at ten times its
  period, then runs a frame from them. The acknowledge of a commit then falls
  some ``pclk`` cycles after the transfer ends. Mutant 2 raises the next
  request at once and takes that old acknowledge for its own, so the second
  commit ends before the core domain has seen it, and its entry keeps its old
  box.

Each change was first seen to fail with its mutant applied by hand to a copy
of the RTL outside the repository, and to pass without it. The stream check
stops at the first wrong beat: box 11 of ``wide`` with mutant 25, box 14 of
``wide`` with mutant 26, a second packet of box 0 of ``wide`` with mutant 97,
and entry 4 of the ``registers`` frame with mutant 2.

The last row is the mutants check of the third whole sign-off
(the record "Third whole sign-off: SIGNOFF PASS"), on the RTL with the fill's fix after freeze and the bench
of commit ef472d4: the same four mutants of the main draw survive, and 99 and
112 of the control draw. The fourth and fifth rows are ``signoff run signoff/ulverston_crf.toml -j 4
--only lock,design,bench,mutants`` on the working tree after commit af3e0ec,
before and after entry 62 was set. In both, lock, design and bench pass (bench
146 s and 144 s), and the mutants check takes 876 s and 782 s at four threads.
The mutants.csv of the fifth gives the runs that now fail:

======== ============================================================ ===================================
Mutant   Change                                                       Caught by
======== ============================================================ ===================================
2        crf_cdc_request.sv:42, ~ack_sync stuck at 1 in the commit    ``test=registers,case=small``
         request
25       crf_fill.sv, near_x_q bit 8 stuck at 1                       ``test=random,case=wide,seed=4``
26       crf_fill.sv:163, tile_x_q bit 6 inverted in run gathering    ``test=random,case=wide,seed=4``
97       crf_seq.sv:150, entry number of a sort insert at place 62    ``test=random,case=wide,seed=4``
         never written (control draw)
103      crf_cdc_request.sv:46, src_live & req_q inverted in the      ``test=registers,case=small``
         commit done (control draw)
======== ============================================================ ===================================

The mutants item of each run fails only on its pending row, under which
nothing fails now, so the row must be removed from signoff/pending. These
mutants survive:

========== ============================================================ =========================================
Survivor   Mutant                                                       Why no bench run fails
========== ============================================================ =========================================
3          crf_seq.sv:1085, need_q bit stuck at 1 in the need order     Only slows the workload (0.535)
12         crf_clock_gate.sv:10, scan_en stuck at 1 at one lane's gate  The idle lane's flops are clocked, but
                                                                        each keeps its value or feeds only logic
                                                                        whose valid bit is low, so only power
                                                                        changes
18         ulverston_crf.sv:332, busy slot mask bit 3 stuck at 0        A slot is refilled only after its lane
                                                                        released it, and the lane's queued
                                                                        fetches drain before the new tile's
                                                                        first beat comes
19         crf_lane.sv:452, tile wait state compare                     Only slows the workload (0.513)
========== ============================================================ =========================================

Survivors 3 and 19 keep the workload above the specification's 0.4 pixels per
lane per cycle, so no check taken from the specification can catch them.
Survivor 12 would need a look inside the lane, which the bench may not take.
For survivor 18, a probe in a copy of the RTL outside the repository saw no
fill row wait on the busy mask, for any slot, in the workload, random1,
random3 (with its backpressure), edges, scattered and wide cases, also with
the memory latency cut from 120 cycles to 30, 8 and 2. The control draw keeps
99 and 112.

Memory timing, APB clock and lane clock gates
---------------------------------------------

The bench now draws the memory latency of each burst (1 to 250 core cycles)
and leaves gaps in ``m_axi_rvalid`` in the ``random``, ``edges`` and
``backpressure`` runs, and draws the APB period (5 to 20 ns) and phase in the
``random`` and ``registers`` runs (the testbench notes, section "Drawn timing"). The
``workload`` run keeps its fixed timing and its figure of 0.5394. A lane clock
checker runs in an extra bench of the sign-off configuration. Each mutant below
was applied by hand to a copy of the RTL outside the repository, with a
plusarg to switch it on, and built with the bench of this commit::

    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module crf_tb \
        -Mdir COPY_tb tb/crf_tb_pkg.sv tb/crf_tb_apb_driver.sv tb/crf_tb_axi_memory.sv \
        tb/crf_tb_stream_sink.sv tb/crf_tb_passthrough.sv tb/crf_tb.sv COPY/*.sv \
        model/macros/*.sv model/cells/ICGx1_ASAP7_75t_R.sv tb/crf_tb_lane_clock.sv
    COPY_tb/Vcrf_tb +test=random +case=random1 +seed=1 +m12 +period_ns=1.0

========== ============================================================ ======================================
Mutant     Change                                                       Result with this bench
========== ============================================================ ======================================
3          crf_seq.sv:1085, need_q bit stuck at 1 in the need order     Not rerun, survives (below)
12         crf_clock_gate.sv:10, scan_en stuck at 1 at one lane's gate  Caught by the lane clock check
18         ulverston_crf.sv:332, busy slot mask bit 3 stuck at 0        Survives in every run and seed tried
19         crf_lane.sv:452, tile wait state compare                     Not rerun, survives (below)
========== ============================================================ ======================================

Mutant 18
~~~~~~~~~

With bit 3 of ``busy_slots`` held at 0, the twelve runs pass with the drawn
latency, with every latency set to 1 (``+latency_min=1 +latency_max=1
+gap_percent=0``, the first beat at the first edge after the address
handshake) and with latencies of 0 to 8. So do 56 runs of the cases random1,
random2, random3 (backpressure), wide, edges, scattered and workload under
seeds 1 to 8, both at the drawn latency and at latency 1. A probe in the fill
unit of the same copy counted the cycles in which a tile row waited on the
busy mask, for any slot, and found none in any of these runs. It also measured
the cycles from a slot's last cycle in any lane's ``queued_slots`` to the
arrival of the first tile row of its next tile. The shortest was 28 cycles at
latency 1, and 35 at the drawn latency.

The mask can only matter when a lane's queued fetches still name a slot that
has been given to a new tile, and that tile's first row has already come. The
new tile needs a victim allocation, the fill's run with its nine-cycle row
address, a burst and three beats before its first row exists. Queued fetches
wait only for the arbiter, because a lane takes its output entry before it
queues a fetch, so ``m_axis_tready`` does not hold them. Memory timing can only
lengthen the fill's side, and the port has one ID, so the memory may not
return a later burst first (interface specification, AXI4 read master). No
port-level stimulus the bench may apply shortens that path, and mutant 18 is
left as a survivor that the mask's margin hides.

Mutant 12
~~~~~~~~~

``tb/crf_tb_lane_clock.sv`` is bound into every lane by the sign-off's
``[[extra_bench]]`` entry. Its bound is the sentence added to the
specification's Scan and clock gating section. With ``scan_en`` held at 1 at
every lane's gate, both runs of the extra bench fail on the first idle cycle
after the core reset, at 24.0 ns (random1) and 15.0 ns (core_reset)::

    %Error: crf_tb_lane_clock.sv:40: ... crf_tb.dut.u_lane[2].u_lane_clock_check:
        lane clock ran a cycle after the lane went idle

All three lanes close their gate at those times in the runs without the
mutant, so a gate held open at any one lane fails there too. With every
mutant switched off, the checker passes in all twelve runs of design.json on
the copy, with 72 reports of gates closing, and it passes on the RTL itself in
both runs of the extra bench (below). Its first version also judged the cycle in which ``core_rst_n`` falls,
and failed in the ``commit_reset`` run, because the reset term is asserted
between edges. The checker no longer judges that cycle, and the specification
says so.

``signoff run signoff/ulverston_crf.toml --only lock,design,bench,coverage -j 4
--out build/signoff/bench`` accepted the extra bench. The coverage check built
it with the bound checker and ran both of its runs to ``BENCH PASS``. The
sign-off's mutants check was not run, so the catch of mutant 12 through the
extra bench is shown only by hand.

Sign-off on the bench
~~~~~~~~~~~~~~~~~~~~~

The same command, on the committed bench and extra bench, ends::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 175 s
    figures: bench_pixels_per_lane_cycle=0.5394 bench_cycles=30375
    SIGNOFF PARTIAL ulverston_crf (not signed off): 4 passed; not run: mutants, ...

The twelve runs take 2.84 s of simulation together (``rtl_simulation_s``), and
``pclk`` was applied at 5.0, 10.9, 11.28, 16.05 and 16.14 ns. Coverage is 100%
of lines (1,689) and 99.6% of branches (702 of 705), the same as by the bench
of design.json alone. The gate-level simulation and the mutants check were not
run on this bench.

Earlier catches and mutants 3 and 19
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs that catch mutants 2, 25, 26, 97 and 103 now have drawn timing, so
they were repeated by hand. Each still fails at the same place as before:
box 11 (25), box 14 (26) and a second packet of box 0 (97) of ``wide`` with
seed 4, and entry 4 of the ``registers`` frame with seed 5 (2 and 103). Mutant
2 also fails there with seeds 1, 2, 3, 4, 9 and 11 (APB periods 9.290 to
18.356 ns), because the slow-clock commits now run ``core_clk`` at twice the
APB period, the ratio of the earlier 10 ns against 5 ns.

Mutants 3 and 19 only slow the workload (0.535 and 0.513 against 0.5394). The
specification gives the workload goal of 0.4 pixels per lane per cycle and the
bank rate of 0.609 grants per lane per cycle with every tile resident, an
upper limit. Neither bounds the cycles of any case from below closely enough
to catch them, and a bound set from the RTL's own figures is not taken. Both
stay survivors.

Mutants check on the drawn bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ulverston_crf.toml -j 6 --only
lock,design,bench,coverage,mutants,faults --out build/signoff/function`` on
commit 45172ad ran the sign-off's draw with the drawn bench and the extra
bench::

    PASS  mutants      2 of 2 items passed, 587 s
        note: survivor 12 (all): rtl/crf_clock_gate.sv:10: u_lane[0].u_clock_gate.scan_en stuck
              at 1 at pin SE of u_lane[1].u_clock_gate.u_icg

The scores stay at 26 of 30 and 18 of 20, with the same survivors (3, 12, 18,
19; control 99 and 112). Mutant 12 survives although the lane clock check
catches it on the RTL. The mutants check simulates a netlist that Yosys wrote
flat (mutants/mutated.v holds the one module ``ulverston_crf``), so the
checker's ``bind crf_lane`` finds no lane and attaches nowhere. The log of
mutant 12's extra-bench run has none of the checker's reports, and the
simulator gave no warning. The lane's gated clock has no name in that netlist
either, so no checker bound to the top can reach it.

The lane clock check therefore runs on the RTL as an own check, ``make
lane-clock``, in the own checks and in CI. The fault ``lane_gate_open``
(tests/faults/lane_gate_open.patch, the test enable of every lane's gate held
at 1, as mutant 12 does at one lane) must make it fail with "lane clock ran a
cycle after the lane went idle", and the sign-off's faults check judges that.
In a copy of the project with the patch applied, ``make lane-clock`` failed at
25 ns of random1 in all three lanes. Mutant 12 stays listed as a survivor of
the sign-off's draw, for the reason above.

Release 1.3's control survivor 99
---------------------------------

Both release runs of release 1.3 drew the same mutants. The control draw
caught 19 of 20 at 937.5 ps and 18 of 20 at 1.0 GHz. Survivor 112 is common to
both, and mutant 99 survived at 1.0 GHz alone. The 1.0 GHz report names it::

    survivor 99 (control): rtl/crf_seq.sv:306: bit 0 of a constant inverted in
        'if (box_rd_valid && !read_for_hand_q) begin', in the logic of u_seq.prepare_state_q

and the 937.5 ps run caught it at the bench's watchdog::

    99,control,caught,"test=backpressure,case=random3,seed=3,case2=slow_row",...
    backpressure: watchdog after 80001 core cycles, last progress at cycle 80001

The constant is the code of ``PREPARE_WAIT`` in the compare that selects that
arm of the preparer's state register in the mutants check's netlist. Inverted,
the arm is taken in ``PREPARE_READ`` instead. The preparer then stays in
``PREPARE_READ`` when it reads a box, and moves to ``PREPARE_MULTIPLY`` when
any box store read returns while ``read_for_hand_q`` is 0. The capture of the
descriptor tests the state in a compare of its own, which the mutant leaves, so
it never loads. The box's origin, steps and sizes keep what they held since
power-up and the multiply's step count is never cleared, so every prepared box
gets the same tile range and the prefetch probes the wrong tiles. ``prepare_index_q`` is loaded
at the read and the hand-out reads the descriptor again, so each lane gets its
own box and every beat stays bit-exact. Only the cycles change.

The mutant was written by hand into a copy of the RTL outside the repository,
switched by a plusarg, and built with the bench of this commit as in the
sign-off (``--x-initial unique``, run with ``+verilator+rand+reset+1``). In the
backpressure run it gave the sign-off's figures exactly, 46,406 and 29,404
cycles at 1.0 ns and the watchdog at 80,001 core cycles at 0.9375 ns. All
twelve runs passed with it at 1.0 ns. Core cycles from START to the last beat:

=========================================== ================= =================
Run                                         Without mutant    With mutant 99
=========================================== ================= =================
``workload`` (pixels per lane per cycle)    30,375 (0.5394)   49,597 (0.3303)
``scattered``                               7,566             29,276
``backpressure``, random3 and slow_row      35,571 and 20,710 46,406 and 29,404
``random``, random1                         10,029            10,920
``random``, random2                         4,665             7,046
``random``, wide                            13,335            16,514
``edges``, edges and last_column            16,681 and 1,801  18,583 and 2,559
=========================================== ================= =================

The bench judges cycles only by its watchdog, at 80,000 core cycles for a run
(120,000 for the workload) or 20,000 without progress. The workload prints its
figure, and the mutants check judges a run by pass or fail alone, so 0.3303
passes there although the specification asks for 0.4. The backpressure run
ended at 78 us, under its limit at 1.0 ns. The same seed gives other counts at
937.5 ps (25,486 cycles for random3 without the mutant), and there random3
alone ran past the limit with 663 of 1,044 beats sent.

The mutant has a second effect, which changes the output. ``read_for_hand_q``
has no reset and keeps the kind of the last box store read. If it is 0 at
START, the mutated preparer takes each returning read of the sort as its own
and pushes the index that it last prepared as a prepared box, so a box is sent
twice. It is 0 at START only after a core reset that cut a frame between a
read of the preparer and the next read of the hand-out. A probe in the copy
found it at 1 at all 32 STARTs and all core resets of the twelve runs. The
first frame starts from power-up, every frame that ends has its last read from
the hand-out, and the ``core_reset`` run cuts its frames in mid-packet, when the
last read had also come from the hand-out.

A core reset 50 to 300 core cycles after START of case ``small``, before the
first beat, followed by the frame again from the kept box store, catches the
mutant. With that step added to a copy of the bench, the mutant failed the
restarted frame at every cut from 50 to 300 cycles in steps of 10, after three
pushes of box 3 during the sort::

    stream: box 3 sent row 0 where row 1 was due

Without the mutant the step passed at every cut from 0 to 300. A workload run
that failed below 0.4 pixels per lane per cycle would also catch it. Both are
changes to the locked testbench and are not made here, so mutant 99 stays a
survivor of the 1.0 GHz draw. The cut was tried at 1.0 ns on case ``small``
alone, and survivor 112 was not looked into.
