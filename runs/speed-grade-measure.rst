Release 1.2's layout at the 1066.7 MHz grade's period
=====================================================

Release 1.2 is signed off at 1.0 GHz. The 1066.7 MHz grade shortens the core period
from 1000 ps to 937.5 ps, and constraints/func.sdc takes the period from
CORE_PERIOD_PS. This record times release 1.2's routed layout, unchanged, at both
periods with its own sign-off parasitics, so that each later fix can be chosen from
the paths that miss. Nothing in the layout or the RTL was changed.

Inputs and runs
---------------

The layout is the ECO's final DEF of the release build (MD5
4a840d6ca6499e42c5567f93e12354be), and the parasitics are those that the ECO's whole
sign-off extracted from it. ASAP7 has one set of extraction rules, so SS.spef and
FF.spef are the same file (MD5 49e4aa6ae0d3894525e5df05261bdae6). The release build
lay in /var/cache/ulverston/release12_build, written ``$RELEASE`` below::

    make period-paths PERIOD_DEF=$RELEASE/eco/layout/final.def \
      PERIOD_SPEF_DIR=$RELEASE/signoff/ulverston_crf-eco/parasitics
    make period-paths CORE_PERIOD_PS=1000 PERIOD_DEF=... PERIOD_SPEF_DIR=...
    make period-baseline PERIOD_DEF=... PERIOD_SPEF_DIR=...
    make period-paths-selftest PERIOD_DEF=... PERIOD_SPEF_DIR=... \
      PERIOD_OTHER_SPEF=$RELEASE/signoff/ulverston_crf/parasitics/SS.spef

Each run is one openroad session of ``scripts/period_paths.tcl`` at four threads,
for one mode at one corner: setup at SS and hold at FF, in func and in shift. It
reads the layout flow's Liberty files and the SRAM views, the DEF, the SPEF, the
committed SDC with the clocks propagated, and the SPEF again. It stops with a
``FAIL`` line if an input is missing, if a net with a load has no parasitics, or if
any of its reports finds no path. Its log, build/period/PERIOD/MODE_CORNER/run.log,
gives the worst and total negative slack, the failing endpoints by unit, the twenty
worst paths, the worst path of each port interface, the registers that
``m_axis_tready`` loads, the paths into the register that drives ``m_axis_tdata``
and the group ``grant_loop``. worst.tsv, endpoints.tsv and paths.rpt beside it hold
the twenty worst paths, every endpoint under the margin, and full reports of the
worst paths. ``make period-baseline`` is the func run at SS at 1000 ps, which also
counts the endpoints within 62.5 ps of failing (build/period/baseline).

Each run took about 3 minutes. The SPEF leaves out 366 drivers, and none of them has
a load. They are 254 unused read-data pins of the SRAMs, 98 full-adder carries, the 11
old drivers that the ECO left without loads, and three unused APB inputs. To time
another layout, you give its DEF and the folder of its sign-off parasitics in
PERIOD_DEF and PERIOD_SPEF_DIR.

The runs at 1000 ps match the ECO's whole sign-off, which recorded +27.258 ps of func
setup at SS, +6.078 ps of hold at FF and +615.351 ps of shift setup. They also time
as many endpoints as the sign-off's timing reports in each mode and corner (40,610
for func setup at SS).

Slack by mode and corner
------------------------

===== ====== ===== ======== ======== ======= ======== ======== ========
Mode  Corner Check WNS (ps) TNS (ps) Failing WNS (ps) TNS (ps) Failing
                   1000 ps  1000 ps  1000 ps 937.5 ps 937.5 ps 937.5 ps
===== ====== ===== ======== ======== ======= ======== ======== ========
func  SS     setup +27.258  0        0       -35.242  -998.710 68
func  FF     hold  +6.078   0        0       +6.078   0        0
shift SS     setup +615.351 0        0       +615.351 0        0
shift FF     hold  +6.078   0        0       +6.078   0        0
===== ====== ===== ======== ======== ======= ======== ======== ========

Each func setup path near failing moves by exactly 62.5 ps. At 1000 ps, 68 endpoints lie
within 62.5 ps of failing, the same 68 that fail at 937.5 ps, and their slack less
62.5 ps sums to the TNS above. The port budgets are fixed in picoseconds and the
clock tree does not move, so no path gains or loses anything else. Hold does not
depend on the period, and constraints/shift.sdc does not read CORE_PERIOD_PS, so the
other three rows do not change.

