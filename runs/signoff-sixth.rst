Sixth whole sign-off: release 1.0
=================================

The sixth whole sign-off is the release run. A fresh clone of commit e607e0d,
with build/ linked to an empty folder, ran ``make release``: synthesis, every
layout stage with the post-route ECO stage, the GDS, the views, the whole
sign-off at fifteen jobs without ``--record``, the project's own checks, then
``signoff run signoff/ulverston_crf.toml --release`` and the record of the
hand-off files (doc/release.rst). The sign-off's last lines::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 222 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulverston_crf: 31 passed; not applicable: frozen, antenna, levels

The release run, ``signoff run signoff/ulverston_crf.toml -j 15 --release
--out build/signoff/release``, then ran every check again on the same build
with the release bars (the design's own bench alone for coverage and mutants,
nothing open) and ended the same way, with ``release`` true in its
report.json::

    PASS  faults       10 of 10 items passed, 223 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulverston_crf: 31 passed; not applicable: frozen, antenna, levels

``make release`` took 76 minutes from the empty build folder to
doc/release.rst, which lists each hand-off file with its size, checksum and
the checks that cover it.

Against the fourth and fifth runs, ``rebuilt`` and ``faults`` now have
something to judge. ``record`` compared the run's 17 main figures with
runs/signoff.csv, and each equals run 31's. The ECO stage found no failing end
in either mode at either corner and passed the routed database on unchanged::

    ECO: no setup or hold failure in func or shift at slow fast; 5_3_fillcell.odb passed on unchanged

Timing by mode and corner
-------------------------

====== ======= ============ ============ =====
Mode   Corner  Setup (ps)   Hold (ps)    TNS
====== ======= ============ ============ =====
func   SS      +33.0        +26.6        0
func   TT      +214.0       +16.6        0
func   FF      +274.7       +9.3         0
shift  SS      +647.2       +26.6        0
shift  TT      +769.6       +16.6        0
shift  FF      +836.2       +9.3         0
====== ======= ============ ============ =====

Figures
-------

========================== ==============================================================
Figure                     Value
========================== ==============================================================
Grant loop at SS           +273.3 ps, no exception; paths from loop_mask_q +150.7 ps or more
Static IR drop             VDD 1.73% (12.1 mV), VSS 1.73%
Power (workload, TT)       86.6 mW, an upper estimate (SRAMs counted twice)
Throughput (workload)      0.5394 pixels per lane per cycle, 30,375 cycles
Cells                      81,224 from synthesis, 94,008 placed (14,344.1 um2, 56.5%)
Die                        257.634 x 162.000 um, 41,736.7 um2 (goal 41,736.0 to 41,737.5)
Clock latency, skew (SS)   227.9 ps, 19.3 ps; port-register skew 9.8 ps; clock-pin slew 32.3 ps at TT
Mutants                    26 of 30, 18 of 20 in control logic (survivors 3, 12, 18, 19; 99, 112)
Coverage                   100% of lines (1,689), 99.6% of branches (702 of 705)
Faults                     10 of 10 caught (runs/faults.rst)
Hand-off views             rebuilt 7 of 7: LEF, two Liberty views, four SDCs equal the committed ones
========================== ==============================================================

Faults and the checks that caught them:

==================== ======= ===========================================================
Fault                Finding Caught by
==================== ======= ===========================================================
``fill_wrap``        DR-27   ``edges``: a read outside the frame
``frame_bottom``     DR-9    ``edges``: a read outside the frame
``page_cross``       DR-5    ``edges``: a burst across a 4 KB boundary
``coordinate_wrap``  DR-8    ``edges``: stream data differs
``unpinned``         DR-4    ``scattered``: stream data differs
``victim_unstalled`` DR-11   ``workload``: stream data differs
``pt_reset``         DR-6    ``core_reset``: pass-through valid lost at edge 3
``stray_taken``      DR-7    ``axi_error``: STRAY_BEAT not set after a stray beat
``late_entry``       DR-13   ``backpressure`` with ``slow_row``: watchdog at 80,000 cycles
``lane_gate_open``   R-2     ``make lane-clock``: "lane clock ran a cycle after the lane went idle"
==================== ======= ===========================================================

Own checks
----------

``make own-checks`` ran on the same build after the sign-off, in about eight
minutes, and every check passed::

    grant_loop worst slack: 273.3 ps (design worst 33.0 ps)
    loop_mask_q paths: 173 endpoints (59 in the loop, 114 beyond it), worst slack 150.7 ps
    PASS: SLVT share 2.0% (at most 25%)
    PASS: layout checks
    PASS: four-state run after reset, control outputs known in 201 core cycles, 200 with the lane clock gates closed
    PASS: lane clock gates in 2 runs
    PASS hand-off SDC check: 4 SDCs read with no warning, within 1.0 ps
    PASS liberty check: largest differences 1.581 ps optimistic (tolerance 2.0 ps) and 16.137 ps
         pessimistic (tolerance 2% of the period)
    selftest: every view check failed on its wrong input
    PASS: scan shift, 8 chains and 18714 flops, each chain as long as listed

The hand-off SDCs in a plain OpenSTA session, against the sign-off's slacks
(ps):

====== ======= ========= ================ ======= ================
Mode   Corner  Setup     Sign-off setup   Hold    Sign-off hold
====== ======= ========= ================ ======= ================
func   SS      32.953    32.953           26.623  26.623
func   FF      274.468   274.711          9.293   9.293
shift  SS      647.177   647.177          26.623  26.623
shift  FF      836.168   836.168          9.327   9.293
====== ======= ========= ================ ======= ================

runs/views.rst explains the two small differences and lists the Liberty
check's largest differences by interface.

Stage times
-----------

=========================================== ==========================================
Stage                                       Time
=========================================== ==========================================
Synthesis                                   25 s
Floorplan to final database, ECO stage      2 min 48 s (ECO stage 18 s)
GDS and views (four hand-off SDCs)          8 min
Whole sign-off, fifteen jobs                28.5 min
Own checks                                  8 min
Release run, fifteen jobs                   30 min
=========================================== ==========================================

The stage times are wall times of this run on fifteen cores, with the layout
stages at the pinned eight threads.
