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
