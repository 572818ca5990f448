#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import math
import os
import re
import sys

CORNER_PINS = ("core_clk", "core_rst_n", "apb_clk", "apb_rst_n")
CORNER_REACH_UM = 10.0
ORIENTATIONS = {"N", "FN", "FS", "S"}
TOP_SIGNAL_LAYER = 7
SPAN_TOLERANCE_UM = 0.5
ASPECT_TOLERANCE = 0.005
CHAIN_COUNT = 8
SUPPLY_NETS = {"VDD", "VSS"}
TARGETS = ("outline", "utilization", "keepouts", "pins", "macros", "chains", "chain_ends", "layers", "spares")
SPARE_NAME = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# Settings of a later folder, such as a grade's, override those of an earlier one.
def read_settings(folders):
    settings = {}
    for folder in folders:
        for path in sorted(glob.glob(os.path.join(folder, "*.tcl"))):
            with open(path) as file:
                for line in file:
                    match = re.match(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$", line)
                    if match:
                        settings[match.group(1)] = match.group(2)
    return settings


def settings_pairs(settings, key):
    words = settings.get(key, "{}").strip("{}").split()
    return dict(zip(words[::2], words[1::2]))


def settings_spans(settings):
    words = settings.get("check_pin_spans", "{}").strip("{}").split()
    return {words[index]: (float(words[index + 1]), float(words[index + 2])) for index in range(0, len(words), 3)}


def read_lef_sizes(folder):
    sizes = {}
    classes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes


# signal pins of each cell by direction
def read_lef_pins(folder):
    pins = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                    pins[macro][pin] = [None, None]
                elif pin and words[:1] == ["DIRECTION"]:
                    pins[macro][pin][0] = words[1]
                elif pin and words[:1] == ["USE"]:
                    pins[macro][pin][1] = words[1]
                elif pin and words[:2] == ["END", pin]:
                    pin = None
    return {macro: {name: direction for name, (direction, use) in terms.items()
                    if use not in ("POWER", "GROUND")}
            for macro, terms in pins.items()}


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "wires": [], "spare_pins": {}}
    section = None
    body = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:2] + numbers[-2:]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        if section == "COMPONENTS":
            name, master = statement.split()[1:3]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
            design["components"][name] = {
                "master": master,
                "x": int(place.group(1)) if place else None,
                "y": int(place.group(2)) if place else None,
                "orient": place.group(3) if place else None,
                "halo": [int(value) for value in halo.groups()] if halo else None,
            }
        elif section == "PINS":
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            special = "+ SPECIAL" in statement
            design["pins"][name] = {"layer": layer, "place": place, "special": special}
        elif section == "BLOCKAGES":
            if "PLACEMENT" not in statement:
                continue
            rect = [int(value) for value in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement).groups()]
            partial = re.search(r"\+ PARTIAL (\S+)", statement)
            design["blockages"].append({
                "rect": rect,
                "soft": "+ SOFT" in statement,
                "density": float(partial.group(1)) if partial else None,
            })
        elif section in ("NETS", "SPECIALNETS"):
            name = statement.split()[1]
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)", statement):
                design["wires"].append((section, name, layer))
            if section == "NETS":
                for component, pin in re.findall(r"\( (spare_\S+) (\S+) \)", statement):
                    design["spare_pins"][(component, pin)] = name


class Check:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, target, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(f"{target}: {message}")


def core_box(design):
    boxes = []
    for row in design["rows"]:
        x, y = int(row[3]), int(row[4])
        count = int(row[7])
        step = int(row[11])
        boxes.append((x, y, x + count * step, y))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def macro_boxes(design, sizes, classes):
    dbu = design["dbu"]
    macros = {}
    for name, component in design["components"].items():
        if classes.get(component["master"]) != "BLOCK":
            continue
        width, height = (round(value * dbu) for value in sizes[component["master"]])
        x, y = component["x"], component["y"]
        macros[name] = dict(component, box=(x, y, x + width, y + height))
    return macros


