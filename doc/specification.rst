Ulverston-CRF specification
===========================

Ulverston-CRF crops up to 64 boxes from an RGB888 camera frame in memory,
resizes each box bilinearly, normalizes the samples to INT8 and streams them to
an NPU as planar rows. It is one flat block, ``ulverston_crf``, closed on ASAP7
at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The SoC carries two
instances, one for each NPU cluster. What is seen at the ports and registers is
given in the interface specification (doc/interface.rst); this document gives
the plan behind it: units, pipeline, memories, clocks, floorplan, power and
verification.

Normal operation
----------------

Software writes the frame geometry, the per-channel mean and scale and up to 64
box descriptors over APB, then sets START. The configuration crosses into the
core domain once and is held there for the frame. The sequencer reads every
descriptor from the box store, sorts the boxes by the source tile of their
origin, and hands them to idle lanes in that order, so that lanes work on
nearby boxes and share tiles. Each lane walks its box row by row, steps its
source coordinates in unsigned Q13.16 and issues one 2x2 fetch into the tile
cache for each output pixel. The arbiter grants fetches that do not conflict
on a bank, every cycle. The fill unit reads the tiles that lanes and the
sequencer ask for over the AXI4 read port and writes them into the banks that
no lane was granted. Each lane interpolates horizontally and then vertically
and rounds once to Q8.4. The normalizer takes two pixels a cycle, and the
output unit packs planar rows into the output buffer, from which the stream
unit sends packets to the NPU.

Units
-----

============== ============================ ============ ===============================================
Instance       Module                       Clock        Job
============== ============================ ============ ===============================================
``u_regs``     ``crf_regs``                 ``pclk``     APB register file, box staging, interrupt, status
``u_cdc``      ``crf_cdc``                  both         START, DONE and box-commit handshakes, configuration capture
``u_box_store`` ``crf_box_store``           ``core_clk`` 64 x 256 SRAM of box descriptors
``u_seq``      ``crf_seq``                  ``core_clk`` Sort, box dispatch, tile tags, prefetch
``u_fill``     ``crf_fill``                 ``core_clk`` AXI4 read master, row bursts, tile row repacking
``u_bank[0..7]`` ``crf_bank``               ``core_clk`` Eight 256 x 64 tile banks, 16 tile slots
``u_arb``      ``crf_arb``                  ``core_clk`` Lane grants and fill writes into leftover banks
``u_xbar``     ``crf_xbar``                 ``core_clk`` Bank read data to each lane's four pixel slots
``u_lane[l]``  ``crf_lane``                 gated        Coordinate stepping, 2x2 fetch, interpolation
``u_norm``     ``crf_norm``                 ``core_clk`` Mean, scale, rounding and INT8 saturation
``u_out``      ``crf_out``                  ``core_clk`` 256 x 128 output buffer in two halves, planar packing
``u_stream``   ``crf_stream``               ``core_clk`` AXI4-Stream master
``u_pt``       ``crf_pt``                   ``core_clk`` Two register stages of the pass-through bus
============== ============================ ============ ===============================================

Pipeline and the grant loop
---------------------------

===== ==================================================================
Cycle Work
===== ==================================================================
C0    Lane requests from registers, arbitration, grant, lane state update
C1    Bank address, write enable and write data in flops at the SRAM pins
C2    SRAM read (0.22 ns clock to output, 10% derate), captured at the pins
C3    Crossbar into each lane's four slot registers
C4-C6 Pixel select, horizontal and vertical interpolation, rounding
C7-C9 Normalizer subtract, multiply, round and saturate
C10   Packing register and output buffer write
===== ==================================================================

The grant loop closes in C0. Each lane holds in ``loop_mask_q`` the bank mask of
the pixel it fetches next. The next coordinate, its mask and its word addresses
are computed from registers in parallel with arbitration, so the grant only
selects them. The loop is the mask register, the conflict test against the
masks already granted to lanes of higher rotating priority, the grant, and the
enable of the lane's loop registers. It has no multicycle or false-path
exception. The constraints put it in the path group ``grant_loop``, and its
worst slack at SS is reported on its own.

With every tile resident and every lane requesting in every cycle, exact
enumeration over x[2:0] gives 0.609 grants per lane per cycle with three
lanes, 0.515 with four and 0.446 with five. Testing lanes against requests
instead of grants would give 0.479 at four lanes. The workload's target of 0.4
pixels per lane per cycle therefore leaves 22% of the four-lane rate for tile
waits, fills, row ends and the sort.

Tile cache
----------

