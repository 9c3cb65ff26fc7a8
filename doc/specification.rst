Ulverston-CRF specification
===========================

Ulverston-CRF crops up to 64 boxes from an RGB888 camera frame in memory,
resizes each box bilinearly, normalizes the samples to INT8 and streams them to
an NPU as planar rows. It is one flat block, ``ulverston_crf``, on ASAP7 with
three resize lanes. The block comes in two speed grades of ``core_clk``, 1.0 GHz
and 1066.7 MHz, both closed at the slow corner (SS, 0.63 V, 100 C) on one
layout. The SoC carries two instances, one for each NPU cluster. What is seen at
the ports and registers is given in the interface specification and is not
repeated here. How the block is connected in the SoC is given in the
integration notes.

Normal operation
----------------

Software writes the frame geometry, the per-channel mean and scale and up to 64
box descriptors over APB, then sets START. The configuration crosses into the
core domain once and is held there for the frame. The sequencer reads every
descriptor from the box store and sorts the boxes by the source tile of their
origin. It prepares the boxes in that order, up to four ahead of the lanes, and
hands each one to the next free lane, so that lanes work on nearby boxes and
share tiles. Each lane walks its box row by row, steps its source coordinates
in unsigned Q13.16 and issues one 2x2 fetch into the tile cache for each output
pixel. The arbiter grants fetches that do not conflict on a bank, every cycle.
The fill unit reads the tiles that lanes and the sequencer ask for over the
AXI4 read port and writes them into the banks that no lane was granted. Each
lane interpolates horizontally and then vertically and rounds once to Q8.4.
The normalizer takes two pixels a cycle, and the output unit packs planar rows
into the output buffer, from which the stream unit sends one packet for each
output row.

Units
-----

================= ================= ============ ==============================================================
Instance          Module            Clock        Job
================= ================= ============ ==============================================================
``u_regs``        ``crf_regs``      ``pclk``     APB register file, box staging, interrupt, status
``u_cdc``         ``crf_cdc``       both         START and commit handshakes, event handshakes, reset views,
                                                 configuration capture
``u_box_store``   ``crf_box_store`` ``core_clk`` 64 x 256 SRAM of box descriptors
``u_seq``         ``crf_seq``       ``core_clk`` Sort, box preparation and hand-out, tile tags, prefetch
``u_fill``        ``crf_fill``      ``core_clk`` AXI4 read master, row bursts, tile row buffer, bank writes
``u_bank[0..7]``  ``crf_bank``      ``core_clk`` Eight 256 x 64 tile banks, 16 tile slots
``u_arb``         ``crf_arb``       ``core_clk`` Lane grants, fill writes into leftover banks, bank pin muxes
``u_xbar``        ``crf_xbar``      ``core_clk`` Bank read data to each lane's four pixel slots
``u_lane[0..2]``  ``crf_lane``      gated        Stepping, clamp, tile check, fetch queue, interpolation,
                                                 pair queue
``u_norm``        ``crf_norm``      ``core_clk`` Mean, scale, rounding and INT8 saturation, two pixels a cycle
``u_out``         ``crf_out``       ``core_clk`` 256 x 128 output buffer in two halves, planar packing
``u_stream``      ``crf_stream``    ``core_clk`` AXI4-Stream master
``u_pt``          ``crf_pt``        ``core_clk`` Two register stages of the pass-through bus
================= ================= ============ ==============================================================

The top also holds the reset synchronizers of the two domains
(``u_core_reset_sync``, ``u_apb_reset_sync``). SRAMs, clock gates and
synchronizers sit behind wrapper modules of their own (``crf_bank``,
``crf_box_store``, ``crf_out``, ``crf_clock_gate``, ``crf_sync``,
``crf_reset_sync``).

Pipeline and the grant loop
---------------------------

A lane's front end steps one sample a cycle, faster than the grant rate, and
fills a descriptor queue of four entries. The grant loop takes the head of that
queue, and the fetch then runs through the banks, the crossbar and the
interpolator into the lane's pair queue.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Stage
     - Registers at its end
     - Work
   * - G0
     - ``x_q``, ``y_q``, ``col_q``, ``row_q``
     - Step x by STEP_X (saturating at 2^29 - 1), or at a row end restart x and step y
   * - G1
     - ``clamp_*``
     - Hold the sample position
   * - G2
     - ``x0_q`` to ``y1_q``, ``wx_q``, ``wy_q``
     - Clamp x and x + 1 to W - 1 and y and y + 1 to H - 1, with one spare entry that parks a sample while G3 waits
   * - G3
     - Descriptor queue (four entries)
     - Check the neighbourhood against the held tiles, take the slots of the four corners and an output entry, push
   * - C0
     - ``loop_mask_q``, ``loop_valid_q``, ``loop_count_q``, ``loop_read_q``, bank pin flops
     - Arbitration and grant, bank enable, address and write data into the flops at the SRAM pins
   * - C1
     - ``read2_*``
     - SRAM access from the pin flops
   * - C2
     - Read data flops at the SRAM pins
     - SRAM read (0.22 ns clock to output, 10% derate)
   * - C3
     - ``pixel_q``
     - Crossbar, bank and word half of each corner
   * - C4
     - ``corner_q``, ``across_q``, ``down_q``, ``twist_q``
     - p00, p01 - p00, p10 - p00 and (p11 - p10) - (p01 - p00)
   * - C5
     - ``top_q``, ``fall_q``
     - Horizontal blend, top and (bottom - top)
   * - C6
     - ``near_q``, ``far_q``
     - Vertical blend, low and high nibble of wy apart
   * - C7
     - ``result_q``
     - Sum, round half up to Q8.4
   * - C8
     - Pair queue (eight entries)
     - Pair even and odd columns, a lone pixel at an odd row end

The interpolation takes C4 to C7 instead of the three stages first planned,
because one product a stage was still slow at SS in synthesis. The blends are
rearranged so that each stage needs one product per value
(top = p00 x 256 + (p01 - p00) x wx, then v = top x 256 + (bottom - top) x wy),
and the result is bit-exact with the formulas of the interface specification.
After C8 the normalizer takes five stages, and the output unit packs the pairs
and writes each finished group (see Normalizer and Output buffer).

Descriptor queue and output entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry of the descriptor queue holds the slots of the four corners, the low
four bits of x0, x1, y0 and y1, the two weights and three flags (51 bits). The
word addresses, the pixel picks and the bank mask of the next entry are
expanded from the queue by logic that runs from registers, so none of it lies
in the grant loop.

A lane takes an entry of its eight-entry pair queue when it queues the fetch of
a pair's first pixel, not when the fetch is granted. A queued fetch therefore
waits only for the arbiter. The first version took the entry at the grant and
deadlocked on case random3 (DR-13 in the design review). Lanes whose queued
fetches were stalled for output room waited for an output half that a lane
waiting for a tile still held. That tile's fill waited for a slot that the
stalled lanes' queues still named.

Grant loop
~~~~~~~~~~

The grant loop closes in C0. Each lane holds in ``loop_mask_q`` the bank mask
of the head of its queue. The arbiter tests every pair of masks for a shared
bank. For each of the ``LANES`` rotations of priority it runs a serial chain in
which a lane is blocked only by lanes already granted in that rotation, and the
one-hot register ``priority_q``, which rotates every cycle, selects one chain
as the grant. In each lane the grant only selects between two prepared next
states of about 14 flops (``loop_valid_q``, ``loop_count_q``, ``loop_read_q``,
``loop_mask_q``). It also steers the bank pin multiplexers and the fill's
pending bits. The fill's urgency flag ``fill_urgent`` is a register that masks
every lane, so the fill is not in the loop.

