Ulverston-CRF integration
=========================

Ulverston-CRF is one flat hard block, ``ulverston_crf``, on ASAP7. It comes in
two speed grades from one layout, 1066.7 MHz and 1.0 GHz, each closed at the
slow corner (SS, 0.63 V, 100 C). It reads boxes of an RGB888 frame from memory
through the NoC, resizes and normalizes them in three lanes, and streams INT8
planar rows to an NPU DMA port. A 288-bit bus from the ISP to the encoder
passes through it from west to east. The SoC carries two instances, one for
each NPU cluster. The ports and registers are specified in the interface
specification, and the design in the specification. FORMAT.OUT_UNSIGNED at
offset 0x054 makes the stream carry UINT8 samples with a zero point of 128, for
an NPU that takes them. Software finds the register by writing 1 and reading it
back, because release 1.1 reads 0 there.

Release 1.5.2 takes ``LANES`` = 3 alone, with release 1.5.1's netlist and
views (see Release 1.5.2). Release 1.5.1 is a new layout of release 1.5 in which ``m_axi_arvalid`` and
``m_axi_rready`` are low from the moment ``core_rst_n`` is asserted (see Release
1.5.1). Release 1.5 is a new layout of release 1.4's function that clocks each
SRAM only when it is accessed (see Release 1.5). Release 1.4 fills the bytes past
the end of each stream row with the zero point of the output format, as a
metal-only change of release 1.3's layout (see Release 1.4). Release 1.3 is a new layout of the block (run 44), in release
1.2's outline and with its pins, and adds the 1066.7 MHz grade and spare cells
for metal-only changes. Its function is release 1.2's. Release 1.2 added FORMAT as a
functional ECO on release 1.1's layout, and release 1.1 added the register
clock gates.

Placing the block
-----------------

The block is a rectangle of 257.634 x 162.000 um (41,736.7 um2), long side east
to west, with its origin at the lower left corner. It was built and signed off
in the R0 orientation, and that is the orientation to use. A mirrored
placement (MY) would put the pass-through input and the stream port on the
opposite edges, and has not been checked. Do not rotate the block (R90,
R270), because every routing layer has one preferred direction.

The pins lie on four edges, on M4 to M7 as the table shows. Their centres lie
on the layers' tracks (0.048 um on M4 and M5, 0.064 um on M6 and M7), so place
the origin on a multiple of 0.192 um in x and in y, so that the SoC's tracks
continue onto the pins. The LEF of the release gives each shape.

=========== ================================ ====== ====================== ======================
Edge        Ports                            Pins   Layers (pins)          Span along the edge
=========== ================================ ====== ====================== ======================
North       ``m_axi_*``                      188    M5 (117), M7 (71)      x 65.1 to 175.9 um
East        ``pt_out_*``                     289    M4 (162), M6 (127)     y 107.3 to 159.9 um
East        ``m_axis_*``                     163    M4 (95), M6 (68)       y 2.0 to 35.1 um
West        ``pt_in_*``                      289    M4 (167), M6 (122)     y 107.3 to 159.9 um
South       ``apb_*``, ``irq``               82     M5 (49), M7 (33)       x 2.0 to 63.9 um
South       ``scan_*``                       18     M5 (10), M7 (8)        x 99.2 to 128.2 um
South       ``core_clk``, ``pclk``           2      M5, M7                 x 103.5 and 108.8 um
South       ``core_rst_n``, ``presetn``      2      M7, M5                 x 120.8 and 120.7 um
=========== ================================ ====== ====================== ======================

The AXI pins lie over the bank row on the north edge. ``pt_in_*`` and
``pt_out_*`` lie in the northern part of the west and east edges, level with
the bank row, and ``m_axis_*`` lies in the southern part of the east edge,
beside the output buffer. On the south edge the APB pins and ``irq`` lie west
of the box store, and the clocks, resets and scan pins east of it.

Clocks
------

