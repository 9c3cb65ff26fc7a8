Release 1.3: the 1066.7 MHz speed grade on a new layout
=======================================================

Release 1.3 lays the block out again at a core period of 937.5 ps, with FORMAT
in the RTL and spare cells, in release 1.2's outline and with its pins. The
same layout is signed off at 937.5 ps and at 1.0 GHz. Runs 41 to 44 of
runs/runs.rst are its layouts. Release 1.2's own paths at 937.5 ps, measured
before anything was changed, are in runs/speed-grade-measure.rst.

Synthesis and constraints
-------------------------

The func constraints take the period from ``CORE_PERIOD_PS``, and the flow and
synthesis read 937.5. Synthesis of the RTL with FORMAT gave 67,661 cells
(release 1.2's reference netlist: 66,804; release 1.1: 65,050), with 18,724
registers and 1,780 clock gates. Its own estimate missed the clock by 72 ps
on the path from ``u_core_reset_sync.sync_q`` to ``m_axis_tvalid``, against
50 ps at 1,000 ps for release 1.1's netlist; that estimate counts a worst case
tree and port buffers, and the layout met both.

No RTL change was made. The placed, global-routed and routed runs all met
setup at SS at 937.5 ps, so no path called for a stage, and the stream, the
normalizer, the lanes and the configuration copy are release 1.2's.

Runs
----

Run 41 is the first layout at 937.5 ps, with release 1.2's settings and no
spares. Global routing ended with 3 tracks over on 3 gcell edges, and the
repair at global route found no setup failure (WNS +23.7 ps by the flow's
estimate). After routing the flow read +22.1 ps at SS and +9.4 ps of hold,
and a partial sign-off (``--only slack,electrical,clocks`` in the 937.5 ps
configuration) passed all three groups::

    PASS  electrical   13 of 13 items passed, 325 s
    PASS  slack        42 of 42 items passed, 327 s
    PASS  clocks       16 of 16 items passed, 1433 s
    figures: period_ns=0.9375 setup_slack_ns=0.032288 hold_slack_ns=0.009062

Its worst setup path at SS ran from ``m_axis_tready`` into
``u_out.state_q[0][0]``, the stream's ready cone (SG-2), at +32.3 ps. The
layout had 6,241 hold buffers against release 1.2's 6,063, and the clock
report read a spread of 40.1 ps at SS.

Run 42 repaired hold to 8 ps instead of 10 (``HOLD_SLACK_MARGIN``), in a copy
at four threads. The tree's and global route's hold repairs took 3,652 and
1,552 buffers instead of 3,891 and 1,625 (5,929 in all), and the flow's worst
hold at FF was +6.9 ps. 8 ps still covers the 4 to 6 ps by which flat timing
at a top reads hold inside a block worse than the block alone.

Run 43 added the spare cells (flow/spares.tcl), at four threads with the
10 ps margin: 812 cells in 71 groups. With them in, the repair after
placement took away the buffers of ``scan_mode`` and the eight ``scan_in``
ports, and shift hold then failed by up to 70 ps at SS behind the held port
nets; the repair now holds those buffers. The tree stage's repair moved two
spare flops 8 and 24 um out of their groups, so the spares are locked after
detailed placement (the flops carry no dont_touch, which would stop the tree
builder).

Run 44 is release 1.3's layout: the spares and the 8 ps margin, at eight
threads. Global routing ended with 1 track over on one gcell edge, detailed
routing with no violation, and the post-route stage found no failing end in
either mode at SS or FF.

============================ ========== ========== ========== ==========
Figure                       Run 41     Run 42     Run 43     Run 44
============================ ========== ========== ========== ==========
Spares                       none       none       812        812
Hold margin (ps)             10         8          10         8
Setup at SS, flow (ps)       +22.1      +24.5      +23.3      +15.5
Hold at FF, flow (ps)        +9.4       +6.9       +8.1       +6.5
Hold buffers                 6,241      5,929      n/m        5,720
Clock spread at SS (ps)      40.1       n/m        n/m        30.6
SLVT share                   4.0%       n/m        3.9%       3.7%
============================ ========== ========== ========== ==========

Hold buffers and spread are the clock report's (``make clock-report
CLOCK_STAGE=6_final`` with the flow's SPEF); run 42's hold buffers are the sum
of the repairs' counts. n/m: not measured.

Sign-off of run 44
------------------

Each configuration's whole sign-off ran on run 44 at fifteen jobs, with
``--record``, which wrote its figures to runs/signoff.csv.

The 937.5 ps configuration passed 29 checks and failed one::

    FAIL  crossings    6 of 7 items passed, 276 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry:
            u_regs.reg_format (pclk) to u_cdc.cfg_format (core_clk)

FORMAT, now in the RTL, was missing from the frame registers of the qualified
crossing, where release 1.2's own configuration had it. It was added to
signoff/common.toml with release 1.2's two FORMAT faults, and a partial run of
that configuration (``--only crossings,faults``) then passed both::

    PASS  crossings    7 of 7 items passed, 125 s
    PASS  faults       12 of 12 items passed, 256 s

The 1.0 GHz configuration, run after that change, gave SIGNOFF PASS with 30
checks passed (``record`` was written, not compared). The layout was then
rebuilt once by mistake at 1,000 ps, when a check was run with
``CORE_PERIOD_PS=1000`` and the flow's stages took that period. The flow now
keeps its own period (``FLOW_PERIOD_PS``), and the rebuild at 937.5 ps gave
run 44's final DEF again (SHA-256 ``613664936072...``, as in both sign-offs'
inputs).

