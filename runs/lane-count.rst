Lane count: four lanes refused (run 55)
=======================================

The top took ``LANES`` of 3 or 4. It now takes 3 alone, and stops at
elaboration at any other count (specification, Sizing). The three-lane design
is unchanged: synthesis gives the same netlist, byte for byte, as at commit
``fca2418``, and the layout built from it is run 55.

Four lanes on one frame
-----------------------

The frame is 1920 x 1080 at FRAME_BASE 0x8000CD40 with LINE_STRIDE 5760 and 48
boxes of 32 x 32 output pixels in six clusters of eight, as case ``workload``
draws them: each cluster's origins lie within 16 pixels of each other in x and
in y, and the steps run from 0.77 to 1.49, with STEP_Y equal to STEP_X. The
boxes are committed in entry order, with the MEAN and SCALE of case
``workload``. Its boxes (Q13.16, hex):

===== ========== ========== =======
Entry SRC_X      SRC_Y      STEP
===== ========== ========== =======
0     0x02B28A8A 0x01F8E68B 0x127C4
1     0x02BC1F17 0x01F32819 0x0D557
2     0x02B7E64E 0x01F1FF0C 0x0CBE5
3     0x034DCE66 0x02B22077 0x12532
4     0x05B08409 0x0180BC9D 0x14844
5     0x0584B5C2 0x03097AEA 0x16836
6     0x04CEB7BB 0x01F497D6 0x14AE8
7     0x04CC6AF5 0x01EF890A 0x12417
8     0x042989F3 0x0318BFBC 0x11BCE
9     0x04D39BC8 0x01EFD03D 0x11A27
10    0x04D071C6 0x01EF5DB7 0x1566F
11    0x02B25619 0x01FDC343 0x12621
12    0x0351186A 0x02B69629 0x0C955
13    0x03473A6C 0x02AB9259 0x13F40
14    0x02B767F6 0x01F20129 0x10B38
15    0x042CD258 0x03173F0D 0x13580
16    0x0577250F 0x0313FDF8 0x1234B
17    0x05AC19F4 0x0185E461 0x10964
18    0x04D5DBFF 0x01ED84B1 0x12524
19    0x02B9AE47 0x01F81438 0x10914
20    0x034E3DCF 0x02B5FA9F 0x1316A
21    0x02B73EEF 0x01F0AA94 0x163BE
22    0x0579F278 0x03162F2F 0x12F50
23    0x041D348F 0x031BB176 0x17C49
24    0x0423A0E6 0x0314F108 0x15F54
25    0x04C660BB 0x01ED2D6D 0x121BA
26    0x042C06AF 0x031335F2 0x103D3
27    0x05AC3471 0x0187276E 0x14C33
28    0x04200800 0x03182665 0x16B64
29    0x05BB5333 0x0183464A 0x15483
30    0x034B94A9 0x02BA076C 0x15357
31    0x0577DC00 0x031026C6 0x0E478
32    0x02B7E06C 0x01F35575 0x14525
33    0x04C6759E 0x01F35C63 0x0C486
34    0x05AD3135 0x0187A2F5 0x13B28
35    0x05784FF7 0x03109AB6 0x12BB2
36    0x05AD698D 0x018C0791 0x16C16
37    0x04D1A143 0x01F2B13B 0x1272A
38    0x03474B30 0x02ABDF97 0x0F59E
39    0x058285CF 0x0317D349 0x0CF99
40    0x0347F988 0x02AB109D 0x17CB4
41    0x0421BE51 0x031A6D04 0x0C7C2
42    0x034DB5B8 0x02AECE8A 0x0C5F0
43    0x05BB528F 0x018CE53D 0x1605D
44    0x0581C941 0x030FAAF6 0x16217
45    0x05B8E224 0x017F7379 0x1087F
46    0x042500A6 0x030EF47C 0x10F0F
47    0x05814850 0x030BBB01 0x0F60D
===== ========== ========== =======

It was run in the bench (``+test=workload``, 120-cycle memory latency,
``m_axis_tready`` high, ``pclk`` at 5 ns, ``+period_ns=1``) in the simulator,
on copies of the RTL of commit ``fca2418`` with the top's ``LANES`` default set
to 3 and to 4, the case written by the case generator into a scratch copy of
tests/cases. Every run ended with ``BENCH PASS``, bit-exact:

========== ===== ========= ========================== ===================
Case       LANES Cycles    Pixels per lane per cycle  Pixels per cycle
========== ===== ========= ========================== ===================
this frame 3     34,890    0.4696                     1.41
this frame 4     31,927    0.3849                     1.54
workload   3     30,375    0.5394                     1.62
workload   4     27,632    0.4447                     1.78
========== ===== ========= ========================== ===================

At four lanes the frame needs at most 30,720 cycles for 0.4 pixels per lane per
cycle, and took 31,927. The frame came with a measurement of 39,741 cycles at
four lanes from another bench; the difference from this bench's 31,927 was not
looked into. How often the workload's draw gives such a frame, and the counts
of tile allocations by kind, were not measured here.

The cause was read in the RTL: need 3 covers a lane's current tile rows over up
to four tile columns, so four lanes can need more tiles than the 16 slots hold.
A prefetch takes only a victim of lower need, so it then does nothing; the lane
misses at its own request, and a request takes its victim from every need
class (``crf_seq``, the victim pool), so it can evict another lane's tile of
need 3. The 16 slots and the tile cache's size are fixed by the requirements,
and three lanes are what the block is built and laid out with, so the top now
refuses four lanes.

