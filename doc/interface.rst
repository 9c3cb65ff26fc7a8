Ulverston-CRF interface
=======================

Ulverston-CRF reads up to 64 boxes of an RGB888 frame from memory over an AXI4
read port, resizes each box bilinearly, normalizes the pixels to INT8 and sends
them as planar rows on an AXI4-Stream port. Software programs it over APB. A
288-bit pass-through bus crosses the block with a fixed latency of two cycles.
This page gives everything that is seen at the ports and registers. You can
verify the block from it.

Parameters
----------

========= ======= ==================================================
Name      Value   Meaning
========= ======= ==================================================
``LANES`` 3       Resize lanes, 3 only: any other count stops at elaboration (specification, Sizing)
========= ======= ==================================================

Ports
-----

All functional ports except the APB port, the interrupt and ``presetn`` belong
to ``core_clk``. Outputs are driven from flip-flops. ``apb_pready``,
``apb_pslverr`` and ``irq`` are also held low while ``presetn`` is low, and
``m_axi_arvalid``, ``m_axi_rready`` and ``m_axis_tvalid`` while ``core_rst_n``
is low, from the moment the reset is asserted.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== =====================================================
Port           Dir Width Description
============== === ===== =====================================================
``core_clk``   in  1     Core clock, 1.0 GHz or 1066.7 MHz (speed grade)
``core_rst_n`` in  1     Core domain reset, active low, asynchronous
``pclk``       in  1     APB clock, 200 MHz, asynchronous to ``core_clk``
``presetn``    in  1     APB domain reset, active low, asynchronous
``scan_en``    in  1     Scan shift enable. Hold at 0 in functional mode.
``scan_mode``  in  1     Test mode. Hold at 0 in functional mode.
``scan_in``    in  8     Scan chain inputs
``scan_out``   out 8     Scan chain outputs, 0 while ``scan_mode`` is 0
============== === ===== =====================================================

``pclk`` can run at any period of 5 ns or more, which may change from one cycle
to the next, and it may stop. It can have any phase to ``core_clk``, because the
two clock domains meet only through four-phase handshakes and synchronized
levels. The testbench exercises ``pclk`` periods from 5 ns to 20 ns.

AXI4 read master
~~~~~~~~~~~~~~~~

================== === ===== ====================================================
Port               Dir Width Description
================== === ===== ====================================================
``m_axi_arvalid``  out 1     Address valid
``m_axi_arready``  in  1     Address ready
``m_axi_araddr``   out 40    Byte address, a multiple of 16
``m_axi_arlen``    out 8     Beats minus one, 0 to 11
``m_axi_arsize``   out 3     Always 4 (16 bytes a beat)
``m_axi_arburst``  out 2     Always 1 (INCR)
``m_axi_rvalid``   in  1     Read data valid
``m_axi_rready``   out 1     Read data ready
``m_axi_rdata``    in  128   Read data, byte 0 in bits 7:0
``m_axi_rresp``    in  2     Response. Anything but OKAY is an error.
``m_axi_rlast``    in  1     Last beat of a burst
================== === ===== ====================================================

The port has no ID signals. Every burst uses one ID, so data returns in the
order of the requests.

AXI4-Stream master
~~~~~~~~~~~~~~~~~~

================== === ===== ====================================================
Port               Dir Width Description
================== === ===== ====================================================
``m_axis_tvalid``  out 1     Beat valid
``m_axis_tready``  in  1     Beat accepted
``m_axis_tdata``   out 128   Sixteen INT8 samples of one plane, byte 0 in bits 7:0
``m_axis_tkeep``   out 16    Valid bytes of the beat
``m_axis_tlast``   out 1     Last beat of a packet (one output row)
``m_axis_tuser``   out 16    Box, row, plane and end-of-frame, see below
================== === ===== ====================================================

Pass-through
~~~~~~~~~~~~

