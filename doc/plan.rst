Lemur-BHA plan
==============

Lemur-BHA is the beam-hopping time-plan aligner of one user-link antenna panel. It
takes 16 beam streams from the modem, keeps each in its own circular buffer, and
plays the beams out on 4 hop ports to the beamformer in the order and for the
lengths that the active time plan gives. Every dwell starts on a slot boundary,
and every beam is read by its block sequence number, so the beamformer sees the
same slot from every beam however late each beam arrived. The block is built flat
in ASAP7 as the level ``lemur_bha`` and runs at 1.0625 GHz (941.176 ps) at SS,
0.63 V, 100 C. What the ports and registers show is specified in the Lemur-BHA
interface; this document gives the structure, the floorplan and clocking, and the
sizes and margins behind them.

Structure
---------

Data flows west to east. Each beam input checks sequence numbers and packs four
samples into a 128-bit word. Eight single-port 256 x 128 SRAM banks hold two beams
each, 512 samples (8 blocks) per beam. At every hop boundary the sequencer gives
each of the 4 port readers a beam, a start position and a length; the readers ask
the banks for words, the bank arbiters serve one request per cycle, and a read
crossbar carries the words into each port's output FIFO. The output port unpacks
the words, fills missing words and the guard with zeros, and drives one sample
per cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 30

   * - unit
     - module
     - count
     - clock
   * - beam input
     - ``bha_beam_in``
     - 16
     - pair gate (wake flop ungated)
   * - beam bank (tags, write port, read register, SRAM)
     - ``bha_bank``
     - 8
     - pair gate
   * - bank arbiter
     - ``bha_bank_arbiter``
     - 8
     - ungated
   * - port reader
     - ``bha_port_reader``
     - 4
     - ungated
   * - read crossbar, 8 banks to 4 ports
     - ``bha_crossbar``
     - 1
     - ungated
   * - output port (FIFO, unpack, filler)
     - ``bha_hop_port``
     - 4
     - port gate
   * - time-plan sequencer
     - ``bha_sequencer``
     - 1
     - ungated
   * - tod receiver and its core side
     - ``bha_tod_rx``, ``bha_event_rx``
     - 1
     - tod_clk, core_clk
   * - register ring node, configuration and status crossings
     - ``bha_ring_node``, ``bha_config_rx``, ``bha_status_tx``
     - 1
     - ring_clk, core_clk
   * - wrappers
     - ``bha_sram_256x128``, ``bha_plan_ram``, ``bha_clock_gate``, ``bha_sync``,
       ``bha_reset_sync``
     -
     -

Two published designs show the two ideas that we build on. The "Subband Select
Reordering" design (sections Selection buffer and Address counter) keeps one selection word per clock cycle of a frame in a buffer
that is written on the memory-mapped clock and read on the datapath clock by a
frame counter. Our plan RAM is the same kind of buffer with one entry per slot,
but we keep two copies and swap them at a frame end, so the copy that plays is
never written, and our counter is checked against the tod slot number. The BSN
aligner change "Support both g_use_mm_output = TRUE or FALSE" (sections p_read and
Circular buffers) keeps one circular buffer per stream, aligned by block sequence
number, adds a read offset to the read address and replaces a missing block with
filler data. We use the same buffer, offset and filler, but judge presence per
word, because our dwells read a buffer that is being overwritten at the same time.

Rates
-----

A port plays one sample per cycle, which is one word every 4 cycles. A beam
arrives at 491.52 Msps nominal, 491.52 / 1062.5 = 0.4626 samples per cycle, and its
input takes at most one sample every two cycles (0.5 samples per cycle, 531 Msps),
because ``beam_ready`` comes from a flop. A bank's two beams therefore write at
most 2 x 0.5 / 4 = 0.25 words per cycle, 0.231 at the nominal rate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports on one bank
     - bank load at the nominal rate (words per cycle)
     - outcome
   * - 1
     - 0.25 + 0.231 = 0.48
     - full rate
   * - 2
     - 0.50 + 0.231 = 0.73
     - full rate
   * - 3
     - 0.75 + 0.231 = 0.98
     - full rate once started
   * - 4
     - 1.00 + 0.231 = 1.23
     - gaps, correct data

