Detailed route, fill, GDS and the first routed sign-off timing
===============================================================

The flow now goes on from global route to detailed route (``make flow-route``), fill
cells, the final database with its own timing and drop reports, the GDS and the DEF for
sign-off (``make flow-final``), and the hand-off views (``make views``).

Bank seams
----------

The first detailed route, with the settings of run 13 in the global-route reserve
record (run 21 here), closed in 5 iterations and 13 s, and then left three markers, one
at each seam where two bank pairs stand back to back::

    Violations left: 3 Metal Spacing on M4.
      1 at ( 73.31 104.26 ) - ( 73.33 146.26 ): pins or wires hemmed in by obstructions or supply wires
    [WARNING DRT-9916] 660 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted

The banks' M4 blockages and supply pins run to the macro edge, and the macro placement
started each pair at the end of the last one, rounded up to the site grid, which left
the backs 20 nm apart. M4 wide metal needs 72 nm. The 660 uncounted markers were the
same seams, between the supply pins of one bank and the blockage of the next. The
pairs now stand apart by at least that spacing (74 nm after rounding), and every later
route ended with no marker of either kind. The pin channels shrank from 12.00 to
11.99 um.

Fill
----

The first fill used only the two filler cells and placed 528,000 of them. The fill list
is now the platform's RVT decaps and fillers, which gives about 123,000. M1 carries no
routing (the lowest routing layer is M2, and the router laid 0 um on M1), so the decaps'
M1 shapes meet no wire.

Scan ports
----------

The first routed sign-off timing (run 23, on the RTL with the well-defined array reads,
84,678 cells from synthesis) failed two items::

    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], ...
    fail hold/shift/SS: -0.053461 ns (at least 0), scan_in[3] to u_lane[0].step_x_q[4]$_DFFE_PP_/SI;
         8 of 38278 endpoints miss

The port buffers are inserted before the chains are stitched, so the scan ports had
none. The scan input to the first flop of each chain was a bare wire, and the flow never
saw its hold check, since the functional constraints cut hold from ``scan_in`` and the
flow reads no other mode. The test-port hook now buffers every ``scan_in`` and
``scan_out`` port after stitching, and the clock-tree hook adds the shift mode's least
input delay on ``scan_in`` (0 from the mean clock arrival, chain 7 on pclk) before
repair, so that the repairs at the tree and at global route pad those wires. Both items
passed from run 25 on.

SRAM clock pins
---------------

Run 23 also failed the clock-pin slew at the typical corner::

    fail slew/func/TT: 85.708 ps (at most 60), u_fill.burst_len_q[0]$_DFFE_PP_/CLK; 176 of 18722 pins over

All 183 slow pins sat on the nine leaves on which an SRAM clock pin had been hung. That
pin takes 25 fF, several times a leaf's register load. Each SRAM clock pin now gets a
buffer of its own, of the leaf buffer's size, placed at the pin and fed from the net
that feeds the nearest leaf. The leaf search now also skips leaves behind a lane's clock
gate, which would have stopped an SRAM with that lane. In run 25 the largest clock-pin
slew at TT was 43.1 ps, at an SRAM, and the clock-tree repair needed 665 fewer hold
buffers, since the SRAMs were no longer clocked 34 ps after the registers. The tree
step now also sets a clock slew limit of 60 ps, sign-off's typical-corner number, at
the slow corner, where the tree is built.

Clock tree
----------

The tree of run 27, at SS with placement wires and the late derate, from the tree
step's log and the arrival at each clock pin:

===================== ======== ==================== ==========
Branch                Sinks    Latency (ps)         Mean (ps)
===================== ======== ==================== ==========
core_clk, no gate     11,971   238.2 to 257.6       250.2
lane 0 clock gate     2,082    245.4 to 254.6       250.5
lane 1 clock gate     2,082    246.5 to 258.0       251.5
lane 2 clock gate     2,082    248.0 to 256.9       251.8
SRAM clock pins       10       251.4 to 272.6       268.5
pclk                  505      111.3 to 116.1       113.1
===================== ======== ==================== ==========

::

    [INFO CTS-0901]  Latency 228.5 - 245.8 ps, skew 17.3 ps, largest slew at a register 58.8 ps, wire 25461 um
    [WARNING CTS-0928] By the timer the registers of core_clk lie 52.4 ps apart, over all ways and edges, derates included.

