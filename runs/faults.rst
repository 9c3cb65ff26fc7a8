Planted faults for the review findings
======================================

The sign-off's faults check plants each ``[[fault]]`` of
signoff/ulverston_crf.toml in a copy of the project and passes only if the
bench run that the fault names then fails. Each patch under tests/faults/
undoes the fix of one finding of the design review, so a later change that
brings a finding back fails a known run. Before commit 1229034 no fault was
listed, and the whole sign-offs reported the check as not applicable.

A finding has a fault when its fix is a small change to the RTL and some bench
run fails without it. Each patch begins with the words "deliberate test bug"
and names the finding it restores.

Faults listed
-------------

==================== ======= ================================================ ================ ===========================
Fault                Finding Change to the RTL                                Named run        Other runs that fail
==================== ======= ================================================ ================ ===========================
``fill_wrap``        DR-27   Right-hand run neighbours not bounded at tile    ``edges``        none
                             column 511 (crf_fill.sv)
``frame_bottom``     DR-9    Every run reads 16 rows, also on the bottom      ``edges``        ``random`` (random1,
                             tile row (crf_fill.sv)                                            random2), ``backpressure``
``page_cross``       DR-5    Tile row bursts not split at 4 KB (crf_fill.sv)  ``edges``        all other eleven
``coordinate_wrap``  DR-8    Source x and y wrap instead of saturating        ``edges``        ``random`` (wide)
                             (crf_lane.sv)
``unpinned``         DR-4    Reserved resident slots can be evicted           ``scattered``    ``random`` (random2),
                             (crf_seq.sv)                                                      ``backpressure``
``victim_unstalled`` DR-11   Registered victim used in the cycle after a      ``workload``     ``backpressure``
                             lookup or an allocation (crf_seq.sv)
``pt_reset``         DR-6    Pass-through valid bits under the core reset     ``core_reset``   all other eleven
                             (crf_pt.sv, ulverston_crf.sv)
``stray_taken``      DR-7    A beat with no burst outstanding is taken as     ``axi_error``    ``core_reset``,
                             data (crf_fill.sv)                                                ``apb_reset``
``late_entry``       DR-13   Pair queue entry taken at the grant, not when    ``backpressure`` none
                             the fetch is queued (crf_lane.sv)
``lane_gate_open``   R-2     Test enable of every lane's clock gate held at   ``make           (own check, not a bench
                             1, as mutant 12 (crf_clock_gate.sv)              lane-clock``     run)
==================== ======= ================================================ ================ ===========================

The faults check was run on the files of commit 1229034 as ``signoff run
signoff/ulverston_crf.toml --only lock,design,bench,faults -j 4 --out
build/signoff/faults``. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  faults       8 of 8 items passed, 206 s

The message of each named run, from its report.json:

======================= ==========================================================================================
Fault                   Message of the named run
======================= ==========================================================================================
``fill_wrap``           13862.500 ns axi memory: burst at 005a0663d0 reads 005a066400 outside the frame
``frame_bottom``        3895.500 ns axi memory: burst at 00205ef410 reads 00205ef410 outside the frame
``page_cross``          2326.500 ns axi memory: burst of 6 beats at 0020000ff0 crosses a 4 KB boundary
``coordinate_wrap``     8874.500 ns stream: box 1 row 0 beat 3: got ffff f0141414..., expected ffff 14141414...
``unpinned``            9902.500 ns stream: box 6 row 15 beat 0: got ffff 26ce0320..., expected ffff 26cef720...
``victim_unstalled``    15059.500 ns stream: box 19 row 0 beat 0: got ffff 0b1b17ee..., expected ffff 0b1b17ee...
``pt_reset``            2.500 ns pass-through: edge 3: out valid 0 ..., in two cycles earlier valid 1
``stray_taken``         4783.800 ns axi_error: STRAY_BEAT after a stray beat: STATUS reads 00000004 after 10 reads
``late_entry``          80000.500 ns backpressure: watchdog after 80001 core cycles, last progress at cycle 79722
======================= ==========================================================================================

