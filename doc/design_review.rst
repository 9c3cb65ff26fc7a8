Ulverston-CRF design review
===========================

The architecture was reviewed against the requirements before design work
began, in three passes that each saw only the requirements and the plan: one
for faults in ordinary operation, one at limits, errors and mode changes, and
one against the budgets. Each pass worked concrete cases through the plan.
Findings DR-1 to DR-10 were fixed in the plan before the RTL was written.
DR-11 to DR-15 were found later, by the protocol models and in simulation, and
were fixed in the RTL or in the interface specification. The last column names
the test or run that covers each finding, and its state. A check marked shown
passed in the first bench run at three lanes or in the last run of
``make model``. A check marked open has not yet run, or does not yet exist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The plan's 0.57 to 0.62 grants per lane per cycle at four lanes was
       overstated. Exact enumeration over x[2:0] gives 0.515, and only 0.479
       when lanes are tested against requests.
     - high
     - Lanes are tested against the masks already granted. Figures corrected.
       Five lanes reopen the plan.
     - Bench run ``test=workload`` (FIGURE pixels_per_lane_cycle), shown.
       The grant loop slack report on the routed layout, open.
   * - DR-2
     - Fill writes took all four banks of a row parity and stalled every lane,
       about 3,700 cycles of 30,720 in the workload.
     - high
     - Fill writes have the lowest priority, use banks no lane was granted,
       come from a row buffer with ``m_axi_rready`` backpressure, and rise in
       priority only when the buffer is nearly full and a lane waits.
     - Bench run ``test=workload``, bit-exact with all lanes busy, shown. A
       check that a fill completes while all lanes fetch is open, because the
       bench stays at the ports.
   * - DR-3
     - Sixteen outstanding 3-beat bursts at 120 cycles of latency gave 0.39
       beat a cycle, and modelled runs reached 0.34 to 0.40 per lane.
     - high
     - One burst covers a source row of up to four adjacent tiles (up to 12
       beats), and each lane's next band is prefetched.
     - Bench run ``test=workload``, shown.
   * - DR-4
     - A requested tile that was resident was not pinned, so LRU or prefetch
       evicted it while its lane waited (0.031 pixels per lane per cycle).
     - high
     - A request reserves all its tiles at once. Reserved and filling tiles
       are never evicted. Prefetch takes only free or unreserved slots.
     - Murphi model (``make model``, progress and eviction properties) and
       bench run ``test=scattered``, shown.
   * - DR-5
     - A 48-byte tile row crosses a 4 KB boundary when its address mod 4096 is
       4064 or 4080 (tile column 85 at a 4 KB-aligned base).
     - high
     - Such a burst is split in two.
     - Assertion in the bench's memory on every burst, and the ``edges`` case
       at tile column 85, shown.
   * - DR-6
     - With the pass-through stages under the core reset, a reset of N cycles
       lost about N + 4 words.
     - high
     - The two stages have no reset.
     - The bench's every-cycle latency check through the ``test=core_reset``
       run, shown on the RTL. The same run on both netlists, open.
   * - DR-7
     - With 16 bursts outstanding, a 20-cycle core reset let old beats be
       written as new tiles, and a packet was cut without ``m_axis_tlast``.
     - high
     - ``core_rst_n`` resets the AXI read and stream ports at both ends. A beat
       with no burst outstanding is dropped and flagged.
     - Bench runs ``test=core_reset`` (access in the first cycle after) and
       ``test=axi_error`` (stray beat), shown.
   * - DR-8
     - Origin 1900.5, step 1.0, width 20 reached tile column 120, which does
       not exist. Origin 1900.0, step 100.0, width 128 wrapped to 8.0.
     - high
     - Coordinates saturate, and x, x + 1, y and y + 1 are clamped to the
       frame before the mask, tiles and addresses are derived. The model
       clamps the same way.
     - The ``edges`` case, bit-exact against the model, shown.
   * - DR-9
     - 1080 = 67 x 16 + 8, so tile row 67 read rows 1080 to 1087.
     - medium
     - Rows at or below the frame height are not read.
     - The bench's memory flags any read outside the frame, and the ``edges``
       case has a box on the bottom tile row, shown.
   * - DR-10
     - The lane clock gates' enable was 0 or unknown during reset, so lane
       flops never saw the synchronous reset and ``m_axis_tvalid`` was X.
     - high
     - The enable includes the synchronized core reset.
     - The four-state simulation after reset, and gate-level simulation from
       random starts, open.
   * - DR-11
     - In the pipeline model without forwarding, a prefetch of tile 0 picked
       the free slot 0 in cycle 1. A second prefetch of tile 0 read the tags
       in cycle 2, before the first write landed, and also picked slot 0. In
       cycle 3 its write evicted a filling tile. A lane allocation followed by
       a prefetch of the same slot evicts a reserved tile in the same way.
     - high
     - Every tag lookup sees the writes before it. The tags are written at
       the end of the lookup or allocation cycle, and the registered victim is
       not used in the cycle after a lookup or an allocation.
     - Murphi configurations ``pipeline`` (passes) and
       ``pipeline_unforwarded`` (must fail), shown. Bench runs on case
       ``small``, whose box 5 starts on box 0's origin, and the workload's
       clusters, bit-exact, shown.
   * - DR-12
     - With two slots and two tiles a lane, lane 0 held tile 0 and lane 1
       tile 1, and each requested tile 2 while keeping its own. Both slots
       were reserved, no victim existed, and both lanes waited for ever.
       Requests can deadlock whenever SLOTS <= LANES x (MAX_HELD - 1) and
       there are more tiles than slots.
     - medium
     - The specification states the rule SLOTS > LANES x (MAX_HELD - 1). With
       16 slots and four tiles a lane it holds up to five lanes, which covers
       every allowed size.
     - Murphi configurations ``residency_oversized`` (must deadlock) and
       ``residency`` (passes), shown. An elaboration-time check of the rule
       in the RTL, open.
   * - DR-13
     - Case ``random3`` deadlocked when lanes took their output entries at
       the grant. Lanes whose queued fetches waited for output room waited for an
       output half that a lane waiting for a tile still held, and that tile's
       fill waited for a slot still named in the stalled lanes' queues.
     - high
     - A lane takes its pair-queue entry when it queues a fetch, so a queued
       fetch waits only for the arbiter and its slot leaves the queue in
       bounded time.
     - Bench run ``test=backpressure`` on case ``random3``, shown. Whether
       that run would catch the fault again has not been checked, so the
       coverage is open.
   * - DR-14
     - With eight row table entries in each output half, case ``scattered``
       ran past the testbench's watchdog. A slow lane held its row in a
       closed half while every other lane waited for room.
     - high
     - Each half has 16 row table entries.
     - Bench run ``test=scattered``, shown.
   * - DR-15
     - The interface promised no wait state on the first access after
       ``presetn`` rises, but the APB logic leaves reset two ``pclk`` edges
       after the release. A read of ID half a ``pclk`` cycle after
       ``presetn`` rose took one or two wait states, and every bench run
       failed at that access.
     - medium
     - A transfer that starts within two ``pclk`` cycles after ``presetn``
       rises may wait until the APB logic has left reset, and then ends
       normally. Later transfers have no extra wait state. The interface
       specification states this.
     - Every bench run (an ID read in the first ``pclk`` cycle after
       ``presetn``) and ``test=apb_reset`` (the first access after each APB
       reset), which accept those wait states and check the data, shown.