============ ============ =========== ==================================================
Clock        1066.7 MHz   1.0 GHz     Source and relation
============ ============ =========== ==================================================
``core_clk`` 0.9375 ns    1.000 ns    The NoC clock, one eighth of the LPDDR5X rate
                                      (8533 or 8000 MT/s). The NoC router on the north
                                      edge and the NPU DMA port on the east edge must
                                      run on the same clock.
``pclk``     5.000 ns     5.000 ns    The APB clock, asynchronous to ``core_clk`` at
                                      any phase
(shift)      10.000 ns    10.000 ns   Both clocks during scan shift
============ ============ =========== ==================================================

Both grades are the same GDS, LEF and netlist. They differ in the ``core_clk``
period that the sign-off, the timing views and the constraints use, so take the
files of your SoC's bin (see Hand-off files).

The AXI4 read port and the AXI4-Stream port are synchronous to ``core_clk``, and
the APB port and ``irq`` to ``pclk``. The block handles every crossing between
the two clocks itself. It gates the clocks of idle lanes inside, of each SRAM
between its accesses and of its register groups that share an enable (1,790
integrated clock gates in all), so you supply ungated clocks. Port delays count
from the mean arrival of the clock at the block's registers, which is the
block's insertion delay:

============ ============ ============
Clock        SS (ps)      FF (ps)
============ ============ ============
``core_clk`` 296.8        173.0
``pclk``     108.8        64.2
============ ============ ============

The figures are the mean arrivals at the registers in the whole sign-off of run
54 in the 937.5 ps configuration, whose tree has 41.1 ps of skew at SS. Both
grades share the tree. The whole sign-off of run 54 in the 1.0 GHz configuration
gives the same arrivals. The Liberty models carry the same delays inside their
clock-to-output and setup and hold arcs. Balance the SoC's tree so that the
registers at the far end of each port are clocked the insertion delay later than
the block's clock pin, at each corner. The SoC then sees the budgets in the
table of Port budgets as they stand. A register clocked earlier or later moves
the difference from one side of the path to the other.

The tree of release 1.5.1 is new, so a floorplan balanced to an earlier release
must be balanced again (see Release 1.5.1). Earlier trees are described in the
integration notes of their releases.

Resets
------

``core_rst_n`` and ``presetn`` are active low and independent. You can assert
each one at any time, without a clock, and release it asynchronously, because
the block releases it through a two-flop synchronizer in its own domain. The
clock must run when a reset is released, so that the logic sees the reset at
that edge. What each reset does alone is given in the interface specification,
Resets.

``core_rst_n`` is also the reset of the AXI4 read port and the AXI4-Stream port
at both ends, as the AXI protocol requires of an interface reset. The NoC port
and the NPU DMA port must therefore be reset by the same ``core_rst_n``, so that
no burst and no packet outlives a reset of one side alone. While ``core_rst_n``
is low, ``m_axi_arvalid``, ``m_axi_rready`` and ``m_axis_tvalid`` are low.
``presetn`` resets the APB side only, and a frame that is running continues to
its end. The pass-through has no reset.

Pass-through
------------

``pt_out_valid``, ``pt_out_data`` and ``pt_out_ctrl`` repeat ``pt_in_*`` exactly
two ``core_clk`` cycles later, in every cycle and whatever either reset does.
The bus has no backpressure, and the block adds no other latency. Stage 1 is
placed by the west pins and stage 2 by the east pins, so the neighbours on
both sides have the full 510 ps budget below. The testbench checks the latency
in every cycle of every run.

Port budgets
------------

=========== ============================ ======================== =========
Edge        Ports                        Budget outside (ps)      Load (fF)
=========== ============================ ======================== =========
North       ``m_axi_*``                  420 input and output     5
East        ``m_axis_*``                 470 input and output     10
East        ``pt_out_*``                 510 output               15
West        ``pt_in_*``                  510 input
South       ``apb_*``, ``irq``           2,500 against ``pclk``   10
South       ``scan_*``                   2,500 in shift only      10
=========== ============================ ======================== =========