================== === ===== ====================================================
Port               Dir Width Description
================== === ===== ====================================================
``pt_in_valid``    in  1     Valid from the ISP
``pt_in_data``     in  256   Data from the ISP
``pt_in_ctrl``     in  32    Control from the ISP
``pt_out_valid``   out 1     ``pt_in_valid`` two ``core_clk`` cycles earlier
``pt_out_data``    out 256   ``pt_in_data`` two cycles earlier
``pt_out_ctrl``    out 32    ``pt_in_ctrl`` two cycles earlier
================== === ===== ====================================================

APB slave and interrupt
~~~~~~~~~~~~~~~~~~~~~~~

================== === ===== ====================================================
Port               Dir Width Description
================== === ===== ====================================================
``apb_psel``       in  1     Select
``apb_penable``    in  1     Access phase
``apb_pwrite``     in  1     Write
``apb_paddr``      in  12    Byte address, bits 1:0 ignored
``apb_pwdata``     in  32    Write data
``apb_prdata``     out 32    Read data, valid in the cycle with ``apb_pready`` high
``apb_pready``     out 1     Transfer ends
``apb_pslverr``    out 1     Transfer failed, with ``apb_pready``
``irq``            out 1     Level interrupt, ``pclk`` domain
================== === ===== ====================================================

Registers
---------

Registers are 32 bits wide. Bits that are not listed read as 0 and ignore
writes, and CTRL and BOX_COMMIT read as 0. An address that is not listed reads
as 0, ignores writes and ends without error. Most accesses end in their first
access cycle (no wait state). The exceptions are START and BOX_COMMIT (see
Crossing delays) and a transfer just after an APB reset (see APB reset alone).

======= ================ ====== ========= ==========================================
Offset  Name             Access Reset     Fields
======= ================ ====== ========= ==========================================
0x000   CTRL             W      0         [0] START: write 1 to run a frame
0x004   STATUS           R/W1C  0         [0] BUSY (read only), [1] DONE,
                                          [2] AXI_ERROR, [3] STRAY_BEAT,
                                          [4] ABORTED, [5] CORE_IN_RESET (read only),
                                          [6] FRAME_RUNNING (read only)
0x008   IRQ_ENABLE       RW     0         [4:1] enable for STATUS bits 4 to 1
0x00C   BOX_COUNT        RW     0         [6:0] boxes in the frame, 0 to 64
0x010   FRAME_BASE_LO    RW     0         [31:4] frame base address bits 31:4
0x014   FRAME_BASE_HI    RW     0         [7:0] frame base address bits 39:32
0x018   FRAME_WIDTH      RW     0         [13:4] width in pixels, 16 to 8192
0x01C   FRAME_HEIGHT     RW     0         [13:0] height in pixels, 1 to 8192
0x020   LINE_STRIDE      RW     0         [23:4] bytes from one frame row to the next
0x030   MEAN_R           RW     0         [11:0] red mean, unsigned Q8.4
0x034   MEAN_G           RW     0         [11:0] green mean, unsigned Q8.4
0x038   MEAN_B           RW     0         [11:0] blue mean, unsigned Q8.4
0x040   SCALE_R          RW     0x4000    [15:0] red scale, signed Q1.14
0x044   SCALE_G          RW     0x4000    [15:0] green scale, signed Q1.14
0x048   SCALE_B          RW     0x4000    [15:0] blue scale, signed Q1.14
0x054   FORMAT           RW     0         [0] OUT_UNSIGNED, from release 1.2
0x080   BOX_WORD0..7     RW     0         Staged box descriptor, word n at 0x080 + 4n
0x0A0   BOX_COMMIT       W      0         [5:0] box store entry to write the staged descriptor to
0x0FC   ID               R      see text  [7:0] ``LANES``, [31:8] 0x435246
======= ================ ====== ========= ==========================================

STATUS bits 1 to 4 are sticky. Each is cleared by writing 1 to it. ``irq`` is
high while any of them is set together with its IRQ_ENABLE bit, and it follows
STATUS and IRQ_ENABLE one ``pclk`` cycle later.

========== ===================================================================
Bit        Set when
========== ===================================================================
BUSY       From the end of an accepted START until the frame is done or aborted
DONE       The last beat of the frame has been accepted on the stream port
AXI_ERROR  A read beat of an outstanding burst came with a response other than
           OKAY, or its ``m_axi_rlast`` disagreed with the burst length
