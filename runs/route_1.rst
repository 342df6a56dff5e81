First full pass
===============

R1 takes the placed database of P3 (RTL d9d135a, 89,803 cells after synthesis)
through the clock trunk and trees, global and detailed routing, fill and GDS,
and then the whole sign-off run. It is the first time every class of check has
been judged, and it was run knowing that two faults would show, both described
below. Thread counts were 12 for the flow stages and 8 for sign-off.

Clock tree (stage ``cts``)
--------------------------

The stage builds the core_clk trunk of the plan by hand: an LVT ``BUFx16f``
beside the south pin, a second at the hub in the middle of the central band,
three ``BUFx12f`` branch buffers (west pair gates, east pair gates, port gates)
and one for the ungated tap, on a double-width, double-spacing rule. The eight
regional gates are swapped from ``ICGx1`` to ``ICGx5`` LVT, because the small
gate took 75 to 90 ps to drive its tree root. The tool then builds one tree
below each gate, one below the tap, and one each for tod_clk and ring_clk.
Each tree is built on its own, so the small port trees came out about 100 ps
early. Delay buffers at their roots bring every tree's mean leaf arrival within
10 ps of the latest (31 buffers). The SRAM and plan RAM clock pins are hung on
the nearest register leaf after the tree is built, so they are not clocked
ahead of their registers.

The stage also removes 18 buffers and a tie cell that synthesis left on the
scan outputs: after stitching they still drove nets named after the ports,
which a written netlist shorts to the chain ends (found by the scan shift
simulation on the placed netlist).

=============================  ===========================================
after the tree                 figure
=============================  ===========================================
setup before repair            -99.0 ps, 1,115 endpoints
setup after repair             -6.0 ps, TNS -8.9 ps
hold repair                    2,262 endpoints, 5,470 buffers
hold after repair              +1.05 ps
area                           25,274 um2, 58%
=============================  ===========================================

The trunk record (``make clock-record`` on this database, estimated wires):

=====================  ========  ========  ========  =========
figure                 SS        TT        FF        limit
=====================  ========  ========  ========  =========
insertion              455.7     355.4     299.7     350 ps
skew                   95.8      84.4      78.9      80 ps
gate output spread     14.4      13.7      13.2      25 ps
gated share            85.5%     85.5%     85.5%     75%
=====================  ========  ========  ========  =========

At SS the gate outputs arrive 178 to 192 ps after the trunk's input pin, and
the trees below them take another 260 ps or so: the pair trees span their two
banks and reach their beam inputs in the west band, and come out four or five
buffers deep. Insertion misses its limit by 106 ps and skew by 16 ps at SS.

Global route (stage ``grt``)
----------------------------

The first try stopped in pin access::

    [ERROR DRT-0073] No access point for plan_copy\[0\].plan_ram.register_file/rdata_out[0] (fakeregfile_128x64).

With the plan RAMs turned on their side (R90 and MYR90), a signal pin whose
span meets the end of one of the RAM's M4 supply stripes has no access point.
Moving the RAMs by a track, or turning them to MXR90 or R270, changed nothing,
while R0 and MX passed. The pattern repeats every 0.384 um, so 52 of the 210
signal pins of each RAM are hit. For this pass the route stage takes those 104
pins off their nets and the final stage joins them again, so the layout keeps
104 open connections. The fix is a floorplan with the RAMs upright, which is
run separately.

