#!/usr/bin/env python3
"""Holds a floorplanned or placed Lemur-BHA database and the flow's settings to the floorplan and scan targets."""

import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PASSED = "no target missed beyond tb/pending"

# Targets of the specification
START_UTILIZATION = 0.56
MAX_ASPECT = 1.3
CHAINS = {chain: "core_clk" for chain in range(16)} | {16: "tod_clk", 17: "ring_clk"}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
SRAM_ORIENTATIONS = {"north": ("R180", "MX"), "south": ("MY", "R0")}
PLAN_ORIENTATIONS = ("MY", "R0")


def settings():
    """The flow's Tcl settings, one 'set name value' a line."""
    found = {}
    for line in (ROOT / "flow" / "settings.tcl").read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(\S+)", line)
        if match:
            value = match[2]
            found[match[1]] = float(value) if re.fullmatch(r"[-\d.]+", value) else value
    return found


class Check:
    def __init__(self):
        self.failures = []
        self.pending = []

    def expect(self, condition, message, key=None):
        if not condition:
            self.failures.append((key, message))
        return condition


def pending_rows():
    """This script's rows in tb/pending (keys floorplan.*), key to reason."""
    path = Path(os.environ.get("PENDING_FILE", ROOT / "tb" / "pending"))
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("floorplan."):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def micron(block, value):
    return value / block.getDb().getTech().getDbUnitsPerMicron()


def edge_of(block, box):
    die = block.getDieArea()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_outline(block, flow, check):
    die, core = block.getDieArea(), block.getCoreArea()
    aspect = max(die.dx() / die.dy(), die.dy() / die.dx())
    check.expect(aspect <= MAX_ASPECT, f"outline: die aspect {aspect:.3f} is over {MAX_ASPECT}")
    for name, box in (("die", die), ("core", core)):
        size = (micron(block, box.dx()), micron(block, box.dy()))
        frozen = (flow[f"{name}_width"], flow[f"{name}_height"])
        check.expect(all(abs(a - b) < 1e-3 for a, b in zip(size, frozen)),
                     f"outline: {name} is {size[0]:.2f} x {size[1]:.2f} um, not the frozen {frozen[0]:.2f} x {frozen[1]:.2f}")
    check.expect(flow["core_utilization"] == START_UTILIZATION,
                 f"outline: the flow sizes the core for {flow['core_utilization']}, not {START_UTILIZATION}")
    start = odb.dbDoubleProperty_find(block, "start_utilization")
    if check.expect(start is not None, "outline: the database does not record its starting utilization"):
        value = start.getValue()
        # The outline was sized at freeze for this figure, so a later netlist
        # may start below it but never above.
        check.expect(round(100 * value, 1) <= 100 * START_UTILIZATION,
                     f"outline: starting utilization {100 * value:.1f}% is over {100 * START_UTILIZATION:.1f}%",
                     key="floorplan.utilization")
        print(f"outline: starting utilization {100 * value:.2f}%")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    now = area / (core.dx() * core.dy())
    print(f"outline: die {micron(block, die.dx()):.2f} x {micron(block, die.dy()):.2f} um, aspect {aspect:.3f}, "
          f"utilization now {100 * now:.1f}%")


def check_keepouts(block, flow, check):
    halo = round(flow["macro_halo"] * block.getDb().getTech().getDbUnitsPerMicron())
    rows = [row.getBBox() for row in block.getRows()]
    for macro in (inst for inst in block.getInsts() if inst.getMaster().isBlock()):
        box = macro.getBBox()
        near = [row for row in rows if row.xMin() < box.xMax() + halo - 1 and row.xMax() > box.xMin() - halo + 1
                and row.yMin() < box.yMax() + halo - 1 and row.yMax() > box.yMin() - halo + 1]
        check.expect(not near, f"keep-out: {len(near)} rows reach into the halo of {macro.getName()}")


def check_band(block, flow, check):
    """Cell density in the central band, between the SRAM rows' halos and as far east as the rows reach."""
    halo = round(flow["macro_halo"] * block.getDb().getTech().getDbUnitsPerMicron())
    srams = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
    middle = (block.getCoreArea().yMin() + block.getCoreArea().yMax()) / 2
    if not check.expect(srams, "band: the SRAMs that bound the central band are missing"):
        return
    bottom = max(box.yMax() for box in srams if box.yMax() < middle) + halo
    top = min(box.yMin() for box in srams if box.yMin() > middle) - halo
    left = block.getCoreArea().xMin()
    right = max(box.xMax() for box in srams) + halo
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED")]
    if not cells or all(inst.getMaster().getName().startswith("TAPCELL") for inst in cells):
        print("band: no cells are placed yet")
        return
    area = 0
    for inst in cells:
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        if left <= x < right and bottom <= y < top:
            area += box.getDX() * box.getDY()
    density = area / ((right - left) * (top - bottom))
    check.expect(density <= flow["central_band_density"],
                 f"band: the central band is {100 * density:.1f}% full, over {100 * flow['central_band_density']:.0f}%")
    print(f"band: {100 * density:.1f}% of the central band is filled")


