Runs R6 and later: the repair stage's clock leaves
==================================================

R6: the repair stage of c3bf4ea on R3's routed database
-------------------------------------------------------

R6 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a
fresh clone of c3bf4ea with a copy of R3's build folder. Synthesis to the
detailed route have the same inputs at c3bf4ea as at R3's 1edcc81, so their
content stamps held and make started at the repair stage, on R3's
``5_route.odb``. (A clean run of c3bf4ea started beside it was stopped in global
placement, so that R6 had the machine.)

The repair stage's first run repaired as in R4 and stopped on DRT-1231 on
``net7928`` after its second router iteration; make ran the stage again, and the
second run routed clean::

    ECO nets to route: 2470 with changed pins, 0 more unwired by the global router, 11167 beside changed cells, 1 for pin access
    [INFO DRT-0199]   Number of violations = 23315.   (iterations 0 to 3: 23,315, 1,127, 501, 6)
    [INFO DRT-0199]   Number of violations = 0.
    Router markers: 0

The stage's own timing before and after the repair, with its own extraction::

    Timing before, functional: setup at slow WNS -25.4 TNS -32.1, hold at fast WNS -12.5 TNS -49.7, ...
    Clock slew round 0: worst 105.9 ps at SS, 11 drivers over 55.0 ps
    Clock slew round 3: worst 54.3 ps at SS, 0 drivers over 55.0 ps
    ECO: 11 clock buffer steps, 13 leaves split
    Timing after, functional: setup at slow WNS -9.3 TNS -45.3, hold at fast WNS -13.0 TNS -59.2, ..., setup endpoints 15, hold endpoints 14

Sign-off: ``SIGNOFF FAIL``, 25 passed; slack and electrical failed and clocks
stayed open. Electrical failed only because nothing failed under its pending
row: every pin is now within 320 ps at SS (R3: 3 pins, worst 337.2 ps). The
clock slew came from 23 pins over 60 ps at TT (worst 79.8 ps) to 4 (worst
64.9 ps). Slack failed at two corners::

    fail setup/func/SS: -0.00926 ns (at least 0), bank_slice[5].arbiter.write_age[0][1]$_SDFFCE_PN0P_/QN to bank_slice[5].bank.memory.memory/wd_in[74]; 15 of 33008 endpoints miss, by 0.04534 ns in all
    fail hold/func/FF: -0.012981 ns (at least 0), beam_input[10].beam_in.write_pending$_SDFFE_PP0P_/QN to bank_slice[5].arbiter.write_age[0][1]$_SDFFCE_PN0P_/D; 12 of 32999 endpoints miss, by 0.04586 ns in all

Own checks on R6: insertion 315.7/267.7/245.3 ps at SS/TT/FF, skew
68.0/73.2/78.4 ps, gate spread 8.3/8.3/8.6 ps, 86.0% gated, SLVT 906 of 98,010
(0.9%), scan shift through 18 chains of 15,804 flops, four-state pass. Power
89.6 mW at TT, drop 15.2 mV (2.17%).

Diagnosis
~~~~~~~~~

Both slack misses end at or start from ``bank_slice[5].arbiter.write_age``,
whose leaf the clock block had split. The clock block ran after the setup and
hold repair, because a repair after a split leaf had stopped with GRT-0703 in
an R3 trial, so the timing repair never saw the moved clock arrivals. A scratch
session on R3's routed database with the R6 clock block first read setup at
-35.0 ps and hold at FF at -44.9 ps on 58 endpoints before any timing repair,
and the setup repair then stopped with::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

A second scratch session closed the incremental global route after the leaf
repair, legalized the 13 copies, and opened it again before the timing repair;
the setup repair stopped with GRT-0703 all the same.

The four pins over 60 ps all sit on one copy, ``clock_eco_leaf_6`` (BUFx24,
18 sinks). The split halved its leaf at the median along one axis, and the leaf
spread over about 30 um in both: the half kept status registers at x = 53 to
57 um and the arbiter's registers at x = 28 to 31 um, with the copy between
them. Its routed wire is 91.7 um, and its worst pin 64.9 ps at TT against
54.3 ps estimated at SS by the stage from placement.

The own check's skew at FF rose from 64.0 ps (R3) to 78.4 ps, all in the ungated
taps, whose latest register moved from 230.3 to 245.3 ps: each copy as large as
its leaf (BUFx16f or BUFx24) loads the net above it.