Global routing then converged after 24 of its 50 extra iterations, with no
overflow (28% of the derated resources in use, M2 and M3 the busiest at 44%
and 45%, 1,054 mm of wire). With routed parasitics setup fell to -340 ps and
hold to -62 ps; repair buffered 567 nets for slew and brought setup to
-39.2 ps at one endpoint (a bank's writer position).
Hold repair then added 1,993 buffers. After the incremental route of the
repaired cells the stage ended at:

=============================  ===========================================
after global route and repair  figure
=============================  ===========================================
setup                          -39.3 ps at one endpoint, TNS -47 ps
worst path                     port reader to a bank's writer position
hold                           -5.8 ps
area                           25,656 um2, 59%
overflow                       0
=============================  ===========================================

Detailed route (stage ``route``)
--------------------------------

The first detailed route stopped at once on a flag the router no longer takes::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Run again without it, the router went from 28,550 markers after the first
iteration to 3,961, 1,470 (about) and 822 after the fifth, and then stood at
about 790 for five more iterations. All but about 20 of those markers lay at
the two turned plan RAMs (M4 spacing, end-of-line and cut spacing between the
wires into neighbouring pins, for example ``plan_copy[1].plan_ram.read_data[17]``
against ``[18]``). At five minutes an iteration the router's 64 would have taken
four more hours, so the stage now takes its iteration count from
``ROUTE_ITERATIONS`` and R1 was routed again with 5 (six iterations, 41 minutes
on 14 threads, 19 GB at the peak). It ended with 816 markers::

    Viol/Layer          M4     V4     M5     M6     M7
    CutSpcTbl            0    110      0      0      0
    EOL                 96      0     25      0      0
    Metal Spacing      101      0     58      0      0
    Rect Only           18      0     24      3      3
    Short               10      1      1      0      0
    eolKeepOut         338      0     28      0      0

The routed wire is 874 mm (M2 185 mm, M3 309 mm) with 1.05 million vias. Filler
and decap went in before the route (141,418 cells), and the final stage joined
the 104 plan RAM pins to their nets again, unrouted.

Sign-off
--------

``signoff run signoff/lemur_bha.toml -j 14 --record`` ran on the final database
(fill in, the 104 plan RAM pins joined again), its GDS and P3's synthesized
netlist, with the RTL and bench of the time (after the bank fix of 3e510a3).
It took 41 minutes and ended ``SIGNOFF FAIL``: 18 checks passed, 10 failed and
6 had nothing to judge.

Passed: lock, size, placement, structure, design, bench, grid, coverage, equiv,
macros, corners, mutants, power (87.5 mW at TT), ir, exceptions, constrained,
sdc and goals. The static drop is 2.00% on VDD and 2.01% on VSS (14 mV), fed at
the 20 bump sites a rail that the configuration names.

Timing after extraction, worst slack and total of the failing endpoints:

=====  ======  ===================  ===================
mode   corner  setup (ps)           hold (ps)
=====  ======  ===================  ===================
func   SS      -25.9, TNS -82.3     -6.4, TNS -14.5
func   TT      +180.3               -2.1, TNS -3.8
func   FF      +252.5               -24.6, TNS -978.9
shift  SS      +604.3               -6.4, TNS -14.5
shift  TT      +730.0               -2.1, TNS -3.8
shift  FF      +793.5               -24.6, TNS -979.0
=====  ======  ===================  ===================

The setup misses (11 endpoints) run from a bank's read register into a hop
port FIFO entry. The hold misses at FF (194 endpoints) are mostly scan inputs,
and at SS and TT inputs from the ``beam_seq`` pins. Hold was repaired against
global-route parasitics only.

Violations by class:

===========  ==========================================================
check        what failed
===========  ==========================================================
routing      57 open nets; 816 router markers (CutSpcTbl 110, EolKeepOut
             366, SpacingEndOfLine 121, Metal_Spacing 159, Rect_Only 48,
             Cut_Short 1 and others), all but about 20 at the turned plan
             RAMs or on the double-width trunk
lvs          57 opens and 7 shorts, at the turned plan RAMs
parasitics   the same 57 nets with partial parasitics at every corner
drc          21 markers in M4.AUX.3 (6), M4.W.3 (9), M5.AUX.3, M6.W.3
             and M7.AUX.3 (2 each), on the double-width trunk's bends
             (93 of 462 windows checked)
slack        as in the table above
clocks       149 register clock pins over the 60 ps clock slew at TT; one
             port register 0.2 ps outside its skew window at FF
electrical   275 pins over the 320 ps slew limit at SS, 32 at TT, 1 at FF;
             248 input ports reach logic without a buffer
rtl          136 read-status registers differ from the frozen RTL (the
             layout predates the bank fix)
gatesim      24 of 24 items: the netlists predate the bank fix, and the
             bench checked the hop ports before the first reset (fixed in
             the bench since)
crossings    531 crossings with no entry; listed since, and
             ``--only crossings`` then passes on this netlist
===========  ==========================================================

The own checks on the final database: the SLVT share is 0 of 99,916 cells, 85.5%
of the 14,385 core_clk flops sit behind a regional gate, the scan shift passes
through all 18 chains (15,276 flops) of ``6_final.v``, and the trunk record
(``runs/clock_trunk.rst``) misses insertion at SS and TT and skew at every
corner.

Not run on R1: the hand-off views, and a hold repair on the routed database.