The loop has no multicycle or false-path exception. The constraints put the
paths from ``u_lane*loop_mask_q*`` to ``u_lane*loop_*`` in the path group
``grant_loop``, and ``make grant-loop`` reports its worst slack at SS on its
own. In trial synthesis at four lanes, before repair and with wires estimated
by fan-out, the worst path from ``loop_mask_q`` was 15 cells deep with +31 ps of
slack and ended in the fill's ``rows_pending_q``, and the lane grant settled
after about eight cells. The first placement at four lanes gave the group
+257 ps. At three lanes, on release 1.3's routed layout with the sign-off's
parasitics, the group has +322.1 ps at SS at 937.5 ps (``make grant-loop``).

With every tile resident and every lane requesting in every cycle, exact
enumeration over x[2:0] gives 0.609 grants per lane per cycle with three
lanes, 0.515 with four and 0.446 with five. Testing lanes against requests
instead of grants would give 0.479 at four lanes. At three lanes the workload's
target of 0.4 pixels per lane per cycle leaves 34% of the bank rate for tile
waits, fills, row ends and the sort.

Tile cache
----------

A tile is 16 x 16 pixels. A 64-bit bank word holds two pixels (48 bits used,
bits 63:48 written as 0). For frame coordinates (x, y) in tile slot s, the bank
is {y[0], x[2:1]} and the word address is {s[3:0], y[3:1], x[3]}. A 2x2
neighbourhood touches two banks when x is even and four when x is odd, and
since rows y and y + 1 differ in y[0], each fetch takes whole bank columns. The
coordinates are clamped to the frame before the mask and addresses are derived,
so the neighbourhood at the right and bottom edges repeats the edge pixel.

Tile tags and reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps 16 fully associative tags, one for each slot. A tag holds
the tile's x and y (9 bits each), valid, filling, one reservation bit for each
lane, the rows still to be written (``rows_left``), a need level from 0 to 3
and a place in a pairwise LRU order of 120 bits.

============================= ============================================== ============================================
From                          Event                                          To
============================= ============================================== ============================================
Free                          Allocated by a lane request or a prefetch      Filling, ``rows_left`` = min(16, H - 16 ty)
Filling                       The fill reports ``rows_left`` rows written    Resident
Resident, reserved by no lane Chosen as the victim for another tile          Filling, with the new tile
Any                           START or a core reset                          Free, with no reservations
============================= ============================================== ============================================

A lane reserves the tiles of one 2x2 neighbourhood at a time, so it holds one,
two or four tiles. When the neighbourhood of its next sample is not inside the
held set, the lane sends a request with the four tile coordinates. In the
lookup cycle the sequencer replaces the lane's reservations by the hits of the
new set. This releases the tiles the lane no longer needs and pins the present
ones before any victim is chosen. The sequencer then allocates each missing
tile into a victim, at most one every other cycle, and passes it to the fill
unit. Its answer carries the slot of each of the four corners and a ready flag.
A lane whose tiles are all resident at the answer goes on at once. Otherwise it
waits until the broadcast ``tile_resident`` shows all four. A lane that is idle
with no box offered sends a release.

Every tag lookup sees the writes before it. The tags are written at the end of
the lookup or allocation cycle, and the victim, a register chosen a cycle
ahead, is not used in the cycle after a lookup or an allocation.

A reserved or filling slot is never a victim. Free slots are taken first, then
resident unreserved slots of need 0, 1, 2 and 3, least recently used first
within a class. Request hits, allocations and prefetch hits move a slot to the
most recent end of the LRU order.

Release at a new request is immediate, also for tiles that queued fetches have
yet to read. The fill unit therefore never writes a tile row into a slot that a
lane's queued fetches name (``queued_slots``), so a lane never reads a slot that
is being refilled. Fetches already granted are safe, because a write to a
refilled slot reaches the SRAM pins at least two cycles after the slot has left
``queued_slots``.

At three lanes the lanes hold at most 12 reservations together, so the missing
tiles of any request find victims once the fills in flight end. Fills end
because they need only the banks that lanes leave free (or the urgency) and
slots that queued fetches leave within a bounded time. A request therefore
never needs another lane's release to find its victims.

Tile residency protocol
~~~~~~~~~~~~~~~~~~~~~~~

The residency protocol was model-checked in Murphi before its RTL was written.
``make model`` runs model/protocol/run.sh outside CI. It builds each
configuration with rumur (C compiled with -O2 -mcx16) and runs it with a limit
of 300 s. The script fails on a missing tool, a build failure, a time-out, an
error in a configuration that must pass, or a missing counterexample in one
that must fail.

The message model (model/protocol/tile_residency.m) has two lanes, a sequencer
with a fully associative tag array and a fill unit with one in-order queue.
Lanes and slots are symmetric. A lane moves from any held set to any other set
of at most ``MAX_HELD`` tiles. It sends a release of what it drops, then a
request of what is new, and waits. Any message that a state does not expect is
an error. The model checks that a requested tile is never evicted before use,
that a running lane reads only a resident slot that holds its own tile, that no
tile is in two slots, that no state is a deadlock, and that from every
reachable state each waiting lane can still be granted.

The pipeline model (model/protocol/tag_pipeline.m) follows the tag lookup and
the tag write cycle by cycle. One operation is looked up a cycle (lane reserve
or allocate, lane release, prefetch, fill done) and written in the next cycle
from a second-stage register. Each write is checked against the array as it is
then, and ``FORWARD`` makes a lookup see the write in flight.

The victim model (model/protocol/tag_victim.m) follows the RTL's own scheme. Tags
are written at the end of the lookup or allocation cycle, the victim is registered
from the tags as they were before that cycle's writes, and with ``STALL`` the
registered victim is not used in the cycle after a lookup or an allocation. A
request holds one or two tiles, any evictable slot may be the victim, and fills
end in any order.

.. list-table::
   :header-rows: 1
   :widths: 24 26 9 25 9 7

   * - Configuration
     - Size
     - Expected
     - Result
     - States
     - Time
   * - ``residency``
     - 2 lanes, 4 slots, 4 tiles, 2 held a lane
     - pass
     - no error
     - 340,868
     - 33 s
   * - ``residency_3slots_5tiles``
     - 3 slots, 5 tiles
     - pass
     - no error
     - 643,641
     - 66 s
   * - ``residency_unpinned``
     - 3 slots, present tiles not pinned
     - fail
     - requested tile never evicted before use
     - 73,491
     - 2 s
   * - ``residency_oversized``
     - 2 slots, 3 tiles, 2 held a lane
     - fail
     - deadlock
     - 25,850
     - under 1 s
   * - ``pipeline``
     - 2 lanes, 3 slots, 3 tiles, forwarding
     - pass
     - no error
     - 35,104
     - 2 s
   * - ``pipeline_unforwarded``
     - As ``pipeline``, no forwarding
     - fail
     - eviction of a reserved or filling tile
     - 292
     - under 1 s
   * - ``registered_victim``
     - 2 lanes, 4 slots, 5 tiles, 2 held a lane, registered victim and stall
     - pass
     - no error
     - 225,787
     - 32 s
   * - ``registered_victim_unstalled``
     - As ``registered_victim``, no stall
     - fail
     - eviction of a reserved or filling tile
     - 162,212
     - 5 s

The times are from one run of the script, which takes about three minutes in
all. Passing configurations run with symmetry reduction. Expected
failures run on one thread without symmetry, so that the first error and its
trace are the same on every run.

The modelling forced these decisions, and each item says how the RTL meets it:

* A request is admitted whole. In the model the sequencer starts a request
  only when victims exist for all of its missing tiles. The RTL makes no such
  check, and at three lanes the bound of 12 reservations gives the same
  outcome (see Tile tags and reservations).
* The present tiles of a request are pinned before any victim is chosen, or a
  request can evict its own tile. The RTL replaces the lane's reservations in
  the lookup cycle.
