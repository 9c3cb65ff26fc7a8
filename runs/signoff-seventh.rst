Seventh whole sign-off: release 1.1
===================================

The seventh whole sign-off is release 1.1's release run. A fresh clone of
commit 9e091e9, with build/ linked to an empty folder, ran ``make release``:
synthesis with the clock gates, every layout stage with the post-route ECO
stage, the GDS, the views, the whole sign-off at fifteen jobs without
``--record``, the project's own checks, then ``signoff run
signoff/ulverston_crf.toml --release`` and the record of the hand-off files
(doc/release.rst). The sign-off's last lines::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 188 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulverston_crf: 31 passed; not applicable: frozen, antenna, levels

The release run, ``signoff run signoff/ulverston_crf.toml -j 15 --release
--out build/signoff/release``, ran every check again on the same build with
the release bars and ended::

    PASS  faults       10 of 10 items passed, 196 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulverston_crf: 31 passed; not applicable: frozen, antenna, levels

Its report.json has ``release`` true. ``make release`` took 85 minutes from
the empty build folder to doc/release.rst, with a clean clone running
``.ci/run`` beside it for 21 of those minutes. The FAIL lines in the log of
the own checks are the self-tests' wrong inputs, each of which must fail.

The build is run 38's. Its final DEF has the same MD5 as the working build's
(c5b14eed6aac6373b055b4fde17666ab), and ``record`` found each of its 17 main
figures equal to runs/signoff.csv, which the ``--record`` run on run 38's
layout wrote. The GDS, written with the fixed date, has the same SHA-256 in
both builds (1cc13a64d0285fa823cccfb1ee0172fb4667f0b563c6a852c074f3c5e3c2f143),
and the seven committed views equal the rebuilt ones. The ECO stage found no
failing end and passed the routed database on unchanged::

    ECO: no setup or hold failure in func or shift at slow fast; 5_3_fillcell.odb passed on unchanged

Timing by mode and corner
-------------------------

====== ======= ============ ============ =====
Mode   Corner  Setup (ps)   Hold (ps)    TNS
====== ======= ============ ============ =====
func   SS      +27.2        +19.7        0
func   TT      +205.6       +13.9        0
func   FF      +283.6       +6.1         0
shift  SS      +615.3       +19.7        0
shift  TT      +748.4       +13.9        0
shift  FF      +823.6       +6.1         0
====== ======= ============ ============ =====

The worst hold is at FF, from ``u_bank[4].wdata_q[0]`` into the SRAM's
``wd_in[0]``. The worst setup and hold path of each mode and corner, from the
release build's whole sign-off report (``scripts/worst_paths.py``, added after
this record was first written):

========= ========== ========= ============== ======================================= ===========================================
Mode      Corner     Check     Slack (ps)     Start                                   End
========= ========== ========= ============== ======================================= ===========================================
func      SS         setup     +27.2          ``u_cdc.cfg_scale_b[9]$_DFFE_PP_/QN``   ``u_norm.s3_high_q[5][19]$_DFF_P_/D``
func      SS         hold      +19.7          ``u_lane[1].send_valid_q$_DFFE_PP_/QN`` ``u_lane[1].out_pix0_q[2][9]$_DFFE_PP_/SI``
func      TT         setup     +205.6         ``m_axis_tready``                       ``u_stream.credit_q[2]$_DFFE_PP_/D``
func      TT         hold      +13.9          ``u_lane[1].send_valid_q$_DFFE_PP_/QN`` ``u_lane[1].out_pix0_q[2][9]$_DFFE_PP_/SI``
func      FF         setup     +283.6         ``m_axis_tready``                       ``u_stream.credit_q[2]$_DFFE_PP_/D``
func      FF         hold      +6.1           ``u_bank[4].wdata_q[0]$_DFF_P_/QN``     ``u_bank[4].u_ram/wd_in[0]``
shift     SS         setup     +615.2         ``u_regs.reg_scale_b[4]$_DFFE_PP_/QN``  ``u_cdc.cfg_scale_b[4]$_DFFE_PP_/D``
shift     SS         hold      +19.7          ``u_lane[1].send_valid_q$_DFFE_PP_/QN`` ``u_lane[1].out_pix0_q[2][9]$_DFFE_PP_/SI``
shift     TT         setup     +748.4         ``u_regs.reg_scale_b[4]$_DFFE_PP_/QN``  ``u_cdc.cfg_scale_b[4]$_DFFE_PP_/D``
shift     TT         hold      +13.9          ``u_lane[1].send_valid_q$_DFFE_PP_/QN`` ``u_lane[1].out_pix0_q[2][9]$_DFFE_PP_/SI``
shift     FF         setup     +823.6         ``u_regs.reg_scale_b[4]$_DFFE_PP_/QN``  ``u_cdc.cfg_scale_b[4]$_DFFE_PP_/D``
shift     FF         hold      +6.1           ``u_bank[4].wdata_q[0]$_DFF_P_/QN``     ``u_bank[4].u_ram/wd_in[0]``
========= ========== ========= ============== ======================================= ===========================================

Own checks
----------

==================== =====================================================================
Check                Result
==================== =====================================================================
grant-loop           +270.9 ps at SS; paths from loop_mask_q +117.3 ps or more; 1,780 gate
                     enables checked, none reached from the loop
gating-slack         setup +87.6 ps (func SS), hold +44.8 ps (func FF); its self-test failed
                     on 950 ps of uncertainty
vt-share             SLVT 2.4%
layout-check         frozen die and core, 1,033 pins on their edges, 1,780 gates with their
                     test enable on scan_en, 8 chains
four-state           RTL: control outputs known from reset
four-state-netlist   18,722 registers, 14,850 behind 1,780 gates, nothing that the RTL knows
                     unknown in the netlist
lane-clock           2 runs
handoff-sdc-check    4 SDCs within 0.4 ps of the sign-off
liberty-check        1.684 ps optimistic, 17.099 ps pessimistic
views-selftest       both view checks failed on their wrong inputs
scan-shift           8 chains, 18,714 flops, each as long as listed
==================== =====================================================================

At commit 9e091e9, ``make check-selftest``, a CI step that ``make release``
does not run, stopped in its bad-input builder, which looked for a pin written
PLACED where the fixed pins are now written FIXED. The commit after it reads
both, and ``.ci/run`` on a clean clone of that commit passed its 11 steps.
