Release 1.2: the unsigned output as a functional ECO (run 40)
==============================================================

Release 1.2 adds FORMAT.OUT_UNSIGNED to release 1.1's routed layout. The base is
release 1.1's final database, rebuilt by make from the tree, whose final DEF has
release 1.1's MD5 (c5b14eed6aac6373b055b4fde17666ab); the ECO stage checks it before
it starts.

Change list
-----------

The reference netlist, the patched RTL synthesized with release 1.1's settings, has
66,804 cells against 65,050 for release 1.1's RTL. The mapper restructured far more
than the change, so a cell-by-cell difference of the two netlists would be large.
``scripts/eco_changes.py`` compares functions instead. Over 65,536 random vectors it
found 54 ends whose next state differs, and 2 new registers::

    eco_changes: 18722 base registers, 18724 reference registers, 2 new, 0 gone
    eco_changes: 54 ends differ
    eco_changes: 48 cells (2 registers), 48 new nets, 11 pin moves

The 54 ends are bit 7 and bit 15 of the red packing registers of each lane and
slot (48), bits 7 and 15 of the green and blue delay registers (4), ``prdata_q[0]``
and ``pslverr_q``. The 48 cells of ``eco/format.changes`` are:

=========================================== ===== =============================================
Function                                    Cells Note
=========================================== ===== =============================================
Sign-bit inversion                          9     XOR2 on the six S5 sign bits; the red bits
                                                  feed three buffer trees each, and each tree
                                                  gets its own copy of the last cell
``u_cdc.cfg_format`` and its START load     3     the flop, AO32 hold multiplexer with the
                                                  reset, one inverter
``u_regs.reg_format``, its write decode     23    the flop, its output inverter and the decode
and the refusal while BUSY                        of a write to 0x054 when not BUSY, which
                                                  ``pslverr_q`` shares
Read data bit 0 and ``pslverr_q``           13    8 and 5 cells of their own, down to nets
                                                  that the base has
=========================================== ===== =============================================

Each red sign bit reached its 24 packing registers through three buffer trees, each
fed by its own inverter or buffer from the S5 flop, and every load of each tree
needed the new function but the scan input of the next flop in the chain. The
generator therefore drives each tree's root net from a copy of the XOR, moves the
old driver and the scan input onto a new net, and leaves the 48 registers' data pins
on their nets and routes. The same holds for the green and blue delay registers,
``prdata_q[0]`` and ``pslverr_q``. The 11 old drivers keep their places and are left
without loads, because no base cell may be removed.

The decode of the FORMAT write takes 21 cells besides the flop and its inverter, because the reference netlist
computes it from nets that the base does not have, and the generator copies the
reference's cone down to the first nets that the base has. The review's estimate of
about 20 cells for the whole change assumed a change written by hand.

Stage
-----

``flow/functional_eco.tcl`` locked the 83,005 base cells, applied the list, clocked
``u_cdc.cfg_format`` from ``clknet_leaf_239_core_clk`` (driver 1.8 um away) and
``u_regs.reg_format`` from ``clknet_leaf_24_pclk`` (5.9 um), both ungated leaves,
stitched them into chain 5 after ``u_norm.s4_int_q[0][5]`` and chain 7 after
``u_cdc.core_alive_q``, took out 3,440 fill cells within 4 um of the new cells,
legalized the new cells alone, routed the 146 changed nets with 0 violations and
filled again. No base cell moved. No mode and corner missed its aim, so no repair
ran. The stage's own timing, on its own extraction of the base and of the ECO:

====== ====== ============ ============ ============ ============
Mode   Corner Setup, base  Setup, ECO   Hold, base   Hold, ECO
====== ====== ============ ============ ============ ============
func   SS     +19.76       +19.15       +20.56       +20.57
shift  SS     +605.59      +605.79      +20.56       +20.57
func   FF     +273.75      +273.67      +9.22        +9.22
shift  FF     +818.55      +818.63      +9.22        +9.22
====== ====== ============ ============ ============ ============

Two faults of the stage were found by the ECO's first whole sign-off and fixed
before the second: 6,962 supply pins of the new cells and fill were on no net,
because the floorplan's supply rules are not kept in the database and the held
supply nets refused the connection (grid and ir failed), and three new cells read
``apb_paddr[5]``, ``[6]`` and ``[7]`` on the ports' own nets, ahead of their port
buffers (electrical failed). The stage now ties the supplies and stops on a loose
supply pin, and the generator takes a port buffer's output instead of a port's net.
The netlist of the first build also carried the tap cells, which stopped the
netlist's four-state run; the stage now writes it as the flow does.