def check_pins(block, check):
    order = {"beam": [], "hop": []}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not check.expect(boxes, f"pins: {name} is not placed"):
            continue
        box = boxes[0]
        edge = edge_of(block, box)
        layer = box.getTechLayer().getName()
        wanted = "west" if name.startswith("beam_") else "east" if name.startswith("hop_") else "south"
        check.expect(edge == wanted, f"pins: {name} is on the {edge} edge, not the {wanted}")
        check.expect(edge not in EDGE_LAYERS or layer in EDGE_LAYERS[edge], f"pins: {name} is on {layer}")
        index = re.search(r"\[(\d+)\]", name)
        if name.startswith("beam_") and index:
            width = {"beam_iq": 32, "beam_seq": 16}.get(name.split("[")[0], 1)
            order["beam"].append((int(index[1]) // width, box.yMin(), name))
        elif name.startswith("hop_") and index:
            width = 32 if name.startswith("hop_iq") else 1
            order["hop"].append((int(index[1]) // width, box.yMin(), name))
    for group, pins in order.items():
        for lower, upper in ((a, b) for a in pins for b in pins if a[0] < b[0] and a[1] < b[1]):
            check.expect(False, f"pins: {lower[2]} lies south of {upper[2]}, but {group} {lower[0]} is north of {group} {upper[0]}")
            break


def sram_index(inst, pattern):
    match = re.search(pattern + r"\\?\[(\d+)", inst.getName())
    return int(match[1]) if match else None


def pin_centre(inst, name):
    iterm = inst.findITerm(name)
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def check_macros(block, flow, check):
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    srams = {sram_index(inst, "bank_slice"): inst for inst in block.getInsts()
             if inst.getMaster().getName() == "fakeram_256x128"}
    if not check.expect(sorted(srams) == list(range(8)), f"macros: SRAM banks found: {sorted(srams)}"):
        return
    middle = (block.getCoreArea().yMin() + block.getCoreArea().yMax()) / 2
    for pair in range(4):
        row = "north" if pair < 2 else "south"
        west, east = srams[2 * pair], srams[2 * pair + 1]
        check.expect((west.getOrient(), east.getOrient()) == SRAM_ORIENTATIONS[row],
                     f"macros: pair {pair} is {west.getOrient()}/{east.getOrient()}, not {'/'.join(SRAM_ORIENTATIONS[row])}")
        in_row = all((inst.getBBox().yMin() > middle) == (row == "north") for inst in (west, east))
        check.expect(in_row, f"macros: pair {pair} is not in the {row} row")
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        check.expect(abs(channel - flow["pair_channel"]) < 0.1,
                     f"macros: the channel of pair {pair} is {channel:.2f} um, not {flow['pair_channel']}")
        for inst, side in ((west, 1), (east, -1)):
            data_x = pin_centre(inst, "rd_out[0]")[0]
            centre_x = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
            check.expect((data_x - centre_x) * side > 0, f"macros: {inst.getName()} has its pins away from the channel")
            address_y = pin_centre(inst, "addr_in[0]")[1]
            data_y = pin_centre(inst, "rd_out[0]")[1]
            check.expect((address_y - data_y) * (1 if row == "south" else -1) > 0,
                         f"macros: {inst.getName()} has its address pins away from the central band")
    plans = {sram_index(inst, "plan_copy"): inst for inst in block.getInsts()
             if inst.getMaster().getName() == "fakeregfile_128x64"}
    if not check.expect(sorted(plans) == [0, 1], f"macros: plan RAM copies found: {sorted(plans)}"):
        return
    halo = flow["macro_halo"] * dbu
    gap_left = srams[1].getBBox().xMax() + halo
    gap_right = srams[2].getBBox().xMin() - halo
    row_bottom = srams[0].getBBox().yMin()
    for copy, side in ((0, 1), (1, -1)):
        plan = plans[copy]
        box = plan.getBBox()
        check.expect(plan.getOrient() == PLAN_ORIENTATIONS[copy],
                     f"macros: plan RAM {copy} is {plan.getOrient()}, not {PLAN_ORIENTATIONS[copy]}")
        check.expect(gap_left <= box.xMin() and box.xMax() <= gap_right,
                     f"macros: plan RAM {copy} is not in the gap between the north pairs")
        check.expect(abs(box.yMin() - row_bottom) < 0.1 * dbu,
                     f"macros: plan RAM {copy} is not level with the north SRAM row")
        pin_x = pin_centre(plan, "rdata_out[0]")[0]
        centre_x = (box.xMin() + box.xMax()) / 2
        check.expect((pin_x - centre_x) * side > 0, f"macros: plan RAM {copy} has its pins away from the channel")
    channel = (plans[1].getBBox().xMin() - plans[0].getBBox().xMax()) / dbu
    check.expect(abs(channel - flow["pair_channel"]) < 0.1,
                 f"macros: the channel between the plan RAMs is {channel:.2f} um, not {flow['pair_channel']}")


def clock_root(net, seen=None):
    bterms = list(net.getBTerms())
    if bterms:
        return bterms[0].getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
            inputs = [other for other in driver.getITerms() if other.isInputSignal() and other.getNet()
                      and other.getMTerm().getName() in ("CLK", "A")]
            return clock_root(inputs[0].getNet()) if inputs else ""
    return ""


def reach(net):
    """Ports and scan inputs that a net reaches, through the buffers and inverters that repair added."""
    ports, flops, waiting, seen = set(), [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports |= {bterm.getName() for bterm in net.getBTerms()}
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if pin == "SI":
                flops.append(inst)
            elif iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "INV")):
                waiting += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
    return ports, flops


def check_chains(block, check):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "DFF"))]
    plain = [flop.getName() for flop in flops if not flop.getMaster().getName().startswith("SDFH")]
    check.expect(not plain, f"scan: {len(plain)} flops have no scan twin, {plain[:3]}")
    chained = set()
    for chain, clock in CHAINS.items():
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        members = []
        while net is not None:
            outs, loads = reach(net)
            if f"scan_out[{chain}]" in outs:
                break
            loads = [flop for flop in loads if flop.getName() not in chained]
            if not loads:
                net = None
                break
            flop = loads[0]
            chained.add(flop.getName())
            members.append(flop)
            net = flop.findITerm("QN").getNet()
        if not check.expect(net is not None and members, f"scan: chain {chain} does not run from scan_in to scan_out"):
            continue
        clocks = {clock_root(flop.findITerm("CLK").getNet()) for flop in members}
        check.expect(clocks == {clock}, f"scan: chain {chain} is clocked by {sorted(clocks)}, not {clock}")
        check.expect("first_stage" not in members[-1].getName(),
                     f"scan: chain {chain} ends on the synchronizer stage {members[-1].getName()}")
        print(f"scan: chain {chain}: {len(members)} flops on {clock}")
    missing = len(flops) - len(chained)
    check.expect(missing == 0, f"scan: {missing} flops are on no chain")


