#!/usr/bin/env python3
import argparse
import bisect
import collections
import csv
import glob
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "checks"))
from cell_check import read_verilog  # noqa: E402

# Classes in order of precedence: a cell takes the first that it meets.
CLASSES = [
    "clock tree",
    "ports",
    "scan enable tree and lockup latch",
    "tie cells",
    "hold",
    "logic rebuilt by setup repair",
    "drives no load",
    "inverter pairs on single-fanout nets",
    "fan-out trees",
    "repeaters on long nets",
    "slew and capacitance repair",
    "buffers on paths with more than 50 ps setup slack",
    "buffers on paths within 50 ps",
]
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|fanout)\d")
FLOP = re.compile(r"^(SDFH|DFFH|DFFL|DFFASRHQN)")
SLEW_LIMIT_PS = 90.0
SLACK_MARGIN_PS = 50.0
FANOUT_TREE_PINS = 8
SERIES_WIRE_UM = 20.0
HOLD_MARGIN_PS = 10.0
DELAY_SHARE = 0.5


def clean(name):
    return name.replace("\\", "")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return None if text in ("-", "") else float(text)


def read_tables(paths):
    # worst output transition and delay of each cell, against input slew and load
    tables = collections.defaultdict(list)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        output = in_table = in_values = False
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    continue
                if re.match(r"pin\s*\(", text):
                    output = False
                elif text.startswith("direction") and "output" in text:
                    output = True
                elif output and re.match(r"(rise_transition|fall_transition|cell_rise|cell_fall)\s*\(", text):
                    kind = "slew" if "transition" in text else "delay"
                    in_table, in_values = True, False
                    first = second = None
                    values = []
                elif in_table:
                    if text.startswith("index_1"):
                        first = [float(x) for x in re.search(r'"(.*)"', text).group(1).split(",")]
                    elif text.startswith("index_2"):
                        second = [float(x) for x in re.search(r'"(.*)"', text).group(1).split(",")]
                    elif text.startswith("values") or in_values:
                        in_values = True
                        for row in re.findall(r'"([^"]*)"', text):
                            values.append([float(x) for x in row.split(",")])
                        if text.endswith(");"):
                            if first and second:
                                tables[cell, kind].append((first, second, values))
                            in_table = in_values = False
    return tables


def between(axis, value):
    upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
    return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])


def lookup(tables, kind, master, input_slew, load):
    worst = 0.0
    for first, second, values in tables.get((master, kind), []):
        a0, a1, fa = between(first, input_slew)
        b0, b1, fb = between(second, load)
        low = values[a0][b0] + (values[a0][b1] - values[a0][b0]) * fb
        high = values[a1][b0] + (values[a1][b1] - values[a1][b0]) * fb
        worst = max(worst, low + (high - low) * fa)
    return worst


def layout_tool():
    with open(os.path.join(ROOT, "tools", "tools.mk")) as handle:
        for line in handle:
            match = re.match(r"PNR\s*:?=\s*(\S+)", line)
            if match:
                return match.group(1)
    raise SystemExit("repair_classes: no PNR in tools/tools.mk")


def run_layout(args, script, log, **settings):
    environment = dict(os.environ, TOP="ivr", FLOW_BUILD=args.build, STAGE=args.stage, SDC=args.sdc,
                       PLATFORM_DIR=args.platform, THREADS=str(args.threads), **settings)
    with open(os.path.join(args.out, log), "w") as handle:
        subprocess.run([layout_tool(), "-no_init", "-exit", os.path.join(ROOT, "scripts", script)],
                       env=environment, stdout=handle, stderr=subprocess.STDOUT, check=True)


