Release 1.5: SRAM clock gates and a clock-aware scan order (runs 49 to 52)
=========================================================================

Release 1.5 lays out release 1.4's function again in release 1.3's die, core,
pins and power grid, with two changes that lower the power: a clock gate ahead of
each SRAM, and a scan order that follows the clock tree. The baselines are in the
run record "Release 1.5 baseline: release 1.4 measured".

Function
--------

The zero-point patch of release 1.4 was applied to rtl/, model/ and tb/, and the
cases were generated again. ``lock``, ``design`` and ``bench`` then passed on main
in both grades before anything else changed (commit ``b2c3e1c``), with the workload
in 30,390 cycles at 937.5 ps and 30,375 at 1.0 GHz. The testbench is the locked one.
Release 1.4's ECO configurations, patch, change list and CI step left main; the
three zero-point faults are now planted in the RTL (``signoff/base.toml``).

Each macro wrapper then got a gate of its own, ``crf_sram_clock_gate``, an ICGx5
enabled by the wrapper's ``ce_q`` (the flop that drives ``ce_in``) and opened by
``scan_en``. The bench gave the same cycles. Its delay and edge into the macro's
clock pin, from run 51's routed layout (``make clock-report CLOCK_STAGE=6_final``
with the final SPEF), are:

====== ================= =================
Corner Gate and wire     Edge at the pin
====== ================= =================
SS     64.1 to 65.1 ps   63.0 to 64.5 ps
FF     30.5 to 31.1 ps   28.0 to 29.2 ps
====== ================= =================

The macro's transition limit is 227 ps, and the sign-off's clock slew check
passes (28.9 ps worst at TT, on a register).

``make access-rates`` on the new RTL gives release 1.4's rates: the banks are
enabled in 51.1% to 53.2% of the cycles at 937.5 ps, the output buffer in 47.3%
and the box store in 0.49%. ``make power-groups`` on the workload activity of the
whole sign-offs reads each macro's clock rate from the activity on its clock pin
and its gate's input, and it equals the access rate for every macro in both
grades:

=================== ============ ============ ==============
SRAM                Clock rate   Access rate  TT, mW
=================== ============ ============ ==============
u_bank[0] to [7]    0.5107 to    the same     1.600 to 1.668
                    0.5320
u_out               0.4733       0.4733       1.533
u_box_store         0.0049       0.0049       0.143
All ten                                       14.763
=================== ============ ============ ==============

The rates and powers are those at 937.5 ps. Release 1.4's ten macros took
30.107 mW there, clocked in every cycle, so they take 51% less.

Late reads
----------

A gated macro holds ``rd_out`` until its next access, and the specification now
states that no unit reads a macro's output later than the cycle after its access.
``make late-read`` runs the twelve bench runs on the RTL with macro models whose
``rd_out`` turns unknown 1.5 periods after an access (tests/late_read/), and passed
all twelve; every model saw reads and went unknown (the workload run: 17,952 to
18,784 reads and 4,234 to 4,461 unknown spells in each bank). ``make
late-read-selftest`` plants a late read in the box store
(tests/faults/late_read.patch): the bench with the project's models passes it, and
the late-read run fails it (the workload run ends in the watchdog after 120,001
cycles).

Clock tree stage
----------------

The stage holds back each gate's clock input before the tree is built and puts the
gate beside its macro's clock pin. After the tree it hangs the gate on a buffer of
its own, and tries the tree nets near the gate, each timed, for the one that clocks
the macro furthest ahead of its input flops at FF while it stays at most 30 ps
ahead at SS (``SRAM_CLOCK_LEAD``). The stage stops on a macro whose clock pin is not
alone on its own gate, and the layout check fails such a layout (seen in ``make
check-selftest`` on a copy with one bank's clock pin hung on its gate's input).

