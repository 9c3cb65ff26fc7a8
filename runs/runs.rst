Layout runs
===========

One row for each run of the flow that decided something. Slacks are the layout tool's
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainties; hold is at the fast corner. Up to the clock tree, wires are estimated
from placement and clocks are ideal; after it, clocks are propagated; at global route,
wires are estimated from the routes. Cells count standard cells without taps, fill and
SRAMs. Figures of paths through the SRAMs rest on typical-only views and are estimates.
The DRC count is that of the router's checker after detailed routing; the drc check of
the GDS belongs to the whole sign-off.

===== ============ ====== ======= ====== ===== ===== ======== ===== ====== ========= ===========================
Run   Stage        LANES  Synth   WNS    TNS   Hold  Overflow DRC   Cells  Cell area Record
                          cells   (ps)   (ps)  (ps)  (tracks)              (um2)
===== ============ ====== ======= ====== ===== ===== ======== ===== ====== ========= ===========================
1     3_place      4      85,550  +21.7  0     n/j   n/r      n/r   96,263 n/m       "Placement: barred cells from the repairs"
2     3_place      4      89,660  +27.0  0     n/j   n/r      n/r   102k   n/m       "Placement: barred cells from the repairs"
3     4_cts        4      89,660  +18.6  0     +20.0 n/r      n/r   110k   n/m       "Clock tree: hold margin and scan shift paths"
4     4_cts        4      89,660  n/a    n/a   +10.0 n/r      n/r   n/m    n/m       "Clock tree: hold margin and scan shift paths"
5     3_5 (early)  4      93,806  n/j    n/j   n/j   n/r      n/r   n/m    n/m       "Early sign-off: scan inputs in the functional mode"
6     5_1_grt      4      92,985  +25.2  0     +10.0 520      n/r   n/m    n/m       "Global route: congestion under and beside the bank row"
7     5_1_grt      3      83,540  +39.7  0     +10.2 56       n/r   n/m    n/m       "Global route: congestion under and beside the bank row"
8     5_1_grt      3      83,540  +16.8  0     +10.3 181      n/r   n/m    n/m       "Global route: congestion under and beside the bank row"
9     5_1_grt      3      83,540  +16.2  0     +10.1 8        n/r   n/m    n/m       "Global route: congestion under and beside the bank row"
10    5_1_grt      3      80,828  +11.2  0     +10.0 9        n/r   87,396 13,218    "Global route: congestion under and beside the bank row"
11    5_1_grt      3      80,828  +22.6  0     +10.0 15       n/r   n/m    n/m       "Global route: the last overflow in the crossbar band"
12    5_1_grt      3      80,828  +23.4  0     +10.2 15       n/r   n/m    n/m       "Global route: the last overflow in the crossbar band"
13    5_1_grt      3      80,828  +11.4  0     +10.0 2        n/r   n/m    n/m       "Global route: the last overflow in the crossbar band"
14    5_1_grt      3      80,828  +33.8  0     +10.1 116      n/r   n/m    n/m       "Global route: the last overflow in the crossbar band"
15    5_1_grt      3      80,828  +11.2  0     +10.0 9        n/r   n/m    n/m       "Global route: the last overflow in the crossbar band"
16    5_1_grt      3      80,828  +27.1  0     +10.2 61       n/r   n/m    n/m       "Global route: the last overflow in the crossbar band"
17    5_1_grt      3      80,828  +14.1  0     +10.2 33       n/r   n/m    n/m       "Global route: the last overflow in the crossbar band"
18    5_1_grt      3      80,828  +11.5  0     +10.0 3        n/r   n/m    n/m       "Global route: the last overflow in the crossbar band"
19    5_1_grt      3      80,828  +14.0  0     +10.0 11       n/r   n/m    n/m       "Global route: the last overflow in the crossbar band"
20    5_1_grt      3      80,828  +26.7  0     +10.1 31       n/r   n/m    n/m       "Global route: the last overflow in the crossbar band"
21    6_final      3      80,828  +16.8  0     n/m   2        3     n/m    n/m       "Detailed route, fill, GDS and the first routed sign-off timing"
22    6_final      3      80,828  +20.1  0     +5.8  4        0     n/m    n/m       "Detailed route, fill, GDS and the first routed sign-off timing"
23    6_final      3      84,678  +16.9  0     +8.8  1        0     98,357 14,620    "Detailed route, fill, GDS and the first routed sign-off timing"
24    6_final      3      84,678  +28.1  0     +7.2  0        0     98,252 14,597    "Static drop: bump feed points and the grid's edges"
25    6_final      3      84,678  +26.7  0     +9.3  0        0     97,630 14,543    "Detailed route, fill, GDS and the first routed sign-off timing"
26    6_final      3      84,678  +23.9  0     +9.2  1        0     97,389 14,485    "Static drop: bump feed points and the grid's edges"
27    6_final      3      84,678  +27.9  0     +8.8  0        0     97,523 14,555    "Static drop: bump feed points and the grid's edges"
28    6_final      3      84,678  +24.4  0     +9.2  1        n/m   n/m    n/m       "Global route: the last overflow in the crossbar band"
29    6_final      3      84,678  +26.3  0     +7.2  2        0     97,886 n/m       "DRC: M6 pads of the power via stacks"
30    6_final      3      81,224  +26.4  0     +7.7  7        0     94,277 n/m       "Fill runs at the last tile column"
31    6_final      3      81,224  +25.7  0     +9.5  0        0     94,008 n/m       "Global route: the last overflow in the crossbar band"
32    6_final      3      81,224  +25.7  0     +9.5  0        0     94,008 n/m       "Fifth whole sign-off: a clean rebuild repeats run 31"
33    6_final      3      81,224  +25.7  0     +9.5  0        0     94,008 n/m       "Post-route ECO stage"
34    6_final      3      66,093  +23.7  0     +4.7  1        0     79,066 n/m       "Register clock gating: synthesis, tree stage and layout"
35    6_final      3      65,050  +22.5  0     +9.2  0        0     n/m    n/m       "Register clock gating: synthesis, tree stage and layout"
36    6_final      3      65,050  +15.2  0     +9.3  n/m      n/m   n/m    n/m       "Register clock gating: synthesis, tree stage and layout"
37    6_final      3      65,050  +23.5  0     +5.5  0        0     n/m    n/m       "Register clock gating: synthesis, tree stage and layout"
38    6_final      3      65,050  +19.8  0     +9.2  1        0     77,217 13,099    "Register clock gating: synthesis, tree stage and layout"
39    6_final      3      65,050  +19.8  0     +9.2  1        0     77,217 13,099    "Seventh whole sign-off: release 1.1"
40    ECO          3      66,804  +19.2  0     +9.2  n/r      0     77,265 13,105    "Release 1.2: the unsigned output as a functional ECO (run 40)"
41    6_final      3      67,661  +22.1  0     +9.4  3        0     80,263 n/m       "Release 1.3: the 1066.7 MHz speed grade on a new layout"
42    6_final      3      67,661  +24.5  0     +6.9  n/m      n/m   n/m    n/m       "Release 1.3: the 1066.7 MHz speed grade on a new layout"
43    6_final      3      67,661  +23.3  0     +8.1  n/m      n/m   80,827 n/m       "Release 1.3: the 1066.7 MHz speed grade on a new layout"
44    6_final      3      67,661  +15.5  0     +6.5  1        0     80,615 13,340    "Release 1.3: the 1066.7 MHz speed grade on a new layout"
45    6_final      3      67,661  +15.5  0     +6.5  1        0     80,615 13,340    "Release 1.3: the 1066.7 MHz speed grade on a new layout"
46    ECO          3      67,679  -22.8  -24.4 +7.5  n/r      0     80,615 13,340    "Release 1.4: zero-point padding as a metal-only ECO (runs 46 to 48)"
47    ECO          3      67,679  +15.5  0     +7.5  n/r      0     80,615 13,340    "Release 1.4: zero-point padding as a metal-only ECO (runs 46 to 48)"
48    ECO          3      67,679  +15.5  0     +7.5  n/r      0     80,615 13,340    "Release 1.4: zero-point padding as a metal-only ECO (runs 46 to 48)"
49    6_final      3      67,277  n/m    n/m   n/m   n/m      n/m   n/m    n/m       "Release 1.5: SRAM clock gates and a clock-aware scan order (runs 49 to 52)"
50    6_final      3      67,277  n/m    n/m   n/m   n/m      n/m   n/m    n/m       "Release 1.5: SRAM clock gates and a clock-aware scan order (runs 49 to 52)"
51    6_final      3      67,277  +22.6  0     +3.8  1        0     78,283 13,156    "Release 1.5: SRAM clock gates and a clock-aware scan order (runs 49 to 52)"
52    6_final      3      67,277  +22.6  0     +3.8  1        0     78,283 13,156    "Release 1.5: SRAM clock gates and a clock-aware scan order (runs 49 to 52)"
53    6_final      3      67,413  +20.8  0     +8.9  1        0     77,959 13,171    "Release 1.5.1: read port outputs low in a core reset (runs 53 and 54)"
54    6_final      3      67,413  +20.9  0     +8.9  1        0     77,959 13,171    "Release 1.5.1: read port outputs low in a core reset (runs 53 and 54)"
55    6_final      3      67,413  +20.9  0     +8.9  1        0     77,959 13,171    "Lane count: four lanes refused (run 55)"
===== ============ ====== ======= ====== ===== ===== ======== ===== ====== ========= ===========================