STRAY_BEAT A read beat came while no burst was outstanding
ABORTED    ``core_rst_n`` was asserted while BUSY was set
========== ===================================================================

FRAME_RUNNING is 1 while a frame runs in the core domain, whether or not it was
started since the last APB reset. It follows the core domain through a
synchronizer (see Crossing delays). At the end of a frame it reads 0 no later
than BUSY, so a START after a read of BUSY 0 is not refused for FRAME_RUNNING.
While ``core_clk`` is stopped in a core reset, FRAME_RUNNING keeps its value
until ``core_clk`` runs.

FORMAT is present from release 1.2 on. Release 1.1 has no register at 0x054,
so the offset reads 0 there and ignores writes. To find the feature, write 1 to
FORMAT and read it back: 1 means that the block has it. Like the other frame
registers, FORMAT is taken by the core domain at START and held for the whole
frame, and a write to it while BUSY is set ends with ``apb_pslverr`` and has no
effect. An APB reset clears FORMAT but leaves the running frame's copy, and a
core reset clears the copy.

Frame and box geometry
~~~~~~~~~~~~~~~~~~~~~~

The frame is packed RGB888. Pixel (x, y) starts at byte address
``FRAME_BASE + y * LINE_STRIDE + 3 * x``, with red first, then green, then
blue. FRAME_BASE and LINE_STRIDE are multiples of 16, and LINE_STRIDE is at
least three times FRAME_WIDTH. FRAME_WIDTH is a multiple of 16. For other values
the block still finishes the frame, but the output is not specified.

Writing a box
~~~~~~~~~~~~~

A box descriptor has eight 32-bit words. You write them to BOX_WORD0 to
BOX_WORD7 in any order, then write the entry number to BOX_COMMIT. The
BOX_COMMIT transfer waits (``apb_pready`` low) until the descriptor is in the
box store (see Crossing delays). The staged words keep all 32 bits, which read
back as written, and can be reused. A frame uses entries 0 to BOX_COUNT - 1.

===== ========= ==============================================================
Word  Bits      Field
===== ========= ==============================================================
0     [28:0]    SRC_X: source x of output pixel 0, unsigned Q13.16
1     [28:0]    SRC_Y: source y of output row 0, unsigned Q13.16
2     [28:0]    STEP_X: source step per output pixel, unsigned Q13.16
3     [28:0]    STEP_Y: source step per output row, unsigned Q13.16
4     [6:0]     OUT_WIDTH minus one (1 to 128 pixels)
4     [22:16]   OUT_HEIGHT minus one (1 to 128 rows)
5..7            Reserved, ignored
===== ========= ==============================================================

Running a frame
~~~~~~~~~~~~~~~

Write the frame registers, the means and scales and the boxes, then write 1 to
CTRL.START. The START transfer waits until the core domain has taken the
configuration (see Crossing delays), and then BUSY is set. The core domain
keeps its own copy of every frame register for the whole frame. When the last
beat of the frame has been accepted, DONE is set. BUSY clears in the same
``pclk`` cycle in which DONE or ABORTED is set. A frame with BOX_COUNT 0 sends
nothing and sets DONE at once.

Crossing delays
~~~~~~~~~~~~~~~

The APB side sees the core domain through synchronizers, so an event on one
side reaches the other some cycles later. The table bounds these delays in
rising edges of ``pclk`` after the event. The bounds hold with ``core_clk`` at
the frequency of its grade, and they allow for any synchronizer that resolves
one cycle late. A bound of n means that the register has its new value at the
nth edge at the latest, so a read whose setup phase is at a later edge returns
it.

=================================== ===================================================
Event                               Bound on the APB side
=================================== ===================================================
START or BOX_COMMIT, not refused    The transfer waits four or five cycles
                                    (``apb_pready`` low). After a START, FRAME_RUNNING
                                    is 1 by the end of the transfer unless the frame
                                    has already ended.
Last beat of a frame                DONE is set within 5 edges. FRAME_RUNNING reads
                                    0 within 4.
