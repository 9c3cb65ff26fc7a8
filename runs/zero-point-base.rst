Release 1.4 base reading
========================

Release 1.4 is a metal-only ECO on release 1.3's routed layout (run 44, signed off at
937.5 ps and 1000 ps). Pad bytes of the AXI4-Stream output, those with tkeep low, take
the zero point of the frame's FORMAT: bit 7 of byte k (k = 1 to 15) of
``u_stream.out_data_q`` loads ``keep[k] ? data : FORMAT``. Each of the 15 flops
``u_stream.out_data_q[8k+7]`` therefore needs a two-way select built from spare cells
ahead of its D pin, and FORMAT has to be brought to the selects from
``u_cdc.cfg_format``. This record reads the routed layout around those flops, so
that the change list can be written from it. Nothing in the layout was changed.

Inputs and runs
---------------

=============================================================== ============================
File                                                            SHA-256 (first 16 digits)
=============================================================== ============================
build/flow/final.def, run 44's sign-off DEF                     ``613664936072346c``
build/signoff/ulverston_crf_1067/parasitics/SS.spef and FF.spef ``aa4ee4a6b3b98cac`` (one
                                                                extraction, the same file)
views/1.3/ulverston_crf_spare_cells.tsv                         ``f8a40da928e746a4``
build/flow/results/asap7/ulverston_crf/base/route.guide         ``20dd359b0e8476d0``
=============================================================== ============================

Every figure below comes from one run of these two targets, on this branch's
commit, with their output in build/zero_point::

    make zero-point-base
    make zero-point-base-selftest

``make zero-point-base`` took 8 to 10 minutes and depends on no flow target, so it never
rebuilds the layout. It runs ``scripts/zero_point_base.tcl`` in openroad at four
threads, first once with ``FIGURES=layout`` and then once for each timing check.
The layout session reads the LEFs, the DEF and the spare list and writes the places,
FORMAT's nets, the spare groups in reach, the macros beside the flops and the
windows of the routing figures (build/zero_point/layout). Each timing session reads
one corner's Liberty files, the DEF, that corner's sign-off SPEF and
constraints/func.sdc with the clocks propagated, in the order that
scripts/period_paths.tcl uses, and writes the worst path into each of the 15 D pins
and the worst path from the FORMAT register to each of its endpoints. The three
sessions are setup at SS at 937.5 ps and at 1000 ps, and hold at FF (hold does not
depend on the period). ``scripts/zero_point_routing.py`` then reads the DEF's wires,
the LEFs, the route guides and the global router's congestion report and writes
build/zero_point/layout/routing.tsv.

openroad cannot read 6_final.odb, which was written with a newer database schema
(0.139 against the 0.129 that it reads), so the script reads final.def. The layout
tool wrote that DEF from the same database, and both grades' sign-offs took it. The
timing sessions find no loaded net without parasitics, and their design WNS matches
the sign-off reports (+32.242 ps and +94.742 ps of func setup at SS at 937.5 ps and
1000 ps, +7.346 ps of hold at FF). From the three logs, in that order::

    zero_point_base: 971 drivers without parasitics, 0 of them with a load
    zero_point_base: design setup WNS 32.2 ps
    zero_point_base: design setup WNS 94.7 ps
    zero_point_base: design hold WNS 7.3 ps

The 15 flops
------------

The flops are SDFHx1 cells in a box from (242.89, 5.67) to (255.31, 39.69) um, east of
the output buffer. Places are lower left corners, and a pin's place is the centre
of its shapes. Each D net has one load, the D pin.

