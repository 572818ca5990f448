#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

SUPPLIES = ("VDD", "VSS")
ROUTING_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
# layers that the macros block, and that must therefore be closed over them
MACRO_LAYERS = ("M1", "M2", "M3", "M4")
PIN_SIDES = {"M4": ("west", "east"), "M5": ("south", "north")}
TOLERANCE_UM = 0.001


def klayout():
    try:
        import klayout.db as db
    except ImportError:
        print("handoff_check: FAIL, the klayout module cannot be imported")
        sys.exit(1)
    return db


def read_ports(netlist, top):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r"^\s*module\s+%s\b" % re.escape(top), line) is not None
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            name = match.group(4)
            if match.group(2) is None:
                ports.append(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                ports.extend("%s[%d]" % (name, bit) for bit in range(low, high + step, step))
    return ports


def layer_names(layout):
    names = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name:
            names[info.name] = index
    return names


def labels(db, cell, layer_indexes):
    found = {}
    for index in layer_indexes:
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            found.setdefault(shape.text_string, set()).add(index)
    return found


def lef_options(db, platform):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    config.produce_cell_outlines = True
    config.produce_obstructions = True
    config.produce_pins = True
    config.produce_labels = True
    return options


def read_macros(def_file, macro_lefs):
    sizes = {}
    for path in macro_lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    placed = []
    units = 1000.0
    inside = False
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placement.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    placed.append((match.group(1), match.group(2), x, y, x + width, y + height))
    return placed


def count_components(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                return int(line.split()[1])
    return 0


def check_lef(args):
    db = klayout()
    failures = []
    layout = db.Layout()
    layout.read(args.lef, lef_options(db, args.platform))
    cell = layout.cell(args.top)
    if cell is None:
        return ["no macro %s" % args.top], {}
    names = layer_names(layout)
    width, height = args.outline
    outline = cell.dbbox()
    figures = {"outline": "%.3f x %.3f um" % (outline.width(), outline.height())}
    if abs(outline.width() - width) > TOLERANCE_UM or abs(outline.height() - height) > TOLERANCE_UM \
            or abs(outline.left) > TOLERANCE_UM or abs(outline.bottom) > TOLERANCE_UM:
        failures.append("outline %s, %.3f x %.3f um expected" % (outline, width, height))

    # pins
    pin_labels = labels(db, cell, [index for name, index in names.items() if name.endswith(".LABEL")])
    signals = sorted(name for name in pin_labels if name not in SUPPLIES)
    figures["signal pins"] = len(signals)
    if len(signals) != args.pins:
        failures.append("%d signal pins, %d expected" % (len(signals), args.pins))
    for supply in SUPPLIES:
        if supply not in pin_labels:
            failures.append("no %s pin" % supply)
    if args.netlist:
        ports = set(read_ports(args.netlist, args.top))
        missing = sorted(ports - set(signals))
        extra = sorted(set(signals) - ports)
        if missing:
            failures.append("no pin for port %s" % ", ".join(missing[:8]))
        if extra:
            failures.append("pin without a port: %s" % ", ".join(extra[:8]))

    # pin layers and sides
    by_layer = {}
    sides = {"west": lambda box: box.left <= TOLERANCE_UM, "east": lambda box: box.right >= width - TOLERANCE_UM,
             "south": lambda box: box.bottom <= TOLERANCE_UM, "north": lambda box: box.top >= height - TOLERANCE_UM}
    for name, index in names.items():
        if not name.endswith(".LABEL"):
            continue
        layer = name.split(".")[0]
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            if shape.text_string in SUPPLIES:
                continue
            by_layer[layer] = by_layer.get(layer, 0) + 1
            if layer not in PIN_SIDES:
                failures.append("pin %s on %s" % (shape.text_string, layer))
                continue
            pin_shapes = cell.shapes(names[layer + ".PIN"])
            point = shape.dtext.position()
            boxes = [pin.dbbox() for pin in pin_shapes.each_overlapping(db.DBox(point, point))]
            if not any(sides[side](box) for box in boxes for side in PIN_SIDES[layer]):
                failures.append("pin %s on %s is not on the %s or %s edge" % (shape.text_string, layer, *PIN_SIDES[layer]))
    figures["pin layers"] = ", ".join("%s %d" % item for item in sorted(by_layer.items()))

    # obstructions over the block
    die = db.Region(db.Box(0, 0, int(round(width / layout.dbu)), int(round(height / layout.dbu))))
    covered = []
    for layer in ROUTING_LAYERS:
        index = names.get(layer + ".OBS")
        region = db.Region(cell.shapes(index)) if index is not None else db.Region()
        open_area = (die - region).area() * layout.dbu * layout.dbu
        if open_area > 1.0:
            failures.append("%s is open over %.1f um2 of the block" % (layer, open_area))
        else:
            covered.append(layer)
    figures["closed layers"] = ", ".join(covered)

    # macros inside the block and under its obstructions
    if args.def_file:
        macros = read_macros(args.def_file, args.macro_lef)
        figures["macros"] = len(macros)
        if not macros:
            failures.append("no macro found in %s" % args.def_file)
        for name, master, left, bottom, right, top in macros:
            if left < -TOLERANCE_UM or bottom < -TOLERANCE_UM or right > width + TOLERANCE_UM or top > height + TOLERANCE_UM:
                failures.append("macro %s (%s) lies outside the outline" % (name, master))
                continue
            box = db.Region(db.Box(int(round(left / layout.dbu)), int(round(bottom / layout.dbu)),
                                   int(round(right / layout.dbu)), int(round(top / layout.dbu))))
            for layer in MACRO_LAYERS:
                index = names.get(layer + ".OBS")
                region = db.Region(cell.shapes(index)) if index is not None else db.Region()
                if not (box - region).is_empty():
                    failures.append("macro %s is not covered on %s" % (name, layer))
    return failures, figures


def check_gds(args):
    db = klayout()
    failures = []
    reference = db.Layout()
    reference.read(args.lef, lef_options(db, args.platform))
    lef_cell = reference.cell(args.top)
    lef_names = layer_names(reference)
    label_layers = {name: reference.get_info(index) for name, index in lef_names.items() if name.endswith(".LABEL")}
    lef_pins = set(labels(db, lef_cell, [lef_names[name] for name in label_layers]))

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    figures = {"top cells": ", ".join(tops)}
    if tops != [args.top]:
        failures.append("top cells %s, %s expected" % (tops, args.top))
        return failures, figures
    cell = layout.top_cell()
    width, height = args.outline
    outline = cell.dbbox()
    figures["outline"] = "%.3f x %.3f um" % (outline.width(), outline.height())
    if abs(outline.width() - width) > TOLERANCE_UM or abs(outline.height() - height) > TOLERANCE_UM:
        failures.append("outline %s, %.3f x %.3f um expected" % (outline, width, height))

    indexes = []
    for info in label_layers.values():
        index = layout.find_layer(info.layer, info.datatype)
        if index is not None:
            indexes.append(index)
    gds_pins = set(labels(db, cell, indexes))
    signals = sorted(gds_pins - set(SUPPLIES))
    figures["signal pins"] = len(signals)
    if len(signals) != args.pins:
        failures.append("%d signal pin labels, %d expected" % (len(signals), args.pins))
    missing = sorted(lef_pins - gds_pins)
    if missing:
        failures.append("no label for LEF pin %s" % ", ".join(missing[:8]))

    # every cell but the abstract macros has a layout
    instances = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA"):
            instances[name] = instances.get(name, 0) + 1
    empty = sorted(name for name in instances if layout.cell(name).is_empty() and name not in args.abstract)
    if empty:
        failures.append("cells without a layout: %s" % ", ".join(empty[:8]))
    figures["abstract macros"] = ", ".join("%s %d" % (name, instances.get(name, 0)) for name in args.abstract)
    figures["placed cells"] = sum(instances.values())
    if args.def_file:
        components = count_components(args.def_file)
        if components != sum(instances.values()):
            failures.append("%d placed cells, %d in the DEF" % (sum(instances.values()), components))
    return failures, figures


# Liberty

def liberty_groups(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        entries = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return entries
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 3 if tokens[position + 2] == ";" else 2
                entries.append((name, value))
                continue
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                entries.append((name, (arguments, group())))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                entries.append((name, arguments))
        return entries

    return group()


def numbers(text):
    return [float(value) for value in text.split(",")]


def table(entry, templates):
    arguments, body = entry
    template = templates.get(arguments[0], {})
    axes = dict(template)
    values = []
    for name, value in body:
        if name in ("index_1", "index_2"):
            axes[name] = numbers(value[0])
        elif name == "values":
            values = [numbers(row) for row in value]
    return axes, values


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    upper = 1
    while upper < len(points) - 1 and points[upper] < x:
        upper += 1
    lower = upper - 1
    share = (x - points[lower]) / (points[upper] - points[lower])
    return values[lower] + share * (values[upper] - values[lower])


def lookup(axes, values, variables):
    if "variable_1" not in axes:
        return values[0][0]
    first = variables[axes["variable_1"]]
    if "variable_2" not in axes:
        return interpolate(axes["index_1"], values[0], first)
    second = variables[axes["variable_2"]]
    rows = [interpolate(axes["index_2"], row, second) for row in values]
    return interpolate(axes["index_1"], rows, first)


def library_body(path):
    (_, (_, body)), = [entry for entry in liberty_groups(path) if entry[0] == "library"]
    templates = {}
    for name, value in body:
        if name == "lu_table_template":
            arguments, entries = value
            template = {}
            for key, item in entries:
                if key.startswith("variable_"):
                    template[key] = item
                elif key.startswith("index_"):
                    template[key] = numbers(item[0])
            templates[arguments[0]] = template
    return body, templates


def cell_pins(group):
    pins = []
    for kind, item in group[1]:
        if kind == "pin":
            pins.append(item)
        elif kind == "bus":
            pins.extend(member for name, member in item[1] if name == "pin")
    return pins


EDGES = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise", "fall_constraint": "fall"}
OTHER_EDGE = {"rise": "fall", "fall": "rise"}


def no_driver(slew):
    return lambda port, edge, side: (0.0, slew)


def liberty_arcs(path, drive, load, every=False):
    # Each arc is taken as the top times it, with drive(port, edge, side) giving the delay of the pin's
    # driver and the slew that it leaves there. The clock pin's driver adds to the launch of an output
    # arc and to the capture of a setup or hold arc.
    body, templates = library_body(path)
    kinds = {"rising_edge": "output", "combinational": "combinational", "setup_rising": "setup",
             "min_clock_tree_path": "insertion min", "max_clock_tree_path": "insertion max"}
    if every:
        kinds["hold_rising"] = "hold"
    arcs = {}
    for name, value in body:
        if name != "cell":
            continue
        for pin in cell_pins(value):
            port = pin[0][0]
            for timing_name, timing in pin[1]:
                if timing_name != "timing":
                    continue
                attributes = dict(item for item in timing[1] if isinstance(item[1], str))
                # Early times stand in the groups with an sdf_cond.
                if attributes.get("timing_type") not in kinds or ("sdf_cond" in attributes and not every):
                    continue
                kind = kinds[attributes["timing_type"]]
                related = attributes.get("related_pin", port)
                sense = attributes.get("timing_sense", "non_unate")
                for item in timing[1]:
                    if item[0] not in EDGES or (kind.startswith("insertion") and item[0] != "cell_rise"):
                        continue
                    axes, values = table(item[1], templates)
                    edge = EDGES[item[0]]
                    if kind in ("output", "insertion min", "insertion max"):
                        delay, slew = drive(related, "rise", "early" if kind == "insertion min" else "late")
                        found = lookup(axes, values, {"input_net_transition": slew, "related_pin_transition": slew,
                                                      "total_output_net_capacitance": load})
                        found += delay if kind == "output" else 0.0
                    elif kind == "combinational":
                        starts = {"positive_unate": [edge], "negative_unate": [OTHER_EDGE[edge]]}.get(sense, ["rise", "fall"])
                        found = None
                        for start in starts:
                            delay, slew = drive(related, start, "late")
                            candidate = delay + lookup(axes, values, {"input_net_transition": slew,
                                                                      "total_output_net_capacitance": load})
                            found = candidate if found is None else max(found, candidate)
                    else:
                        data_side, clock_side = ("late", "early") if kind == "setup" else ("early", "late")
                        clock_delay, clock_slew = drive(related, "rise", clock_side)
                        delay, slew = drive(port, edge, data_side)
                        found = delay - clock_delay + lookup(axes, values, {"related_pin_transition": clock_slew,
                                                                            "constrained_pin_transition": slew})
                    label = "early " + kind if "sdf_cond" in attributes else kind
                    key = (port, related, label) if not every else (port, related, label, item[0])
                    arcs[key] = max(arcs.get(key, found), found)
    return arcs


# least and most capacitance of each input pin, by edge
def pin_capacitances(path):
    body, _ = library_body(path)
    found = {}
    for name, value in body:
        if name != "cell":
            continue
        for pin in cell_pins(value):
            attributes = dict(item for item in pin[1] if isinstance(item[1], str))
            if attributes.get("direction") != "input":
                continue
            ranges = dict((item[0], [float(number) for number in item[1]]) for item in pin[1]
                          if item[0].endswith("_capacitance_range") and isinstance(item[1], list))
            total = float(attributes.get("capacitance", 0.0))
            found[pin[0][0]] = {edge: tuple(ranges.get("%s_capacitance_range" % edge, [total, total]))
                                for edge in ("rise", "fall")}
    return found


def driver_cell(paths, name, output):
    pattern = re.compile(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            if not pattern.search(handle.read()):
                continue
        body, templates = library_body(path)
        for kind, value in body:
            if kind != "cell" or value[0][0] != name:
                continue
            for pin in cell_pins(value):
                if pin[0][0] != output:
                    continue
                for timing_name, timing in pin[1]:
                    if timing_name == "timing":
                        return {item[0]: table(item[1], templates) for item in timing[1]
                                if item[0] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    return None


# port drivers of the constraints as sign-off read them, with their input transitions in ps
def signoff_drivers(folder):
    drivers = {}
    with open(os.path.join(folder, "sta.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sdc" or fields[1] != "set_driving_cell":
                continue
            options = dict(zip(fields[2:-1:2], fields[3:-1:2]))
            transitions = {edge: 1000.0 * float(options.get("-input_transition_%s" % edge, 0.0)) for edge in ("rise", "fall")}
            drivers[fields[-1].split(":", 1)[1]] = (options["-lib_cell"], options.get("-pin", ""), transitions)
    return drivers


def signoff_ports(folder):
    clocks, uncertainty, references, derates = {}, {}, {}, {}
    delays, register_clocks = {}, {}
    output_paths, input_slack = {}, {}
    with open(os.path.join(folder, "sta.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "reference":
                references[fields[1]] = float(fields[3])
            elif fields[0] == "sink":
                register_clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
                uncertainty[fields[4]] = float(fields[3])
            elif fields[0] == "sdc" and fields[1] == "set_timing_derate" and len(fields) == 4:
                derates[fields[2]] = float(fields[3])
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
                clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
                port = fields[-1].split(":", 1)[1]
                delays.setdefault(port, {})[clock] = float(fields[2])
            elif fields[0] == "slack" and fields[1] == "max" and fields[2] == "output setup":
                if fields[5] not in output_paths or float(fields[4]) < output_paths[fields[5]][0]:
                    output_paths[fields[5]] = (float(fields[4]), fields[6])
            elif fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup" and "/" not in fields[6]:
                input_slack[fields[6]] = min(input_slack.get(fields[6], 1e9), float(fields[4]))

    # Clock-to-output and setup at the port, in ps from the clock at the driver of the block's pin.
    # The budgets count from the mean arrival at a reference register, which setup timing takes early
    # at the capture and late at the launch. The common part of the two clock paths is not credited.
    early, late = derates.get("-early", 1.0), derates.get("-late", 1.0)
    figures = {}
    for port, budgets in delays.items():
        if port in output_paths:
            slack, start = output_paths[port]
            launch = register_clocks.get(start.rsplit("/", 1)[0]) if "/" in start else start
            # only a path that starts and ends on the same clock
            for clock, delay in budgets.items():
                budget = clocks[clock] - uncertainty.get(clock, 0.0) - delay
                if clock == launch:
                    figures[(port, clock, "output")] = 1000.0 * (budget + early * references[clock] - slack)
                elif clock in delays.get(launch, {}):
                    # from an input port through logic alone, where both ends take the same reference
                    figures[(port, launch, "combinational")] = 1000.0 * (budget - delays[launch][clock] - slack)
        elif port in input_slack and len(budgets) == 1:
            (clock, delay), = budgets.items()
            budget = clocks[clock] - uncertainty.get(clock, 0.0) - delay
            figures[(port, clock, "setup")] = 1000.0 * (budget - late * references[clock] - input_slack[port])
    return figures


# The timer counts into a port's arrival only what its load adds to the driver's delay, so the
# driver's delay without load is taken off here too.
def port_drive(args, pins):
    drivers = signoff_drivers(args.signoff)
    cells = {}
    for name, output, _ in drivers.values():
        if (name, output) not in cells:
            cells[(name, output)] = driver_cell(args.cells, name, output)
    missing = sorted("%s/%s" % key for key, tables in cells.items() if not tables)
    if missing:
        return None, "no timing of the port driver %s in %s" % (", ".join(missing), " ".join(args.cells) or "no library")

    def drive(port, edge, side):
        if port not in drivers or port not in pins:
            return 0.0, args.slew
        name, output, transitions = drivers[port]
        tables = cells[(name, output)]
        least, most = pins[port][edge]
        capacitance = least if side == "early" else most
        variables = {"input_net_transition": transitions[edge], "total_output_net_capacitance": capacitance}
        unloaded = dict(variables, total_output_net_capacitance=0.0)
        delay = lookup(*tables["cell_" + edge], variables) - lookup(*tables["cell_" + edge], unloaded)
        return delay, lookup(*tables[edge + "_transition"], variables)
    return drive, ", ".join(sorted(set(name for name, _, _ in drivers.values())))


def check_liberty(args):
    failures = []
    pins = pin_capacitances(args.lib)
    drive, driver = port_drive(args, pins)
    if drive is None:
        return [driver], {}
    arcs = liberty_arcs(args.lib, drive, args.load)
    signoff = signoff_ports(args.signoff)
    rows = sorted(((arcs[key] - value, key, arcs[key], value) for key, value in signoff.items() if key in arcs),
                  key=lambda row: -abs(row[0]))
    if not rows:
        return ["no port of the Liberty has a sign-off figure"], {}
    figures = {"port driver": driver, "load": "%.1f fF" % args.load,
               "arcs compared": "%d of %d" % (len(rows), len(arcs))}
    clocks = sorted(set(key[1] for key in arcs if key[2] in ("output", "setup")))
    for clock in clocks:
        delay, slew = drive(clock, "rise", "late")
        figures["%s pin" % clock] = "%.1f ps slew, %.1f ps driver delay" % (slew, delay)
    data = [drive(port, edge, "late") for port in pins if port not in clocks for edge in ("rise", "fall")]
    if data:
        figures["data pins"] = "%.1f to %.1f ps slew, %.1f to %.1f ps driver delay" % (
            min(slew for _, slew in data), max(slew for _, slew in data),
            min(delay for delay, _ in data), max(delay for delay, _ in data))
    for (port, _, kind), value in sorted(arcs.items()):
        if kind == "insertion min":
            figures["%s insertion" % port] = "%.1f to %.1f ps" % (value, arcs[(port, port, "insertion max")])
    for kind in ("output", "combinational", "setup"):
        differences = [row[0] for row in rows if row[1][2] == kind]
        if differences:
            figures["%s difference" % kind] = "%+.1f to %+.1f ps over %d arcs" % (
                min(differences), max(differences), len(differences))

    # Sign-off keeps the worst path into each register alone, so its setup figure for an input
    # can fall short of the port's worst path, and only a Liberty setup below it is a fault.
    unconfirmed = []
    for difference, (port, related, kind), value, measured in rows:
        text = "%s %s from %s: %.1f ps in the Liberty, %.1f ps by sign-off (%+.1f)" % (
            port, kind, related, value, measured, difference)
        if kind == "setup" and difference > args.tolerance_ps:
            unconfirmed.append(text)
        elif abs(difference) > args.tolerance_ps:
            failures.append(text)
    judged = [row for row in rows if row[1][2] != "setup" or row[0] <= args.tolerance_ps]
    figures["worst"] = "; ".join("%s %s %+.1f ps" % (key[0], key[2], difference)
                                 for difference, key, _, _ in judged[:args.worst])
    if unconfirmed:
        figures["setup above sign-off, unconfirmed"] = "%d, the largest %s" % (len(unconfirmed), unconfirmed[0])
    return failures, figures


def compare_arcs(args):
    base = liberty_arcs(args.base, no_driver(args.slew), args.load, every=True)
    other = liberty_arcs(args.other, no_driver(args.slew), args.load, every=True)
    rows = sorted(((other[key] - base[key], key) for key in base if key in other), key=lambda row: -abs(row[0]))
    moved = [row for row in rows if abs(row[0]) >= args.threshold_ps]
    figures = {"port arcs": "%d in both, %d in one alone" % (len(rows), len(set(base) ^ set(other))),
               "arcs moved by %g ps or more" % args.threshold_ps: len(moved)}
    groups = {}
    for difference, (port, related, kind, table_name) in moved:
        name = (re.sub(r"\[\d+\]$", "", port), kind)
        low, high, ports = groups.get(name, (difference, difference, set()))
        groups[name] = (min(low, difference), max(high, difference), ports | {port})
    for (port, kind), (low, high, ports) in sorted(groups.items(), key=lambda item: -max(abs(item[1][0]), abs(item[1][1]))):
        figures["%s %s" % (port, kind)] = "%d ports, %+.1f to %+.1f ps" % (len(ports), low, high)
    return [], figures


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back.")
    parser.add_argument("--top", default="ivr")
    parser.add_argument("--name", help="name in the verdict line")
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="outline, pins, obstructions and macros of the LEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--platform", required=True)
    lef.add_argument("--outline", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    lef.add_argument("--pins", type=int, required=True, help="signal pins")
    lef.add_argument("--netlist", help="netlist whose ports the pins must match")
    lef.add_argument("--def", dest="def_file", help="DEF whose macros the LEF must cover")
    lef.add_argument("--macro-lef", nargs="*", default=[])

    gds = commands.add_parser("gds", help="top cell, outline and pin labels of the GDS")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True, help="LEF whose pins the labels must match")
    gds.add_argument("--platform", required=True)
    gds.add_argument("--outline", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    gds.add_argument("--pins", type=int, required=True)
    gds.add_argument("--abstract", nargs="*", default=[], help="macros that have no layout")
    gds.add_argument("--def", dest="def_file", help="DEF whose cells the GDS must hold")

    liberty = commands.add_parser("liberty", help="port arcs against sign-off timing at one corner")
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--signoff", required=True, help="sign-off timing folder of the mode and corner")
    liberty.add_argument("--load", type=float, default=10.0, help="output load, fF")
    liberty.add_argument("--cells", nargs="*", default=[], help="kit libraries of the corner with sign-off's port driver")
    liberty.add_argument("--slew", type=float, default=20.0, help="slew at a pin that sign-off gives no driver, ps")
    liberty.add_argument("--tolerance-ps", type=float, required=True)
    liberty.add_argument("--worst", type=int, default=5)

    arcs = commands.add_parser("arcs", help="port arcs of one Liberty against another, reported only")
    arcs.add_argument("--base", required=True)
    arcs.add_argument("--other", required=True)
    arcs.add_argument("--load", type=float, default=10.0, help="output load, fF")
    arcs.add_argument("--slew", type=float, default=20.0, help="clock and data slew, ps")
    arcs.add_argument("--threshold-ps", type=float, default=1.0)

    args = parser.parse_args()
    name = args.name or args.command
    for path in [getattr(args, key) for key in ("lef", "gds", "lib", "netlist", "def_file", "base", "other")
                 if getattr(args, key, None)]:
        if not os.path.exists(path):
            print("handoff_check %s: FAIL, %s is missing" % (name, path))
            return 1
    if args.command == "liberty" and not os.path.exists(os.path.join(args.signoff, "sta.tsv")):
        print("handoff_check %s: FAIL, no sign-off timing in %s" % (name, args.signoff))
        return 1

    check = {"lef": check_lef, "gds": check_gds, "liberty": check_liberty, "arcs": compare_arcs}[args.command]
    failures, figures = check(args)
    for key, value in figures.items():
        print("handoff_check %s: %s: %s" % (name, key, value))
    for failure in failures[:20]:
        print("handoff_check %s: %s" % (name, failure))
    if failures:
        print("handoff_check %s: FAIL, %d faults" % (name, len(failures)))
        return 1
    print("handoff_check %s: %s" % (name, "compared" if args.command == "arcs" else "PASS"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
