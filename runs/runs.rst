Layout runs
===========

One row for each run of the flow that decided something. Slacks are the layout tool's
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainties; hold is at the fast corner. Up to the clock tree, wires are estimated
from placement and clocks are ideal; after it, clocks are propagated; at global route,
wires are estimated from the routes. Cells count standard cells without taps, fill and
SRAMs. Figures of paths through the SRAMs rest on typical-only views and are estimates.
Detailed routing has not been run, so no DRC count is given.

===== ============ ====== ======= ====== ===== ===== ======== ====== ========= ===========================
Run   Stage        LANES  Synth   WNS    TNS   Hold  Overflow Cells  Cell area Record
                          cells   (ps)   (ps)  (ps)  (tracks)        (um2)
===== ============ ====== ======= ====== ===== ===== ======== ====== ========= ===========================
1     3_place      4      85,550  +21.7  0     n/j   n/r      96,263 n/m       placement-dont-use.rst
2     3_place      4      89,660  +27.0  0     n/j   n/r      102k   n/m       placement-dont-use.rst
3     4_cts        4      89,660  +18.6  0     +20.0 n/r      110k   n/m       cts-hold-margin.rst
4     4_cts        4      89,660  n/a    n/a   +10.0 n/r      n/m    n/m       cts-hold-margin.rst
5     3_5 (early)  4      93,806  n/j    n/j   n/j   n/r      n/m    n/m       early-scan-ports.rst
6     5_1_grt      4      92,985  +25.2  0     +10.0 520      n/m    n/m       grt-congestion.rst
7     5_1_grt      3      83,540  +39.7  0     +10.2 56       n/m    n/m       grt-congestion.rst
8     5_1_grt      3      83,540  +16.8  0     +10.3 181      n/m    n/m       grt-congestion.rst
9     5_1_grt      3      83,540  +16.2  0     +10.1 8        n/m    n/m       grt-congestion.rst
10    5_1_grt      3      80,828  +11.2  0     +10.0 9        87,396 13,218    grt-congestion.rst
===== ============ ====== ======= ====== ===== ===== ======== ====== ========= ===========================

n/j: not judged at that stage. n/r: not reached. n/m: not measured. n/a: spoiled by a
constraint edit between stages (see the record). Run 10's cells are those placed at
3_place; its cell area is that of the floorplan, with scan flops, before repair.