Read beat that sets AXI_ERROR or    The bit is set within 5 edges, except for the
STRAY_BEAT                          two cases after a reset below
DONE, AXI_ERROR or STRAY_BEAT event Set within 13 edges, as it can wait for the
less than ten edges after the       handshake of the previous one
previous event of its kind
Read beat that sets STRAY_BEAT      The bit is set within 4 edges after
before CORE_IN_RESET has cleared    CORE_IN_RESET clears, or within 12 if the event
after a core reset                  waits for the handshake of an earlier one
Read beat that sets STRAY_BEAT      The bit is set within 7 edges after ``presetn``
after ``presetn`` rises and before  rises, or within 15 if the event waits for the
the third edge after it             handshake of an earlier one
``core_rst_n`` falls                CORE_IN_RESET is set within 2 edges. If BUSY was
                                    set, ABORTED is set within 3.
                                    FRAME_RUNNING reads 0 within 3 after the first
                                    rising edge of ``core_clk`` in the reset.
``core_rst_n`` rises                CORE_IN_RESET clears within 4 edges
=================================== ===================================================

In the two cases after a reset, the beat comes before the ``pclk`` side of the
event handshake is live, and the handshake starts only when it is. If both
resets were asserted, the later of the two bounds holds. Only STRAY_BEAT has
these cases: DONE and AXI_ERROR come from a frame, which needs a START after
both resets.

Computation
-----------

For output pixel i (0 to OUT_WIDTH - 1) of output row j (0 to OUT_HEIGHT - 1) of
a box, the source position is

* ``sx = min(SRC_X + i * STEP_X, 2^29 - 1)`` and
* ``sy = min(SRC_Y + j * STEP_Y, 2^29 - 1)``,

so a coordinate saturates at 8191.99998 instead of wrapping. With ``W`` and
``H`` the frame width and height, the neighbourhood is

* ``x0 = min(sx >> 16, W - 1)``, ``x1 = min((sx >> 16) + 1, W - 1)``,
* ``y0 = min(sy >> 16, H - 1)``, ``y1 = min((sy >> 16) + 1, H - 1)``,
* ``wx = (sx >> 8) & 255`` and ``wy = (sy >> 8) & 255``.

A box may reach past the frame, and the edge pixels then repeat. For each
channel c, with ``p(x, y)`` the 8-bit source sample,

* ``top = p(x0, y0) * (256 - wx) + p(x1, y0) * wx``,
* ``bottom = p(x0, y1) * (256 - wx) + p(x1, y1) * wx``,
* ``v = top * (256 - wy) + bottom * wy``,
* ``q = (v + 2048) >> 12``, the interpolated sample in unsigned Q8.4 (0 to 4080).

The normalizer then computes

* ``d = q - MEAN_c`` (signed Q8.4),
* ``m = d * SCALE_c`` (signed, 18 fraction bits),
* ``r = m / 2^18`` rounded to the nearest integer, ties to even,
* the output sample, ``r`` saturated to -128 to 127, as a two's complement byte.

With FORMAT.OUT_UNSIGNED at 1 (release 1.2), the output sample is ``r + 128``
as an unsigned byte instead, which is the two's complement byte with bit 7
inverted: -128 gives 0x00, 0 gives 0x80 and 127 gives 0xFF. This suits an NPU
that takes UINT8 input with a zero point of 128. ``m_axis_tkeep``,
``m_axis_tuser``, ``m_axis_tlast``, the packet order and the throughput are the
same in both formats. Padding bytes are 0 in releases 1.2 and 1.3, and carry the
format's zero point from release 1.4 (see Release 1.4: zero-point padding).
With OUT_UNSIGNED at 0 the block behaves exactly as release 1.1.

Stream format
-------------

Each output row of a box is one packet. The packet holds the row's red samples,
then its green samples, then its blue samples. Each plane takes
``ceil(OUT_WIDTH / 16)`` beats. Byte k of beat n of a plane holds the sample of
output pixel ``16 n + k``. Bytes past the end of the row have their
``m_axis_tkeep`` bits low, and all other ``m_axis_tkeep`` bits are high. From
release 1.4 a byte past the end of the row carries the zero point of the frame's
format, and before it the byte is 0. ``m_axis_tlast`` is high on the last blue
beat.

