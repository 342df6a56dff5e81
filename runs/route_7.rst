Run R12: the repaired RTL through the flow
==========================================

R12 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a
fresh clone of 5084fec (the crossing and bank repair, ``repair_1.rst``) whose
``build/`` pointed to an empty folder, started at 04:37 on 2026-12-23.
Synthesis, floorplan, power grid, placement, the clock tree, global and
detailed route ran once. The repair stages then stopped five times, each on a
fault of the flow that the run showed; each fix was committed, pulled into
the clone, and make was started again. Every stage's content stamp includes
its scripts, so each restart ran again only the repair stages whose scripts
had changed, and the stages before them stayed as they were. The sign-off of
3d1e726's layout failed on core_clk's port skew and the clock record on
insertion and skew. The cause was one overloaded net of the ungated tree, and
the clock parts' fix of b4619a1 gave the layout that is signed off
(``SIGNOFF PASS``, 28 checks, and every own check). CI ran beside the repair
stages.

.. list-table:: R12 by stage
   :header-rows: 1

   * - stage (database written)
     - R12
     - R11 (RTL of f087385)
   * - floorplan
     - cells 12,418 um2, starting utilization 55.83%
     - 12,416 um2, 55.83%
   * - placement
     - setup -18.31 ps, TNS -28.42 ps at SS (ideal clocks); 1,156 buffers in
       405 nets from ``repair_design``, 418 endpoints repaired
     - -4.38 ps, TNS -8.49 ps; 1,169 buffers, 287 endpoints
   * - clock tree
     - setup +0.10 ps, hold +5.00 ps; 1,892 hold buffers
     - +0.87 ps, +4.74 ps
   * - global route
     - setup +0.31 ps, hold +4.72 ps after its repair, no overflow
     -
   * - detailed route
     - no marker (17 minutes)
     - no marker
   * - first clock part (``5_eco_clock.odb``)
     - 8 buffer steps, 20 leaves split into 31 more groups; one route, no
       marker; setup +1.0 ps at SS, hold -8.6 ps at FF (51 endpoints)
     -
   * - second clock part (``5_eco_clock2.odb``)
     - 2 buffer steps, 1 leaf split; one route, no marker; setup +1.0 ps,
       hold -21.5 ps at FF (157 endpoints)
     - setup -51.5 ps, hold -17.7 ps
   * - timing part (``5_eco.odb``)
     - 1,858 cells added, 5 resized; one route of 18,283 nets, no marker and
       no DRT-1231; setup +8.6 ps at SS, hold -0.7 ps at FF on one endpoint
     - second route after DRT-1231; +7.1 ps, -18.4 ps
   * - hold pass (``5_eco_hold.odb``)
     - 166 hold buffers; one route of 3,827 nets, no marker; setup +3.0 ps at
       SS, hold +6.8 ps at FF, +24.6 ps at SS
     -

All figures of the repair stages are the stages' own extraction; sign-off's
are below.

The clock parts' stops
----------------------

The first clock part stopped with::

    Clock slew round 5: worst 54.7 ps at SS, 1 drivers over 55.0 ps (45.0 ps on changed nets)
    Error: eco.tcl, 510 clock slew repair still changing leaves after 6 rounds

The pass had split ``clknet_leaf_21_ring_clk`` from 40 sinks to 13, 7, 4 and
then 2 without bringing it under the 45 ps held on changed nets. A debug print
of the leaf's pins gave 27 ps at its own output and 114.5 ps at its input,
which comes from one BUFx16f (``clkbuf_1_0_0_ring_clk``) driving 15 ring_clk
leaves across 112 x 74 um. The leaf was slow from its input, not its load.
The first rule tried (02a4f2c, leave a leaf that its last change made no
faster) also stopped the splits that follow a step to a larger buffer, and
left five leaves at up to 73.0 ps, so that run was stopped; the second
(338e432, the same for splits only) did not catch the ring leaf, whose worst
pin still fell by more than 1 ps a split. Since 2c73fa2 a BUFx24 leaf with
four sinks or fewer is left as it is, and the first part then ended with that
leaf at 54.6 ps, estimated.

The second clock part then stopped in the same way: it stepped a copy from
the first part (``clock_eco_leaf_net_0``, 11 sinks) from BUFx8 up to BUFx24, one
size a round, with the worst pin at 54.6 ps throughout. Since d16c33a a leaf
already within the routed limit of 55 ps that its last change made no faster
is left as it is. Both clock parts ran again with that rule.

The hold pass
-------------

The timing part closed hold to its 12 ps margin on estimated wires, and its
route then left one input path short at FF::

    beam_iq[456] (in)                                 204.6
    wire16166/Y (BUFx16f_ASAP7_75t_R)                 224.4
    wire3385/Y (BUFx12f_ASAP7_75t_R)                  255.9
    beam_input[14].beam_in.sample_iq[8]$_DFF_P_/D     263.1 arrival
    data required time                                263.8
    slack (VIOLATED)                                   -0.7