Fix (ec8f11a, f4fcdbf)
~~~~~~~~~~~~~~~~~~~~~~

- The repair stage runs in two parts. The clock part repairs the leaves on
  the routed database and is legalized, routed and extracted on its own
  (``5_eco_clock.odb``). The timing part then buffers ports and repairs slew,
  setup and hold against the final tree (``5_eco.odb``), and reports the clock
  slew that it reads from the extraction.
- A leaf whose sinks spread over more than 30 um (half perimeter) is split into
  compact groups by repeated two-way clustering, and each group away from the
  buffer gets a copy at its centre. A compact leaf steps up one drive strength,
  and one at the largest is halved. In a scratch session on R3's routed
  database this split 12 leaves into 25 more groups, and the worst clock pin
  came to 54.3 ps at SS estimated after three rounds.
- A copy's size follows its group (BUFx4f up to 4 sinks, BUFx6f up to 8,
  BUFx8 up to 12, else BUFx12f), never above the leaf's buffer: 7, 5, 6 and 7
  of each in that session.

R7, first try: the two-part repair of f4fcdbf on R3's routed database
-----------------------------------------------------------------------

``make signoff`` in R6's clone, pulled to f4fcdbf, started at the clock part.
The clock part split 12 leaves into 25 more groups and stepped up 2 buffers
(worst register clock pin 54.3 ps at SS, estimated), and routed its 44 changed
nets and 415 neighbouring ones clean in 11 minutes (1,792, 76, 40, 0
violations). Its own extraction then read::

    Timing after, functional: setup at slow WNS -50.0 TNS -251.1, hold at fast WNS -23.5 TNS -296.1, ..., setup endpoints 21, hold endpoints 51

The trunk record on ``5_eco_clock.odb`` with that extraction read skew
67.4 ps at SS and 80.8 ps at FF, over the 80 ps limit: the latest register of
the ungated taps came at 248.3 ps at FF, on ``clkbuf_leaf_22_clock_tap_part0``,
a leaf that was not split. Its parent net, ``clknet_1_0__leaf_clock_tap_part0``,
had taken 8 copies placed at their groups' centres, as far as x = 22.9 um from a
driver at x = 87.8 um, and its routed wire grew from 232.3 to 255.9 um.

The timing part stopped at its first setup move::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -49.996 |     -461.4 |     -292.0 |     25 | bank_slice\[5\].bank.read_status\[0\]$_DFF_P_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The database had no change of this session yet, so GRT-0703 does not come
from leaves changed in the same session. The repair's move sequence starts
with a buffer removal. A scratch session on ``5_eco_clock.odb`` and its
extraction ran the same setup repair with ``-skip_buffer_removal``: setup went
from -50.0 to +3.6 ps by resizing 33 cells (30 of them to a faster threshold
voltage), and the hold repair (793 buffers) took hold at FF from -21.4 to
+12.0 ps, with no error.

Fix (1afe79e)
~~~~~~~~~~~~~

- Each copy stands beside the leaf's buffer and reaches its group by a wire
  of its own, so the net above the leaf keeps its length. Estimated from
  placement on R3's routed database (trunk record without parasitics, FF),
  the latest register stayed at 223.7 ps against 223.2 ps before the split
  and 236.0 ps with copies at the centres; skew 47.0 against 47.2 ps.
- A clock net that the part changed is held to 45 ps at SS, since the
  placement estimate read 54.3 ps where R6's sign-off found 64.9 ps at TT.
  In the scratch session the repair converged in four rounds (15 leaves split
  into 28 more groups, 5 steps).
- The tree stage's dummy loads on a net above split leaves give way to the
  copies' input capacitance (removed, or stepped down to the inverter nearest
  the remainder); where the copies add more, that net's buffer steps up once.
- The setup repair runs without buffer removal.
- The clock part fails if it is still changing leaves after six rounds.

R7: the two-part repair of 1afe79e on R3's routed database
-----------------------------------------------------------

