Ulverston-CRF integration
=========================

Ulverston-CRF is one flat hard block, ``ulverston_crf``, on ASAP7 at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C). It reads boxes of an RGB888 frame from
memory through the NoC, resizes and normalizes them in three lanes, and streams
INT8 planar rows to an NPU DMA port. A 288-bit bus from the ISP to the encoder
passes through it from west to east. The SoC carries two instances, one for
each NPU cluster. The ports and registers are specified in doc/interface.rst,
and the design in doc/specification.rst.

Clocks
------

============ =========== ===================================================================
Clock        Period      Source and relation
============ =========== ===================================================================
``core_clk`` 1.000 ns    The NoC clock, one eighth of the LPDDR5X rate (8000 MT/s). The NoC
                         router on the north edge and the NPU DMA port on the east edge
                         must run on the same clock.
``pclk``     5.000 ns    The APB clock, asynchronous to ``core_clk`` at any phase
(shift)      10.000 ns   Both clocks during scan shift
============ =========== ===================================================================

The AXI4 read port and the AXI4-Stream port are synchronous to ``core_clk``, and
the APB port and ``irq`` to ``pclk``. The block handles every crossing between
the two clocks itself. It gates the clocks of idle lanes inside, so you supply
ungated clocks. Port delays count from the mean arrival of the clock at the
block's registers. The SoC's clock tree must therefore balance the registers
at the far end of each port against the block's clock insertion delay, which
the release's Liberty models give.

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

Ports by edge
-------------

=========== =================================== ===== ======================== =========
Edge        Ports                               Pins  Budget outside (ps)      Load (fF)
=========== =================================== ===== ======================== =========
North       ``m_axi_*``                         188   420 input and output     5
East        ``m_axis_*``                        163   470 input and output     10
East        ``pt_out_*``                        289   510 output               15
West        ``pt_in_*``                         289   510 input
South       ``apb_*``, ``irq``                  82    2,500 against ``pclk``   10
South       ``scan_*``                          18    2,500 in shift only      10
South       ``core_clk``, ``pclk``,             4
            ``core_rst_n``, ``presetn``
=========== =================================== ===== ======================== =========

The budget is the part of the clock period that the SoC may use outside the
block. It holds in both modes for every functional port. The inputs are timed
with a BUFx4 driver and the clocks with a BUFx8 driver (ASAP7, RVT), and the
outputs with the loads in the table. The block's own share of each period is
derived in the specification, Port budgets. The resets are bounded to one core
period inside the block and have no input delay budget.

The AXI pins lie over the bank row on the north edge. ``pt_in_*`` and
``pt_out_*`` lie in the northern part of the west and east edges, level with
the bank row, and ``m_axis_*`` lies in the southern part of the east edge,
beside the output buffer. On the south edge the APB pins and ``irq`` lie west
of the box store, and the clocks, resets and scan pins east of it. The LEF of
the release gives the pin shapes and layers.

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
Functional (``func``)    0               0               ``core_clk`` 1.0 GHz, ``pclk`` 200 MHz
Scan shift (``shift``)   1               1               Both at 100 MHz
======================== =============== =============== ===========================================

``scan_mode`` bypasses the reset synchronizers, so ``core_rst_n`` and ``presetn``
act directly from the pins in test, and it enables ``scan_out``, which is 0
while ``scan_mode`` is 0. ``scan_en`` is also the test enable of the lanes'
clock gates. Only these two modes are timed. The layout flow writes the chain
list (chain, clock, position, instance), and the release gives it with the
chain lengths.

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Signals
route on M1 to M7, and the block's power mesh uses M8 and M9, with one ``VDD``
and one ``VSS`` strap in each 10.8 um of both layers. The M8 straps are 0.8 um
wide and run east-west; the M9 straps are 1.6 um wide and run north-south.
Treat the outline as blocked on every layer up to M9. The LEF of the release
gives the obstructions.

Feed the supply from bumps on a 50 um pitch for each rail. The block's static
IR drop is judged at 3% of the supply on each rail, from points on its M9
straps under those bumps, with each SRAM taken as 2 mW at full clock. That 3%
is the block's share. Drops in the bumps, the package and the SoC grid above
the feed points add to it, so the SoC must keep its own drop to those points
within the rest of its budget. The SRAM power and the IR drop rest on the
SRAMs' abstract, typical-only views and are estimates. The sign-off
measures the block's power from the workload's activity at TT: 86.6 mW, which
counts the SRAMs both by their Liberty tables (28.4 mW) and by the 2 mW each
above, so it is an upper estimate.

Hand-off views
--------------

===================================== ====================================================================
View                                  Content
===================================== ====================================================================
GDS                                   The layout of the block
LEF                                   Outline, pins and obstructions
Liberty at SS and at FF               Port timing, pin capacitance and clock insertion delay
Netlist                               The final netlist, with scan chains, clock tree and hold buffers
SPEF                                  The block's extracted parasitics, for flat timing of the SoC
SDC at SS and at FF                   The constraints of the ``func`` and ``shift`` modes, one file for each
                                      mode and corner
===================================== ====================================================================

The views are built from a checkout of this repository by ``make views``. The
LEF, the Liberty views and the SDCs are also committed in views/, and the
sign-off checks that they equal the views just built. The release gives the list
of files, the commit they come from, and the state of each with its sign-off
report. The block passed its whole sign-off on the layout of commit 12983cb.

The SDCs stand alone. Their clocks are propagated, and each port delay is a
number that holds the clock tree's arrival at the register nearest the tree's
mean at that corner, so the SS and FF files of a mode differ in their port
delays and in the comments that give those arrivals. Read the file of the
corner you time.

Derate the block's delay arcs in the Liberty views as you derate your own cells
(5% early and late), and leave its setup and hold tables as they are, because
the tables carry the block's derates already and the delays do not. The views
have no arcs for the inputs that nothing reads (``apb_paddr[1:0]``,
``apb_penable``).

The SRAMs (``fakeram7_64x256``, ``fakeram_256x64``, ``fakeram_256x128``) have
abstract, typical-only views. Every figure that depends on them is an
estimate: the timing of the SRAM paths inside the block (timed with a 10%
derate), the clock insertion delay in so far as the SRAM clock pins load the
tree, the power and the IR drop. No port path passes through an SRAM, because
flops inside the block drive and capture every SRAM pin.