with 10 endpoints under 8 ps. The threshold-swap stage refused the database
(``timing still short after the threshold swaps``). The timing part run once
more on its own output (b4ab9d4) stopped in its second slew pass, after its
hold repair had added 166 buffers::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place3549/Y' and net 'net3549' at grid (23085, 17385): found route to 1 pins, expected 2

The hold pass (``flow/eco_hold.tcl``, 073f707) runs the timing part without
that second pass, in a folder of its own where ``5_eco.odb`` stands as its
input, and it routed in one attempt with hold at FF +6.8 ps.

The slew pass
-------------

Sign-off of the hold pass's layout passed slack (36 items), corners, LVS,
power and gate-level simulation, but failed electrical with 10 pins over the
specification's 320 ps at SS, because the hold pass leaves out the timing
part's slew repair with margin::

    fail slew/func/SS: 10 pins over; worst beam_input[12].beam_in.sample_seq[10]$_DFF_P_/D 0.3428 ns (at most 0.32)

That sign-off run was stopped. The slew pass (``flow/eco_slew.tcl``) took four
tries:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - commit
     - pass
     - outcome
   * - 47cea73
     - the timing part's second slew repair alone (``repair_design`` with 10%
       margin): 20 violations, 6 buffers
     - sign-off found the same 10 pins at the same slews. The stage's own
       extraction reads them the same (342.8 ps), but ``repair_design`` judges
       the nets it works on from placement and left them alone.
   * - f65df1c
     - after ``repair_design``, every net with a pin over 305 ps as extracted
       (12 nets): a buffer driver two sizes larger, else a BUFx6f at the centre
       of the loads
     - stopped before its route: five of the nets have one load 23 um from an
       OAI22x1, the largest of its kind, and a buffer at the load leaves that
       driver on the same long wire
   * - d825103
     - the BUFx6f beside the driver, and a buffer driver four sizes larger
       (the input buffer of ``beam_seq[202]``, a BUFx4f at the west edge 94 um
       from its loads, became a BUFx10)
     - routed with no marker, setup +2.5 ps at SS, but hold at FF -24.3 ps on
       ``beam_seq[202]`` through the BUFx10 to ``sample_seq[10]`` D; the
       threshold-swap stage refused it
   * - 8564b59
     - as d825103, followed by the timing part's second hold repair (12 ps
       margin)
     - 12 nets as before and 49 hold buffers, routed with no marker; setup
       +2.8 ps at SS, but hold at FF -24.4 ps on one endpoint, so the
       threshold-swap stage refused it again. The hold repair did not mend
       that path; why was not traced.
   * - 3d1e726
     - a BUFx6f beside every slow driver, input buffers included, then the
       second hold repair (12 nets, 51 hold buffers)
     - routed with no marker; setup +2.5 ps at SS, hold +10.5 ps at FF,
       +24.5 ps at SS (stage's extraction)

Sign-off of 3d1e726's layout
----------------------------

The first sign-off of 3d1e726's layout was stopped at a landing, having
passed lock, placement, size, structure, grid, bench, design, crossings,
coverage, equiv, macros, LVS, parasitics, corners and slack. Its electrical
check failed only on the pending row written for the layout before (no pin
over the limits), and that row was removed.

Sign-off's worst slacks and slew of 3d1e726's layout, from its reports:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, func
     - hold, func and shift
     - setup, shift
   * - SS
     - +2.5 ps
     - +24.5 ps
     - +535.1 ps
   * - TT
     - +161.2 ps
     - +17.1 ps
     - +648.3 ps
   * - FF
     - +209.0 ps
     - +10.5 ps
     - +715.9 ps

The worst slew at SS is 298.4 ps (``place8686/A``) against 320 ps.

The earlier sign-off of 47cea73's slew pass (the hold pass's layout with 6
more buffers) was stopped once electrical had failed with 10 pins over 320 ps
at SS::

    fail slew/func/SS: 10 pins over; worst beam_input[12].beam_in.sample_seq[10]$_DFF_P_/D 0.3428 ns (at most 0.32)

