#!/usr/bin/env python3
import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\)\s*;', text, re.S)
    if not header:
        sys.exit(f'remove_ports: module {top} not found')
    names = [name.strip() for name in header.group(1).split(',')]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f'remove_ports: {top} has no port {" ".join(missing)}')
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ', '.join(kept) + text[header.end(1):]

    # the declarations become wires, so that the nets keep their drivers and loads
    body_start = header.start(1) + len(', '.join(kept))
    body_end = text.find('endmodule', body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r'\boutput\s+(wire\s+)?((\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;')
        body, count = declaration.subn(lambda match: f'wire {match.group(2)}{port};', body, count=1)
        if count != 1:
            sys.exit(f'remove_ports: no output declaration of {port} in {top}')
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description='copy a netlist with output ports of its top turned into wires')
    parser.add_argument('--top', required=True)
    parser.add_argument('--port', action='append', required=True)
    parser.add_argument('netlist')
    parser.add_argument('out')
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.out, 'w') as out:
        out.write(remove_ports(text, args.top, args.port))


if __name__ == '__main__':
    main()