The whole command took 4 min 33 s of wall time, and the faults check alone
206 s at four threads. The same command on commit bfa1f18 passed again, with
226 s for the faults check in 4 min 46 s, so the check adds about four minutes
to every whole sign-off. Each fault rebuilds the bench and runs all twelve
runs.

Fault ``late_entry`` was added in commit 133dbf7, and the same command on the
files of that commit ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  faults       9 of 9 items passed, 281 s

in 5 min 39 s of wall time. The message of ``late_entry`` in the second table
is from this run, and with that fault the other eleven runs passed.

Fault ``lane_gate_open`` is judged by an own check instead of a bench run,
because the lane clock checker binds into the lanes and the bench of
design.json may not reach inside the design. The sign-off runs ``make
lane-clock`` in the planted copy and requires it to fail and print "lane clock
ran a cycle after the lane went idle". In a copy with the patch applied by
hand, the check failed at 25 ns of random1 in all three lanes. The sign-off's
faults check first judged it on commit e607e0d, and caught it in the sixth whole
sign-off and in the release run (signoff-sixth.rst)::

    faults lane_gate_open pass the command exited with 2 and printed 'lane clock ran a cycle
        after the lane went idle'
    PASS  faults       10 of 10 items passed, 222 s

Note that ``pt_reset`` fails at the third core edge of every run, while
``core_rst_n`` is still low from the start. It therefore does not show that
the ``core_reset`` run's own reset in mid-frame would catch it. The other runs
in the last column of the first table were seen to fail when each patch was
applied alone, as described under Repeating a measurement below.

A case for DR-13
----------------

DR-13 is restored by late_entry.patch. The lane then takes its pair queue
entry at the grant, and holds its request while the head of its queue is the
first pixel of a pair and no entry is free. Until commit 7e6dae6 the
``backpressure`` run played case ``random3`` alone. It passed with the patch,
also with ``+seed=1`` to ``+seed=40``, and so did the other eleven runs. A
probe of the output halves in a scratch copy of the bench showed why: with
seed 3 both halves of ``random3`` were never closed together for more than four
cycles, so no lane waited long for room.

The deadlock needs three things at once. Both output halves are closed, and
the older one waits for a row of a lane that waits for a tile. The other lanes
wait for room with all eight pair queue entries in use, so the first pixel at
the head of each fetch queue cannot be granted. One of the fetches still queued
names a slot that its lane has already released and that a new tile has taken.
The fill then cannot write that slot, ``m_axi_rready`` falls once the row
queue of that parity is full, and no later tile arrives, the waiting lane's
included.

Case ``slow_row`` (656 x 712, three boxes) sets this up at the start of the
frame. The boxes of origin tiles (25, 2) and (1, 3) sort first and go to lanes
0 and 1. They are 2 x 64 and 1 x 64 pixels with vertical steps of 5.75 and
2.0, so their rows take the 16 row entries of a half quickly and they reach a
new tile row every few rows. Lane 2 takes the 15 x 4 box with a horizontal
step of 15.375, whose first row needs a new tile column at almost every pixel
and holds the first half. The case was written by hand after a search of
random cases of this kind against the patched bench, in which 13 of 60 hung
and none failed on the frozen RTL.

With the patch the run stops at the watchdog, and no beat of the second frame
is streamed. A scratch copy of the bench that prints the design's state at
cycle 60,000 showed both halves closed with 16 rows each and the first still
waiting for lane 2's row 0. Lanes 0 and 1 had no free entry and four fetches
queued. Lane 0 still named slot 6, which it had released on reaching tile
(25, 10), and the prefetch had given slot 6 to tile (25, 11). The heads of
both row queues of the fill were rows of slot 6, and lane 2 waited for tile
(18, 40) in slot 15.

