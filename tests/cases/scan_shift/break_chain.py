#!/usr/bin/env python3
"""Copy of a netlist with one scan fault, for the scan shift check to find."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift  # noqa: E402


def pin_span(text, instance, pin):
    """Start and end of the net inside .PIN( ... ) of one instance."""
    name = re.escape(instance) + (r"\s" if instance.startswith("\\") else r"\b")
    head = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M)
    if head is None:
        sys.exit(f"instance {instance} not found")
    end = text.index(";", head.end())
    connection = re.compile(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)").search(text, head.end(), end)
    if connection is None:
        sys.exit(f"{instance} has no pin {pin}")
    return connection.start(1), connection.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["enable_low", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    arguments = parser.parse_args()

    # Chains of the good netlist
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    netlist, cells, _, connectivity = scan_shift.read_design(arguments.netlist, "lemur_bha", flow_home)
    chains, problems, _, _ = scan_shift.trace_chains(netlist, cells, connectivity, "scan_in", "scan_out")
    problems = connectivity.problems + problems
    if problems:
        sys.exit(f"the chains of {arguments.netlist} do not trace cleanly, so it makes no base: {problems[0]}")
    flops = next(chain["flops"] for chain in chains if chain["index"] == arguments.chain)
    text = Path(arguments.netlist).read_text()

    # One flop mid-chain that captures its functional input in shift
    if arguments.fault == "enable_low":
        victim = flops[len(flops) // 2]
        start, end = pin_span(text, victim, "SE")
        text = text[:start] + "1'b0" + text[end:]
        print(f"Chain {arguments.chain}: SE of {victim} (stage {len(flops) // 2}) tied low")

    # Two stages that trade scan inputs, which cuts a loop out of the chain
    else:
        first, second = flops[100], flops[200]
        first_span = pin_span(text, first, "SI")
        second_span = pin_span(text, second, "SI")
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        for (start, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            text = text[:start] + net + text[end:]
        print(f"Chain {arguments.chain}: scan inputs of stages 100 and 200 ({first}, {second}) swapped")

    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