A tile is 16 x 16 pixels. A 64-bit bank word holds two pixels (48 bits used).
For frame coordinates (x, y) in tile slot s, the bank is {y[0], x[2:1]} and the
word address is {s[3:0], y[3:1], x[3]}. A 2x2 neighbourhood touches two banks
when x is even and four when x is odd, and since rows y and y + 1 differ in
y[0], each fetch takes whole bank columns. The coordinates are clamped to the
frame before the mask and addresses are derived, so the neighbourhood at the
right and bottom edges repeats the edge pixel.

Tile residency protocol
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps 16 fully associative tags (tile x, tile y, valid, filling,
a reservation bit for each lane, and an LRU age). Before a lane fetches a pixel
whose neighbourhood lies in tiles that it has not reserved, it releases the
tiles that it no longer needs and asks for all the new ones together. A request
reserves its tiles at once, resident or not, and the lane goes on only when all
of them are resident. A reserved or filling tile is never evicted, and prefetch
takes only free slots or unreserved ones, oldest first. A lane reserves at most
four tiles, so four lanes never block each other on 16 slots, and a requested
tile is never evicted before its lane has used it. The sequencer prefetches the
tiles of each lane's next band of rows, and the first tiles of the next box,
into the slots that are left.

The protocol was model-checked before its RTL was written (see Verification).

Tile fill
~~~~~~~~~

The fill unit reads a run of up to four adjacent tiles of one tile row
together, with one INCR burst for each source row of the run (three beats a
tile, so up to 12 beats) and up to 16 bursts outstanding. A burst that would
cross a 4 KB boundary is split in two. Rows at or below the frame height and
columns past the frame width are never read. Each 48-byte tile row becomes
eight words, two in each of the four banks of its row parity. Fill writes have
the lowest priority and use only banks that no lane was granted, from a buffer
of a few rows. ``m_axi_rready`` falls when that buffer is full, and the fill's
priority rises only while the buffer is nearly full and a lane waits for a
tile.

Output buffer
~~~~~~~~~~~~~

The 256 x 128 output buffer is used as two halves of 128 words. Each lane
reserves room for its current row in the half being filled (three planes of
``ceil(OUT_WIDTH / 16)`` words, at most 24), so one row of every lane always
fits. A half is streamed once every row reserved in it is complete and either
the next row does not fit or no more rows will come in the frame. The frame's
last packet is therefore always in the last half, where it carries the
end-of-frame bit.

Memories
--------

=============== =================== =========== ============== =====================
Instances       Macro               Words x bits Size (um)     Use
=============== =================== =========== ============== =====================
``u_box_store`` ``fakeram7_64x256`` 64 x 256    33.25 x 46.80  Box descriptors
``u_bank[0..7]`` ``fakeram_256x64`` 256 x 64    16.72 x 42.00  Tile cache
``u_out``       ``fakeram_256x128`` 256 x 128   16.72 x 84.00  Output buffer
=============== =================== =========== ============== =====================

Every macro sits behind a wrapper with flip-flops at all of its pins and no
logic between flop and pin, because the macros have typical-only timing views
(timed with a 10% derate) and need about 50 ps of hold at every corner. The
project keeps its own simulation model of each macro (model/macros/), because
``fakeram7_64x256`` ships only an empty stub and the shipped fakeram models OR
a write into the old word. All macro pins are on the left edge on M4, so each
macro is turned (R0 or MY) to face its logic. Figures that depend on the
macros' timing or power rest on these abstract views and are estimates.

Clocks, resets and modes
------------------------

============ =========== ======================================================
Clock        Period      Use
============ =========== ======================================================
``core_clk`` 1.000 ns    Everything but the APB side; one clock gate per lane
``pclk``     5.000 ns    APB registers, box staging, interrupt
(shift)      10.000 ns   Both clocks in the ``shift`` mode
============ =========== ======================================================

The two clocks are asynchronous. The frame configuration crosses once, at
START, and the core domain holds its own copy for the frame. START, DONE and
box commits cross by request and acknowledge through two-flop synchronizers,
and the data that crosses with them is held stable until acknowledged. Fill
errors cross as toggles.

Each reset is asserted asynchronously at its port, released through a two-flop
synchronizer in its own domain, and used synchronously by all other logic. A
reset of either domain also returns the crossing logic on both sides to idle,
so that a handshake never resumes half done. What each reset does alone is
given in the interface specification.

