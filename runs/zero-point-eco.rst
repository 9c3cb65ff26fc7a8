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

Sign-off
--------

Run 47's whole sign-offs judge the ECO of trial 7 in the working build. The
1066.7 MHz configuration gave SIGNOFF PASS, 31 checks passed, with ``antenna``
(the kit has no antenna rules), ``levels`` (no hardened block) and ``record``
(the run wrote the configuration's first rows into runs/signoff.csv) not
applicable. The 1.0 GHz configuration's first whole run was stopped by the
machine's memory limit in its ``faults`` check, while a whole sign-off of the
base ran beside it. Every check before that one had passed. Its figures were
then recorded in a run of the checks that give them.

``frozen`` against release 1.3's final DEF: cells added, removed, moved and
resized 0, nets rerouted 95 (the goal is at most 150), and ports, clock tree,
placement, base layers, pins, pin order, outline and the M8, M9, V7 and V8
layers unchanged. ``equiv`` proved the ECO's netlist equal to the reference
netlist, and ``rtl`` matched it to the patched RTL.

Slack in ps by mode and corner, release 1.3's in brackets (TNS 0 everywhere):

====== ====== ================ ================ ================
Mode   Corner Setup, 937.5 ps  Setup, 1.0 GHz   Hold, both
====== ====== ================ ================ ================
func   SS     +32.2 [+32.2]    +94.7 [+94.7]     +16.6 [+16.6]
func   TT     +173.9 [+173.5]  +236.4 [+236.0]    +12.5 [+12.5]
func   FF     +234.6 [+234.2]  +297.1 [+296.7]    +7.3 [+7.3]
shift  SS     +632.8 [+632.8]  +632.8 [+632.8]  +16.6 [+16.6]
shift  TT     +759.8 [+759.8]  +759.8 [+759.8]  +12.5 [+12.5]
shift  FF     +830.1 [+830.1]  +830.1 [+830.1]  +7.3 [+7.3]
====== ====== ================ ================ ================

The worst paths are release 1.3's: the normalizer's stage 3 at SS, the ready
input into ``u_stream.out_user_q`` at TT and FF, and scan-in paths for hold.
The 15 changed D pins, timed with the sign-off's parasitics of the 1066.7 MHz
run (``make zero-point-base`` with ``ZERO_POINT_DEF`` on the ECO's DEF and
``ZERO_POINT_SPEF_DIR`` on that run's parasitics):

========= =============== =============== ==========
Byte (D)  Setup SS 937.5  Setup SS 1.0    Hold FF
========= =============== =============== ==========
1 (15)    +114.6          +177.1          +57.2
2 (23)    +149.2          +211.7          +63.8
3 (31)    +203.5          +266.0          +46.1
4 (39)    +176.1          +238.6          +79.2
5 (47)    +125.9          +188.4          +67.5
6 (55)    +150.6          +213.1          +71.4
7 (63)    +74.2           +136.7          +78.2
8 (71)    +91.7           +154.2          +108.5
9 (79)    +85.1           +147.6          +68.8
10 (87)   +53.4           +115.9          +87.6
11 (95)   +91.6           +154.1          +71.6
12 (103)  +108.4          +170.9          +80.1
13 (111)  +122.5          +185.0          +61.8
14 (119)  +58.4           +120.9          +87.5
15 (127)  +81.6           +144.1          +78.9
========= =============== =============== ==========

The format's new paths from ``u_cdc.cfg_format`` have +127.2 ps of setup at
SS at 937.5 ps, into byte 8's D pin, and +40.8 ps of hold at FF.

Against release 1.3's rows in runs/signoff.csv, the ECO's main figures at
937.5 ps are the same but for power, 78.912 mW against 78.907 mW (+0.01%),
the wire length, 567,806 um against 565,919 um (+0.33%), and the synthesis
figure, which counts the reference netlist (67,679 against 67,661). The IR
drop is 2.07% as before, and the clock skew 30.8 ps. Mutants on the patched
RTL and bench: 86.7%, with survivors 4, 12, 18 and 19 as in release 1.3, and
95.0% in the control draw at both periods, with survivor 112 alone. Mutant 99,
which release 1.3's control draw left alive at 1.0 GHz, was caught in both
grades by the patched bench; which run caught it was not read. The ``faults``
check caught all 15 planted faults, the three of release 1.4 among them.

Not run: a whole sign-off of the base's 1.0 GHz configuration on this tree
(its configuration files were split into shared parts and were read by
``signoff validate``). The base's 1066.7 MHz configuration on this tree gave
SIGNOFF PASS, 31 checks passed and ``record`` 17 of 17 against release 1.3's rows.

Release run
-----------

Run 48 is ``make release`` from a fresh clone of the release commit, with
build/ linked to an empty folder. It rebuilt release 1.3's layout with its
final DEF's SHA-256, and the ECO with the same final DEF (SHA-256
820cb6401c2e...) and GDS as run 47. Both ECO configurations' release runs
gave SIGNOFF PASS with 32 checks passed, ``record`` among them: the same
figures as run 47 within the record's window. The IR drop was 2.07% at
1066.7 MHz and 1.94% at 1.0 GHz, as in release 1.3. The own checks then
passed on the ECO's database at both periods, and the run wrote the release
record.
