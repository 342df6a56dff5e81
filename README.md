# Lemur-BHA

Lemur-BHA is the beam-hopping time-plan aligner of a regenerative 5G NR satellite
payload processor. It takes 16 beam streams from the modem, keeps each in a
512-sample circular buffer aligned by block sequence number, and plays the beams
out on 4 hop ports to the beamformer in the order and for the lengths that the
active time plan gives, with every dwell starting on a slot boundary. It is built
flat in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) with eight 256 x 128 beam-buffer
SRAMs and two 128 x 64 plan SRAMs.

![Placed layout](runs/lemur_bha_place.png)

The block is **not signed off**. It has been placed on its designed floorplan
(picture: run P2, cells green and blue, SRAMs grey, clock gates red); clock tree,
routing, GDS and the full sign-off run have not been done yet. The figures below
come from commits a2e3000 (F1) and 8aca307 (P2) and the runs named with them.

## Targets and measured results

Figures come from the runs named in the last column; `runs/` keeps their records.
P1 is the first placed run (RTL at depth 4, before the timing fixes in the RTL),
P2 the second (depth 3, with the crossbar and beam input fixes), F1 the function sign-off run `signoff run --only lock,design,bench,mutants` on the
committed RTL and bench.

| target | limit | measured | status | run |
|---|---|---|---|---|
| cells after synthesis | plan 48,000; size check 144,000 | 88,510 at `OUT_FIFO_DEPTH` 3 (first count 87,096 at 4, 86,766 at 3) | 1.8 times the plan, inside the size check | P2 (P1) |
| starting utilization | 56% | 56.0% (die 216.65 x 208.44 um) | met | P2 |
| aspect | at most 1.3 | 1.04 | met | P2 |
| setup WNS at SS after placement (ideal clocks, 28 ps) | no worse than -47 ps before the tree | -239 ps, TNS -8.7 ns (P1: -212 ps, -155 ns) | missed by the bank status lookup alone; every other path family within -53 ps | P2 |
| hop port rate | 1 sample per cycle | 1.0 (`bench_hop_samples_per_cycle`) | met | F1 |
| beam rate | 0.5 sample per cycle | 0.5 (`bench_beam_samples_per_cycle`) | met | F1 |
| hop latency without bank conflict | at most 9 cycles | 7 (`bench_hop_latency_cycles`) | met | F1 |
| core_clk flops behind a regional gate | at least 75% | 85.5% of 14,385 (`scripts/gated_share.tcl`) | met before the tree | P2 |
| SLVT cells | at most 35% | 0 of 89,313 (`scripts/vt_share.tcl`) | met before the tree | P2 |
| bench, design, lock | pass | pass, 12 runs | met | F1 |
| mutants | 85% of 30, 70% of 20 in control | 83% and 55% | open, in `signoff/pending` | F2 (94c23fe) |
| coverage | 90% lines and branches | not run (from RTL freeze on) | not run | |
| uncertainty 28 ps setup, 8 ps hold; port budgets | as in the limits | in `constraints/func.sdc` and `shift.sdc`; `signoff run --early` passes them | met at the early check | E1 (on P1's database) |
| core_clk insertion, skew, gate spread | 350 ps, 80 ps, 25 ps | no clock tree yet | not run | |
| hold at FF, setup at SS after routing | 0 ps | not routed yet | not run | |
| static IR drop | 3% per rail | not run | not run | |
| DRC, LVS, antennas | clean | not run | not run | |

## Open items

- Placed setup slack is -239 ps against the -47 ps wanted before the clock tree.
  Only the bank's status lookup is that far off: the arbiter's `query_beam`
  register reaches the tag compare through six buffers (`runs/placement_2.rst`).
- The bench catches 83% of the drawn mutants (bar 85%) and 55% in control logic
  (bar 70%) (`runs/function.rst`, `signoff/pending`).
- Coverage joins CI at RTL freeze, which has not been declared.
- Clock trunk and trees, hold, the shift mode, routing, GDS, IR drop, DRC and LVS
  have not been run, so most of the sign-off checks have not been judged yet.
- The synthesized design has 1.8 times the planned 48,000 cells, mostly flops
  (15,276 in P2) with their output inverters and the crossbar and tag logic.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement, the floorplan, scan, gated-share and SLVT checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stage by stage; each saves its database in `build/lemur_bha/` and runs again only when the content of its inputs changes |
| `make picture` | the layout picture in `runs/` |
| `python3 -m pytest model` | the reference model's own tests |

The tools the project needs are those of the machine image: Verilator, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Python 3
with pytest, and the `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff run signoff/lemur_bha.toml` signs the block off. Items
that are not met yet are listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the plan RAM model |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and its tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis settings and the Tcl stages (floorplan, power grid, placement, scan) |
| `scripts/` | own checks for what `signoff` does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks are shown failing on |