* Each lane has its own queue to the sequencer, and a release goes before the
  request that follows it. A request that waits for victims then holds up only
  its own lane, and another lane's releases still reach the tags. In the RTL a
  release is part of the request that follows it.
* The grant is sent when every held tile is resident and carries the slot of
  each, so a lane never looks up a tag itself. The RTL answers at once with the
  slots and a ready flag, and a lane that is not ready waits until
  ``tile_resident`` shows its four slots.
* Fills end in request order (one AXI ID), and a fill that ends on a slot that
  is not filling that tile is an error. The RTL uses one AXI ID, and a slot
  leaves the filling state only when its own rows have been written.
* A tag lookup must see the tag write still in flight, by forwarding or by a
  stall. The plan stated neither. The RTL stalls the victim for a cycle, as
  described above.
* In the models, requests cannot deadlock while SLOTS > LANES x
  (MAX_HELD - 1). In the RTL a lane that holds all its tiles can still stall
  for output room behind another lane's open row, so the RTL needs
  SLOTS >= LANES x MAX_HELD. With 16 slots and four tiles a lane, that allows
  at most four lanes (design review, DR-16); throughput allows three alone
  (Sizing).

Each counterexample is a test:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Counterexample
     - Trace
     - Test
   * - ``residency_unpinned``
     - Lane 0 requests tile 0. A prefetch fills tile 0 into slot 0 and the fill ends. The request is accepted without pinning tile 0, because it is resident. Before the grant a prefetch takes slot 0 for tile 1, so the lane's tile is evicted while the lane waits.
     - Case ``scattered`` (16 boxes that share no tile, so every request competes with the prefetch for slots) must finish bit-exact within the testbench's watchdog (DR-4).
   * - ``residency_oversized``
     - Lane 0 gets tile 0 and lane 1 tile 1, one slot each. Each keeps its tile and requests tile 2. Both slots are reserved, no victim exists, and both lanes wait for ever.
     - No simulation applies at three lanes. The RTL refuses any ``LANES`` but 3 at elaboration, and 16 >= 4 x 3 (DR-12, DR-16).
   * - ``pipeline_unforwarded``
     - In cycle 1 a prefetch of tile 0 finds slot 0 free and picks it. In cycle 2 that write lands, but a second prefetch of tile 0 read the array before it and also picked slot 0. In cycle 3 the second write evicts a filling tile.
     - Two lanes start boxes on the same origin tiles while the prefetch runs. Case ``small`` (its box 5 starts on box 0's origin) and the workload's clusters do this, bit-exact (DR-11).
   * - ``registered_victim_unstalled``
     - Lane 0 requests tiles 0 and 1. Both miss in the lookup cycle, and free slot 0 is registered as the victim. Tile 0 is allocated into slot 0, and slot 0 is registered again from the tags before that write. Without the stall, tile 1 is allocated into slot 0 as well, which is filling.
     - The same bench runs as ``pipeline_unforwarded``, since the RTL stalls the victim (DR-11, DR-23).

The models leave out the LRU ages and need levels (any victim is allowed,
which includes the RTL's choice), the bank arbiter and the fill writes into the
banks (a tile is either filling or resident), the burst splitting, the runs of
up to four tiles, the fill buffer's backpressure and read errors (an error
response still ends the fill), the sort and the box hand-out, and resets. They
run at two lanes, three or four slots, four or five tiles and at most two held
tiles a lane. Requests of four tiles would need seven slots for two lanes to be
deadlock-free, and that size runs past five minutes. Four slots with five tiles
passed once in 267 s, too near the limit to keep. The liveness property is
rumur's (from every state each lane can still be granted), not progress under
a fairness assumption. The fill unit's bursts are not modelled, so the 4 KB
split and the frame bottom (DR-5, DR-9) rest on the testbench memory's checks.

Box preparation and prefetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After START the sequencer reads every box once, one read every other cycle,
and inserts its key {SRC_Y[28:20], SRC_X[28:20]} (tile row, then tile column of
the origin) into a 64-entry list in two steps, compare and then shift. Boxes
with equal keys keep their order. Two machines then share the box store's port
with one read in flight. The preparer reads the boxes in sorted order, finds
the tile of each box's last sample (clamped to the frame) with a seven-step
shift-add, and queues the box's index and tile range up to four boxes ahead.
The hand-out takes the oldest prepared box when a lane is ready, reads its
descriptor again and offers it. A lane takes a new box once it has stepped
through its last one, so it can have two boxes in flight.

The prefetch scan walks the tile ranges of each lane's box and of the prepared
boxes, and probes one candidate at a time while the tag unit is idle. A probe
that hits raises the slot's need. A probe that misses allocates a victim whose
need is below the candidate's, or does nothing. A slot's need is the higher of
what the last complete scan and the current one saw:

===== ==============================================================================
Need  Tiles
===== ==============================================================================
3     A lane's current tile rows, over the box's width, up to four tile columns
2     A lane's next tile row
1     The first tile rows of prepared boxes, for as many boxes as lanes are in the
      last band of their box or idle
0     Any other tile
===== ==============================================================================

START clears the tags, the reservations, the sort list and the scan and
hand-out state, and the LRU order is kept. The sequencer reports the lanes done
once every box has been handed out, every lane is idle with empty queues, the
fill unit is idle and no tag operation is pending.

Tile fill
~~~~~~~~~

=========================================== ============================================
Store                                       Size
=========================================== ============================================
Tile request queue (x, y, slot)             8 entries, oldest first, without gaps
Bursts outstanding (length)                 16
Run rows outstanding (slots, tiles, row)    16
Beat assembly                               256 bits (the first two beats of a tile row)
Tile row buffer                             2 queues (one for each row parity) of 2 rows
                                            of 384 bits
=========================================== ============================================

A run starts at the oldest queued tile that a lane has reserved, or else at
the oldest tile. It gathers the queued tiles on both sides of it in the same
tile row, up to four adjacent tiles between tile columns 0 and 511 (the tile
column does not wrap), and is taken once a burst can go out and
the run has four tiles or has waited 16 cycles, so that tiles allocated a few
cycles apart share bursts. The run's first row address,
FRAME_BASE + 16 ty x LINE_STRIDE + 48 tx, is computed one multiplier bit a cycle
over nine cycles. Each source row of the run is one INCR burst of 3n beats for
n tiles, split in two at a 4 KB boundary. The split and the next row address
come from registers, and bursts go out at most every other cycle, so
``m_axi_arready`` only clears the address register. Rows at or below the frame
height are not read. The fill reads only tiles that the sequencer allocated,
which lie inside the frame, so no read passes the right edge.

``m_axi_rready`` is a flop that is high while both parity queues can take one
more tile row. Three beats (48 bytes) of a tile row become eight words. The
head of each parity queue writes its eight words into the four banks of its
row parity, two words a bank, in any cycle in which the bank was not granted to
a lane. It never writes into a slot that a lane's queued fetches name. The
sequencer counts the rows written into each slot, and the slot becomes resident
when ``rows_left`` reaches 0. ``fill_urgent``, which blocks every lane for a
cycle, is raised while a lane waits for a tile, a queue head is ready to write,
and either a parity queue is full or no accepted burst is outstanding.

A beat that arrives with no accepted burst outstanding is taken, dropped and
flagged (STRAY_BEAT). The beats of a burst are counted from its length, and the
count, not ``m_axi_rlast``, ends the burst. A beat with a response other than
OKAY, or whose ``m_axi_rlast`` disagrees with the count, flags AXI_ERROR, and its
data is used. An error response therefore still makes the tile resident, and
the frame finishes.

Normalizer
----------

``u_norm`` takes one pair a cycle, round robin among the lanes that show a pair
and have room in the output buffer for its row. A lane that shows the first
pair of a row without room raises ``room_request``, and the output unit
reserves room in the next cycle. A pair that ends a 16-pixel group (col[3:1]
is 7, or the row's last pair) is taken at most once every three cycles,
because each group end costs three buffer writes. Lanes are interleaved pair
by pair, so a slow lane does not stall the others.

===== =================================================================================
Stage Work
===== =================================================================================
S1    Capture the chosen pair (72 bits) and its tag
S2    d = q - mean (13-bit signed), and the word address, row base + col[6:4]
S3    Two partial products, d x scale[7:0] (unsigned) and d x scale[15:8] (signed)
S4    Sum to the 29-bit m, keep m[28:18], m[17] and the OR of m[16:0]
S5    Round half to even and saturate to INT8
===== =================================================================================

A pair reaches the output unit five cycles after it is taken.

Unsigned output
~~~~~~~~~~~~~~~

From release 1.2, FORMAT.OUT_UNSIGNED selects ``r + 128`` as an unsigned byte
for every output sample. ``u_norm`` inverts bit 7 of each of the six S5 bytes
with one XOR after the S5 register, so the S5 timing stays as it was and the
packing registers take the result as before. The stream masks the bytes past
the end of a row to 0 after the output buffer, so in releases 1.2 and 1.3 they
stay 0 in both formats. Release 1.4 fills them with the format's zero point.

FORMAT is a frame register. ``u_regs.reg_format`` holds it in the APB domain,
and ``u_cdc.cfg_format`` takes it on the START load, beside MEAN and SCALE, so
that no frame mixes formats. Both are ungated flops with a hold multiplexer.
Release 1.2 made the change as a functional ECO on release 1.1's routed layout
(see Release 1.2 as a functional ECO). From release 1.3 it is part of the RTL.

Output buffer
-------------

Each lane has its own packing registers, three 128-bit plane words (384 flops a
lane). The red bytes of a pair land in the cycle they leave the normalizer, the
green one cycle later and the blue two cycles later. The red, green and blue
words of a finished group are written in the three following cycles. A lane's
next pair may land in the cycle of a write, because the write takes the old
word. Writes always win the single port, and stream reads use the cycles
without a write. One shared packing register taken in bursts was rejected,
because the normalizer would then wait on one lane at that lane's pixel rate
while the others stall.

The 256 x 128 buffer is used as two halves of 128 words, each free, filling,
closed or streaming. A row reserves 3 x ceil(OUT_WIDTH / 16) words (3 to 24) at
the fill pointer of the filling half, and one of the half's 16 row table
entries (words per plane, box, row and the low width bits). Room goes to the
lowest-numbered lane that asks. A row that does not fit, in words or in table
entries, closes the half, and the other half opens as soon as it is free. One
row of every lane always fits in an empty half (3 x 24 = 72 of 128 words). When
the sequencer reports the lanes done, the filling half closes as the frame's
last. A closed half is offered to the stream once every row reserved in it has
written its last blue word, and halves are streamed in the order they were
filled. The last packet of the last half is therefore the frame's last, and
every one of its beats carries the end-of-frame bit.

With eight table entries a half, the ``scattered`` case ran past the
testbench's watchdog. A slow lane held its row in a closed half while every
other lane waited for room (DR-14). With 16 entries the case finishes, and on
the workload lanes still wait for room in about 2% of the cycles.

The SRAM pins are driven from flops and the read data is captured by a flop,
so read data returns three cycles after the read request.

Stream
------

``u_stream`` walks an offered half in buffer order (packet, plane, beat) and
issues one read a cycle while fewer than four beats are issued and not yet
accepted. A beat that leaves the output register in the same cycle frees its
credit at once, so only two gates lie between ``m_axis_tready`` and the read
request. The beat's fields (plane, end of frame, row, box, last, keep) travel
beside the read. A skid buffer of three entries of 150 bits takes the reads in
flight when ``m_axis_tready`` falls, and a returning read goes straight into
the output register when the buffer is empty, so the port can send one beat
every cycle.

The output register is loaded only with a beat, with the data ANDed with the
keep mask, so bytes past the end of the row are 0. From release 1.4 they carry
the zero point of the frame's format instead (see Release 1.4: zero-point
padding). ``m_axis_tkeep``,
``m_axis_tlast`` and ``m_axis_tuser`` are reset, so no control output is
unknown after reset. ``m_axis_tvalid`` is the output flop ANDed with the
synchronized core reset, so it falls as soon as ``core_rst_n`` is asserted. The
frame is done once the last half is released and all its beats are accepted,
and for BOX_COUNT 0 a few cycles after the lanes report done.

Memories
--------

================ =================== ============ ============== =====================
Instances        Macro               Words x bits Size (um)      Use
================ =================== ============ ============== =====================
``u_box_store``  ``fakeram7_64x256`` 64 x 256     33.25 x 46.80  Box descriptors
``u_bank[0..7]`` ``fakeram_256x64``  256 x 64     16.72 x 42.00  Tile cache
``u_out``        ``fakeram_256x128`` 256 x 128    16.72 x 84.00  Output buffer
================ =================== ============ ============== =====================

Every macro sits behind a wrapper with flip-flops at all of its pins and no
logic between flop and pin, because the macros have typical-only timing views
(timed with a 10% derate) and need about 50 ps of hold at every corner. The
project keeps its own simulation model of each macro (model/macros/), because
``fakeram7_64x256`` ships only an empty stub and the shipped fakeram models OR
a write into the old word. In the project's models a read returns the old word,
a write replaces the word and the read data holds while the macro is not
enabled. All macro pins are on the left edge on M4, so each macro is turned (R0
or MY) to face its logic. Figures that depend on the macros' timing or power
rest on these abstract views and are estimates.

Each macro's clock pin is driven by a clock gate of its own in the wrapper
(``crf_sram_clock_gate``, an ICGx5 for the 25 fF pin), enabled by the wrapper's
``ce_q``, the flop that drives the macro's ``ce_in``, and opened by ``scan_en``.
The macro is therefore clocked only in the cycles in which it is accessed, and
holds ``rd_out`` from one access to the next. No unit may read a macro's
``rd_out`` later than the cycle after its access; every wrapper captures it in
that cycle.

The box store returns read data three cycles after a read. Its write data
register loads only on a commit, and it has no reset, so it keeps its contents
through either reset.

Clocks, resets and modes
------------------------

============ ===================== ======================================================
Clock        Period                Use
============ ===================== ======================================================
``core_clk`` 1.000 or 0.9375 ns    Everything but the APB side, with one clock gate a lane
``pclk``     5.000 ns              APB registers, box staging, interrupt
(shift)      10.000 ns             Both clocks in the ``shift`` mode
============ ===================== ======================================================

The ``core_clk`` period is that of the speed grade, 1.000 ns at 1.0 GHz and
0.9375 ns at 1066.7 MHz (see Release 1.3: a 1066.7 MHz speed grade).

The two clocks are asynchronous. The frame configuration crosses once, at
START, and the core domain holds its own copy for the frame. START and box
commits cross by four-phase request and acknowledge handshakes, and the data
that crosses with them is held stable until acknowledged. DONE, AXI_ERROR and
STRAY_BEAT cross by four-phase event handshakes. Every request and acknowledge
line passes through a two-flop synchronizer (``crf_sync``) with no other
fan-out.

A receiver takes a request only after it has seen the request line low once
while live, so a request that stayed high across a reset of the receiver is
never taken twice. An event sets a pending flop in the core domain, and events
that arrive during a handshake cause one more handshake after it, so none is
lost while both domains are out of reset. Two events close together may set
the sticky bit once, which is what the bit means. The DONE receiver takes the
event only while BUSY is set, so DONE never overtakes the START acknowledge.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 28

   * - From
     - To
     - Scheme
     - Why it is safe
   * - ``u_cdc.u_start.req_q`` (``pclk``)
     - ``u_cdc.u_start.u_req_sync`` (core)
     - Synchronizer
     - One level, four-phase, held until acknowledged
   * - ``u_cdc.u_start.ack_q`` (core)
     - ``u_cdc.u_start.u_ack_sync`` (``pclk``)
     - Synchronizer
     - One level, four-phase
   * - ``u_cdc.u_commit.req_q`` and ``ack_q``
     - ``u_cdc.u_commit.u_req_sync`` and ``u_ack_sync``
     - Synchronizer
     - As START
   * - ``u_cdc.u_done.req_q`` (core) and ``ack_q`` (``pclk``)
     - ``u_cdc.u_done.u_req_sync`` and ``u_ack_sync``
     - Synchronizer
     - One level, four-phase
   * - ``u_cdc.u_axi_error.req_q`` and ``ack_q``
     - ``u_cdc.u_axi_error.u_req_sync`` and ``u_ack_sync``
     - Synchronizer
     - One level, four-phase
   * - ``u_cdc.u_stray_beat.req_q`` and ``ack_q``
     - ``u_cdc.u_stray_beat.u_req_sync`` and ``u_ack_sync``
     - Synchronizer
     - One level, four-phase
   * - ``u_cdc.frame_active_q`` (core)
     - ``u_cdc.u_running_sync`` (``pclk``)
     - Synchronizer
     - One level, shown as STATUS.FRAME_RUNNING
   * - ``u_regs`` frame registers (``pclk``)
     - ``u_cdc.cfg_*`` (core)
     - Qualified by the START request
     - Loaded only on the START fire. The APB transfer waits for the acknowledge, so the registers do not change while they are taken.
   * - ``u_regs.box_words_q`` and ``reg_box_index`` (``pclk``)
     - ``u_box_store`` pin flops (core)
     - Qualified by the commit request
     - Loaded only on the commit fire, and held by the waiting transfer
   * - ``core_rst_n`` port
     - ``u_core_reset_sync`` (core) and ``u_cdc.u_core_view`` (``pclk``)
     - Reset synchronizer
     - Asserted asynchronously, released by two flops in the receiving domain
   * - ``presetn`` port
     - ``u_apb_reset_sync`` (``pclk``) and ``u_cdc.u_apb_view`` (core)
     - Reset synchronizer
     - As ``core_rst_n``

The constraints bound every path between the two clocks to one core period,
with clock latency ignored, and cut them for hold. The stability of the data
during the handshakes rests on the waiting APB transfer, which a structural
crossing check does not judge. It was checked in a unit testbench of the
registers and the crossing that is not part of this repository. One window
stays. If ``presetn`` falls within about one ``pclk`` period before a START
load, the frame registers can take a mix of old and reset values. Such a frame
has no owner, its events are dropped, and STATUS.FRAME_RUNNING shows it until it
ends. The box store entry of a commit fire in that window is exposed in the same
way.

Resets
~~~~~~

Each reset is asserted asynchronously at its port, released through a two-flop
synchronizer in its own domain, and used synchronously by all other logic.
Control state (state machines, counts, pointers, valid bits, ``priority_q``,
event pulses) is reset. Data registers that a valid bit qualifies are not. A
core reset therefore drops every queued fetch, tile, burst count and sort
state, and the box store keeps its contents. The pass-through stages have no
reset. ``apb_pready``, ``apb_pslverr`` and ``irq`` are flops ANDed with the
synchronized APB reset, and ``m_axi_arvalid``, ``m_axi_rready`` and
``m_axis_tvalid`` flops ANDed with the synchronized core reset, so each falls as
soon as its reset is asserted, whether its clock runs or not.

The crossing logic has two reset views. ``u_cdc.u_core_view`` is a reset
synchronizer on ``pclk`` fed by the raw ``core_rst_n``, and STATUS.CORE_IN_RESET
is its inverse. ``u_cdc.u_apb_view`` is a reset synchronizer on ``core_clk`` fed
by the raw ``presetn``. Both assert at once and release after two edges of
their own clock. Each view is registered once more in its receiving domain
(``core_alive_q`` on ``pclk``, ``apb_alive_q`` on ``core_clk``) before any use,
so that every cone that a view qualifies changes at one clock edge (design
review, DR-18). BUSY clear, ABORTED set and STATUS.CORE_IN_RESET come from
``core_alive_q``. The START fire is registered once (``start_load_q``), and the
frame registers, ``frame_active_q``, ``frame_owner_q`` and ``frame_start`` load
from it alone. The ``pclk`` side of every handshake is live only while the
APB reset and the ``pclk`` view of the core reset are both released. The core
side is live only while the core reset and the core view of the APB reset are
both released. Either reset therefore returns both halves of every handshake
to idle, and a handshake never resumes half done. The receiving synchronizer
of each event handshake (DONE, AXI_ERROR, STRAY_BEAT) is held cleared while the
``pclk`` side is not live, so that an event raised in the first core cycles
after a core reset is taken once the ``pclk`` side is live (DR-17). The
interface specification, Crossing delays, bounds when such an event reaches
STATUS.

The core domain keeps ``frame_active_q``, set by the START fire and cleared by
the end of the frame, and ``frame_owner_q``, which an APB reset also clears. The
end of a frame reaches DONE only while ``frame_owner_q`` is set, so the
completion of a frame started before an APB reset is dropped, and so are its
AXI_ERROR and STRAY_BEAT events. STATUS.FRAME_RUNNING shows ``frame_active_q``
through a synchronizer, and START and BOX_COMMIT end with ``apb_pslverr`` while
it is 1 with BUSY at 0, so neither waits for a frame that outlived an APB reset
(DR-19). What each reset does at the ports
and registers is given in the interface specification, Resets.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. Every flip-flop except the eight of the
four reset synchronizers (``u_core_reset_sync``, ``u_apb_reset_sync``,
``u_cdc.u_core_view``, ``u_cdc.u_apb_view``) is a scan flip-flop, because the
kit has no scan flop with an asynchronous reset. The RTL ties ``scan_out`` to 0
and leaves ``scan_in`` unread, and the layout flow stitches the chains after
placement. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0
to 6 shift on ``core_clk`` and chain 7 on ``pclk``, so no chain mixes clock
domains. Each scan flop drives the next scan input from QN, so the data inverts
at every flop. The first stage of a synchronizer is kept off the end of a
chain. ``scan_out`` is the AND of the last flop and ``scan_mode``, so it is 0 in
``func``. ``scan_mode`` bypasses the reset synchronizers, so that the resets are
controllable in test.

Each lane's clock gate (the kit's integrated clock gate) is enabled while the
core domain is in reset, while a box is offered to the lane, and while the lane
is busy. A lane is busy while it steps a box, holds a sample in its clamp or
tile stage or its spare entry, holds or requests a reservation, has a queued
fetch or a fetch in any read or interpolation stage, or has a full or
half-filled entry in its pair queue. The reset term lets the lane's flops see
the synchronous reset. The gate's test enable is ``scan_en``.

