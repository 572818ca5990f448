#!/usr/bin/env python3
"""Sort the endpoints of a placed stage's path list (flow/path_ends.tcl) into the classes of the
1.25 GHz grade's trial, and write a table of each class: failing endpoints, those that fail by more
than the margin, their total negative slack, and the worst path."""
import argparse
import fnmatch
import re

parser = argparse.ArgumentParser()
parser.add_argument("ends")
parser.add_argument("--margin", type=float, default=40.0, help="5%% of the period, ps")
parser.add_argument("--out")
args = parser.parse_args()

# first match wins: (class, start patterns, end patterns); an empty list matches anything
CLASSES = [
    ("crossings", [], [], "group"),
    ("clock-gate enables", [], ["*clockgate*/ENA", "*u_clock_gate*/ENA", "*/ENA"], None),
    ("scan ports in func", ["scan_in*", "scan_en"], [], None),
    ("scan ports in func", [], ["scan_out*"], None),
    ("port paths", ["cmd_*", "cur_*", "prog_*", "m_axi_*", "res_*"], [], None),
    ("port paths", [], ["cmd_*", "cur_*", "prog_*", "m_axi_*", "res_*"], None),
    ("read cycle", ["u_cache.*"], [], None),
    ("read cycle", [], ["u_xbar.*"], None),
    ("interpolator", ["u_interp.*"], [], None),
    ("interpolator", [], ["u_interp.*"], None),
    ("SAD and cost", ["u_resid.u_cost.*", "u_resid.u_banks.*"], [], None),
    ("SAD and cost", [], ["u_resid.u_cost.*"], None),
    ("command and handshake", ["u_seq.u_cmd.*", "u_regs.*"], [], None),
    ("command and handshake", [], ["u_seq.u_cmd.*", "u_regs.*"], None),
    ("progress compare and grant", ["u_seq.u_lines.*"], [], None),
    ("fetch and cache write", ["u_seq.u_fetch.*", "u_seq.u_read.*"], [], None),
]


def matches(name, patterns):
    return not patterns or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def classify(start, end, group):
    for name, starts, ends, kind in CLASSES:
        if kind == "group":
            if group != "core_clk" or start.startswith(("u_regs.u_apb.", "apb_")):
                if not start.startswith("scan"):
                    return name
            continue
        if starts and ends:
            if matches(start, starts) and matches(end, ends):
                return name
        elif starts and matches(start, starts):
            return name
        elif ends and matches(end, ends):
            return name
    return "other"


rows = {}
for line in open(args.ends):
    if line.startswith("slack_ps"):
        continue
    slack, start, end, group = line.rstrip("\n").split("\t")
    slack = float(slack)
    name = classify(start, end, group)
    row = rows.setdefault(name, {"near": 0, "fail": 0, "far": 0, "tns": 0.0, "worst": None})
    row["near"] += 1
    if slack < 0:
        row["fail"] += 1
        row["tns"] += slack
        if slack < -args.margin:
            row["far"] += 1
    if row["worst"] is None or slack < row["worst"][0]:
        row["worst"] = (slack, re.sub(r"\$\S*", "", start), re.sub(r"\$\S*", "", end))

lines = [f"{'class':28} {'below +%g' % args.margin:>10} {'failing':>8} {'below -%g' % args.margin:>10} {'TNS ps':>10} {'worst ps':>9}  worst path"]
for name, row in sorted(rows.items(), key=lambda item: item[1]["worst"][0]):
    slack, start, end = row["worst"]
    lines.append(f"{name:28} {row['near']:>10} {row['fail']:>8} {row['far']:>10} {row['tns']:>10.1f} {slack:>9.1f}  {start} -> {end}")
total = [sum(row[key] for row in rows.values()) for key in ("near", "fail", "far")]
lines.append(f"{'total':28} {total[0]:>10} {total[1]:>8} {total[2]:>10} {sum(row['tns'] for row in rows.values()):>10.1f}")
text = "\n".join(lines)
print(text)
if args.out:
    open(args.out, "w").write(text + "\n")
