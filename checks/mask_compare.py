import argparse
import re
import sys

# ASAP7 GDS layer numbers
LAYER_NAMES = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "GATE", 8: "dummy", 10: "GCUT", 11: "active", 12: "nselect",
    13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3",
    31: "placement blockage", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6",
    70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT",
    99: "SRAMDRC", 100: "boundary", 101: "text", 110: "SRAMVT", 235: "die area",
}
DATATYPE_NAMES = {0: "", 2: " label", 3: " net", 4: " blockage", 5: "", 251: " pin"}
WIRING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
MARKER_LAYERS = {31, 100, 101, 235}
CELL_LAYER = 19
VIA_PREFIX = "VIA"


# M1 is a wiring layer for the router's own shapes and a base layer inside the cells. A layer that
# is not named here counts as a base layer, so that a change on it is never taken for metal.
def layer_class(number):
    if number in WIRING_LAYERS or number == CELL_LAYER:
        return "metal"
    if number in MARKER_LAYERS:
        return "marker"
    return "base"


def layer_name(number, datatype):
    return LAYER_NAMES.get(number, "%d" % number) + DATATYPE_NAMES.get(datatype, "/%d" % datatype)


def read(db, path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("mask_compare: FAIL, %s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def cell_indexes(layout, top):
    return [cell.cell_index() for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX)]


# shapes of one layer, all of them or only those inside the placed cells
def shapes(db, layout, top, layer, part):
    iterator = db.RecursiveShapeIterator(layout, top, layer)
    if part == "cells":
        iterator.unselect_all_cells()
        iterator.select_cells(cell_indexes(layout, top))
    return iterator


def xor(db, first, second, part, threads, tile_um):
    layout = first[0]
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.input("first", shapes(db, *first, part))
    processor.input("second", shapes(db, *second, part))
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, first ^ second)")
    processor.execute("mask comparison")
    result.merge()
    return result.area() * layout.dbu * layout.dbu, result.count()


def texts(db, layout, top, layer, part):
    found = set()
    iterator = shapes(db, layout, top, layer, part)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def has_cell_shapes(layout, top, layer):
    return any(not layout.cell(index).shapes(layer).is_empty() for index in cell_indexes(layout, top))


def placements(layout, top):
    placed = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(VIA_PREFIX):
            continue
        key = (cell.name, str(instance.trans))
        placed[key] = placed.get(key, 0) + instance.size()
    return placed


def compare(arguments):
    import klayout.db as db

    base_layout, base_top = read(db, arguments.base)
    other_layout, other_top = read(db, arguments.other)
    if abs(base_layout.dbu - other_layout.dbu) > 1e-12:
        sys.exit("mask_compare: FAIL, database units differ (%g, %g)" % (base_layout.dbu, other_layout.dbu))

    keys = set()
    for layout in (base_layout, other_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    rows = []
    for number, datatype in sorted(keys):
        base_layer = base_layout.find_layer(number, datatype)
        other_layer = other_layout.find_layer(number, datatype)
        if base_layer is None:
            base_layer = base_layout.layer(number, datatype)
        if other_layer is None:
            other_layer = other_layout.layer(number, datatype)
        base = (base_layout, base_top, base_layer)
        other = (other_layout, other_top, other_layer)

        area, polygons = xor(db, base, other, "all", arguments.threads, arguments.tile_um)
        differing = len(texts(db, *base, "all") ^ texts(db, *other, "all"))
        rows.append((number, datatype, "", layer_class(number), area, polygons, differing))

        # the cells' own share of a layer that the router also draws on
        if number == CELL_LAYER and (has_cell_shapes(*base) or has_cell_shapes(*other)):
            area, polygons = xor(db, base, other, "cells", arguments.threads, arguments.tile_um)
            differing = len(texts(db, *base, "cells") ^ texts(db, *other, "cells"))
            rows.append((number, datatype, " in cells", "base", area, polygons, differing))

    base_placed = placements(base_layout, base_top)
    other_placed = placements(other_layout, other_top)
    removed = sum(max(0, count - other_placed.get(key, 0)) for key, count in base_placed.items())
    added = sum(max(0, count - base_placed.get(key, 0)) for key, count in other_placed.items())

    lines = ["%s (%s) against %s (%s), flat XOR of every layer in tiles of %g um"
             % (arguments.other_name, arguments.other, arguments.base_name, arguments.base, arguments.tile_um),
             "",
             "%-8s %-22s %-7s %14s %9s %6s  %s" % ("layer", "name", "class", "XOR area um2", "polygons", "texts", "changed")]
    changed = []
    base_changed = []
    for number, datatype, part, kind, area, polygons, differing in rows:
        name = layer_name(number, datatype) + part
        is_changed = polygons > 0 or differing > 0
        lines.append("%-8s %-22s %-7s %14.4f %9d %6d  %s" % ("%d/%d" % (number, datatype), name, kind, area,
                                                             polygons, differing, "yes" if is_changed else "no"))
        if is_changed:
            changed.append("%s (%d/%d)" % (name, number, datatype))
            if kind == "base":
                base_changed.append(name)
    lines.append("")
    lines.append("cell instances: %d in %s, %d in %s, %d placed in %s only, %d placed in %s only"
                 % (sum(base_placed.values()), arguments.base_name, sum(other_placed.values()), arguments.other_name,
                    removed, arguments.base_name, added, arguments.other_name))
    lines.append("")
    lines.append("changed layers: %s" % (", ".join(changed) if changed else "none"))
    lines.append("base layers: %s" % ("changed, " + ", ".join(base_changed) if base_changed else "unchanged"))

    with open(arguments.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))


ROW = re.compile(r"^(\d+/\d+)\s+(.+?)\s+(base|metal|marker)\s+([0-9.]+)\s+(\d+)\s+(\d+)\s+(yes|no)$")


def judge(arguments):
    rows = []
    verdict = None
    with open(arguments.report) as report:
        for line in report:
            line = line.rstrip("\n")
            match = ROW.match(line)
            if match:
                rows.append(match.groups())
            if line.startswith("base layers: "):
                verdict = line
    if not rows or verdict is None:
        print("mask_compare: FAIL, %s is not a complete comparison" % arguments.report)
        return 1
    base_changed = ["%s (%s, %s um2)" % (name, layer, area) for layer, name, kind, area, _, _, changed in rows
                    if kind == "base" and changed == "yes"]
    changed = [name for layer, name, kind, area, _, _, changed in rows if changed == "yes"]
    if base_changed or verdict != "base layers: unchanged":
        print("mask_compare: FAIL, base layers changed: %s" % (", ".join(base_changed) or verdict))
        return 1
    print("mask_compare: PASS, base layers unchanged over %d layers; changed: %s"
          % (len(rows), ", ".join(changed) if changed else "none"))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("compare")
    command.add_argument("--base", required=True)
    command.add_argument("--other", required=True)
    command.add_argument("--base-name", default="base")
    command.add_argument("--other-name", default="other")
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--tile-um", type=float, default=40.0)
    command.add_argument("--out", required=True)

    command = commands.add_parser("judge")
    command.add_argument("--report", required=True)

    arguments = parser.parse_args()
    if arguments.command == "compare":
        compare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