def check_outline(check, design, settings):
    dbu = design["dbu"]
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    planned = (float(settings["die_width"]), float(settings["die_height"]))
    check.expect(abs(width - planned[0]) * dbu < 1 and abs(height - planned[1]) * dbu < 1, "outline",
                 f"die {width:.3f} x {height:.3f} um, planned {planned[0]:.3f} x {planned[1]:.3f}")
    aspect = float(settings["check_aspect"])
    check.expect(abs(width / height - aspect) <= ASPECT_TOLERANCE, "outline",
                 f"aspect {width / height:.3f}, planned {aspect:.3f}")
    print(f"outline: {width:.3f} x {height:.3f} um, {width * height:.0f} um2, aspect {width / height:.3f}")


def check_utilization(check, design, sizes, settings):
    dbu = design["dbu"]
    core = core_box(design)
    row_height = max(round(sizes[row[2]][1] * dbu) for row in design["rows"])
    area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1]) / dbu / dbu
    utilization = 100.0 * area / core_area
    target = float(settings["target_utilization"])
    tolerance = settings.get("utilization_tolerance", "{}").strip("{}")
    if tolerance:
        check.expect(abs(utilization - target) <= float(tolerance), "utilization",
                     f"{utilization:.1f}% at the floorplan, target {target:.0f}% +-{float(tolerance):g}")
        print(f"utilization at the floorplan, before the scan swap: {utilization:.1f}% "
              f"(target {target:g}% +-{float(tolerance):g})")
    else:
        print(f"utilization at the floorplan, before the scan swap: {utilization:.1f}% (a figure, about {target:g}% planned)")


def pin_edge_east(orient):
    return orient in ("FN", "S")


