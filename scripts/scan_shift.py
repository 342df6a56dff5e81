#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MODELS = PROJECT / "scripts" / "scan_shift_models.v"


class CheckError(Exception):
    pass


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Precedence from low to high: OR, AND, XOR, inversion
    def parse_or():
        left = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = ("or", left, parse_and())
        return left

    def parse_and():
        left = parse_xor()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not (token[0] in ("var", "const") or token in (("op", "("), ("op", "!"))):
                return left
            left = ("and", left, parse_xor())

    def parse_xor():
        left = parse_unary()
        while peek() == ("op", "^"):
            take()
            left = ("xor", left, parse_unary())
        return left

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        token = take()
        if token[0] in ("var", "const"):
            node = token
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced Liberty function: {text}")
        else:
            raise CheckError(f"cannot read Liberty function: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise CheckError(f"cannot read Liberty function: {text}")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flop = None
        self.latch = False
        self.gate_clock_pin = None
        self.own_model = False


LIBERTY_LINE = re.compile(
    r"^\s*(?:(cell|pin|ff|latch)\s*\(([^)]*)\)|(direction|function|next_state|clocked_on|clear|preset"
    r"|clock_gate_clock_pin)\s*:\s*\"?([^\";]*)\"?\s*;)")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        depth = 0
        group_depth = {}
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = LIBERTY_LINE.match(line)
                if match:
                    group, argument, attribute, value = match.groups()
                    if group == "cell":
                        name = argument.strip().strip('"')
                        cell = Cell(name) if name in wanted and name not in cells else None
                        if cell:
                            cells[name] = cell
                        group_depth["cell"] = depth
                    elif cell is None:
                        pass
                    elif group == "pin":
                        pin = argument.strip().strip('"')
                        group_depth["pin"] = depth
                    elif group == "ff":
                        state, inverse = [part.strip() for part in argument.split(",")]
                        cell.flop = {"state": state, "inverse": inverse}
                        group_depth["ff"] = depth
                    elif group == "latch":
                        cell.latch = True
                    elif attribute == "direction" and pin:
                        cell.pins[pin] = value.strip()
                    elif attribute == "function" and pin:
                        cell.functions[pin] = parse_function(value)
                    elif attribute == "clock_gate_clock_pin" and pin and value.strip() == "true":
                        cell.gate_clock_pin = pin
                    elif attribute in ("next_state", "clocked_on", "clear", "preset") and cell.flop is not None \
                            and depth == group_depth.get("ff", -1) + 1:
                        cell.flop[attribute] = parse_function(value)
                depth += line.count("{") - line.count("}")
                if pin and depth <= group_depth.get("pin", -1):
                    pin = None
    return cells


def liberty_files(flow_home, suffixes):
    library = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for vt in sorted(suffixes):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {vt} Liberty file in {library}")
            files.append(found[0])
    return files


def read_own_models():
    cells = {}
    text = MODELS.read_text()
    for name, body in re.findall(r"^module\s+(\w+)\s*\([^)]*\);(.*?)^endmodule", text, re.S | re.M):
        cell = Cell(name)
        cell.own_model = True
        for direction, names in re.findall(r"^\s*(input|output)\s*(?:\[[^\]]*\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                cell.pins[port.strip()] = direction
        cells[name] = cell
    return cells


# Netlist

NETLIST_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S)",
                           re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.aliases = []


def parse_netlist(path, top):
    tokens = [token for token in NETLIST_TOKEN.findall(Path(path).read_text()) if token]
    netlist = Netlist()
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"netlist: expected '{value}' but found '{tokens[position]}' (token {position})")
        position += 1

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def read_range():
        if tokens[position] != "[":
            return None
        expect("[")
        msb = int(take())
        expect(":")
        lsb = int(take())
        expect("]")
        return msb, lsb

    def bits(name, select):
        if select is not None:
            return [f"{name}[{index}]" for index in select]
        if name in netlist.widths:
            msb, lsb = netlist.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def read_reference():
        token = take()
        if token == "{":
            result = []
            while True:
                result += read_reference()
                separator = take()
                if separator == "}":
                    return result
                if separator != ",":
                    raise CheckError(f"netlist: bad concatenation near token {position}")
        match = re.fullmatch(r"(\d+)'([bBdDhHoO])([0-9a-fA-FxXzZ_]+)", token)
        if match:
            width = int(match.group(1))
            digits = match.group(3).replace("_", "")
            if re.search("[xXzZ]", digits):
                return [f"1'b{digits[-1].lower()}"] * width
            value = int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[match.group(2).lower()])
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            raise CheckError(f"netlist: unexpected '{token}' near token {position}")
        if tokens[position] == "[":
            expect("[")
            high = int(take())
            low = high
            if tokens[position] == ":":
                expect(":")
                low = int(take())
            expect("]")
            step = -1 if high >= low else 1
            return bits(token, range(high, low + step, step))
        return bits(token, None)

    modules = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise CheckError(f"netlist: expected a module but found '{tokens[position]}'")
        expect("module")
        name = take()
        modules += 1
        if name != top:
            raise CheckError(f"netlist: module {name} is not {top}; only a flat netlist can be read")
        netlist.module = name
        expect("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                netlist.port_order.append(token)
        expect(")")
        expect(";")
        while tokens[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = read_range()
                while True:
                    name = take()
                    if width:
                        netlist.widths[name] = width
                    if keyword != "wire":
                        netlist.ports[name] = (keyword, width)
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = read_reference()
                expect("=")
                right = read_reference()
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign of unequal widths near token {position}")
                netlist.aliases += list(zip(left, right))
            else:
                instance = take()
                connections = {}
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = take()
                    expect("(")
                    connections[pin] = [] if tokens[position] == ")" else read_reference()
                    expect(")")
                expect(")")
                expect(";")
                netlist.instances.append((keyword, instance, connections))
        expect("endmodule")
    if modules != 1 or netlist.module is None:
        raise CheckError(f"netlist: no module {top}")
    return netlist


# Connectivity

class Connectivity:
    def __init__(self, netlist, cells):
        self.parent = {}
        for left, right in netlist.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.sinks = {}
        self.drivers = {}
        self.problems = []
        self.port_bits = {}
        for name, (direction, width) in netlist.ports.items():
            for bit in self.port_bit_names(name, width):
                self.port_bits.setdefault(self.find(bit), []).append((direction, bit))
        for cell_name, instance, connections in netlist.instances:
            cell = cells[cell_name]
            for pin, nets in connections.items():
                if pin not in cell.pins:
                    raise CheckError(f"{instance}: {cell_name} has no pin {pin}")
                for index, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    net = self.find(net)
                    if cell.pins[pin] == "output":
                        if net in self.drivers:
                            label = ", ".join(bit for _, bit in self.port_bits.get(net, [])) or f"net {net}"
                            first = self.drivers[net]
                            self.problems.append(f"{label} has two drivers: {first[0].name} {first[1]} and "
                                                 f"{cell_name} {instance}")
                        else:
                            self.drivers[net] = (cell, instance, pin_bit)
                    else:
                        self.sinks.setdefault(net, []).append((cell, instance, pin_bit))
        self.pin_nets = {instance: connections for _, instance, connections in netlist.instances}

    @staticmethod
    def port_bit_names(name, width):
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def net_of(self, instance, pin):
        nets = self.pin_nets[instance].get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"{instance}: pin {pin} is not connected")
        return self.find(nets[0])


def single_input_kind(cell):
    """Return 'buffer', 'inverter' or None for a one-input, one-output cell."""
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if cell.flop or cell.latch or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    function = cell.functions[outputs[0]]
    table = (evaluate(function, {inputs[0]: 0}), evaluate(function, {inputs[0]: 1}))
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(table)


def scan_flop_inversion(cell):
    """Whether a scan flop's output is the inverse of what SI held at the edge in shift."""
    flop = cell.flop
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(outputs) != 1 or "next_state" not in flop:
        raise CheckError(f"{cell.name}: unexpected scan flop in Liberty")
    inversions = set()
    for scan_in in (0, 1):
        for data in (0, 1):
            state = evaluate(flop["next_state"], {"SE": 1, "SI": scan_in, "D": data})
            output = evaluate(cell.functions[outputs[0]], {flop["state"]: state, flop["inverse"]: 1 - state})
            inversions.add(output ^ scan_in)
    if len(inversions) != 1:
        raise CheckError(f"{cell.name}: its output in shift does not follow SI")
    return inversions.pop(), outputs[0]


def bit_number(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def trace_chains(netlist, cells, connectivity, scan_in, scan_out):
    chains = []
    problems = []
    if scan_in not in netlist.ports or scan_out not in netlist.ports:
        raise CheckError(f"netlist has no {scan_in} or no {scan_out} port")
    in_bits = sorted(Connectivity.port_bit_names(scan_in, netlist.ports[scan_in][1]), key=bit_number)
    out_bits = sorted(Connectivity.port_bit_names(scan_out, netlist.ports[scan_out][1]), key=bit_number)
    if [bit_number(bit) for bit in in_bits] != [bit_number(bit) for bit in out_bits]:
        raise CheckError(f"{scan_in} and {scan_out} differ in width")

    def scan_successors(net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for direction, bit in connectivity.port_bits.get(net, []):
                if direction == "output" and bit in out_bits:
                    found.append(("port", bit, inversions))
            for cell, instance, pin in connectivity.sinks.get(net, []):
                if cell.flop and pin == "SI":
                    found.append(("flop", instance, inversions))
                    continue
                kind = single_input_kind(cell)
                if kind:
                    output = next(pin for pin, direction in cell.pins.items() if direction == "output")
                    frontier.append((connectivity.net_of(instance, output), inversions + (kind == "inverter")))
        return found

    instance_cells = {instance: cells[cell_name] for cell_name, instance, _ in netlist.instances}
    on_chain = {}
    for bit in in_bits:
        chain = bit_number(bit)
        net = connectivity.find(bit)
        flops = []
        parity = 0
        while True:
            found = scan_successors(net)
            if len(found) != 1:
                where = flops[-1] if flops else bit
                what = "nothing" if not found else ", ".join(item[1] for item in found)
                problems.append(f"chain {chain}: after {where} the scan path reaches {what}")
                flops = None
                break
            kind, name, inversions = found[0]
            parity ^= inversions & 1
            if kind == "port":
                if bit_number(name) != chain:
                    problems.append(f"chain {chain}: ends at {name}")
                    flops = None
                break
            if name in on_chain:
                problems.append(f"chain {chain}: {name} is already on chain {on_chain[name]}")
                flops = None
                break
            on_chain[name] = chain
            flops.append(name)
            inversion, output = scan_flop_inversion(instance_cells[name])
            parity ^= inversion
            net = connectivity.net_of(name, output)
        if flops is not None:
            if not flops:
                problems.append(f"chain {chain}: no flop between {bit} and {scan_out}[{chain}]")
            chains.append({"index": chain, "flops": flops, "inverted": parity})

    # Every flop must sit on a chain
    off_chain = [instance for instance, cell in instance_cells.items()
                 if (cell.flop or cell.latch) and cell.gate_clock_pin is None and instance not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} flops or latches on no chain, among them {', '.join(off_chain[:3])}")
    return chains, problems, in_bits, out_bits


def clock_root(connectivity, net, memo):
    start = net
    path = []
    while net not in memo:
        path.append(net)
        ports = [bit for direction, bit in connectivity.port_bits.get(net, []) if direction == "input"]
        if ports:
            memo[net] = ports[0]
            break
        if net not in connectivity.drivers or len(path) > 256:
            memo[net] = f"undriven net {start}"
            break
        cell, instance, _ = connectivity.drivers[net]
        kind = single_input_kind(cell)
        if kind:
            source = next(pin for pin, direction in cell.pins.items() if direction == "input")
        elif cell.gate_clock_pin:
            source = cell.gate_clock_pin
        else:
            memo[net] = f"{cell.name} {instance}"
            break
        net = connectivity.net_of(instance, source)
    for step in path:
        memo[step] = memo[net]
    return memo[net]


# Generated cell models and testbench

def write_cell_models(path, used, cells, netlist):
    connected = set()
    for cell_name, _, connections in netlist.instances:
        if connections:
            connected.add(cell_name)
    lines = [f"// Generated by scripts/scan_shift.py from the kit's Liberty functions"]
    for name in sorted(used):
        cell = cells.get(name)
        if cell is not None and cell.own_model:
            continue
        if name not in connected:
            lines += [f"module {name} ();", "endmodule", ""]
            continue
        if cell is None:
            raise CheckError(f"cell {name} is in no Liberty file and has no model")
        if cell.latch or (cell.gate_clock_pin and not cell.flop):
            raise CheckError(f"cell {name} is a latch or clock gate without a model")
        pins = list(cell.pins)
        lines.append(f"module {name} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {cell.pins[pin]} {pin};")
        if cell.flop:
            flop = cell.flop
            if "clear" in flop or "preset" in flop:
                raise CheckError(f"cell {name}: flops with clear or preset are not modelled")
            clock = flop["clocked_on"]
            if clock[0] != "var":
                raise CheckError(f"cell {name}: clock {to_verilog(clock)} is not a plain pin")
            lines.append(f"  reg {flop['state']};")
            lines.append(f"  wire {flop['inverse']} = ~{flop['state']};")
            lines.append(f"  always @(posedge {clock[1]}) {flop['state']} <= {to_verilog(flop['next_state'])};")
        for pin, function in cell.functions.items():
            if cell.pins.get(pin) == "output":
                lines.append(f"  assign {pin} = {to_verilog(function)};")
        missing = [pin for pin in pins if cell.pins[pin] == "output" and pin not in cell.functions]
        if missing:
            raise CheckError(f"cell {name}: output {missing[0]} has no function")
        lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


def write_bench(path, netlist, chains, clocks, scan_enable, scan_in, scan_out, cycles, seed):
    lines = ["// Generated by scripts/scan_shift.py for one netlist",
             "`timescale 1ns/1ps",
             "module scan_shift_bench;"]
    connections = []
    for name in netlist.port_order:
        direction, width = netlist.ports[name]
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "output":
            lines.append(f"  wire {declared}{name};")
        else:
            value = "1'b1" if name == scan_enable else "0"
            lines.append(f"  reg {declared}{name} = {value};")
        connections.append(f".{name}({name})")
    lines.append(f"  {netlist.module} dut ({', '.join(connections)});")
    count = len(chains)
    lines += [
        f"  localparam integer CHAINS = {count};",
        f"  localparam integer CYCLES = {cycles};",
        "  integer length [0:CHAINS-1];",
        "  integer chain_bit [0:CHAINS-1];",
        "  reg inverted [0:CHAINS-1];",
        "  reg [CYCLES-1:0] sent [0:CHAINS-1];",
        "  reg [31:0] state [0:CHAINS-1];",
        "  integer compared [0:CHAINS-1];",
        "  integer wrong [0:CHAINS-1];",
        "  integer unknown [0:CHAINS-1];",
        "  integer first_bad [0:CHAINS-1];",
        "  integer cycle;",
        "  integer chain;",
        "  reg expected;",
        "  reg observed;",
        "",
        "  initial begin",
    ]
    for position, chain in enumerate(chains):
        lines.append(f"    length[{position}] = {len(chain['flops'])}; chain_bit[{position}] = {chain['index']}; "
                     f"inverted[{position}] = 1'b{chain['inverted']};")
    clock_high = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    clock_low = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    lines += [
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        f"      state[chain] = 32'h{seed:08x} ^ (chain * 32'h9e3779b9) | 32'h1;",
        "      compared[chain] = 0;",
        "      wrong[chain] = 0;",
        "      unknown[chain] = 0;",
        "      first_bad[chain] = -1;",
        "    end",
        "",
        "    // Drive each bit while the clocks are low, and read scan_out just before the rising edge",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        state[chain] = state[chain] ^ (state[chain] << 13);",
        "        state[chain] = state[chain] ^ (state[chain] >> 17);",
        "        state[chain] = state[chain] ^ (state[chain] << 5);",
        "        sent[chain][cycle] = state[chain][0];",
        f"        {scan_in}[chain_bit[chain]] = state[chain][0];",
        "      end",
        "      #4;",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        if (cycle >= length[chain]) begin",
        "          expected = sent[chain][cycle - length[chain]] ^ inverted[chain];",
        f"          observed = {scan_out}[chain_bit[chain]];",
        "          compared[chain] = compared[chain] + 1;",
        "          if (observed === 1'bx || observed === 1'bz)",
        "            unknown[chain] = unknown[chain] + 1;",
        "          else if (observed !== expected)",
        "            wrong[chain] = wrong[chain] + 1;",
        "          if (observed !== expected && first_bad[chain] < 0)",
        "            first_bad[chain] = cycle;",
        "        end",
        "      end",
        f"      #1 {clock_high}",
        f"      #5 {clock_low}",
        "    end",
        "",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "      $display(\"SHIFT %0d %0d %0d %0d %0d\", chain_bit[chain], compared[chain], wrong[chain],"
        " unknown[chain], first_bad[chain]);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def read_design(path, top, flow_home):
    netlist = parse_netlist(path, top)
    used = {cell_name for cell_name, _, _ in netlist.instances}
    cells = read_own_models()
    suffixes = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    vts = {suffixes[match.group(1)] for name in used
           if (match := re.search(r"_ASAP7_75t_(SL|R|L)$", name))}
    for name, cell in read_liberty(liberty_files(flow_home, vts), used).items():
        if name in cells:
            # Liberty names the gate's clock pin, and the own model gives the behaviour.
            cells[name].gate_clock_pin = cell.gate_clock_pin
        else:
            cells[name] = cell

    # Physical cells such as taps have no pins in the netlist and need no model.
    connected = {cell_name for cell_name, _, connections in netlist.instances if connections}
    for name in used - set(cells):
        if name in connected:
            raise CheckError(f"cell {name} is in no Liberty file and has no model")
        cells[name] = Cell(name)
    return netlist, cells, used, Connectivity(netlist, cells)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n  " + "\n  ".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lemur_bha")
    parser.add_argument("--work", default="build/dft/scan_shift")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x5CA11ED)
    parser.add_argument("--settings", default=str(PROJECT / "flow" / "settings.tcl"))
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    netlist, cells, used, connectivity = read_design(arguments.netlist, arguments.top, arguments.flow_home)
    print(f"Netlist {arguments.netlist}: {len(netlist.instances)} instances of {len(used)} cells")

    # Chains, traced through buffers and inverters
    chains, problems, in_bits, _ = trace_chains(netlist, cells, connectivity, arguments.scan_in, arguments.scan_out)
    problems += connectivity.problems
    memo = {}
    for chain in chains:
        roots = {clock_root(connectivity, connectivity.net_of(flop, "CLK"), memo) for flop in chain["flops"]}
        chain["clock"] = ", ".join(sorted(roots))
        if len(roots) != 1 or chain["clock"] not in netlist.ports:
            problems.append(f"chain {chain['index']}: clocked from {chain['clock']}")
    clocks = sorted({chain["clock"] for chain in chains if chain["clock"] in netlist.ports})
    if not chains:
        problems.append("no chain could be traced")

    # Chain count and clocks as the flow's settings give them
    settings_text = Path(arguments.settings).read_text()
    settings = dict(re.findall(r"^set\s+(core_chains|tod_chain|ring_chain)\s+(\d+)", settings_text, re.M))
    if len(settings) != 3:
        raise CheckError(f"{arguments.settings} does not set core_chains, tod_chain and ring_chain")
    planned = {index: "core_clk" for index in range(int(settings["core_chains"]))}
    planned[int(settings["tod_chain"])] = "tod_clk"
    planned[int(settings["ring_chain"])] = "ring_clk"
    if sorted(planned) != [bit_number(bit) for bit in in_bits]:
        problems.append(f"the netlist has {len(in_bits)} scan inputs where the settings plan {len(planned)} chains")
    for chain in chains:
        if chain["clock"] != planned.get(chain["index"], chain["clock"]):
            problems.append(f"chain {chain['index']}: on {chain['clock']} where the settings plan "
                            f"{planned[chain['index']]}")

    # Shift long enough to fill the longest chain and flush it again
    # A netlist whose chains do not all trace is not simulated.
    results = {}
    if problems:
        print("Simulation skipped: the chains do not trace cleanly")
    else:
        longest = max(len(chain["flops"]) for chain in chains)
        cycles = 2 * longest + 16
        write_cell_models(work / "cells.v", used, cells, netlist)
        write_bench(work / "bench.v", netlist, chains, clocks, arguments.scan_enable,
                    arguments.scan_in, arguments.scan_out, cycles, arguments.seed)
        print(f"Simulating {cycles} shift cycles on {', '.join(clocks)} with Icarus")
        run(["iverilog", "-g2012", "-o", str(work / "bench.vvp"), "-s", "scan_shift_bench",
             str(work / "bench.v"), str(work / "cells.v"), str(MODELS), str(arguments.netlist)],
            work / "compile.log")
        run(["vvp", "-n", str(work / "bench.vvp")], work / "simulate.log")
        finished = False
        for line in (work / "simulate.log").read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["SHIFT"] and fields[1:] == ["DONE"]:
                finished = True
            elif fields[:1] == ["SHIFT"] and len(fields) == 6:
                results[int(fields[1])] = [int(field) for field in fields[2:]]
        if not finished:
            problems.append("the simulation did not finish")

    # Report
    print(f"{'chain':>5}  {'length':>6}  {'inverts':>7}  {'clock':<10} {'compared':>8}  {'wrong':>5}  {'X':>5}  result")
    by_index = {chain["index"]: chain for chain in chains}
    failed = 0
    for index in (bit_number(bit) for bit in in_bits):
        chain = by_index.get(index)
        if chain is None:
            print(f"{index:>5}  {'-':>6}  {'-':>7}  {'-':<10} {'-':>8}  {'-':>5}  {'-':>5}  FAIL (not traced)")
            failed += 1
            continue
        length = len(chain["flops"])
        inverts = "odd" if chain["inverted"] else "even"
        if index not in results:
            print(f"{index:>5}  {length:>6}  {inverts:>7}  {chain['clock']:<10} {'-':>8}  {'-':>5}  {'-':>5}  "
                  f"not simulated")
            continue
        compared, wrong, unknown, first = results[index]
        good = compared > 0 and wrong == 0 and unknown == 0
        failed += not good
        note = f" (first at cycle {first})" if first >= 0 else ""
        print(f"{index:>5}  {length:>6}  {inverts:>7}  {chain['clock']:<10} {compared:>8}  {wrong:>5}  {unknown:>5}  "
              f"{'PASS' if good else 'FAIL'}{note}")
    for problem in problems:
        print(f"Problem: {problem}")
    flops = sum(len(chain["flops"]) for chain in chains)
    seconds = time.time() - started
    if failed or problems or len(results) != len(in_bits):
        print(f"SCAN SHIFT FAIL: {failed} of {len(in_bits)} chains failed in shift, {len(in_bits) - len(results)} "
              f"not simulated, {len(problems)} problems, {seconds:.0f} s")
        return 1
    print(f"SCAN SHIFT PASS: {len(in_bits)} chains, {flops} flops, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
