Post-route ECO stage
====================

Ulverston-CRF's layout flow has an ECO stage, ``5_4_eco``, between the fill cells
(``5_3_fillcell``) and the final database. It reads the routed and filled database,
extracts its wires with the platform's rules, and times both modes at both corners in
one session: ``constraints/func.sdc`` and ``constraints/shift.sdc``, each read as
behind the clock tree, at SS (``slow``) and FF (``fast``). Where nothing fails, it
copies its input unchanged. Where something fails, it repairs the failing ends, routes
the touched nets again and writes the repaired database. ``5_route.odb``, which the
final stage reads, is a copy of its output.

``make flow-final``, and so ``make signoff``, runs the stage. Its key holds the input
database, ``flow/eco.tcl``, both constraint files, the global-route settings and the
Repair, Routing and Finish sections of ``flow/config.mk``, so it reruns only when one
of them changes. The layout tool runs it on 8 threads, as it runs every stage.

What counts as a failure
------------------------

A failure is a negative slack, which is the sign-off's limit. The flow's own
``HOLD_SLACK_MARGIN`` of 10 ps covers the gap between its estimates and the extracted
wires, and on the extracted layout it would flag ends that the sign-off passes: run 31
holds at +9.5 ps at FF here and +9.3 ps in the fourth sign-off. The stage therefore
triggers at zero and uses the margin only as the aim of its hold repair (ends that
fail are padded 10 ps past zero). Setup is repaired to zero, the flow's own setup
margin.

What a repair does
------------------

When an end fails, the stage takes the fill out and repeats a round of the following
steps, up to three times, until nothing fails:

1. Repair setup, then hold, on the failing ends only, with the global routes open for
   incremental edits and with no cell moves.
2. Legalize with every cell locked except the new and resized ones, then give each
   locked cell back its own placement status.
3. Destroy the wires of every net whose cells were added, resized, moved or
   reconnected, close the incremental global route, and route them in detail.
4. Stop with FLW-0940 if the router leaves a violation, then extract and time again.

A second round is needed because the new wires move the slack of neighbouring ends
by a few picoseconds. After the last round the stage fills the free sites again and
writes its database.

The stage writes these files:

=============================================== ==========================================
File                                            Content
=============================================== ==========================================
``build/flow/reports/eco.txt``                  One-line verdict, worst slack per mode and
                                                corner before and after, and every added,
                                                resized, moved or removed cell
``build/flow/logs/.../5_4_eco.log``             The whole session, with the same table
``build/flow/results/.../5_4_eco.odb``          The database that ``5_route.odb`` copies
=============================================== ==========================================

Run 31's layout
---------------

On run 31's routed layout, as rebuilt (+25.68 ps of setup at SS and +9.53 ps of hold
at FF, as in the run table), the stage found no failure and copied its input. Its
report says so in its first line::

    ECO: no setup or hold failure in func or shift at slow fast; 5_3_fillcell.odb passed on unchanged

====== ======= ============ ============
Mode   Corner  Setup (ps)   Hold (ps)
====== ======= ============ ============
func   SS      +25.68       +26.44
shift  SS      +642.63      +26.44
func   FF      +268.67      +9.53
shift  FF      +830.18      +9.53
====== ======= ============ ============

The stage took 23 s, and ``make flow-final`` took 30 s in all. ``5_4_eco.odb`` and
``5_route.odb`` have the same MD5 sum as ``5_3_fillcell.odb``, the final stage was not
run again, and ``final.def`` and ``final.gds`` kept their MD5 sums. A second
``make flow-final`` ran no stage.

Trial on tighter clocks
-----------------------

To see the stage act, run ``make eco-trial``. It runs the same script on the same
routed database with ``tests/eco/tight.sdc`` read after ``func.sdc``, which adds
40 ps of setup uncertainty to ``core_clk`` and 20 ps of hold uncertainty to both
clocks. Its results go to ``build/flow/eco_trial``, and the flow's own results stay
as they are.

====== ======= ============ ============ ============ ============
\              Before                    After
-------------- ------------------------- -------------------------
Mode   Corner  Setup (ps)   Hold (ps)    Setup (ps)   Hold (ps)
====== ======= ============ ============ ============ ============
func   SS      -14.32 (47)  +6.44        +0.11        +23.03
shift  SS      +642.63      +26.44       +642.29      +41.71
func   FF      +228.67      -10.47       +229.06      +0.03
                            (2,772)
shift  FF      +830.18      +9.53        +829.97      +12.03
====== ======= ============ ============ ============ ============

Figures in brackets count the failing ends. The stage needed three rounds:

===== ============ ============ ============= ============ ===================== ========
Round Setup ends   Hold ends    Cells changed Nets routed  Worst hold, func FF   Time
      failing      failing                                 after the round
===== ============ ============ ============= ============ ===================== ========
1     47           2,772        5,920         12,589       -9.04 ps (57 ends)    39 s
2     0            57           156           540          -0.31 ps (2 ends)     17 s
3     0            2            8             18           +0.03 ps              13 s
===== ============ ============ ============= ============ ===================== ========

The detailed route left no violation in any round. In all, the stage added 3,086
hold buffers (1,674 BUFx2 and 1,412 BUFx4, RVT), resized 111 cells (96 of them to
another threshold voltage) and routed 12,980 nets again. The hold repair shifted two
pass-through flops (``u_pt.stage2_ctrl[6]`` and ``u_pt.stage2_valid``) by one site to
make room, and the stage reports them as moved. 2,884 cells kept their place and size
but were reconnected to a new buffer. The stage took 94 s, 24 s of it reading and
extracting before the first round. Repeated runs gave the same database, byte for
byte.

To see the routing check fail, run
``make eco-trial DETAILED_ROUTE_END_ITERATION=0``. The router then stops after its
first pass, and the stage stops with::

    [ERROR FLW-0940] ECO: detailed route left 3374 violations, see .../eco_trial/eco_drc.rpt

Limits of these runs
--------------------

- The trial's layout was not signed off. It leaves +0.11 ps of setup and +0.03 ps of
  hold in the layout tool's own timing, so a sign-off of it could fail by a fraction
  of a picosecond.
- The trial reads its extra constraints in func only. In shift the scan paths keep
  8 ps of hold uncertainty, so all of the trial's hold failures are in func.
- The stage's figures are the layout tool's, on its own extraction, like those of the
  final report (+25.68 ps at SS). The sign-off reads +33.0 ps from its parasitics.
- The kit has no antenna rules, so the stage's antenna count of 0 says nothing.
- The SLVT share of the trial layout was not measured.
- A detailed route that stops with DRT-1231 on untouched nets (seen on other asap7
  blocks) is not handled. The stage then stops with the router's error.
