#!/usr/bin/env python3
"""Find the register and output cones of the resynthesized C0 netlist that differ from the B0
netlist, and write them out as one combinational module for mapping onto the spare kinds.

Both netlists are simulated on the same random values of every register output, macro output
and input port. A compare point (an output port, the data or enable input of a register, a
clock gate or a macro) whose values differ, or that exists only in the new netlist, is taken
with its whole fan-in cone back to registers, macros and ports. Equal values on random
patterns do not prove a cone equal; the sign-off equivalence of the C0 netlist with the
resynthesized RTL does that."""
import argparse
import fnmatch
import gzip
import json
import random
import re
import sys

SEQUENTIAL_OUTPUTS = ("QN", "Q", "GCLK")
HELD_LOW = ("scan_en",)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        for line in open_text(path):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match:
                cell = {"inputs": set(), "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match:
                    pin = match.group(2)
                if re.match(r"(ff|latch|ff_bank|statetable)\s*\(", text) or "clock_gating_integrated_cell" in text:
                    cell["sequential"] = True
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and pin:
                    if match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    else:
                        cell["inputs"].add(pin)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                pin = None
                cell_depth = None
    return cells


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if match:
            names = [name.strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if re.match(r"(wire|reg|assign)\b", statement):
            if statement.startswith("assign"):
                sys.exit(f"c0_cones: assign statements are not read ({path})")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"c0_cones: unread statement in {path}: {statement[:80]}")
        master, name, pins = match.group(1), match.group(2), match.group(3)
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            pin, net = pin_match.group(1), pin_match.group(2).strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = unescape(bit)
            else:
                connections[pin] = unescape(net)
        instances[name] = (master, connections)
    return ports, instances


def unescape(net):
    return net[1:] if net.startswith("\\") else net


class Design:
    def __init__(self, path, cells, macros, ignore=(), skip_ports=()):
        self.ports, self.instances = read_netlist(path)
        self.instances = {name: item for name, item in self.instances.items()
                          if not any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(item[0], pattern)
                                     for pattern in ignore)}
        self.skip_ports = skip_ports
        self.cells = cells
        self.macros = macros
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"c0_cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)

    def kind(self, master):
        if master in self.macros:
            return "macro"
        cell = self.cells.get(master)
        if cell is None:
            return "unknown"
        if cell["sequential"]:
            return "register"
        if not cell["outputs"]:
            return "physical"
        return "logic"

    def is_output(self, master, pin):
        if master in self.macros:
            return pin.split("[")[0] in self.macros[master]
        cell = self.cells.get(master)
        return cell is not None and pin in cell["outputs"]

    def points(self):
        """Compare points: output ports and the non-clock inputs of registers, clock gates and macros."""
        points = {}
        for port, direction in self.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(port, p) for p in self.skip_ports):
                points[("port", port)] = port
        for name, (master, connections) in self.instances.items():
            kind = self.kind(master)
            if kind not in ("register", "macro"):
                continue
            for pin, net in connections.items():
                if self.is_output(master, pin) or pin.lower() in ("clk", "clk_in"):
                    continue
                if kind == "register" and pin in ("SE", "SI"):
                    continue
                points[(name, pin)] = net
        return points

    def source(self, net):
        """What a net is at a cone's edge, or None for a net driven by logic."""
        if net in ("1'b0", "1'h0"):
            return ("constant", "0")
        if net in ("1'b1", "1'h1"):
            return ("constant", "1")
        if self.ports.get(net) == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if self.kind(master) in ("register", "macro"):
            return (name, pin)
        return None


def expression(function, operands):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v[{operands[match.group(1)]!r}]", text)
    return text


