Ulverston-CRF design review
===========================

The architecture was reviewed against the requirements before design work
began, in three passes that each saw only the requirements and the plan: one
for faults in ordinary operation, one at limits, errors and mode changes, and
one against the budgets. Each pass worked concrete cases through the plan.
Every finding below was fixed in the plan before the RTL was written. The last
column names the test or run that covers it, and its state.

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
     - Bench run ``test=workload`` (FIGURE pixels_per_lane_cycle) and the
       grant loop slack report.
   * - DR-2
     - Fill writes took all four banks of a row parity and stalled every lane,
       about 3,700 cycles of 30,720 in the workload.
     - high
     - Fill writes have the lowest priority, use banks no lane was granted,
       come from a row buffer with ``m_axi_rready`` backpressure, and rise in
       priority only when the buffer is nearly full and a lane waits.
     - Bench run ``test=workload``: fills complete while all lanes fetch, and
       the data is bit-exact.
   * - DR-3
     - Sixteen outstanding 3-beat bursts at 120 cycles of latency gave 0.39
       beat a cycle; modelled runs reached 0.34 to 0.40 per lane.
     - high
     - One burst covers a source row of up to four adjacent tiles (up to 12
       beats), and each lane's next band is prefetched.
     - Bench run ``test=workload``.
   * - DR-4
     - A requested tile that was resident was not pinned, so LRU or prefetch
       evicted it while its lane waited (0.031 pixels per lane per cycle).
     - high
     - A request reserves all its tiles at once. Reserved and filling tiles
       are never evicted. Prefetch takes only free or unreserved slots.
     - Murphi model (``make model``, progress and eviction properties) and
       bench run ``test=scattered``.
   * - DR-5
     - A 48-byte tile row crosses a 4 KB boundary when its address mod 4096 is
       4064 or 4080 (tile column 85 at a 4 KB-aligned base).
     - high
     - Such a burst is split in two.
     - Assertion in the bench's memory on every burst, and the ``edges`` case
       at tile column 85.
   * - DR-6
     - With the pass-through stages under the core reset, a reset of N cycles
       lost about N + 4 words.
     - high
     - The two stages have no reset.
     - The bench's every-cycle latency check through the ``test=core_reset``
       run, on RTL and on both netlists.
   * - DR-7
     - With 16 bursts outstanding, a 20-cycle core reset let old beats be
       written as new tiles, and a packet was cut without ``m_axis_tlast``.
     - high
     - ``core_rst_n`` resets the AXI read and stream ports at both ends. A beat
       with no burst outstanding is dropped and flagged.
     - Bench runs ``test=core_reset`` (access in the first cycle after) and
       ``test=axi_error`` (stray beat).
   * - DR-8
     - Origin 1900.5, step 1.0, width 20 reached tile column 120, which does
       not exist; origin 1900.0, step 100.0, width 128 wrapped to 8.0.
     - high
     - Coordinates saturate, and x, x + 1, y and y + 1 are clamped to the
       frame before the mask, tiles and addresses are derived. The model
       clamps the same way.
     - The ``edges`` case, bit-exact against the model.
   * - DR-9
     - 1080 = 67 x 16 + 8, so tile row 67 read rows 1080 to 1087.
     - medium
     - Rows at or below the frame height are not read.
     - The bench's memory flags any read outside the frame; the ``edges``
       case has a box on the bottom tile row.
   * - DR-10
     - The lane clock gates' enable was 0 or unknown during reset, so lane
       flops never saw the synchronous reset and ``m_axis_tvalid`` was X.
     - high
     - The enable includes the synchronized core reset.
     - The four-state simulation after reset, and gate-level simulation from
       random starts.
