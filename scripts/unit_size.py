#!/usr/bin/env python3
"""Cells and flops by unit, from a synthesis that keeps the hierarchy, printed as the plan's table."""

import argparse
import io
import json
import os
import re
import subprocess
import sys
import tarfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Units of the plan and the modules that make them, as the top instantiates
# them; wrappers inside a unit count with that unit.
UNITS = [
    ("beam input", ["bha_beam_in"]),
    ("beam bank with its SRAM", ["bha_bank"]),
    ("bank arbiter", ["bha_bank_arbiter"]),
    ("port reader", ["bha_port_reader"]),
    ("read crossbar", ["bha_crossbar"]),
    ("output port", ["bha_hop_port"]),
    ("time-plan sequencer", ["bha_sequencer"]),
    ("plan RAM", ["bha_plan_ram"]),
    ("tod receiver and its core side", ["bha_tod_rx", "bha_event_rx"]),
    ("ring node, configuration and status crossings", ["bha_ring_node", "bha_config_rx", "bha_status_tx"]),
    ("regional clock gate", ["bha_clock_gate"]),
    ("reset synchronizer", ["bha_reset_sync"]),
]
TOP = "lemur_bha"
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO = re.compile(r"^fake(ram|regfile)_")


def base_name(module):
    """Module name without the escape and the parameter suffix that synthesis adds."""
    name = module.lstrip("\\")
    name = re.sub(r"^\$paramod\$[0-9a-f]+\\", "", name)
    name = re.sub(r"^\$paramod\\", "", name)
    return re.split(r"[\\$]", name)[0]


def synthesize(revision, work, threads):
    source = work / "source"
    source.mkdir(parents=True, exist_ok=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", revision, "rtl", "flow/config.mk", "constraints", "Makefile"],
                             check=True, capture_output=True).stdout
    tarfile.open(fileobj=io.BytesIO(archive)).extractall(source, filter="data")

    # The flow's own list of cells that synthesis may not use
    makefile = (source / "Makefile").read_text()
    match = re.search(r"^DONT_USE_CELLS\s*:=\s*(.+)$", makefile, re.M)
    if not match:
        raise SystemExit(f"no DONT_USE_CELLS in the Makefile of {revision}")

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    # The archive keeps the commit's file dates, so the earlier results go first.
    results = work / "results/asap7/lemur_bha/base"
    netlist = results / "1_2_yosys.v"
    for stale in (results / "1_1_yosys_canonicalize.rtlil", netlist):
        stale.unlink(missing_ok=True)
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={source}/flow/config.mk", f"WORK_HOME={work}", f"PROJECT_ROOT={source}",
               f"NUM_CORES={threads}", f"DONT_USE_CELLS={match[1].strip()}",
               f"SYNTH_SCRIPT={ROOT}/scripts/unit_size.tcl", str(netlist)]
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    with open(work / "unit_size.log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT, env=environment)
    return work / "reports/asap7/lemur_bha/base/unit_size_stat.json"


def module_counts(report):
    """Cells, flops and standard-cell area of every module, its submodules included, and the submodule instances."""
    text = report.read_text()
    modules = json.loads(text[text.index("{"):])["modules"]
    names = {name.lstrip("\\"): name for name in modules}
    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        cells = flops = 0
        local_area = modules[names[name]]["area"]
        child_area = 0.0
        children = {}
        macros = plain = 0
        for cell_type, count in modules[names[name]]["num_cells_by_type"].items():
            cell_type = cell_type.lstrip("\\")
            if cell_type in names:
                cells += count * total(cell_type)[0]
                flops += count * total(cell_type)[1]
                child_area += count * total(cell_type)[2]
                local_area -= count * modules[names[cell_type]]["area"]
                children[cell_type] = children.get(cell_type, 0) + count
            elif MACRO.match(cell_type):
                cells += count
                macros += count
            else:
                cells += count
                flops += count if FLOP.match(cell_type) else 0
                plain += count
        # Area counts standard cells only, and only the wrappers hold macros.
        if macros and plain:
            raise SystemExit(f"{name} holds macros beside standard cells")
        totals[name] = (cells, flops, child_area + (0.0 if macros else local_area), children)
        return totals[name]

    total(TOP)
    return totals


def table(totals, revision):
    rows = []
    counted_cells = counted_flops = counted_area = 0
    children = totals[TOP][3]
    units = {module: unit for unit, modules in UNITS for module in modules}
    strays = [child for child in children if base_name(child) not in units]
    if strays:
        raise SystemExit(f"modules under {TOP} that no unit claims: {', '.join(strays)}")
    for unit, modules in UNITS:
        count = cells = flops = area = 0
        for child, number in children.items():
            if base_name(child) in modules:
                count += number if base_name(child) == modules[0] else 0
                cells += number * totals[child][0]
                flops += number * totals[child][1]
                area += number * totals[child][2]
        if not cells:
            raise SystemExit(f"no cells found for {unit} ({', '.join(modules)})")
        rows.append((unit, ", ".join(f"``{module}``" for module in modules), count, cells, flops, area))
        counted_cells += cells
        counted_flops += flops
        counted_area += area

    design_cells, design_flops, design_area, _ = totals[TOP]
    rows.append(("top level (reset stages, gate enables)", f"``{TOP}``", 1,
                 design_cells - counted_cells, design_flops - counted_flops, design_area - counted_area))

    lines = [f".. Generated by scripts/unit_size.py from {revision}", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 34 28 8 10 10 10", "",
             "   * - unit", "     - module", "     - count", "     - cells", "     - flops", "     - cell area (um2)"]
    for unit, modules, count, cells, flops, area in rows:
        lines += [f"   * - {unit}", f"     - {modules}", f"     - {count}", f"     - {cells:,}", f"     - {flops:,}",
                  f"     - {area:,.0f}"]
    lines += ["   * - total", "     -", "     -", f"     - {design_cells:,}", f"     - {design_flops:,}",
              f"     - {design_area:,.0f}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", default="HEAD", help="commit whose RTL is synthesized")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "unit_size")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", type=Path, help="stat JSON of an earlier run, instead of synthesizing")
    arguments = parser.parse_args()

    revision = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", arguments.revision],
                              check=True, capture_output=True, text=True).stdout.strip()
    report = arguments.report or synthesize(revision, arguments.work.resolve(), arguments.threads)
    print(table(module_counts(report), revision))


if __name__ == "__main__":
    sys.exit(main())