The gated branches stand within 2 ps of the free ones. The repair behind the tree, at
both corners with a 10 ps hold margin, added 2,353 hold buffers, and the repair at
global route 1,685 more.

Results
-------

============================== ========= ========= ========= ========= ========= =========
Figure                         run 21    run 22    run 23    run 25    run 26    run 27
============================== ========= ========= ========= ========= ========= =========
Synthesized cells              80,828    80,828    84,678    84,678    84,678    84,678
Global route overflow          2         4         1         0         1         0
Router markers after route     3 (+660)  0         0         0         0         0
Setup WNS, SS, flow (ps)       +16.8     +20.1     +16.9     +26.7     +23.9     +27.9
Hold WNS, FF session (ps)      n/m       +5.8      +8.8      +9.3      +9.2      +8.8
Setup WNS, SS, sign-off (ps)   n/r       n/r       +23.7     +35.8     +31.2     +33.5
Hold WNS, FF, sign-off (ps)    n/r       n/r       +9.4      +9.6      +7.7      +8.4
Shift hold, SS, sign-off (ps)  n/r       n/r       -53.5     +25.0     +25.5     +22.1
Clock pin slew, TT (ps)        n/r       n/r       85.7      43.1      43.3      43.3
Signal wire length (m)         0.614     0.615     0.617     0.615     0.604     0.615
Standard cells                 n/m       n/m       98,357    97,630    97,389    97,523
Cell area (um2)                n/m       n/m       14,620    14,543    14,485    14,555
Fill cells                     528,201   119,048   122,752   123,269   123,716   123,076
============================== ========= ========= ========= ========= ========= =========

Run 24 (scan ports alone) and runs 26 and 27 (the grid) are described in the global-route
reserve and static-drop records. The flow's setup figure is its own, with both corners in
one session and the extraction read once for each corner. The FF hold figure is that of
the view-writing session, which holds the fast corner alone and reads the constraints
without driving cells.

Runs 26 and 27 passed all eight timing groups of sign-off (slack, electrical, clocks,
sdc, constrained, exceptions, corners, parasitics). Run 26 is the layout in the build
folder, and differs from run 27 only in the M8 width. Its worst slack by mode and
corner::

    func  SS  setup +0.0312 ns  u_norm.s3_high_q[2][19]/D        hold +0.0255 ns
    func  TT  setup +0.2150 ns                                  hold +0.0164 ns
    func  FF  setup +0.2770 ns                                  hold +0.0077 ns  u_out.u_ram/addr_in[0]
    func  SS  grant loop +0.3461 ns  u_lane[0].loop_mask_q[6] to u_lane[1].loop_mask_q[5]
    shift SS  setup +0.6485 ns                                  hold +0.0255 ns

The FF hold end of run 26 is an SRAM address pin, whose view is typical only, so that
figure is an estimate. Run 27's worst slack by mode and corner::

    func  SS  setup +0.0335 ns  u_norm.s3_low_q[3][20]/D         hold +0.0221 ns
    func  TT  setup +0.2218 ns                                  hold +0.0158 ns
    func  FF  setup +0.2787 ns                                  hold +0.0084 ns  u_seq.probe_hit[12]/SI
    func  SS  output setup +0.1435 ns  m_axis_tvalid
    func  SS  grant loop +0.3822 ns  u_lane[0].loop_mask_q[6] to u_lane[1].loop_mask_q[2]
    shift SS  setup +0.6453 ns                                  hold +0.0221 ns

Run times on 8 threads, from synthesis to the views: synthesis 1 to 2 min, floorplan
16 s, global placement 42 s, repair after placement 18 s, clock tree 39 s, global route
15 s, detailed route 17 s, fill 3 s, final report 10 s, GDS merge 19 s, views 40 s. A
pass from changed RTL to the views took 5.5 min, and one from the floorplan 4 to 5 min.
The sign-off timing groups took 9 to 11 min for slack and electrical and 33 to 41 min
with the constraint audits, and the layout groups 21 to 25 min, on a shared machine.

Not checked here: drc and lvs of the GDS, which the whole sign-off runs.
