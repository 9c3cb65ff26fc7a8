Clock tree: hold margin and scan shift paths
============================================

The first clock tree on the placed design (89,660 synthesized cells) was built with
the SRAM clock pins held back and hung on the nearest register leaf afterwards, clock
wires estimated on M5, and a skew bound of 30 ps. The tree itself came out well::

    Latency 243.9 - 267.1 ps, skew 23.2 ps, largest slew at a register 44.9 ps, wire 36859 um

Repair behind the tree, at the slow and fast corners with a hold margin of 20 ps,
added 9,897 hold buffers (3.3% of the cell area). Counting the pins that the hold
buffers drive showed that 6,792 chains of them end at an SDFH scan input (SI) and only
288 at a data input; the rest are the SRAM write pins. The scan shift path is a bare
QN to SI wire between neighbours, whose fast-corner delay is below the SI hold time
plus the uncertainty and a 20 ps margin.

The margin was lowered to 10 ps, which still covers the few picoseconds that flat
timing found worse than the block's own on this kit. Hold buffers fell to 5,388
(1.8% of the area); the tree was unchanged.

=============================== ============== ==============
Figure                          20 ps margin   10 ps margin
=============================== ============== ==============
Hold buffers                    9,897          5,388
Cell area added by hold repair  3.3 %          1.8 %
Worst hold slack, FF            +20.0 ps       +10.0 ps
core_clk skew (tree)            23.2 ps        20.8 ps
core_clk latency                244 to 267 ps  245 to 266 ps
=============================== ============== ==============

The 10 ps run also showed one setup miss of 1,568 ps on ``scan_in[7]``. That came from
editing the constraints between the stages of the run: the tree step re-read the new
file, which bounds ``scan_in`` by ``set_max_delay`` in the functional mode, on top of
the old input delay. Every stage was then run again from synthesis. The stage keys now
include the constraints file for the clock tree step.

Not checked here: hold with extracted parasitics, and whether a scan order that
follows the tree's leaves would remove more of the SI buffers.
