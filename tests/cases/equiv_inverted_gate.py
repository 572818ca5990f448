#!/usr/bin/env python3
import argparse
import re
import sys

# Bad input for the equivalence check: a copy of a netlist with one XOR gate turned into an XNOR
# of the same drive and threshold, so exactly one function of the design is inverted.
SWAPS = {'XOR2': 'XNOR2', 'XNOR2': 'XOR2'}
CELL = re.compile(r'^(\s*)(XOR2|XNOR2)(x\w+_ASAP7_75t_\w+)(\s+)(\S+)', re.M)


def main():
    parser = argparse.ArgumentParser(description='copy a netlist with one XOR or XNOR gate inverted')
    parser.add_argument('--instance', help='instance to invert; the first XOR or XNOR gate when left out')
    parser.add_argument('netlist')
    parser.add_argument('out')
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for match in CELL.finditer(text):
        if args.instance is None or match.group(5) == args.instance:
            break
    else:
        sys.exit(f'equiv_inverted_gate: no XOR or XNOR gate {args.instance or ""} in {args.netlist}')

    indent, kind, suffix, space, name = match.groups()
    inverted = f'{indent}{SWAPS[kind]}{suffix}{space}{name}'
    with open(args.out, 'w') as out:
        out.write(text[:match.start()] + inverted + text[match.end():])
    print(f'equiv_inverted_gate: {name} {kind}{suffix} -> {SWAPS[kind]}{suffix}')


if __name__ == '__main__':
    main()
