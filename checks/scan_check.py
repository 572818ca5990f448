#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import random
import re
import sys

# chain elements: master pattern, counts as a shift stage, output inverts its scan input
ELEMENTS = [
    (re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$"), True, True),
    (re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$"), False, False),
    (re.compile(r"^DHLx\d+_ASAP7_75t_(R|L|SL)$"), False, False),
]

HELD_PORTS = {"core_clk", "apb_clk", "core_rst_n", "apb_rst_n", "scan_en", "scan_in"}
CLOCK_HALF_NS = 5

# flops and latches that a chain could hold, and the spares, which stay out of every chain
STORAGE = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
SPARE_NAME = re.compile(r"^spare_\d{3}_")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = {name: index for index, name in enumerate(header)}
        for name in ("chain", "position", "instance", "master"):
            if name not in columns:
                sys.exit(f"scan_check: FAIL, {path} has no column '{name}'")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < len(header):
                continue
            chain = int(fields[columns["chain"]])
            chains.setdefault(chain, []).append(
                (int(fields[columns["position"]]), fields[columns["instance"]], fields[columns["master"]]))
    return chains


def describe(elements):
    length = 0
    inverting = False
    for _, instance, master in sorted(elements):
        for pattern, stage, inverts in ELEMENTS:
            if pattern.match(master):
                length += stage
                inverting ^= inverts
                break
        else:
            sys.exit(f"scan_check: FAIL, no scan behaviour known for {instance} ({master})")
    return length, inverting


def read_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"scan_check: FAIL, no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def bench(args):
    chains = read_chains(args.chains)
    missing = [chain for chain in range(args.chain_count) if chain not in chains]
    if missing or len(chains) != args.chain_count:
        sys.exit(f"scan_check: FAIL, chains {sorted(chains)} listed, {args.chain_count} expected")

    lengths = {}
    inverting = {}
    for chain, elements in chains.items():
        lengths[chain], inverting[chain] = describe(elements)
    cycles = max(lengths.values()) + args.pattern_bits

    generator = random.Random(args.seed)
    patterns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}

    ports = read_ports(args.netlist, args.top)
    for name in ("scan_in", "scan_out", "scan_en", "core_clk", "apb_clk"):
        if name not in ports:
            sys.exit(f"scan_check: FAIL, {args.top} has no port {name}")

    os.makedirs(args.out, exist_ok=True)
    connections = [
        ".core_clk(clock)",
        ".apb_clk(clock)",
        ".core_rst_n(1'b1)",
        ".apb_rst_n(1'b1)",
        ".scan_en(1'b1)",
        ".scan_in(scan_in)",
        ".scan_out(scan_out)",
    ]
    for name, (direction, _) in sorted(ports.items()):
        if direction == "input" and name not in HELD_PORTS:
            connections.append(f".{name}('0)")

    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{args.chain_count - 1}:0] scan_in = '0;",
        f"  wire [{args.chain_count - 1}:0] scan_out;",
        "",
    ]
    for chain in sorted(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{bits};")
    lines += [
        "",
        f"  {args.top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        f"  always #{CLOCK_HALF_NS} clock = ~clock;",
        "",
        "  // Inputs change and outputs are read while both clocks are low, between the flops' rising",
        "  // edges and away from the lockup latch's opening edge.",
        "  initial begin",
        "    #1;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
    ]
    for chain in sorted(chains):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines += [
        "      #2;",
        "      $display(\"shift %0d %b\", cycle, scan_out);",
        f"      #{2 * CLOCK_HALF_NS - 2};",
        "    end",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(os.path.join(args.out, "scan_tb.sv"), "w") as handle:
        handle.write("\n".join(lines))

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in [args.models] + args.macro_models + [args.netlist, os.path.join(args.out, "scan_tb.sv")]:
            handle.write(os.path.abspath(path) + "\n")

    listed = []
    for entry in args.outside:
        pattern, separator, reason = entry.partition("=")
        if not separator or not reason.strip():
            sys.exit(f"scan_check: FAIL, --outside {entry} gives no reason")
        listed.append((pattern, reason.strip()))
    outside = census(args.netlist, chains, args.census, listed) if args.census else None
    with open(os.path.join(args.out, "expected.json"), "w") as handle:
        json.dump({"cycles": cycles, "outside": outside,
                   "chains": {str(chain): {"length": lengths[chain], "inverting": inverting[chain],
                                           "pattern": patterns[chain]} for chain in chains}},
                  handle)
    print(f"scan_check: bench for {len(chains)} chains, {sum(lengths.values())} flops, "
          f"{cycles} shift cycles")


# Flops of the netlist outside every chain, each with the reason it stays out, or none.
def census(netlist, chains, settings, listed):
    with open(settings) as handle:
        match = re.search(r"^set\s+excluded_flops\s+\{([^}]*)\}", handle.read(), re.M)
    if not match:
        sys.exit(f"scan_check: FAIL, {settings} sets no excluded_flops")
    excluded = match.group(1).split()
    in_chains = {instance for elements in chains.values() for _, instance, _ in elements}
    outside = []
    with open(netlist) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if not found or not STORAGE.match(found.group(1)):
                continue
            name = found.group(2).lstrip("\\")
            if name in in_chains:
                continue
            given = [reason for pattern, reason in listed if fnmatch.fnmatchcase(name, pattern)]
            if given:
                reason = given[0]
            elif SPARE_NAME.match(name):
                reason = "spare flop, its clock tied low until an ECO connects it"
            elif any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
                reason = "synchronizer stage, kept out of the chains"
            else:
                reason = None
            outside.append([name, found.group(1), reason])
    return outside


# The stage count and polarity that explain what came out, where some do.
def observed_shift(outputs, pattern):
    for length in range(len(pattern)):
        for inverted in (0, 1):
            window = range(length, len(outputs))
            if len(window) >= 32 and all(outputs[cycle] == pattern[cycle - length] ^ inverted for cycle in window):
                return length, bool(inverted)
    return None


def judge(args):
    with open(os.path.join(args.out, "expected.json")) as handle:
        expected = json.load(handle)
    cycles = expected["cycles"]
    outputs = {}
    finished = False
    try:
        with open(args.log) as handle:
            for line in handle:
                match = re.match(r"^shift (\d+) ([01xXzZ]+)\s*$", line)
                if match:
                    outputs[int(match.group(1))] = match.group(2)
                elif line.startswith("shift done"):
                    finished = True
    except FileNotFoundError:
        pass
    if not finished or len(outputs) != cycles:
        print(f"scan_check: FAIL, the shift simulation did not finish ({len(outputs)} of {cycles} cycles in {args.log})")
        return 1

    failures = 0
    compared_bits = 0
    flops = 0
    for chain_name, chain in sorted(expected["chains"].items(), key=lambda item: int(item[0])):
        chain_index = int(chain_name)
        length = chain["length"]
        inverting = chain["inverting"]
        pattern = chain["pattern"]
        flops += length
        values = []
        for cycle in range(cycles):
            bits = outputs[cycle]
            values.append(bits[len(bits) - 1 - chain_index].lower())
        mismatches = 0
        unknown = 0
        for cycle in range(length, cycles):
            want = str(pattern[cycle - length] ^ int(inverting))
            if values[cycle] not in "01":
                unknown += 1
            elif values[cycle] != want:
                mismatches += 1
        compared_bits += cycles - length
        polarity = "inverting" if inverting else "direct"
        if mismatches or unknown:
            failures += 1
            known = [int(value) if value in "01" else -1 for value in values]
            seen = observed_shift(known, pattern)
            if seen:
                found = f"observed {seen[0]} stages, {'inverting' if seen[1] else 'direct'}"
            else:
                found = "no shifted copy of the pattern observed"
            print(f"scan_check: chain {chain_index} FAIL, {length} stages {polarity} expected, "
                  f"{mismatches} wrong and {unknown} unknown of {cycles - length} bits, {found}")
        else:
            print(f"scan_check: chain {chain_index} ok, {length} stages {polarity}, "
                  f"{cycles - length} bits compared")

    # flops left out of the chains
    outside = expected.get("outside")
    unexplained = 0
    summary = ""
    if outside is not None:
        reasons = {}
        for name, master, reason in outside:
            print(f"scan_check: outside the chains: {name} ({master}), {reason or 'no reason known'}")
            reasons[reason] = reasons.get(reason, 0) + 1
        unexplained = reasons.pop(None, 0)
        summary = f", {len(outside)} flops outside the chains (" + ", ".join(
            f"{number} {reason.split(',')[0]}s" for reason, number in sorted(reasons.items())) + ")"

    count = len(expected["chains"])
    if failures or unexplained:
        faults = []
        if failures:
            faults.append(f"{failures} of {count} chains do not shift as listed")
        if unexplained:
            faults.append(f"{unexplained} flops outside the chains with no reason")
        print("scan_check: FAIL, " + ", ".join(faults))
        return 1
    print(f"scan_check: PASS, {count} chains, {flops} flops, {compared_bits} bits compared, 0 mismatches{summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    make_bench = commands.add_parser("bench", help="write the shift testbench and its expected output")
    make_bench.add_argument("--netlist", required=True)
    make_bench.add_argument("--chains", required=True)
    make_bench.add_argument("--models", required=True)
    make_bench.add_argument("--macro-models", nargs="*", default=[])
    make_bench.add_argument("--top", default="ivr")
    make_bench.add_argument("--chain-count", type=int, default=8)
    make_bench.add_argument("--pattern-bits", type=int, default=256)
    make_bench.add_argument("--seed", type=int, default=1)
    make_bench.add_argument("--census", metavar="SETTINGS",
                            help="scan settings that name the synchronizers; lists every flop outside the chains")
    make_bench.add_argument("--outside", nargs="*", default=[], metavar="PATTERN=REASON",
                            help="other flops that stay out of the chains, with the reason")
    make_bench.add_argument("--out", required=True)

    make_judgement = commands.add_parser("judge", help="compare the simulation's scan outputs")
    make_judgement.add_argument("--out", required=True)
    make_judgement.add_argument("--log", required=True)

    args = parser.parse_args()
    if args.command == "bench":
        bench(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
