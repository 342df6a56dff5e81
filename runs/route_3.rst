Run R3: OUT_FIFO_DEPTH 4 and the routed-database repair stage
=============================================================

R3 is the third full pass. Its RTL is the frozen RTL with two changes, each
with a failing simulation as its reason: the beam ready reset of bebd7ee, and
``OUT_FIFO_DEPTH`` 4 in place of 3 (review R22), because R2's gate-level conflict
test showed a one-cycle gap in a dwell at depth 3. It is the first run with the
routed-database repair stage (``flow/eco.tcl``).

R3 was built by ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/``, started at
41415ba. The tree stage was stopped or failed four times (below), each fix went
into the clone, and make went on from the tree stage. Synthesis, floorplan,
power grid, global placement and placement have the same inputs at 41415ba and
at the final commit 1edcc81, so their content stamps did not change. The flow
files of 1edcc81 built every stage from the tree onward. The sign-off run took
29 minutes at ``-j 12``.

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
     - 97,914 standard cells, 13,642 um2 (58.6% of the core with the macros);
       858,006 um of wire, 1,054,233 vias
     - 4 min

The tree stage ran five times. With a leaf slew limit of 42 ps in place of
55 ps, the splits did not converge (29, 18, 28, 43 and 70 leaves in five rounds)
and registers reached 368 ps at SS before balance, against the 350 ps insertion
limit, so that run was stopped in global route. Splitting the parent nets as
well did not converge either (58 and then 73 nets over 42 ps). Back at 55 ps the
stage stopped at its placement check, because the second part buffer beside
port gates 0 to 2 sat on a tap cell (DPL-0033). Left to the legalizer, the tree
builder moved the part buffers to their groups' centres, and the latest register
came at 377 ps at SS, so that run was stopped too. The part buffers now stay
fixed beside their gate and step past any fixed cell in their row (after one
more stop, ODB-0359, on moving a fixed cell).

Sign-off
--------

``SIGNOFF FAIL``: 26 checks passed, clocks and electrical failed. Slack, gate-level
simulation, routing, DRC, LVS, parasitics and rtl pass.

::

    FAIL  electrical   11 of 13 items passed, 471 s
            fail slew/func/SS: 3 pins over; worst _145631_/A 0.3372 ns (at most 0.32),
            beam_input[6].beam_in.write_data[49]$_DFFE_PP_/SI 0.3313 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 475 s
    PASS  gatesim      24 of 24 items passed, 908 s
    FAIL  clocks       20 of 22 items passed, 1758 s
            fail slew/func/TT: 79.8 ps (at most 60), beam_input[13].beam_in.wake$_DFF_P_/CLK;
            23 of 15804 pins over

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - class
     - R2
     - R3
   * - setup, func, SS
     - -39.1 ps, 8 endpoints
     - +0.42 ps (TT +156.2, FF +226.7; shift +590.4 at SS)
   * - hold, SS / TT / FF
     - -5.8 / -13.2 / -18.1 ps
     - +30.0 / +15.1 / +2.1 ps, the same in shift
   * - clocks
     - 36 pins over 60 ps at TT (worst 79.0 ps)
     - 23 of 15,804 pins over 60 ps at TT (worst 79.8 ps); port windows pass
       (port skew 24.1 ps)
   * - electrical
     - 123 pins over 320 ps at SS (worst 378 ps); 9 scan outputs unbuffered
     - 3 pins over 320 ps at SS (worst 337.2 ps), the same in shift; every
       output port buffered
   * - gatesim
     - conflict test fails with seed 3 on both netlists
     - pass (24 items)
   * - routing, DRC, LVS, parasitics
     - pass
     - pass
   * - IR drop
     - 2.72% VDD (19.1 mV) at 89.0 mW, TT
     - 2.09% (14.6 mV) on the worse rail at 89.2 mW, TT

