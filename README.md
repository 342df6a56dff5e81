# Lemur-BHA

Lemur-BHA is the beam-hopping time-plan aligner of a regenerative 5G NR satellite
payload processor. It takes 16 beam streams from the modem, keeps each in a
512-sample circular buffer aligned by block sequence number, and plays the beams
out on 4 hop ports to the beamformer in the order and for the lengths that the
active time plan gives, with every dwell starting on a slot boundary. It is built
flat in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) with eight 256 x 128 beam-buffer
SRAMs and two 128 x 64 plan SRAMs.

![Routed layout of run R3](runs/lemur_bha_route.png)

The picture shows run R3's routed block, 218.97 x 208.44 um: logic in blue, flops
in green, the SRAMs and plan RAMs in grey and the eight regional clock gates in
red.

The block is **not signed off**. Run R3 was built by `make signoff` in a fresh
clone at 12 threads, restarted from the tree stage after four fixes to that
stage (`runs/route_3.rst`), through the repair on the routed database to GDS and
the full sign-off in both modes at SS, TT and FF: `SIGNOFF FAIL`, with 26 checks
passed and two failed. Clock slew misses at 23 of 15,804 register clock pins
(worst 79.8 ps at TT against 60 ps), and signal slew at 3 pins (worst 337 ps at
SS against 320 ps). Setup, hold, gate-level simulation, routing, DRC, LVS, IR
drop and the project's own checks pass. Both misses stand in `signoff/pending`
with R3's figures, and the repair stage has a fix for each that no complete
sign-off run has used yet.

## RTL freeze

The RTL was frozen at commit 3e510a3. Two changes came after the freeze, each
with a failing simulation as its reason. In bebd7ee `beam_ready` falls with the
synchronized core reset, one stage ahead of the region's reset stage, because a
sample offered at edge d1 + 3 of a core reset was accepted while the input was
already in reset, and lost. In 41415ba `OUT_FIFO_DEPTH` is 4 in place of 3,
because R2's gate-level conflict test gapped a dwell by one cycle: a port that
its bank's pointer has just passed can wait 4 cycles for a word, and depth 3
covers 3 (`doc/design_review.rst`, R22). The bench's conflict test now drives
that case from the ports and fails at depth 3. The outline was fixed at freeze
and did not move, so the starting utilization rose to 57.0%.

| figure | freeze (3e510a3) | R3 (41415ba) |
|---|---|---|
| cells after synthesis | 90,205 | 92,479 (plan 48,000; the size check allows 144,000) |
| standard-cell area after synthesis | 11,148 um2 (12,502 um2 with scan flops) | 12,934 um2 with scan flops |
| macro area | 11,798 um2 | 11,798 um2 |
| starting utilization | 56.0% | 57.0% |
| core | 214.65 x 204.12 um | 214.65 x 204.12 um |
| die | 218.97 x 208.44 um (45,642 um2, aspect 1.05) | the same |

## Targets and measured results

Each figure names the run that gave it. `runs/runs.rst` lists the runs and
`runs/` keeps their records. R3 is of RTL 41415ba with the flow of 1edcc81
(`runs/route_3.rst`).

| target | limit | measured | status | run |
|---|---|---|---|---|
| cells after synthesis | plan 48,000; size check 144,000 | 92,479 | 1.9 times the plan, inside the size check | R3 |
| die area | at most 45,643 um2 | 45,642 um2 | met | R3 |
| starting utilization | 56% | 57.0% on the outline frozen at 56.0% | missed after the depth change; listed as `floorplan.utilization` | R3 |
| aspect | at most 1.3 | 1.05 | met | R3 |
| hop port rate | 1 sample per cycle | 1.0 (`bench_hop_samples_per_cycle`) | met | R3 |
| beam rate | 0.5 sample per cycle | 0.5 (`bench_beam_samples_per_cycle`) | met | R3 |
| hop latency without bank conflict | at most 9 cycles | 7 (`bench_hop_latency_cycles`) | met | R3 |
| bench, design, lock, coverage, mutants | pass | pass; lines 100%, branches 99.0%, mutants 93.3% (control 70%) | met | R3 |
| gate-level simulation | pass | pass (24 items) | met | R3 |
| core_clk insertion | at most 350 ps | 312.7 ps at SS, 257.4 at TT, 230.3 at FF (routed, sign-off parasitics) | met | R3 |
| core_clk skew | at most 80 ps | 72.7 ps at SS, 63.7 at TT, 64.0 at FF | met | R3 |
| gate output spread | within 25 ps | 8.4 ps at SS, 8.3 at TT, 8.6 at FF | met | R3 |
| core_clk flops behind a regional gate | at least 75% | 86.0% of 14,913 | met | R3 |
| clock slew at the registers | 60 ps at TT | 23 of 15,804 pins over (worst 79.8 ps) | missed | R3 |
| port register windows | sign-off's | pass (port skew 24.1 ps) | met | R3 |
| SLVT cells | at most 35% | 888 of 97,914 (0.9%) | met | R3 |
| setup, func and shift modes | 0 ps | +0.42 ps at SS in func, +156.2 at TT, +226.7 at FF; shift +590.4 at SS | met | R3 |
| hold, func and shift modes | 0 ps | +30.0 ps at SS, +15.1 at TT, +2.1 at FF | met | R3 |
| slew, capacitance, port buffers | Liberty's and 320 ps | 3 pins over 320 ps at SS (worst 337.2 ps); every port buffered | missed | R3 |
| static IR drop | 3% per rail | 2.09% (14.6 mV) on the worse rail at 89.2 mW, TT | met | R3 |
| routing | no marker, no open | none | met | R3 |
| LVS | clean | clean | met | R3 |
| DRC | no class beyond a stock block's | pass | met | R3 |
| scan shift through every chain | pass | 18 chains, 15,804 flops | met | R3 |
| control outputs known after reset (four-state) | none unknown | none unknown | met | R3 |
| CI time | aim 20 minutes, limit 180 | 19.3 minutes on a clean clone of 832fec6 with an empty HOME at 12 threads, beside R8's repair stage; the function checks now run beside synthesis and global placement (31.2 minutes before, on 9063bf2) | met | CI |