The same clone, pulled to 1afe79e, started again at the clock part. The
clock part stepped 5 buffers up and split 15 leaves into 28 more groups, with
every copy beside its leaf's buffer; it took 2 dummy loads away, stepped 3
down, and stepped up 5 buffers above split leaves. It routed 52 changed and
465 neighbouring nets clean (1,595, 41, 10, 0 violations). Its extraction read
setup -24.6 ps and hold at FF -4.0 ps, about where the routed database stood
(-25.4 and -12.5 ps): the copies moved the clock arrivals little. The trunk
record on that database with the same extraction: insertion 313.1/257.7/230.5
ps at SS/TT/FF, skew 67.8/62.7/63.0 ps, gate spread 8.4/8.3/8.6 ps. Clock slew
at TT with that extraction was 58.4 ps at worst, on one copy
(``clock_eco_leaf_22``, BUFx12f, 18 ring status registers reached over a
60.3 um wire), and the timing part read 60.7 ps at SS there; 16 pins were over
55 ps at SS.

The timing part's setup repair ran without buffer removal and took the 4
failing endpoints by resizing 27 cells (24 to a faster threshold voltage);
the hold repair inserted 894 buffers, and the second slew repair 119 in 70
nets. Both runs of the detailed route stopped with DRT-1231 in their second
iteration, the first at the SE pin of ``bank_slice[0].bank.tag_valid[1][5]``
(``net7928``, as in R4 to R6), the second, with that net unwired, at::

    [ERROR DRT-1231] Pin beam_input\[14\].beam_in.sample_iq\[4\]$_DFF_P_/D does not have access point

so make stopped after the stage's two runs, with no sign-off. The stage now
routes every signal net again from its global route after such a stop
(35a854b); every net of R3's routed database and of the clock parts' databases
has its global route stored beside its wires, and R3's initial detailed route
from those routes had no such stop.

R8: a clean run of the flow to the repair stages
-------------------------------------------------

