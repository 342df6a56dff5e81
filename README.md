# Lemur-BHA

Lemur-BHA is the beam-hopping time-plan aligner of a regenerative 5G NR satellite
payload processor. It takes 16 beam streams from the modem, keeps each in a
512-sample circular buffer aligned by block sequence number, and plays the beams
out on 4 hop ports to the beamformer in the order and for the lengths that the
active time plan gives, with every dwell starting on a slot boundary. It is built
flat in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) with eight 256 x 128 beam-buffer
SRAMs and two 128 x 64 plan SRAMs.

![Routed layout of run R2](runs/lemur_bha_route.png)

The picture shows run R2's routed block, 218.97 x 208.44 um: logic in blue, flops
in green, the SRAMs and plan RAMs in grey and the eight regional clock gates in
red.

The block is **not signed off**. Run R2 took the frozen RTL through the whole
flow to GDS and ran the full sign-off in both modes at SS, TT and FF:
`SIGNOFF FAIL`, with 19 checks passed. Routing, DRC, LVS, parasitics and rtl also
passed; they were reported failed only because their R1 rows were still in
`signoff/pending`, and those rows are gone now. Four checks stay open: slack,
electrical, clocks and gatesim. Each stands in `signoff/pending` with R2's figure
and in the table below.

## RTL freeze

The RTL was frozen at commit 3e510a3. One change came after the freeze, with a
failing simulation as its reason: in bebd7ee `beam_ready` falls with the
synchronized core reset, one stage ahead of the region's reset stage, because a
sample offered at edge d1 + 3 of a core reset was accepted while the input was
already in reset, and lost. The outline was fixed at freeze and did not move.

| figure | freeze (3e510a3) | R2 (bebd7ee) |
|---|---|---|
| cells after synthesis | 90,205 | 90,427 (plan 48,000; the size check allows 144,000) |
| standard-cell area after synthesis | 11,148 um2 (12,502 um2 with scan flops) | 11,190 um2 (12,543 um2 with scan flops) |
| macro area | 11,798 um2 | 11,798 um2 |
| starting utilization | 56.0% | 56.1% |
| core | 214.65 x 204.12 um | 214.65 x 204.12 um |
| die | 218.97 x 208.44 um (45,642 um2, aspect 1.05) | the same |

## Targets and measured results

Each figure names the run that gave it. `runs/runs.rst` lists the runs and
`runs/` keeps their records. R2 is of RTL bebd7ee with the flow of 61ac952 (final
stage of 882b45c).

| target | limit | measured | status | run |
|---|---|---|---|---|
| cells after synthesis | plan 48,000; size check 144,000 | 90,427 | 1.9 times the plan, inside the size check | R2 |
| die area | at most 45,643 um2 | 45,642 um2 | met | R2 |
| starting utilization | 56% | 56.1% | met | R2 |
| aspect | at most 1.3 | 1.05 | met | R2 |
| hop port rate | 1 sample per cycle | 1.0 (`bench_hop_samples_per_cycle`) | met | R2 |
| beam rate | 0.5 sample per cycle | 0.5 (`bench_beam_samples_per_cycle`) | met | R2 |
| hop latency without bank conflict | at most 9 cycles | 7 (`bench_hop_latency_cycles`) | met | R2 |
| bench, design, lock, coverage, mutants | pass | pass | met | R2 |
| gate-level simulation | pass | final netlist: every test stops at the power-up reset (seed 2, a bench fault, corrected since); both netlists: the conflict test fails with seed 3 (a design fault) | missed | R2 |
| core_clk insertion | at most 350 ps | 317.3 ps at SS, 264.5 at TT, 239.2 at FF (routed, sign-off parasitics) | met | R2 |
| core_clk skew | at most 80 ps | 59.2 ps at SS, 58.4 at TT, 63.8 at FF | met | R2 |
| gate output spread | within 25 ps | 13.1 ps at SS | met | R2 |
| core_clk flops behind a regional gate | at least 75% | 85.5% of 14,385 | met | R2 |
| clock slew at the registers | 60 ps at TT | 36 of 15,276 pins over (worst 79.0 ps) | missed | R2 |
| port register windows | sign-off's | pass | met | R2 |
| SLVT cells | at most 35% | 928 of 95,501 (1.0%) | met | R2 |
| setup, func mode | 0 ps | -39.1 ps at SS (8 endpoints, TNS -123 ps) | missed at SS | R2 |
| hold, func and shift modes | 0 ps | -5.8 ps at SS, -13.2 at TT, -18.1 at FF (123 endpoints, TNS -287 ps) | missed | R2 |
| slew, capacitance, port buffers | Liberty's and 320 ps | 123 pins over 320 ps at SS (worst 378 ps); 9 scan outputs without a buffer | missed | R2 |
| static IR drop | 3% per rail | 2.72% on VDD (19.1 mV), 2.25% on VSS at 89.0 mW, TT | met | R2 |
| routing | no marker, no open | none | met | R2 |
| LVS | clean | clean | met | R2 |
| DRC | no class beyond a stock block's | pass | met | R2 |
| scan shift through every chain | pass | 18 chains, 15,276 flops | met | R2 |
| control outputs known after reset (four-state) | none unknown | none unknown | met | `make check-four-state` |
| CI time | aim 20 minutes, limit 180 | 53.5 minutes on a clean clone of 61ac952, machine shared with a detailed route | over the aim | CI |