class Design:
    def __init__(self, folder, synth):
        self.synth = {clean(name): master for name, master in read_verilog(synth)}
        self.cells = {}
        for row in read_table(os.path.join(folder, "cells.tsv")):
            row["name"] = clean(row["name"])
            row["input_net"] = clean(row["input_net"])
            row["output_net"] = clean(row["output_net"])
            for key in ("area", "in_slew", "arrival_in", "arrival_out", "slew_out", "setup_slack", "hold_slack"):
                row[key] = number(row[key])
            self.cells[row["name"]] = row
        self.nets = {}
        for row in read_table(os.path.join(folder, "nets.tsv")):
            row["name"] = clean(row["name"])
            row["driver"] = clean(row["driver"])
            row["loads"] = [clean(load) for load in row["loads"].split(",")] if row["loads"] else []
            for key in ("wire_um", "capacitance_ff", "pin_capacitance_ff"):
                row[key] = float(row[key])
            self.nets[row["name"]] = row
        self.added = {name for name in self.cells if name not in self.synth}

    def loads(self, net):
        return self.nets[net]["loads"] if net in self.nets else []

    def driver(self, net):
        driver = self.nets[net]["driver"] if net in self.nets else "-"
        return None if driver == "-" or driver.startswith("port:") else driver.split("/")[0]

    def repair(self, name):
        return name in self.added and REPAIR.match(name) is not None

    def function(self, name):
        return self.cells[name]["function"] if name in self.cells else "macro"


def dead_cells(design):
    dead = set()
    changed = True
    while changed:
        changed = False
        for name in design.added:
            if name in dead or not design.repair(name):
                continue
            loads = design.loads(design.cells[name]["output_net"])
            if all(not load.startswith("port:") and load.split("/")[0] in dead for load in loads):
                dead.add(name)
                changed = True
    return dead


def inverter_pairs(design, skip):
    def repair_inverter(name):
        return name not in skip and design.repair(name) and design.function(name) == "inverter"

    following = {}
    for name in design.added:
        if repair_inverter(name):
            loads = design.loads(design.cells[name]["output_net"])
            if len(loads) == 1 and not loads[0].startswith("port:") and repair_inverter(loads[0].split("/")[0]):
                following[name] = loads[0].split("/")[0]
    heads = set(following) - set(following.values())
    pairs = []
    for head in sorted(heads):
        chain = [head]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        pairs += [(chain[i], chain[i + 1]) for i in range(0, len(chain) - 1, 2)]
    return pairs


class Nets:
    # Loads of the nets as cells are taken out (pin and wire capacitance, pin count, routed length),
    # with each joined net kept under the net ahead of it.
    def __init__(self, design):
        self.design = design
        self.parent = {}
        self.load = {name: [net["pin_capacitance_ff"], net["capacitance_ff"] - net["pin_capacitance_ff"],
                            len(net["loads"]), net["wire_um"]] for name, net in design.nets.items()}

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def merged(self, first, last, others=()):
        # The driver ahead has to reach the loads over the whole span, the inner net of a pair included.
        design = self.design
        input_net = self.root(design.cells[first]["input_net"])
        load = list(self.load[input_net])
        for head, tail in [(first, last)] + list(others):
            own_pin = design.nets[design.cells[head]["input_net"]]["pin_capacitance_ff"] / \
                max(1, len(design.nets[design.cells[head]["input_net"]]["loads"]))
            after = list(self.load[self.root(design.cells[tail]["output_net"])])
            if head != tail:
                inner = self.load[self.root(design.cells[head]["output_net"])]
                after[1] += inner[1]
                after[3] += inner[3]
            load = [load[0] - own_pin + after[0], load[1] + after[1], load[2] - 1 + after[2], load[3] + after[3]]
        return input_net, self.root(design.cells[last]["output_net"]), load

    def slew(self, tables, net):
        driver = self.design.driver(net)
        if driver is None or driver not in self.design.cells:
            return None
        source = self.design.cells[driver]
        pins, wire = self.load[net][:2]
        return lookup(tables, "slew", source["master"], source["in_slew"] or 20.0, pins + wire)

    def fits(self, tables, first, last, commit, longest=None, others=()):
        input_net, output_net, load = self.merged(first, last, others)
        kept = self.load[input_net]
        self.load[input_net] = load
        slew = self.slew(tables, input_net)
        fits = slew is not None and slew <= SLEW_LIMIT_PS and (longest is None or load[3] <= longest)
        if fits and commit:
            self.parent[output_net] = input_net
        else:
            self.load[input_net] = kept
        return fits, load