A path through a port belongs to two owners. The block owns the part from its
clock pin, through its tree and its register, to the pin, and the SoC owns the
rest, from the pin to the register at the far end and that register's clock. The
budget is the part of the clock period that the SoC may use outside the block,
counted from the block's mean clock arrival. It holds in both modes for every
functional port, with 28 ps of setup uncertainty on ``core_clk`` and 150 ps on
``pclk`` and 8 ps of hold uncertainty taken by the block. The inputs are timed
with a BUFx4 driver and the clocks with a BUFx8 driver (ASAP7, RVT), and the
outputs with the loads in the table. The budgets are the same number of
picoseconds in both grades, so the block's own share of each ``core_clk`` path
is 62.5 ps smaller at 1066.7 MHz. The shares are derived in the specification,
Port budgets. The resets are bounded to one core period inside the block and
have no input delay budget. For hold, the block needs nothing outside: a path
from a port to its register meets hold with an input delay of 0 ps at the mean
arrival.

The AXI4 read port has no ID, cache, protection, lock or QoS signals. Every
burst uses one ID, so the NoC must return read data in the order of the
requests, and you tie the NoC's own signals of that kind to constants. Bursts
are INCR of 16-byte beats, at most 12 beats, never across a 4 KB boundary, with
at most 16 outstanding. The stream port has no ID or destination signals.

Interrupt
---------

``irq`` is a level output in the ``pclk`` domain, driven by a flip-flop ANDed
with the synchronized APB reset. It is high while any of STATUS.DONE,
AXI_ERROR, STRAY_BEAT and ABORTED is set together with its IRQ_ENABLE bit, and
it is low while ``presetn`` is low. Connect it to a level-sensitive input of the
interrupt controller. It needs a synchronizer there if that controller does
not run on ``pclk``.

Scan
----

The block has full scan with eight chains, from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 shift on ``core_clk`` and chain 7 on ``pclk``, so
no chain mixes clock domains. Each scan flop drives the next from QN, so the
data inverts at every flop along a chain. The eight flops of the four reset
synchronizers are not on a chain, because the kit has no scan flop with an
asynchronous reset.

======================== =============== =============== ===========================================
Mode                     ``scan_mode``   ``scan_en``     Clocks
======================== =============== =============== ===========================================
Functional (``func``)    0               0               ``core_clk`` at the grade's period,
                                                         ``pclk`` 200 MHz
Scan shift (``shift``)   1               1               Both at 100 MHz
======================== =============== =============== ===========================================

``scan_mode`` bypasses the reset synchronizers, so ``core_rst_n`` and
``presetn`` act directly from the pins in test, and it enables ``scan_out``,
which is 0 while ``scan_mode`` is 0. ``scan_en`` is also the test enable of the
lanes' clock gates and of the 1,777 register clock gates that synthesis inserts,
so every gate is open while a chain shifts. Only these two modes are timed.

======= ============ ======= ====== ===========================================
Chain   Clock        Flops   Spares Ends at
======= ============ ======= ====== ===========================================
0       ``core_clk`` 2,611   13     ``u_cdc.cfg_base[29]``
1       ``core_clk`` 2,611   6      ``u_box_store.rd_q[60]``
2       ``core_clk`` 2,611   10     ``u_seq.sort_after[54]``
3       ``core_clk`` 2,611   6      ``u_seq.sort_key_q[4][12]``
4       ``core_clk`` 2,611   6      ``u_seq.sort_key_q[12][17]``
5       ``core_clk`` 2,611   12     ``u_out.table_q[0][241]``
6       ``core_clk`` 2,611   10     ``u_stream.out_user_q[0]``
7       ``pclk``     502     0      ``u_regs.prdata_q[9]``
======= ============ ======= ====== ===========================================

