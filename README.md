# Lemur-BHA

Lemur-BHA is the beam-hopping time-plan aligner of a regenerative 5G NR satellite
payload processor. It takes 16 beam streams from the modem, keeps each in a
512-sample circular buffer aligned by block sequence number, and plays the beams
out on 4 hop ports to the beamformer in the order and for the lengths that the
active time plan gives, with every dwell starting on a slot boundary. It is built
flat in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) with eight 256 x 128 beam-buffer
SRAMs and two 128 x 64 plan SRAMs.

![Routed layout of run R12](runs/lemur_bha_route.png)

The picture shows run R12's final routed block, 218.97 x 208.44 um: logic in
blue, flops in green, the SRAMs and plan RAMs in grey and the eight regional
clock gates in red. R13's final database gives the same picture, byte for
byte.

The current RTL (5084fec, with the area recovery of f087385 and the crossing
repair) is signed off in run R12 (**`SIGNOFF PASS`**, 28 checks in both modes
at SS, TT and FF, and every own check; `runs/route_7.rst`). R12 is `make
signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` in a fresh clone
of 5084fec with an empty build folder. Synthesis to detailed route ran once,
and make was started again after each fix to the repair stages that the run
showed, the last of them b4619a1. Its make call ran every repair stage from
the routed database in order, so the signed-off layout is b4619a1's flow from
synthesis on, since no stage before the repair changed after 5084fec. Run R13,
one `make signoff` in a fresh clone of 0124e61 (the same RTL and flow) with an
empty build folder, rebuilt that layout alone in 2 h 53 min and passed
sign-off and every own check with every sign-off figure of R12
(`runs/route_8.rst`). R12's figures fill the targets table below, and release
1.4 hands off R13. The layout is a new run from synthesis, not a change to an
earlier layout, so no ECO script, patch or metal change stands outside the
flow, and every repair stage in `flow/` runs in R13.

## RTL freeze

The RTL was frozen at commit 3e510a3. Four changes came after the freeze,
each with its reason from a failing simulation or a report:

- bebd7ee: `beam_ready` falls with the synchronized core reset, one stage
  ahead of the region's reset stage, because a sample offered at edge d1 + 3
  of a core reset was accepted while the input was already in reset, and lost.
- 41415ba: `OUT_FIFO_DEPTH` is 4 in place of 3, because R2's gate-level
  conflict test gapped a dwell by one cycle: a port that its bank's pointer has
  just passed can wait 4 cycles for a word, and depth 3 covers 3
  (`doc/design_review.rst`, R22).
- f087385: 518 um2 of standard cells recovered without a change of function
  (`runs/area_1.rst`): synthesis maps without ABC's fanout buffers, and each
  bank compares one tag slot per beam for a cut and a take.
- 5084fec: the three crossings take no transfer loaded before a reset of
  their receiving side, a sender's reset no longer drops a raised request, and
  a block 1 to 32,767 ahead of the writer reads not yet (`runs/repair_1.rst`).
  Each fault has a testbench check that fails on the RTL before it.

The outline was fixed at freeze and did not move.

| figure | freeze (3e510a3) | R9 (41415ba) | R12 (5084fec) |
|---|---|---|---|
| cells after synthesis | 90,205 | 92,469 (plan 48,000; the size check allows 144,000) | 87,109 |
| standard cells at the floorplan stage, with scan flops | 12,502 um2 | 12,934 um2 | 12,418 um2 |
| macro area | 11,798 um2 | 11,798 um2 | 11,798 um2 |
| starting utilization | 56.0% | 57.0% | 55.8% (55.83%) |
| core | 214.65 x 204.12 um | the same | the same |
| die | 218.97 x 208.44 um (45,642 um2, aspect 1.05) | the same | the same |

## Targets and measured results