``make signoff`` was then started again in the clone at 99fd836, and the
content stamps let it begin at sign-off. Every check but one passed::

    SIGNOFF FAIL lemur_bha (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail port_skew/func/SS/core_clk: 0.047832 ns (at most 0.047059), beam_input[14].beam_in.idle_count[2]$_SDFFE_PP0N_/CLK at 0.3607, mean 0.3129; 2 of 1138 port registers over

The port skew also failed at TT (49.4 ps) and FF (51.7 ps). The clock record
in the same make call read::

    CLOCK SS INSERTION FAIL: 365.0 ps (limit max 350 ps)
    CLOCK SS SKEW FAIL: 90.7 ps (limit max 80 ps)
    CLOCK TT SKEW FAIL: 85.5 ps (limit max 80 ps)
    CLOCK FF SKEW FAIL: 84.7 ps (limit max 80 ps)

with insertion 304.7 ps at TT and 275.3 ps at FF.

Late registers
--------------

The latest registers were the idle counters of ``beam_input[13]`` and
``beam_input[14]`` in the south-east corner. Their leaf buffer
``clkbuf_leaf_33_clock_tap_part1`` at (214.4, 25.4) um hangs on
``clknet_2_1_0_clock_tap_part1``, where one BUFx16f at (141.4, 54.0) um
drives 14 leaf buffers spread over 110 um. At SS the leaf's input saw
258.1 ps of slew and arrived 86.0 ps after its driver's output, and eight of
the net's loads had over 200 ps. The same registers came at 353.5 ps in the
detailed route's own extraction, before any clock part, so the tree stage
built this net and the clock parts' leaf rules were not the cause. The tree
stage had estimated its latest register at 372.5 ps before balance.

In b4619a1 the clock parts first relieve late registers. For every core_clk
register later than 335 ps after the trunk at SS, each buffer on its clock
path whose input slew is over 100 ps moves to a copy of its driver beside
the driver, fed from the same net (``flow/eco.tcl``). The first clock part
found 453 registers over 335 ps (latest 362.6 ps on its extraction) and
moved 8 of the 14 loads of ``clknet_2_1_0_clock_tap_part1`` and 3 of the 8
of ``clknet_1_0_0_clock_tap_part0``. The second found 37 registers over,
the latest at 337.8 ps, and none with a slow input. The timing part, the
hold pass (144 hold buffers) and the slew pass (12 nets buffered) followed,
and the threshold-swap stage swapped no cell.

.. list-table:: Layout of 3d1e726 and of b4619a1, sign-off parasitics
   :header-rows: 1

   * - figure
     - 3d1e726
     - b4619a1
   * - core_clk insertion, SS / TT / FF (clock record)
     - 365.0 / 304.7 / 275.3 ps
     - 342.1 / 286.8 / 259.5 ps
   * - core_clk skew, SS / TT / FF (clock record)
     - 90.7 / 85.5 / 84.7 ps
     - 67.0 / 66.6 / 68.0 ps
   * - latest register of the ungated taps at SS
     - 365.0 ps
     - 329.8 ps
   * - port skew of core_clk, FF (sign-off, limit 47.1 ps)
     - 51.7 ps
     - 33.5 ps
   * - register clock slew at TT (limit 60 ps)
     - 56.0 ps
     - 55.0 ps
   * - setup at SS, func
     - +2.5 ps
     - +11.2 ps
   * - hold at FF / TT / SS
     - +10.5 / +17.1 / +24.5 ps
     - +3.7 / +21.3 / +34.0 ps
   * - worst slew at SS (limit 320 ps)
     - 298.4 ps
     - 305.7 ps
   * - placed cells, cell area
     - 100,941, 13,810.9 um2
     - 100,681, 13,791.9 um2
   * - power at TT, IR drop
     - 90.3 mW, 2.19%
     - 90.2 mW, 2.18%

Sign-off
--------

``make signoff`` in the clone at b4619a1 ran the five repair stages again
(12:50 to 14:06) and signed off::

    SIGNOFF PASS lemur_bha: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup in func is +11.2 ps at SS, +167.4 ps at TT and +209.4 ps at FF, and in
shift +536.1, +648.6 and +716.4 ps. Hold in both modes is +34.0, +21.3 and
+3.7 ps. Sign-off reads core_clk latency 313.0 ps and skew 71.2 ps at SS,
port skew 33.5 ps at worst, the worst register clock pin 55.0 ps at TT, no pin
over 320 ps (worst 305.7 ps), 0 router markers, 0 DRC markers, LVS clean,
90.2 mW at TT and 15.3 mV of drop (2.18%) on each rail. Lines 100%, branches
99.3%, mutants 96.7% (control 75.0%).

The own checks in the same make call pass: the clock record
(``clock_trunk.rst``), 86.0% of 14,916 core_clk flops behind a regional gate,
SLVT 851 of 100,681 cells (0.8%), the scan shift through 18 chains of 15,810
flops, the four-state check and the floorplan check::

    CLOCK SS INSERTION PASS: 342.1 ps (limit max 350 ps)
    CLOCK SS SKEW PASS: 67.0 ps (limit max 80 ps)
    CLOCK TT SKEW PASS: 66.6 ps (limit max 80 ps)
    CLOCK FF SKEW PASS: 68.0 ps (limit max 80 ps)
    SCAN SHIFT PASS: 18 chains, 15810 flops, 223 s

Hold at FF (+3.7 ps) is the thinnest margin, as in R9 (+4.0 ps).

Release run and views
---------------------

The release run on R12's build (``signoff run signoff/lemur_bha.toml
--release``, its own output folder, after the clone took the renewed
``runs/signoff.csv``) gave::

    SIGNOFF PASS lemur_bha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first release run, with the clone still holding R9's ``runs/signoff.csv``,
failed its record check on ``synth_cells`` (87,109 against the recorded
92,469) and passed the other 28.

``make views`` and ``make check-views`` in the clone wrote and passed the 11
views (``VIEWS PASS: 11 views``). Each timing-view session reports 222 drivers
without parasitics; 198 of them are the tree's dummy loads (``clkload*``),
whose outputs float, and the other 24 are the unread read-data bits 52 to 63
of both plan RAMs (traced on R13's final database, ``route_8.rst``).