The chains hold 18,779 flops: the 18,716 scan flops of the design and the 63
spare flops (see Spare cells), which are stitched by their place like any other
flop. The clock tree stage then reorders each chain by the flops' clock arrival,
moving a flop at most 10 um from its place in the stitched order, and keeps each
chain's first and last flop. The layout flow writes the chain list (chain, clock,
position, instance) after the reorder, and the release gives it as
views/1.5.1/ulverston_crf_scan_chains.tsv. The table is read from the chain list
of run 54. A shift of every chain through the final netlist is one of the
release's checks (``make scan-shift``). The chains of earlier releases had the
same lengths in another order.

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Signals
route on M1 to M7, and the block's power mesh uses M8 and M9. Treat the
outline as blocked on every layer up to M9. The LEF of the release gives the
obstructions and the strap pins.

========= ======= ========== ========================================= =========
Layer     Net     Width (um) Centres, from the block's origin (um)     Straps
========= ======= ========== ========================================= =========
M9        ``VSS`` 1.6        x = 3.08 + 10.8 k, up to 251.48           24
M9        ``VDD`` 1.6        x = 8.48 + 10.8 k, up to 246.08           23
M8        ``VSS`` 0.8        y = 3.08 + 10.8 k, up to 154.28           15
M8        ``VDD`` 0.8        y = 8.48 + 10.8 k, up to 159.68           15
========= ======= ========== ========================================= =========

The M9 straps run north to south over the whole height, and the M8 straps
east to west. Feed the supply from bumps on a 50 um pitch for each rail, on
the M9 straps. The block's static IR drop is judged at 3% of the supply on each
rail, from points on its M9 straps under 16 um pads on that pitch, with each
SRAM at full clock taken as 2 mW at 1.0 GHz and 2.134 mW at 1066.7 MHz (2 mW
scaled with the clock). That 3% is the block's share. Drops in the bumps, the
package and the SoC grid above the feed points add to it, so the SoC must keep
its own drop to those points within the rest of its budget.

=========================== ========================= ========================= =====
Figure                      1066.7 MHz                1.0 GHz                   Limit
=========================== ========================= ========================= =====
Static drop on ``VDD``      1.37% (9.6 mV)            1.29% (9.1 mV)               3%
Static drop on ``VSS``      1.63% (11.4 mV)           1.53% (10.7 mV)              3%
Power on the workload, TT   64.7 mW                   61.2 mW              none
Of which in the SRAMs       36.1 mW                   34.2 mW              none
Leakage at TT               1.33 mW                   1.33 mW             none
=========================== ========================= ========================= =====

The figures come from the whole sign-offs of run 54, one in each grade's
configuration, with the workload run at that grade's clock. In both grades the
worst drop on ``VDD`` lies at the bank ``u_bank[3].u_ram``, at (111.1, 126.5)
um, and on ``VSS`` at the port buffer ``output895``, at (247.4, 84.8) um, by the
east pins. The power is the workload's activity at TT. It counts the
SRAMs both by their Liberty tables and at their full-clock figure above, so it
is an upper estimate. Each SRAM is clocked only when it is accessed, so its
Liberty part is half that of release 1.4, whose power was 78.9 mW at 1066.7 MHz
and 74.3 mW at 1.0 GHz (run 44). Leakage was not measured at SS.

Hand-off files
--------------

The release gives GDS, LEF, Liberty models at SS and FF, the final netlist,
SPEF, SDCs, the scan chain list and the spare cell list. The GDS, LEF, netlist,
SPEF and both lists serve both grades. The Liberty models and the SDCs are
written for a ``core_clk`` period, so each grade has its own, committed as
``make views`` builds them:

================= ============================================================ ==========
Folder            Files                                                        Grade
================= ============================================================ ==========
views/1.5.1/1067  Liberty at SS and FF (``ulverston_crf_slow.lib``,            1066.7 MHz
                  ``ulverston_crf_fast.lib``) and the SDC of each mode and
                  corner (``ulverston_crf_func_slow.sdc`` and the like)