Then, before hold repair, each chain is reordered by the flops' clock arrival
(flow/scan_reorder.tcl). A window holds consecutive flops whose bounding box spans
at most 10 um, so a flop takes the place of one within 10 um. Inside a window the
flops of one leaf stay together, and the leaves and the flops in each leaf run from
late clock to early. Each chain keeps its first and last flop, its ports and its
length, and spare flops stay in their chains. Hops whose capture clock is more
than 5 ps later than the launch clock fell from 1,106 to 510 in run 51's first
trial, and the scan wire grew by 8,540 um, from 42,492 to 51,032 um (20%) by the
pin-to-pin length of each hop.

Hold was repaired at the tree stage and again at global route in runs 49 and 50.
Placement repairs hold against ideal clocks, and in run 50 put 643 buffers on the
SRAM pins; the tree stage now takes them out. In run 51 hold is repaired once, at
global route: repaired at the tree stage against placement's wires as well, run 50
took 2,394 buffers there and 1,524 more at global route, against 3,751 at global
route alone.

The gates and the reorder were measured apart on run 51's placement, each to global
route at 4 threads (``make hold-buffers`` on the global route's DEF; setup is the
layout tool's WNS at SS at 937.5 ps before repair):

=============================== ======== ======= ======= ======= ====== ========
Run to global route             Scan in  Data in SRAM    Total   Setup  Overflow
                                                 pins            (ps)   (tracks)
=============================== ======== ======= ======= ======= ====== ========
Release 1.4 (run 44)            n/m      n/m     n/m     n/m     +13.3  2
Gates, macros balanced, no      1,853    2,292   1,509   5,681   +12.8  1
reorder
Gates with the lead             2,092    1,625   613     4,349   +3.8   2
Gates and reorder, no lead      1,146    2,321   1,586   5,076   +19.1  1
Gates, lead and reorder         1,343    1,750   655     3,760   +18.0  1
=============================== ======== ======= ======= ======= ====== ========

The lead on the SRAM clocks saves about 1,330 buffers, mostly on the SRAM pins; the
reorder saves about 600, on the scan inputs. The reorder costs no setup at global
route and no overflow. The gates themselves change no hold buffer; they save the
SRAMs' clock power. Release 1.4's hold buffers by class are 2,243 on scan inputs,
1,386 on data inputs and 2,084 on SRAM pins in its final layout, 5,720 in all.

Runs
----

============ ================================================================= =========
Run          Settings                                                          Hold
                                                                               buffers
============ ================================================================= =========
49           Gates fed from the nearest leaf's feed and climbing; tree skew     4,265
             bound 55 ps; hold repaired at the tree and at global route
50           Gates placed by their pins and fed for the lead at FF; skew        3,918
             bound 20 ps; hold repaired at the tree and at global route
51           As run 50, hold repaired at global route alone                    3,768
52           Run 51 from a fresh clone of the release commit (``make release``) 3,768
============ ================================================================= =========

Run 49's partial sign-off at 937.5 ps gave setup +22.1 ps, hold +8.8 ps and a clock
skew of 54.9 ps: with a bound of 55 ps the tree builder spent skew on timing. A
bound of 30 ps gave the same tree; at 20 ps (and 12) it reached 20.9 ps in the tree,
for 218 more clock buffers and about 40 ps more insertion delay. Balancing the levels
of the gated branches (``-balance_levels``) gave the same tree, and holding the clock
nets to M4 to M7 at global route left the routes as they were. Run 51's final layout
has 36.7 ps of skew at SS by the sign-off. The latest registers are the fill unit's
row registers behind their own clock gates' subtrees (about 325 ps by flow timing),
the earliest a leaf of the CDC's frame copy.

Final loads of run 51's 3,768 hold buffers (``make hold-buffers``):

================================= ============ ============
Ends at                           Release 1.4  Release 1.5
================================= ============ ============
Scan inputs                       2,243        1,337
Data inputs of flops              1,386        1,767
Other logic                       1            4
SRAM input pins                   2,084        652
More than one class               6            8
Total                             5,720        3,768
================================= ============ ============

The buffers on data inputs rose by 381. Most buffers of that class sit on the paths
from the pass-through and AXI read data inputs into ``u_pt`` and ``u_fill``, by a
count of their loads' units on run 50; the cause of the rise was not looked into.

Sign-off
--------

Both configurations were run whole on run 51, one after the other, with
``--record``, which wrote their rows of runs/signoff.csv anew (R-13: the sign-off
files changed, so both were run before the release run)::

    signoff run signoff/ulverston_crf_1067.toml -j 15 --record --out build/signoff/ulverston_crf_1067
    SIGNOFF PASS ulverston_crf_1067: 30 passed; not applicable: frozen, antenna, levels, record
    signoff run signoff/ulverston_crf.toml -j 15 --record --out build/signoff/ulverston_crf
    SIGNOFF PASS ulverston_crf: 30 passed; not applicable: frozen, antenna, levels, record

The 937.5 ps run took 50 minutes. Setup and hold by mode and corner, in ps, with
release 1.4's in brackets:

====== ====== =============== =============== =============== ===============
Mode   Corner Setup, 937.5 ps Hold, 937.5 ps  Setup, 1.0 GHz  Hold, 1.0 GHz
====== ====== =============== =============== =============== ===============
func   SS     +29.2 [+32.2]   +21.2           +91.7         +21.2
func   TT     +174.2          +13.2           +236.7         +13.2
func   FF     +237.3          +5.9 [+7.3]     +299.8         +5.9
shift  SS     +653.0 [+632.8] +21.2           +653.0         +21.2
shift  TT     +773.3          +13.2           +773.3         +13.2
shift  FF     +838.0          +5.9            +838.0         +5.9
====== ====== =============== =============== =============== ===============

TNS is 0 everywhere. The worst hold, +5.9 ps at FF, is 1.4 ps below release 1.4's;
hold is repaired to 8 ps at global route, and routing takes some of it back.

=============================== ============== ============== ==============
Figure                          1066.7 MHz     1.0 GHz        Release 1.4
                                                              (1066.7 / 1.0)
=============================== ============== ============== ==============
Power on the workload, TT       63.7 mW        60.3 mW   78.9 / 74.3 mW
Of which SRAMs (views + 2 mW    36.1 mW        34.2 mW   51.4 / 48.3 mW
each at 1 GHz)
Clock tree                      8.89 mW        8.40 mW   8.70 / 8.22 mW
Flops                           11.14 mW       10.56 mW   11.18 / 10.60 mW
Logic                           7.60 mW        7.21 mW   7.59 / 7.20 mW
Static IR drop, VDD / VSS       1.44% / 1.85%  1.35% / 1.74%    1.81% / 2.07%
Clock skew at SS                36.7 ps        36.7 ps        30.8 ps
Insertion delay, SS / FF        280.5 / 161.7  the same       241.6 / 141.1
Port register skew at SS        21.6 ps        21.6 ps        n/m
Clock slew at TT, worst         28.9 ps        the same       n/m
Cell area                       13,156 um2     the same       13,340 um2
SLVT share                      2.6%           the same       3.7%
Grant loop at SS                +276.0 ps  +338.5 ps  +322.1 / +384.6
Mutants (all / control)         86.7% and 95.0%    86.7% and 95.0%    86.7% / 95.0%
=============================== ============== ============== ==============

``make power-groups`` on each run's workload activity gives the SRAMs counted once:
14.76 mW at 937.5 ps and 14.18 mW at 1.0 GHz, against 30.11 and 28.32 mW in
release 1.4, and the clock tree 8.89 mW and 8.40 mW. The clock tree takes 0.19
mW more at 937.5 ps than in release 1.4: the tighter skew bound built 218 more clock
buffers.

``make macro-clocks`` on the sign-off parasitics gives the SRAM clock offsets
against the mean of each macro's input flops:

=========== ============ ============ ============= ==============
SRAM        Offset, SS   Offset, FF   Input hold,   Read setup,
            (ps)         (ps)         FF (ps)       SS, 937.5 ps
=========== ============ ============ ============= ==============
u_bank[0]   -5.9         -10.2        +13.1         +580.5
u_bank[1]   -6.0         -10.4        +10.9         +590.3
u_bank[2]   -13.9        -15.9        +12.3         +615.5
u_bank[3]   -11.1        -14.1        +8.5          +614.2
u_bank[4]   -7.5         -12.8        +11.9         +600.5
u_bank[5]   -11.7        -13.2        +13.0         +607.9
u_bank[6]   -9.0         -11.8        +9.9          +621.8
u_bank[7]   -3.9         -9.1         +8.1          +620.9
u_box_store -9.1         -9.8         +11.5         +609.2
u_out       +2.2         -5.2         +10.8         +599.3
=========== ============ ============ ============= ==============

In release 1.4 every macro was clocked 6.6 to 30.4 ps after its input flops at SS.
At the tree stage the feeds had been chosen for leads of 10.7 to 29.2 ps at SS; the
routed clock wires take part of that back, and ``u_out`` ends 2.2 ps late at SS.
The read data gain setup (+580.5 to +621.8 ps, against +578.7 to +604.5 ps).

The gating check (``make gating-slack``) at first timed 1,779 of the 1,790 gate
enables and passed: it built each pin name by escaping the layout's instance name,
which failed without a word on the names with brackets, the three lane gates and
the eight bank gates. It now finds the pins from the timer's cells, fails on a pin
that it cannot find, and fails in ``func`` when a gate enable has no timed check;
it then timed all 1,790. By reading of the script, the three lane gates were left
out the same way in earlier releases; those releases were not checked again.

The project's own checks passed on run 51 in both grades: SLVT share (2.6%), the layout check, the four-state runs of the RTL and
the final netlist, the lane clock gates, the late-read run and its self-test, the
spare cells and their self-test, the access rates and the hold buffer count with
their self-tests, and the scan shift through every chain of the final netlist; at
937.5 ps the grant loop (+276.0 ps), the gating check and its self-test, the power
groups against the access rates with their self-test (which now also fails an
SRAM clocked more often than it is accessed), and the SRAM clocks; at 1.0 GHz the
grant loop (+338.5 ps) and the power groups. The hand-off SDC check failed in both grades on the working build: in ``func`` at FF
the plain timer with the hand-off SDC gives 240.2 ps of setup slack at 937.5 ps and
302.7 ps at 1.0 GHz, against the sign-off's 237.3 and 299.8 ps, 2.9 ps apart where the
check allows 1.0 ps, on the path from ``m_axis_tready`` to the enable of
``clockgate$_592``. Setup and hold in every other mode and corner, and hold in
``func`` at FF, agree exactly. The hand-off SDC resolves each port delay against
the arrival of the register nearest the mean (``u_seq.sort_valid_q[63]`` at FF),
which it takes from the views' own extraction; the 2.9 ps were not traced further.
The check stays as it is and is listed as a miss.

Not done: the hold buffers remain above the aim of 3,000, and the skew above 30 ps
(see the README's open items). The access rates are over the whole workload run,
from time zero to the bench's end, as in the baseline.

Release build
-------------

``make release`` from a fresh clone of ``6a19991``, with build/ linked to an empty
folder (run 52), rebuilt run 51's final DEF (SHA-256 ``52017562b180...``) and GDS
(``e0dc383fd49a...``), and views equal to the committed ones. Each grade's release
run, a whole sign-off with the release bars, gave::

    SIGNOFF PASS ulverston_crf_1067: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ulverston_crf: 31 passed; not applicable: frozen, antenna, levels

with ``record`` 17 of 17 in each against the rows of the whole runs. The CI run of
the same commit ran beside it on a clean clone with an empty HOME and passed its 13
steps in 33.9 minutes.

Then, to save time, the run was stopped in its own-check step and the own checks
were run by hand on the same build folder, the grades and groups side by side. Every
one passed but two: the hand-off SDC check in both grades (func at FF, 2.9 ps apart,
as on run 51) and the views' self-test, whose planted fault (``m_axis_tready`` 2 ps
later at FF) now brings the hand-off timing within the check's tolerance of the
sign-off instead of apart. The record of the release files (doc/release-1.5.rst) was
written by hand with scripts/release_manifest.py, which now takes the failed checks
too, and says so.
