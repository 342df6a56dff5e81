Run R3: OUT_FIFO_DEPTH 4 and the routed-database repair stage
=============================================================

R3 is the third full pass. Its RTL is the frozen RTL with two changes, each
with a failing simulation as its reason: the beam ready reset of bebd7ee, and
``OUT_FIFO_DEPTH`` 4 in place of 3 (review R22), because R2's gate-level conflict
test showed a one-cycle gap in a dwell at depth 3. It is the first run with the
routed-database repair stage (``flow/eco.tcl``).

R3 was built by one ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/``, started at
41415ba. The tree stage stopped three times and was fixed in the clone's
history, and make then went on from the tree stage. Synthesis, floorplan, power
grid, global placement and placement have the same inputs at 41415ba and at the
final commit 1edcc81 (their content stamps did not change). The flow files of
1edcc81 built every stage from the tree onward.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - stage
     - result
     - time
   * - synthesis
     - 92,479 cells; 12,934 um2 of cells with scan flops, 11,798 um2 of macros;
       57.0% start on the frozen outline (R2: 90,427 cells, 56.1%)
     - 2 min
   * - global placement
     - 15 chains of 933 core_clk flops and one of 918, 41 tod_clk, 850 ring_clk
     - 17 min
   * - placement repair
     - 731 input port buffers; WNS -5.6 ps, TNS -0.08 ns with ideal clocks
     - 4 min
   * - clock tree
     - 8, 4 and 4 slow leaves split, no register clock pin over 55 ps at SS
       (worst 54.7 ps, estimated); registers from 255.7 to 334.6 ps at SS before
       balance and 283.1 to 334.6 ps after 26 delay buffers; +0.56 ps setup and
       +4.89 ps hold after repair (1,597 hold buffers)
     - 8 min
   * - global route
     - no overflow (M2 43.2%, M3 43.6%), 1,032,666 um; -212.5 ps setup and
       -34.1 ps hold before repair, -5.9 ps (TNS -22.5 ps, 9 endpoints inside
       the port reader) and +4.43 ps after (543 hold buffers)
     - 18 min
   * - detailed route
     - 27,291, 3,025, 1,844, 38 and 0 violations in 5 iterations
     - 27 min
   * - repair on the routed database
     - extraction: setup -25.4 ps at SS (2 endpoints), hold -12.5 ps at FF
       (14 endpoints); 1 output port buffered, 11 clock leaf buffers stepped up,
       35 slew buffers, 17 cells to a faster Vt, 1,072 hold buffers; 2,340
       changed nets and 9,878 nets of neighbouring cells routed again, 18,838,
       842, 408, 15 and 0 violations, no DRT-1231; extracted again: setup
       +3.2 ps at SS, hold +2.1 ps at FF and +29.9 ps at SS
     - 22 min
   * - final and GDS
     - @@
     - 4 min

The tree stage stopped three times on the way. With a leaf slew limit of 42 ps
in place of 55 ps, the splits did not converge (29, 18, 28, 43 and 70 leaves in
five rounds) and registers reached 368 ps at SS before balance, against the
350 ps insertion limit. Back at 55 ps the stage stopped at its placement check,
because the second part buffer beside port gates 0 to 2 sat on a tap cell
(DPL-0033). Left to the legalizer, the tree builder moved the part buffers to
their groups' centres, and the latest register came at 377 ps at SS. The part
buffers now stay fixed beside their gate and step past any fixed cell in their
row.

Sign-off
--------

@@

Clock slew after routing
------------------------

The repair stage stepped up 11 leaf buffers with extracted parasitics, but two
leaves of the ungated tree (``clkbuf_leaf_19_clock_tap_part0`` and
``clkbuf_leaf_0_clock_tap_part0``) were already at BUFx24 and still read up to
82.9 ps at SS on the repaired database (``beam_input[13].beam_in.wake``, 42
sinks). Their registers (beam input wake and stall flags, the status sender,
the bank arbiters) lie far apart in the central band, and the tree stage's
estimate held them to 55 ps. The repair stage now splits such a leaf in two by
location with a copy of its buffer. @@

Still open
----------

@@