==== ==================== ================ ====== ================ ========== =================================
Byte Flop                 Place (um)       Orient D pin (um)       D net      Driver (cell, place in um)
==== ==================== ================ ====== ================ ========== =================================
1    ``out_data_q[15]``   (249.86, 5.67)   MX     (250.22, 5.80)   _049449_   _098147_ (INVx1, 249.48, 6.75)
2    ``out_data_q[23]``   (245.65, 8.37)   MX     (246.01, 8.51)   _049477_   _098175_ (INVx1, 244.57, 8.91)
3    ``out_data_q[31]``   (243.76, 13.23)  R180   (244.75, 13.37)  _049505_   _098203_ (INVx1, 243.16, 14.58)
4    ``out_data_q[39]``   (251.96, 17.01)  MX     (252.32, 17.15)  _049533_   _098231_ (INVx1, 249.53, 17.82)
5    ``out_data_q[47]``   (250.83, 11.61)  MX     (251.19, 11.75)  _049553_   _098251_ (AO221x1, 249.97, 11.88)
6    ``out_data_q[55]``   (242.89, 17.01)  MX     (243.25, 17.15)  _049581_   _098279_ (INVx1, 242.73, 19.44)
7    ``out_data_q[63]``   (251.80, 21.60)  R0     (252.16, 21.74)  _058050_   _106098_ (INVx1, 250.29, 21.60)
8    ``out_data_q[71]``   (251.64, 25.38)  R0     (252.00, 25.52)  _058078_   _106126_ (INVx1, 244.62, 25.38)
9    ``out_data_q[79]``   (252.72, 28.35)  MX     (253.08, 28.49)  _058106_   _106154_ (INVx1, 249.16, 28.62)
10   ``out_data_q[87]``   (253.75, 29.16)  R0     (254.11, 29.30)  _058134_   _106182_ (INVx1, 251.91, 29.97)
11   ``out_data_q[95]``   (252.40, 31.86)  R0     (252.76, 32.00)  _058162_   _106210_ (INVx1, 247.81, 32.67)
12   ``out_data_q[103]``  (253.80, 32.40)  R0     (254.16, 32.54)  _058190_   _106238_ (INVx1, 253.80, 33.75)
13   ``out_data_q[111]``  (253.96, 36.45)  MX     (254.32, 36.59)  _058210_   _106258_ (AO221x1, 252.45, 36.45)
14   ``out_data_q[119]``  (253.37, 39.42)  R0     (253.73, 39.56)  _058230_   _106278_ (AO221x1, 251.10, 39.96)
15   ``out_data_q[127]``  (253.64, 36.99)  MX     (254.00, 37.13)  _058258_   _106306_ (INVx1, 248.89, 36.99)
==== ==================== ================ ====== ================ ========== =================================

Flop names are short here: each is ``u_stream.out_data_q[N]$_DFFE_PP_``. In twelve
bytes an INVx1 drives D, and its input net, the output of an OA331, carries the
masked data bit inverted. In bytes 5, 13 and 14 an AO221 drives D, so the inverted bit
is not at hand beside the flop.

FORMAT and its nets
-------------------

The register is ``u_cdc.cfg_format$_DFFE_PP_``, an SDFHx1 at (108.81, 47.25) um, and
its QN drives ``_005807_`` with ~FORMAT. Buffers and inverters from it give two more
nets. Distances are Manhattan, from the nearest pin of the net, driver or load, to
the nearest of the 15 D pins and to the flops' box.

========= ======== =========================== ===== ================================ ======= =====
Net       Carries  Driver                      Loads Load box (um)                    To D    To box
                                                                                      pin     (um)
                                                                                      (um)
========= ======== =========================== ===== ================================ ======= =====
_005807_  ~FORMAT  the register's QN           3     (109.69, 46.28) (139.58, 47.38)  120.9   109.9
_037998_  FORMAT   _086991_ (INVx1)            1     (109.48, 47.64)                  151.3   141.4
net8284   ~FORMAT  rebuffer8284 (BUFx3, 139.54 6     (139.79, 24.19) (191.79, 47.41)  59.3    51.1
                   46.17)
========= ======== =========================== ===== ================================ ======= =====

``_005807_`` loads the inverter, the buffer and the scan input of
``u_cdc.cfg_box_count[3]``. ``_037998_`` only feeds the register's own hold
multiplexer (AO32 ``_108173_``), so FORMAT in true polarity exists only beside the
register, 151 um from the flops. ``net8284`` loads the six XOR2 cells that flip the
sign bits, whose paths end in ``u_out.pack_red_q``, ``green_q`` and ``blue_q``. Four
of them lie at the east end of its box: ``_087198_`` (190.98, 24.19), ``_087199_``
(190.39, 24.19), ``_087699_`` (191.79, 38.23) and ``_087698_`` (191.79, 47.41) um.
The FORMAT pin nearest a D pin is therefore ~FORMAT at ``_087198_/A``, 59.3 um from
byte 6's D pin, and the one nearest the flops' box is ``_087699_/A``. Both lie on
the far side of the output buffer.

The output buffer and the spare groups
--------------------------------------

The macro nearest the flops, and the only one within 50 um of their box, is
``u_out.u_ram`` (fakeram_256x128, R0) from (212.38, 1.10) to (229.10, 85.10) um,
13.8 um west of the box. Its obstruction covers its whole box on M1, M2, M3 and M4,
so only M5, M6 and M7 cross it, and M6 is the only horizontal layer among them.