Whole sign-off
--------------

The ECO configuration's whole sign-off ran on this layout with ``--record``::

    SIGNOFF FAIL ulverston_crf-eco (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

``rebuilt`` failed because the views in views/1.2 had been committed from the
first build of the ECO, before the port buffer fix moved the clock's mean arrival
by 0.2 ps. They were taken again from this build, and ``signoff run --only
rebuilt`` then passed 7 of 7. Every other check passed, among them equivalence with
the reference netlist, the RTL comparison with the patched RTL, frozen (6 of 6,
the clock tree with its two excepted sinks), goals (20 of 20) and faults (12 of
12). The frozen check's figures:

===================== ======= ======
Figure                ECO     Limit
===================== ======= ======
cells_added           48      60
cells_removed         0       0
cells_resized         0       0
cells_moved           0       0
nets_rerouted         146     200
===================== ======= ======

Slack against release 1.1's seventh whole sign-off, TNS 0 everywhere:

====== ====== ============ ============ ============ ============
Mode   Corner Setup, 1.1   Setup, 1.2   Hold, 1.1    Hold, 1.2
====== ====== ============ ============ ============ ============
func   SS     +27.248      +27.258      +19.682      +19.688
func   TT     +205.586     +205.808     +13.861      +13.865
func   FF     +283.596     +283.622     +6.078       +6.078
shift  SS     +615.252     +615.351     +19.682      +19.688
shift  TT     +748.382     +748.436     +13.861      +13.865
shift  FF     +823.587     +823.613     +6.078       +6.078
====== ====== ============ ============ ============ ============

========= ========== ========= ============== ======================================= ===========================================
Mode      Corner     Check     Slack (ps)     Start                                   End
========= ========== ========= ============== ======================================= ===========================================
func      SS         setup     +27.3          ``u_cdc.cfg_scale_b[9]$_DFFE_PP_/QN``   ``u_norm.s3_high_q[5][19]$_DFF_P_/D``
func      SS         hold      +19.7          ``u_lane[1].send_valid_q$_DFFE_PP_/QN`` ``u_lane[1].out_pix0_q[2][9]$_DFFE_PP_/SI``
func      TT         setup     +205.8         ``m_axis_tready``                       ``u_stream.credit_q[2]$_DFFE_PP_/D``
func      TT         hold      +13.9          ``u_lane[1].send_valid_q$_DFFE_PP_/QN`` ``u_lane[1].out_pix0_q[2][9]$_DFFE_PP_/SI``
func      FF         setup     +283.6         ``m_axis_tready``                       ``u_stream.credit_q[2]$_DFFE_PP_/D``
func      FF         hold      +6.1           ``u_bank[4].wdata_q[0]$_DFF_P_/QN``     ``u_bank[4].u_ram/wd_in[0]``
shift     SS         setup     +615.3         ``u_regs.reg_scale_b[4]$_DFFE_PP_/QN``  ``u_cdc.cfg_scale_b[4]$_DFFE_PP_/D``
shift     SS         hold      +19.7          ``u_lane[1].send_valid_q$_DFFE_PP_/QN`` ``u_lane[1].out_pix0_q[2][9]$_DFFE_PP_/SI``
shift     TT         setup     +748.4         ``u_regs.reg_scale_b[4]$_DFFE_PP_/QN``  ``u_cdc.cfg_scale_b[4]$_DFFE_PP_/D``
shift     TT         hold      +13.9          ``u_lane[1].send_valid_q$_DFFE_PP_/QN`` ``u_lane[1].out_pix0_q[2][9]$_DFFE_PP_/SI``
shift     FF         setup     +823.6         ``u_regs.reg_scale_b[4]$_DFFE_PP_/QN``  ``u_cdc.cfg_scale_b[4]$_DFFE_PP_/D``
shift     FF         hold      +6.1           ``u_bank[4].wdata_q[0]$_DFF_P_/QN``     ``u_bank[4].u_ram/wd_in[0]``
========= ========== ========= ============== ======================================= ===========================================

The worst paths are release 1.1's. Against release 1.1's recorded figures, 15 of
the record check's 17 figures lie within its window. ``synth_cells`` is 66,804
against 65,050, because it counts the reference netlist, and
``excepted_endpoints`` is 7,876 against 7,856, because the new registers fall
under the existing crossing, reset and scan exceptions (the first whole run,
without ``--record``, failed ``record`` on these two alone). The run then wrote
the ECO's own figures to runs/signoff.csv. The insertion delays moved by less
than 0.05 ps, and power on the workload at TT from 73.304 to 73.312 mW.

Own checks on the ECO's layout
------------------------------

``make eco-own-checks`` on this layout, with the whole sign-off's parasitics, took
19 minutes, and every check passed:

===================== =============================================================
Check                 Result
===================== =============================================================
grant-loop            +270.9 ps at SS; every path from ``loop_mask_q`` +117.3 ps or
                      more; 1,780 gate enables checked, none reached from the loop
gating-slack          setup +87.6 ps (func SS), hold +44.8 ps (func FF); its
                      self-test failed on 950 ps of uncertainty
vt-share              SLVT 2.4%
layout-check          frozen die and core, pins on their edges, 8 chains of 18,716
                      flops, 1,780 gates with their test enable on scan_en, and each
                      new register clocked from its port with no clock gate on the
                      way (7 cells for ``cfg_format``, 3 for ``reg_format``)
eco-layout-selftest   the layout check failed on ``cfg_format`` clocked behind a gate
eco-stage-selftest    the stage stopped on a base cell moved by one site
four-state            the patched RTL: control outputs known from reset
four-state-netlist    18,724 registers, 14,850 behind 1,780 gates, nothing that the
                      patched RTL knows unknown in the ECO's netlist
eco-lane-clock        2 runs of the patched copy
eco-handoff-sdc-check 4 SDCs within 1.0 ps of the sign-off
eco-liberty-check     1.687 ps optimistic, 19.409 ps pessimistic
eco-changes-check     eco/format.changes is what the two netlists give
scan-shift            8 chains, 18,716 flops, each as long as listed
===================== =============================================================

Paths through the new cells
---------------------------

The stage judged the new paths only after routing, by each scene's worst slack.
``make eco-paths``, added after the release build had started and run on the working
build, reports the worst path through any of the 48 new cells from the sign-off's
parasitics in the func mode (its self-test fails on release 1.1's layout, which lacks
the cells)::

    eco paths: func SS setup: worst 452.3 ps, u_cdc.start_load_q$_DFF_P_/QN to u_cdc.cfg_format$_DFFE_PP_/D, through 48 new cells
    eco paths: func SS hold: worst 74.0 ps, u_regs.reg_format$_DFFE_PP_/QN to u_regs.reg_scale_b[13]$_DFFE_PP_/SI, through 48 new cells
    eco paths: func FF setup: worst 721.9 ps, u_cdc.start_load_q$_DFF_P_/QN to u_cdc.cfg_format$_DFFE_PP_/D, through 48 new cells
    eco paths: func FF hold: worst 26.3 ps, u_regs.reg_format$_DFFE_PP_/QN to u_regs.reg_scale_b[13]$_DFFE_PP_/SI, through 48 new cells

The new paths are far from the block's worst (+27.3 ps setup at SS, +6.1 ps hold at
FF), so the ECO moved no worst path.