def check_keepouts(check, design, sizes, classes, settings):
    dbu = design["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    channel = float(settings["pin_channel"]) * dbu
    macros = macro_boxes(design, sizes, classes)
    for name, macro in sorted(macros.items()):
        check.expect(macro["halo"] is not None and min(macro["halo"]) >= halo, "keepouts",
                     f"{name} has halo {macro['halo']}, needs {halo} on every side")

    channels = 0
    for west_name, west in macros.items():
        for east_name, east in macros.items():
            gap = east["box"][0] - west["box"][2]
            bottom = max(west["box"][1], east["box"][1])
            top = min(west["box"][3], east["box"][3])
            if not (pin_edge_east(west["orient"]) and not pin_edge_east(east["orient"])):
                continue
            if not (0.5 * channel <= gap <= 2 * channel and top > bottom):
                continue
            channels += 1
            middle = (west["box"][2] + east["box"][0]) / 2
            covering = [blockage for blockage in design["blockages"]
                        if blockage["rect"][0] <= middle <= blockage["rect"][2]
                        and blockage["rect"][1] <= bottom + (top - bottom) / 2 <= blockage["rect"][3]
                        and (blockage["soft"] or blockage["density"] is not None)]
            check.expect(bool(covering), "keepouts",
                         f"channel between {west_name} and {east_name} has no partial or soft blockage")
            for blockage in covering:
                density = channel_density(design, sizes, blockage["rect"])
                limit = float(settings["channel_density"])
                check.expect(density <= limit, "keepouts",
                             f"channel between {west_name} and {east_name} is {density:.0f}% full, limit {limit:.0f}%")
    check.expect(channels >= 6, "keepouts", f"{channels} pin channels found between facing macros, 6 planned")
    print(f"pin channels with blockages: {channels}")


def channel_density(design, sizes, rect):
    dbu = design["dbu"]
    area = 0.0
    for component in design["components"].values():
        if component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        x = component["x"] + width * dbu / 2
        y = component["y"] + height * dbu / 2
        if rect[0] <= x < rect[2] and rect[1] <= y < rect[3]:
            area += width * height
    rect_area = (rect[2] - rect[0]) * (rect[3] - rect[1]) / dbu / dbu
    return 100.0 * area / rect_area


def pin_box(pin):
    left, bottom, right, top = (int(value) for value in pin["layer"].groups()[1:])
    x, y = int(pin["place"].group(1)), int(pin["place"].group(2))
    return (x + left, y + bottom, x + right, y + top)


def check_pins(check, design, settings):
    dbu = design["dbu"]
    die = design["die"]
    side_of_prefix = settings_pairs(settings, "check_pin_sides")
    layer_of_side = settings_pairs(settings, "check_pin_layers")
    spans = settings_spans(settings)
    check.expect(bool(side_of_prefix) and set(layer_of_side) == {"north", "south", "east", "west"}, "pins",
                 "settings give no side map or no pin layer for each side")
    positions = {}
    layers = {"east": settings["horizontal_pin_layer"], "west": settings["horizontal_pin_layer"],
              "north": settings["vertical_pin_layer"], "south": settings["vertical_pin_layer"]}
    for side, layer in layers.items():
        check.expect(layer == layer_of_side.get(side), "pins",
                     f"settings put {side} pins on {layer}, the floorplan asks for {layer_of_side.get(side)}")
    for name in CORNER_PINS:
        check.expect(name in design["pins"], "pins", f"{name} is missing")
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or name in SUPPLY_NETS:
            continue
        if not pin["layer"] or not pin["place"]:
            check.expect(False, "pins", f"{name} is not placed")
            continue
        box = pin_box(pin)
        layer = pin["layer"].group(1)
        touching = {side for side, touches in (
            ("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
            ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if touches}
        if name in CORNER_PINS:
            x = (box[0] + box[2]) / 2 - die[0]
            y = (box[1] + box[3]) / 2 - die[1]
            reach = (x * x + y * y) ** 0.5 / dbu
            check.expect(reach <= CORNER_REACH_UM, "pins",
                         f"{name} lies {reach:.1f} um from the southwest corner, limit {CORNER_REACH_UM:.0f}")
            check.expect(touching <= {"west", "south"} and touching and
                         layer == layer_of_side.get(min(touching)), "pins",
                         f"{name} on {layer} at the {' '.join(sorted(touching)) or 'inside'} edge")
            continue
        prefixes = [prefix for prefix in side_of_prefix if name.startswith(prefix)]
        if not prefixes:
            check.expect(False, "pins", f"{name} belongs to no interface with a side")
            continue
        prefix = prefixes[0]
        side = side_of_prefix[prefix]
        check.expect(touching == {side}, "pins",
                     f"{name} lies on the {' '.join(sorted(touching)) or 'inside'} edge, expected {side}")
        check.expect(layer == layer_of_side.get(side), "pins",
                     f"{name} is on {layer}, expected {layer_of_side.get(side)}")
        along = ((box[0] + box[2]) / 2 - die[0]) if side in ("north", "south") else ((box[1] + box[3]) / 2 - die[1])
        along /= dbu
        if touching == {side}:
            positions.setdefault(side, []).append(along)
        if prefix in spans and touching == {side}:
            low, high = spans[prefix]
            check.expect(low - SPAN_TOLERANCE_UM <= along <= high + SPAN_TOLERANCE_UM, "pins",
                         f"{name} lies {along:.2f} um along the {side} edge, outside its span {low:g} to {high:g}")

    # pitch of each side's pins
    for side in ("north", "east", "south", "west"):
        places = sorted(positions.get(side, []))
        if len(places) < 2:
            continue
        gaps = [high - low for low, high in zip(places, places[1:])]
        print(f"pins on the {side} edge: {len(places)} from {places[0]:.2f} to {places[-1]:.2f} um, "
              f"mean pitch {(places[-1] - places[0]) / (len(places) - 1):.3f} um, least {min(gaps):.3f} um")


def check_macros(check, design, sizes, classes):
    dbu = design["dbu"]
    core = core_box(design)
    site = min(int(row[11]) for row in design["rows"])
    row_height = round(min(sizes[row[2]][1] for row in design["rows"]) * dbu)
    macros = macro_boxes(design, sizes, classes)
    check.expect(len(macros) == 13, "macros", f"{len(macros)} macros, 13 planned")
    for name, macro in sorted(macros.items()):
        check.expect(macro["orient"] in ORIENTATIONS, "macros", f"{name} is turned {macro['orient']}")
        check.expect((macro["x"] - core[0]) % site == 0 and (macro["y"] - core[1]) % row_height == 0,
                     "macros", f"{name} at ({macro['x']}, {macro['y']}) is off the site and row grid")

    # The read-data pins lie at the bottom of an unflipped bank, so the upper luma row stands
    # upright and the lower one is flipped, both facing the rotate band.
    luma = [macro for macro in macros.values() if macro["master"] == "fakeram_256x64"]
    check.expect(len(luma) == 8, "macros", f"{len(luma)} luma banks, 8 planned")
    if luma:
        middle = (min(macro["y"] for macro in luma) + max(macro["y"] for macro in luma)) / 2
        for name, macro in sorted(macros.items()):
            if macro["master"] != "fakeram_256x64":
                continue
            expected = {"N", "FN"} if macro["y"] > middle else {"S", "FS"}
            check.expect(macro["orient"] in expected, "macros",
                         f"{name} is turned {macro['orient']}, so its read data does not face the rotate band")


def read_chains(path):
    chains = {}
    with open(path) as file:
        header = file.readline().split()
        for line in file:
            fields = dict(zip(header, line.split()))
            chains.setdefault(int(fields["chain"]), []).append(fields)
    return chains


def check_chains(check, design, path, settings):
    if not path or not os.path.exists(path):
        check.expect(False, "chains", f"no chain list at {path}")
        return
    chains = read_chains(path)
    lockup_master = settings["lockup_master"]
    check.expect(sorted(chains) == list(range(CHAIN_COUNT)), "chains",
                 f"chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    lengths = {}
    components = {name.replace("\\", ""): component for name, component in design["components"].items()}
    for chain, cells in sorted(chains.items()):
        flops = [cell for cell in cells if cell["master"] != lockup_master]
        lengths[chain] = len(flops)
        missing = [cell["instance"] for cell in cells if cell["instance"] not in components]
        check.expect(not missing, "chains", f"chain {chain} names {len(missing)} cells not in the layout")
        clocks = [cell["clock"] for cell in flops]
        if len(set(clocks)) > 1:
            switch = next(index for index, clock in enumerate(clocks) if clock != clocks[0])
            check.expect(clocks[0] == "core_clk" and set(clocks[switch:]) == {clocks[switch]}, "chains",
                         f"chain {chain} changes clock more than once or starts on {clocks[0]}")
            latch = cells[[cell["instance"] for cell in cells].index(flops[switch]["instance"]) - 1]
            check.expect(latch["master"] == lockup_master, "chains",
                         f"chain {chain} changes clock without a lockup latch")
    excluded = settings["excluded_flops"].strip("{}").split()
    for chain, cells in sorted(chains.items()):
        synchronizers = [cell["instance"] for cell in cells
                         if any(fnmatch.fnmatchcase(cell["instance"], pattern) for pattern in excluded)]
        check.expect(not synchronizers, "chains",
                     f"chain {chain} passes {len(synchronizers)} synchronizer flops, such as {synchronizers[:1]}")
    if lengths:
        print("flops by chain: " + " ".join(str(lengths[chain]) for chain in sorted(lengths)))
        check.expect(max(lengths.values()) - min(lengths.values()) <= 1, "chains",
                     f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one")
    scan_flops = sum(1 for name, component in design["components"].items()
                     if component["master"].startswith("SDFH") and not SPARE_NAME.match(name))
    check.expect(scan_flops == sum(lengths.values()), "chains",
                 f"{scan_flops} scan flops in the layout, {sum(lengths.values())} in the chains")


# Each chain's first flop stands beside its scan_in pin and its last flop beside its scan_out pin,
# counted from the pin's centre to the flop's, and the APB chain ends on an apb_clk flop.
def check_chain_ends(check, design, sizes, path, settings):
    reach = float(settings.get("chain_end_reach", "0"))
    if reach <= 0:
        print("chain ends: not held, chain_end_reach is 0")
        return
    if not path or not os.path.exists(path):
        check.expect(False, "chain_ends", f"no chain list at {path}")
        return
    dbu = design["dbu"]
    components = {name.replace("\\", ""): component for name, component in design["components"].items()}
    chains = read_chains(path)
    check.expect(sorted(chains) == list(range(CHAIN_COUNT)), "chain_ends",
                 f"chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    farthest = 0.0
    for chain, cells in sorted(chains.items()):
        flops = [cell for cell in cells if cell["master"] != settings["lockup_master"]]
        ends = ((flops[0], settings["scan_in_format"]), (flops[-1], settings["scan_out_format"]))
        for cell, pin_format in ends:
            port = pin_format.strip("{}").replace("%d", str(chain))
            component = components.get(cell["instance"])
            pin = design["pins"].get(port)
            if component is None or component["x"] is None or not pin or not pin["place"]:
                check.expect(False, "chain_ends", f"chain {chain}: {cell['instance']} or {port} is not placed")
                continue
            width, height = sizes[component["master"]]
            box = pin_box(pin)
            distance = (abs(component["x"] / dbu + width / 2 - (box[0] + box[2]) / 2 / dbu)
                        + abs(component["y"] / dbu + height / 2 - (box[1] + box[3]) / 2 / dbu))
            farthest = max(farthest, distance)
            check.expect(distance <= reach, "chain_ends",
                         f"chain {chain} {'starts' if pin_format == settings['scan_in_format'] else 'ends'} "
                         f"{distance:.1f} um from {port} ({cell['instance']}), limit {reach:g} um")
    apb_chain = int(settings["apb_chain"])
    if apb_chain in chains:
        last = [cell for cell in chains[apb_chain] if cell["master"] != settings["lockup_master"]][-1]
        check.expect(last["clock"] == settings["apb_clock_port"], "chain_ends",
                     f"chain {apb_chain} ends on {last['instance']}, a {last['clock']} flop, "
                     f"not on {settings['apb_clock_port']}")
    print(f"chain ends: the farthest {farthest:.1f} um from its scan pin (limit {reach:g} um)")


def check_layers(check, design, settings):
    for key in ("signal_layers", "clock_layers"):
        low, high = (int(layer[1:]) for layer in settings[key].split("-"))
        check.expect(1 <= low <= high <= TOP_SIGNAL_LAYER, "layers",
                     f"{key} {settings[key]} reach beyond M1 to M{TOP_SIGNAL_LAYER}")
    high_wires = {name for section, name, layer in design["wires"]
                  if int(layer[1:]) > TOP_SIGNAL_LAYER and name not in SUPPLY_NETS}
    check.expect(not high_wires, "layers", f"{len(high_wires)} signal nets routed above M{TOP_SIGNAL_LAYER}")


def settings_list(settings, key):
    return settings[key].strip("{}").split()


# Sites by row: (y of the site centres, x of the first centre, count, step), in database units.
def site_rows(design, sizes):
    dbu = design["dbu"]
    rows = []
    for row in design["rows"]:
        height = round(sizes[row[2]][1] * dbu)
        step = int(row[11])
        rows.append((int(row[4]) + height / 2, int(row[3]) + step / 2, int(row[7]), step))
    return rows


# Sites farther than reach from every cluster centre.
def uncovered_sites(rows, centers, reach):
    count = 0
    by_height = {}
    for row in rows:
        by_height.setdefault(row[0], []).append(row)
    for y, segments in by_height.items():
        spans = []
        for x, cluster_y in centers:
            side = reach - abs(y - cluster_y)
            if side >= 0:
                spans.append((x - side, x + side))
        spans.sort()
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for _, first, sites, step in segments:
            covered = 0
            for low, high in merged:
                start = max(0, math.ceil((low - first) / step))
                end = min(sites - 1, math.floor((high - first) / step))
                covered += max(0, end - start + 1)
            count += sites - covered
    return count


def check_spares(check, design, sizes, pins, settings):
    dbu = design["dbu"]
    reach = float(settings["spare_reach"]) * dbu
    master_format = settings["spare_master_format"]
    logic = settings_list(settings, "spare_logic")
    logic = {name: int(count) for name, count in zip(logic[0::2], logic[1::2])}
    flops = settings_list(settings, "spare_flops")
    alternate = settings_list(settings, "spare_alternate")
    ties = (settings["spare_tie_low"], settings["spare_tie_high"])
    factor = int(settings["spare_extra_factor"])
    extra_planned = (len(settings_list(settings, "spare_extra_ports"))
                     + len(settings_list(settings, "spare_extra_instances")))

    clusters = {}
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((name, match.group(2), component))
    check.expect(bool(clusters), "spares", "no spare cells in the layout")
    if not clusters:
        return
    count = max(clusters) + 1
    missing = [index for index in range(count) if index not in clusters]
    check.expect(not missing, "spares",
                 f"clusters {', '.join(f'{index:03d}' for index in missing[:5])} of 000 to {count - 1:03d} are missing")

    # mix of each cluster, and kinds over all
    kinds = {}
    planned = {}
    extra = 0
    area = 0.0
    centers = []
    for index, cells in sorted(clusters.items()):
        held = {}
        for name, kind, component in cells:
            master = component["master"]
            base = next((base for base in list(logic) + flops + alternate + list(ties)
                         if master == master_format % base), None)
            check.expect(base is not None and base.lower() == kind, "spares",
                         f"{name} is a {master}, not a spare kind of its name")
            held[base] = held.get(base, 0) + 1
            width, height = sizes[master]
            area += width * height
        cluster_factor = factor if all(held.get(name, 0) == count * factor for name, count in logic.items()) else 1
        extra += cluster_factor != 1
        want = {name: count * cluster_factor for name, count in logic.items()}
        want[flops[index % len(flops)]] = want.get(flops[index % len(flops)], 0) + 1
        if alternate:
            kind = alternate[index % len(alternate)]
            want[kind] = want.get(kind, 0) + cluster_factor
        for tie in ties:
            want[tie] = want.get(tie, 0) + 1
        wrong = sorted((base or "?") for base in set(want) | set(held) if held.get(base, 0) != want.get(base, 0))
        check.expect(not wrong, "spares", f"cluster {index:03d} holds "
                     + ", ".join(f"{base} {held.get(base, 0)} (planned {want.get(base, 0)})" for base in wrong if base))
        for base, number in held.items():
            kinds[base] = kinds.get(base, 0) + number
        for base, number in want.items():
            planned[base] = planned.get(base, 0) + number

        # every input on the cluster's tie-low net, outputs open but the ties'
        low = f"spare_{index:03d}_lo"
        high = f"spare_{index:03d}_hi"
        for name, kind, component in cells:
            for pin, direction in pins.get(component["master"], {}).items():
                net = design["spare_pins"].get((name, pin))
                if component["master"] == master_format % ties[0]:
                    expected = low
                elif component["master"] == master_format % ties[1]:
                    expected = high
                else:
                    expected = low if direction == "INPUT" else None
                check.expect(net == expected, "spares",
                             f"{name}/{pin} is on {net or 'no net'}, expected {expected or 'open'}")

        xs, ys = [], []
        for name, kind, component in cells:
            width, height = sizes[component["master"]]
            xs.append(component["x"] + width * dbu / 2)
            ys.append(component["y"] + height * dbu / 2)
        centers.append((sum(xs) / len(xs), sum(ys) / len(ys)))

    check.expect(extra == extra_planned, "spares", f"{extra} clusters with the extra mix, {extra_planned} planned")
    for base in sorted(planned):
        check.expect(kinds.get(base, 0) == planned[base], "spares",
                     f"{kinds.get(base, 0)} {base}, {planned[base]} planned")
    print("spare kinds: " + ", ".join(f"{base} {kinds.get(base, 0)}" for base in list(logic) + flops + alternate + list(ties)))

    # share of the standard-cell area
    cell_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
                    for component in design["components"].values()
                    if component["master"] in sizes and not PHYSICAL.match(component["master"])
                    and not component["master"].startswith("fakeram"))
    share = 100.0 * area / cell_area if cell_area else 0.0
    limit = float(settings["spare_area_max_pct"])
    print(f"spare clusters: {len(clusters)}, {extra} with the extra mix, "
          f"{sum(kinds.values())} cells, {area:.1f} um2 ({share:.2f}% of {cell_area:.1f} um2 of standard cells)")
    # A layout of spares alone, such as a test case, has no share to judge.
    if cell_area > area:
        check.expect(share <= limit, "spares", f"spare area {area:.1f} um2 is {share:.2f}% of the cells, limit {limit:g}%")
    else:
        print("spare area: the layout holds no other standard cells, so the share is not judged")

    # coverage
    rows = site_rows(design, sizes)
    sites = sum(row[2] for row in rows)
    far = uncovered_sites(rows, centers, reach)
    low, high = 0.0, 4 * reach
    while high - low > 1:
        middle = (low + high) / 2
        if uncovered_sites(rows, centers, middle):
            low = middle
        else:
            high = middle
    print(f"spare coverage: {sites} sites, the farthest {high / dbu:.2f} um from a cluster centre, "
          f"{far} beyond {reach / dbu:g} um")
    check.expect(far == 0, "spares", f"{far} of {sites} sites lie beyond {reach / dbu:g} um of every spare cluster")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--settings", action="append", required=True,
                        help="folder of settings; a later one overrides an earlier one")
    parser.add_argument("--chains")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--only", default=",".join(TARGETS))
    arguments = parser.parse_args()

    targets = arguments.only.split(",")
    settings = read_settings(arguments.settings)
    sizes, classes = read_lef_sizes(arguments.lef_dir)
    design = read_def(arguments.placed)
    check = Check()
    if "outline" in targets:
        check_outline(check, design, settings)
    if "utilization" in targets:
        if arguments.floorplan and os.path.exists(arguments.floorplan):
            check_utilization(check, read_def(arguments.floorplan), sizes, settings)
        else:
            check.expect(False, "utilization", "no floorplan DEF given")
    if "keepouts" in targets:
        check_keepouts(check, design, sizes, classes, settings)
    if "pins" in targets:
        check_pins(check, design, settings)
    if "macros" in targets:
        check_macros(check, design, sizes, classes)
    if "chains" in targets:
        check_chains(check, design, arguments.chains, settings)
    if "chain_ends" in targets:
        check_chain_ends(check, design, sizes, arguments.chains, settings)
    if "layers" in targets:
        check_layers(check, design, settings)
    if "spares" in targets:
        check_spares(check, design, sizes, read_lef_pins(arguments.lef_dir), settings)

    for failure in check.failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if check.failures else "PASS"
    print(f"floorplan_check: {verdict}, {check.passed} passed, {len(check.failures)} failed "
          f"({', '.join(targets)})")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