def physical_need(nets, tables, first, last, siblings):
    # A cell that could go alone may still be one branch of a tree: then the branches are taken out
    # together.
    fits, (pins, wire, count, _) = nets.fits(tables, first, last, False)
    if fits and siblings:
        fits, (pins, wire, count, _) = nets.fits(tables, first, last, False, others=siblings)
    if fits:
        return None
    if wire > pins:
        return "repeaters on long nets"
    if count >= FANOUT_TREE_PINS:
        return "fan-out trees"
    return "slew and capacitance repair"


def classify(design, tables):
    classes = {}
    for name in design.added:
        cell = design.cells[name]
        if name.startswith("clkbuf_") or cell["clock"] == "1":
            classes[name] = "clock tree"
        elif name.startswith(("port_buffer_", "scan_out_buffer_")):
            classes[name] = "ports"
        elif name.startswith(("scan_enable_buffer_", "scan_lockup_")):
            classes[name] = "scan enable tree and lockup latch"
        elif cell["master"].startswith("TIE"):
            classes[name] = "tie cells"
        elif re.match(r"^hold\d", name):
            classes[name] = "hold"
        elif re.match(r"^remap\d", name):
            classes[name] = "logic rebuilt by setup repair"
    dead = dead_cells(design) - set(classes)
    classes.update((name, "drives no load") for name in dead)

    # A pair is judged as one buffer: the driver ahead of it would carry what the second inverter drives.
    pairs = inverter_pairs(design, set(classes))
    groups = pairs + [(name, name) for name in sorted(design.added - set(classes) - {n for p in pairs for n in p})]
    nets = Nets(design)
    branches = collections.defaultdict(list)
    for group in groups:
        branches[design.cells[group[0]]["input_net"]].append(group)
    for first, last in groups:
        siblings = [group for group in branches[design.cells[first]["input_net"]] if group[0] != first]
        need = physical_need(nets, tables, first, last, siblings)
        if need:
            kind = need
        elif first != last:
            kind = "inverter pairs on single-fanout nets"
        elif (design.cells[first]["setup_slack"] or 1e9) > SLACK_MARGIN_PS:
            kind = "buffers on paths with more than 50 ps setup slack"
        else:
            kind = "buffers on paths within 50 ps"
        classes[first] = classes[last] = kind
    return classes, pairs, dead


def removable(design, tables, classes, pairs):
    # Cells that can go without a new repair: a cell that drives nothing, and a pair or a buffer (not a
    # lone inverter, which carries a polarity) that the net ahead feeds alone, so that no other load
    # sees the change. Its driver must still meet the slew limit over at most SERIES_WIRE_UM of wire,
    # with all that was taken out before it, and the path must keep 10 ps of hold beyond the group's
    # delay at SS, which is longer than at FF.
    nets = Nets(design)
    candidates = [(name, name) for name, kind in classes.items() if kind == "drives no load"]
    candidates += [(first, last) for first, last in pairs if classes[first] == "inverter pairs on single-fanout nets"]
    candidates += [(name, name) for name, kind in classes.items()
                   if kind.startswith("buffers on paths") and design.function(name) == "buffer"]
    taken = []
    for first, last in sorted(candidates):
        if classes[first] == "drives no load":
            taken.append((first, last))
            continue
        input_net = design.cells[first]["input_net"]
        loads = design.loads(design.cells[last]["output_net"])
        if len(design.loads(input_net)) != 1 or not loads or any(load.startswith("port:") for load in loads):
            continue
        arrival_in, arrival_out = design.cells[first]["arrival_in"], design.cells[last]["arrival_out"]
        hold = design.cells[last]["hold_slack"]
        if arrival_in is None or arrival_out is None:
            continue
        if hold is not None and hold - (arrival_out - arrival_in) < HOLD_MARGIN_PS:
            continue
        # the driver, loaded with what the group drove, must lose less than the group's own delay
        driver = design.driver(input_net)
        if driver not in design.cells:
            continue
        source = design.cells[driver]
        before = nets.load[nets.root(input_net)]
        _, _, after = nets.merged(first, last)
        slower = lookup(tables, "delay", source["master"], source["in_slew"] or 20.0, after[0] + after[1]) - \
            lookup(tables, "delay", source["master"], source["in_slew"] or 20.0, before[0] + before[1])
        if slower > DELAY_SHARE * (arrival_out - arrival_in):
            continue
        if nets.fits(tables, first, last, True, SERIES_WIRE_UM)[0]:
            taken.append((first, last))
    return taken


