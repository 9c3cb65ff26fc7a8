Release 1.5 baseline: release 1.4 measured
==========================================

Release 1.4 is release 1.3's routed layout with the metal-only ECO of the zero-point
padding, signed off at 937.5 ps and at 1.0 GHz. Release 1.5 adds a clock gate ahead of
each of the ten SRAMs and a scan order that follows the clock tree. Its aims are read
against the figures in this record, which were measured on release 1.4 as built from
its commit. Nothing in the layout or the RTL was changed.

Build
-----

The layout was built from a fresh clone at commit ``b737ffc`` (release 1.4's records
after ``fa2f375``), with build/ linked to an empty folder::

    make eco-layout eco-views eco-design eco-synth

The run took 29 minutes at the flow's 8 threads. It laid out release 1.3 again, whose
final DEF gave the checked SHA-256 ``613664936072...``, and applied the change list.
The ECO's final DEF has the SHA-256 ``820cb6401c2e...`` of runs 47 and 48.

Two partial sign-offs then gave the power and the timing figures of each grade, in
folders of their own (about 32 minutes each at ``-j 8``)::

    signoff run signoff/ulverston_crf_1067_eco.toml --only power,slack,clocks -j 8 --out build/signoff/measure14_1067
    signoff run signoff/ulverston_crf_eco.toml --only power,slack,clocks -j 8 --out build/signoff/measure14_1000

The ``power`` check runs the bench's workload on the final netlist for its activity.
The timing checks leave the parasitics of each corner in the folder's parasitics/,
and the SS and FF files are one extraction. Each run gave SIGNOFF PARTIAL with its three
checks passed::

    figures: power_mw=78.912 period_ns=0.9375 setup_slack_ns=0.032242 hold_slack_ns=0.007346
    figures: power_mw=74.334 period_ns=1 setup_slack_ns=0.094742 hold_slack_ns=0.007346

Power by group
--------------