R8 started in a fresh clone of c3bf4ea with an empty build folder, with ``make
route NUM_CORES=12`` (at lower priority beside R6 and R7). Synthesis, the
globally placed, placed and clock-tree databases and the routed database came
out byte for byte equal to R3's (``1_synth.v``, ``4_gpl.odb``, ``4_place.odb``,
``5_cts.odb``, ``5_route.odb``; the global route's log differs only in its run
time). The clone was then pulled to bde78a5, and ``make signoff
NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` started at the clock part.

- Clock part: 5 buffer steps, 15 leaves split into 28 more groups, 2 dummy loads
  removed and 3 stepped down, 5 buffers above split leaves stepped up; 52
  changed and 465 neighbouring nets routed clean in 11.5 minutes. Its
  extraction: setup -24.6 ps at SS, hold -4.0 ps at FF.
- Second clock pass: 2 steps and 2 leaves halved (``clock_eco_leaf_22`` among
  them); 4 changed and 43 neighbouring nets routed clean. The timing part then
  read the worst register clock pin at 54.3 ps at SS, none over 55 ps.
- Timing part: 1 output port buffered, 36 buffers for 23 slew misses, 27 cells
  resized for the 4 setup endpoints (24 to a faster threshold voltage), 875 hold
  buffers for 753 endpoints, 119 buffers for 70 slew misses after them. The
  first detailed route stopped on DRT-1231 at the SE pin of
  ``bank_slice[0].bank.tag_valid[1][5]``, as in R4 to R7. While it ran, the clone
  was pulled to 35a854b, so the second run routed every signal net again from
  its global route (87,673 more nets): 0 markers after 19 minutes, no antenna
  net. Its extraction: setup -1.6 ps at SS (1 endpoint), hold +6.9 ps at FF and
  +33.2 ps at SS.

The first sign-off run on that database found setup at SS short::

    fail setup/func/SS: -0.001647 ns (at least 0), bank_slice[5].arbiter.query_block[0]$_DFF_P_/QN to bank_slice[5].bank.read_status[0]$_DFF_P_/D; 2 of 33008 endpoints miss, by 0.003148 ns in all

and was stopped after ten minutes, with electrical, LVS, power, IR drop and
gate-level simulation passed, to add the threshold-swap stage (592ebaf,
``flow/eco_vt.tcl``). The clone was pulled to 592ebaf. make then found the
repair stages' script changed against the stamps it had written at the start
(the change of 35a854b), although their databases were made by the same
clock and repair code, since 35a854b changes only what a run does after a
DRT-1231 stop, and only the timing part's second run took that branch. The
three repair databases were therefore touched, so that make kept them, and it
went on from the new stage::

    ECO: _096116_ NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL
    ECO: _096426_ NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_SL
    ECO: _161443_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL
    Timing after: setup at slow WNS 3.7, hold at fast WNS 6.9, hold at slow WNS 33.2

The second sign-off run (592ebaf) passed slack at every corner and mode, but
failed LVS and parasitics::

    fail opens: 11 of 99736 nets open: _040324_ (place4013/A on M1 at 53.065 15.318 um does not reach _096213_/A), ...
    fail SS: 11 of 99710 loaded nets have no or partial parasitics (unrouted or open?): _031075_, _031079_, ...

The stage had ended the incremental global route before writing its
database, and the global router routed the nets of the swapped cells again and
took their detailed wires away. The kit's threshold flavours of a cell have
the same pin shapes (the LEF macros differ only in their names and threshold
layer), so the stage now leaves the global route open and keeps every wire,
and fails if a net loses its wire (50165a5). That check stopped the stage at
once, with the global route left open as well::

    Error: eco_vt.tcl, 113 net _031075_ lost its wire

so the global router's bookkeeping, not the end of the incremental route,
takes the wires away. In a session of odb alone, a swap of ``_161443_`` kept
every wire of its five nets. The stage now chooses the swaps in its timing
session, writes them to ``reports/5_eco_vt_swaps.txt``, and applies them to
``5_eco.odb`` in an odb-only session (``flow/eco_vt_apply.py``), which fails
if a cell is missing, a swap is not between threshold flavours of one cell, or
a net loses its wire (bf3eadf). On R8's repaired database it swapped the same
3 cells and kept all 99,710 wires; a list with a NOR2 swapped to a NAND2 made
it stop with ``is not a threshold swap``. make went on from the stage.

Both failing inputs are now a target, ``make check-eco-vt-bad``
(``tests/cases/eco_vt_apply``), run afterwards on R8's ``5_eco.odb`` and swap
list (session of 2026-12-22). With each swap made to destroy one signal wire on
its cell, the script stopped with ``eco_vt_apply: 3 nets lost their wires,
_040628_ first``, the first time that check was seen to fail; with the first
cell swapped to a BUFx2 it stopped with ``eco_vt_apply: _096116_
NOR2x1_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL is not a threshold swap``. Neither
run wrote a database.

Sign-off of R8 (bf3eadf)::

    SIGNOFF PASS lemur_bha: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: R8 in sign-off
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +0.46
     - +155.8
     - +226.6
   * - setup, shift (ps)
     - +583.6
     - +710.2
     - +778.2
   * - hold, func and shift (ps)
     - +27.1
     - +13.0
     - +4.0

Clock slew at the registers 58.5 ps at worst at TT (limit 60), core_clk latency
280.7 ps and skew 57.4 ps as sign-off measures them, port skew 22.2 ps; no pin
over the 320 ps slew limit; 0 router markers, LVS and DRC pass; power 89.4 mW
at TT and drop 14.6 mV (2.09%); 97,825 placed cells, 13,654 um2 of cells.

Own checks on R8's final database with sign-off's parasitics: insertion
311.3/256.2/229.1 ps at SS/TT/FF, skew 64.0/60.9/61.4 ps, gate spread
7.6/7.6/7.8 ps (``runs/clock_trunk.rst``); 86.0% of 14,913 core_clk flops
behind a regional gate; SLVT 930 of 97,825 cells (1.0%); the floorplan check
passes with ``floorplan.utilization`` listed (57.0%); the scan shift passes
through 18 chains of 15,804 flops of ``6_final.v``; the four-state check passes.
``make signoff`` ended with exit status 0.

Still open
----------

- Setup at SS has +0.46 ps in sign-off, where the repair stages' own extraction
  read +3.7 ps; hold at FF +4.0 ps.
- The worst register clock pin is 58.5 ps at TT against 60 ps.
- Every repair run from R4 to R8 stopped once on DRT-1231 at the same SE pin;
  the second run now reroutes every net, which costs its slack estimate.
- R8's repair databases were kept by touching them after a script change that
  did not apply to them. A rebuild of bf3eadf or later from an empty build
  folder in one ``make signoff`` followed as run R9 (``runs/route_5.rst``),
  whose databases equal R8's.

Release run and views of R8
---------------------------

``signoff run signoff/lemur_bha.toml --release -j 12`` on R8's build, beside the
own checks and ``make views``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lemur_bha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` wrote the 11 views from R8's final database (``VIEWS PASS: 11
views in build/lemur_bha/views``).