================================ ============================ ================================
RTL                              Run with seed 3              Frame of ``slow_row``
================================ ============================ ================================
RTL of commit 133dbf7            BENCH PASS, 0.33 s           13,527 cycles, 396 beats
with late_entry.patch            watchdog at 80,001 cycles    no beat streamed
================================ ============================ ================================

The scratch bench also ran the same two frames with ``+seed=1`` to
``+seed=40``. The patched RTL hung on all 40 seeds, and the frozen RTL passed
all 40, with the ``slow_row`` frame between 13,167 and 13,975 cycles. The
patched RTL also hung with ``m_axis_tready`` held high (``+test=random
+case=slow_row``, seeds 1 to 3), and with the memory's latency set to 40, 80,
200 and 300 cycles in place of 120. The frozen RTL passed each of these runs.
The second frame adds 13,527 cycles to the run, and the twelve runs of the
bench took 2.2 s together in the faults check's bench run.

The catch rests on the prefetch or a lane request taking a slot that a waiting
lane has released but still names. A later change to the victim order or to
the prefetch can move the case away from that state without any check
reporting it. tb/README.rst lists this with the bench's other weaknesses.

Findings without a fault
------------------------

DR-1, DR-2 and DR-3 only cost throughput. Each was restored by a patch and the
workload's ``pixels_per_lane_cycle`` read from the bench. With every one of
them the figure stays at or above the specification's 0.4 and all twelve runs
pass, so the goals check cannot catch them and no fault is listed.

=========== ================================ ======================== ============
Finding     Patch                            pixels_per_lane_cycle    Cycles
=========== ================================ ======================== ============
none        (the RTL of commit 1842478)      0.5394                   30,375
DR-1        request_conflict.patch           0.5096                   32,153
DR-2        fill_first.patch                 0.4932                   33,223
DR-3        one_tile_no_prefetch.patch       0.4282                   38,259
=========== ================================ ======================== ============

For DR-2 the patch raises ``fill_urgent`` whenever a queue head is ready to
write, which blocks every lane for each such cycle. That is the most priority
the fill can take, so a partial return of the finding would lose fewer cycles
than the 2,848 lost here. For DR-3 the patch undoes both halves of the fix,
the runs of up to four tiles and the prefetch of the next band.

DR-14 was restored by short_row_table.patch, with eight row table entries in
each output half. All twelve runs pass with it on the files of commit 133dbf7,
``scattered`` and the ``backpressure`` run's ``slow_row`` frame included
(workload figure 0.5257), so the bench no longer shows this finding and it has
no fault. With DR-13's fix in place, a lane that waits for room still empties
its fetch queue, so a slow row that holds a closed half delays the other lanes
but does not stop them. Eight entries close a half sooner, so the other lanes
wait more often. The ``slow_row`` frame took 14,420 cycles with the patch
against 13,527 without. Over 120 random cases of narrow tall boxes, half of
them with one or two boxes of wide horizontal steps as in ``slow_row``, the
patch added at most 45% to a frame (17,081 to 24,766 cycles) and 0.3% at the
median, and every case finished. The run's watchdog at 80,000 cycles could
only catch it in a frame of more than about 55,000 cycles on the frozen RTL,
four times the ``slow_row`` frame and longer than any run of the bench.

DR-10 was not tried, because it shows only in the four-state simulation and
in gate-level simulation, and the bench runs in two states.

The patches of the findings without a fault are kept in tests/faults/, so
that these figures can be repeated. None of them is listed as a fault.

Repeating a measurement
-----------------------

Apply the patch to an export of the project outside your checkout, and run the
bench there::

    git archive HEAD | tar -x -C /path/to/copy
    cd /path/to/copy && mkdir build
    patch -p1 < tests/faults/fill_first.patch
    signoff run signoff/ulverston_crf.toml --only design,bench -j 4 --out build/signoff/x

The figure is printed on the ``figures:`` line, and the failing runs with their
messages on the bench lines. Each such run took 51 to 71 s.