views/1.5.1/1000  The same files                                               1.0 GHz
views/1.5.1       The spare cell list, ``ulverston_crf_spare_cells.tsv``, and  both
                  the scan chain list, ``ulverston_crf_scan_chains.tsv``
views             The LEF, ``ulverston_crf.lef``, unchanged from release 1.1   both
================= ============================================================ ==========

Every whole sign-off of either grade checks that the build gives the committed
files again. ``make release`` writes a file list that gives each file of the
release with its size, checksum, the check that covers it and that check's
result, for each grade. Releases 1.5.1 and 1.5.2 have had no release run, so
they have no file list yet. Earlier releases have file lists of their own, and their committed
Liberty models and SDCs stay in views/1.1 to views/1.5.

The SDCs stand alone, one for each grade, mode and corner. Each gives the
clocks, uncertainties, derates, drivers and loads, the case analysis of its
mode, and each exception with its reason. The ``func`` files give their grade's
``core_clk`` period as a number (937.5 or 1000 ps), and the bounds of one core
period follow it. The clocks are propagated, and each
port delay is a number that holds the tree's arrival at the register nearest
the tree's mean at that corner, so the SS and FF files of a mode differ in
their port delays. Read the file of the corner you time. ``make
handoff-sdc-check`` reads each file in a plain OpenSTA session with the final
netlist and SPEF, and compares its slack with the sign-off of its grade.

The Liberty models are written from the routed layout, one grade and corner a
session, from the constraints without the driving cells. ``make liberty-check``
compares their arcs with flat timing of the netlist and SPEF at SS and at FF.
Derate the block's delay arcs in them as you derate your own cells (5% early
and late), and leave its setup and hold tables as they are, because the tables
carry the block's derates already and the delays do not. The models have no
arcs for the inputs that nothing reads (``apb_paddr[1:0]``, ``apb_penable``).

Spare cells
-----------

Release 1.5.1's layout carries 812 spare cells in 71 groups for metal-only
changes, as release 1.3's did. 63 groups lie on a lattice of 11 columns by 7 rows over the
standard-cell rows, 23.2 um apart east to west and 22.8 um north to south. Each
of the four SRAM pin channels holds two more, at a third and two thirds of its
height, among the hold buffers of the SRAM inputs. A lattice point under an
SRAM, in its keep-out, or in a pin channel or the 10 um under it is moved to the
nearest clear spot within 6 um, or left out where none is clear. The spares are
placed after global placement and legalized with the other cells, so they count
in the utilization.

=========== ======================================================================== =====
Group       Cells (RVT)                                                              Count
=========== ======================================================================== =====
Rows        ``INVx2`` (2), ``NAND2x1`` (2), ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,    12
            ``AO22x1``, ``BUFx2``, ``SDFHx1``, ``TIELOx1``, ``TIEHIx1``
Pin channel ``BUFx2`` (2), ``INVx2`` (2), ``NAND2x1``, ``TIELOx1``, ``TIEHIx1``      7
=========== ======================================================================== =====

The kit has no MUX2, so AO22 serves as the multiplexer. The inputs of the NAND2,
AOI21 and OAI21 cells are tied to the group's TIEHI, and all other inputs, the
flop's D among them, to its TIELO. Every output but the flop's is open. The
logic cells and tie cells are held against repair (dont_touch), and every spare
is locked in place from the repair after placement on.

Each spare flop is clocked from the nearest ungated leaf of ``core_clk``, takes
``scan_en`` at SE, and is stitched by its place into one of chains 0 to 6, so
it shifts with the flops around it and holds 0 in functional mode. The chain
list gives its position like any other flop's, and the table in Scan gives the
count in each chain.