The check
---------

``make lane-count`` elaborates the top in the simulator at ``LANES`` 3, 4 and
5. Three must elaborate, and four and five must stop with the lane check's own
message. ``make lane-count-selftest`` plants tests/lane_count/three_or_four.patch,
the lane check that lets four lanes through, and requires the run to fail on
four lanes elaborating. On the mended RTL::

    lane count 3: elaborated
    lane count 4: refused, LANES must be 3
    lane count 5: refused, LANES must be 3
    PASS: the top elaborates at three lanes only

and on the planted check (the RTL as it was at ``fca2418``)::

    FAIL: lane count 4 elaborated
    FAIL: lane count 5: refused (exit 1), but not by the lane check
    selftest: the lane count run failed on a lane check that lets four lanes elaborate

Both run in CI (step ``lane_count``) and in the own checks.

Run 55: the layout
------------------

``make flow-final views`` from an empty build folder, at commit ``fd6fb0a``'s
RTL, took 14.6 minutes at eight threads. Synthesis gave the netlist of commit
``fca2418`` byte for byte (the same RTL but for the lane check), so the layout
repeats run 54. Its flow figures are run 54's: +20.86 ps of setup at SS and
+8.86 ps of hold at FF after the post-route ECO stage, which again made its one
change (``rebuffer1178`` to ``INVx2_ASAP7_75t_R``). The built LEF, Liberty
models and SDCs of both grades, and the spare cell and scan chain lists, equal
views/ulverston_crf.lef and views/1.5.1 byte for byte, and the layout picture
has run 54's pixels. The final DEF's SHA-256 is ``dbdf01c6308f…``.

Sign-off
--------

Both configurations were run whole on run 55, one after the other, with
``--record``, the 937.5 ps run at commit ``8c77c2f`` and the 1.0 GHz run at
``629b008``, which adds only documents, the picture's title and the release
record's name::

    signoff run signoff/ulverston_crf_1067.toml -j 15 --record --out build/signoff/ulverston_crf_1067
    SIGNOFF PASS ulverston_crf_1067: 30 passed; not applicable: frozen, antenna, levels, record
    signoff run signoff/ulverston_crf.toml -j 15 --record --out build/signoff/ulverston_crf
    SIGNOFF PASS ulverston_crf: 30 passed; not applicable: frozen, antenna, levels, record

The 937.5 ps run took 25.7 minutes and the 1.0 GHz run 23.4. Every figure that
they wrote to runs/signoff.csv equals run 54's, so the file is unchanged: setup
at SS +32.8 ps at 937.5 ps and +95.3 ps at 1.0 GHz, hold +8.8 ps at FF, power on
the workload at TT 64.66 and 61.22 mW, 30,390 and 30,375 cycles, 13,171 um2 of
cells. Static IR drop is 1.37% / 1.63% (VDD / VSS) at 937.5 ps and 1.29% /
1.53% at 1.0 GHz, 77,959 cells are placed, and the skew of the port registers
at SS is 27.5 ps, as on run 54. The ``equiv`` check proves the netlist equal to
this RTL.

The mutants check drew another set from this RTL than from release 1.5.1's, and
scores the same, 26 of 30 (86.7%) and 19 of 20 of the control draw (95.0%), in
both grades. Its survivors are the same four changes and the same control
survivor, numbered anew: 4 (the need order, ``crf_seq.sv:1085``), 12 (``scan_en``
at a lane's clock gate), 19 (the busy slot mask bit 3, ``ulverston_crf.sv:338``,
18 before) and 20 (the tile wait compare, ``crf_lane.sv:452``, 19 before), and
control survivor 112 (``crf_seq.sv:150``). The new mutant 18,
``crf_reset_sync.sv:14``, is caught.

CI
--

``.ci/run`` on a clean clone of ``629b008`` with an empty HOME, alone on the
machine, passed 16 of 16 steps in 14.8 minutes (889 s): ``function`` 378 s,
``function_1067`` 56 s, ``lane_count`` 1 s, ``early`` 164 s, ``selftest`` 135
s, the others 1 to 49 s each. An earlier run of 14 steps on a clean clone of
``9f22b9d`` took 27.9 minutes (``function`` 630 s); the difference, mostly in
the sign-off's steps, was not looked into.

Own checks
----------

``make -k own-checks`` on the build of run 55 after both sign-offs, then the
1.0 GHz grade's checks and the power and macro clock self-tests by hand, since
make stops the own checks' recipe at the first grade's failed check. Every check
passed but ``liberty-check`` in both grades, the listed miss, with run 54's
figures: the lane count check and its self-test (above), SLVT 2.1%, the layout
check, both four-state runs (18,787 registers), lane clock gates, late reads,
ports in core reset, prefetch victims, spare cells (812 in 71 groups), access
rates, 3,628 hold buffers, scan shift (8 chains, 18,779 flops), the grant loop
at +231.8 ps (937.5 ps) and +294.3 ps (1.0 GHz), gating slack, the hand-off
SDCs, the views' self-test, the power groups (every SRAM's clock rate equal to
its access rate) and the macro clocks (register spread 41.1 ps at SS), each with
its self-test. ``liberty-check`` gave 2.423 ps optimistic at
``pt_out_data[234]`` at SS, against its 2.0 ps tolerance, in both grades.