The plan must not put four ports on one bank. At 531 Msps on both beams three ports
load the bank to exactly 1.0. The write priority absorbs this load without holding
off a source, because a write waits at most 4 cycles and the packer holds 8. The
interface promises gap-free dwells at the nominal rate only.

Latency
-------

The hop latency is n when the beamformer captures the dwell's first sample at
edge H + n, H being the boundary edge. Without bank conflict the stages are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - stage
   * - H
     - the sequencer takes the slot event; the slot's commands were fetched a slot
       ahead
   * - H + 1
     - the port reader registers the request for word 0 (word 1 follows at H + 2)
   * - H + 2
     - the arbiter grants and the SRAM captures the address
   * - H + 3
     - the bank read register holds word 0 and its status
   * - H + 4
     - the crossbar writes word 0 into the port FIFO, with no register between
   * - H + 5
     - word 1 is in the FIFO
   * - H + 6
     - the output register takes the first sample
   * - H + 7
     - the beamformer captures the first sample from the port

So n = 7. Playing waits for two words because a write can take the grant of word 1
and leave a gap after the first word. A one-word dwell needs only word 0, so its
output register takes the sample at H + 5 and n is 6. A write that has waited 2
cycles takes the bank ahead of a read, and each of the bank's two beams can have
one, so at worst n is 9 at the port, which is the specification's limit of 9 with
no cycle to spare. A crossbar register or a second arbitration stage would break
it, so the read path has to close as drawn. With N ports on one bank the last one
starts by H + 2N + 7, because the ports share the grants of their first two words
in round-robin order.

Output FIFO depth
-----------------

The FIFO depth (``OUT_FIFO_DEPTH``) is the main area lever, about 1,400 cells per
entry. It must cover the credit loop. When the port pops word k, its credit goes
back at the next edge, the reader loads the request for word k + N one edge later,
and grant, read register and FIFO write take three more, so word k + N can play 6
cycles after the pop at the earliest. Meanwhile the N - 1 words between play for
4 (N - 1) cycles, and the next one starts a cycle after that.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - depth N
     - slack 4 (N - 1) + 1 - 6 (cycles)
     - outcome
   * - 2
     - -1
     - gaps on every other word even without writes
   * - 3 (frozen RTL 3e510a3)
     - 3
     - absorbs the round-robin wait behind two other ports, or two write
       grants, but not both: see below
   * - 4 (first plan, chosen)
     - 7
     - absorbs the wait behind two other ports and two urgent write grants
   * - 8
     - 23
     - largest depth that the 3-bit word index in flight allows

The reference model agrees: at depth 2 a 128-sample dwell gaps 15 times, and at
depths 3, 4 and 8 neither a single port nor three ports on one bank gap.

The first synthesis gave 87,096 cells at depth 4, 1.8 times the planned 48,000,
and 86,766 at depth 3 (OpenROAD-flow-scripts synthesis at the slow corner, first
placed run in the run records). Depth 3 came nearest the plan, and the bench's
throughput and latency figures were the same at 3 as at 4, so the frozen RTL
(3e510a3) had ``OUT_FIFO_DEPTH`` 3.

The gate-level simulation of run R2 showed that depth 3 is one word short. With
three ports on a bank (the most for which the interface promises a dwell
without gaps), a port that the bank's pointer has just passed waits for the two
other ports' reads and for two beam writes that have waited two cycles each and
so win the bank: 4 cycles against the 3 of depth 3. The conflict test with seed
3 gapped port 3's dwell by one cycle on both netlists, and the bench's conflict
test now drives that case from the ports. Depth 4 leaves 7 cycles, so
``OUT_FIFO_DEPTH`` is 4, the first plan's value. The cost is one 128-bit entry
for each port.

Buffer depth and the delay window
---------------------------------