def simulate(design, values, width, memo):
    mask = (1 << width) - 1
    compiled = {}

    def value(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            edge = design.source(current)
            if edge is not None:
                if edge[0] == "constant":
                    memo[current] = mask if edge[1] == "1" else 0
                elif edge[0] == "undriven":
                    memo[current] = 0
                else:
                    memo[current] = values[edge]
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, connections = design.instances[name]
            waiting = [connections[input_pin] for input_pin in design.cells[master]["inputs"]
                       if input_pin in connections and connections[input_pin] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = design.cells[master]["outputs"][pin]
            if function is None:
                sys.exit(f"c0_cones: {master} pin {pin} has no function")
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(expression(function, {p: p for p in design.cells[master]["inputs"]}),
                                        master, "eval")
            operands = {input_pin: memo[connections[input_pin]] for input_pin in design.cells[master]["inputs"]
                        if input_pin in connections}
            memo[current] = eval(compiled[key], {}, {"v": operands}) & mask
            stack.pop()
        return memo[net]

    return value


class Shape:
    """A hash of a net's cone by cell function, with buffers passed through and sizes ignored."""

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            edge = self.design.source(current)
            if edge is not None:
                self.memo[current] = hash(edge)
                stack.pop()
                continue
            name, pin = self.design.driver[current]
            master, connections = self.design.instances[name]
            inputs = [connections.get(item) for item in sorted(self.design.cells[master]["inputs"])]
            waiting = [item for item in inputs if item is not None and item not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.design.cells[master]["outputs"][pin]
            if function in ("A",) and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0]]
            else:
                self.memo[current] = hash((function, pin) + tuple(self.memo.get(item, 0) for item in inputs))
            stack.pop()
        return self.memo[net]


def support(design, net):
    gates = set()
    edges = {}
    cone(design, net, gates, edges)
    return {edge for edge in edges.values() if edge[0] not in ("constant", "undriven")}


def cone(design, net, gates, edges):
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        edge = design.source(current)
        if edge is not None:
            edges[current] = edge
            continue
        name, _ = design.driver[current]
        gates.add(name)
        master, connections = design.instances[name]
        for input_pin in design.cells[master]["inputs"]:
            if input_pin in connections:
                stack.append(connections[input_pin])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="B0 netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro", nargs="+", default=[], help="MASTER:OUTPUT,OUTPUT")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="instance or cell patterns without function in the design, such as taps and spares")
    parser.add_argument("--skip-port", nargs="*", default=[], help="output ports that are not compared")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reference", required=True, help="synthesis netlist of the base's RTL")
    parser.add_argument("--correct-outputs", type=int, default=1,
                        help="1: a differing output is its B0 value corrected by the difference; 0: its whole cone")
    parser.add_argument("--blocks", type=int, default=4096, help="blocks of 64 patterns with held edges")
    parser.add_argument("--cone", required=True, help="combinational module written for mapping")
    parser.add_argument("--map", required=True, help="edges and points of the cone, as JSON")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    macros = {}
    for item in args.macro:
        master, outputs = item.split(":")
        macros[master] = set(outputs.split(","))
    new = Design(args.new, cells, macros, args.ignore, args.skip_port)
    base = Design(args.base, cells, macros, args.ignore, args.skip_port)
    for design, label in ((new, "new"), (base, "base")):
        unknown = sorted({master for master, _ in design.instances.values() if design.kind(master) == "unknown"})
        if unknown:
            sys.exit(f"c0_cones: cells without a view in the {label} netlist: {' '.join(unknown)}")

    # random values on every edge of either netlist, shared by name
    generator = random.Random(args.seed)
    values = {}
    for design in (new, base):
        for net in list(design.driver) + list(design.ports):
            edge = design.source(net)
            if edge is not None and edge[0] not in ("constant", "undriven") and edge not in values:
                values[edge] = 0 if edge == ("port", HELD_LOW[0]) else generator.getrandbits(args.patterns)
    new_value = simulate(new, values, args.patterns, {})
    base_value = simulate(base, values, args.patterns, {})

    new_points = new.points()
    base_points = base.points()
    # A point whose cone has the same structure in the new netlist and in the synthesis netlist of
    # the base, buffers and cell sizes aside, is equal. The others are compared on the random patterns
    # and on patterns in blocks of 64, in which each edge is held at 0 or 1 or left random, so that
    # wide decodes such as a register address are met.
    reference = Design(args.reference, cells, macros, args.ignore, args.skip_port)
    new_shape = Shape(new)
    reference_shape = Shape(reference)
    reference_points = reference.points()
    blocks = args.blocks
    held = {}
    for edge in values:
        chunks = []
        for _ in range(blocks):
            choice = generator.random()
            if choice < 0.25:
                chunks.append(bytes(8))
            elif choice < 0.5:
                chunks.append(b"\xff" * 8)
            else:
                chunks.append(generator.getrandbits(64).to_bytes(8, "little"))
        held[edge] = 0 if edge == ("port", HELD_LOW[0]) else int.from_bytes(b"".join(chunks), "little")
    new_held = simulate(new, held, 64 * blocks, {})
    base_held = simulate(base, held, 64 * blocks, {})
    differing = []
    added = []
    changed_shape = []
    for point, net in sorted(new_points.items()):
        if point not in base_points:
            added.append(point)
            continue
        if point in reference_points and new_shape.of(net) == reference_shape.of(reference_points[point]):
            continue
        changed_shape.append(point)
        if new_value(net) != base_value(base_points[point]) or new_held(net) != base_held(base_points[point]):
            differing.append(point)
    missing = sorted(set(base_points) - set(new_points))
    missing_registers = sorted({point[0] for point in missing if point[0] != "port"
                                and base.kind(base.instances[point[0]][0]) == "register"})

    # Cones of the differing and added points, in the new netlist. A differing output keeps its
    # B0 cone: it becomes the old output corrected by the difference between the new cone and the
    # old one of the base's synthesis netlist, which mapping reduces to the decode of the changed
    # cases, so that the read multiplexer of B0 stays as it is.
    new_registers = sorted({point[0] for point in added if point[0] != "port"})
    corrected = [point for point in differing if point[0] == "port" and args.correct_outputs]
    designs = {"new": new, "ref": reference}
    gates = {"new": set(), "ref": set()}
    edges = {"new": {}, "ref": {}}
    outputs = {}
    for point in differing + added:
        outputs[point] = new_points[point]
        cone(new, new_points[point], gates["new"], edges["new"])
        if point in corrected:
            cone(reference, reference_points[point], gates["ref"], edges["ref"])

    identifiers = {}
    edge_names = {}
    inputs = []
    for tag in ("new", "ref"):
        for net, edge in sorted(edges[tag].items()):
            if edge[0] == "constant":
                identifiers[(tag, net)] = "1'b1" if edge[1] == "1" else "1'b0"
            elif edge[0] == "undriven":
                identifiers[(tag, net)] = "1'b0"
            else:
                if tuple(edge) not in edge_names:
                    edge_names[tuple(edge)] = f"edge{len(edge_names)}"
                    inputs.append(tuple(edge))
                identifiers[(tag, net)] = edge_names[tuple(edge)]
    old_names = {point: f"old{index}" for index, point in enumerate(corrected)}
    output_names = {point: f"point{index}" for index, point in enumerate(sorted(outputs))}
    lines = ["module c0_patch ("]
    ports = [f"  input  logic {edge_names[edge]}" for edge in inputs]
    ports += [f"  input  logic {name}" for name in old_names.values()]
    ports += [f"  output logic {name}" for name in output_names.values()]
    lines.append(",\n".join(ports))
    lines.append(");")
    body = []
    for tag in ("new", "ref"):
        design = designs[tag]
        for name in sorted(gates[tag]):
            master, connections = design.instances[name]
            for pin in design.cells[master]["outputs"]:
                if pin in connections:
                    key = (tag, connections[pin])
                    identifiers[key] = f"{tag}_wire{len(identifiers)}"
                    lines.append(f"  logic {identifiers[key]};")
        for name in sorted(gates[tag]):
            master, connections = design.instances[name]
            cell = design.cells[master]
            operands = {pin: identifiers[(tag, connections[pin])] for pin in cell["inputs"] if pin in connections}
            for pin, function in cell["outputs"].items():
                if pin not in connections:
                    continue
                text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: operands[match.group(1)], text)
                body.append(f"  assign {identifiers[(tag, connections[pin])]} = {text};")
    lines += body
    for point, net in sorted(outputs.items()):
        value = identifiers[("new", net)]
        if point in corrected:
            old = identifiers[("ref", reference_points[point])]
            value = f"{old_names[point]} ^ ({value} ^ {old})"
        lines.append(f"  assign {output_names[point]} = {value};")
    lines.append("endmodule")
    with open(args.cone, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    inputs_by_name = {edge_names[edge]: list(edge) for edge in inputs}
    for point, name in old_names.items():
        inputs_by_name[name] = ["output", point[1]]
    gate_count = len(gates["new"]) + len(gates["ref"])

    # edges and points as the layout names them
    description = {
        "inputs": inputs_by_name,
        "outputs": {name: list(point) for point, name in output_names.items()},
        "registers": {},
    }
    for register in new_registers:
        master, connections = new.instances[register]
        clock = connections.get("CLK")
        description["registers"][register] = {"master": master, "clock": clock,
                                              "pins": {pin: net for pin, net in connections.items()}}
    with open(args.map, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")

    with open(args.report, "w") as handle:
        handle.write(f"compare points: {len(new_points)} new, {len(base_points)} base; "
                     f"{args.patterns} random patterns\n")
        handle.write(f"points whose cone differs from the base's synthesis netlist: {len(changed_shape)}\n")
        handle.write(f"  compared on {args.patterns} random patterns and {64 * blocks} patterns with held edges\n")
        handle.write(f"differing points: {len(differing)}\n")
        for point in differing:
            handle.write(f"  differs {point[0]} {point[1]}\n")
        handle.write(f"added points: {len(added)}\n")
        for point in added:
            handle.write(f"  added {point[0]} {point[1]}\n")
        handle.write(f"points of the base missing in the new netlist: {len(missing)}\n")
        for point in missing:
            handle.write(f"  missing {point[0]} {point[1]}\n")
        handle.write(f"new registers: {' '.join(new_registers)}\n")
        handle.write(f"outputs corrected on their B0 value: {' '.join(point[1] for point in corrected)}\n")
        handle.write(f"cone gates before mapping: {gate_count}, cone inputs: {len(inputs_by_name)}\n")
        for name, edge in inputs_by_name.items():
            handle.write(f"  input {name} {' '.join(edge)}\n")
    print(open(args.report).read(), end="")
    if missing_registers:
        sys.exit(f"c0_cones: registers of the base are missing in the new netlist: {' '.join(missing_registers[:10])}")


if __name__ == "__main__":
    main()
