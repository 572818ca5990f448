#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    sizes[name] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def read_components(path):
    """Standard cells of a DEF: name -> (master, x, y, orientation)."""
    cells = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            place = PLACEMENT.search(statement)
            statement = ""
            if match:
                name, master = match.group(1).replace("\\", ""), match.group(2)
                cells[name] = (master,) + (place.groups() if place else (None, None, None))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Cells that an ECO added, resized or moved, and hold-buffer area.")
    parser.add_argument("--start", required=True, help="DEF of the database that the ECO starts from")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed-max-pct", type=float, required=True)
    parser.add_argument("--hold-pattern", default="hold*")
    parser.add_argument("--hold-max-pct", type=float, required=True)
    args = parser.parse_args()

    for path in (args.start, args.eco):
        if not os.path.exists(path):
            print(f"eco_count: FAIL, {path} is missing")
            return 1
    sizes, blocks = read_lef(args.lef)

    def standard_cells(path):
        return {name: cell for name, cell in read_components(path).items()
                if cell[0] not in blocks and not PHYSICAL.match(cell[0])}

    start = standard_cells(args.start)
    eco = standard_cells(args.eco)
    unknown = sorted({cell[0] for cell in eco.values() if cell[0] not in sizes})
    if not start or unknown:
        reason = f"no LEF size for {', '.join(unknown[:5])}" if unknown else f"no standard cells in {args.start}"
        print(f"eco_count: FAIL, {reason}")
        return 1

    added = [name for name in eco if name not in start]
    removed = [name for name in start if name not in eco]
    resized = [name for name in eco if name in start and eco[name][0] != start[name][0]]
    moved = [name for name in eco if name in start and eco[name][0] == start[name][0]
             and eco[name][1:] != start[name][1:]]
    changed = len(added) + len(removed) + len(resized) + len(moved)
    changed_pct = 100.0 * changed / len(start)

    cell_area = sum(sizes[cell[0]] for cell in eco.values())
    hold = [name for name in eco if fnmatch.fnmatchcase(name, args.hold_pattern)]
    hold_area = sum(sizes[eco[name][0]] for name in hold)
    hold_pct = 100.0 * hold_area / cell_area
    added_hold = sum(fnmatch.fnmatchcase(name, args.hold_pattern) for name in added)

    print(f"eco_count: {len(start)} standard cells at the start, {len(eco)} after the ECO")
    print(f"eco_count: added {len(added)} ({added_hold} hold buffers), resized {len(resized)}, "
          f"moved {len(moved)}, removed {len(removed)}")
    print(f"eco_count: hold buffers {len(hold)}, {hold_area:.1f} um2 of {cell_area:.1f} um2 of standard cells")

    failures = []
    figures = [f"changed {changed} of {len(start)} ({changed_pct:.2f}%, limit {args.changed_max_pct:g}%)",
               f"hold buffers {hold_pct:.2f}% of cell area (limit {args.hold_max_pct:g}%)"]
    if changed_pct > args.changed_max_pct:
        failures.append("changed")
    if hold_pct > args.hold_max_pct:
        failures.append("hold")
    if failures:
        print(f"eco_count: FAIL ({', '.join(failures)}), {', '.join(figures)}")
        return 1
    print(f"eco_count: PASS, {', '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
