# Lemur-BHA

Lemur-BHA is the beam-hopping time-plan aligner of a regenerative 5G NR satellite
payload processor. It takes 16 beam streams from the modem, keeps each in a
512-sample circular buffer aligned by block sequence number, and plays the beams
out on 4 hop ports to the beamformer in the order and for the lengths that the
active time plan gives, with every dwell starting on a slot boundary. It is built
flat in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) with eight 256 x 128 beam-buffer
SRAMs and two 128 x 64 plan SRAMs.

![Placed layout](runs/lemur_bha_place.png)

The block is **not signed off**. It has been placed on its designed floorplan; clock
tree, routing, GDS and the full sign-off run have not been done yet.

## Targets and measured results

STATUS_TABLE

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
