import argparse
import re
import sys

ASSIGNMENT = re.compile(r"^(gate|register) (\S+) (\S+) -> (\S+) (\S+) at ([0-9.]+) ([0-9.]+)$")
BUFFER = re.compile(r"^buffer (\S+) (\S+) at ([0-9.]+) ([0-9.]+) on net (\S+)")
INVERTER = re.compile(r"^edge (\S+) .* through (\S+) at ([0-9.]+) ([0-9.]+)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
NET = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
TIE_CELL = re.compile(r"^spare_\d+_tie")


def unescape(name):
    return name.replace("\\", "")


def read_assignments(path):
    used = []
    with open(path) as record:
        for line in record:
            match = ASSIGNMENT.match(line.strip())
            if match:
                role, name, mapped_cell, spare, kind, x, y = match.groups()
                # a register keeps its own name on the spare flop that it takes
                instance = name if role == "register" else spare
                used.append({"role": role, "name": name, "spare": spare, "kind": kind, "instance": instance,
                             "x": float(x), "y": float(y)})
                continue
            match = BUFFER.match(line.strip())
            if match:
                spare, kind, x, y, net = match.groups()
                used.append({"role": "buffer", "name": net, "spare": spare, "kind": kind, "instance": spare,
                             "x": float(x), "y": float(y)})
                continue
            match = INVERTER.match(line.strip())
            if match:
                edge, spare, x, y = match.groups()
                used.append({"role": "inverter", "name": edge, "spare": spare, "kind": "INV", "instance": spare,
                             "x": float(x), "y": float(y)})
    return used


def read_slew_buffers(path):
    """Drivers of the transition repair, a buffer or one of an inverter pair (an INVx2 behind an
    INVx1, or behind a NAND2 or NOR2 with its inputs joined): spare, net and figures."""
    used = []
    with open(path) as record:
        for line in record:
            words = line.split()
            if words:
                match = re.match(r"spare_\d+_(inv|buf|nand2|nor2)", words[0])
                kind = match.group(1).upper() if match else "unknown"
                used.append({"role": "slew", "name": words[1], "spare": words[0], "kind": kind,
                             "instance": words[0], "x": None, "y": None})
    return used


def read_layout(path, wanted):
    units = 1000
    places = {}
    pins = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match and unescape(match.group(1)) in wanted:
                    name, cell, x, y, orientation = match.groups()
                    places[unescape(name)] = (cell, int(x) / units, int(y) / units, orientation)
            elif section == "nets":
                match = NET.match(line)
                if match:
                    net = unescape(match.group(1))
                for instance, pin in CONNECTION.findall(line):
                    instance = unescape(instance)
                    if instance in wanted or TIE_CELL.match(instance):
                        pins.setdefault(instance, {})[pin] = net
    return places, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="assignment of the ECO's gates and registers to spares")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-um", type=float, default=0.01)
    parser.add_argument("--slew", help="buffers of the transition repair")
    arguments = parser.parse_args()

    used = read_assignments(arguments.record)
    if arguments.slew:
        used += read_slew_buffers(arguments.slew)
    if not used:
        sys.exit("spares_used: FAIL, no spare assignment in %s" % arguments.record)
    wanted = {entry["instance"] for entry in used}
    places, pins = read_layout(arguments.layout, wanted)

    # tie cells whose constant reaches a used spare
    used_nets = {net for entry in used for net in pins.get(entry["instance"], {}).values()}
    ties = sorted(instance for instance, connections in pins.items()
                  if TIE_CELL.match(instance) and used_nets & set(connections.values()))
    if ties:
        places.update(read_layout(arguments.layout, set(ties))[0])

    errors = []
    rows = []
    for entry in used:
        instance = entry["instance"]
        if instance not in places:
            errors.append("%s (%s %s) is not in %s" % (instance, entry["role"], entry["name"], arguments.layout))
            continue
        cell, x, y, orientation = places[instance]
        generic = entry["kind"] in ("INV", "BUF", "NAND2", "NOR2")
        if not cell.startswith(entry["kind"] if generic else entry["kind"] + "_"):
            errors.append("%s is a %s in the layout, %s in the record" % (instance, cell, entry["kind"]))
        if entry["x"] is not None and (abs(x - entry["x"]) > arguments.tolerance_um
                                       or abs(y - entry["y"]) > arguments.tolerance_um):
            errors.append("%s lies at %.3f %.3f, %.2f %.2f in the record" % (instance, x, y, entry["x"], entry["y"]))
        role = {"register": "register", "gate": "gate %s" % entry["name"], "buffer": "buffer of %s" % entry["name"],
                "inverter": "inverted copy of %s" % entry["name"], "slew": "transition repair of %s" % entry["name"]}[entry["role"]]
        spare = entry["spare"] if entry["role"] == "register" else ""
        rows.append((instance, cell, role, spare, x, y, orientation, pins.get(instance, {})))
    for tie in ties:
        cell, x, y, orientation = places[tie]
        rows.append((tie, cell, "constant", "", x, y, orientation, pins.get(tie, {})))
    if errors:
        for error in errors:
            print("spares_used: FAIL, " + error)
        return 1

    gates = sum(1 for entry in used if entry["role"] == "gate")
    registers = sum(1 for entry in used if entry["role"] == "register")
    buffers = len(used) - gates - registers
    header = ("instance", "cell", "role", "spare", "x um", "y um", "orient", "nets")
    table = [header] + [(instance, cell, role, spare, "%.3f" % x, "%.3f" % y, orientation,
                         " ".join("%s=%s" % (pin, net) for pin, net in sorted(connections.items())))
                        for instance, cell, role, spare, x, y, orientation, connections in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header) - 1)]
    with open(arguments.out, "w") as report:
        report.write("spare cells used: gates %d, registers %d, buffers and inverters %d, tie cells %d (layout %s)\n\n"
                     % (gates, registers, buffers, len(ties), arguments.layout))
        for row in table:
            report.write("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1] + "\n")
    print("spares_used: gates %d, registers %d, buffers and inverters %d, tie cells %d in %s"
          % (gates, registers, buffers, len(ties), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
