#!/usr/bin/env python3
import argparse
import re
import sys

from clock_check import read_arrivals


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(
        description="Judge the clock arrival of each port's first and last registers against the mean.")
    parser.add_argument("--arrivals", nargs="+", required=True, help="CORNER=TABLE from clock_arrivals.tcl")
    parser.add_argument("--offset-max-ps", type=float, required=True)
    args = parser.parse_args()

    corners, error = read_arrivals(args.arrivals)
    if error:
        print(f"port_skew_check: FAIL, {error}")
        return 1

    worst = None
    failures = 0
    checked = 0
    for corner, rows in corners.items():
        # the mean over every register of the clock, midway between early and late
        means = {}
        for clock in {row["clock"] for row in rows if row["kind"] == "register"}:
            arrivals = [(row["early_ps"] + row["late_ps"]) / 2 for row in rows
                        if row["kind"] == "register" and row["clock"] == clock]
            means[clock] = sum(arrivals) / len(arrivals)

        groups = {}
        for row in rows:
            if row["kind"] != "port":
                continue
            offset = (row["early_ps"] + row["late_ps"]) / 2 - means[row["clock"]]
            key = (bus(row["port"]), row["clock"])
            if key not in groups or abs(offset) > abs(groups[key][0]):
                groups[key] = (offset, row["port"], row["pin"])
            checked += 1
            failures += abs(offset) > args.offset_max_ps

        means_text = ", ".join(f"{clock} {mean:.1f} ps" for clock, mean in sorted(means.items()))
        print(f"port_skew_check: {corner}: mean arrival {means_text}")
        for (name, clock), (offset, port, pin) in sorted(groups.items()):
            mark = "over" if abs(offset) > args.offset_max_ps else "ok"
            print(f"port_skew_check: {corner}: {name:<14} {clock:<8} {offset:+7.1f} ps  {mark}  ({port}, {pin})")
            if worst is None or abs(offset) > abs(worst[0]):
                worst = (offset, port, pin, corner)

    if worst is None:
        print("port_skew_check: FAIL, no port registers found")
        return 1
    offset, port, pin, corner = worst
    figures = (f"worst offset {offset:+.1f} ps at {corner} ({port}, {pin}), {failures} of {checked} "
               f"port registers over {args.offset_max_ps:g} ps")
    if failures:
        print(f"port_skew_check: FAIL, {figures}")
        return 1
    print(f"port_skew_check: PASS, {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