n/j: not judged at that stage. n/r: not reached. n/m: not measured. n/a: spoiled by a
constraint edit between stages (see the record). Run 10's cells are those placed at
3_place; its cell area is that of the floorplan, with scan flops, before repair. Runs 11
to 20 are trials at global route. From run 21 on, WNS is the flow's own at SS on the
extracted routed design, hold is at FF in a session that holds that corner alone, and
cells and cell area are those of the final database without fill, taps and SRAMs. The
sign-off figures of runs 23 to 27 are in their records. Run 26's first whole sign-off
found 158 markers of M6.W.2 with the kit's DRC deck, which the router's own check does
not see (the record "First whole sign-off"). Run 29 fixed them in the power grid (the record "DRC: M6 pads of the power via stacks"). Run 30 is the layout of
the fill unit's fix after freeze (the record "Fill runs at the last tile column"), from the same settings. Run 31 widened
the M5 straps and cleared the global route (the record "Global route: the last overflow in the crossbar band"). Run 32 is run 31 rebuilt
from an empty build folder on another machine, with the same final DEF (the record "Fifth whole sign-off: a clean rebuild repeats run 31").
Run 33 adds the post-route ECO stage, which found no failing end and passed the routed
database on unchanged, so its final DEF is run 31's again (the record "Post-route ECO stage"). Runs 34 to 38 are
release 1.1, with clock gates inserted by synthesis (the record "Register clock gating: synthesis, tree stage and layout"). Run 34 gated
groups of 16 bits or more, and its placer moved the pins. Run 35 gated groups of 8 bits
or more. Run 36 fixed the pins at release 1.0's shapes, and the tree builder then built
a deep tree at its skew limit of 30 ps. Run 37 raised that limit to 55 ps. Run 38 held
the data ports' nets against repair, and is the layout of release 1.1. Run 39 is run 38
rebuilt from a fresh clone by ``make release``, with the same final DEF and GDS
(the record "Seventh whole sign-off: release 1.1"). Run 40 is release 1.2, the functional ECO of the unsigned output
on run 38's final database (the record "Release 1.2: the unsigned output as a functional ECO (run 40)"). Its synthesis figure is that of the
reference netlist, which is not laid out, and its global route is incremental, on
the changed nets only, so it reports no overflow. Runs 41 to 44 are release 1.3,
laid out again at a core period of 937.5 ps with FORMAT in the RTL (its WNS is
at 937.5 ps); run 44, with the spare cells and hold repaired to 8 ps, is
release 1.3's layout (the record "Release 1.3: the 1066.7 MHz speed grade on a new layout"). Run 45 is run 44 rebuilt from a fresh
clone of the release commit by ``make release``, with the same final DEF. Runs 46 to 48 are release 1.4,
the metal-only ECO of the zero-point padding on run 44's final database. Run 46 is the
first of seven trials of the change list, with the routes on M2 to M7; run 47, the
seventh, routed on M2 to M5, is release 1.4's layout. Their synthesis figure is that of
the reference netlist, which is not laid out; their cells and cell area are run 44's,
because no cell is added, removed, moved or resized, and their global route is
incremental, so no overflow is reported. Run 46 failed setup at two of the changed
registers. Run 48 is run 47 rebuilt from a fresh clone of the release commit by
``make release``, with the same base and ECO final DEF and GDS.
Runs 49 to 52 are release 1.5, a new layout of release 1.4's function with a clock
gate ahead of each SRAM and the scan chains reordered at the clock tree stage (the
record "Release 1.5: SRAM clock gates and a clock-aware scan order (runs 49 to 52)").
Run 49 fed the gates from the tree with a skew bound of 55 ps and repaired hold at
the tree and at global route; only a partial sign-off judged it (setup +22.1 ps,
hold +8.8 ps, skew 54.9 ps at 937.5 ps), and its flow figures were not kept. Run 50
placed each gate by its macro's clock pin, chose its feed for the lead at FF and set
the skew bound to 20 ps; its flow figures were not kept either, only its hold
buffers. Run 51 repairs hold once, at global route, and is release 1.5's layout;
both configurations were run whole on it, since the sign-off files changed. Run 52
is run 51 rebuilt from a fresh clone of the release commit by ``make release``.
Runs 53 and 54 are release 1.5.1, a new layout of release 1.5 with the read port's
``m_axi_arvalid`` and ``m_axi_rready`` ANDed with the synchronized core reset
(the record "Release 1.5.1: read port outputs low in a core reset (runs 53 and
54)"). Run 53 failed the sign-off's slew check on one net of the ``scan_en`` tree;
run 54 is run 53 with the post-route ECO stage that mends it, and is release
1.5.1's layout. Run 55 is release 1.5.2's layout, built from an empty build folder
from RTL whose only change is the top's lane check; synthesis gave run 54's
netlist byte for byte, and the layout gave release 1.5.1's views byte for byte
(the record "Lane count: four lanes refused (run 55)").
