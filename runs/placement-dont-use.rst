Placement: barred cells from the repairs
========================================

The first layout of the full RTL (LANES = 4, 85,550 cells from synthesis) was taken
through the flow to the repaired placement. Setup met at the slow corner (the layout tool's
estimate +21.7 ps), but the placed design held 10,323 INVxp33 and several hundred other
``*xp*`` cells, which the platform bars for pin access and which synthesis had not used.

The flow's own floorplan and post-placement repair steps call ``repair_timing`` without
setting the barred cells; only global placement, resizing, the clock tree and global
routing set them. The floorplan and post-placement hooks now call ``set_dont_use``
with the flow's list first. The next run (89,660 cells after an RTL update) held no
``*xp*`` cell and still met setup.

=============================== ============== ==============
Figure                          before         after
=============================== ============== ==============
Synthesized cells               85,550         89,660
``*xp*`` cells after 3_6         about 10,900   0
WNS at SS, repaired placement    +21.7 ps       +27.0 ps
TNS at SS                        0              0
Placed standard cells            96,263         about 102,000
SLVT share                       3.4 %          3.4 to 5.0 %
=============================== ============== ==============

From the log of the second run's post-placement repair::

    final |    1824 |   40881 |     1609 |      0 |   114 |    -0.0% |   27.008 |        0.0 |      0 | u_norm.s3_low_q\[1\]\[20\]$_DFF_P_/D

Slacks are with ideal clocks and placement wires, 5% derates and the specification's
uncertainties. Hold was not judged at this stage.
