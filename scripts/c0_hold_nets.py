#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER"}
SECTION = re.compile(r"^(VIAS|NONDEFAULTRULES|SPECIALNETS|NETS) (\d+) ;\s*$")
LAYER_WIDTH = re.compile(r"^\s*WIDTH\s+([0-9.]+)\s*;")


class LayoutError(Exception):
    pass


def read_lines(path):
    with open(path, newline="") as handle:
        return handle.readlines()


def read_net_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise LayoutError("no net in %s" % path)
    return names


def find_sections(lines):
    sections = {}
    units = None
    for index, line in enumerate(lines):
        match = SECTION.match(line)
        if match:
            sections[match.group(1)] = [index, None]
        elif line.startswith("END ") and line.split()[1] in sections:
            sections[line.split()[1]][1] = index
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    for name, (start, end) in sections.items():
        if end is None:
            raise LayoutError("section %s has no END" % name)
    if "NETS" not in sections or units is None:
        raise LayoutError("no NETS section or no UNITS line")
    return sections, units


def net_entries(lines, start, end):
    entries = {}
    order = []
    first = None
    for index in range(start + 1, end):
        text = lines[index].strip()
        if first is None:
            if not text:
                continue
            if not text.startswith("- "):
                raise LayoutError("line %d: entry expected, found %r" % (index + 1, text[:60]))
            first = index
        if text.endswith(";"):
            name = lines[first].split()[1]
            if name in entries:
                raise LayoutError("net %s appears twice" % name)
            entries[name] = (first, index)
            order.append(name)
            first = None
    if first is not None:
        raise LayoutError("entry at line %d has no end" % (first + 1))
    return entries, order


def lookup(name, entries):
    if name in entries:
        return name
    escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
    if escaped in entries:
        return escaped
    raise LayoutError("net %s is not in the NETS section" % name)


# technology widths

def read_layer_widths(lef_paths, units):
    widths = {}
    for path in lef_paths:
        layer = None
        routing = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and layer is None:
                    layer = words[1]
                    routing = False
                elif layer and words[:2] == ["END", layer]:
                    layer = None
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                elif layer and routing and layer not in widths:
                    match = LAYER_WIDTH.match(line)
                    if match:
                        widths[layer] = round(float(match.group(1)) * units)
    if not widths:
        raise LayoutError("no routing layer width in %s" % " ".join(lef_paths))
    return widths


def read_rules(lines, sections):
    rules = {}
    if "NONDEFAULTRULES" not in sections:
        return rules
    start, end = sections["NONDEFAULTRULES"]
    tokens = " ".join(lines[start + 1:end]).split()
    rule = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "-":
            rule = tokens[index + 1]
            rules[rule] = {}
            index += 2
        elif tokens[index] == "+" and tokens[index + 1] == "LAYER":
            layer = tokens[index + 2]
            values = {}
            index += 3
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                values[tokens[index]] = int(tokens[index + 1])
                index += 2
            rules[rule][layer] = (values["WIDTH"], values.get("WIREEXT"))
        else:
            index += 1
    return rules


# regular wiring to special wiring

def read_point(tokens, index, last):
    if tokens[index] != "(":
        raise LayoutError("point expected at %r" % tokens[index])
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise LayoutError("bad point %s" % " ".join(values))
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), close + 1


