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
