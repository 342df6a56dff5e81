# Lemur-BHA

Lemur-BHA is the beam-hopping time-plan aligner of a regenerative 5G NR satellite
payload processor. It takes 16 beam streams from the modem, keeps each in a
512-sample circular buffer aligned by block sequence number, and plays the beams
out on 4 hop ports to the beamformer in the order and for the lengths that the
active time plan gives, with every dwell starting on a slot boundary. It is built
flat in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) with eight 256 x 128 beam-buffer
SRAMs and two 128 x 64 plan SRAMs.

![Routed layout of run R9](runs/lemur_bha_route.png)

The picture shows run R9's routed block (the same picture as R8's), 218.97 x
208.44 um: logic in blue, flops in green, the SRAMs and plan RAMs in grey and
the eight regional clock gates in red.

Run R9 gives **`SIGNOFF PASS`**: 28 checks passed in both modes at SS, TT and FF
(frozen, antenna, rebuilt, levels, faults and record not applicable). R9 is one
`make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` in a fresh
clone of b026065 with an empty build folder, left alone from synthesis to the
last own check (2 h 40 min; `runs/route_5.rst`). Every database it wrote, from
synthesis to the final one, equals run R8's byte for byte (the global route's
aside, by 20 bytes, with the same log), and so does every figure of its
sign-off report but the RTL simulation's run time; R8 had taken its repair
stages in place during the run (`runs/route_4.rst`). The project's own checks on R9's final database, run by
the same make call, are in the targets table below. The release run on R9's
build, `signoff run signoff/lemur_bha.toml --release`, also gives `SIGNOFF
PASS` (29 passed, the record check among them).

Since R9 the standard-cell area has come down by 518 um2 without a change of
function (f087385, `runs/area_1.rst`): synthesis maps without ABC's fanout
buffers, and each bank compares one tag slot per beam for a cut and a take.
The frozen outline now starts at 55.8%, within the specification's 56%. This
netlist has not yet been signed off; the signed-off design is still R9's.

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

| figure | freeze (3e510a3) | R3, R8 and R9 (41415ba) | area recovery (f087385) |
|---|---|---|---|
| cells after synthesis | 90,205 | 92,479 (plan 48,000; the size check allows 144,000) | 86,922 |
| standard-cell area after synthesis | 11,148 um2 (12,502 um2 with scan flops) | 11,781 um2 (12,934 um2 with scan flops) | 11,264 um2 (12,416 um2 with scan flops) |
| macro area | 11,798 um2 | 11,798 um2 | 11,798 um2 |
| starting utilization | 56.0% | 57.0% | 55.8% |
| core | 214.65 x 204.12 um | 214.65 x 204.12 um | the same |
| die | 218.97 x 208.44 um (45,642 um2, aspect 1.05) | the same | the same |

## Targets and measured results

Each figure names the run that gave it. `runs/runs.rst` lists the runs and
`runs/` keeps their records. R9 is of RTL 41415ba with the flow of b026065
(the flow of bf3eadf; `runs/route_5.rst`); its databases are R8's, byte for
byte, and its synthesis and placement are R3's.