The modes are ``func`` and ``shift``. Every flip-flop except the four of the
two reset synchronizers is a scan flip-flop (the kit has no scan flop with an
asynchronous reset). Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``
and never mix clock domains. ``scan_mode`` bypasses the reset synchronizers, so
that the resets are controllable in test, and gates ``scan_out``, which is
therefore constant in ``func``. Each lane's clock gate (the kit's integrated
clock gate) is enabled while the lane holds or is offered a box, has data in
its pipeline, or the core domain is in reset, so that the lane's flops see the
synchronous reset. Its test enable is ``scan_en``.

Sizing
------

``LANES`` moves the cell count most. Four lanes are planned, and three to five
are allowed after trial synthesis. Five lanes are bank-limited to 0.446 grants
per lane per cycle before any fill, below what the workload needs, so a count
that points to five reopens the plan. The trial counts and the choice are
recorded in the run records.

Floorplan
---------

The requirements fix the pin edges, an outline of about 1.6:1 with the long
side east-west, and a starting utilization of 54%. With the planned 50,000
cells at about 0.136 um2 each (6,800 um2) and 8,578 um2 of macros, the core
takes 15,378 / 0.54 = 28,478 um2, which at 1.6:1 is about 214 x 134 um. The
outline is recomputed from the measured cell area at RTL freeze and fixed
from then on.

=============================== ======================= ==============================
Macros                          Area (um2)              Note
=============================== ======================= ==============================
``fakeram7_64x256`` x 1         1,556.1                 Box store
``fakeram_256x64`` x 8          5,617.9                 Tile banks
``fakeram_256x128`` x 1         1,404.5                 Output buffer
Total                           8,578.5
=============================== ======================= ==============================

The data flows from north to south and then east. The AXI pins and the fill
unit lie along the north edge. The eight banks form one row under them as four
mirrored pairs, each pair facing a shared pin channel of about 12 um that holds
the flops at the SRAM pins and their hold buffers (about five buffers an input
fit). The bank row is 8 x 16.72 + 4 x 12 = 181.8 um wide, which leaves room at
both ends of a 214 um core. The read crossbar and the arbiter lie in a band
under the bank row, with the lanes in a row under that band and each lane's
loop registers next to the arbiter. The normalizer lies east of the lanes, and
the output buffer stands at the east edge with the stream logic between it
and the east pins. The box store, the sequencer, the APB registers and the
crossing logic lie along the south edge, near the APB pins.

The pass-through pins sit in the northern part of the west and east edges.
Stage 1 is placed in a region by the west pins and stage 2 in a region by the
east pins, and the 289 bits between them cross the bank row at right angles to
the crossbar's vertical wiring.

=========== ================================================ =======
Edge        Ports                                            Pins
=========== ================================================ =======
North       ``m_axi_*``                                      188
East        ``m_axis_*``, ``pt_out_*``                       452
West        ``pt_in_*``                                      289
South       ``apb_*``, ``irq``, ``scan_*``, clocks, resets   104
=========== ================================================ =======

The densest edge, the east, gives 134 / 452 = 0.30 um a pin, about six M4
tracks (48 nm pitch) for each pin.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so the budgets
below hold against the built clock tree. Every port is driven from or captured
by a flop placed at its pins.

================= ============ =================================================
Interface         Outside (ps) Inside at SS, after 28 ps of uncertainty (ps)
================= ============ =================================================
AXI4 read         420          552
AXI4-Stream       470          502
Pass-through      510          462
APB and ``irq``   2,500        2,350 of the 5 ns ``pclk`` period
================= ============ =================================================

Power
-----

The grid has followpins on M1 and M2, straps on M5 and M6 where the via stack
needs them, and a mesh on M8 and M9 that carries the current. Signals route on
M1 to M7. Each macro's M4 supply pins are reached by straps over it. The static
IR drop is judged at 3% of the supply on each rail, with each SRAM taken as
2 mW, and with the supply fed at bump sites on a 50 um pitch for each rail, as
points on the M9 straps under each pad, not over the whole top layer.

Verification
------------

The reference model (model/crf_model.py) gives the expected stream bit-exactly,
and its generator writes the testbench's cases into tests/cases/. The
testbench was written from this specification and the interface
specification, not from the RTL. The tile residency protocol was model-checked
in Murphi before its RTL (``make model``). The sign-off command runs the bench
on the RTL and the netlists, coverage, mutants, equivalence, crossings, timing
in both modes at the slow and fast corners, the layout checks, power and IR
drop, DRC and LVS. The project's own scripts cover a scan shift through every
chain, a four-state simulation after reset, the grant loop's slack, the SLVT
share of cells, and the floorplan and scan targets.
