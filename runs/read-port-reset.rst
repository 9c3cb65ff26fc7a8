Release 1.5.1: read port outputs low in a core reset (runs 53 and 54)
=====================================================================

Release 1.5.1 mends one fault at the AXI4 read port and lays the block out
again, in release 1.5's die, core, pins and power grid and with its flow.

Fault and mend
--------------

The interface specification ("Core reset alone") and the integration notes
("Resets") say that ``m_axi_arvalid``, ``m_axi_rready`` and ``m_axis_tvalid``
are low while ``core_rst_n`` is low, and the reset may be asserted at any time,
without a clock. The fill unit drove ``m_axi_arvalid`` from ``burst_valid_q``
and ``m_axi_rready`` from ``ready_q``, flops with a synchronous reset. After
``core_rst_n`` fell, both stayed high until the next rising edge of
``core_clk``, or for as long as ``core_clk`` was stopped, and a read beat at
the first edge of the reset completed at the port and was dropped inside.

Each output is now its flop ANDed with the synchronized core reset, which is
asserted at once, as ``m_axis_tvalid`` already was. A first version also took
the reset into the fill unit's own count of a beat. Synthesis then gave 1,549
clock gates for 11,713 bits and 70,966 cells, against 1,777 gates for 13,533
bits and 67,413 cells without it, because the enables of the beat's registers
changed. It bought nothing, since the fill unit's counts are held in reset
while the reset is asserted, and it was taken out before any layout.

The harness ``tests/reset_ports/reset_ports_tb.sv`` (``make reset-ports``,
testbench notes "Ports in core reset") asserts the reset between two edges of a
running ``core_clk`` and with the clock stopped, while a burst waits on
``m_axi_arready``. On the RTL before the mend it fails every reset case in
both grades::

    ERROR: ...: 320.601 ns  reset ports: running clock, 10%: m_axi_arvalid 1 m_axi_rready 1 m_axis_tvalid 0 1 ps after core_rst_n fell
    ERROR: ...: 321.500 ns  reset ports: running clock, 10%: read beat at a core_clk edge with m_axi_rready 1 while core_rst_n is low
    ERROR: ...: 773.800 ns  reset ports: clock stopped low: m_axi_arvalid 1 m_axi_rready 1 m_axis_tvalid 0 while core_rst_n is low
    RESET PORTS FAIL, 39 errors

The run at 937.5 ps gave 37 errors. On the mended RTL it passes its seven cases
at both periods, and each planted fault (either output back to its bare flop)
fails it. The sign-off's ``bench`` gives the same cycles as release 1.5 (30,390
at 937.5 ps, 30,375 at 1.0 GHz).

Synthesis gives 67,413 cells (release 1.5: 67,277) with the same 18,724
registers and 1,777 register clock gates. The sign-off counts 67,331 cells,
buffers and ties aside, against its bar of 75,000, 1.5 times the planned 50,000.

Run 53: the layout
------------------

The flow ran from synthesis to GDS in 5 minutes 20 seconds at 8 threads. Its
post-route ECO stage found no setup or hold failure. The whole sign-off at
937.5 ps passed every check that finished but ``electrical``, and it was
stopped after the routing check::

    FAIL  electrical   11 of 13 items passed, 658 s
            fail slew/func/SS: 10 pins over; worst rebuffer1204/A 0.3446 ns (at most 0.32), rebuffer1182/A 0.3446 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst rebuffer1204/A 0.3446 ns (at most 0.32), rebuffer1182/A 0.3446 ns (at most 0.32)

The ten pins are one net of the ``scan_en`` tree: ``rebuffer1178``, an INVx1
that the flow's repair put in, drives nine inverters. ``scan_en`` is held by
case analysis in both modes, and the router's timer gives no slew to a net that
case analysis holds constant, so neither its repair nor the ECO stage saw the
net. The sign-off's timer propagates slews through constant nets. On the same
layout and the sign-off's SS parasitics, the router's timer read 0 ps at
``rebuffer1178/Y`` with the case analysis in place and 343.6 ps with
``scan_en`` and ``scan_mode`` free, the sign-off's figure.

Run 54: slews in the ECO stage
------------------------------