Each figure names the run that gave it. `runs/runs.rst` lists the runs and
`runs/` keeps their records. R12 is the signed-off run of the current RTL
(5084fec, flow of b4619a1, `runs/route_7.rst`), and R13 repeated each of its
sign-off figures in one make call (`runs/route_8.rst`); R9 was the last
signed-off run of RTL 41415ba (`runs/route_5.rst`).

| target | limit | measured | status | run |
|---|---|---|---|---|
| cells after synthesis | plan 48,000; size check 144,000 | 87,109 (R9: 92,469) | 1.8 times the plan, inside the size check | R12 |
| die area | at most 45,643 um2 | 45,642 um2 | met | R12 |
| starting utilization | 56% | 55.83% on the outline frozen at 56.0% (R9: 57.0%) | met | R12 |
| aspect | at most 1.3 | 1.05 | met | R12 |
| hop port rate | 1 sample per cycle | 1.0 (`bench_hop_samples_per_cycle`) | met | R12 |
| beam rate | 0.5 sample per cycle | 0.5 (`bench_beam_samples_per_cycle`) | met | R12 |
| hop latency without bank conflict | at most 9 cycles | 7 (`bench_hop_latency_cycles`) | met | R12 |
| residual differential delay and hop guard absorbed | up to 1 us | 504 - 0.54 D samples (1.01 us at D = 16, 0.89 us at D = 128), derived from the buffer arithmetic in the Lemur-BHA plan, section Buffer depth and the delay window, and not from a run | the requirement's 512-sample buffer sets the figure, which reaches 1 us for dwells of up to 22 samples only | derived |
| bench, design, lock, coverage, mutants | pass | pass; lines 100%, branches 99.3%, mutants 96.7% (control 75.0%) | met | R12 |
| gate-level simulation | pass | pass (24 items) | met | R12 |
| core_clk insertion | at most 350 ps | 342.1 ps at SS, 286.8 at TT, 259.5 at FF (routed, sign-off parasitics; R9: 311.3 at SS) | met | R12 |
| core_clk skew | at most 80 ps | 67.0 ps at SS, 66.6 at TT, 68.0 at FF (R9: 64.0 at SS) | met | R12 |
| gate output spread | within 25 ps | 11.6 ps at SS, 10.6 at TT, 10.3 at FF | met | R12 |
| core_clk flops behind a regional gate | at least 75% | 86.0% of 14,916 | met | R12 |
| clock slew at the registers | 60 ps at TT | 55.0 ps at worst | met | R12 |
| port register windows | sign-off's | pass (core_clk port skew 33.5 ps at worst, limit 47.1) | met | R12 |
| SLVT cells | at most 35% | 851 of 100,681 (0.8%) | met | R12 |
| setup, func and shift modes | 0 ps | +11.2 ps at SS in func, +167.4 at TT, +209.4 at FF; shift +536.1 at SS | met | R12 |
| hold, func and shift modes | 0 ps | +34.0 ps at SS, +21.3 at TT, +3.7 at FF | met | R12 |
| slew, capacitance, port buffers | Liberty's and 320 ps | none over, worst slew 305.7 ps at SS; every port buffered | met | R12 |
| static IR drop | 3% per rail | 2.18% (15.3 mV) on each rail at 90.2 mW, TT | met | R12 |
| routing | no marker, no open | none | met | R12 |
| LVS | clean | clean | met | R12 |
| DRC | no class beyond a stock block's | pass | met | R12 |
| scan shift through every chain | pass | 18 chains, 15,810 flops | met | R12 |
| control outputs known after reset (four-state) | none unknown | none unknown | met | R12 |
| CI time | aim 20 minutes, limit 180 | 20.0 minutes on a clean clone of 43a73f3 with an empty HOME at 12 threads on an idle machine (17.5 on 93aa3c6, idle; 16.9 on 0124e61 beside R13's synthesis and placement, 21.1 on 2c73fa2 beside R12's repair stages) | met | CI |

## Open items

No row stands in `tb/pending`, the one list of open items. The items below
are weaknesses that no check fails. Figures name their run.