## Open items

Every item below stands in `signoff/pending` with its figure, except where it
says otherwise. All figures are from R2.

- Setup misses by 39.1 ps at SS in the functional mode (8 endpoints, a bank's
  read status register into a hop port FIFO write enable), and hold by 18.1 ps
  at FF, 13.2 ps at TT and 5.8 ps at SS, first at the beam sequence inputs. The
  routed database had no repair of its own in R2. `flow/eco.tcl` is that stage
  now (extraction, repair, legalization of the changed cells, routing of the
  changed nets). In two trials on R2's routed database the repair worked (10
  output ports buffered, 350 cells added), but the detailed route of the 711
  changed nets stopped in iteration 2 on a flop's scan enable pin without an
  access point (DRT-1231), on a net that the repair left alone. The stage now
  lists such nets and routes them again on its next run; that has not been
  seen to finish (`runs/route_2.rst`).
- 123 pins exceed the 320 ps slew limit at SS (worst 378 ps), and nine scan
  outputs are driven straight from the last flop of their chain. The scan stitch
  and the ECO stage now buffer every output port that lacks a buffer; the slew
  misses are for the ECO stage's repair.
- 36 register clock pins are over the 60 ps clock slew limit at TT after
  routing (worst 79.0 ps), though none was over 52 ps on the tree database.