The ECO stage now counts the pins over the libraries' slew and capacitance
limits on its own extraction, with the two test ports free of case analysis,
and gives each offending net's driver the next drive strength of its kind. On
run 53's routed database it made one change and routed two nets again::

    ECO: 10 pins over a slew or capacitance limit before
    ECO: round 1: rebuffer1178 upsized to INVx2_ASAP7_75t_R (27 s)
    ECO: round 1: routed with 0 violations, 0 pins over a slew or capacitance limit (41 s)
    ECO: 1 resized cells in 1 rounds, 2 nets routed again, 0 antenna violations

Every slack of the stage moved by less than 0.2 ps. Run 54 is release 1.5.1's
layout.

Sign-off
--------

Both configurations were run whole on run 54, one after the other, with
``--record``, which wrote their rows of runs/signoff.csv anew::

    signoff run signoff/ulverston_crf_1067.toml -j 15 --record --out build/signoff/ulverston_crf_1067
    SIGNOFF PASS ulverston_crf_1067: 30 passed; not applicable: frozen, antenna, levels, record
    signoff run signoff/ulverston_crf.toml -j 15 --record --out build/signoff/ulverston_crf
    SIGNOFF PASS ulverston_crf: 30 passed; not applicable: frozen, antenna, levels, record

The 937.5 ps run took 55 minutes and the 1.0 GHz run 50. Setup and hold by mode and corner, in ps, with
release 1.5's in brackets:

====== ====== =============== =============== =============== ===============
Mode   Corner Setup, 937.5 ps Hold, 937.5 ps  Setup, 1.0 GHz  Hold, 1.0 GHz
====== ====== =============== =============== =============== ===============
func   SS     +32.8 [+29.2]   +26.1 [+21.2]   +95.3 [+91.7]   +26.1
func   TT     +166.9 [+174.2] +14.8 [+13.2]   +229.4 [+236.7] +14.8
func   FF     +229.7 [+237.3] +8.8 [+5.9]     +292.2 [+299.8] +8.8
shift  SS     +648.2 [+653.0] +26.1           +648.2          +26.1
shift  TT     +772.9 [+773.3] +14.8           +772.9          +14.8
shift  FF     +839.8 [+838.0] +8.8            +839.8          +8.8
====== ====== =============== =============== =============== ===============

TNS is 0 everywhere. The new AND gates sit on paths that the constraints bound
to one core period and on the read port's outputs, whose budget outside is 420
ps. At SS in func at 937.5 ps, the paths from the core reset's synchronizer to
``m_axi_arvalid`` and ``m_axi_rready`` have +216.4 and +231.2 ps, and those from
the ``core_rst_n`` port +245.8 and +260.7 ps; hold at the two outputs is +86.3
and +92.6 ps at FF.

=============================== ============== ============== ==============
Figure                          1066.7 MHz     1.0 GHz        Release 1.5
                                                              (1066.7 / 1.0)
=============================== ============== ============== ==============
Power on the workload, TT       64.7 mW        61.2 mW        63.7 / 60.3 mW
Of which SRAMs (views + 2 mW    36.1 mW        34.2 mW        36.1 / 34.2 mW
each at 1 GHz)
SRAMs counted once              14.75 mW       14.17 mW       14.76 / 14.18 mW
Clock tree                      9.86 mW        9.32 mW        8.89 / 8.40 mW
Flops                           11.11 mW       10.53 mW       11.14 / 10.56 mW
Logic                           7.60 mW        7.20 mW        7.60 / 7.21 mW
Static IR drop, VDD / VSS       1.37% / 1.63%  1.29% / 1.53%  1.44/1.85, 1.35/1.74%
Clock skew at SS                41.1 ps        41.1 ps        36.7 ps
Insertion delay, SS / FF        296.8 / 173.0  the same       280.5 / 161.7
Port register skew at SS        27.5 ps        27.5 ps        21.6 ps
Clock slew at TT, worst         30.6 ps        the same       28.9 ps
Placed cells                    77,959         the same       78,283
Cell area                       13,171 um2     the same       13,156 um2
SLVT share                      2.1%           the same       2.6%
Hold buffers                    3,628          the same       3,768
Grant loop at SS                +231.8 ps      +294.3 ps      +276.0 / +338.5
Mutants (all / control)         86.7% / 95.0%  86.7% / 95.0%  86.7% / 95.0%
=============================== ============== ============== ==============