def read_power(path):
    power = {}
    for row in read_table(path):
        power[clean(row["instance"])] = (float(row["internal_w"]), float(row["switching_w"]),
                                        float(row["leakage_w"]), float(row["total_w"]))
    return power


def read_activity(path):
    density = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                density[clean(match.group(1))] = float(match.group(2))
    return density


def power_groups(design, power, activity, classes):
    # The table gives each instance's internal, switching and leakage power, with no split by pin. A
    # flop's clock pin is charged the energy per clock transition of its master times the activity of
    # that pin. The energy is read off the flops whose output never switched, where the clock pin is
    # the only internal power left.
    flops = [name for name in design.cells if FLOP.match(design.cells[name]["master"])]
    samples = collections.defaultdict(list)
    for name in flops:
        internal, switching = power[name][:2]
        density = activity.get(name + ".CLK", 0.0)
        if density > 0:
            samples[design.cells[name]["master"]].append((switching > 0.0, internal / density))
    energy = {}
    for master, values in samples.items():
        quiet = sorted(value for active, value in values if not active)
        energy[master] = quiet[len(quiet) // 2] if quiet else min(value for _, value in values)
    groups = collections.OrderedDict((group, [0.0, 0.0, 0.0]) for group in (
        "clock network", "flop clock pins", "flop internal", "combinational logic",
        "buffers and inverters added by layout", "buffers and inverters of synthesis", "macros", "other"))
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (internal, switching, leakage, _) in power.items():
        cell = design.cells.get(name)
        if cell is None:
            group = "macros" if design.synth.get(name, "").startswith("fakeram") else "other"
            parts = {group: (internal, switching, leakage)}
        elif cell["clock"] == "1" or cell["master"].startswith("ICG"):
            parts = {"clock network": (internal, switching, leakage)}
        elif FLOP.match(cell["master"]):
            pin = min(internal, energy.get(cell["master"], 0.0) * activity.get(name + ".CLK", 0.0))
            parts = {"flop clock pins": (pin, 0.0, 0.0), "flop internal": (internal - pin, switching, leakage)}
        elif cell["function"] in ("buffer", "inverter"):
            group = "buffers and inverters added by layout" if name in design.added else \
                "buffers and inverters of synthesis"
            parts = {group: (internal, switching, leakage)}
        elif cell["master"].startswith(("TIE", "DLL", "DHL")):
            parts = {"other": (internal, switching, leakage)}
        else:
            parts = {"combinational logic": (internal, switching, leakage)}
        for group, figures in parts.items():
            for index in range(3):
                groups[group][index] += figures[index]
        if name in classes:
            for index, value in enumerate((internal, switching, leakage)):
                by_class[classes[name]][index] += value
    fallback = sorted(master for master, values in samples.items() if all(active for active, _ in values))
    return groups, by_class, energy, fallback


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(
        description="Cells added to the synthesized netlist by layout, by what they serve.")
    parser.add_argument("--build", default="build/ivr")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--sdc", default="constraints/ivr_func.sdc")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--power", help="instances.tsv of the sign-off power check")
    parser.add_argument("--activity", help="the activity that the power check annotated")
    parser.add_argument("--trial", action="store_true", help="time the design without the removable cells")
    parser.add_argument("--endpoints", help="endpoints to list in the trial, an instance and pin a line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.exists(os.path.join(args.out, "nets.tsv")):
        run_layout(args, "repair_classes.tcl", "dump.log", OUT=args.out)
    design = Design(args.out, os.path.join(args.build, "synth", "ivr.v"))
    tables = read_tables(sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM",
                                                            "asap7sc7p5t_*_SS_nldm_*.lib*"))))
    classes, pairs, dead = classify(design, tables)
    power = read_power(args.power) if args.power else {}
    if power:
        groups, by_class, energy, fallback = power_groups(design, power, read_activity(args.activity), classes)

    with open(os.path.join(args.out, "classes.tsv"), "w") as handle:
        handle.write("instance\tmaster\tarea_um2\tclass\n")
        for name in sorted(classes):
            cell = design.cells[name]
            handle.write("%s\t%s\t%.4f\t%s\n" % (name, cell["master"], cell["area"], classes[name]))

    # cells for a trial removal, a group a line
    taken = removable(design, tables, classes, pairs)
    with open(os.path.join(args.out, "removable.txt"), "w") as handle:
        handle.write("".join("%s %s\n" % group for group in taken))

    rows = []
    for kind in CLASSES:
        members = [name for name, value in classes.items() if value == kind]
        row = [kind, "{:,}".format(len(members)), "%.1f" % sum(design.cells[name]["area"] for name in members)]
        if power:
            row.append("%.2f" % (sum(by_class[kind]) * 1e3 if kind in by_class else 0.0))
        rows.append(row)
    total = [len(classes), sum(design.cells[name]["area"] for name in classes)]
    rows.append(["**all added cells**", "**{:,}**".format(total[0]), "**%.1f**" % total[1]] +
                (["**%.2f**" % (sum(sum(value) for value in by_class.values()) * 1e3)] if power else []))
    header = ["class", "cells", "area, um2"] + (["power, mW"] if power else [])
    lines = list_table("Cells added by layout", header, rows)

    survivors = [name for name in design.synth if name in design.cells]
    resized = [name for name in survivors if design.cells[name]["master"] != design.synth[name]]
    scan = [name for name in resized
            if FLOP.match(design.synth[name]) and design.cells[name]["master"].startswith("SDFH")]
    gone = [name for name in design.synth
            if name not in design.cells and not design.synth[name].startswith("fakeram")]
    taken_cells = {name for group in taken for name in group}
    rebuffers = [name for name in design.added if name.startswith("rebuffer")]
    inverters = [name for name in rebuffers if design.function(name) == "inverter"]
    odd = [name for name in inverters if not design.cells[name]["master"].startswith("INV")]
    lines += [
        "standard cells: %d routed, %d of synthesis kept (%d resized, %d swapped to scan flops), %d of synthesis gone"
        % (len(design.cells), len(survivors), len(resized) - len(scan), len(scan), len(gone)),
        "rebuffer cells: %d, of which %d inverters (%d not INV masters) and %d buffers"
        % (len(rebuffers), len(inverters), len(odd), len(rebuffers) - len(inverters)),
        "inverter pairs on single-fanout nets: %d (%d cells), by class: %s" % (
            len(pairs), 2 * len(pairs), ", ".join("%s %d" % item for item in collections.Counter(
                classes[first] for first, _ in pairs).most_common())),
        "repair cells with no load: %d" % len(dead),
        "removable together: %d groups, %d cells, %.1f um2"
        % (len(taken), len(taken_cells), sum(design.cells[name]["area"] for name in taken_cells)),
        "",
    ]
    if power:
        rows = [[group, "%.2f" % (values[0] * 1e3), "%.2f" % (values[1] * 1e3), "%.3f" % (values[2] * 1e3),
                 "%.2f" % (sum(values) * 1e3)] for group, values in groups.items()]
        totals = [sum(values[index] for values in groups.values()) * 1e3 for index in range(3)]
        rows.append(["**total**"] + ["**%.2f**" % value for value in totals[:2]] + ["**%.3f**" % totals[2],
                                                                                 "**%.2f**" % sum(totals)])
        header = ["group", "internal, mW", "switching, mW", "leakage, mW", "total, mW"]
        lines += list_table("Power by group", header, rows)
        lines.append("clock pin energy per transition, fJ: " + ", ".join(
            "%s %.3f" % (master, energy[master] * 1e15) for master in sorted(energy)))
        lines.append("masters with no quiet flop, charged their least energy: " + (", ".join(fallback) or "none"))
    if args.trial:
        reference = os.path.join(args.out, "nothing.txt")
        open(reference, "w").close()
        endpoints = {"ENDPOINTS": os.path.abspath(args.endpoints)} if args.endpoints else {}
        for name, groups in (("reference", reference), ("removal", os.path.join(args.out, "removable.txt"))):
            result = os.path.join(args.out, "trial_%s.txt" % name)
            run_layout(args, "repair_removal.tcl", "trial_%s.log" % name, REMOVE=groups, OUT=result, **endpoints)
            with open(result) as handle:
                lines += ["trial, %s: %s" % (name, line.strip()) for line in handle]
    with open(os.path.join(args.out, "classes.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
