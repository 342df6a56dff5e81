Clock tree trials on P4's placement
===================================

R1 routed with insertion at 452 ps at SS against 350 ps, and with skew at 111 ps
against 80 ps. Before the next full run we tried the tree stage on P4's placement
(RTL d9d135a, upright plan RAMs, the same floorplan as the frozen RTL). The first six
trials stop after the tree is built. The last two run the whole stage
(``flow/cts.tcl``). Every figure is at SS, with wires estimated from the placement
(clock wires on M5), in ps after the trunk's input pin.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - trial
     - tree
     - gate outputs
     - latest register
     - earliest register
     - worst clock slew at TT
   * - C1
     - P4 as built: LVT, one tree a region, leaves of 30 within 60 um, root delay
       buffers
     - 178 to 192
     - 456
     - 319
     -
   * - C2
     - SLVT, one tree a region, 30 within 60 um
     - 137 to 151
     - 379
     - 200
     -
   * - C3
     - SLVT, one tree a region, 40 within 80 um
     - 137 to 151
     - 357
     - 198
     -
   * - C4
     - SLVT, each region in two parts, 40 within 80 um
     - 132 to 145
     - 317
     - 215
     - 102
   * - C5
     - SLVT, two parts, 30 within 40 um
     - 132 to 145
     - 341
     - 214
     - 114
   * - C6
     - SLVT, two parts, 40 within 60 um
     - 132 to 145
     - 318
     - 197
     - 98
   * - C7
     - C6 with the whole stage: registers far from their leaf driver get a buffer
       beside them, early subtrees get delay buffers, then repair
     - 132 to 145
     - 338 (``make clock-record``: skew 58 ps at SS, 51 at TT, 52 at FF)
     - 280
     - 114
   * - C8
     - as C7, with those registers moved to the nearest leaf of their tree instead
     - 132 to 145
     - 330 (skew 64 ps at SS, 66 at TT, 67 at FF)
     - 267
     - 111

SLVT cells took about 40 ps off the gate outputs and 60 ps off the trees (C3
against C1). A tree for each of a region's two register groups (C4 and C6) took
another 40 ps off the latest register, because in C3 the far group of pair 2, the
bank read registers beside the output ports, was reached through a branch point
next to the beam inputs, 150 um away. Smaller leaves (C5) made the trees one level
deeper and the latest register 23 ps later. C7 and C8 met insertion and skew at
every corner with the trees' placement estimates, but 85 to 89 register clock pins
stayed over the 60 ps slew limit at TT. The worst were leaves of 40 registers
whose 60 um of wire, not their driver, set the slew, and a buffer beside a far
register (C7) made that register the latest in the block.

The tree stage now splits such a leaf in two by location and gives the far half a
copy of the leaf buffer, fed from the same net, which adds no stage. Each SRAM and
plan RAM clock pin also gets a copy of its nearest leaf buffer beside it. In the
first full stage on the frozen RTL an SRAM clock pin hung on a leaf came 35 ps
after the latest register (384 ps at SS from the clock port). The leaf split
first failed to separate a column of registers, because it seeded its groups on
the x axis alone. It now seeds them on the longer axis.

With these changes the tree stage of run R2 (frozen RTL with the beam ready fix,
commit of this record) gave, on its own database with placement estimates
(``make clock-record``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
   * - insertion (ps)
     - 327.0
     - 272.0
     - 245.5
     - 350
   * - skew (ps)
     - 48.8
     - 51.6
     - 58.1
     - 80
   * - gate output spread (ps)
     - 12.4
     - 11.5
     - 11.3
     - 25
   * - flops behind a gate
     - 85.5%
     - 85.5%
     - 85.5%
     - 75%

No register clock pin was over 60 ps of slew at TT (worst 52.0 ps). The stage
split 27 slow leaves in three rounds and put 50 delay buffers on early subtrees,
and its repair ended at -0.06 ps of setup and +0.58 ps of hold, both with
placement estimates.
