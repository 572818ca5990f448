#!/usr/bin/env python3
"""Counts the buffers that the slew repair inserted into a placed DEF (load_slew*), by the kind of
cell that drives each tree of them, with their area."""
import argparse
import collections
import glob
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef-dir", required=True)
args = parser.parse_args()

# cell sizes and output pins
area = {}
outputs = collections.defaultdict(set)
for path in glob.glob(os.path.join(args.lef_dir, "*.lef")):
    macro = pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro, pin = words[1], None
        elif macro and words[:1] == ["SIZE"]:
            area[macro] = float(words[1]) * float(words[3])
        elif macro and words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
            outputs[macro].add(pin)

text = open(args.layout).read()
components = dict(re.findall(r"^\s*- (\S+) (\S+)", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")], re.M))
driver = {}
net_of_input = {}
nets = text[text.index("\nNETS"):text.index("END NETS")]
for block in nets.split(";"):
    match = re.match(r"\s*- (\S+)", block)
    if not match:
        continue
    net = match.group(1)
    for component, pin in re.findall(r"\( (\S+) (\S+) \)", block):
        if component == "PIN":
            driver.setdefault(net, ("port", "port"))
        elif pin in outputs.get(components.get(component), ()):
            driver[net] = (component, components[component])
        else:
            net_of_input[(component, pin)] = net


def kind(master):
    for prefix, name in (("FA", "full adder"), ("HA", "half adder"), ("DFF", "flop"), ("SDF", "flop"),
                         ("INV", "inverter"), ("BUF", "buffer"), ("HB", "buffer"), ("fakeram", "macro"),
                         ("port", "input port")):
        if master.startswith(prefix):
            return name
    return "other logic"


count = collections.Counter()
cell_area = collections.Counter()
for name, master in components.items():
    if not name.startswith("load_slew"):
        continue
    root = name
    for _ in range(100):
        source = driver.get(net_of_input.get((root, "A")))
        if source is None:
            break
        root = source[0]
        if not root.startswith("load_slew"):
            break
    root_kind = kind(components.get(root, "port"))
    count[root_kind] += 1
    cell_area[root_kind] += area.get(master, 0.0)

print(f"{'driver':14s} {'buffers':>8s} {'um2':>8s}")
for name, number in count.most_common():
    print(f"{name:14s} {number:8d} {cell_area[name]:8.1f}")
print(f"{'total':14s} {sum(count.values()):8d} {sum(cell_area.values()):8.1f}")
