#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SPARE = re.compile(r"^spare_\d{3}_")


def read_lef(paths):
    sizes = {}
    macros = set()
    sites = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            kind = name = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name = words[0], words[1]
                elif words[0] == "CLASS" and kind == "MACRO" and len(words) > 1 and words[1] == "BLOCK":
                    macros.add(name)
                elif words[0] == "SIZE" and kind and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        sizes[name] = size
                    else:
                        sites[name] = size
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
    return sizes, macros, sites


def read_def(path):
    components = []
    rows = []
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if inside:
                if line.startswith("END COMPONENTS"):
                    inside = False
                    continue
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1), match.group(2)))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("ROW "):
                rows.append(line.split())
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
    return components, rows, units


def read_verilog(path):
    cells = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    components = []
    with open(path) as handle:
        for line in handle:
            match = cells.match(line)
            if match:
                components.append((match.group(2), match.group(1)))
    return components


def core_area(rows, units, sites):
    left = bottom = float("inf")
    right = top = float("-inf")
    for row in rows:
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        site = sites[row[2]]
        x, y = float(row[3]) / units, float(row[4]) / units
        count_x, count_y = int(row[7]), int(row[9])
        step_x = float(row[11]) / units if len(row) > 11 else 0.0
        step_y = float(row[12]) / units if len(row) > 12 else 0.0
        width = max(step_x * count_x, site[0])
        height = max(step_y * count_y, site[1])
        left, bottom = min(left, x), min(bottom, y)
        right, top = max(right, x + width), max(top, y + height)
    return (right - left) * (top - bottom)


def main():
    parser = argparse.ArgumentParser(description="Cell mix, hold-buffer area and floorplan utilization.")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stages", nargs="+", required=True,
                        help="STAGE=FILE, a DEF or a netlist, in flow order; the last is judged")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    parser.add_argument("--hold-pattern", default="hold*")
    parser.add_argument("--hold-max-pct", type=float, required=True)
    parser.add_argument("--utilization-pct", type=float, required=True)
    parser.add_argument("--utilization-tolerance-pct", type=float,
                        help="the utilization's bound about its target; without it the figure is only reported")
    args = parser.parse_args()

    sizes, macros, sites = read_lef(args.lef)

    def area(master):
        width, height = sizes[master]
        return width * height

    failures = []
    figures = []
    judged = None
    for spec in args.stages:
        stage, _, path = spec.partition("=")
        if not os.path.exists(path):
            print(f"cell_check: FAIL, {path} of stage {stage} is missing")
            return 1
        components = read_verilog(path) if path.endswith(".v") else read_def(path)[0]
        unknown = sorted({master for _, master in components if master not in sizes})
        if unknown:
            print(f"cell_check: FAIL, {stage}: no LEF size for {', '.join(unknown[:5])}")
            return 1

        cells = [(name, master) for name, master in components
                 if master not in macros and not PHYSICAL.match(master)]
        slvt = sum(bool(SLVT.search(master)) for _, master in cells)
        cell_area = sum(area(master) for _, master in cells)
        hold_area = sum(area(master) for name, master in cells
                        if fnmatch.fnmatchcase(name.replace("\\", ""), args.hold_pattern))
        slvt_pct = 100.0 * slvt / len(cells) if cells else 0.0
        hold_pct = 100.0 * hold_area / cell_area if cell_area else 0.0
        spares = [master for name, master in cells if SPARE.match(name.lstrip("\\"))]
        spare_area = sum(area(master) for master in spares)
        spare_pct = 100.0 * spare_area / cell_area if cell_area else 0.0
        print(f"cell_check: {stage}: {len(cells)} cells, SLVT {slvt} ({slvt_pct:.1f}%), standard-cell area "
              f"{cell_area:.1f} um2, hold buffers {hold_area:.1f} um2 ({hold_pct:.2f}%), "
              f"spares {len(spares)} cells, {spare_area:.1f} um2 ({spare_pct:.2f}%)")
        judged = (stage, slvt_pct, hold_pct)

    stage, slvt_pct, hold_pct = judged
    figures.append(f"SLVT {slvt_pct:.1f}% at {stage} (limit {args.slvt_max_pct:g}%)")
    if slvt_pct > args.slvt_max_pct:
        failures.append("SLVT")
    figures.append(f"hold buffers {hold_pct:.2f}% of cell area at {stage} (limit {args.hold_max_pct:g}%)")
    if hold_pct > args.hold_max_pct:
        failures.append("hold")

    # utilization at the floorplan
    if not os.path.exists(args.floorplan):
        print(f"cell_check: FAIL, {args.floorplan} is missing")
        return 1
    components, rows, units = read_def(args.floorplan)
    if not rows:
        print(f"cell_check: FAIL, {args.floorplan} has no rows")
        return 1
    placed = sum(area(master) for _, master in components
                 if master in macros or TAP.match(master) or not PHYSICAL.match(master))
    core = core_area(rows, units, sites)
    utilization = 100.0 * placed / core
    print(f"cell_check: utilization: cells, taps and macros {placed:.1f} um2 over a core of {core:.1f} um2")
    if args.utilization_tolerance_pct is None:
        figures.append(f"utilization {utilization:.1f}% at the floorplan (a figure, {args.utilization_pct:g}% planned)")
    else:
        figures.append(f"utilization {utilization:.1f}% at the floorplan "
                       f"(target {args.utilization_pct:g} +- {args.utilization_tolerance_pct:g}%)")
        if abs(utilization - args.utilization_pct) > args.utilization_tolerance_pct:
            failures.append("utilization")

    if failures:
        print(f"cell_check: FAIL ({', '.join(failures)}), {', '.join(figures)}")
        return 1
    print(f"cell_check: PASS, {', '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