## Open items

The first two items stand in `signoff/pending` with their figures, and the
utilization as `floorplan.utilization`. The others are weaknesses that no check
fails. All figures are from R3.

- 23 register clock pins are over the 60 ps clock slew limit at TT (worst
  79.8 ps, `beam_input[13].beam_in.wake`). They hang on two leaves of the
  ungated tree that the repair stage had already stepped up to BUFx24, whose
  registers (beam wake and stall flags, the status sender, the bank arbiters)
  lie far apart in the central band. The repair stage now halves such a leaf
  by location with a copy of its buffer. On R3's repaired database that split 8
  leaves and brought the worst pin from 82.9 ps to 54.4 ps at SS, estimated for
  the changed nets. In trial R4 on R3's routed database the split worked (13
  leaves, 54.3 ps at SS, estimated), but the detailed route stopped on a pin
  without access point (DRT-1231) and its retry in the same session did not
  route. The stage now lists such nets and stops, and make runs it again: in
  R5 the first run stopped on the same pin and listed it, and the second run
  was not seen to finish (`runs/route_3.rst`).
- 3 pins are over the 320 ps slew limit at SS (worst 337.2 ps, one a scan
  input), in both modes. The repair stage fixed slew before its 1,072 hold
  buffers went in; it now repairs slew again after them, with 10% margin (72
  misses and 122 buffers in R4), which no sign-off run has used yet.
- Setup at SS has +0.42 ps and hold at FF +2.1 ps of slack, which leaves no room
  for the block-to-top difference that flat timing can show.
- The starting utilization is 57.0%, against the 56% that sized the outline at
  freeze. The locked die area holds the die, and `OUT_FIFO_DEPTH` 4 (a design
  fault, review R22) added 391 um2 of cells. `scripts/check_floorplan.py` lists
  it as `floorplan.utilization` and does not count it while that row stands.
- Sign-off's power (89.2 mW) counts the macros twice over: the 29.2 mW that
  their Liberty views give, and on top of it the specification's macro power
  (3.0 mW a beam SRAM, 0.6 mW a plan RAM, 25.2 mW in all). Power and drop are
  therefore pessimistic by up to that much, and both are estimates, since the
  macros have typical views only.
- Sign-off measures the IR drop at 0.70 V and passes it (2.09%); the same
  14.6 mV is 2.32% of the slow corner's 0.63 V.
- The abstract's obstructions stop at y = 208.031 um (R3's LEF), so a strip
  0.409 um high along the north edge is open on every layer; the block has no
  shapes there, but a top-level router could use it.
- The synthesized design has 1.9 times the planned 48,000 cells (see
  `doc/plan.rst`, "Planned size").

## Release 1.0

Release 1.0 hands over run R3 (RTL 41415ba, flow of 1edcc81), the best routed
database so far, built by `make signoff` in a fresh clone at 12 threads. It
is **not signed off**: R3's verdict is `SIGNOFF FAIL`, with clocks and electrical
open as listed above and in `signoff/pending`. Because checks remain open,
`signoff run signoff/lemur_bha.toml --release` was not run. The own checks on R3
pass: the trunk record at SS, TT and FF, the gated share, the SLVT share, the
scan shift through all 18 chains, the four-state check and the floorplan check
with its one listed miss. The tag `release-1.0` (3a8a25d) marks the earlier
hand-off of run R2, which this one replaces.

`make views` wrote the views from R3's final database, and they pass `make
check-views`: lemur_bha.gds, lemur_bha.lef, lemur_bha.v, lemur_bha_SS.lib,
lemur_bha_TT.lib, lemur_bha_FF.lib, lemur_bha_SS.spef, lemur_bha_TT.spef,
lemur_bha_FF.spef, func.sdc and shift.sdc. The repair stage on this commit
differs from R3's (a second slew repair and the split of slow clock leaves), so
a rebuild from this commit does not give R3's layout.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests; `signoff run --only lock,design,bench,coverage,mutants`; the four-state reset check and its failing input; the flow through global placement; the floorplan, scan, gated-share and SLVT checks with their failing inputs; and `signoff run --early` on the globally placed database; `.ci/run` runs it as `make ci NUM_CORES=12 SIGNOFF_JOBS=12` |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco-clock`, `eco-clock2`, `eco`, `eco-vt`, `final`, `gds` | the flow stage by stage; each saves its database in `build/lemur_bha/` and runs again only when the content of its inputs changes. On the routed database: two passes of clock leaf repair (`eco-clock`, `eco-clock2`), then port buffers, slew, setup and hold (`eco`), each routed and extracted, then threshold swaps in place on any setup path left short (`eco-vt`) |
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
`make gds`), and checks them with `make check-views`. R3's views were written
from R3's final database and pass that check.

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