In run 54 every flop of the design lies within 17.5 um of the centre of a
group, and every flop in a pin channel within 12.8 um (``make spare-cells``).
Distances run between cell centres, and a group's centre is the mean of its
cells' centres.

To make a change on metal and via layers alone:

#. Find the group nearest the logic that you change in the list, by its place.
   The cells are named ``spare_g<group>_<kind>``.
#. Clear the dont_touch flag of each spare that you use.
#. Cut the spare's inputs from the tie net and connect them to the nets of the
   change, then connect its output to the loads that it takes over. A tie cell
   that drives nothing afterwards stays in place.
#. For a flop, cut D from the TIELO net and take the function from QN, which
   is inverted. QN also drives the next flop's SI, so the chain, its clock and
   its scan enable stay as they are.

The list is views/1.3/ulverston_crf_spare_cells.tsv, one line a cell, with
these tab-separated columns:

=========== ====================================================================
Column      Content
=========== ====================================================================
group       Group number
where       ``rows``, or ``channel 0`` to ``channel 3`` from west to east
instance    Cell name (``spare_g12_nand0``)
master      Cell as placed. Repair may size the flops
x, y        Lower left corner of the cell in um from the block's origin
drives      Only in a list made with a change list: the net that a used spare
            drives, or ``-``
=========== ====================================================================

The lines that begin with ``#`` give the counts and the farthest flop from a
group, over the block and in each pin channel. ``make spare-cells`` writes the
list from the final layout and the placement stage's plan, and writes nothing
if a planned spare is missing or another cell, lies more than 6 um from its
group's planned centre or outside its channel, has an input that is not on its
group's tie cells or an output with a load, or is a flop that is not clocked
from ``core_clk`` through buffers alone, not on ``scan_en``, or not at its
place in a ``core_clk`` chain.

After a metal-only change, give ``make spare-cells`` the change's list in
``SPARE_CHANGES``, with ``FINAL_DEF`` and ``SPARE_LIST`` naming the changed
layout and its list. Net names are written as in the DEF without the escapes
(``u_stream.x[3]``), and lines that begin with ``#`` are comments:

=================================== ============================================
Line                                Meaning
=================================== ============================================
``net NAME``                        A new net
``spare INSTANCE MASTER PIN=NET``   A used spare, with each listed pin on NET.
                                    Its other inputs stay on the tie cells
``move CELL PIN NET``               A pin of a design cell, such as a flop's D,
                                    moved onto NET
=================================== ============================================

Each used spare must then have its master, its listed pins on their nets and
its other inputs on its group's tie cells. Each moved pin must be on its net,
and each new net may join only pins that the change list puts on it. Every
spare that the list does not name is checked as before. The list gets the
``drives`` column and a header line that counts the used spares in each group.

Release 1.5.2
-------------

Release 1.5.2 refuses any ``LANES`` but 3 at elaboration, where release 1.5.1
also took 4. Four lanes missed the throughput of 0.4 pixels per lane per cycle
on frames that the workload's draw gives (specification, Sizing). The block is
built with three lanes, and synthesis gives release 1.5.1's netlist byte for
byte. Its layout (run 55) gives release 1.5.1's LEF, Liberty models, SDCs, spare
cell list and scan chain list byte for byte, so the views in views/1.5.1 serve
it, and the ID register reads 0x43524603 as before. A top or testbench that sets
``LANES`` to 4 must set it to 3, or leave it at its default.

Release 1.5.1
-------------

Release 1.5.1 changes what the AXI4 read port does in a core reset. While
``core_rst_n`` is low, ``m_axi_arvalid`` and ``m_axi_rready`` are low from the
moment it is asserted, with ``core_clk`` running or stopped, as ``m_axis_tvalid``
already was (see Resets). In release 1.5 both stayed high until the next rising
edge of ``core_clk``, or for as long as it was stopped, and a read beat at the
first edge of the reset was taken at the port and dropped. Nothing else that
software, the NoC or the NPU sees changes, and the throughput on the workload is
release 1.5's.