Groups 8, 17 and 27 stand east of the buffer, their centres about 16 um from its east
edge, and groups 7, 16 and 26 west of it at x 198.4 to 198.7 um, about 14 um from its
west edge. Group 37 is the next group north on the east side. A group's centre is
the mean of its gates' centres, as in the spare list, and the gap is Manhattan to
the flops' box.

===== ================ ==== ========
Group Centre (um)      Side Gap (um)
===== ================ ==== ========
7     (198.38, 12.64)  west 44.5
8     (245.06, 12.61)  east 0.0
16    (198.74, 35.34)  west 44.2
17    (245.03, 35.18)  east 0.0
26    (198.67, 58.19)  west 62.7
27    (244.87, 58.29)  east 18.6
37    (244.83, 80.97)  east 41.3
===== ================ ==== ========

Straight distance in um from each group's centre to each D pin. Groups 7, 8, 16, 17,
27 and 37 have gates within 50 um of at least one D pin, and group 26 has none
(build/zero_point/layout/spares.tsv lists the gates of each group in reach of each
pin).

==== ===== ===== ===== ===== ===== ===== =====
Byte g8    g17   g27   g37   g7    g16   g26
==== ===== ===== ===== ===== ===== ===== =====
1    8.5   29.8  52.8  75.4  52.3  59.4  73.5
2    4.2   26.7  49.8  72.5  47.8  54.4  68.6
3    0.8   21.8  44.9  67.6  46.4  51.0  64.3
4    8.6   19.5  41.8  64.3  54.1  56.6  67.5
5    6.2   24.2  47.0  69.5  52.8  57.5  70.1
6    4.9   18.1  41.2  63.8  45.1  48.1  60.6
7    11.6  15.2  37.3  59.7  54.5  55.1  64.7
8    14.7  11.9  33.5  55.9  55.1  54.2  62.5
9    17.8  10.5  30.9  53.1  56.9  54.8  62.0
10   19.0  10.8  30.4  52.5  58.2  55.7  62.5
11   20.9  8.4   27.5  49.6  57.7  54.1  60.1
12   21.9  9.5   27.4  49.3  59.2  55.5  61.1
13   25.7  9.4   23.7  45.4  60.9  55.6  59.7
14   28.3  9.7   20.7  42.4  61.5  55.2  58.1
15   26.1  9.2   23.1  44.8  60.8  55.3  59.2
==== ===== ===== ===== ===== ===== ===== =====

Each group holds one gate of each kind but two INVx2 and two NAND2x1, so no kind
reaches 15 in the groups in reach. Counts by master (tie cells left out):

======== =========================== ======================= ============== ==============
Master   In reach (7, 8, 16, 17, 27, Groups 7, 8, 16, 17,    East (8, 17,   West (7, 16,
         37)                         26, 27                  27)            26)
======== =========================== ======================= ============== ==============
OAI21x1  6                           6                       3              3
AOI21x1  6                           6                       3              3
AO22x1   6                           6                       3              3
NOR2x1   6                           6                       3              3
NAND2x1  12                          12                      6              6
INVx2    12                          12                      6              6
BUFx2    6                           6                       3              3
SDFHx1   6                           6                       3              3
======== =========================== ======================= ============== ==============

Slack into the 15 D pins
------------------------

Func mode, sign-off parasitics. Setup is at SS and hold at FF. Levels count the cells
between the start flop and the D pin. Every worst setup path starts at
``u_stream.skid_count_q[0]$_DFFE_PP_/QN``. Every worst hold path starts at the
byte's own skid register, ``u_stream.skid_q[i][N]`` with i given in the table.

==== ========= ========= ====== ========= ====== ==========
Byte Setup     Setup     Setup  Hold FF   Hold   Hold start
     937.5 ps  1000 ps   levels (ps)      levels skid_q[i]
     (ps)      (ps)