The project's own checks on R3 (``make signoff``, with sign-off's parasitics)
pass: trunk record insertion 312.7, 257.4 and 230.3 ps at SS, TT and FF (limit
350), skew 72.7, 63.7 and 64.0 ps (limit 80), gate output spread 8.4, 8.3 and
8.6 ps (limit 25), 86.0% of 14,913 core_clk flops behind a regional gate, SLVT
888 of 97,914 cells (0.9%), the scan shift through 18 chains of 15,804 flops,
and the four-state check. The floorplan check passes with its one listed miss:
the starting utilization is 57.0% on the outline frozen at 56.0%.

Clock slew after routing
------------------------

The repair stage stepped up 11 leaf buffers with extracted parasitics, but two
leaves of the ungated tree (``clkbuf_leaf_19_clock_tap_part0`` and
``clkbuf_leaf_0_clock_tap_part0``) were already at BUFx24 and still read up to
82.9 ps at SS on the repaired database (``beam_input[13].beam_in.wake``, 42
sinks). Their registers (beam input wake and stall flags, the status sender,
the bank arbiters) lie far apart in the central band, and the tree stage's
estimate held them to 55 ps. The repair stage now splits such a leaf in two by
location with a copy of its buffer, after the timing repair: done before it,
the setup repair stopped with GRT-0703 on a split leaf while the incremental
global route was open. On R3's repaired database and its extraction, 8 leaves
were split and the worst clock pin came to 54.4 ps at SS (estimated for the
changed nets).

The stage ran repair_design (22 slew misses, 35 buffers) ahead of the setup and
hold repair, and the 1,072 hold buffers came after it; one of the three pins is
a scan input. The stage now runs repair_design again after the hold repair, with
10% slew and capacitance margin.

Repair stage trial R4
---------------------

R4 ran the repair stage of c89bec4 (second slew repair, clock leaf split) on
R3's routed database: a fresh clone of c89bec4 with a copy of R3's build folder,
where ``make signoff NUM_CORES=12`` found only the repair stage's inputs changed
and started from it. The repair went as planned. The second repair_design, with
10% margin, found 72 slew misses after the 895 hold buffers and added 122
buffers; 11 clock leaf buffers were stepped up and 13 leaves at BUFx24 halved, and
the worst register clock pin came from 105.9 to 54.3 ps at SS (estimated for the
changed nets). 1,244 cells were added, and 2,470 changed nets and 11,167 nets of
neighbouring cells were routed again.

The detailed route did not finish. Its first pass went from 23,315 to 1,138
violations in two iterations and stopped after 20 minutes with DRT-1231 on
``net7928``, a net that the repair had not touched, although the nets of every
neighbour of a changed cell were routed again. The stage then destroyed that
net's wires and called the router again in the same session, and that call held
722 violations through all 64 iterations (24 minutes) without routing. R4 was
stopped there, with no sign-off run. The stage now lists such nets and stops, and
the make target runs it once more, which routes the listed nets with the changed
ones.

R5 ran that on the same copy (``make eco NUM_CORES=12`` at 6e016fd). The
stage's first run repaired as in R4 and stopped the same way, after the same
23,315 and 1,138 violations::

    [ERROR DRT-1231] Pin bank_slice\[0\].bank.tag_valid\[1\]\[5\]$_SDFF_PP0_/SE does not have access point
    ECO: net7928 has a pin without access point, listed for the next run

make then started the second run, which routes ``net7928`` with the changed
nets (``1 for pin access``). Its detailed route was still running when this
record was written, so whether it routes clean is not known.

Still open
----------

- Clock slew at TT (23 pins) and signal slew at SS (3 pins) fail sign-off. The
  repair stage's fixes for both worked in R4 and R5 up to the detailed route,
  which stopped on DRT-1231; R5's second run of the stage was not seen to
  finish.
- Setup at SS has only +0.42 ps and hold at FF +2.1 ps of slack: the stage's
  own extraction read +3.2 ps and +2.1 ps.
- The starting utilization is 57.0% on the frozen outline (listed in
  ``signoff/pending`` as ``floorplan.utilization``).
- The tree stage's 42 ps trial and the detailed route of R3 were not repeated at
  another thread count.