def special_wiring(net, tokens, rule, widths, rules):
    statements = []
    patches = []
    groups = []
    for token in tokens:
        if token == "NEW" or not groups:
            groups.append([])
            if token == "NEW":
                continue
        groups[-1].append(token)

    for group in groups:
        layer = group[0]
        index = 1
        taper = False
        taper_rule = None
        if group[index] == "TAPER":
            taper = True
            index += 1
        elif group[index] == "TAPERRULE":
            taper_rule = group[index + 1]
            index += 2
        if group[index] in ("STYLE", "MASK", "VIRTUAL"):
            raise LayoutError("net %s: %s wiring is not handled" % (net, group[index]))
        if layer not in widths:
            raise LayoutError("net %s: no width for layer %s" % (net, layer))

        # A TAPER segment is drawn at the layer's own width, whatever rule the net carries.
        width, wire_extension = widths[layer], None
        in_force = taper_rule or (None if taper else rule)
        if in_force:
            if in_force not in rules:
                raise LayoutError("net %s: rule %s is not defined" % (net, in_force))
            if layer in rules[in_force]:
                width, wire_extension = rules[in_force][layer]
        default_extension = width // 2 if wire_extension is None else wire_extension

        points = []
        via_seen = False
        while index < len(group):
            token = group[index]
            if token == "(":
                if via_seen:
                    raise LayoutError("net %s: wire continues past a via on %s" % (net, layer))
                point, index = read_point(group, index, points[-1] if points else (None, None))
                points.append(point)
            elif token == "RECT":
                close = group.index(")", index + 1)
                offsets = [int(value) for value in group[index + 2:close]]
                if group[index + 1] != "(" or len(offsets) != 4 or not points:
                    raise LayoutError("net %s: bad RECT on %s" % (net, layer))
                x, y = points[-1][0], points[-1][1]
                patches.append((layer, x + min(offsets[0], offsets[2]), y + min(offsets[1], offsets[3]),
                                x + max(offsets[0], offsets[2]), y + max(offsets[1], offsets[3])))
                index = close + 1
            elif token in ("MASK", "VIRTUAL"):
                raise LayoutError("net %s: %s wiring is not handled" % (net, token))
            else:
                if not points:
                    raise LayoutError("net %s: via %s without a point" % (net, token))
                orientation = ""
                if index + 1 < len(group) and group[index + 1] in ORIENTATIONS:
                    orientation = " " + group[index + 1]
                    index += 1
                x, y = points[-1][0], points[-1][1]
                statements.append("%s 0 ( %d %d ) %s%s" % (layer, x, y, token, orientation))
                via_seen = True
                index += 1

        # Special wires end flush at their points, so each end is given the extension that the
        # regular wire has.
        for start, end in zip(points, points[1:]):
            statements.append("%s %d ( %d %d %d ) ( %d %d %d )" % (
                layer, width, start[0], start[1], default_extension if start[2] is None else start[2],
                end[0], end[1], default_extension if end[2] is None else end[2]))
    return statements, patches


def parse_entry(text):
    tokens = text.split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise LayoutError("bad entry %r" % text[:80])
    name = tokens[1]
    header = []
    wiring = None
    rule = None
    index = 2
    while index < len(tokens) - 1:
        token = tokens[index]
        if token == "+" and tokens[index + 1] in WIRING:
            if wiring is not None:
                raise LayoutError("net %s has two wiring statements" % name)
            index += 2
            wiring = []
            while tokens[index] not in ("+", ";"):
                wiring.append(tokens[index])
                index += 1
        elif token == "+" and tokens[index + 1] == "NONDEFAULTRULE":
            rule = tokens[index + 2]
            index += 3
        elif token == "+" and tokens[index + 1] in ("SHIELDNET", "VPIN", "SUBNET", "NOSHIELD", "MUSTJOIN"):
            raise LayoutError("net %s: %s is not handled" % (name, tokens[index + 1]))
        else:
            header.append(token)
            index += 1
    return name, header, rule, wiring


def hold(arguments):
    lines = read_lines(arguments.layout)
    sections, units = find_sections(lines)
    widths = read_layer_widths(arguments.lef, units)
    rules = read_rules(lines, sections)
    entries, order = net_entries(lines, *sections["NETS"])
    to_route = {lookup(name, entries) for name in read_net_list(arguments.nets)}

    held = []
    kept = []
    unrouted = 0
    for name in order:
        first, last = entries[name]
        _, header, rule, wiring = parse_entry("".join(lines[first:last + 1]))
        if name in to_route:
            if wiring is not None:
                raise LayoutError("net %s is to be routed but has wiring" % name)
            kept.append(name)
            continue
        if wiring is None:
            connections = header.count("(")
            if connections > 1:
                print("c0_hold_nets: warning, net %s has %d connections and no wiring" % (name, connections))
            unrouted += 1
            kept.append(name)
            continue
        statements, patches = special_wiring(name, wiring, rule, widths, rules)
        text = ["    - %s %s\n" % (name, " ".join(header))]
        for number, statement in enumerate(statements):
            text.append("      %s %s\n" % ("+ ROUTED" if number == 0 else "NEW", statement))
        for layer, x1, y1, x2, y2 in patches:
            text.append("      + RECT %s ( %d %d ) ( %d %d )\n" % (layer, x1, y1, x2, y2))
        text[-1] = text[-1].rstrip("\n") + " ;\n"
        held.append(text)

    output = []
    nets_start, nets_end = sections["NETS"]
    special = sections.get("SPECIALNETS")
    special_count = int(SECTION.match(lines[special[0]]).group(2)) if special else 0
    for index, line in enumerate(lines[:nets_start]):
        if special and index == special[0]:
            output.append("SPECIALNETS %d ;\n" % (special_count + len(held)))
        elif special and index == special[1]:
            for text in held:
                output.extend(text)
            output.append(line)
        else:
            output.append(line)
    if not special:
        output.append("SPECIALNETS %d ;\n" % len(held))
        for text in held:
            output.extend(text)
        output.append("END SPECIALNETS\n")
    output.append("NETS %d ;\n" % len(kept))
    for name in kept:
        first, last = entries[name]
        output.extend(lines[first:last + 1])
    output.extend(lines[nets_end:])
    with open(arguments.out, "w", newline="") as handle:
        handle.writelines(output)
    print("c0_hold_nets: %d nets held as special wiring, %d left to route, %d other nets without wiring"
          % (len(held), len(to_route), unrouted))


