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
had changed, and the stages before them stayed as they were. The clone ended
at 3d1e726, not signed off. CI ran beside the repair stages.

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

Sign-off
--------

The sign-off of 3d1e726's layout (make's own sign-off step, in the clone at
3d1e726) had passed these checks when the session had to land, and was
stopped then, so it has no verdict::

    PASS lock, placement, size, structure, grid, bench, design, crossings,
         coverage, equiv, macros, lvs, parasitics, corners
    PASS slack        36 of 36 items passed
    FAIL electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row lemur_bha:electrical: remove the row

Electrical's only failing item is the pending row written for the layout
before: no pin is over the limits any more. That row is removed. Power,
gate-level simulation, DRC, IR drop, routing, clocks, mutants and the record,
and make's own checks, had not finished.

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

and the sign-off of the hold pass's layout before it had also passed gate-level
simulation (24 items). ``scripts/clock_record.tcl``, run by hand on 47cea73's
final database with that sign-off's parasitics, read core_clk insertion
365.1 ps at SS (limit 350) and skew 90.7, 85.6 and 84.8 ps at SS, TT and FF
(limit 80), the latest register on the ungated taps and the earliest behind
``pair_region[0]``; R9 had 311.3 ps and 64.0 ps at SS. The same hand runs gave
15.3 mV of drop on each rail at 90.3 mW from the stopped sign-off's IR step, and
the scan shift simulation of that netlist passed (18 chains, 15,810 flops).

The same script, run by hand on 3d1e726's final database with its stopped
sign-off's parasitics::

    CLOCK SS INSERTION FAIL: 365.0 ps (limit max 350 ps)
    CLOCK SS SKEW FAIL: 90.7 ps (limit max 80 ps)
    CLOCK TT SKEW FAIL: 85.5 ps (limit max 80 ps)
    CLOCK FF SKEW FAIL: 84.7 ps (limit max 80 ps)
    CLOCK SS GATE_SPREAD PASS: 11.5 ps (limit max 25 ps)
    CLOCK SS GATED_SHARE PASS: 86.0 % (limit min 75 %)

with insertion 304.7 ps at TT and 275.3 ps at FF. The miss stands in
``tb/pending`` as ``clock_record``.

R12 is therefore not signed off. The next step is one ``make signoff`` (its
sign-off step and own checks) on 3d1e726's layout, which the stages' content
stamps let start from that layout, and a trace of the clock record's skew.
