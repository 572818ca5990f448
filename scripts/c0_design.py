#!/usr/bin/env python3
"""Write the design description of C0 or of a grade from the released one: the patched RTL and
bench copies, the grade's own modules in place of their copies or added to them, and the released
bench runs followed by those that C0 adds."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--rtl", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--runs")
parser.add_argument("--replace", help="folder of whole modules that replace the copies of the same name")
parser.add_argument("--period", type=float, help="core_clk period in ns")
parser.add_argument("--sdc", help="functional constraints of the flow")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path, folder):
    name = os.path.basename(path)
    if args.replace and folder == args.rtl and os.path.isfile(os.path.join(args.replace, name)):
        return os.path.join(args.replace, name)
    copy = os.path.join(folder, name)
    if not os.path.isfile(copy):
        raise SystemExit(f"c0_design: {copy} is missing")
    return copy


design["files"] = [moved(path, args.rtl) for path in design["files"]]
design["bench"]["files"] = [moved(path, args.bench) for path in design["bench"]["files"]]
if args.replace:
    listed = {os.path.basename(path) for path in design["files"]}
    # modules that only the grade has
    for name in sorted(os.listdir(args.replace)):
        if name.endswith(".sv") and name not in listed:
            design["files"].append(os.path.join(args.replace, name))
if args.runs:
    for line in open(args.runs):
        run = line.split("#")[0].strip()
        if run and run not in design["bench"]["plusargs"]:
            design["bench"]["plusargs"].append(run)
if args.period:
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = args.period
            clock["target_ns"] = args.period
if args.sdc:
    design["flow"]["sdc"] = [args.sdc]

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