Each beam keeps 512 samples, 1.04 us at 491.52 Msps and 0.96 us at 531 Msps.
A read of block S stays present until the writer, already in block S + 8,
reaches that word, so the whole 512 samples are usable (review finding R3). The
buffer has to hold the differential delay between the beams of one slot and the
part of each dwell that the port plays faster than the beam arrives.

Let the lead be the number of samples of the dwell's beam, from the start
position P on, taken by the boundary H, and let r = 0.4626 be the beam rate.

Late edge. The output register takes sample i at H + 6 + i. Word k of the dwell
(its last sample at P - lane + 4k + 3) must be at the SRAM when the reader asks
for it, about H + 2 + 4k - lane, and a word reaches the SRAM 2 to 7 cycles after
its fourth sample (pin register, packer, pending write, up to 4 cycles of
arbitration). With the fourth sample taken at H + (4k - lane + 3 - lead) / r, the
condition for the last word, 4k - lane at most D - 1, gives

    lead >= (1 - r)(D - 1) + 3 + r (7 - 2) = 0.537 D + 4.8

One more sample covers the jitter of a source that offers samples on a fixed rate
grid, so the specification uses ceil(0.54 D) + 6.

Early edge. The first word must still be in the buffer when it is read, at H + 2
and at the latest H + 4 with two writes ahead. It is overwritten when the word
holding position P - lane + 512 is written, which is at least 2 cycles after
sample P - lane + 515 is taken. With lane 3 this gives lead < 515 - 3 - 2r, so
lead at most 511, and the specification uses 510.

The spread between the earliest and the latest beam of a slot is then at most

    510 - (0.54 D + 6) = 504 - 0.54 D samples

for example 495 samples (1.01 us) at D = 16 and 435 samples (0.89 us) at D = 128.
The window closes at D = 933, so a dwell longer than about 930 samples always gaps
at some point, because the port drains the buffer faster than the beam fills it.
The reference model, scanning the lead one sample at a time, plays gap-free and
complete from 0.535 D + 3 to 513 (lane 3) or 516 (lane 0) samples, a few samples
outside the specified window on both sides.

Floorplan
---------

