#!/usr/bin/env python3
"""Hold a metal-only ECO to its routing plan: every net of the base layout that the ECO did not
route again keeps its connections and its wiring, line for line, in the new layout."""
import argparse
import sys


def net_entries(path):
    entries = {}
    name = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                if name in entries:
                    raise ValueError("net %s appears twice in %s" % (name, path))
                entries[name] = []
            if name is None:
                raise ValueError("%s: wiring before the first net" % path)
            entries[name].append(text)
    if not inside:
        raise ValueError("%s has no NETS section" % path)
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="layout before the ECO")
    parser.add_argument("--other", required=True, help="layout after the ECO")
    parser.add_argument("--rerouted", required=True, help="nets that the ECO routed again, one a line")
    arguments = parser.parse_args()

    try:
        base = net_entries(arguments.base)
        other = net_entries(arguments.other)
    except (OSError, ValueError) as error:
        print("held_nets: FAIL, %s" % error)
        return 1
    with open(arguments.rerouted) as listing:
        rerouted = {line.strip() for line in listing if line.strip()}
    if not rerouted:
        print("held_nets: FAIL, no rerouted net in %s" % arguments.rerouted)
        return 1

    held = [name for name in base if name not in rerouted]
    missing = [name for name in held if name not in other]
    changed = [name for name in held if name in other and other[name] != base[name]]
    unknown = sorted(name for name in other if name not in base and name not in rerouted)
    for name in missing[:10]:
        print("held_nets: %s is missing from %s" % (name, arguments.other))
    for name in changed[:10]:
        print("held_nets: %s changed" % name)
    for name in unknown[:10]:
        print("held_nets: %s is new but not in the rerouted list" % name)
    if missing or changed or unknown:
        print("held_nets: FAIL, %d held nets missing, %d changed, %d new nets unlisted, of %d held"
              % (len(missing), len(changed), len(unknown), len(held)))
        return 1
    print("held_nets: PASS, %d nets held line for line, %d rerouted" % (len(held), len(rerouted)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
