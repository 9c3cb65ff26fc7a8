Global route: congestion under and beside the bank row
======================================================

The first global route of the full design (LANES = 4, 92,985 cells from synthesis)
overflowed by 520 tracks on 480 gcell edges, all on the horizontal layers::

    M2   809168   180967   22.36%   2 / 0 /  44
    M4   954709   388391   40.68%   2 / 0 / 140
    M6   804538   383326   47.65%   2 / 0 / 334
    Total                  35.49%   6 / 1 / 520
    Total wirelength: 1443207 um

The congestion report was read by place and by net, and the causes below were found
and mended. Each step is one run of the whole flow from the floorplan.

1. Pass-through pins reached 20 um below the bank row, so part of the 289 bits crossed
   the crossbar band on M6. The pins and the stage regions now stay beside the bank row.
2. All pass-through nets were held to M6, also where they turn into the stage 2 flops
   at the east edge, where they overflowed. They are now held to M4 to M6: over the
   banks M4 is blocked, so they still cross on M6.
3. The north band was widened from 8.1 to 13.5 um for the fill unit's row buffer, and
   the pins of the side edges were allowed on M6 as well as M4; in the same runs the
   pass-through regions were 16 um deep. The overflow moved to those regions, where
   port buffers, hold buffers and scan wires of the 289 input bits crowd together.
4. The scan chains were ordered by x first within each stripe, so neighbours in a chain
   lay up to the die's height apart, and the stitch came before the timing-driven
   placement, which then pulled the flops together along the chains. The order now
   walks 5 um bands, snaking, and the stitch runs on the timing-driven global placement.
   Wire length fell from 1.44 to 0.79 m.
5. The pass-through regions were widened to the whole column beside the bank row.
6. What remained lay in columns 10.8 um apart: the M5 to M8 via stacks of the grid,
   whose M6 pads block horizontal tracks over the width of the M8 strap. The M8 straps
   went from 1.6 to 0.8 um, with VDD and VSS spread evenly; M9 keeps 1.6 um.

=========== ====== ====== ======== ====== ====== ====== ====== ========== ======
Figure      first  1, 2   3        4      5      6      d 0.58 soft block last
=========== ====== ====== ======== ====== ====== ====== ====== ========== ======
LANES       4      3      3        3      3      3      3      3          3
Synth cells 92,985 83,540 83,540   83,540 83,540 83,540 79,772 80,828     80,828
Overflow    520    56     88 / 207 181    31     8      32     19         9
Wire, m     1.44   n/m    n/m      0.80   0.81   0.79   0.80   0.78       0.80
Setup, ps   +25.2  +39.7  +26.6    +16.8  +23.9  +16.2  +18.2  +19.3      +11.2
Hold, ps    +10.0  +10.2  +10.0    +10.3  +10.0  +10.1  +10.2  +10.2      +10.0
=========== ====== ====== ======== ====== ====== ====== ====== ========== ======

Setup and hold are after the repair at global route.

Two trials did not help and were taken back: a placement density of 0.58 (32 against
8) and a soft placement blockage in the middle of the crossbar band, which only moved
the hot spot 30 um east (19). The RTL changed between some runs, and step 3 mixed three
changes, so the columns compare causes, not exact figures. Step 3's two figures are its
two runs (band alone, then band with the pin layers and 16 um regions).

What is left on the current RTL is 9 tracks on 9 gcell edges, in the crossbar band
under the middle of the bank row (the lanes' select and weight wires, around x = 130 um,
y = 87 to 96 um). Every one of these edges has free tracks; they exceed only the 25%
reserve that the platform keeps for detailed routing. Detailed routing was not started.
