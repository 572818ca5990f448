#!/usr/bin/env python3
"""Write the design description of C0 from the released one: the patched RTL and bench copies, and
the released bench runs followed by those that C0 adds."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--rtl", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--runs")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path, folder):
    copy = os.path.join(folder, os.path.basename(path))
    if not os.path.isfile(copy):
        raise SystemExit(f"c0_design: {copy} is missing")
    return copy


design["files"] = [moved(path, args.rtl) for path in design["files"]]
design["bench"]["files"] = [moved(path, args.bench) for path in design["bench"]["files"]]
if args.runs:
    for line in open(args.runs):
        run = line.split("#")[0].strip()
        if run and run not in design["bench"]["plusargs"]:
            design["bench"]["plusargs"].append(run)

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
