Register clock gating: synthesis, tree stage and layout
=======================================================

Release 1.1 replaces the hold multiplexers of enabled registers with clock gates
that synthesis inserts (the specification's Register clock gates section). This
record gives the synthesis counts, the tree-stage trials that set the gate
group size and the tree settings, and the layouts that followed. Figures at
the tree stage come from ``make clock-report`` (flow/clock_report.tcl) on
4_cts, with wires estimated from placement, one corner a session. Routed
figures come from the same report on 6_final with the flow's SPEF. Mean is the
mean clock arrival at the ``core_clk`` registers, midway between early and late
with the 5% derates, and spread is the latest minus the earliest. Release 1.0's
tree stage, measured the same way on its build, is the reference. Every trial
ran at the pinned eight threads unless the row says otherwise.

Synthesis
---------

The first trial gated every group of 16 bits or more. Synthesis then put 9 to
16 flops behind each of 997 gates, and the tree builder split some of those
groups behind their gates over two levels of buffers, so they were clocked
about 10 ps after the rest. At a minimum of 8 bits it puts 5 to 8 flops behind
each of 1,777 gates. The trial table is in the specification. The counts of the
synthesis that release 1.1 uses::

    cells 65050 (macros 10 besides)
    flops 18722, clock gates 1780, buffers and ties 72
    Note: [SEQ-011] ... 1777 clock gates for 13533 bits, of which 0 keep a multiplexer;
    no gate for 116 bits in small sets and 825 with a late or untimed enable

Release 1.0 had 81,224 cells from synthesis, so 1.1 has 16,174 fewer. The
equivalence check of the synthesized netlist against the RTL (``make equiv``,
with the synthesis hints that name each gate) ended EQUIVALENT.

Tree stage
----------

===== ============================================ ====== ====== ====== ====== =========
Trial Change                                       SS     SS     FF     FF     Hold
                                                   mean   spread mean   spread buffers
                                                   (ps)   (ps)   (ps)   (ps)
===== ============================================ ====== ====== ====== ====== =========
1.0   release 1.0, three lane gates                248.8  14.4   144.7  14.3   2,994
A     16-bit groups, gates as synthesis left them  280.0  38.1   161.9  34.3   5,268
B     A, each gate sized by its flops before the   263.0  35.0   152.3  27.3   4,639
      tree (x4, x5)
C     B, gates held against repair after the tree  263.0  34.9   152.3  27.2   4,625
D     B, gates held through the tree as well       341.9  30.6   199.8  24.5   5,684
E     C, tree builder barred from x1 and x2 gates  266.2  33.4   154.4  25.4   4,731
F     E, tree skew limit 20 or 25 ps               330.8  27.9   192.7  24.2   5,590
G     E with 8-bit groups                          260.5  31.9   152.1  26.2   4,178
H     G, SRAMs clocked from their address flops'   260.8  42.9   152.2  25.1   5,296
      leaves
I     G, pins fixed at release 1.0's shapes,       318.4  26.5   185.2  20.5   4,426
      tree skew limit 30 ps
J     I with a tree skew limit of 40 or 55 ps      264.3  30.8   153.9  24.1   4,230
===== ============================================ ====== ====== ====== ====== =========

In trial A the tree builder left a fifth of the gates at x1, and a gate with 16
flops took up to 100 ps, against 43 to 46 ps for x3 to x5. Sizing the gates by
load before the tree (B) took 17 ps off the mean. Holding them against repair
after the tree (C) changed little, because the builder itself had chosen the
x1 gates, and holding them through the tree (D) left the builder unable to move
or clone them, so it built a far deeper tree. Barring x1 and x2 from the
builder (E) keeps every gate at x3 or more. With 8-bit groups (G) every gate
drives its flops directly, and the spread, the mean and the hold buffers all
fell.

The builder works in two ways. With room under its skew limit, counted with its
own reserve of about 25 ps for routing (CTS-0911), it builds a tree of about
255 to 290 ps. Without room it builds one 60 to 70 ps deeper with a spread a few
ps smaller (F, and I, where the pins of release 1.0 moved the clock root's
loads). A limit of 40 or 55 ps gives the same tree (J), and 55 ps, the
builder's own figure for the tree's skew with its reserve, is kept.

Tried and dropped:

- Clocking each SRAM from the leaf of its address flop (H). Those leaves lie
  up to 136 um from the SRAM, so the SRAMs were clocked up to 50 ps late and
  the registers' spread grew.
- The layout tool's own tree repair after the tree, which took its skew
  figure from 64.7 to 58.8 ps and cost 11 ps of setup slack.
- Sink clusters of 60 um across (33.6 ps of skew by the builder's figure, 68 ps
  of slew at a register) and of 12 sinks (311 ps mean), both at four threads.
- A script that took out the buffers behind 13 gates and delayed early gates
  by a buffer in front of them. The first left those flops early, because the
  tree had clocked their gates early to make up for the buffers, and the
  second sped up the other loads of the leaves it split. The spread grew to
  39.6 to 46.6 ps.

The tree's spread at SS stays above the 30 ps aim in every trial that keeps
the insertion delay near release 1.0's. The limit is the tree builder's
balancing of 1,780 gated branches against the free ones: within one branch
structure the arrivals spread by 15 to 20 ps, and the means of the structures
differ by another 10 ps.

Layouts
-------

Runs 34 to 38 of runs/runs.rst took the gated netlist to the final database.
Run 34 (16-bit groups) gave the sign-off 40.9 ps of clock skew in a partial
run, and its pin placer had moved 997 of the 1,035 pins, so the rebuilt LEF no
longer matched release 1.0's. From run 36 on, flow/pins.tcl fixes every signal
pin at release 1.0's shape, read from 1.0's final DEF by flow/frozen_pins.py,
and the rebuilt LEF equals 1.0's byte for byte. With the pins fixed, the tree
builder took the deep form at its 30 ps limit (trial I above), and run 37 set
the limit to 55 ps. Run 37's whole sign-off failed one item, the port buffer
of ``presetn``: the repair after the tree had moved a gate onto the port's
net. Run 38 holds the data ports' nets against repair from the tree stage on,
and is release 1.1's layout. Its global route ended with one track over on one
gcell edge, and detailed routing with no violation. The ECO stage found
nothing to repair in either mode at either corner.

Run 38's routed tree, by the clock report with the flow's SPEF:

=================== ============= ============== ============= ==============
Figure              SS, 1.1       SS, 1.0        FF, 1.1       FF, 1.0
=================== ============= ============== ============= ==============
Mean arrival (ps)   244.8         228.3          142.7         n/m
Spread (ps)         34.4          21.0           26.2          n/m
Port registers      14.2 ps off   12.1 ps off    10.4 ps off   n/m
Hold buffers        6,063         4,599          6,063         4,599
=================== ============= ============== ============= ==============

Sign-off of run 38
------------------

The whole sign-off of run 38 at fifteen jobs passed every check but
``record``, whose main figures had moved with the gates::

    FAIL  record       12 of 17 items passed, 0 s
            fail cell_area_um2: 13099, recorded as 14344 (within 287)
            fail power_mw: 73.304, recorded as 86.594 (within 1.73)
            fail synth_cells: 65050, recorded as 81224 (within 1.62e+03)
            fail timed_endpoints: 81211, recorded as 77661 (within 1.55e+03)
            fail wire_length_um: 5.5206e+05, recorded as 6.0951e+05 (within 1.22e+04)
    SIGNOFF FAIL ulverston_crf (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

A second whole run with ``--record`` wrote runs/signoff.csv and ended::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ulverston_crf: 30 passed; not applicable: frozen, antenna, levels, record

``make gating-slack`` times the enable and test enable of every clock gate
from the sign-off's parasitics, one mode and corner a session:

====== ====== ============ ============ ==========================
Mode   Corner Setup (ps)   Hold (ps)    Gate pins timed
====== ====== ============ ============ ==========================
func   SS     +87.6        +116.9       1,777 of 3,560
func   FF     +302.5       +44.8        1,777 of 3,560
shift  SS     +8,969.1     +117.9       1,123 of 3,560
shift  FF     +9,169.5     +56.5        1,123 of 3,560
====== ====== ============ ============ ==========================

In ``func`` the test enables are held at 0 and are not timed. In ``shift`` the
enables of the gates behind a lane gate are not timed either, because OpenSTA
passes no edge through the lane gate while its test enable is held at 1. The
sign-off times those registers, and its setup and hold checks passed in both
modes at every corner. The check failed, as it must, on constraints with
950 ps of setup uncertainty (``make gating-selftest``). ``make handoff-sdc-check`` first failed on the shift
mode's hold at SS (27.5 ps in plain OpenSTA against the sign-off's 19.7 ps).
The hand-off constraints held ``scan_en`` at 1 on its port, and OpenSTA passes
no edge through a clock gate whose test enable is held at 1, so every gated
register was untimed in shift. flow/handoff_sdc.tcl now holds ``scan_en`` at
the scan flops' test enables, and the four files agree with the sign-off within
0.4 ps.

Release 1.0 against release 1.1
-------------------------------

Both columns come from a whole sign-off of the release's layout on the same
workload (release 1.0: the sixth, runs/signoff-sixth.rst; release 1.1: the
sign-off of run 38 above), and power by group from ``make power-groups`` on
each, with the SRAMs counted once by their Liberty tables.

=================================== ============== ============== =========
Figure                              1.0            1.1            Change
=================================== ============== ============== =========
Cells from synthesis                81,224         65,050         -16,174
Clock gates                         3              1,780          +1,777
Flops                               18,722         18,722         0
Placed cells                        94,008         77,217         -16,791
Hold buffers                        4,599          6,063          +1,464
Cell area (um2)                     14,344.1       13,099.1       -8.7%
Utilization at start                53.9%          50.1%
Utilization placed                  56.5%          53.5%
Setup, func SS (ps)                 +33.0          +27.2
Hold, worst, FF (ps)                +9.3           +6.1
Grant loop, SS (ps)                 +273.3         +270.9
Clock skew, SS (ps)                 19.3           35.8           aim 30
Insertion, core_clk SS (ps)         227.9          246.2          +8.0%
Insertion, core_clk FF (ps)         133.5          143.8          +7.7%
Insertion, pclk SS / FF (ps)        106.0 / 63.1   106.0 / 62.5
Port-register skew, SS (ps)         9.8            13.9           window 50
Static drop, VDD and VSS            1.73%          1.69%
Power, flops (mW, TT)               21.965         10.328         -53.0%
Power, clock tree and gates (mW)    8.337          7.593          -8.9%
Power, other logic (mW)             7.899          7.083          -10.3%
Power, standard cells (mW)          38.201         25.005         -34.5%
Power, SRAMs once (mW)              28.393         28.300         -0.3%
Power, total once (mW)              66.594         53.304         -20.0%
Sign-off power figure (mW)          86.594         73.304
=================================== ============== ============== =========

The standard cells take 34.5% less power, against the aim of 15%, and
synthesis gives 16,174 fewer cells, against the aim of 10,000. The flops'
internal power fell from 20.9 to 9.3 mW, since most flops now see a clock edge
only when they load. The hold multiplexers went with the gates, and the
1,464 extra hold buffers come from the wider spread of the tree. The clock
skew aim of 30 ps is missed, and the insertion delay grew by 8%, within the
10% aim. doc/integration.rst states the new insertion delays for the SoC.