==== ========= ========= ====== ========= ====== ==========
1    +217.0    +279.5    13     +45.8     3      1
2    +264.4    +326.9    12     +36.1     2      0
3    +259.9    +322.4    12     +39.2     2      0
4    +299.3    +361.8    11     +47.4     2      0
5    +263.6    +326.1    11     +36.2     2      0
6    +275.3    +337.8    12     +39.0     2      0
7    +213.7    +276.2    13     +49.0     2      0
8    +299.1    +361.6    11     +48.4     2      0
9    +204.2    +266.7    12     +46.3     2      0
10   +240.6    +303.1    12     +45.4     2      2
11   +247.4    +309.9    12     +47.2     2      2
12   +283.9    +346.4    10     +41.6     2      1
13   +249.6    +312.1    10     +38.0     2      1
14   +240.9    +303.4    10     +41.2     2      1
15   +233.9    +296.4    12     +45.2     2      2
==== ========= ========= ====== ========= ====== ==========

At 937.5 ps the required time at these D pins is 1115 to 1142 ps at SS, and
FORMAT leaves the register's QN at 392.5 ps, so a new path from the register to a
D pin has about 720 to 750 ps for its wire and cells. At FF, QN switches at 187.4 ps
against a hold requirement of 146 to 155 ps at the D pins, 32 ps or more ahead
before any wire or gate.

FORMAT's existing loads end at 54 endpoints. Their setup slack at SS at 937.5 ps:

=================================== ========= ==========
Endpoints                           Count     Setup (ps)
=================================== ========= ==========
``u_out.pack_red_q``                48        +413.2 to +520.0
``u_out.green_q[7]``, ``[15]``      2         +554.5, +554.7
``u_out.blue_q[7]``, ``[15]``       2         +565.9, +568.4
``u_cdc.cfg_format`` (its own D)    1         +673.5
``u_cdc.cfg_box_count[3]`` (SI)     1         +743.4
=================================== ========= ==========

At 1000 ps each is 62.5 ps larger (+475.7 ps at worst). The worst hold slack of these
endpoints at FF is +40.8 ps, on the scan input of ``u_cdc.cfg_box_count[3]``.

Routing around the buffer and the flops
---------------------------------------