Release build
-------------

``make release`` ran from a fresh clone of commit d05729b, with build/ linked to an
empty folder, in 133 minutes. It built release 1.1's layout, whose final DEF had
release 1.1's MD5, and ran release 1.1's whole sign-off and own checks on it. It then
built the reference netlist, the ECO, its views and its whole sign-off and own checks,
and the release run on the ECO configuration::

    SIGNOFF PASS ulverston_crf: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ulverston_crf-eco: 32 passed; not applicable: antenna, levels
    (release run) verdict PASS, release true

The ECO's final DEF (MD5 4a840d6c...) and GDS (SHA-256 54aff6ed9fd0e513...) equal the
working build's, and its six views equal those in views/1.2. The ECO's record
passed 17 of 17 against runs/signoff.csv, its goals 20 of 20, its faults 12 of 12,
and its frozen check 6 of 6. Every own check of both layouts passed.

The last step of ``make release``, the release record, then stopped, because
scripts/release_manifest.py looked for the results of the base's view checks
(``liberty-check``, ``handoff-sdc-check``) for release 1.2's views, which the ECO's
own checks name ``eco-liberty-check`` and ``eco-handoff-sdc-check``. The next commits
give the record those names, and doc/release-1.2.rst was then written at commit
0c41e25 from that build's reports, by that step alone. A full ``make release`` of
the later commit has not run.
