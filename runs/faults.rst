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

==================== ======= ================================================ ============== ===========================
Fault                Finding Change to the RTL                                Named run      Other runs that fail
==================== ======= ================================================ ============== ===========================
``fill_wrap``        DR-27   Right-hand run neighbours not bounded at tile    ``edges``      none
                             column 511 (crf_fill.sv)
``frame_bottom``     DR-9    Every run reads 16 rows, also on the bottom      ``edges``      ``random`` (random1,
                             tile row (crf_fill.sv)                                          random2), ``backpressure``
``page_cross``       DR-5    Tile row bursts not split at 4 KB (crf_fill.sv)  ``edges``      all other eleven
``coordinate_wrap``  DR-8    Source x and y wrap instead of saturating        ``edges``      ``random`` (wide)
                             (crf_lane.sv)
``unpinned``         DR-4    Reserved resident slots can be evicted           ``scattered``  ``random`` (random2),
                             (crf_seq.sv)                                                    ``backpressure``
``victim_unstalled`` DR-11   Registered victim used in the cycle after a      ``workload``   ``backpressure``
                             lookup or an allocation (crf_seq.sv)
``pt_reset``         DR-6    Pass-through valid bits under the core reset     ``core_reset`` all other eleven
                             (crf_pt.sv, ulverston_crf.sv)
``stray_taken``      DR-7    A beat with no burst outstanding is taken as     ``axi_error``  ``core_reset``,
                             data (crf_fill.sv)                                              ``apb_reset``
==================== ======= ================================================ ============== ===========================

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
======================= ==========================================================================================

The whole command took 4 min 33 s of wall time, and the faults check alone
206 s at four threads. The same command on commit bfa1f18 passed again, with
226 s for the faults check in 4 min 46 s, so the check adds about four minutes
to every whole sign-off. Each fault rebuilds the bench and runs all twelve
runs.

Note that ``pt_reset`` fails at the third core edge of every run, while
``core_rst_n`` is still low from the start. It therefore does not show that
the ``core_reset`` run's own reset in mid-frame would catch it. The other runs
in the last column of the first table were seen to fail when each patch was
applied alone, as described under Repeating a measurement below.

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

DR-13 was restored by late_entry.patch. The lane then takes its pair queue
entry at the grant, and holds its request while the head of its queue is the
first pixel of a pair and no entry is free. The ``backpressure`` run on case
``random3`` still passes, and so do the other eleven runs (workload figure
0.5255). The bench binary of that copy was also run as ``+test=backpressure
+case=random3`` with ``+seed=1`` to ``+seed=40``, and every run ended with
``BENCH PASS``. With short_row_table.patch applied as well, the twelve runs
pass, and so does the ``backpressure`` run with ``+seed=1`` to ``+seed=30``.
The deadlock that the review saw does not form in this RTL with these cases.
No run hung, so the watchdog had nothing to catch, and the coverage of DR-13
stays open.

DR-14 was restored by short_row_table.patch, with eight row table entries in
each output half. All twelve runs pass with it, ``scattered`` included
(workload figure 0.5257), so the bench no longer shows this finding and it has
no fault.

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