- R12's margins are thin: hold at FF +3.7 ps and setup at SS +11.2 ps in
  sign-off, core_clk insertion 342.1 ps at SS against 350, and the worst
  data pin slew 305.7 ps at SS against 320.
- The tree stage still builds tree nets that feed leaves far apart: in R12
  one BUFx16f fed 14 leaf buffers over 110 um, with 258 ps of slew at its
  far leaf. The repair stage's clock parts relieve such a net only where it
  makes a register later than 335 ps at SS (`runs/route_7.rst`); the tree
  stage itself does not limit the slew at buffer inputs.
- R12 showed faults of the repair stages, each fixed and recorded in
  `runs/route_7.rst`: the clock parts' leaf repair now ends where a change no
  longer helps, they relieve late registers first, and a hold pass
  (`eco-hold`) and a slew pass (`eco-slew`) follow the timing part. Both
  passes run `flow/eco.tcl` with parts of its text cut out or replaced, and
  stop if the text they look for is not found exactly once, so a change to
  that file must keep those lines. No repair route of R12 stopped on
  DRT-1231; the sliver rule covers M2 pins and cell edges across x only, and
  the make-level second run stays as the fallback.
- The testbench's check of a configuration snapshot taken across a core reset
  (plan_swap) reaches the fault's window only because the configuration and
  status transfers keep the phase that they have from start-up until the
  first core reset. If the start-up order changed, the check would silently
  stop reaching it; on the repaired RTL that does not show.
- Sign-off's power (R12: 90.2 mW) counts the macros twice over: the power
  that their Liberty views give, and on top of it the specification's macro
  power (25.2 mW in all). Power and drop are therefore pessimistic by up to
  that much, and both are estimates, since the macros have typical views only.
- Sign-off measures the IR drop at 0.70 V and passed it in R12 (2.18%); the
  same 15.3 mV is 2.42% of the slow corner's 0.63 V.
- Six mutants survive the bench (1 of 30 over all modules, 5 of 20 in control
  logic), each explained in `runs/function.rst` (F4); the bars (85% and 70%)
  are met.
- The synthesized design has 1.8 times the planned 48,000 cells (see
  `doc/plan.rst`, "Planned size").

## Releases

