#!/usr/bin/env python3
"""Fit the capacitance per um of the C0 patch nets against the routing density of B0 in their boxes.

Reads a routed C0 layout (DEF and SPEF) and the B0 layout it was made on, takes the nets that the
ECO made (names starting c0_) whose pins span the given half perimeter or more, and fits by least
squares: extracted capacitance / half perimeter = base + slope * mean B0 wire per bin in the box,
with the bins and layers of scripts/c0_place_timing.py. The result gives the defaults of
--wire-c and --wire-c-density of scripts/c0_assign.py."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from c0_cones import open_text  # noqa: E402
from c0_place_timing import RoutingDensity  # noqa: E402


def places(path):
    units = 1000.0
    found = {}
    section = False
    pending = ""
    for line in open(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("COMPONENTS "):
            section = True
        elif text.startswith("END COMPONENTS"):
            break
        elif section:
            pending += " " + text
            if not text.endswith(";"):
                continue
            match = re.match(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pending.strip())
            pending = ""
            if match:
                found[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed C0 layout")
    parser.add_argument("--spef", required=True, help="its extraction")
    parser.add_argument("--base", required=True, help="the routed B0 layout")
    parser.add_argument("--layers", nargs="+", default=["M4", "M5", "M6", "M7"])
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--min-length", type=float, default=10.0, help="um of half perimeter")
    args = parser.parse_args()

    where = places(args.def_file)
    density = RoutingDensity(args.base, set(args.layers), args.bin)
    text = open_text(args.spef).read()
    if "*NAME_MAP" not in text or "*D_NET" not in text:
        sys.exit(f"c0_wire_fit: {args.spef} has no name map or no nets")
    names = dict(re.findall(r"\*(\d+) (\S+)", text[text.index("*NAME_MAP"):text.index("*D_NET")]))
    scale = {"PF": 1000.0, "FF": 1.0}[re.search(r"\*C_UNIT 1 (\w+)", text).group(1).upper()]
    rows = []
    for match in re.finditer(r"\*D_NET \*(\d+) (\S+)(.*?)\*END", text, re.S):
        net = names[match.group(1)]
        if not net.startswith("c0_"):
            continue
        pins = [names[index].replace("\\", "") for index in re.findall(r"\*I \*(\d+):\S+ [IO]", match.group(3))]
        points = [where[pin] for pin in pins if pin in where]
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        if length < args.min_length:
            continue
        rows.append((net, length, float(match.group(2)) * scale / length,
                     density.mean(min(xs), min(ys), max(xs), max(ys))))
    if len(rows) < 3:
        sys.exit(f"c0_wire_fit: {len(rows)} nets of {args.min_length} um or more, too few to fit")
    count = len(rows)
    mean_x = sum(row[3] for row in rows) / count
    mean_y = sum(row[2] for row in rows) / count
    sxx = sum((row[3] - mean_x) ** 2 for row in rows)
    syy = sum((row[2] - mean_y) ** 2 for row in rows)
    sxy = sum((row[3] - mean_x) * (row[2] - mean_y) for row in rows)
    if sxx == 0 or syy == 0:
        sys.exit("c0_wire_fit: no spread to fit")
    slope = sxy / sxx
    base = mean_y - slope * mean_x
    for net, length, per_um, box in sorted(rows, key=lambda row: -row[2]):
        print(f"{net} {length:.1f} um {per_um:.3f} fF/um density {box:.1f}")
    print(f"c0_wire_fit: {count} nets; capacitance per um = {base:.4f} + {slope:.6f} * density "
          f"(fF/um, um of wire per {args.bin:g} um bin on {' '.join(args.layers)}); correlation "
          f"{sxy / (sxx * syy) ** 0.5:.2f}; {min(row[2] for row in rows):.3f} to {max(row[2] for row in rows):.3f} fF/um")


if __name__ == "__main__":
    main()