The outline was fixed once, at RTL freeze (3e510a3), from the freeze synthesis at
the specification's 56% starting utilization. ``flow/settings.tcl`` gives the
resulting core and die as numbers, and the floorplan stage builds them as given: a
later change of synthesis or Vt settings moves the starting utilization (which the
stage records and the floorplan check holds to at most 56.0%), never the die.
The derivation below keeps the freeze figures that fixed the outline. The two SRAM rows set the height and the area set the width.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - size
   * - ``fakeram_256x128``
     - 16.72 x 84 um, pins on one long edge; 8 of them 11,236 um2
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6 um; 2 of them 562 um2
   * - macros
     - 11,798 um2
   * - standard cells, freeze synthesis with the flops swapped to their scan
       twins (floorplan stage log)
     - 12,502 um2
   * - taps (one every 25 um of row, rows cut around the macros)
     - 236 um2
   * - height: 2 x 84 (rows) + 32 (central band) + 2 x 2 (halos on the band side of
       each row), rounded up to whole 0.27 um rows
     - 204.12 um (756 rows)
   * - core area at 56%
     - (12,502 + 236 + 11,798) / 0.56 = 43,814 um2
   * - width: 43,814 / 204.12, rounded up to whole 0.054 um sites
     - 214.65 um (3,975 sites)
   * - die: core plus a 2.16 um margin on each side
     - 218.97 x 208.44 um = 45,642 um2 (the specification's goal: at most 45,643)
   * - aspect
     - 218.97 / 208.44 = 1.05, within 1.3

The first estimate, made before the RTL, took 7,400 um2 of cells and gave a core
168 um wide; the freeze synthesis has 1.7 times that area (see "Planned size"),
which is why the core is 214.65 um wide. Across the width, the west band takes
30 um, each bank pair 2 x 16.72 + 18 (channel) = 51.44 um, and the east band 18 um,
which leaves 214.65 - 30 - 2 x 51.44 - 18 - 4 x 2 (halos) = 54.8 um for the gap
between the pairs of a row (the clock trunk runs through the south one, the plan
RAMs stand in the north one).

* West band: the 16 beam inputs in pin order, beam 0 at the north, with the
  capture and ready flops within a few um of their pins.
* Two rows of four banks along the north and south edges, each row two pairs.
  North: pairs 0 and 1 (banks 0 to 3, beams 0 to 7); south: pairs 2 and 3. In a pair
  the SRAMs face each other (R0 and MY) across an 18 um channel that holds the tags,
  write muxes, read registers and SRAM hold buffers, about 500 um2 of cells in
  about 18 x 80 um. The rows are flipped so that each SRAM's address pins face the
  central band, where the arbiters sit at the channel mouths.
* Central band, 32 um: arbiters, port readers and crossbar in the middle, the
  sequencer toward the east. The 1,024-bit crossbar converges here, so the band is
  kept below 50% cell density as far east as the SRAM rows reach.
* Plan RAMs: both stand upright in the gap between the north pairs, level with the
  SRAM row, and face each other across an 18 um channel (copy 0 on the west in MY,
  copy 1 on the east in R0). Together with the channel they need
  2 x 8.36 + 18 = 34.7 um of the gap, and the floorplan script stops when the gap
  is narrower. Turned on their side they would fit along the band, but then their
  M4 supply stripes run north and south, and the detailed router finds no access
  point on a pin whose span meets the end of a stripe (52 of the 210 pins on each
  RAM). Upright, M4 runs along the pins' rows and reaches every pin from the pin
  edge.
* East band, 18 um: the 4 output ports in pin order, port 0 at the north.
* South edge: clock, resets, tod, ring and scan pins; the ring node and the tod
  receiver sit in the gap between the south pairs.

Pins. The west edge carries 16 x (1 + 32 + 1 + 16 + 1) = 816 beam pins. At a
0.26 um pitch on each of M4 and M6, staggered, they need 408 x 0.26 = 106 um of
the 204 um edge. The east edge carries 4 x 34 = 136 pins and the south edge 154
(core 2, tod 11, ring 104, scan 37), about 40 um at 0.26 um. Signals
route on M1 to M7; the SRAMs block M1 to M4, so M5 to M7 cross them.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - payload PLL, south edge middle
     - 941.176 ps
     - datapath, sequencer, plan read
   * - ``tod_clk``
     - frequency and time unit
     - 8.138 ns, asynchronous
     - tod receiver
   * - ``ring_clk``
     - register ring
     - 10 ns, asynchronous
     - ring node, registers, plan write

In mode ``func`` the clocks run as above. In mode ``shift`` all three run at 10 ns
with ``scan_en`` high, which holds every regional gate open through its test enable.
Scan chains 0 to 15 hold the ``core_clk`` flops, about 770 each, chain 16 the
``tod_clk`` flops and chain 17 the ``ring_clk`` flops, so no chain mixes clocks. A
load of the longest chain takes about 770 shifts, 7.7 us at 100 MHz.

The ``core_clk`` tree is a hand-built trunk. It enters at the middle of the south
edge, runs north through the gap between the south pairs to the centre, and then
east and west along the central band. Its taps feed 8 regional gates
(``bha_clock_gate``, the kit's ICG): one per bank pair, which clocks the pair's four
beam inputs, its two banks and their SRAMs, and one per output port. Ungated taps
feed the sequencer, the arbiters, the port readers, the crossbar, the reset stages
and a small branch in the west band for the 16 wake flops. The tool builds and
balances the tree below each gate and each ungated tap.

In the flow the trunk is four levels of buffers: a ``BUFx16f`` beside the pin, a
second at the hub in the middle of the central band, and ``BUFx12f`` branch
buffers for the west pair gates, the east pair gates, the port gates and the
ungated tap. The regional gates are ``ICGx5`` in the layout, because the smallest
gate took 75 to 90 ps to drive its tree. The SRAM and plan RAM clock pins are hung
on the nearest register leaf once the trees exist, so a macro is not clocked ahead
of the registers around it. The trunk nets are routed on M4 to M7 at the default
width with double spacing (review finding R21).

The first routed pass (R1) missed insertion by about 100 ps, with every clock cell
LVT. We planned the tree again from its figures and from trials of the tree stage
on P4's placement (``runs/clock_trials.rst``), all at SS and measured from the
trunk's input pin:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - tree
     - gate outputs
     - below the gate
     - latest register
     - earliest register
   * - LVT, one tree a region (P4 as built)
     - 178 to 192
     - 140 to 265
     - 456
     - 319
   * - SLVT, one tree a region
     - 137 to 151
     - 100 to 220
     - 357
     - 198
   * - SLVT, each region in two parts
     - 132 to 145
     - 80 to 180
     - 318
     - 197

Three changes come out of this. First, the trunk, the gates and the tree buffers
are SLVT. That takes 40 ps off the gate outputs and 60 ps off the trees, for a few
hundred cells against the 35% SLVT allowance. Second, a region's registers often
form two groups far apart. A pair's bank read registers sit near the output ports,
140 um east of the pair, and its beam inputs in the west band. One H-tree then
reaches the far group through a branch point near the other group and back, which
made the latest register in P4, so each region with two groups more than 50 um
apart gets one tree per group below its gate. Third, skew is closed by delaying
the early subtrees and never the latest one, so insertion stays that of the latest
register. From the top of each tree, a subtree whose earliest register is more
than 50 ps ahead of the block's latest gets SLVT delay buffers at its input, as
long as its own latest register stays behind the block's. Otherwise its branches
are treated the same way. The 50 ps leave 30 ps for routing, which added 15 ps of
skew in R1.

The budget at SS is then 145 ps to the gate outputs and 175 ps below them, which
gives 320 ps against the 350 ps limit. The window is 50 ps against 80. Leaves of
40 registers within 60 um had the earliest latest register among the clusterings
tried. A few registers hang far from their net's driver and would break the 60 ps
clock slew limit at TT, so each such group gets a buffer beside it. The flops stay
RVT.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - target
     - limit
     - plan
   * - insertion delay to every ``core_clk`` sink
     - 350 ps
     - 320 ps at SS
   * - skew between any two ``core_clk`` sinks
     - 80 ps
     - 50 ps after the tree stage, 65 ps routed
   * - spread of the 8 gate output arrivals
     - 25 ps
     - 13 ps (trials)
   * - ``core_clk`` flops behind a regional gate
     - at least 75%
     - 85.5% in R1

The ungated flops are the sequencer, arbiters, port readers, crossbar steering,
wake flops and reset stages, about 1,000 of the 12,300 ``core_clk`` flops.

Gate enables come from the sequencer one slot ahead (a pair whose beams a port
reads in this or the next slot, a port active in this or the next slot) and from
beam activity: the pair gate is open while any of its wake flops, pending writes
or reads is active, or while the region's reset is asserted. Each enable is
registered again beside its gate, because the gate's clock arrives earlier than
its flops' clock by the depth of the tree below it, and the enable path from the
central sequencer is long. Two rules keep the gating invisible at the ports:
``beam_ready`` is 0 on the last edge before a pair gate closes, and ``hop_valid`` is
0 on the last edge before a port gate closes.

Resets. Each domain has its own active-low reset, synchronized by two plain flops
and used synchronously, so every flop can be a scan flop. The core reset then
passes one register stage per region on the ungated taps, and it opens every
regional gate, because a gated flop would otherwise miss a synchronous reset while
its gate is closed. The flops that drive ``beam_ready`` must see the reset one
stage earlier than the logic behind them, so that no sample is taken at the first
edge of the reset. The interface gives what each reset alone does.

Crossings. Slot events (tod to core), configuration (ring to core) and status
(core to ring) each use a four-phase request and acknowledge with the data held
until acknowledged. A raised request stays up until acknowledged, also through
its own side's reset, because the other side may already be taking it. The
receiving side acknowledges without taking anything in reset and for three
cycles after it, which also covers a request that rose just before the release
and is still in the synchronizer. A one-sided reset therefore drops at most the
transfer in flight, and never lets a stale snapshot take effect after the
receiver's reset; of the slot events held through a core reset only the latest
arrives, as the first boundary. Every crossing path carries ``set_max_delay
-ignore_clock_latency`` of 0.94 ns and ``set_false_path -hold``. A boundary comes
on the fourth ``core_clk`` edge after the tod request rises, 2.82 to 4.71 ns after
it with one edge of synchronizer resolution.

Timing budgets
--------------

With 28 ps of setup uncertainty a ``core_clk`` cycle leaves 913 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - budget
     - left for the block
   * - beam inputs, in and out
     - 376 ps external
     - 537 ps
   * - hop ports, out
     - 470 ps external
     - 443 ps
   * - tod inputs
     - 3.3 ns of 8.138 ns
     - 4.8 ns
   * - ring inputs and outputs
     - 4.5 ns of 10 ns
     - 5.5 ns
   * - crossings
     - 0.94 ns maximum delay
     -
   * - scan shift ports
     - 3 ns of 10 ns
     - 7 ns

Critical paths, all register-bounded on both sides:

* the arbitration loop (request registers, round-robin grant, pointer update and
  the address mux into the SRAM pins), about 560 ps at SS;
* the SRAM read, 218 ps plus the 10% typical-only derate, into the read register
  in the channel;
* the crossbar from the read registers across the central band to the FIFOs in
  the east band, about 130 um of wire, about 400 ps;
* the gate enables, registered beside each gate but launched from the central
  sequencer;
* the 376 ps beam port budgets.

Hold must close at FF as well; the SRAM inputs need one to five hold buffers each,
which the channels hold.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - 8 beam SRAMs at 3.0 mW
     - 24.0 mW
   * - 2 plan RAMs at 0.6 mW
     - 1.2 mW
   * - whole block (estimate)
     - 50 to 70 mW, 80 to 111 mA at 0.63 V
   * - static IR drop per rail
     - 3% of 0.63 V = 18.9 mV

The block is flat, so the whole 3% belongs to its own grid from the feed points
down to the rails. The rails are on M1 and M2, straps on M5 and M6 as the platform
sets them and over the SRAMs and plan RAMs (whose supply pins are on M4), straps on
M7, and a mesh on M8 and M9 that carries power only. The block is fed from bump
sites above it on M9. A single feed point per bump gives about 3.5%; several feed points on the
straps under each bump's pad keep the drop within 3% (review finding R14), and the
sign-off configuration names them.

Planned size
------------

The specification planned about 48,000 cells, and our first estimate, made before
the RTL, was about 40,000 cells at FIFO depth 4 with about 12,900 flops and
7,400 um2 of cells. The frozen RTL (3e510a3, ``OUT_FIFO_DEPTH`` 3) synthesized with
the flow's settings to 90,205 cells, 15,276 of them flops, and 11,148 um2 of cells
(12,502 um2 once the flops are scan flops), and the outline was sized from that.
The specification's locked cell count is 96,000, twice its plan, because synthesis
settings alone move the count by half, and the size check allows 1.5 times that
(144,000). ``OUT_FIFO_DEPTH`` 4 (review R22, run R3) then added one 128-bit entry
to each port: 92,479 cells, 15,804 flops and 11,781 um2, which started at 57.0%.

The area recovery of f087385 (``runs/area_1.rst``) maps without ABC's fanout
buffers and has each bank compare one tag slot per beam for a cut and a take. The
flat synthesis now gives 86,922 cells, 15,804 of them flops, and 11,264 um2 of
cells (12,416 um2 with scan flops), which starts at 55.8% on the frozen outline.
The planned size is therefore 86,922 cells, 1.8 times the specification's figure.

The table below splits the cells by unit. It is generated by
``scripts/unit_size.py --revision f087385``, which runs a second synthesis of the
same RTL through OpenROAD-flow-scripts with the same settings (``read_slang``, the
SS RVT and LVT libraries, the flow's list of cells not to use and ABC's script of
``flow/abc_area.script`` at 941.176 ps) but keeps the hierarchy. ``synth`` runs
without ``-flatten``, ABC maps each module on its own, and the script sums
``stat``'s counts and standard-cell areas of every module over its instances. The
total comes out 11,893 cells (13.7%), 5 flops and 883 um2 above the flat figures,
because the flat synthesis optimizes across the units: it removes logic whose
inputs are constant or whose outputs go unused at a unit's boundary, and it
merges equal logic of different units. The table shows the counts as synthesized,
with nothing added or removed.

.. Generated by scripts/unit_size.py from f087385

.. list-table::
   :header-rows: 1
   :widths: 34 28 8 10 10 10

   * - unit
     - module
     - count
     - cells
     - flops
     - cell area (um2)
   * - beam input
     - ``bha_beam_in``
     - 16
     - 29,371
     - 7,152
     - 3,968
   * - beam bank with its SRAM
     - ``bha_bank``
     - 8
     - 32,452
     - 3,424
     - 3,733
   * - bank arbiter
     - ``bha_bank_arbiter``
     - 8
     - 3,200
     - 608
     - 402
   * - port reader
     - ``bha_port_reader``
     - 4
     - 3,908
     - 328
     - 437
   * - read crossbar
     - ``bha_crossbar``
     - 1
     - 8,088
     - 0
     - 737
   * - output port
     - ``bha_hop_port``
     - 4
     - 11,237
     - 2,444
     - 1,526
   * - time-plan sequencer
     - ``bha_sequencer``
     - 1
     - 3,486
     - 409
     - 397
   * - plan RAM
     - ``bha_plan_ram``
     - 2
     - 2
     - 0
     - 0
   * - tod receiver and its core side
     - ``bha_tod_rx``, ``bha_event_rx``
     - 1
     - 227
     - 52
     - 32
   * - ring node, configuration and status crossings
     - ``bha_ring_node``, ``bha_config_rx``, ``bha_status_tx``
     - 1
     - 6,678
     - 1,369
     - 892
   * - regional clock gate
     - ``bha_clock_gate``
     - 8
     - 8
     - 0
     - 2
   * - reset synchronizer
     - ``bha_reset_sync``
     - 3
     - 9
     - 6
     - 2
   * - top level (reset stages, gate enables)
     - ``lemur_bha``
     - 1
     - 149
     - 17
     - 16
   * - total
     -
     -
     - 98,815
     - 15,809
     - 12,147

At freeze the flops came out 18% above the estimate (15,276 against 12,900), but
most of the difference is the logic between them. The estimate allowed about two other cells
per flop (27,100 for 12,900 flops), while the freeze synthesis has 4.9 (74,919
cells besides the flops and the ten macros). Two units take most of it. In the
table above the banks, whose tags and per-word status answer every read (review
findings R3 and R16), have about 8.5 other cells per flop, and the beam inputs,
with their sequence checks and packers, about 3.1. Together they hold 61,823
cells, 63% of the hierarchical total. The crossbar adds 8,088 cells of
multiplexers without a flop.

We use SLVT cells only where repair needs them, against the specification's limit
of 35% of cells. Figures that rest on the typical-only SRAM views (the SRAM read
time and power) are estimates.

Verification
------------

The reference model (``model/bha_model.py``) follows the interface cycle by cycle
at the level of words: beam checks, buffer status, arbitration, port readers,
FIFOs, the sequencer and the ring node. Its tests (``python3 -m pytest`` in
``model/``) run every review case on small streams. The self-checking testbench is
written from the interface by someone other than the RTL's author, and its runs
(selected with ``+test=``) are workload, wrap, plan_swap, window, reset_core,
reset_tod_ring, conflict, lanes, stall_late, overrun, errors and latency. The
workload run prints ``FIGURE hop_samples_per_cycle``, ``FIGURE
beam_samples_per_cycle`` and ``FIGURE hop_latency_cycles``.