def check_layers(block, flow, check):
    limits = tomllib.loads((ROOT / "signoff" / "lemur_bha.limits.toml").read_text())["routing"]
    top_signal = flow["signal_layers"].split("-")[1]
    check.expect(top_signal == limits["top_layer"],
                 f"layers: the flow routes signals up to {top_signal}, the specification to {limits['top_layer']}")
    check.expect(flow["supply_top_layer"] == limits["top_supply_layer"],
                 f"layers: the grid tops out on {flow['supply_top_layer']}, not {limits['top_supply_layer']}")
    tech = block.getDb().getTech()
    top_level = tech.findLayer(limits["top_layer"]).getRoutingLevel()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                check.expect(layer.getRoutingLevel() <= top_level,
                             f"layers: pin {bterm.getName()} is on {layer.getName()}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                supply_layers |= {box.getTechLayer().getName() for box in swire.getWires() if not box.isVia()}
    check.expect({"M8", "M9"} <= supply_layers, f"layers: the grid has no straps on {sorted({'M8', 'M9'} - supply_layers)}")


def main(database):
    flow = settings()
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    check = Check()
    for step in (check_outline, check_keepouts, check_band, check_macros, check_layers):
        step(block, flow, check)
    check_pins(block, check)
    check_chains(block, check)

    # A listed miss is printed and not counted, and a row with no miss under
    # it fails, as in sign-off's own pending list.
    rows = pending_rows()
    failed_keys = {key for key, _ in check.failures}
    missed = []
    for key, message in check.failures:
        if key in rows:
            print(f"PENDING {message} ({key}: {rows[key]})")
        else:
            missed.append(message)
    for key in sorted(set(rows) - failed_keys):
        missed.append(f"pending: nothing fails under {key}, remove the row")
    for message in missed:
        print(f"FAIL {message}")
    print(f"{database}: {f'{len(missed)} targets missed' if missed else PASSED}")


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        # The odb module exists only inside OpenROAD's own Python, which
        # does not pass on an exit code: the verdict is its last line.
        if len(sys.argv) != 2:
            sys.exit("usage: check_floorplan.py DATABASE")
        environment = dict(os.environ, CHECK_FLOORPLAN_DATABASE=str(Path(sys.argv[1]).resolve()))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-python", "-exit", __file__],
                                env=environment, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if not line.startswith("[WARNING ORD-0039]")]
        print("\n".join(lines), file=sys.stdout)
        print(result.stderr, file=sys.stderr, end="")
        sys.exit(0 if lines and lines[-1].endswith(PASSED) else 1)
    main(os.environ["CHECK_FLOORPLAN_DATABASE"])
