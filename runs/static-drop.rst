Static drop: bump feed points and the grid's edges
==================================================

Feed points
-----------

The sign-off drop is fed at bump sites, not over the whole top layer. The sites come
from ``scripts/power_sources.py``, which reads the final DEF for the die and the M9
straps and writes the ``[power]`` sources of the sign-off configuration.

================================ ===============================================
Item                             Value
================================ ===============================================
Die                              257.634 x 162.000 um
M9 straps                        1.6 um wide, 10.8 um apart on each net; VSS at
                                 x = 3.08 + k x 10.8 um, VDD 5.4 um further
Bump grid                        25 um, centred: 10 columns from x = 16.32 um,
                                 6 rows from y = 18.50 um
Rails on the grid                VDD where column + row is even, VSS where odd,
                                 so each rail's bumps stand 50 um apart in x and y
Bumps                            30 VDD, 30 VSS
Pad                              16 um square, centred on its site
Points under a pad               every strap of the pad's net that the pad covers
                                 (1 or 2), at the pad's centre and 4 um above and
                                 below it
Points                           153 VDD, 144 VSS, on layer M9
================================ ===============================================

The outline is that of the RTL with the well-defined array reads (84,678 cells from
synthesis). A change of the outline or of the M9 straps needs the script run again.

First drop
----------

The layout sign-off of run 24 passed placement, grid, macros, routing and power
(86.9 mW, the SRAMs at 2 mW each), and failed the drop on VSS::

    fail drop/VSS: 3.128 % (at most 3), 21.9 mV at output916 (256.203, 84.78)

VDD dropped 16.0 mV (2.28%) at the same place. The worst 20 um square held 86 output
buffers and 86 inverters of the pass-through's second stage, which sits in the corner
of its region at the core's east edge. The M5 straps started 0.3 um from the core's
west edge and so ended 6.7 um short of its east edge, and those cells drew their current
along 6.7 um of 18 nm rail. The M5 straps are now centred on the core, 3.4 um short of
each edge (run 26).

M8 width
--------

Run 27 also halved the M8 straps to 0.4 um, which cleared the last global-route edge
(see the reserve record). The drop then moved to the bank row and failed on both
rails::

    fail drop/VDD: 3.0747 % (at most 3), 21.5 mV at u_bank[3].u_ram (111.122, 126.48)
    fail drop/VSS: 3.3439 % (at most 3), 23.4 mV at u_bank[2].u_ram (82.394, 126.096)

Each SRAM draws its 2 mW through the few M5 to M8 via stacks over it, and the narrower
strap halves their cuts. The east edge fell from 21.9 to 17.1 mV. The M8 straps are
back at 0.8 um.

Results
-------

=================== ================ ================ ================
Figure              run 24           run 27           run 26
=================== ================ ================ ================
M5 straps           0.3 um offset    centred          centred
M8 straps           0.8 um           0.4 um           0.8 um
Power               86.9 mW          86.9 mW          86.7 mW
VDD drop            16.0 mV, 2.28%   21.5 mV, 3.07%   14.8 mV, 2.12%
VSS drop            21.9 mV, 3.13%   23.4 mV, 3.34%   15.6 mV, 2.23%
Worst place         east edge        bank row         bank row
=================== ================ ================ ================

Run 26, the layout in the build folder, passed every layout group of sign-off
(placement, macros, grid, routing, power, ir; the kit has no antenna rules)::

    PASS  ir           2 of 2 items passed, 1503 s
    figures: die_area_um2=41737 core_area_um2=40835 cell_area_um2=14485 wire_length_um=6.0422e+05 power_mw=86.71

Its worst drops are at banks 3 (VDD) and 2 (VSS), in the middle of the bank row. The
drop is static, at the typical corner, with the workload's activity and each SRAM taken
as 2 mW, since their views carry no power. It is an estimate for that reason. A drop
that the top adds on its own way to the bumps is not in these figures.
