Release 1.4: zero-point padding as a metal-only ECO (runs 46 to 48)
====================================================================

Release 1.4 gives every pad byte of the output stream the zero point of the
frame's format with spare cells alone, on release 1.3's routed database. The
base is release 1.3's final database, rebuilt by make from the tree; the stage
stops unless the final DEF has release 1.3's SHA-256 (613664936072...). The
layout figures that placed the selects are in the run record "Release 1.4 base
reading".

Change list
-----------

The reference netlist, the patched RTL synthesized with release 1.3's settings,
has 67,679 cells against the base synthesis's 67,661. ``make eco-changes``
(scripts/spare_changes.py) simulates the next state of every register of both
netlists over 16,384 random vectors: exactly 15 registers differ, bit 7 of bytes
1 to 15 of ``u_stream.out_data_q``, and no output port or SRAM pin. The one
register whose value covers every difference is ``u_cdc.cfg_format``. For each
flop the generator then finds the base nets that carry the byte's pad or keep
bit, and maps the select onto the spare masters with one of a few recipes, for
example one OAI21 on the keep bit, the complemented format and the old data, or
an AOI21 and a NAND2 on the pad bit and the format. Twelve of the old D drivers
are inverters; the select reads the inverter's input, and the inverter is left
in place with its output open. Bytes 5, 13 and 14 end in an AO221, whose output
the select reads; those drivers now drive the select instead of the D pin.
Byte 13's pad bit and byte 5's keep bit are carried by no single net, so one
spare NAND2 or NOR2 makes each from two nets of the byte's own cone. The
generator proves nothing: the sign-off's ``equiv`` check proves the ECO's
netlist equal to the reference netlist.

Each select takes the nearest group that can still build it, in the order that
leaves the most estimated setup slack at SS at 937.5 ps on the worst select. The
estimate is the base slack of the D pin (``make eco-changes`` times the base
first) less 60 ps for each cell on the data path and 2.6 ps for each um between
the group and the flop, the worst losses of the trials below.

Trials
------

Each trial is the ECO stage on the same base, timed by the stage at SS at
937.5 ps with the layout tool's own extraction, which reads the design's worst
path 16.8 ps lower than the sign-off does (+15.5 ps for +32.2 ps) and the 15 D
pins about 8 ps lower. The base's worst D pin of the 15 is +197.7 ps there.

===== ================================================ ====== ======== ======== =======
Trial Change                                           Routes Worst D  Design   Masks
                                                       on     pin (ps) WNS (ps) changed
===== ================================================ ====== ======== ======== =======
1     Nearest group first; each format polarity fed by M2-M7  -22.8    -22.8    13
      one spare buffer from its base net
2     Placed by the base's slack                       M2-M7  -66.6    -66.6    13
3     Slack model with data-path depth and a longer    M2-M7  +27.0    +15.5    13
      reach across the output buffer
4     Format fed through a chain of buffers, routes    M2-M5  -26.2    -26.2    9
      kept to M5, no select across the buffer
5     Pad and keep taps kept off the keep chain        M2-M5  -4.1     -4.1     9
6     Routes on M6 with selects across the buffer      M2-M6  +22.6    +15.5    13
7     As trial 5, the select 85 um away reading its    M2-M5  +36.7    +15.5    9
      base nets through spare buffers
===== ================================================ ====== ======== ======== =======

Trial 1 lost up to 231 ps into a D pin. The worst select was 57.7 um from its
flop. Its OA331x1 drove the long wire out to the spare (93 ps for the base's
40 ps), and the spare NAND2x1 drove it back (69 ps). Trial 2 chose by slack,
but the pad net of byte 2 that it tapped is driven by a NOR2x1 (remap11775)
that feeds the pad terms of four lower bytes, so the long branch slowed all of
them. The first partial sign-off of trial 3 passed ``slack``, ``frozen`` and
``equiv`` and failed ``electrical``. The slew at ``spare_g8_buf/A`` was 339 ps
against 320 ps, because the format net ``_037998_`` was carried 170 um from
``u_cdc`` to group 8. From trial 4 on, the format goes through a chain of spare
buffers, the first beside the source's driver, each driving at most about 60 um.

Trials 1 to 3 changed 13 masks, M1 to M7 and V1 to V6. The router had taken the
new routes onto M6 and M7, and it had rerouted about 20 nets next to them to
clear its own rule checks. In trial 4 the global router was held to M2 to M5
and the detailed router left M6 and M7 alone, so 9 masks changed. On M5 and
below the output buffer's obstruction (M1 to M4 over the whole SRAM) can't be
crossed, so the generator builds no select across a macro. With only the
groups east of the buffer, the groups beside the flops fill up, and some
selects go to groups 37 and 48, 50 to 85 um north. A tap on the keep chain
(``_049020_`` from remap11673, which feeds every lower byte's pad term) slowed
every byte below it. From trial 5 on, a pad or keep net that more than 16
registers read is tapped only by a group within 30 um of its driver. Trial 6
let the routes use M6 again, so that selects could sit west of the buffer. That
met the aim but changed 13 masks. Trial 7 kept trial 5's placement and mended its
one far select, byte 8's in group 48, 85 um away, as the plan allows, with two
spare buffers. One buffer sits beside the OA331 that drives the data and one
beside the inverter that drives the pad bit. That select went from +9.5 ps to
+77.9 ps, and the worst of the 15 is byte 10's at +36.7 ps.

Trial 7 is release 1.4's change list (run 47): 38 spare cells in 8 groups,
of which 8 are the format's chain and inverter and 2 the far select's buffers.

========= ===== ========================= ===== =================================
Byte (D)  Group Recipe                    Reach Slack at SS, 937.5 ps (stage)
                                          (um)
========= ===== ========================= ===== =================================
1 (15)    8     AOI21 and NAND2           11.8  +104.8
2 (23)    17    AOI21 and NAND2           27.5  +135.8
3 (31)    8     OAI21 on keep             1.8   +194.7
4 (39)    27    OAI21 on keep             48.5  +158.3
5 (47)    17    NOR2, inverter and OAI21  29.5  +116.0
6 (55)    27    AOI21 and NAND2           42.9  +135.3
7 (63)    8     inverter and AO22         16.1  +59.4
8 (71)    48    inverter and OAI21, two   85.2  +77.9
                buffers
9 (79)    8     NOR2, inverter and NAND2  23.8  +70.4
10 (87)   27    inverter and AO22         38.1  +36.7
11 (95)   27    NOR2, inverter and NAND2  34.0  +76.9
12 (103)  37    OAI21 on keep             57.6  +94.9
13 (111)  17    NAND2 and AO22            10.6  +111.0
14 (119)  37    NAND2 and AO22            50.2  +38.0
15 (127)  37    NOR2, inverter and NAND2  52.9  +66.2
========= ===== ========================= ===== =================================

The ECO stage
-------------

``flow/spare_eco.tcl`` locks every cell, fill included, and records its master,
place and orientation. It reconnects the spares' inputs from their tie cells,
moves the 15 D pins, and stops if any cell is added, removed, moved or resized.
It then destroys the wires of the touched nets only and routes them again, with
the global router held to M2 to M5. It runs no repair. ``make eco-stage-selftest``
moves ``spare_g8_oai`` by one site before the change list is applied and sees
the stage stop. In run 47 the stage touched 95 nets, and the detailed router ended
with no violation.