================ =========================================================
``m_axis_tuser`` Field
================ =========================================================
[5:0]            Box store entry of the box
[12:6]           Output row j
[13]             End of frame: high on every beat of the frame's last packet
[15:14]          Plane: 0 red, 1 green, 2 blue
================ =========================================================

The rows of one box come in ascending order. Packets of different boxes may
interleave, one whole packet at a time, and the order between boxes is free.
The port keeps to the AXI4-Stream rules: once ``m_axis_tvalid`` is high, it and
the beat stay unchanged until ``m_axis_tready`` is high.

Release 1.4: zero-point padding
-------------------------------

From release 1.4 a pad byte, a byte of the stream whose ``m_axis_tkeep`` bit is
low, carries the zero point of the frame's output format:

=================== ========================= ==========
FORMAT.OUT_UNSIGNED Samples                   Pad byte
=================== ========================= ==========
0                   INT8                      0x00
1                   UINT8, zero point of 128  0x80
=================== ========================= ==========

The format is the one that the frame took at START. A write to FORMAT while
BUSY ends with ``apb_pslverr`` and an APB reset clears FORMAT, and neither
changes the pad bytes of the running frame. Byte 0 of a beat is never a pad
byte. A box whose OUT_WIDTH is not a multiple of 16 ends each plane of each row
with pad bytes. With OUT_WIDTH 24, for example, bytes 8 to 15 of the second
beat of each plane are pad bytes.

Every other byte, ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tlast``, the
packet order and the throughput are as in release 1.3, and with OUT_UNSIGNED at
0 the stream is release 1.3's bit for bit. No register tells release 1.4 from
release 1.3. ID reads the same value, and FORMAT is found in both by writing 1
and reading it back.

Memory reads
------------

The block fetches 16 x 16 pixel tiles. For each source row of a run of one to
four adjacent tiles of one tile row it issues one INCR burst of 16-byte beats,
three beats for each tile, so ``m_axi_arlen`` is at most 11. A burst that would
cross a 4 KB boundary is split in two at the boundary. No burst reads a frame
row at or below FRAME_HEIGHT, and none reads past the frame's right edge. At
most 16 bursts are outstanding. ``m_axi_rready`` is low while the fill buffer is
full.

A beat with a response other than OKAY sets AXI_ERROR, and its data is used as
it came, so the frame still finishes. The block counts the beats of a burst
from ``m_axi_arlen``. A beat whose ``m_axi_rlast`` disagrees with that count
also sets AXI_ERROR, and its data is used in the same way. A beat that comes
with no burst outstanding is taken and dropped, and sets STRAY_BEAT alone,
whatever its response.

Pass-through
------------

``pt_out_valid``, ``pt_out_data`` and ``pt_out_ctrl`` repeat the pass-through
inputs of two ``core_clk`` cycles earlier, in every cycle. The two stages have
no reset, so neither reset changes them.

Resets
------

Each reset is asserted asynchronously at its port, released through a two-stage
synchronizer in its own domain, and used synchronously by the logic of that
domain. While ``scan_mode`` is 1 the synchronizers are bypassed.

Core reset alone
~~~~~~~~~~~~~~~~

While ``core_rst_n`` is low, ``m_axi_arvalid``, ``m_axi_rready`` and
``m_axis_tvalid`` are low, and the frame in progress is abandoned. The AXI
read port and the stream port are reset with the core domain, as the AXI
protocol requires of an interface reset, so the NoC port and the NPU DMA port
must share ``core_rst_n``. Read data of bursts issued before the reset is not
expected after it.

On the APB side, STATUS.CORE_IN_RESET is 1 while the core domain is in reset
(see Crossing delays). If a frame was running, BUSY clears and ABORTED is set.
A core reset drops a DONE, AXI_ERROR or STRAY_BEAT event that has not yet
reached STATUS. A core reset that falls before the fourth rising edge of
``pclk`` after a frame's last beat can therefore set ABORTED, with or without
DONE, and a later one sets no ABORTED. A START or BOX_COMMIT transfer that
starts while the core domain is in reset ends with ``apb_pslverr``, and one
that is waiting when ``core_rst_n`` falls ends as given in Where requests meet.
All other registers keep their values and work as usual. The first access after
``core_rst_n`` rises works normally, except that a START or BOX_COMMIT ends
with ``apb_pslverr`` until CORE_IN_RESET reads 0. The box store keeps its
contents through a core reset.