``make power-groups POWER_OUT=build/signoff/measure14_1067`` and the same with
``measure14_1000`` and ``CORE_PERIOD_PS=1000`` split the power at TT on the workload
into four groups, with each SRAM counted once by its Liberty tables (record "Power by
group"). The sign-off's figure counts the ten SRAMs a second time, at 2.134 mW each at
937.5 ps and 2 mW at 1.0 GHz, so it lies above the groups' total. Apart from that
second count, every figure of the groups agreed with the sign-off's to 0.001 mW in
both grades.

=============== ====== ========= ========= ======= ======= ========= ========= ======= =======
TT, mW                 937.5 ps                            1.0 GHz
---------------------- ----------------------------------- -----------------------------------
Group           Cells  Internal  Switching Leakage Total   Internal  Switching Leakage Total
=============== ====== ========= ========= ======= ======= ========= ========= ======= =======
flops           18,787 9.983     1.172     0.027   11.182  9.458     1.115     0.027   10.599
clock tree      2,654  3.654     5.039     0.003   8.696   3.451     4.761     0.003   8.215
logic           59,174 2.362     5.191     0.034   7.587   2.245     4.918     0.034   7.197
standard cells  80,615 16.000    11.402    0.063   27.464  15.154    10.794    0.063   26.011
SRAMs           10     28.713    0.106     1.289   30.107  26.933    0.101     1.289   28.323
total           80,625 44.712    11.507    1.352   57.572  42.087    10.895    1.352   54.334
sign-off figure                                    78.912                              74.334
=============== ====== ========= ========= ======= ======= ========= ========= ======= =======

The SRAMs take 52% of the groups' total at 937.5 ps, 28.7 mW of it internal power on
the workload, and the clock tree 15%. Their 1.289 mW of leakage does not depend on the
clock.

The first run stopped with ``can't read "core_period"``. The script runs only the
``create_clock``, ``set_driving_cell`` and ``set_load`` lines of constraints/func.sdc, and
since release 1.3 the clock's period is a variable that the SDC sets from
``CORE_PERIOD_PS``. The script now also runs the SDC's lines that set a variable from
the environment. The power groups had not been run since release 1.0.

SRAM access rates
-----------------

The access rate of a macro is the share of core_clk cycles in which the flop that
drives its ``ce_in`` (``ce_q`` of its wrapper) is high, over every core_clk cycle of
the workload run (``+test=workload +case=workload``) from time zero to the bench's
end. ``make access-rates`` runs it on the patched RTL in build/eco/design at both
periods::

    make access-rates

``scripts/access_rates.py`` finds each SRAM below ``ulverston_crf`` and the signal on
its ``ce_in`` in the RTL, and writes a monitor module with a counter for each. The
monitor samples each enable at the rising edge of the design's core_clk, as the macro
does, and prints the counts when the run ends. The simulator runs the bench with the
monitor as a second top. The script fails if the RTL has not exactly ten macros, if
the simulator stops on a reference that the design does not have, or if the run ends
without ``BENCH PASS``. The ``cycles_unknown`` column counts cycles with the enable at
X, which are the first one or two cycles after time zero.

=================== ================ ============ ============ ============
Macro               Master           Enabled      Rate,        Rate,
                                     cycles       937.5 ps     1.0 GHz
=================== ================ ============ ============ ============
u_bank[0].u_ram     fakeram_256x64   20,496       0.5263       0.5368
u_bank[1].u_ram     fakeram_256x64   20,112       0.5164       0.5268
u_bank[2].u_ram     fakeram_256x64   19,888       0.5107       0.5209
u_bank[3].u_ram     fakeram_256x64   20,720       0.5320       0.5427
u_bank[4].u_ram     fakeram_256x64   20,496       0.5263       0.5368
u_bank[5].u_ram     fakeram_256x64   20,112       0.5164       0.5268
u_bank[6].u_ram     fakeram_256x64   19,888       0.5107       0.5209
u_bank[7].u_ram     fakeram_256x64   20,720       0.5320       0.5427
u_out.u_ram         fakeram_256x128  18,432       0.4733       0.4828
u_box_store.u_ram   fakeram7_64x256  192          0.0049       0.0050
=================== ================ ============ ============ ============

The enabled cycles are the same at both periods. The run has 38,946 core_clk cycles
at 937.5 ps and 38,181 at 1.0 GHz, and the bench's own workload figure, from the START
write to the last output beat, is 30,390 and 30,375 cycles, as in the sign-off. Over
that window alone the rates would be at most 28% higher, if every access fell inside
it. On average the ten macros are enabled in 46% of the cycles at 937.5 ps, the eight
banks in 52% and the box store in 0.5%.

``make access-rates-selftest`` saw the script fail on each bad input::

    FAIL access_rates: 9 SRAM macros found below ulverston_crf, 10 expected
    FAIL access_rates: the simulator gave exit 1
    FAIL access_rates: the workload run did not finish with BENCH PASS

The inputs were a copy of the RTL in which the box store's macro is replaced by a
module of another name, the design named ``crf_tb.missing`` in the monitor, and a run
that the monitor stops at 20 us. The macro instances and the ``ce_q`` names are
expected to stay in release 1.5, so the target is meant to run on its patched RTL as
it is. It was not run on that RTL, which was not on main when this record was made.

Hold buffers
------------

The layout's hold repair names its buffers ``hold`` and a number. Its logs give 716 at
placement, 3,409 at the clock tree and 1,595 at global route, and the ECO added none.
``make hold-buffers`` reads a DEF or a flat netlist (``HOLD_LAYOUT``) and follows each
hold buffer forward, through other buffers and inverters, to its final loads. A
buffer is counted once, by the class of those loads. Most hold buffers ahead of an
SRAM pin feed the inverter behind a pin flop with an inverted output, which is why
inverters are followed::

    make hold-buffers HOLD_LAYOUT=build/flow/4_cts.def
    make hold-buffers HOLD_LAYOUT=build/eco/layout/final.def

The tree stage's DEF was written from 4_cts.odb with flow/write_def.tcl. Release 1.4's
final netlist gives the same counts as its DEF, and so does release 1.3's final DEF.

================================= ============== ==============
Final loads                       Tree stage     Release 1.4
                                  (4_cts)        (final)
================================= ============== ==============
Scan inputs (SI of a scan flop)   1,303          2,243
Data inputs of flops              914            1,386
Other logic                       0              1
SRAM input pins                   1,907          2,084
More than one class               1              6
Total                             4,125          5,720
Chains                            2,485          3,321
================================= ============== ==============

A chain that ends at more than one class drives an SI pin and a D pin from one scan
flop's output. The SRAM pins behind hold buffers in the final layout are 1,940
``wd_in`` bits, 118 ``addr_in``, 14 ``we_in`` and 13 ``ce_in`` pins.

============= ============ ================
Macro         Tree stage   Release 1.4
============= ============ ================
u_bank[0]     69           91
u_bank[1]     103          111
u_bank[2]     93           102
u_bank[3]     118          146
u_bank[4]     69           83
u_bank[5]     118          137
u_bank[6]     63           70
u_bank[7]     94           118
u_out         347          379
u_box_store   833          848
============= ============ ================

``make hold-buffers-selftest`` saw the count fail on the final DEF with its hold
buffers renamed, on the DEF cut off 5,000 lines into its nets and on a netlist with a
statement that is no instance::

    FAIL hold_buffers: no instance named hold\d+ in build/hold_buffers/selftest/renamed.def
    FAIL hold_buffers: build/hold_buffers/selftest/cut.def: no complete NETS section
    FAIL hold_buffers: build/hold_buffers/selftest/broken.v: cannot read 'y = a &'

SRAM clocks
-----------

``make macro-clocks`` times the final DEF with each grade's sign-off parasitics and
constraints/func.sdc, at SS and at FF, each corner in a session of its own. For each
SRAM it gives the clock arrival at its ``clk`` pin, the arrivals of the flops that
drive its input pins and of the flops that capture ``rd_out``, the worst hold into its
input pins at FF and the worst setup from its read data at SS. An arrival is the mean
of the early and late arrival, as in flow/clock_report.tcl::

    make macro-clocks CORE_PERIOD_PS=937.5 MACRO_CLOCK_SPEF_DIR=build/signoff/measure14_1067/parasitics
    make macro-clocks CORE_PERIOD_PS=1000 MACRO_CLOCK_SPEF_DIR=build/signoff/measure14_1000/parasitics

The arrivals do not depend on the period. The offset is the macro's arrival less the
mean of its input flops'. At SS, in ps:

=========== ===== =========== ===== ============== ============= ===== ============== ====== ========================
Macro       Clock Input flops Mean  Range          Capture flops Mean  Range          Offset Read setup, 937.5 / 1000
=========== ===== =========== ===== ============== ============= ===== ============== ====== ========================
u_bank[0]   253.3 58          245.3 238.6 to 251.5 48            246.7 242.3 to 252.5 +8.1   +601.1 / +663.6
u_bank[1]   270.9 58          244.6 238.5 to 251.7 48            252.5 249.0 to 254.2 +26.4  +578.7 / +641.2
u_bank[2]   249.6 58          242.1 238.6 to 248.7 48            250.5 248.2 to 253.8 +7.5   +601.9 / +664.4
u_bank[3]   271.8 58          241.5 238.1 to 252.0 48            252.2 249.6 to 253.6 +30.4  +589.5 / +652.0
u_bank[4]   253.0 58          243.1 238.6 to 251.7 48            242.2 235.1 to 249.5 +9.9   +600.7 / +663.2
u_bank[5]   251.7 58          242.2 238.6 to 252.1 48            242.5 235.7 to 249.4 +9.4   +597.1 / +659.6
u_bank[6]   261.7 58          249.0 239.0 to 253.1 48            246.6 244.5 to 251.1 +12.7  +604.5 / +667.0
u_bank[7]   261.6 58          244.2 238.5 to 250.8 48            242.9 238.1 to 246.4 +17.3  +599.6 / +662.1
u_out       245.7 138         239.1 232.1 to 251.2 128           241.3 235.4 to 244.2 +6.6   +602.0 / +664.5
u_box_store 254.0 264         245.3 239.8 to 249.7 130           242.1 232.6 to 258.2 +8.7   +579.0 / +641.5
=========== ===== =========== ===== ============== ============= ===== ============== ====== ========================

At FF, in ps:

=========== ===== =========== ===== ============== ============= ===== ============== ====== ==========
Macro       Clock Input flops Mean  Range          Capture flops Mean  Range          Offset Input hold
=========== ===== =========== ===== ============== ============= ===== ============== ====== ==========
u_bank[0]   148.7 58          145.0 143.1 to 149.7 48            143.0 140.3 to 146.0 +3.7   +11.9
u_bank[1]   156.1 58          145.4 143.1 to 150.0 48            145.7 143.9 to 146.8 +10.7  +11.4
u_bank[2]   149.4 58          145.8 142.6 to 147.4 48            145.0 143.9 to 146.4 +3.6   +11.6
u_bank[3]   158.9 58          144.9 142.1 to 150.3 48            145.5 144.1 to 146.5 +14.0  +12.3
u_bank[4]   149.4 58          145.8 143.3 to 150.0 48            143.0 139.3 to 146.8 +3.5   +12.8
u_bank[5]   150.6 58          145.5 142.8 to 150.5 48            143.2 139.6 to 146.9 +5.1   +12.9
u_bank[6]   157.0 58          150.1 143.1 to 153.9 48            147.5 146.0 to 149.6 +6.9   +12.3
u_bank[7]   156.9 58          147.4 142.8 to 151.8 48            146.3 141.7 to 148.2 +9.5   +11.6
u_out       146.9 138         140.7 136.2 to 152.2 128           142.8 140.1 to 145.0 +6.2   +10.2
u_box_store 148.9 264         142.2 139.0 to 145.6 130           141.0 134.9 to 150.3 +6.7   +16.6
=========== ===== =========== ===== ============== ============= ===== ============== ====== ==========

Every macro is clocked later than its pin flops, by 6.6 to 30.4 ps at SS. The two
banks with the largest offsets, u_bank[1] and u_bank[3], are also among those with
the most hold buffers.

Clock skew at SS, from the same sessions and the sign-off's ``clocks`` check, is the
same in both grades:

=========================================== =====================
Figure                                      SS, ps
=========================================== =====================
Sign-off's ``clock_skew_ns``                30.8
Register spread, the SRAMs left out         30.8 (228.3 to 259.1)
Register spread with the SRAMs' clock pins  43.5 (228.3 to 271.8)
=========================================== =====================

The register spread is that of flow/clock_report.tcl: the latest less the earliest
clock arrival over the 18,281 core_clk registers, whose mean is 241.6 ps. At FF the
spread is 25.8 ps (128.1 to 153.9). The sign-off gives ``clock_skew_ns`` as 0.030789
in both runs, and its ``clock_arrival_core_clk_func_SS_ns`` equals the mean above.
Each session found no loaded net without parasitics.

``make macro-clocks-selftest`` saw the script fail without a SPEF file and with the
parasitics of the first 1,000 nets of the SS file::

    FAIL macro_clocks: no file build/macro_clocks/selftest/none.spef (SPEF_FILE)
    FAIL macro_clocks: 100 loaded nets have no parasitics in few.spef (counted up to 100)

Its first run with the short SPEF was stopped after 43 minutes, because the script
looked up every one of the bare nets. It now stops counting at the hundredth, which
changes nothing on a good SPEF, and the self-test took under two minutes.

Not measured
------------

- The access rates on release 1.5's RTL. The target reads build/eco/design, which
  make eco-design fills from main's rtl/ and eco/zero_point.patch, but release 1.5's
  RTL was not on main when this record was made.
- The access rates over the bench's workload window alone (START to the last beat).
  The monitor counts from time zero to the bench's end, as asked for the baseline.
- Glitch power. The activity comes from the sign-off's run without cell delays.
- Timing of the tree stage. Only its hold buffers were counted, from 4_cts.def.
- Slack through the SRAMs rests on their typical-only views with the SDC's 10% derate,
  as in every sign-off of this block, so the read setup and input hold figures are
  estimates.
- Whole sign-offs. The two partial runs judge power, slack and clocks only.
