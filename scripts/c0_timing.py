#!/usr/bin/env python3
"""Write the timing constraints under which the C0 cones are mapped onto the spare kinds.

Each edge of the cones arrives as it does in B0 at the slow corner. Each point of the cones is
required a fixed window after the latest edge in its own fan-in, so that the mapper keeps the late
inputs (the command ports among them) near the point and may build the early ones deeper."""
import argparse
import json
import re
import sys

ASSIGN = re.compile(r"^\s*assign\s+(\w+)\s*=\s*(.*);\s*$")
NAME = re.compile(r"\b(?:edge|old|new_wire|ref_wire)\d+\b")


def write_edges(arguments):
    """The source of each edge, for the timer: a register pin, an input port or an old output."""
    with open(arguments.map) as description:
        inputs = json.load(description)["inputs"]
    with open(arguments.out, "w") as out:
        for edge, where in inputs.items():
            if where[0] in ("port", "output"):
                out.write("%s %s {%s}\n" % (edge, where[0], where[1]))
            else:
                out.write("%s register {%s} %s\n" % (edge, where[0], where[1]))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    edges = modes.add_parser("edges", help="list the edges' sources for the timer")
    edges.add_argument("--map", required=True, help="edges, points and new registers of the cones")
    edges.add_argument("--out", required=True)
    constraints = modes.add_parser("constraints", help="write the mapping constraints")
    constraints.add_argument("--cone", required=True, help="the cones as assignments")
    constraints.add_argument("--arrivals", required=True, help="edge and arrival in ps, one a line")
    constraints.add_argument("--window", type=float, default=120.0, help="ps from the latest edge to its point")
    constraints.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.mode == "edges":
        return write_edges(arguments)

    arrivals = {}
    with open(arguments.arrivals) as listing:
        for line in listing:
            words = line.split()
            if words:
                arrivals[words[0]] = float(words[1])
    drivers = {}
    points = []
    with open(arguments.cone) as cone:
        for line in cone:
            match = ASSIGN.match(line)
            if match:
                drivers[match.group(1)] = NAME.findall(match.group(2))
            match = re.match(r"^\s*output\s+logic\s+(\w+)", line)
            if match:
                points.append(match.group(1))
    if not points:
        sys.exit("c0_timing: no output in %s" % arguments.cone)

    def fan_in(name, seen):
        if name in seen:
            return set()
        seen.add(name)
        if name not in drivers:
            return {name}
        edges = set()
        for other in drivers[name]:
            edges |= fan_in(other, seen)
        return edges

    required = {}
    for point in points:
        edges = [edge for edge in fan_in(point, set()) if edge != point]
        missing = [edge for edge in edges if edge not in arrivals]
        if missing:
            sys.exit("c0_timing: no arrival for %s" % " ".join(sorted(missing)))
        required[point] = max((arrivals[edge] for edge in edges), default=0.0) + arguments.window
    period = max(required.values())
    with open(arguments.out, "w") as out:
        out.write("create_clock -name cone -period %.1f\n" % period)
        for edge, arrival in sorted(arrivals.items()):
            out.write("set_input_delay %.1f -clock cone [get_ports %s]\n" % (arrival, edge))
        for point in points:
            out.write("set_output_delay %.1f -clock cone [get_ports %s]\n" % (period - required[point], point))
    for point in points:
        print("c0_timing: %s required at %.1f ps" % (point, required[point]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