| target | limit | measured | status | run |
|---|---|---|---|---|
| cells after synthesis | plan 48,000; size check 144,000 | 86,922 (R3, R8 and R9: 92,479) | 1.8 times the plan, inside the size check | f087385 |
| die area | at most 45,643 um2 | 45,642 um2 | met | R9 |
| starting utilization | 56% | 55.8% on the outline frozen at 56.0% (R9: 57.0%) | met at the floorplan stage of f087385; that netlist is not yet signed off | f087385 |
| aspect | at most 1.3 | 1.05 | met | R9 |
| hop port rate | 1 sample per cycle | 1.0 (`bench_hop_samples_per_cycle`) | met | R9 |
| beam rate | 0.5 sample per cycle | 0.5 (`bench_beam_samples_per_cycle`) | met | R9 |
| hop latency without bank conflict | at most 9 cycles | 7 (`bench_hop_latency_cycles`) | met | R9 |
| residual differential delay and hop guard absorbed | up to 1 us | 504 - 0.54 D samples (1.01 us at D = 16, 0.89 us at D = 128), derived from the buffer arithmetic in the Lemur-BHA plan, section Buffer depth and the delay window, and not from a run | the requirement's 512-sample buffer sets the figure, which reaches 1 us for dwells of up to 22 samples only | derived |
| bench, design, lock, coverage, mutants | pass | pass; lines 100%, branches 99.0%, mutants 93.3% (control 70%) | met | R9 |
| gate-level simulation | pass | pass (24 items) | met | R9 |
| core_clk insertion | at most 350 ps | 311.3 ps at SS, 256.2 at TT, 229.1 at FF (routed, sign-off parasitics) | met | R9 |
| core_clk skew | at most 80 ps | 64.0 ps at SS, 60.9 at TT, 61.4 at FF | met | R9 |
| gate output spread | within 25 ps | 7.6 ps at SS, 7.6 at TT, 7.8 at FF | met | R9 |
| core_clk flops behind a regional gate | at least 75% | 86.0% of 14,913 | met | R9 |
| clock slew at the registers | 60 ps at TT | 58.5 ps at worst (R3: 23 pins over, worst 79.8 ps) | met | R9 |
| port register windows | sign-off's | pass (port skew 22.2 ps) | met | R9 |
| SLVT cells | at most 35% | 930 of 97,825 (1.0%) | met | R9 |
| setup, func and shift modes | 0 ps | +0.46 ps at SS in func, +155.8 at TT, +226.6 at FF; shift +583.6 at SS | met | R9 |
| hold, func and shift modes | 0 ps | +27.1 ps at SS, +13.0 at TT, +4.0 at FF | met | R9 |
| slew, capacitance, port buffers | Liberty's and 320 ps | none over (R3: 3 pins, worst 337.2 ps); every port buffered | met | R9 |
| static IR drop | 3% per rail | 2.09% (14.6 mV) on the worse rail at 89.4 mW, TT | met | R9 |
| routing | no marker, no open | none | met | R9 |
| LVS | clean | clean | met | R9 |
| DRC | no class beyond a stock block's | pass | met | R9 |
| scan shift through every chain | pass | 18 chains, 15,804 flops | met | R9 |
| control outputs known after reset (four-state) | none unknown | none unknown | met | R9 |
| CI time | aim 20 minutes, limit 180 | 33.7 minutes on a clean clone of 57d073d with an empty HOME, beside run R11's repair stage (the run before it, on 1d69b44, failed at the floorplan check's bad case, since mended); earlier 17.2 minutes on a clean clone of 5cf6095 with an empty HOME at 12 threads, on an otherwise idle machine; 18.8 minutes on 36596e9 beside R9's synthesis and placement, 21.9 minutes on 7e34642 on an idle machine, its global placement 16.1 minutes against 13.3 in the run before (31.2 before the function checks ran beside synthesis and global placement) | within the limit; over the 20 aimed at in the latest run, as global placement's time varies | CI |

## Open items

No row stands in `tb/pending`, the one list of open items, beyond its locked
first row, which allows any item while the bench is locked. The items below
are weaknesses that no check fails. Figures are from R9 (equal to R8's) unless
another run is named.

- The netlist after the area recovery (f087385) has not been signed off.
  Its run R11 (`runs/route_6.rst`) reached setup +7.1 ps at SS after the
  repair stage, but hold at FF was 18.4 ps short on one input path, where the
  stage's second slew pass had put a large buffer after the hold repair, so
  the threshold-swap stage stopped it. Since 6a2730d the stage repairs hold
  again after that pass; on a copy of R11's database (R11c) the stage then
  routed in one attempt and read setup +10.7 ps at SS and hold +5.2 ps at FF
  with its own extraction, not sign-off's. A `make signoff` in a clean clone
  of the current commit is the next step.

- Setup at SS has +0.46 ps and hold at FF +4.0 ps of slack in sign-off, which
  leaves no room for the block-to-top difference that flat timing can show. The
  repair stages' own extraction read setup at +3.7 ps where sign-off read
  +0.46 ps.
- The worst register clock pin is 58.5 ps at TT against the 60 ps limit.
- The repair stage's detailed route stopped with DRT-1231 (a pin without
  access point) on a net that the repair did not touch, in every run from R4
  to R9, and make ran it again with every signal net rerouted. The pin's M2
  shape ends 5 nm past a global-route cell edge, so a router worker that
  begins there holds none of its access points (`runs/eco_access.rst`). Since
  bb70caf the stage also routes the nets of such pins on cells that it
  touches; on R9's rebuild (R9b) the timing part then routed in one attempt
  with no marker. The rule covers M2 pins and cell edges across x only, and
  the make-level second run stays as the fallback.