Shares are of the track length in each window on the layer's preferred tracks. A
track counts as used along a shape, widened by the layer's spacing, where a wire of
least width on that track would come within that spacing of the shape (the clock
nets' rule has twice the spacing). The shapes are the routed wires and vias, the
power grid, the cells' M1 pins and obstructions, and the SRAM's obstructions. The
guide column counts one track for each net in each gcell that its route guides
cover on the layer.

======== ============================ ==================================================
Window   Box (um)                     Extent
======== ============================ ==================================================
flops    (222.89, 0.00) (257.63,      the flops' box grown by 20 um, cut at the die edge
         59.69)
crossing (198.38, 5.67) (255.31,      from groups 7, 16 and 26 to the flops' east edge
         58.19)
band     (212.38, 5.67) (229.10,      over the buffer, between the crossing's edges
         58.19)
buffer   (212.38, 1.10) (229.10,      over the whole buffer
         85.10)
format   (191.79, 5.67) (255.31,      from ``_087699_/A``, the FORMAT pin nearest the
         39.69)                       box, to the flops
======== ============================ ==================================================

===== ==== ======== ======== ========= ======== ======== ========
Layer Dir  flops    flops    crossing  band     band     format
           used     guide    used      used     guide    used
===== ==== ======== ======== ========= ======== ======== ========
M1    V    62.8%    6.7%     73.2%     100%     0.0%     76.0%
M2    H    35.1%    11.9%    46.0%     100%     0.0%     45.6%
M3    V    27.9%    16.2%    42.7%     100%     0.0%     43.2%
M4    H    26.1%    12.6%    39.6%     100%     0.3%     39.1%
M5    V    9.1%     5.4%     13.0%     3.7%     1.4%     13.3%
M6    H    11.0%    13.8%    12.7%     26.6%    27.3%    16.6%
M7    V    2.0%     4.1%     2.3%      0.2%     0.9%     2.7%
===== ==== ======== ======== ========= ======== ======== ========

The SRAM's obstruction takes 17.6% of M1 to M4 in the flops window and 29.5% in the
crossing. Around the flops, signal wires take 6.8% of M2, 9.8% of M3 and 7.8% of M4,
and the M1 and M2 rails take 15.0% and 10.7%. Over the buffer, signal wires use
26.5% of M6 in the band (820 tracks) and under 1% of M5 and M7. The global router's
report lists two overflowing gcells, at (144.21, 91.77) and (133.38, 100.32) um, and
neither lies in a window. build/zero_point/layout/routing.tsv also splits each share
into signal, power, cells and SRAM.

What the selects can use
------------------------

With X the present D net (data and keep), each select must give X + ~keep·FORMAT.
Four forms fit the spare kinds, one select each:

========================================= =================== ===========================
Form                                      Spares              Inputs
========================================= =================== ===========================
OAI21 (keep, ~FORMAT; ~X)                 OAI21x1             keep, ~FORMAT, ~X
AOI21 (keep, ~X; NOR2 (keep, FORMAT))     AOI21x1, NOR2x1     keep, FORMAT, ~X
NAND2 (~X, NAND2 (~keep, FORMAT))         two NAND2x1         ~keep, FORMAT, ~X
AO22 (X, X; ~keep, FORMAT)                AO22x1              X, ~keep, FORMAT
========================================= =================== ===========================

A group can therefore make four selects at most. If a single ~FORMAT wire is
brought over, each group spends one INVx2 on FORMAT and has one left for ~keep. That
limits a group to three selects, unless the bytes' own nets carry ~keep or FORMAT is
brought over in both polarities. Bytes 5, 13 and 14 have no ~X net, so each takes
the AO22 form or spends an inverter. The east groups 8, 17, 27 and 37 then hold 12
selects, or 16 with four each, against 15. This run did not look for the nets that
carry keep[k] or ~keep[k] in each byte's read multiplexer, so which count holds is
left to the change list.

By distance, group 8 is the nearest for bytes 1 to 7 (0.8 to 11.6 um) and group 17
for bytes 8 to 15 (8.4 to 11.9 um). With four selects a group, one assignment that
keeps to the east side, and puts one of bytes 5, 13 and 14 on each AO22, is:

===== ============== ====================== =============================================
Group Bytes          Distance to D pin (um) Route of the select's own nets
===== ============== ====================== =============================================
8     1, 2, 3, 5     0.8 to 8.5             local, within the flops window
17    4, 6, 7, 13    9.4 to 19.5            local
27    8, 9, 10, 14   20.7 to 33.5           north about 19 to 33 um on M5 or M7
37    11, 12, 15     44.8 to 49.6           north about 44 to 49 um on M5 or M7
===== ============== ====================== =============================================

With three selects a group, the east groups take 12, and group 7 can take three of
bytes 2, 3 and 6 (45.1 to 47.8 um), whose nets would then cross the buffer on M6.
Group 16 reaches byte 6 alone (48.1 um), and group 26 reaches no D pin within
50 um.

~FORMAT comes from ``net8284``. From ``_087699_/A`` at (191.79, 38.23) um a wire
runs east over the buffer on M6 to the east column at x 245 um (53 um), then north
and south on M5 or M7 to groups 8 (y 12.6 um), 17, 27 (y 58.3 um) and 37 (y 81.0 um),
about 68 um more. Group 16, centred at (198.74, 35.34) um, lies about 10 um from that
pin, and its BUFx2 can drive the crossing, so that the XOR2 loads see one more pin
rather than the new wire. Those loads have +413.2 ps of setup slack at 937.5 ps. In
the band, 73% of the M6 track length is free for the crossing.

Each select adds a gate on the data path, whose worst setup slack into these pins is
+204.2 ps at 937.5 ps (byte 9), and groups 27 and 37 add about 20 to 50 um of wire
each way. Hold into these pins is at +36.1 ps or more. The change list's timing has to
confirm both.

Checks and what was not checked
-------------------------------

``make zero-point-base-selftest`` gives the script a copy of the DEF with
``u_stream.out_data_q`` renamed, a timing session without a SPEF file, and the
routing script the floorplan DEF, which has no routed net. Each run exits 1 with a
FAIL line, and the target checks each message::

    FAIL zero_point_base: no flop u_stream.out_data_q\[15\]$_DFFE_PP_ in the layout
    FAIL zero_point_base: no file build/zero_point/selftest/none.spef (SPEF_FILE)
    FAIL zero_point_routing: /work/wt_base/build/flow/2_floorplan.def: no routed net

Left open:

- The nets of keep[k] and ~keep[k] were not identified, so the count of selects per
  group is given as a bound.
- No new path was timed. The budget above is the required time less FORMAT's
  arrival at QN, before any wire or gate.
- The routing shares ignore end-of-line and cut rules, so they count tracks, not
  legal routes. The guide column follows the route guides, which also carry pin
  access boxes on the low layers.
- build/flow/6_final.v in this build folder is older than final.def and has no
  ``u_cdc.cfg_format``, so the net names here come from the DEF. The results folder's
  6_final.v, written with the final database, does have the register.
