#!/usr/bin/env python3
"""Draws the routing demand of a global route as a map: in each bin, the highest share of the
adjusted tracks that any signal layer uses, over the macros and with the edges that the router
reported over capacity."""
import argparse
import os
import re
import subprocess

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
MACRO_LAYERS = {"M1", "M2", "M3", "M4"}

parser = argparse.ArgumentParser()
parser.add_argument("--segments", required=True, help="global route segments, in database units")
parser.add_argument("--def", dest="layout", required=True, help="placed DEF, for the die and the macros")
parser.add_argument("--report", help="congestion report of the same route")
parser.add_argument("--adjustment", type=float, default=0.25)
parser.add_argument("--gcell", type=int, default=570, help="gcell size in database units")
parser.add_argument("--bin", type=int, default=4, help="gcells a side of each bin")
parser.add_argument("--scale", type=int, default=6, help="pixels a side of each bin")
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# die and macros
text = open(args.layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macro_size = {"fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0)}
macros = []
for master, x, y, orient in re.findall(r"- \S+ (fakeram_\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text):
    width, height = macro_size[master]
    macros.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))

bin_size = args.gcell * args.bin
columns = (die[2] - die[0]) // bin_size + 1
rows = (die[3] - die[1]) // bin_size + 1
usage = {layer: [[0] * columns for _ in range(rows)] for layer in PITCH}


def gcells(low, high):
    first = low // args.gcell
    last = high // args.gcell
    return range(first, last + 1)


for line in open(args.segments):
    words = line.split()
    if len(words) != 6 or words[2] != words[5] or words[2] not in PITCH:
        continue
    x1, y1, layer, x2, y2 = int(words[0]), int(words[1]), words[2], int(words[3]), int(words[4])
    if layer in HORIZONTAL and y1 == y2 and x1 != x2:
        row = (y1 - die[1]) // bin_size
        for cell in gcells(min(x1, x2) - die[0], max(x1, x2) - die[0]):
            usage[layer][row][cell // args.bin] += 1
    elif layer not in HORIZONTAL and x1 == x2 and y1 != y2:
        column = (x1 - die[0]) // bin_size
        for cell in gcells(min(y1, y2) - die[1], max(y1, y2) - die[1]):
            usage[layer][cell // args.bin][column] += 1

# share of the adjusted tracks in each bin, the highest over the layers
tracks = {layer: args.gcell / units / pitch * (1 - args.adjustment) * args.bin * args.bin for layer, pitch in PITCH.items()}


def inside_macro(column, row):
    x = die[0] + column * bin_size + bin_size // 2
    y = die[1] + row * bin_size + bin_size // 2
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros)


share = [[0.0] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        covered = inside_macro(column, row)
        values = [usage[layer][row][column] / tracks[layer] for layer in PITCH
                  if not (covered and layer in MACRO_LAYERS)]
        share[row][column] = max(values) if values else 0.0


def colour(value):
    # dark blue through green and yellow to red at the full adjusted capacity
    stops = [(0.0, (20, 20, 80)), (0.4, (30, 120, 200)), (0.6, (40, 180, 80)), (0.8, (240, 220, 40)),
             (0.95, (250, 120, 20)), (1.0, (220, 20, 20))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# overflowed edges from the report
overflow = []
if args.report and not os.path.exists(args.report):
    print(f"congestion map: {args.report} is missing; the router writes it only for edges over capacity")
elif args.report:
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.report).read()):
        overflow.append([round(float(value) * units) for value in match.groups()])

scale = args.scale
width, height = columns * scale, rows * scale
pixels = [[(0, 0, 0)] * width for _ in range(height)]
for row in range(rows):
    for column in range(columns):
        value = colour(share[row][column])
        if inside_macro(column, row):
            value = tuple((channel + 128) // 2 for channel in value)
        for dy in range(scale):
            for dx in range(scale):
                pixels[height - 1 - (row * scale + dy)][column * scale + dx] = value
for box in macros:
    left = (box[0] - die[0]) * scale // bin_size
    right = (box[2] - die[0]) * scale // bin_size
    bottom = (box[1] - die[1]) * scale // bin_size
    top = (box[3] - die[1]) * scale // bin_size
    for x in range(left, min(right + 1, width)):
        for y in (bottom, top):
            if 0 <= y < height:
                pixels[height - 1 - y][x] = (255, 255, 255)
    for y in range(bottom, min(top + 1, height)):
        for x in (left, right):
            if 0 <= x < width:
                pixels[height - 1 - y][x] = (255, 255, 255)
for box in overflow:
    centre_x = ((box[0] + box[2]) // 2 - die[0]) * scale // bin_size
    centre_y = ((box[1] + box[3]) // 2 - die[1]) * scale // bin_size
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            x, y = centre_x + dx, centre_y + dy
            if 0 <= x < width and 0 <= y < height and (abs(dx) == 2 or abs(dy) == 2):
                pixels[height - 1 - y][x] = (255, 0, 255)

ppm = args.out + ".ppm"
with open(ppm, "wb") as file:
    file.write(f"P6 {width} {height} 255\n".encode())
    for line in pixels:
        file.write(bytes(channel for pixel in line for channel in pixel))
subprocess.run(["convert", ppm, "-set", "comment", args.title, args.out], check=True)
os.remove(ppm)
print(f"congestion map: {columns} x {rows} bins of {bin_size / units:.2f} um, highest share "
      f"{max(max(line) for line in share):.2f}, {len(overflow)} edges over capacity, {args.out}")