Worst paths (ps), from each run's report (``make worst-paths``):

========= ======= ========== ========== ==================================================
Mode      Corner  937.5 ps   1.0 GHz    Worst path (the same at both periods)
========= ======= ========== ========== ==================================================
func      SS      +32.2      +94.7      ``u_cdc.cfg_scale_g[2]`` to ``u_norm.s3_low_q[1][16]``
func      TT      +173.5     +236.0     ``m_axis_tready`` to ``u_stream.out_user_q[1]``
func      FF      +234.2     +296.7     ``m_axis_tready`` to ``u_stream.out_user_q[1]``
shift     SS      +632.8     +632.8     ``u_regs.reg_scale_g[7]`` to ``u_cdc.cfg_scale_g[7]``
hold      FF      +7.3       +7.3       ``u_seq.need_before_q[8][1]`` to ``u_seq.rows_left_q[3][3]`` (scan in)
hold      SS      +16.6      +16.6      ``u_lane[1].x1_q[4]`` to ``u_lane[1].spare_q[51]`` (scan in)
========= ======= ========== ========== ==================================================

TNS is 0 in every mode and corner at both periods. At 937.5 ps,
``make period-paths`` on the sign-off parasitics names the stream's ready
input (SG-2): ``m_axis_tready`` has +56.9 ps into ``u_stream.out_user_q``,
+68.6 ps into ``u_stream.credit_q`` and +70.1 ps into ``u_out.state_q``. The
twenty worst paths at SS all end in the normalizer's stage 3 and 4 registers,
with a skew of 35 to 50 ps against them and no net longer than 8.5 um. The
grant loop has +322.1 ps at 937.5 ps (``make grant-loop``), with no clock gate
enable reached from the loop.

============================== ============== ============== =================
Figure                         937.5 ps       1.0 GHz        Release 1.2
============================== ============== ============== =================
Power on the workload, TT      78.9 mW        74.3 mW        73.3 mW
Static drop, VDD / VSS         1.81% / 2.07%  1.70% / 1.94%  1.69% / 1.69%
Cell area                      13,340 um2     the same       13,105 um2
Placed cells                   80,615         the same       77,265
Clock skew at SS               30.8 ps        the same       35.8 ps
Insertion delay, core_clk      241.6 / 141.1  the same       246.2 / 143.8
(SS / FF, ps)
Mutants (all / control)        86.7% / 95.0%  86.7% / 90.0%  pass
============================== ============== ============== =================

The power at 937.5 ps counts each SRAM at 2.134 mW and the drop takes the
workload at 1066.7 MHz (SG-3). The worst VSS point moved to the output buffer
of ``pt_out_data[88]`` on the east edge. The control mutants' share differs
between the two runs of the same RTL (19 and 18 of 20); the cause was not
looked into, and both are above the specification's 70%.

Release build
-------------

``make release`` from a fresh clone of ``d0b36e1``, with build/ linked to an
empty folder, took 99 minutes. Synthesis and the flow gave run 44's final DEF
again (SHA-256 ``613664936072...``), and the views equal the committed ones.
Each configuration's release run, a whole sign-off with the release bars, gave::

    SIGNOFF PASS ulverston_crf_1067: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ulverston_crf: 31 passed; not applicable: frozen, antenna, levels

with ``record`` 17 of 17 in each against the figures above. The project's own
checks then passed at both periods, and the last step wrote
doc/release-1.3.rst. This is run 45 of runs/runs.rst.
