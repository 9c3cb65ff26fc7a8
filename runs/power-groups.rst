Power by group
==============

The sign-off's power figure counts each SRAM twice, once by its Liberty tables and
once more at the specification's 2 mW, so it is an upper estimate and tells you nothing
about where the power goes. ``make power-groups`` splits the same power into four
groups and counts the SRAMs once, by their Liberty tables. It reads the final layout,
the TT parasitics and the workload's activity from a whole sign-off's folder, given as
``POWER_OUT`` (build/signoff/ulverston_crf unless you name another), and computes power at TT
with the standard cells' and SRAMs' typical Liberty views and the port drivers and
loads of constraints/func.sdc. It prints the table with a comparison against the
sign-off's figures in ``POWER_OUT/report.json`` and writes the table to
build/power/power_groups.tsv.

Groups
------

============ ========================================================================
Group        Cells
============ ========================================================================
flops        every cell with a Liberty clock pin other than the clock gates and the
             SRAMs (DFF*, SDF* and the asynchronous DFFASRHQN)
clock tree   the ICG* clock gates, and every buffer and inverter met on the way back
             from each clock pin to its clock port
logic        every other cell with a Liberty view, tie cells, port buffers and hold
             buffers included
SRAMs        the ten macros
============ ========================================================================

A cell's switching power is that of the net it drives, so the clock tree's switching
holds the clock nets' own power. The nets from the clock ports to the first tree
buffer are driven from outside the block and count in no group, as in the sign-off.
Fill, decap and tap cells have no Liberty view and count nothing.

Checks
------

The script fails, with a line that begins ``FAIL power_groups:``, on any of these:

- a missing layout, parasitics, activity, sign-off report or constraints file
- more than 0.1% of the nets that reach a load without parasitics
- more than 0.1% of the connected cell pins without the workload's activity, or more
  than 0.1% of the activity entries naming no pin or port
- a group without cells or without power
- a figure missing from the sign-off report

``make power-selftest`` writes four wrong sign-off folders under
build/power/selftest from ``POWER_OUT`` and expects each to fail. On release 1.0's folder
each failed as follows:

============================= ============================================================
Wrong input                   Failure
============================= ============================================================
No activity file              ``no activity file .../no_activity/activity/activity.tcl``
Activity with the synthesis   ``67.709% of the cell pins have no activity`` and
numbers renamed               ``67.537% of the activity entries name no pin or port``
Parasitics of 1,000 nets      ``98.600% of the nets have no parasitics``
Layout without the SRAMs      ``no cell falls in the group srams``
============================= ============================================================

SRAM read arcs
--------------

The power engine carries activity forward along timing arcs and skips every
clock-to-output arc. The SRAMs' read data leave by such an arc, so on the first run
every pin behind an SRAM output lost the activity that the workload had set on it::

    power: no activity on _088083_/A1
    power: activity on 404098 of 405640 cell pins (0.380% without, at most 0.1%)

The script therefore reads copies of the SRAM views in which the read arc is
combinational. It leaves their power tables as they are and writes the copies into
build/power. The table compares a run without the change, with the limit raised to
1% so that it could finish, and the run with it:

=============================== =========== ===========
Release 1.0, TT                 Before      After
=============================== =========== ===========
Cell pins without activity      1,542       0
SRAM switching (mW)             0.000       0.171
Logic (mW)                      7.900       7.899
Total (mW)                      66.425      66.594
=============================== =========== ===========

The clocks are defined only while the port drivers are set, and are deleted before the
activity is read. While a clock exists, the power engine can give a clock net the
clock's own rate in place of the workload's, so a gated branch would count as free
running.

Release 1.0
-----------

``make power-groups POWER_OUT=FOLDER``, with FOLDER the output of the
sixth whole sign-off (release 1.0), took about five minutes and gave:

=============== ====== ======== ========= ======= ======
TT, mW          Cells  Internal Switching Leakage Total
=============== ====== ======== ========= ======= ======
flops           18,722 20.852   1.102     0.011   21.965
clock tree      1,022  2.455    5.880     0.002   8.337
logic           74,264 2.355    5.518     0.026   7.899
standard cells  94,008 25.663   12.500    0.039   38.201
SRAMs           10     26.933   0.171     1.289   28.393
total           94,018 52.596   12.671    1.328   66.594
=============== ====== ======== ========= ======= ======

The clock tree holds 1,019 buffers and the three lane clock gates. Each figure
agrees with the sign-off's to 0.001 mW once the SRAMs' second count is taken off::

    power: the sign-off counts the 10 SRAMs again at 2.000 mW each (20.000 mW) in power_mw and macro_power_mw, and apart from that every figure agrees to 0.001 mW

The activity comes from the sign-off's run without cell delays, so glitch power is
left out of every group. Release 1.1 has not been run yet.