APB reset alone
~~~~~~~~~~~~~~~

While ``presetn`` is low the APB port accepts no transfer (``apb_pready`` and
``apb_pslverr`` low, ``irq`` low), and every register returns to its reset
value, so STATUS reads 0, BUSY included, even while a frame still runs. The box
store keeps its contents. A frame that is running in the core domain runs to
its end, and its DONE, AXI_ERROR and STRAY_BEAT events are dropped. While it
runs, FRAME_RUNNING reads 1 with BUSY at 0, and a START or BOX_COMMIT ends with
``apb_pslverr`` and has no effect. A beat with no burst outstanding is dropped
without setting STRAY_BEAT if it arrives while ``presetn`` is low or at one of
the first two rising edges of ``core_clk`` after it rises, and it can be
dropped at the third.

The reset's release is synchronized, so a transfer whose setup phase is at the
first or second rising edge of ``pclk`` after ``presetn`` rises waits
(``apb_pready`` low) until the APB logic has left reset, and then ends as it
would at any later time. A transfer whose setup phase is at the third edge
waits one cycle if the synchronizer resolves the release late, and no wait
comes from the fourth edge on.

Where requests meet
-------------------

================================== ==================================================
Case                               Outcome
================================== ==================================================
START while BUSY                   Ends with ``apb_pslverr``, no effect
START or BOX_COMMIT while the core Ends with ``apb_pslverr``, no effect
domain is in reset
Write to BOX_COUNT, FRAME_BASE_LO, Ends with ``apb_pslverr``, no effect. The frame
FRAME_BASE_HI, FRAME_WIDTH,        uses the values of its START. Offsets that are
FRAME_HEIGHT, LINE_STRIDE, MEAN_R  not registers keep the general rule.
to MEAN_B, SCALE_R to SCALE_B or
BOX_COMMIT while BUSY
START or BOX_COMMIT while          Ends with ``apb_pslverr``, no effect
FRAME_RUNNING is 1 and BUSY is 0
START while FRAME_WIDTH or         Ends with ``apb_pslverr``, no effect
FRAME_HEIGHT is 0
CTRL written with bit 0 at 0       No effect, no error, at any time
START waiting when ``core_rst_n``  Ends with ``apb_pslverr``, no effect. A START
falls                              that the core domain had already taken before
                                   the reset can still end normally, up to three
                                   ``pclk`` cycles after ``core_rst_n`` fell. BUSY
                                   then clears and ABORTED is set.
BOX_COMMIT waiting when            Ends with ``apb_pslverr``, and the entry holds
``core_rst_n`` falls               either its old or its new descriptor. A commit
                                   that the core domain had already written before
                                   the reset can still end normally, up to three
                                   ``pclk`` cycles after ``core_rst_n`` fell, and
                                   its entry then holds the new descriptor.
Write to BOX_WORD0..7 while BUSY   Accepted; the staged words do not reach the frame
Two commits to one entry           The later one holds
Read of STATUS while a bit is set  The read returns the bit; the W1C of the same bit
and written                        in a later transfer clears it
W1C of a STATUS bit in the cycle   The bit stays set
its event arrives
BOX_COUNT of 65 to 127             Reads back as written and is taken as 64
Fill write and lane reads on one   Lanes win; the fill writes into banks that no lane
bank in one cycle                  was granted and waits otherwise. While the fill
                                   buffer is nearly full and a lane waits for a
                                   tile, the fill wins and the lanes wait.
Two lanes on one bank              The lane with the higher rotating priority wins
                                   and the other retries the next cycle
A read beat with an error response The data is used and AXI_ERROR is set
A beat with no burst outstanding   Dropped, STRAY_BEAT is set, also in the first
                                   cycle after ``core_rst_n`` rises
================================== ==================================================