Failing endpoints by unit
-------------------------

Func setup at SS. The count at 1000 ps is of endpoints under +62.5 ps.

========== ======== ======== ====================================================================
Unit       937.5 ps 1000 ps  Registers (endpoints, worst slack at 937.5 ps)
========== ======== ======== ====================================================================
u_norm     43       43       ``s3_high_q`` (20, -35.2), ``s3_low_q`` (20, -30.9),
                             ``s4_int_q`` (3, -21.3)
u_lane[1]  13       13       ``top_q`` (4, -33.3), ``fall_q`` (7, -29.9), ``near_q`` (2, -12.2)
u_lane[2]  6        6        ``far_q`` (3, -17.3), ``fall_q`` (1, -12.5), ``near_q`` (2, -9.2)
u_lane[0]  5        5        ``top_q`` (2, -34.1), ``fall_q`` (2, -25.0), ``near_q`` (1, -18.5)
u_stream   1        1        ``credit_q[2]`` (1, -1.1)
========== ======== ======== ====================================================================

No other unit has a failing endpoint. Each of the 68 is the D pin of a flop, and none
is an SRAM pin, a clock gate enable or an output port.

Twenty worst paths at SS, func
------------------------------

From build/period/937.5/func_SS/worst.tsv. Every path starts at a flop's QN and ends
at a flop's D, and all are in the group ``core_clk``. Arrival is the data arrival at
D, depth the number of cells between the two flops, and launch and capture the clock
latencies at the two flops as timed (late for launch, early for capture). Skew is
capture less launch, before the clock reconvergence pessimism (CRPR) is given back.

==== ===== ======= ===== ====== ======= ===== ==== =================================== ===========================
Rank Slack Arrival Depth Launch Capture Skew  CRPR Start                               End
==== ===== ======= ===== ====== ======= ===== ==== =================================== ===========================
1    -35.2 1179    15    267.8  230.6   -37.2 19.6 ``u_cdc.cfg_scale_b[9]``            ``u_norm.s3_high_q[5][19]``
2    -34.1 1156    19    262.1  219.3   -42.8 25.7 ``u_lane[0].difference_wx_q[1][2]`` ``u_lane[0].top_q[1][14]``
3    -33.4 1171    19    269.3  229.2   -40.1 20.2 ``u_lane[1].difference_wx_q[1][2]`` ``u_lane[1].top_q[1][15]``
4    -31.9 1156    17    262.3  223.9   -38.4 24.3 ``u_lane[1].difference_wx_q[0][4]`` ``u_lane[1].top_q[0][15]``
5    -30.9 1150    16    271.5  230.1   -41.4 11.2 ``u_cdc.cfg_scale_r[1]``            ``u_norm.s3_low_q[0][19]``
6    -30.5 1181    16    267.8  227.3   -40.5 30.6 ``u_cdc.cfg_scale_b[4]``            ``u_norm.s3_low_q[2][20]``
7    -30.1 1159    19    267.8  230.9   -36.9 19.6 ``u_cdc.cfg_scale_b[9]``            ``u_norm.s3_high_q[5][14]``
8    -29.9 1157    19    267.0  227.2   -39.8 20.2 ``u_lane[1].twist_q[2][0]``         ``u_lane[1].fall_q[2][17]``
9    -29.4 1150    19    262.1  219.3   -42.8 25.7 ``u_lane[0].difference_wx_q[1][2]`` ``u_lane[0].top_q[1][15]``
10   -27.4 1162    13    271.9  231.7   -40.2 24.2 ``u_cdc.cfg_scale_g[11]``           ``u_norm.s3_high_q[4][19]``
11   -27.2 1155    19    269.3  229.2   -40.1 20.2 ``u_lane[1].difference_wx_q[1][2]`` ``u_lane[1].top_q[1][14]``
12   -25.0 1158    19    260.1  220.2   -39.9 20.2 ``u_lane[0].difference_wx_q[5][3]`` ``u_lane[0].fall_q[2][17]``
13   -24.7 1167    15    267.8  232.4   -35.4 19.6 ``u_cdc.cfg_scale_b[9]``            ``u_norm.s3_high_q[5][17]``
14   -24.5 1143    16    272.2  228.2   -44.0 11.2 ``u_cdc.cfg_scale_r[2]``            ``u_norm.s3_low_q[3][19]``
15   -23.2 1152    15    267.8  230.4   -37.4 19.6 ``u_cdc.cfg_scale_b[3]``            ``u_norm.s3_low_q[5][20]``
16   -22.2 1142    15    271.5  227.9   -43.6 11.2 ``u_cdc.cfg_scale_r[13]``           ``u_norm.s3_high_q[3][19]``
17   -22.1 1172    16    270.2  233.0   -37.2 24.2 ``u_norm.s2_diff_q[1][5]``          ``u_norm.s3_high_q[1][13]``
18   -21.4 1169    15    270.2  231.8   -38.4 24.2 ``u_norm.s2_diff_q[1][5]``          ``u_norm.s3_high_q[1][20]``
19   -21.3 1161    24    270.3  230.9   -39.4 30.0 ``u_norm.s3_high_q[5][0]``          ``u_norm.s4_int_q[5][10]``
20   -19.8 1170    12    270.5  233.8   -36.7 24.2 ``u_norm.s2_diff_q[1][8]``          ``u_norm.s3_low_q[1][20]``
==== ===== ======= ===== ====== ======= ===== ==== =================================== ===========================

