#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from cell_check import read_def, read_lef, read_verilog  # noqa: E402

# Kinds in the order in which they are tried. A kind is known by its master, or by the instance
# name that the flow or the tool gives the cells that it inserts.
MASTER_KINDS = [
    ("fill", r"^(FILLER|DECAP)"),
    ("SRAM macros", r"^fakeram"),
    ("taps and end caps", r"^TAPCELL"),
    ("flops", r"^(SDFH|DFFH|DFFL|DFFASRHQN)"),
    ("clock gates", r"^ICG"),
    ("lockup latch", r"^(DLL|DHL)x"),
    ("tie cells", r"^TIE(HI|LO)"),
]
NAME_KINDS = [
    ("clock-tree buffers", r"^clkbuf_"),
    ("port buffers", r"^port_buffer_"),
    ("scan enable and scan output buffers", r"^scan_(enable|out)_buffer_"),
    ("hold buffers", r"^hold\d"),
    ("repair buffers and inverters", r"^(rebuffer|load_slew|split|wire|max_cap|fanout|pair_buffer_)\d"),
    ("logic rebuilt by repair", r"^remap\d"),
]
# Spares are known by name before any master, since they hold flops and tie cells of their own.
SPARES = ("spare cells", r"^spare_\d{3}_")
EXCLUDED = ("taps and end caps", "fill", "SRAM macros")
ROWS = [kind for kind, _ in MASTER_KINDS + NAME_KINDS if kind not in EXCLUDED] + ["logic", SPARES[0]]


def kind_of(name, master):
    if re.match(SPARES[1], name):
        return SPARES[0]
    for kind, pattern in MASTER_KINDS:
        if re.match(pattern, master):
            return kind
    for kind, pattern in NAME_KINDS:
        if re.match(pattern, name):
            return kind
    return "logic"


def tally(path, sizes):
    components = read_verilog(path) if path.endswith(".v") else read_def(path)[0]
    counts, areas = {}, {}
    for name, master in components:
        name = name.lstrip("\\")
        kind = kind_of(name, master)
        width, height = sizes[master]
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + width * height
    return counts, areas


def list_table(title, header, rows, widths):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Instances and cell area by kind at each stage.")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stages", nargs="+", required=True, help="LABEL=FILE, a DEF or a netlist")
    parser.add_argument("--build", required=True, help="the build that the files come from")
    parser.add_argument("--command", required=True, help="the command that writes the output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef(args.lef)[0]
    labels, results = [], []
    for spec in args.stages:
        label, _, path = spec.partition("=")
        if not os.path.exists(path):
            print("cell_breakdown: %s of %s is missing" % (path, label))
            return 1
        labels.append(label)
        results.append(tally(path, sizes))

    count_rows, area_rows = [], []
    for kind in ROWS:
        if any(counts.get(kind) for counts, _ in results):
            count_rows.append([kind] + ["{:,}".format(counts.get(kind, 0)) for counts, _ in results])
            area_rows.append([kind] + ["{:,.1f}".format(areas.get(kind, 0.0)) for _, areas in results])
    for rows, index, text in ((count_rows, 0, "{:,}"), (area_rows, 1, "{:,.1f}")):
        totals = [sum(value for kind, value in result[index].items() if kind not in EXCLUDED) for result in results]
        rows.append(["**standard cells**"] + ["**%s**" % text.format(total) for total in totals])
        for kind in EXCLUDED:
            rows.append([kind + ", not counted"] + [text.format(result[index].get(kind, 0)) for result in results])

    lines = [".. Written by %s. Do not edit." % args.command, "",
             "Counted by ``%s`` from %s." % (args.command, args.build), ""]
    widths = [40] + [15] * len(labels)
    lines += list_table("Instances by kind", ["kind"] + labels, count_rows, widths)
    lines += list_table("Cell area by kind, um2 (LEF outlines)", ["kind"] + labels, area_rows, widths)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("cell_breakdown: wrote %s" % args.out)
    for row in count_rows:
        print("cell_breakdown: " + " | ".join(row))
    for row in area_rows:
        print("cell_breakdown: " + " | ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
