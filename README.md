# Lemur-BHA

Lemur-BHA is the beam-hopping time-plan aligner of a regenerative 5G NR satellite
payload processor. It takes 16 beam streams from the modem, keeps each in a
512-sample circular buffer aligned by block sequence number, and plays the beams
out on 4 hop ports to the beamformer in the order and for the lengths that the
active time plan gives, with every dwell starting on a slot boundary. It is built
flat in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) with eight 256 x 128 beam-buffer
SRAMs and two 128 x 64 plan SRAMs.

![Routed layout](runs/lemur_bha_route.png)

The block is **not signed off**. The first full pass (run R1) took the placed
design of run P3 through the clock tree, routing, fill and GDS and ran the whole
sign-off in both modes at SS, TT and FF: `SIGNOFF FAIL`, with 18 checks passed
and gatesim, rtl, crossings, routing, drc, lvs, parasitics, slack, clocks and
electrical failed. The crossings are listed in the configuration since and pass
on R1's netlist; every other miss stands in `signoff/pending` and in the table
below. R1's layout predates two changes that
are now on main: the bank fix that came with RTL freeze, and the floorplan with
the plan RAMs upright (run P4), without which 104 plan RAM pins could not be
routed. The next pass builds the frozen RTL on that floorplan.

## RTL freeze

The RTL is frozen at commit 3e510a3. Later RTL changes need a reason from a
report, a review or a failing test. Synthesized with the flow's settings, the
frozen RTL gives:

| figure | value |
|---|---|
| cells after synthesis | 90,205 (plan 48,000; the size check allows 144,000) |
| standard-cell area after synthesis | 11,148 um2 (12,502 um2 once the flops are scan flops) |
| macro area | 11,798 um2 (8 x 1,404.5 um2 SRAM, 2 x 280.9 um2 plan RAM) |
| tap cells | 236 um2 |
| utilization of the core | 56.0% |
| core | 214.65 x 204.12 um |
| die | 218.97 x 208.44 um (aspect 1.05) |

## Targets and measured results

Each figure names the run that gave it; `runs/runs.rst` lists the runs and
`runs/` keeps their records.

| target | limit | measured | status | run |
|---|---|---|---|---|
| cells after synthesis | plan 48,000; size check 144,000 | 90,205 at `OUT_FIFO_DEPTH` 3 (first count 87,096 at 4, 86,766 at 3) | 1.9 times the plan, inside the size check | freeze synthesis (first counts: P1) |
| starting utilization | 56% | 56.0% | met | P4 |
| aspect | at most 1.3 | 1.05 | met | P4 |
| setup WNS at SS after placement (ideal clocks, 28 ps) | no worse than -47 ps | -24.8 ps (P4: -9.3 ps) | met | P3, P4 |
| hop port rate | 1 sample per cycle | 1.0 (`bench_hop_samples_per_cycle`) | met | F3 |
| beam rate | 0.5 sample per cycle | 0.5 (`bench_beam_samples_per_cycle`) | met | F3 |
| hop latency without bank conflict | at most 9 cycles | 7 (`bench_hop_latency_cycles`) | met | F3 |
| bench, design, lock | pass | pass, 12 runs | met | F3 |
| mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 70% (14 of 20) | met | F3 |
| coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | met | F3 |
| core_clk insertion | at most 350 ps | 452.0 ps at SS, 354.2 at TT, 299.5 at FF (routed, `runs/clock_trunk.rst`) | missed | R1 |
| core_clk skew | at most 80 ps | 110.8 ps at SS, 97.2 at TT, 90.2 at FF | missed | R1 |
| clock slew at the registers, port register skew | 60 ps; the port window | 149 pins over at TT (worst 149 ps); one hop port register 0.2 ps outside the window at FF | missed | R1 |
| gate output spread | within 25 ps | 15.8 ps at SS | met | R1 |
| core_clk flops behind a regional gate | at least 75% | 85.5% of 14,385 | met | R1 |
| SLVT cells | at most 35% | 0 of 99,916 cells (`scripts/vt_share.tcl` on the final database) | met | R1 |
| setup, func mode | 0 ps | -25.9 ps at SS (11 endpoints, TNS -82 ps); +180 ps at TT, +253 ps at FF | missed at SS | R1 |
| hold, func and shift modes | 0 ps | -24.6 ps at FF (194 endpoints, TNS -979 ps), -6.4 ps at SS, -2.1 ps at TT | missed | R1 |
| setup, shift mode (100 MHz) | 0 ps | +604 ps at SS | met | R1 |
| static IR drop | 3% per rail | 2.00% on VDD, 2.01% on VSS (14 mV) at 87.5 mW, TT, fed at 20 bumps a rail | met | R1 |
| routing | no marker, no open | 816 router markers, 57 open nets (turned plan RAMs, trunk wires) | missed | R1 |
| LVS | clean | 57 opens, 7 shorts at the turned plan RAMs | missed | R1 |
| DRC | no class beyond a stock block's | 21 markers in 5 rules (M4.AUX.3, M4.W.3, M5.AUX.3, M6.W.3, M7.AUX.3) on the double-width trunk | missed | R1 |
| scan shift through every chain | pass | 18 chains, 15,276 flops, pass on R1's final netlist | met | R1 |
| control outputs known after reset (four-state) | none unknown | none unknown | met | `make check-four-state` |