- Gate-level simulation found a fault in the design. With a bank's round-robin
  pointer left serving port 3 first (a state that random initial values reach
  and normal operation can too), two urgent beam writes hold off port 3's third
  word, and at `OUT_FIFO_DEPTH` 3 its dwell has a one-cycle gap, which the
  interface forbids. The conflict test fails on both netlists with seed 3; the
  RTL passes only because its zero start never reaches that pointer state, so
  the bench needs a directed case for it. A FIFO depth of 4 removed the gap in a
  trial copy of the RTL, at the cost of its area; a change to the start
  condition removed it too but broke the promised first-sample time. The other
  gate-level failures of R2 were the bench's: its hop check required the
  outputs to be 0 at edge d1 + 4 of the power-up reset (the interface now gives
  d1 + 5 there, because a port's gate can start closed), and its window model
  took the never-written plan copy for zeros. Both are corrected. The power-up
  part of the hop check catches a missing reset on the gate enables only by
  chance under random starts.
- Sign-off measures the IR drop at 0.70 V and passes it (2.72% on VDD); the same
  19.1 mV is 3.03% of the slow corner's 0.63 V.
- The abstract's obstructions stop at y = 207.869 um, so a 0.571 um strip along
  the north edge is open on every layer in the LEF; the block has no shapes
  there, but a top-level router could use it.
- R2 was built stage by stage in one checkout, at 8 to 12 threads, not by one
  `make signoff` from a clean checkout at a fixed thread count.
- CI takes 53.5 minutes against the 20 aimed at; global placement alone takes
  35 minutes of it.
- The synthesized design has 1.9 times the planned 48,000 cells (see
  `doc/plan.rst`, "Planned size").

## Release 1.0

Release 1.0 is commit 3a8a25d, tagged `release-1.0`. It hands over run R2 (RTL
bebd7ee, flow of 61ac952 with the final stage of 882b45c), the best routed
database so far, and it is **not signed off**: R2's verdict is `SIGNOFF FAIL`,
with slack, electrical, clocks and gatesim open as listed above and in
`signoff/pending`. Because checks remain open, `signoff run
signoff/lemur_bha.toml --release` was not run. The own checks on R2 pass: the
trunk record at SS, TT and FF, the gated share, the SLVT share, the scan shift
through all 18 chains, the four-state check and the floorplan check.

The views were written from R2's final database and pass `make check-views`:
lemur_bha.gds, lemur_bha.lef, lemur_bha.v, lemur_bha_SS.lib, lemur_bha_TT.lib,
lemur_bha_FF.lib, lemur_bha_SS.spef, lemur_bha_TT.spef, lemur_bha_FF.spef,
func.sdc and shift.sdc. The flow on this commit differs from R2's in two places
that no complete routed run has used yet: the routed-database repair stage
(`flow/eco.tcl`), which the final stage now reads, and the buffer before every
scan output in the scan stitch. A rebuild from this commit therefore does not
give R2's layout.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests; `signoff run --only lock,design,bench,coverage,mutants`; the four-state reset check and its failing input; the flow through global placement; the floorplan, scan, gated-share and SLVT checks with their failing inputs; and `signoff run --early` on the globally placed database |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stage by stage; each saves its database in `build/lemur_bha/` and runs again only when the content of its inputs changes |
| `make signoff` | the flow to GDS, then `signoff run signoff/lemur_bha.toml` (add `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`) and every own check below with sign-off's parasitics; each part runs even when another fails |
| `make views`, `make check-views`, `make check-views-bad` | the hand-off views (below), the check that each is there and not empty, and its failing input |
| `make clock-record`, `make check-clock-record-bad` | the core_clk trunk record at SS, TT and FF (trunk and gate arrivals, insertion and skew overall and per region, gate spread, gated share), and its failing input |
| `make check-scan-shift NETLIST=...`, `make check-scan-shift-bad` | a shift through every scan chain of a netlist in Icarus, and its failing inputs |
| `make check-four-state`, `make check-four-state-bad` | no control output unknown after reset, in a four-state simulation of the RTL |
| `make check-floorplan`, `check-gated-share`, `check-vt-share` | floorplan and scan targets, the gated share and the SLVT share on a database |
| `make picture`, `make picture-route` | the placed and the routed layout pictures in `runs/` |
| `python3 -m pytest model` | the reference model's own tests |

The tools the project needs are those of the machine image: Verilator, Icarus
Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3 with pytest, and the `signoff` command, which is
the project's sign-off. Only a `SIGNOFF PASS` from `signoff run
signoff/lemur_bha.toml` signs the block off. Items that are not met yet are
listed in `signoff/pending`.

## Hand-off views

`make views` writes the block's views for chip integration into
`build/lemur_bha/views/`, from the routed and filled database (`make final`, then
`make gds`), and checks them with `make check-views`. R2's views were written
from R2's final database and pass that check.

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
| `tb/` | the self-checking top-level testbench, and the four-state reset bench in `tb/four_state/` |
| `model/` | the Python reference model and its tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis settings and the Tcl stages from floorplan to the final database, the GDS and the views |
| `scripts/` | own checks for what `signoff` does not measure, and helpers of the flow |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification, the integration notes and the design review |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks are shown failing on |
