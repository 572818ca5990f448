#!/usr/bin/env python3
import argparse
import glob
import os
import re

# Bad input for the spare check: a small layout of clusters with the mix of the spare settings and
# one grid cluster left out, so that only coverage fails.

FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(FOLDER))

DIE = (80000, 30000)
ROW_ORIGIN = 1080
ROW_HEIGHT = 270
ROW_COUNT = 99
SITE = 54
SITES_A_ROW = 1440
GRID = (5, 2)
EXTRA_CENTRES = [(6000, 4000), (6000, 24000), (40000, 4000), (74000, 24000)]
CLUSTER_WIDTH = 80 * SITE


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set (\w+) (.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip().strip("{}").split()
    return settings


def read_lef(folder, masters):
    cells = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1] if words[1] in masters else None
                    pin = None
                    if macro:
                        cells[macro] = {"size": None, "pins": {}}
                elif macro and words[:1] == ["SIZE"]:
                    cells[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin and words[:1] == ["DIRECTION"]:
                    cells[macro]["pins"][pin] = words[1]
                elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                    cells[macro]["pins"].pop(pin, None)
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise SystemExit(f"spare_cluster_removed: no LEF for {', '.join(missing)} in {folder}")
    return cells


def cluster_mix(settings, index, extra):
    factor = int(settings["spare_extra_factor"][0]) if extra else 1
    logic = settings["spare_logic"]
    mix = [(logic[0::2][k], int(logic[1::2][k]) * factor) for k in range(len(logic) // 2)]
    flops = settings["spare_flops"]
    mix.insert(0, (flops[index % len(flops)], 1))
    alternate = settings.get("spare_alternate", [])
    if alternate:
        mix.append((alternate[index % len(alternate)], factor))
    mix += [(settings["spare_tie_low"][0], 1), (settings["spare_tie_high"][0], 1)]
    return mix


def place_cluster(index, centre, mix, master_format, cells):
    placed = []
    rows = [[]]
    width = 0
    for base, count in mix:
        for number in range(count):
            master = master_format % base
            cell_width = cells[master]["size"][0]
            if width + cell_width > CLUSTER_WIDTH:
                rows.append([])
                width = 0
            rows[-1].append((f"spare_{index:03d}_{base.lower()}_{number}", master, width))
            width += cell_width
    first_row = round((centre[1] - ROW_ORIGIN) / ROW_HEIGHT - len(rows) / 2)
    left = ROW_ORIGIN + round((centre[0] - CLUSTER_WIDTH / 2 - ROW_ORIGIN) / SITE) * SITE
    for offset, row in enumerate(rows):
        row_index = first_row + offset
        orient = "FS" if row_index % 2 == 0 else "N"
        for name, master, x in row:
            placed.append((name, master, left + x, ROW_ORIGIN + row_index * ROW_HEIGHT, orient))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings/spares.tcl"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--leave-out", default="4", help="grid clusters to leave out, by index")
    parser.add_argument("--out", default=os.path.join(FOLDER, "spare_cluster_removed.def"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    master_format = settings["spare_master_format"][0]
    left_out = {int(index) for index in arguments.leave_out.split(",") if index}

    # clusters: the grid over the rows, then the extra clusters
    core_width = SITES_A_ROW * SITE
    core_height = ROW_COUNT * ROW_HEIGHT
    centres = []
    for row in range(GRID[1]):
        for column in range(GRID[0]):
            centres.append((ROW_ORIGIN + round(core_width * (column + 0.5) / GRID[0]),
                            ROW_ORIGIN + round(core_height * (row + 0.5) / GRID[1]), False))
    centres += [(x, y, True) for x, y in EXTRA_CENTRES]

    mixes = [cluster_mix(settings, index, extra) for index, (_, _, extra) in enumerate(centres)]
    masters = {master_format % base for mix in mixes for base, _ in mix}
    cells = read_lef(arguments.lef_dir, masters)

    components = []
    nets = []
    for index, (x, y, extra) in enumerate(centres):
        if index in left_out:
            continue
        placed = place_cluster(index, (x, y), mixes[index], master_format, cells)
        components += placed

        # every input on the tie-low net, outputs open but the ties'
        low = []
        high = []
        for name, master, _, _, _ in placed:
            base = master.replace(master_format % "", "")
            for pin, direction in cells[master]["pins"].items():
                if base == settings["spare_tie_low"][0]:
                    low.append((name, pin))
                elif base == settings["spare_tie_high"][0]:
                    high.append((name, pin))
                elif direction == "INPUT":
                    low.append((name, pin))
        nets.append((f"spare_{index:03d}_lo", low))
        nets.append((f"spare_{index:03d}_hi", high))

    lines = ["# generated by tests/cases/spare_cluster_removed.py",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ivr ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(ROW_COUNT):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {ROW_ORIGIN} {ROW_ORIGIN + row * ROW_HEIGHT} {orient} "
                     f"DO {SITES_A_ROW} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        lines.append(f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