It is a new layout in the same die, core, pins and power grid, so every mask
changes. The LEF is views/ulverston_crf.lef, unchanged byte for byte. Its views
are in views/1.5.1 (see Hand-off files). The mean clock arrival at the
registers, which is the block's insertion delay, moves later:

============ ============ ============ ============================
Clock        SS (ps)      FF (ps)      Against release 1.5 (SS, FF)
============ ============ ============ ============================
``core_clk`` 296.8        173.0        +16.3, +11.3
``pclk``     108.8        64.2         +5.5, +2.9
============ ============ ============ ============================

The figures are those of the whole sign-offs of run 54. Clock the SoC's
registers at the block's ports later by the same amounts, at both instances.
The tree's skew at SS is 41.1 ps, against 36.7 ps in release 1.5. The scan
chains keep their ports, clocks, lengths and spare flops, but their order
changed, so generate the test patterns again from the chain list in
views/1.5.1. The block has no revision register, so software cannot tell
release 1.5.1 from 1.5 by a read.

Release 1.5
-----------

Release 1.5 is a new layout of release 1.4's function, bit for bit, in the same
die, core, pins and power grid. The LEF is views/ulverston_crf.lef, unchanged
byte for byte, so the block drops into a floorplan of release 1.3 or 1.4 as it
is. Software, the NPU and the ports see no change, and the throughput on the
workload is release 1.4's. Every mask changes, since the cells are placed
again. Its views are in these folders:

=============== ============================================================ ==========
Folder          Files                                                        Grade
=============== ============================================================ ==========
views/1.5/1067  Liberty at SS and FF and the SDC of each mode and corner     1066.7 MHz
views/1.5/1000  The same files                                               1.0 GHz
views/1.5       The spare cell list and the scan chain list                  both
views           The LEF, ``ulverston_crf.lef``, unchanged                    both
=============== ============================================================ ==========

Each SRAM is now clocked only in the cycles in which it is accessed, through a
clock gate in its wrapper, and the clock tree has a new shape. The mean clock
arrival at the registers, which is the block's insertion delay, moves later:

============ ============ ============ ============================
Clock        SS (ps)      FF (ps)      Against release 1.4 (SS, FF)
============ ============ ============ ============================
``core_clk`` 280.5        161.7        +38.9, +20.6
``pclk``     103.3        61.3         0.0, +0.1
============ ============ ============ ============================

The figures are those of the whole sign-off of run 51 in the 937.5 ps
configuration; the 1.0 GHz configuration gives the same arrivals. Clock the
SoC's registers at the block's ports later by the same amounts, at both
instances. The tree's skew at SS is 36.7 ps, against 30.8 ps in release 1.4.

Each SRAM is clocked up to 30 ps ahead of the flops that drive its inputs, which
spares hold buffers on its pins. The offsets are inside the block and do not
reach a port; they are given in the run record "Release 1.5: SRAM clock gates
and a clock-aware scan order (runs 49 to 52)".

The scan chains keep their ports, clocks and lengths, but the order of the flops
in each chain changed: the layout reorders each chain by the flops' clock arrival.
Generate the test patterns again from the chain list in views/1.5. The block
still has no revision register, so software cannot tell release 1.5 from 1.4 or
1.3 by a read.

Release 1.4
-----------

Release 1.4 changes one thing that software and the NPU see. A byte of the
stream whose ``m_axis_tkeep`` bit is low carries the zero point of the frame's
format, 0x80 with FORMAT.OUT_UNSIGNED at 1 and 0x00 with it at 0 (interface
specification, Release 1.4: zero-point padding). The NPU DMA writes whole beats
into its tensor buffer, so these bytes land past the end of each row. With the
unsigned format the NPU reads them as UINT8 with a zero point of 128, so they
now count as zero, where the 0x00 of release 1.3 counted as -128 in the
convolutions over the padded columns. Software programs FORMAT as before. Every
other byte, ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tlast``, the packet
order and the throughput are unchanged, and with OUT_UNSIGNED at 0 the block is
release 1.3 bit for bit.

