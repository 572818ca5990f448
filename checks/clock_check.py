#!/usr/bin/env python3
import argparse
import csv
import sys


def read_arrivals(specs):
    corners = {}
    for spec in specs:
        corner, _, path = spec.partition("=")
        rows = []
        try:
            with open(path) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    if row["kind"] in ("register", "macro", "port"):
                        row["early_ps"] = float(row["early_ps"])
                        row["late_ps"] = float(row["late_ps"])
                    rows.append(row)
        except (OSError, ValueError, KeyError) as error:
            return None, f"{path} cannot be read ({error})"
        corners[corner] = rows
    return corners, None


def main():
    parser = argparse.ArgumentParser(description="Judge a clock's insertion delay and skew at every corner.")
    parser.add_argument("--arrivals", nargs="+", required=True, help="CORNER=TABLE from clock_arrivals.tcl")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--insertion-max-ps", type=float, required=True)
    parser.add_argument("--insertion-corner", default="SS")
    parser.add_argument("--skew-max-ps", type=float, required=True)
    args = parser.parse_args()

    corners, error = read_arrivals(args.arrivals)
    if error:
        print(f"clock_check: FAIL, {error}")
        return 1
    if args.insertion_corner not in corners:
        print(f"clock_check: FAIL, no arrivals at {args.insertion_corner}")
        return 1

    skews = {}
    insertions = {}
    for corner, rows in corners.items():
        sinks = [row for row in rows if row["kind"] in ("register", "macro") and row["clock"] == args.clock]
        if not sinks:
            print(f"clock_check: FAIL, no sinks of {args.clock} at {corner}")
            return 1
        registers = sum(row["kind"] == "register" for row in sinks)
        earliest = min(sinks, key=lambda row: row["early_ps"])
        latest = max(sinks, key=lambda row: row["late_ps"])
        mean = sum((row["early_ps"] + row["late_ps"]) / 2 for row in sinks) / len(sinks)
        insertions[corner] = latest["late_ps"]
        skews[corner] = latest["late_ps"] - earliest["early_ps"]
        print(f"clock_check: {args.clock} at {corner}: {registers} registers and {len(sinks) - registers} macro "
              f"pins, arrival min {earliest['early_ps']:.1f} ps ({earliest['pin']}), max {latest['late_ps']:.1f} "
              f"ps ({latest['pin']}), mean {mean:.1f} ps, skew {skews[corner]:.1f} ps")

    insertion = insertions[args.insertion_corner]
    skew_corner = max(skews, key=skews.get)
    figures = (f"insertion delay {insertion:.1f} ps at {args.insertion_corner} (limit {args.insertion_max_ps:g}), "
               f"skew {skews[skew_corner]:.1f} ps at {skew_corner}, the worst of {len(skews)} corners "
               f"(limit {args.skew_max_ps:g})")
    if insertion > args.insertion_max_ps or skews[skew_corner] > args.skew_max_ps:
        print(f"clock_check: FAIL, {figures}")
        return 1
    print(f"clock_check: PASS, {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