# routed nets back into the patched layout

def wiring_start(lines, first, last):
    for index in range(first, last + 1):
        words = lines[index].split()
        for position, word in enumerate(words[:-1]):
            if word == "+" and words[position + 1] in WIRING:
                if position or index == first:
                    raise LayoutError("line %d: wiring begins inside a line" % (index + 1))
                return index
    return None


def via_names(lines, sections):
    if "VIAS" not in sections:
        return set()
    start, end = sections["VIAS"]
    return {line.split()[1] for line in lines[start + 1:end] if line.strip().startswith("- ")}


def splice(arguments):
    lines = read_lines(arguments.layout)
    sections, units = find_sections(lines)
    entries, _ = net_entries(lines, *sections["NETS"])
    routed_lines = read_lines(arguments.routed)
    routed_sections, routed_units = find_sections(routed_lines)
    if routed_units != units:
        raise LayoutError("the two layouts differ in units")
    routed_entries, _ = net_entries(routed_lines, *routed_sections["NETS"])
    new_vias = via_names(routed_lines, routed_sections) - via_names(lines, sections)

    wiring = {}
    missing = []
    for listed in read_net_list(arguments.nets):
        name = lookup(listed, entries)
        first, last = entries[name]
        if wiring_start(lines, first, last) is not None:
            raise LayoutError("net %s already has wiring in %s" % (name, arguments.layout))
        if name not in routed_entries:
            raise LayoutError("net %s is not in the NETS section of %s" % (name, arguments.routed))
        routed_first, routed_last = routed_entries[name]
        start = wiring_start(routed_lines, routed_first, routed_last)
        own = parse_entry("".join(lines[first:last + 1]))
        routed = parse_entry("".join(routed_lines[routed_first:routed_last + 1]))
        if sorted(re.findall(r"\( \S+ \S+ \)", " ".join(own[1]))) != \
                sorted(re.findall(r"\( \S+ \S+ \)", " ".join(routed[1]))):
            raise LayoutError("net %s has other connections in %s" % (name, arguments.routed))
        if start is None:
            if own[1].count("(") > 1:
                missing.append(name)
            continue
        body = routed_lines[start:routed_last + 1]
        used = set(" ".join(body).split()) & new_vias
        if used:
            raise LayoutError("net %s uses vias that %s does not define: %s"
                              % (name, arguments.layout, " ".join(sorted(used))))
        head = lines[first:last + 1]
        if not head[-1].rstrip().endswith(" ;"):
            raise LayoutError("net %s: entry does not end in ' ;'" % name)
        ending = head[-1][len(head[-1].rstrip("\r\n")):]
        head[-1] = head[-1].rstrip("\r\n")[:-2] + ending
        wiring[first] = (last, head + body)
    if missing:
        raise LayoutError("not routed in %s: %s" % (arguments.routed, " ".join(missing)))

    output = []
    index = 0
    while index < len(lines):
        if index in wiring:
            last, text = wiring[index]
            output.extend(text)
            index = last + 1
        else:
            output.append(lines[index])
            index += 1
    with open(arguments.out, "w", newline="") as handle:
        handle.writelines(output)
    print("c0_hold_nets: wiring of %d nets spliced into %s" % (len(wiring), arguments.out))


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    held = modes.add_parser("hold", help="write the scratch layout with every other routed net as special wiring")
    held.add_argument("--def", dest="layout", required=True)
    held.add_argument("--nets", required=True, help="nets to route, one a line")
    held.add_argument("--lef", required=True, action="append", help="technology LEF, for the layer widths")
    held.add_argument("--out", required=True)
    spliced = modes.add_parser("splice", help="fill in the wiring of the routed nets from the scratch result")
    spliced.add_argument("--def", dest="layout", required=True, help="the patched layout")
    spliced.add_argument("--routed", required=True, help="the routed scratch layout")
    spliced.add_argument("--nets", required=True)
    spliced.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.mode == "hold":
            hold(arguments)
        else:
            splice(arguments)
    except LayoutError as error:
        print("c0_hold_nets: FAIL, %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