The power groups come from ``make power-groups`` on each run's workload
activity. The clock tree takes about 1 mW more than release 1.5's (2,884 cells);
this was not looked into. Each SRAM's clock rate again equals its access rate.
The hold buffers by class (``make hold-buffers``) are 1,218 on scan inputs
[1,337], 1,918 on data inputs [1,767], 481 on SRAM pins [652] and 11 others
[12]. ``make macro-clocks`` puts each SRAM's clock 13.5 to 29.7 ps ahead of the
mean of its input flops at SS, 13.0 to 22.4 ps ahead at FF, with input hold of +11.7 to +22.1 ps.

Own checks
----------

The own checks ran by hand with make on the build of run 54, the layout checks
beside the 1.0 GHz sign-off and each grade's checks after its sign-off. Every one
passed but ``liberty-check`` in both grades:

====================== ========================================================
Check                  Result
====================== ========================================================
vt-share, layout-check PASS (SLVT 2.1%)
four-state             PASS, and its self-test
four-state-netlist     PASS (18,787 registers and every output against the RTL),
                       and its self-test
lane-clock, late-read  PASS, and the late-read self-test
reset-ports            PASS at both periods, and its self-test
spare-cells            PASS, and its self-test
access-rates           PASS, and its self-test
hold-buffers           3,628, and its self-test
scan-shift             PASS on the final netlist, 8 chains and 18,779 flops
grant-loop             PASS, +231.8 ps at 937.5 ps, +294.3 ps at 1.0 GHz
gating-slack           PASS in both grades, and its self-test
handoff-sdc-check      PASS at 937.5 ps (func at FF 0.6 ps apart), PASS at 1.0 GHz
                       (0.6 ps apart)
views-selftest         PASS in both grades
liberty-check          FAIL in both grades (below)
power-groups           PASS in both grades, every clock rate equal to its access
                       rate, and its self-test
macro-clocks           PASS in both grades, and its self-test
====================== ========================================================

The Liberty check at 937.5 ps::

    FAIL liberty check: SS pt_out_data[234] earliest: model 449.384 ps, flat 446.961 ps, 2.423 ps optimistic
    FAIL liberty check: SS and 408 more port times beyond the tolerance
    FAIL liberty check: FF m_axi_araddr[32] earliest: model 263.889 ps, flat 261.845 ps, 2.044 ps optimistic
    FAIL liberty check: FF and 23 more port times beyond the tolerance
    FAIL liberty check: largest differences 2.423 ps optimistic (tolerance 2.0 ps) and 15.599 ps pessimistic (tolerance 2% of the period)

The 1.0 GHz models give the same port times, with the same result. Both sides of the check read the views' own netlist and SPEF, so
the difference lies in the models that the router's timing model writer made,
not in the extraction. Release 1.5's models stayed within 2 ps. The worst port
was timed once more in each session, with the hand-off SDC's BUFx8 driving the
clock port (ps, SS, earliest):

=============================== ========= =========
Part of the path                Flat      Model
=============================== ========= =========
Driving cell into ``core_clk``  15.5      11.0
``core_clk`` to the output      431.5     438.4
Total                           447.0     449.4
=============================== ========= =========

The model shows the clock pin to the driver as a lumped 11.1 fF, where flat
timing sees the block's clock input wire to ``clkbuf_0_core_clk``, and its arc
does not give back the difference. The output buffer of this port drives 28 ps
of wire to its pin (114 to 141 ps of slew), which the model carries in its
table. No fix was tried, and the miss stands in signoff/pending.

What was not done
-----------------

No release run was made, from a fresh clone or otherwise, so release 1.5.1 has
no record of its files, and the release bars were not applied. The aims of
release 1.5 that were missed stay missed: hold buffers (3,628, aim 3,000) and
clock skew at SS (41.1 ps, aim 30 ps), which rose by 4.4 ps with the new tree,
and neither was looked into again.

CI on a clean clone of ``9f22b9d`` (the release commit), with an empty HOME and
alone on the machine, passed its 14 steps in 27.9 minutes, the new
``reset_ports`` step in 3 s. The aim of 20 minutes is missed (design review,
R-16).