The offer and busy terms come from flip-flops and change only at rising edges
of ``core_clk``, and the gate latches its enable while ``core_clk`` is low. The
lane's clock therefore has an edge at a rising edge of ``core_clk`` exactly
when a term was high in the cycle before it. Its last edge is the one at which
the lane becomes idle, and it stops from the next rising edge on. The reset term
is the exception, because the core reset is asserted between edges, so the edge
that follows its assertion may or may not come.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

From release 1.1, synthesis puts an integrated clock gate (``ICGx1_ASAP7_75t_R``)
in place of the hold multiplexers of every register group that shares one load
enable and has at least 8 bits. A larger group is split over several gates on
the same enable, with 5 to 8 flops behind each, so that every gate drives its
flops directly. The minimum was chosen from the synthesis counts in the table
below and from the tree stage. At 16 bits synthesis needs 780 fewer gates, but
it puts up to 16 flops behind a gate, and the tree builder then split some
groups behind their gates over two levels of buffers. At 8 bits the tree
stage's spread of clock arrival at SS fell from 33.4 to 31.9 ps, with 553 fewer
hold buffers and 1,043 fewer cells (run record "Register clock gating:
synthesis, tree stage and layout", section "Tree stage"). The gate's enable
is the register's load condition, including a synchronous reset that takes
priority, so a gated flop still sees its reset. In the lanes the new gates sit
behind the lane's own gate.

The following registers keep their multiplexers:

- the grant loop registers of each lane (``loop_*``), so that the loop ends at
  the flops' D pins and stays in the ``grant_loop`` group;
- the pass-through stages, which have no enable;
- the synchronizer flops (``meta_q``, ``sync_q``), which have no enable;
- groups under 8 bits;
- groups whose enable synthesis finds late or untimed.

No gate may take its enable from a grant. The grant loop check fails on such a
gate.

Synthesis ties the test enable of each gate it inserts low. The scan stage of
the layout flow puts every gate's test enable on ``scan_en``, as the RTL does for
the lane gates, so that every chain shifts in ``shift``. The tree stage sizes
each gate by the flops it drives (``ICGx3`` for up to 8), keeps the tree builder
from choosing a gate below ``ICGx3``, and then holds every gate at its size, so
that repair does not shrink a gate whose branch the tree has balanced.

.. list-table:: Trial synthesis with clock gates, by minimum group size
   :header-rows: 1

   * - Minimum bits
     - Cells
     - Inserted gates
     - Gated bits
     - Bits in small sets
     - Bits with a late or untimed enable
   * - none (release 1.0)
     - 81,224
     - 0
     - 0
     - --
     - --
   * - 4
     - 65,663
     - 2,385
     - 13,641
     - 8
     - 825
   * - 8
     - 65,050
     - 1,777
     - 13,533
     - 116
     - 825
   * - 16
     - 66,093
     - 997
     - 13,411
     - 238
     - 825

Sizing
------

``LANES`` moves the cell count most. Four lanes were planned, and three to five
are allowed after trial synthesis. Five lanes are bank-limited to 0.446 grants
per lane per cycle before any fill, so a count that points to five reopens the
plan.

The project's synthesis script, at the slow corner and with registers kept for
the equivalence proofs, gave these counts:

========= ======== ========== ===================================================
``LANES`` Cells    Registers  Note
========= ======== ========== ===================================================
4         92,995   20,917     Trial synthesis
3         83,550   18,445     Chosen, as it comes nearest the planned 50,000
========= ======== ========== ===================================================

``LANES`` is set to 3. The design is larger than the plan's estimate of 50,000
cells at every lane count. At three lanes about 34,000 of the cells are the
18,445 flip-flops and about 15,900 AO32 gates, most of them the multiplexers
that hold a register's value while it is not loaded, because the flow has no
enable flops and synthesis inserts no clock gates. The registers lie in the lanes
(6,021, about 2,000 a lane), the sequencer (3,462, with the 64-entry sort list,
the 16 tags and the LRU order), the fill unit (2,849, with 1,536 bits of tile
row buffer), the output unit (2,237, with 1,152 bits of packing and two row
tables), the banks' pin flops (856), the stream (713), the normalizer (630),
the pass-through (578), the box store's pin flops (397), the APB registers
(480) and the crossing logic (215). The sign-off's size check allows 1.5 times
the planned 50,000, which is 75,000 cells from synthesis, buffers and ties
aside. The placed count at three lanes, with scan, clock and hold buffers, is
measured in layout against the plan.

Three lanes need 0.4 pixels per lane per cycle, 1.2 pixels a cycle, on the
workload (case ``workload`` under Verification) with a memory latency of 120
``core_clk`` cycles, ``m_axis_tready`` high and ``pclk`` at 5 ns. The first
bench run at three lanes (``signoff run --only lock,design,bench``) measured
0.507 pixels per lane per cycle on the RTL, 49,152 pixels in 32,317 cycles
(1.52 pixels a cycle). That is 83% of the three-lane bank rate.

``LANES`` is 3 alone, and the top stops at elaboration at any other count
(``make lane-count``). Four lanes miss 0.4 pixels per lane per cycle on frames
that the workload's draw gives. Need 3 covers a lane's current tile rows over up
to four tile columns (Box preparation and prefetch), so four lanes on boxes of
up to 48 source pixels can need more tiles than the 16 slots hold. A prefetch
then finds no victim of lower need, the lane misses at its own request, and the
request, which takes its victim from every need class (Tile tags and
reservations), evicts another lane's tile of need 3, which that lane then
misses in turn. On one such frame of 48 boxes, drawn as case ``workload`` is, the bench
at four lanes gave 0.385 pixels per lane per cycle (31,927 cycles), and at three
lanes 0.470 (34,890 cycles) (run record "Lane count: four lanes refused (run 55)").
Five lanes are bank-limited and can deadlock (DR-16).

Floorplan
---------

The requirements fix the pin edges, an outline of about 1.6:1 with the long
side east-west, and a starting utilization of 54%. With the planned 50,000
cells at about 0.136 um2 each (6,800 um2) and 8,578 um2 of macros, the core
takes 15,378 / 0.54 = 28,478 um2, which at 1.6:1 is about 214 x 134 um. The
floorplan script computes the outline in the same way from the cell and macro
area of the netlist it is given, with the scan flops in place. The first
layouts, at four lanes, had 15,036 um2 of cells and gave a core of
264.5 x 165.2 um. The outline is fixed at RTL freeze from the three-lane
netlist.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 2979c4a. Its netlist, with scan flops in place,
has 13,451.3 um2 of cells, and with the 8,578.5 um2 of macros the core takes
22,029.8 / 0.54 = 40,796 um2. At 1.6:1, on the site and row grid (0.054 um
sites, rows in pairs of 0.270 um), that gives the outline below, which every
layout uses from then on. A margin of 1.08 um on every side holds the pins.

============== ================= ============== ============
Outline        Width (um)        Height (um)    Area (um2)
============== ================= ============== ============
Core           255.474           159.840        40,834.96
Die            257.634           162.000        41,736.71
============== ================= ============== ============

The starting utilization is 53.9% and the aspect ratio 1.60. Later RTL
changes need a reason from a report, a review or a failing test.

One change followed the freeze. The fill unit bounds the right-hand neighbours
of a run at tile column 511, because a run from the last tile column of an
8192-pixel frame took tiles 0 and 1 of its row and read past the row's end (the
``edges`` run's second frame, case ``last_column``). The outline stays as
above.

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

The pass-through pins sit beside the bank row on the west and east edges.
Stage 1 is placed in a region by the west pins and stage 2 in a region by the
east pins, and the 289 bits between them run on M6 over the bank row, at right
angles to the crossbar's vertical wiring. The stream pins lie on the east edge
beside the output buffer. The APB pins lie on the south edge west of the box
store, and the clocks, resets and scan pins east of it.

=========== ================================================ =======
Edge        Ports                                            Pins
=========== ================================================ =======
North       ``m_axi_*``                                      188
East        ``m_axis_*``, ``pt_out_*``                       452
West        ``pt_in_*``                                      289
South       ``apb_*``, ``irq``, ``scan_*``, clocks, resets   104
=========== ================================================ =======

The densest edge, the east, gives 134 / 452 = 0.30 um a pin at the planned
outline, about six M4 tracks (48 nm pitch) for each pin.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so the budgets
below hold against the built clock tree. Every port is driven from or captured
by a flop placed at its pins. The exceptions are the AND gates of
``apb_pready``, ``apb_pslverr``, ``irq``, ``m_axi_arvalid``, ``m_axi_rready``
and ``m_axis_tvalid`` with the synchronized resets (see Resets). The
constraints bound ``presetn`` to the APB outputs at one ``pclk`` period and the
resets to their other endpoints at one core period.

The budgets outside are the same number of picoseconds in both speed grades,
because the neighbours' delays do not scale with the core clock. The block's
share inside is the period less the budget and 28 ps of setup uncertainty, so
it is 62.5 ps smaller at 1066.7 MHz.

================= ============ ======================= =========================
Interface         Outside (ps) Inside at 1.0 GHz (ps)  Inside at 1066.7 MHz (ps)
================= ============ ======================= =========================
AXI4 read         420          552                     489.5
AXI4-Stream       470          502                     439.5
Pass-through      510          462                     399.5
APB and ``irq``   2,500        2,350 of the 5 ns       2,350 of the 5 ns
                               ``pclk`` period         ``pclk`` period
================= ============ ======================= =========================

Release 1.5: SRAM clock gates
-----------------------------

Release 1.5 has release 1.4's function bit for bit, with the same ports,
registers and throughput (30,390 cycles on the workload at 937.5 ps and 30,375
at 1.0 GHz). It lowers the power on a new layout in the same outline, pins and
power grid, in two ways.

- Each SRAM has a clock gate in its wrapper (see Memories). The kit's SRAM
  views put all of a macro's internal power on its clock pin, 1.345 pJ an
  edge whether the macro is enabled or not, so before release 1.5 a bank that
  was not read cost as much as one that was.
- The clock tree stage feeds each SRAM gate from a point of the tree early by
  the gate's own delay, so that a macro is clocked no later than the flops at
  its pins and up to 30 ps ahead of them, which spares hold buffers on its
  input pins. The stage then reorders each scan chain by the flops' clock
  arrival before hold repair. A flop moves at most 10 um from its place in the
  placed order. The flops of one leaf net stay together, and inside a window
  the launching flop's clock arrives no earlier than the capturing flop's.
  Chains keep their ports and clocks, and chains 0 to 6 keep 2,611 flops each.

The integration notes give the insertion delays and each macro's clock offset.

Release 1.4: zero-point padding
-------------------------------

Release 1.4 fills the bytes past the end of a row with the zero point of the
frame's output format. A byte whose ``m_axis_tkeep`` bit is low carries 0x80
while FORMAT.OUT_UNSIGNED is 1 and 0x00 while it is 0. Every other byte,
``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tlast``, the packet order and the
throughput stay as in release 1.3, and with OUT_UNSIGNED at 0 the block is
release 1.3 bit for bit.

============== ======================= =========
OUT_UNSIGNED   Byte with keep high     Pad byte
============== ======================= =========
0              ``r`` as INT8           0x00
1              ``r + 128`` as UINT8    0x80
============== ======================= =========

The NPU DMA writes whole beats into its tensor buffer, so the bytes past the
end of each row are kept there. With OUT_UNSIGNED at 1 the NPU reads UINT8 with
a zero point of 128, and a pad byte of 0x00 was read as -128, which corrupted
the convolutions over the padded columns.

The stream takes the format from the frame's copy, ``u_cdc.cfg_format``, which
is loaded at START and held for the frame (see Unsigned output). A core reset
clears the copy and an APB reset leaves it, so a frame that outlives an APB
reset keeps its zero point. ``u_stream`` gains the input ``cfg_format``. Before
the output register, bit 7 of each byte k is ORed with
``~keep[k] & cfg_format`` after the keep mask, and bits 6:0 of a pad byte stay
0. Byte 0 is never a pad byte, because the last beat of a plane holds at least
one pixel, so bytes 1 to 15 need the term, and each must take it from its own
keep bit.

Release 1.4 is a metal-only ECO on release 1.3's routed database (run 44). Only
spare cells placed in release 1.3 are connected. No cell is added, removed,
moved or resized, and the base layers stay. Release 1.4's commit signs off its
one ECO database in both speed grades, by ``signoff/ulverston_crf_1067_eco.toml``
and ``signoff/ulverston_crf_eco.toml``, and holds their figures in
runs/signoff.csv. Both configurations freeze release 1.3's ports, pins,
outline, placement, clock tree and base layers, allow no added, removed, moved
or resized cell and at most 150 rerouted nets, and let the setup and hold
slack of each mode and corner fall at most 5 ps below release 1.3's in that
grade. Neither is in the later releases, which sign off their own layout.

In release 1.4, rtl/, model/ and tb/ stayed release 1.3's, so that the layout
flow still built release 1.3, and the change was a patch applied to a copy of
the design. Release 1.5 takes the change into rtl/, model/ and tb/, and release
1.4 rebuilds from its own commit. The block has no revision
register, so software cannot tell release 1.4 from 1.3 by a read (see the
integration notes, Release 1.4).

Release 1.3: a 1066.7 MHz speed grade
-------------------------------------

Release 1.3 adds a faster grade for an SoC with LPDDR5X-8533, whose NoC clock is
one eighth of 8533 MT/s, a ``core_clk`` period of 937.5 ps. The earlier grade,
1.0 GHz with LPDDR5X-8000, stays. The block is laid out once, at 937.5 ps, in
release 1.2's outline and with its pins (run 44), and that one layout is signed
off at both periods, so both grades share the GDS, the LEF and the netlist.

Each grade has its own sign-off configuration.
``signoff/ulverston_crf_1067.toml`` takes the 1066.7 MHz limits and a design
description (``design_1067.json``) with ``core_clk`` at 0.9375 ns, so that the
testbench, the power run and the IR drop run at the faster clock.
``signoff/ulverston_crf.toml`` keeps 1.0 GHz. Both read the same constraint
files, and the ``func`` mode of each configuration gives the period in
``CORE_PERIOD_PS`` (937.5 or 1000). The layout flow reads 937.5.

The ``func`` constraints derive every bound of one core period from
``CORE_PERIOD_PS``: the scan inputs, the two resets and the paths between
``core_clk`` and ``pclk`` in both directions. A bound left at 1,000 ps would be
looser than one period at 1066.7 MHz, and the two grades' slacks could not be
compared. The bound from ``presetn`` to the APB outputs stays one ``pclk``
period (5 ns), and the ``shift`` mode, with both clocks at 10 ns, does not read
the period. The port budgets do not change (see Port budgets), so the paths
inside the block have 62.5 ps less at 1066.7 MHz. The static IR drop takes each
SRAM at 2.134 mW at 1066.7 MHz, 2 mW scaled with the clock.

FORMAT is part of the RTL from release 1.3. rtl/, model/ and tb/ carry release
1.2's change, taken from its patch, so the function is release 1.2's, and the
unsigned output is laid out with the rest of the block.

The layout carries 812 spare cells for metal-only changes, in 71 groups. 63
groups of 12 lie on a lattice of 11 columns by 7 rows over the core, 23.2 um
apart east to west and 22.8 um north to south (the core cut into equal steps of
at most 25 um). A point under an SRAM, in its keep-out or in the 10 um under a
pin channel moves to the nearest clear spot within 6 um, and is left out where
none is clear (14 of the 77 points in run 44). The lattice does not reach the
four SRAM pin channels, where the hold buffers and the flops at the SRAM pins
sit, so each channel holds two more groups of 7, at a third and two thirds of
its height. A group in the rows holds two INVx2, two NAND2x1, a NOR2x1, an
AOI21x1, an OAI21x1, an AO22x1 (the kit has no MUX2), a BUFx2, an SDFHx1 and its
own TIELO and TIEHI. A group in a channel holds two BUFx2, two INVx2, a NAND2x1
and its ties. Every logic input is on the group's tie cells, and every output
but the flop's is open.

Each of the 63 spare flops is clocked from the nearest ungated leaf of
``core_clk``, takes ``scan_en`` at its scan enable and is stitched by its place
into one of chains 0 to 6. A spare flop with its clock tied off would be an
unclocked register with an unconstrained data pin, and outside the chains it
would break the rule that every scan flop shifts in a chain. The spares are
placed after global placement and before the chains are stitched, held against
repair and locked in place after detailed placement. The integration notes give
the list of spares and the steps of a metal-only change.

Release 1.2 as a functional ECO
-------------------------------

Release 1.2 added FORMAT to release 1.1's routed layout without moving any of
its cells. A patch changed the RTL, the reference model, the case generator and
the testbench in a copy of the design, and synthesis of that copy gave a
reference netlist that was never laid out. A change list, drawn from release
1.1's routed netlist and the reference netlist, was applied to release 1.1's
final database with every base cell locked and held against repair. Each new
register was clocked from the nearest ungated leaf of its clock and stitched
into a chain of that clock, the new cells took sites freed from fill, and only
the changed nets were routed again. A sign-off configuration of its own froze
release 1.1's pins, outline, placement and clock tree.

The patch, the change list, the ECO stage and that configuration are kept at
release 1.2's commit (d05729b), from which release 1.2 rebuilds. From release
1.3 the change is in the RTL and the layout is new (see Release 1.3: a
1066.7 MHz speed grade).

Power
-----

The grid has followpins on M1 and M2, straps on M5 where the via stack needs
them, and a mesh on M8 and M9 that carries the current (straps at a 10.8 um
pitch on both layers, 0.8 um wide on M8 and 1.6 um wide on M9). Signals route on M1 to M7. Each macro's M4
supply pins are reached by the M5 straps over it. The static IR drop is judged
at 3% of the supply on each rail, with each SRAM taken as 2 mW at 1.0 GHz and
2.134 mW at 1066.7 MHz, and with the supply fed at bump sites on a 50 um pitch
for each rail, as points on the M9 straps under each pad, not over the whole
top layer. The SRAM figure rests on
the abstract views, so the power and IR-drop figures are estimates. The
sign-off measures both on the routed layout, and the integration notes give
the figures.

Verification
------------

The reference model (model/crf_model.py, Python standard library only) gives
the expected stream bit-exactly, with the same clamping, rounding and
saturation as the interface specification. Its generator (model/gen_cases.py)
writes each case into tests/cases/NAME as the frame, the register writes in
order, the boxes and the expected beats. With ``--check`` it writes nothing and
fails when a committed file differs. model/test_crf_model.py holds eight unit
tests against hand-worked numbers. ``make check-model`` runs both.

=============== ==================================== ====== =======================================================
Case            Frame                                Boxes  Contents
=============== ==================================== ====== =======================================================
``workload``    1920 x 1080                          48     Six clusters of eight boxes of 32 x 32 output pixels,
                                                            each origin within 8 pixels of its cluster's centre,
                                                            steps of 0.75 to 1.5 source pixels per output pixel,
                                                            committed in random order
``random1``     128 x 161                            10     Random origins (some outside the frame), steps of 0.1
                                                            to 4.0, saturating means and scales
``random2``     496 x 30, base above 4 GB            12     As random1
``random3``     176 x 167, padded stride             7      As random1, with random values in BOX_WORD5 to 7
``edges``       1920 x 1080, 4 KB aligned base       12     Right and bottom edges, the coordinate limit, tile
                                                            column 85, the last tile row, widths 1 to 128
``scattered``   1920 x 1080                          16     16 x 16 boxes of which no two share a tile
``small``       256 x 64, padded stride              6      Box 5 starts on box 0's origin, one SLVERR range
``wide``        8192 x 64                            64     Every entry of the box store, small outputs, queued
                                                            tiles whose column differs from a run's neighbour in
                                                            bit 6 or bit 8 alone, entry 62 on the last origin
                                                            tile, boxes past the right and bottom edges
``last_column`` 8192 x 32, padded stride             4      A box of tile column 511 that reaches into tile row 1
                                                            while the tiles of columns 0 and 1 of that row wait
                                                            in the fill queue
``slow_row``    656 x 712                            3      Two boxes one and two pixels wide that fill the row
                                                            entries of both output halves, and a box whose first
                                                            row needs a new tile column at almost every pixel
=============== ==================================== ====== =======================================================

The self-checking testbench (tb/) was written from the interface
specification, not from the RTL, and drives the block at its ports only. Its
common checks and the arguments of each run are given in the testbench notes
("Testbench"). Every
run compares each stream beat with the case bit-exactly, checks the
pass-through against its inputs of two cycles earlier in every cycle, checks
the AXI rules on every burst (no 4 KB crossing, no read outside the frame, at
most 16 outstanding), and starts with an access in the first ``pclk`` cycle
after ``presetn`` rises.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Run
     - What it checks
     - Review findings
   * - ``workload``
     - The fixed workload with ``m_axis_tready`` high, and the figure ``pixels_per_lane_cycle``
     - DR-1, DR-2, DR-3, DR-11
   * - ``random`` (random1, random2, wide)
     - Random frames and boxes, a base address above 4 GB, all 64 entries of the box store, drawn memory latency and APB clock
     - 
   * - ``edges`` (edges, last_column)
     - Edges, coordinate limit, 4 KB split, last tile row, then a run from tile column 511 with columns 0 and 1 queued
     - DR-5, DR-8, DR-9
   * - ``scattered``
     - Boxes that share no tile
     - DR-4, DR-14
   * - ``core_reset`` (small)
     - Core reset alone with bursts outstanding and a packet cut, then the frame again from the kept box store
     - DR-6, DR-7, DR-11
   * - ``apb_reset`` (small)
     - APB reset alone in mid-frame, the dropped completion, FRAME_RUNNING and the refused START and BOX_COMMIT while the old frame runs
     - DR-11, DR-15
   * - ``backpressure`` (random3, slow_row)
     - Random ``m_axis_tready`` and ``m_axi_arready``, gaps in ``m_axi_rvalid`` and drawn memory latency, then a
       frame in which two lanes wait for room with fetches queued while the third holds the first output half
       and waits for its tiles
     - DR-13
   * - ``axi_error`` (small)
     - An SLVERR beat, a stray beat, then a clean frame
     - DR-7, DR-11
   * - ``registers`` (small)
     - Register map, refusals while BUSY, ``irq``, BOX_COUNT 0
     - DR-11

In the first bench run at three lanes all ten runs ended with ``BENCH PASS``.
Its throughput figure is given under Sizing.

The bench does not exercise these:

* BOX_COUNT 65 to 127 at the stream (the ``registers`` run only reads them
  back)
* the bits of BOX_WORD0 to BOX_WORD7 outside the descriptor fields on read-back,
  reads of CTRL and BOX_COMMIT, and AXI_ERROR after a stray beat
* DR-2 directly, because the bench does not look inside the design to show
  that a fill landed while all lanes fetched (the workload shows it only by
  being bit-exact with all lanes busy)
* the invariants of the protocol models inside the RTL (no victim with a
  reservation or a fill in flight, no tile in two slots), for the same reason

The sign-off command runs the bench on the RTL and the netlists, coverage,
mutants, equivalence, crossings, timing in both modes at the slow and fast
corners, the layout checks, power and IR drop, DRC and LVS. The project's own
scripts cover a scan shift through every chain, a four-state simulation after
reset, the grant loop's slack, the SLVT share of cells, and the floorplan and
scan targets. At three lanes only the sign-off's lock, design and bench checks
have run so far. The layout runs are listed in the run table ("Layout runs"),
which names the record of each.
