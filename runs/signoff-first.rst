First whole sign-off
====================

The first whole sign-off ran on the routed layout of the frozen RTL (commit
2979c4a, layout flow of commit 545b64c, ``build/flow/final.def`` of run 26),
with ``signoff run signoff/ulverston_crf.toml -j 15 --record`` on commit
9ac37d7. It took 41 minutes. The figures went into runs/signoff.csv. Its last
line::

    SIGNOFF FAIL ulverston_crf (not signed off): 26 passed; failed: drc; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Failures
--------

drc failed on one rule, and the mutants check was open (on signoff/pending)::

    FAIL  drc          3 of 4 items passed, 1730 s
          fail rule/M6.W.2: 158 of 'Max. vertical width of M6 : 640nm' at (144.85, 100.28),
          (155.65, 89.48), (155.84, 94.88) and 155 more; stock blocks have none
    OPEN  mutants      1 of 2 items passed, 1802 s
          fail all: 76.667 % (at least 85), 23 of 30 caught

The markers lie at the power grid's M5-to-M8 via stacks. Under an 0.8 um M8
strap the stack leaves an M6 pad taller than the rule's 640 nm. The M8 straps
were widened from 0.4 to 0.8 um to bring the static drop at the banks under 3%
(see static-drop.rst), so the next change splits the stack's M6 pads or caps
the via array at 640 nm instead. The drc row stands in signoff/pending, which
makes the verdict OPEN until then. It was not run again after the row was
added.

Timing by mode and corner
-------------------------

====== ======= ============ ============ ===================================================
Mode   Corner  Setup (ps)   Hold (ps)    Worst setup path
====== ======= ============ ============ ===================================================
func   SS      +31.2        +25.5        u_cdc.cfg_scale_b[11] to u_norm.s3_high_q[2][19]
func   TT      +215.0       +16.4        m_axis_tready to u_stream.out_data_q[51]
func   FF      +277.0       +7.7         m_axis_tready to u_stream.out_data_q[51]
shift  SS      +648.5       +25.5        u_regs.reg_scale_r[14] to u_cdc.cfg_scale_r[14]
shift  TT      +769.7       +16.4        u_regs.reg_scale_r[14] to u_cdc.cfg_scale_r[14]
shift  FF      +836.4       +7.7         u_regs.reg_scale_r[14] to u_cdc.cfg_scale_r[14]
====== ======= ============ ============ ===================================================

The worst hold path at FF ends on an SRAM address pin (``u_out.u_ram/addr_in[0]``),
whose timing view is typical only, so that figure is an estimate. The grant
loop's worst slack at SS, from the sign-off's SS parasitics (``make grant-loop``),
is +346.1 ps with no exception on it.

Clock and layout figures
------------------------

========================== ====================================
Figure                     Value
========================== ====================================
Clock latency at SS        228.7 ps, skew 19.5 ps
Clock-pin slew at TT       36.8 ps (limit 60)
Placed cells               97,389 (synthesis 84,678)
Cell area                  14,484.9 um2
Utilization                56.9% (53.9% at the floorplan)
Core, die                  255.474 x 159.840 um, 257.634 x 162.000 um
Wire length, vias          604,216 um on M2 to M7, 948,316
Power (workload, TT)       86.7 mW, of which SRAMs 48.3 mW and clock 8.4 mW
Static IR drop             VDD 2.12%, VSS 2.23% (limit 3%)
Throughput (workload)      0.5394 pixels per lane per cycle (limit 0.4)
========================== ====================================

Power and IR drop rest on the SRAMs' abstract views and on 2 mW for each
SRAM, so they are estimates. The SRAMs' 48.3 mW is more than 10 x 2 mW, and
where the rest comes from was not checked.

Pass-through latency on the netlists
------------------------------------

The bench checks ``pt_out`` against ``pt_in`` of exactly two cycles earlier in
every cycle of every run, including the core reset run. The gate-level check
ran all twelve runs on the synthesized and on the final netlist, each from
three random starts and from all ones, and all passed::

    final/test=core_reset,case=small pass passes from seed1, seed2, seed3, ones
    final/test=workload,case=workload pass passes from seed1, seed2, seed3, ones
    synth/test=core_reset,case=small pass passes from seed1, seed2, seed3, ones

From the final netlist's core reset run, starting from all ones::

    22761.3 ns  pass-through: 22759 cycles checked, 11399 with valid
    BENCH PASS

Checks that passed
------------------

lock, design, bench (16 items), coverage, gatesim (24 items), size, equiv,
rtl (755 of 57,742 compare points on 20,000 random cycles), structure,
crossings (the asynchronous assertion of the resets is listed as other, with
its reason, and not verified), placement, macros, grid, routing, power, ir,
lvs, corners, parasitics, slack (42 items), clocks, electrical, sdc,
constrained, exceptions and goals. antenna is not applicable on this kit.