Release 1.4 is the hand-off of run R13, the current RTL (5084fec) laid out
with the flow of b4619a1 in one `make signoff`, at the commit that records
its release run (git tag `release-1.4` where tags are kept). The release run
on R13's build (`signoff run signoff/lemur_bha.toml --release`) passes with
29 checks. R13's views are the hand-off: `make views` in R13's clone at
ea3f099 wrote them from R13's final database, and they pass `make
check-views`: lemur_bha.gds, lemur_bha.lef, lemur_bha.v, lemur_bha_SS.lib,
lemur_bha_TT.lib, lemur_bha_FF.lib, lemur_bha_SS.spef, lemur_bha_TT.spef,
lemur_bha_FF.spef, func.sdc and shift.sdc. `doc/integration.rst` quotes them.

Release 1.3 was the hand-off of run R12, the same layout, whose abstract left
a strip 0.481 um high along the north edge without obstruction; from ea3f099
the abstract is obstructed over the whole outline. Earlier releases are of
RTL 41415ba. Release 1.0 was the hand-off of run R2,
at commit 3a8a25d. Release 1.1 was the hand-off of run R8, the first run with
`SIGNOFF PASS` (git tag `release-1.1`, at b026065). Release 1.2 was the
hand-off of run R9, the same design rebuilt from an empty build folder in one
`make signoff`, at commit 7e34642 (git tag `release-1.2`).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests; `signoff run --only lock,design,bench,coverage,mutants`; the four-state reset check and its failing input; the flow through global placement; the floorplan, scan, gated-share and SLVT checks with their failing inputs; and `signoff run --early` on the globally placed database; `.ci/run` runs it as `make ci NUM_CORES=12 SIGNOFF_JOBS=12` |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco-clock`, `eco-clock2`, `eco`, `eco-hold`, `eco-slew`, `eco-vt`, `final`, `gds` | the flow stage by stage; each saves its database in `build/lemur_bha/` and runs again only when the content of its inputs changes. On the routed database: two passes of clock leaf repair (`eco-clock`, `eco-clock2`), then port buffers, slew, setup and hold (`eco`), hold again on the routed wires (`eco-hold`) and slew again (`eco-slew`), each routed and extracted, then threshold swaps in place on any setup path left short (`eco-vt`) |
| `make signoff` | the flow to GDS, then `signoff run signoff/lemur_bha.toml` (add `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`) and every own check below with sign-off's parasitics; each part runs even when another fails |
| `make views`, `make check-views`, `make check-views-bad` | the hand-off views (below), the check that each is there and not empty, that each timing model has arcs and that the abstract is obstructed over the whole outline, and its failing input |
| `make clock-record`, `make check-clock-record-bad` | the core_clk trunk record at SS, TT and FF (trunk and gate arrivals, insertion and skew overall and per region, gate spread, gated share), and its failing input |
| `make check-scan-shift NETLIST=...`, `make check-scan-shift-bad` | a shift through every scan chain of a netlist in Icarus, and its failing inputs |
| `make check-eco-vt-bad` | the threshold-swap stage's apply script run on the repaired database with a swap that loses a wire and with a swap to another cell; both must stop it (needs a routed build) |
| `make check-four-state`, `make check-four-state-bad` | no control output unknown after reset, in a four-state simulation of the RTL |
| `make check-floorplan`, `check-gated-share`, `check-vt-share` | floorplan and scan targets, the gated share and the SLVT share on a database |
| `make picture`, `make picture-route` | the placed and the routed layout pictures in `runs/` |
| `python3 -m pytest model` | the reference model's own tests |

The tools the project needs are those of the machine image: Verilator, Icarus
Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3 with pytest, and the `signoff` command, which is
the project's sign-off. Only a `SIGNOFF PASS` from `signoff run
signoff/lemur_bha.toml` signs the block off. Items that are not met yet are
listed in `tb/pending`.

## Hand-off views

`make views` writes the block's views for chip integration into
`build/lemur_bha/views/`, from the routed and filled database (`make final`, then
`make gds`), and checks them with `make check-views`. R13's views were written
from R13's final database and pass that check.

| file | content |
|---|---|
| lemur_bha.gds | layout, streamed by KLayout from 6_final.def with the kit's RVT, LVT and SLVT cell layouts |
| lemur_bha.lef | abstract (write_abstract_lef) |
| lemur_bha_SS.lib, _TT.lib, _FF.lib | timing model of the functional mode, one per corner |
| lemur_bha_SS.spef, _TT.spef, _FF.spef | parasitics extracted with the kit's rules |
| lemur_bha.v | final netlist, without filler, decap and tap cells |
| func.sdc, shift.sdc | constraints of both modes, as written |

The kit ships no layout for either SRAM, so both are empty cells in the GDS and
integration merges its own. The kit also has one set of extraction rules, so the
three SPEF files are equal and the corners differ only in their cells. Each
timing model is written in its own session with only that corner's Liberty
loaded, from the functional constraints without set_driving_cell, because a
driving cell on the clock port would otherwise be counted into every arc. The
models keep the constraints' derates, and their SRAM timing rests on a
typical-only view, so figures from them are estimates. `doc/integration.rst`
gives the pins, budgets, clocks, resets, supply and scan chains for the chip
team.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the plan RAM model |
| `tb/` | the self-checking top-level testbench, the four-state reset bench in `tb/four_state/`, and the list of open items (`tb/pending`) |
| `model/` | the Python reference model and its tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis settings and the Tcl stages from floorplan to the final database, the GDS and the views |
| `scripts/` | own checks for what `signoff` does not measure, and helpers of the flow |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the plan, the interface specification, the integration notes and the design review |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks are shown failing on |