The block has no revision register, so software cannot tell release 1.4 from
release 1.3 by a read. ID reads the same value, and the FORMAT probe finds the
register in both. Software that must tell the two apart has to learn the
release from the SoC, not from the block. A later release that changes the base
layers should add a revision register with its value on tie cells, so that a
metal-only change can alter it.

The change uses only spare cells placed in release 1.3 (see Spare cells), and no
cell is added, removed, moved or resized. The outline, the pins and the
placement are release 1.3's, and the LEF is views/ulverston_crf.lef, unchanged
byte for byte, so the block drops into a floorplan of release 1.3 as it is. One layout
serves both grades, as in release 1.3. Its views are in these folders:

=============== ============================================================ ==========
Folder          Files                                                        Grade
=============== ============================================================ ==========
views/1.4/1067  Liberty at SS and FF and the SDC of each mode and corner     1066.7 MHz
views/1.4/1000  The same files                                               1.0 GHz
views/1.4       The spare cell list, with the spares that the change used    both
                marked
views           The LEF, ``ulverston_crf.lef``, unchanged                    both
=============== ============================================================ ==========

Take the timing views and SDCs of release 1.4, which are written from the
changed layout, in place of those of release 1.3.

Masks changed in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only metal and via masks change: M1 to M5 and V1 to V4, nine masks. Every other
layer stays as in release 1.3, the base layers, M6, M7 and the power grid's M8, M9,
V7 and V8 among them. The table gives the shapes and via instances that release
1.4 adds and removes on each changed layer, from the mask list of the two layouts
(``make mask-list``, run 47 in the run table). M1 and V1 change only where the
new routes reach the spare cells' pins and the pins that lost a route.

====== ============ ============== ========== ============
Layer  Shapes added Shapes removed Vias added Vias removed
====== ============ ============== ========== ============
M1     0            0              136        113
V1     0            0              136        113
M2     241          188            343        227
V2     0            0              207        114
M3     219          98             373        141
V3     0            0              166        27
M4     225          26             371        35
V4     0            0              205        8
M5     105          4              205        8
====== ============ ============== ========== ============

Known limits
------------

- The SRAMs (``fakeram7_64x256``, ``fakeram_256x64``, ``fakeram_256x128``) have
  abstract, typical-only views. Every figure that depends on them is an
  estimate: the timing of the SRAM paths inside the block (timed with a 10%
  derate), the clock insertion delay in so far as the SRAM clock pins load the
  tree, the power and the IR drop. No port path passes through an SRAM, because
  flops inside the block drive and capture every SRAM pin.
- The kit gives one set of extraction rules, so the SS and FF parasitics, and
  the SPEF files of both corners, are the same extraction.
- The block has 77,959 placed cells in run 54, against the plan's estimate of
  about 50,000. Synthesis gives 67,331 cells, buffers and ties aside, which the
  sign-off's size check holds to 1.5 times the planned count, 75,000. The
  outline was fixed at freeze, so the count costs utilization (53.7% with the
  SRAMs), not area.
- The Liberty models of release 1.5.1 give some output times up to 2.42 ps on
  the optimistic side of flat timing at SS (the earliest clock-to-output of
  ``pt_out_data``) and 2.04 ps at FF, where ``make liberty-check`` allows 2 ps.
  Keep that much more hold margin at the far end of the pass-through and of the
  AXI read port, or time those paths flat with the netlist and SPEF.
- Only the ``func`` and ``shift`` modes are timed. Capture at speed is not.
- A metal-only change can use only the spare cells (see Spare cells). A fix
  that needs more cells in one place than the nearby groups hold, or a cell
  that no group has, needs new base layers.
