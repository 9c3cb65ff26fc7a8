Four-state run of the netlist after reset
=========================================

The RTL's four-state run cannot see the clock gates that synthesis inserts, so
``make four-state-netlist`` runs the same reset sequence on a netlist of the layout.
By default that is the final netlist (``build/flow/6_final.v``). ``FOUR_STATE_STAGE``
names another stage, and ``FOUR_STATE_NETLIST`` any file, with
``FOUR_STATE_REGISTERS`` for the register record of the synthesis that made it
(``build/synth/registers.tsv`` by default).

The netlist runs from X with the kit's cell models and the project's SRAM models, with
no timing. Flop outputs are delayed by 10 ps, as in the scan shift, because without
timing a buffered or gated clock arrives some delta cycles late and can race its data.
``scan_en`` and ``scan_mode`` are held at 0, every other input is idle, both resets are
held for 24 core cycles, and the run goes on for 40 core cycles after release
(tests/four_state/four_state_netlist_tb.sv). The same harness runs the RTL. Each
register of the netlist is paired with its RTL bit and polarity through the register
record, and each is printed once a cycle, a quarter period after the ``core_clk`` rise.
At that time every gated clock shows the enable that its gate latched. The clock of
every register and gate is traced back through the tree to a gate or a clock port.

Before the netlist runs, tests/four_state/icg_cell_tb.sv drives the kit's
``ICGx1`` to ``ICGx5`` (RVT) through 20 steps: an enable that changes in the high
phase is not passed on, an unknown enable gives an unknown gated clock only in the high
phase, a known enable clears it, ``SE`` opens the gate, and an unknown clock leaves a
closed gate's output at 0. The models are a latch on the low
phase of ``CLK`` with ``ENA | SE`` as its data, and an AND of ``CLK`` with the latch.

The run fails (exit 1) on any of these:

* a clock gate cell step that differs, or a gate cell in the netlist other than
  those five
* a register or gate whose clock comes from anything but the tree, a gate or a port
* a register of the netlist missing from the record, or the reverse
* after release, a gated clock or a gate enable that is unknown in any cycle. The
  enable is checked on its own because a gate behind a closed gate shows no clock
* after release, a register that the RTL knows and the netlist does not, or that is
  known in both and differs
* after release, a control output that is ever unknown, or an output bit that the RTL
  knows and the netlist does not or that differs

Registers and data outputs that are unknown in both runs are allowed. Every register
still unknown in the last cycle is written to
``build/sim/four_state_netlist/unknown_registers.tsv`` with its gate and the reason.
A run that cannot be completed (missing input, unparsed line, simulator error, time-out
at 600 s) ends with exit 2.

Results
-------

Runs of ``make four-state-netlist`` in this branch, each on 4 threads. The release 1.1
netlists are those of commit 249de03: the synthesized netlist after the scan swap of
``flow/scan_swap.py``, and the placed netlist of the first 1.1 layout trial, written from
its ``3_place`` database by ``flow/write_netlist.tcl``.

=================================== ================= =================== ===================
Figure                              Release 1.0 final 1.1 synthesized     1.1 placed
=================================== ================= =================== ===================
Instances                           94,018            66,103              72,791
Registers                           18,722            18,722              18,722
Clock gates (first level, behind)   3 (3, 0)          1,000 (640, 360)    1,000 (640, 360)
Registers behind a gate             6,246             14,806              14,806
Gated clocks known from reset cycle 0                 3                   3
Gates open, last cycle of reset     3                 25                  25
Gates open, last cycle              0                 13                  13
Gated clock or enable unknown       0                 0                   0
Gated registers known at the end    228               291                 291
Other registers known at the end    2,402             2,339               2,339
Registers known in RTL, not netlist 0                 0                   0
Registers unknown in both           16,092            16,092              16,092
Control outputs known after release all 10            all 10              all 10
Verdict                             PASS              PASS                PASS
Run time (cells, RTL, netlist)      0.1, 0.5, 1.5 s   0.2, 0.5, 1.4 s     0.1, 0.6, 1.9 s
Run time of the make target         5.3 s             5.0 s               5.3 s
=================================== ================= =================== ===================

In every run the unknown registers are unknown in the RTL run as well, because the RTL
does not reset data registers that a valid bit qualifies. In 1.1 most of them sit
behind gates that stay closed through the reset (975 of 1,000), which is the expected
state of a data register's gate. The data outputs ``m_axi_araddr`` (36 bits),
``m_axi_arlen`` (4 bits) and ``m_axis_tdata`` (128 bits) stay unknown in both runs.

``make four-state-netlist-selftest`` runs three planted faults, each of which must end
with exit 1 and a finding that names the faulted gate or register:

================= ======================================================= ============================= ===============================
Fault             Change                                                  Release 1.0 final             1.1 placed
================= ======================================================= ============================= ===============================
``gate-enable-x`` Enable of the first-level gate with the fewest known    ``u_lane[0]`` gate: clock and ``clockgate$_46``: clock and
                  registers behind it left undriven                       enable unknown, 540 registers enable unknown, 1 register
                                                                          lost                          lost
``reset-cut``     First known register behind the deepest gate fed back   ``u_lane[0].clamp_valid_q``:  ``u_lane[0].request_release_q``
                  from its own output through an inverter                 lane gate unknown, 495        lost
                                                                          registers lost
``icg-no-latch``  Latch of the clock gate models replaced by a buffer     3 of 20 cell steps fail       3 of 20 cell steps fail
================= ======================================================= ============================= ===============================

The self-test took 16.9 s on the 1.0 netlist and 12.7 s on the 1.1 placed netlist.
CI runs the check and its self-test on the placed netlist (``3_5_place_dp``).

Not checked
-----------

* Release 1.1's final netlist, which did not exist when these runs were made.
* Cycles with traffic. The harness is idle after release, so gates whose enables
  change only with traffic are seen closed. A gate behind a closed gate is judged by
  its enable alone.
* Timing. The run has no delays but the 10 ps on flop outputs.
* Registers and outputs that the RTL leaves unknown. The check can only show that the
  netlist is no less known than the RTL.
* ``LANES`` other than the RTL's default, which the harness uses for the RTL run.