- Sign-off's power (89.4 mW) counts the macros twice over: the 29.2 mW that
  their Liberty views give, and on top of it the specification's macro power
  (3.0 mW a beam SRAM, 0.6 mW a plan RAM, 25.2 mW in all). Power and drop are
  therefore pessimistic by up to that much, and both are estimates, since the
  macros have typical views only.
- Sign-off measures the IR drop at 0.70 V and passes it (2.09%); the same
  14.6 mV is 2.32% of the slow corner's 0.63 V.
- The abstract's obstructions stop at y = 208.067 um (R9's LEF, equal to
  R8's), so a strip 0.373 um high along the north edge is open on every layer;
  the block has no shapes there, but a top-level router could use it.
- Eight mutants survive the bench (2 of 30 over all modules, 6 of 20 in
  control logic), each explained in `runs/function.rst`; the bars (85% and
  70%) are met. Since the bank change two of them fall in the bank: an
  inverted `cut_taken` (a cut in the edge of its block's first-word write
  would leave that word playing) and `cut_kept` stuck at 1 for one slot
  (`runs/area_1.rst`). The bench is locked for now, so the first needs a
  directed test at the next bench change.
- The synthesized design has 1.8 times the planned 48,000 cells (see
  `doc/plan.rst`, "Planned size").

## Releases

Release 1.0 was the hand-off of run R2, at commit 3a8a25d. Release 1.1 was
the hand-off of run R8, the first run with `SIGNOFF PASS`, built with the flow of
bf3eadf with its repair stages taken in place during the run (git tag
`release-1.1`, at b026065, where tags are kept). Release 1.2 is the hand-off of
run R9, the same design rebuilt from an empty build folder in one `make
signoff`, at commit 7e34642, which records R9's release run (git tag
`release-1.2` where tags are kept). The release run on R9's build (`signoff run
signoff/lemur_bha.toml --release`) passes with 29 checks. R9's views are the
hand-off: `make views` in R9's clone wrote them from R9's final database, and
they pass `make check-views`: lemur_bha.gds, lemur_bha.lef, lemur_bha.v,
lemur_bha_SS.lib, lemur_bha_TT.lib, lemur_bha_FF.lib, lemur_bha_SS.spef,
lemur_bha_TT.spef, lemur_bha_FF.spef, func.sdc and shift.sdc. Each equals
R8's, save the time stamps in the GDS and the parasitics' date lines, so
`doc/integration.rst`, which quotes R8's views, holds for R9's.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests; `signoff run --only lock,design,bench,coverage,mutants`; the four-state reset check and its failing input; the flow through global placement; the floorplan, scan, gated-share and SLVT checks with their failing inputs; and `signoff run --early` on the globally placed database; `.ci/run` runs it as `make ci NUM_CORES=12 SIGNOFF_JOBS=12` |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco-clock`, `eco-clock2`, `eco`, `eco-vt`, `final`, `gds` | the flow stage by stage; each saves its database in `build/lemur_bha/` and runs again only when the content of its inputs changes. On the routed database: two passes of clock leaf repair (`eco-clock`, `eco-clock2`), then port buffers, slew, setup and hold (`eco`), each routed and extracted, then threshold swaps in place on any setup path left short (`eco-vt`) |
| `make signoff` | the flow to GDS, then `signoff run signoff/lemur_bha.toml` (add `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`) and every own check below with sign-off's parasitics; each part runs even when another fails |
| `make views`, `make check-views`, `make check-views-bad` | the hand-off views (below), the check that each is there and not empty, and its failing input |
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
`make gds`), and checks them with `make check-views`. R9's views were written
from R9's final database and pass that check.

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