Times are in ps. The arrival is read from the timer's JSON report, which gives four
significant digits, so it is rounded to 1 ps. The longest net on any of these paths is
7.1 um, and the flops' clock-to-QN delay is 58 to 116 ps.

Port paths
----------

Worst path of each interface at 937.5 ps, func setup at SS. The budgets count from the
mean clock arrival at the registers (470 ps outside for the stream, 510 ps for the
pass-through, 420 ps for AXI, and 2500 ps of pclk's 5000 ps for APB).

============ ========= ========== ============================ ===========================
Interface    Direction Slack (ps) Start                        End
============ ========= ========== ============================ ===========================
stream       input     -1.1       ``m_axis_tready``            ``u_stream.credit_q[2]``
stream       output    +191.2     ``u_core_reset_sync.sync_q`` ``m_axis_tvalid``
pass-through input     +132.0     ``pt_in_data[124]``          ``u_pt.stage1_data[124]``
pass-through output    +160.8     ``u_pt.stage2_data[249]``    ``pt_out_data[249]``
AXI          input     +22.0      ``m_axi_rvalid``             ``u_fill.burst_count_q[4]``
AXI          output    +193.7     ``u_fill.burst_addr_q[35]``  ``m_axi_araddr[39]``
APB          input     +989.7     ``apb_paddr[3]``             ``u_regs.reg_scale_r[14]``
APB          output    +1764.0    ``u_apb_reset_sync.sync_q``  ``apb_pready``
============ ========= ========== ============================ ===========================

Hold at FF is met on every interface, at +10.7 ps (APB, ``apb_psel`` into
``u_regs.xfer_q``) or more.

``m_axis_tready`` loads 19 register groups and the enables of 75 clock gates. Its
worst path is the one into the credit count, -1.1 ps at 937.5 ps and +61.4 ps at
1000 ps (abridged from paths.rpt)::

                      470.0  737.9 v input external delay
     1    1.7   17.4    3.7  741.5 v m_axis_tready (in)
     1    0.8   11.7   31.5  773.0 v input233/Y (BUFx2_ASAP7_75t_R)
     2    4.4   30.7   40.2  813.3 v hold13392/Y (BUFx2_ASAP7_75t_R)
     3    5.5   67.8   40.0  853.2 ^ _072904_/Y (NAND2x1_ASAP7_75t_SL)
     ...
     1    0.5   18.7   43.7 1117.0 v _099603_/Y (AO32x1_ASAP7_75t_R)
                18.7    0.0 1117.1 v u_stream.credit_q[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     ...
                23.5    1.3 1166.3 ^ u_stream.credit_q[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                      -28.0 1138.3   clock uncertainty
                        0.0 1138.3   clock reconvergence pessimism
                      -22.3 1116.0   library setup time

The next loads are ``u_stream.out_user_q`` (+26.2 ps), the enables of the clock gates
of synthesis (+32.1 ps), ``u_stream.plane_q`` (+57.5 ps) and ``u_out.state_q``
(+62.8 ps).

``m_axis_tdata`` is driven by the 128 flops of ``u_stream.out_data_q``. The worst path
into them is +147.0 ps, from ``u_stream.skid_count_q[0]`` to ``out_data_q[61]``
(depth 12). The worst path into each of the 128 flops starts at ``skid_count_q``
(+147.0 ps and more), at ``skid_head_q`` (+520.0 ps and more) or at a register with
more than 700 ps. The 16 clock gates that clock ``out_data_q`` have their worst enable
at +70.9 ps, from ``m_axis_tready``. The outputs themselves have +191.2 ps or more.

Grant loop
----------

The group ``grant_loop`` has 61 endpoints and none fails. Its worst setup path at SS
is +208.4 ps at 937.5 ps (+270.9 ps at 1000 ps), from
``u_lane[2].loop_mask_q[4]`` to ``u_lane[0].loop_mask_q[3]``, depth 13. Its worst
hold at FF is +18.9 ps, into the scan input of ``u_lane[0].loop_mask_q[4]``.

Reading
-------

Three groups of paths miss at 937.5 ps, all in func setup at SS, by up to 35.2 ps.
Hold and the shift mode keep their 1.0 GHz slack.

The normalization's stage 3 misses at 40 endpoints, by up to 35.2 ps. ``s3_low_q`` and
``s3_high_q`` each hold a 13-bit signed difference times one byte of the channel's
scale, computed in one cycle from ``s2_diff_q`` and ``u_cdc.cfg_scale_r``, ``_g`` and
``_b``. The paths run through 12 to 19 cells, full adders among them, and take 870 to
915 ps from the launching clock pin. The scale registers change only at reset and on
``start_load_q`` in u_cdc, when a frame starts. Stage 4 (``s4_int_q``, 3 endpoints,
to -21.3 ps) adds the two products with a 24-cell path. The cause is the multiply's
depth in one stage.

The lanes' interpolation misses at 24 endpoints, by up to 34.1 ps. ``top_q`` and
``fall_q`` are a multiply-add of ``across_q`` and ``twist_q`` by the pixel weight
``difference_wx_q``, and ``near_q`` and ``far_q`` multiply ``fall_q`` by a nibble of
``horizontal_wy_q``. Those among the twenty worst are 17 to 19 cells deep, and the
cause is again the multiply-add in one stage. All three lanes miss, ``u_lane[1]`` at
the most endpoints and ``u_lane[0]`` by the most.

The stream's ready port misses at one endpoint, by 1.1 ps. The input delay leaves
467.5 ps of the period inside the block, counted from the clock pin that the SDC's
helper took for the mean arrival (267.9 ps, late). ``credit_q[2]`` is clocked at 228.8
ps (early), 39.1 ps before it, and the port's 3.7 ps, its input buffer's 31.5 ps, a
40.2 ps hold buffer that the layout flow's hold repair put after the input buffer
(``hold13392``), and eight gates (one an INVx3 with fanout 19) take 379.2 ps. The
causes are the port budget with the early capture clock, and the hold buffer on the
port. The credit count is the ready port's only load within 26 ps of failing, and the
AXI input ``m_axi_rvalid`` is next among the ports at +22.0 ps.

What the twenty worst have in common is the clock. Each is timed with the capture
clock 35 to 44 ps earlier than the launch clock. CRPR gives back 11 to 31 ps of that,
so 10 to 32 ps is lost on each. About 25 ps of the raw figure comes from the 5%
derates on clock latencies of 220 to 272 ps, because the launch is derated late and
the capture early. No path has a long net (7.1 um at most), and no path starts at an SRAM, so
neither wires across the die nor an SRAM's clock-to-q take part.

What went unchecked
-------------------

The TT corner was not timed. The SRAMs have typical views only, derated by 10%, so
paths through them are estimates, and the figures rest on one extraction, since
SS.spef and FF.spef are the same.

In the shift mode, OpenSTA times the platform's clock gates without a rising CLK to
GCLK arc while SE is held at 1, because a condition on the gates' falling arc makes
it drop the plain arc. Every register behind a gate then goes untimed, which a script
that reads the platform's SEQ libraries as they are does not notice. The script
therefore reads its own copy of the SEQ libraries without that one condition (10 cells
in each library, and it fails if it finds another count), which brings the timed
endpoints to the sign-off's count in every mode and corner. Earlier runs with the
platform's libraries as they are gave the same func WNS, TNS and failing endpoints.

Both runs of the self-test failed as they must::

    FAIL period_paths: 220 loaded nets have no parasitics in SS.spef
    FAIL period_paths: no file build/period/selftest/none.spef (SPEF_FILE)

The first gave release 1.1's sign-off parasitics to release 1.2's layout. read_spef
warned at the drivers that the ECO moved, and 220 loaded nets had no parasitics.