## Open items

Every item below stands in `signoff/pending` with its figure, except where it
says otherwise. All figures are from R1 unless named.

- The plan RAMs lay on their side in R1, and the router could not reach 104 of
  their pins, so R1 has 57 open nets, 7 shorts and most of its 816 router
  markers there (review row R20). The floorplan on main stands them upright
  (P4, P5), where every pin is reached; it has been placed and given a clock
  tree, not yet routed.
- Setup misses by 25.9 ps at SS in the functional mode (11 endpoints, a bank's
  read register into a hop port FIFO), and hold by 24.6 ps at FF (194
  endpoints, mostly scan inputs) and by 6.4 ps at SS (inputs from the beam
  pins). The flow repaired hold against global-route parasitics only; the routed
  database needs a repair stage of its own.
- 149 register clock pins have more than the 60 ps clock slew at TT (bank read
  registers), and one hop port register lies 0.2 ps outside its port skew
  window at FF.
- 275 pins break the 320 ps slew limit at SS, and 248 input ports reach logic
  without a buffer; the placement stage buffers no ports yet.
- The clock trunk misses insertion (452.0 ps at SS against 350) and skew
  (110.8 ps against 80). The regional gates drifted 25 to 50 um from their
  taps, which the tree stage now prevents, and the pair trees are four or five
  buffers deep.
- The double-width trunk broke the kit's rules on wide wires at its bends (21
  DRC markers, 48 router markers); the trunk now keeps double spacing at the
  default width (review row R21).
- R1's layout is of the RTL before freeze, so the rtl check finds the bank fix
  missing and gate-level runs fail the errors run. The next pass builds the
  frozen RTL.
- In P5, CI's placement of the frozen RTL, one scan output misses its
  functional-mode budget by 7.6 ps (-54.6 ps against the -47 ps wanted before
  the tree): chains end where the serpentine ends, far from the scan pins.
- CI takes about 80 minutes, most of it the placement, against the 20 aimed at.
- The hand-off views have not been written from a routed database.
- The synthesized design has 1.9 times the planned 48,000 cells, mostly flops
  (15,276) with the crossbar and tag logic.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests; `signoff run --only lock,design,bench,coverage,mutants`; the four-state reset check and its failing input; the flow through placement; the floorplan, scan, gated-share and SLVT checks with their failing inputs; and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stage by stage; each saves its database in `build/lemur_bha/` and runs again only when the content of its inputs changes |
| `make signoff` | the flow to GDS, then `signoff run signoff/lemur_bha.toml` and every own check below; each part runs even when another fails |
| `make views` | the hand-off views (below) |
| `make clock-record`, `make check-clock-record-bad` | the core_clk trunk record at SS, TT and FF (insertion, skew, gate spread, gated share), and its failing input |
| `make check-scan-shift NETLIST=...`, `make check-scan-shift-bad` | a shift through every scan chain of a netlist in Icarus, and its two failing inputs |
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
`make gds`).

| file | content |
|---|---|
| lemur_bha.gds | layout, streamed by KLayout from 6_final.def with the kit's RVT and LVT cell layouts |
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
typical-only view, so figures from them are estimates. The views have not been
written from a routed database yet.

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
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks are shown failing on |
