#!/usr/bin/env python3
"""Give every gate and register of the mapped C0 patch a spare cell of its kind in the B0 layout,
and write the connection changes as a Tcl script for the layout database.

Each gate is first placed where its connections pull it, with the cone's edges and ports fixed at
their places in B0. The gates are then taken one at a time, the most constrained first, and each
gets the nearest free spare of its kind; the rest are pulled again after each choice. Gates then
move to free spares while the weighted wire shrinks, and, given the edges' arrivals, the choice is
made again in a seeded annealing against the patch's timing and the transitions of the nets that
spare gates drive (scripts/c0_place_timing.py)."""
import argparse
import fnmatch
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from c0_cones import Design, read_liberty  # noqa: E402
from c0_place_timing import PatchTiming, RoutingDensity, read_timing  # noqa: E402

FLOP_KINDS = {"DFFHQNx1": ["DFFHQNx1", "SDFHx1"]}
TIE_PINS = {"TIEHIx1": ("hi", "H"), "TIELOx1": ("lo", "L")}
SCAN_PINS_HELD = ("SE", "SI")


def kind_of(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def read_patch(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|wire|reg|logic)\b", statement):
            continue
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            aliases[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"c0_assign: unread statement in {path}: {statement[:80]}")
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances, aliases


def read_def(path):
    units = 1000.0
    components = {}
    pins = {}
    section = None
    pending = ""
    for line in open(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        if re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\b", text):
            section = text.split()[0]
            continue
        if text.startswith("END "):
            section = None
            continue
        if section in ("COMPONENTS", "PINS"):
            pending += " " + text
            if not text.endswith(";"):
                continue
            statement, pending = pending.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match:
                    components[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            else:
                name = re.match(r"- (\S+)", statement).group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                if match:
                    pins[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="the patch cones mapped onto the spare kinds")
    parser.add_argument("--map", required=True, help="edges, points and new registers of the cones")
    parser.add_argument("--def", dest="def_file", required=True, help="the B0 layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="the B0 netlist, for buffered copies of the edges")
    parser.add_argument("--critical-clock", default="core_clk",
                        help="new registers of this clock have cones that are timed tightly")
    parser.add_argument("--critical-weight", type=float, default=4.0)
    parser.add_argument("--hold-prefix", default="hold", help="name prefix of the hold buffers of B0")
    parser.add_argument("--register-cost", type=float, default=20.0,
                        help="um of wire that a new load on a register's own output is worth")
    parser.add_argument("--hold-cost", type=float, default=200.0, help="um of wire that a hold buffer is worth")
    parser.add_argument("--buffer-reach", type=float, default=8.0,
                        help="um from the wanted spot within which a free spare buffer must lie")
    parser.add_argument("--max-edge-net", type=float, default=6.0,
                        help="um of new branch on a net of B0 beyond which a spare buffer takes the branch")
    parser.add_argument("--max-net", type=float, default=15.0,
                        help="um of net, by half perimeter, beyond which a spare buffer drives the loads")
    parser.add_argument("--buffer-step", type=float, default=4.0, help="um from the driver toward the loads")
    parser.add_argument("--buffer-kinds", nargs="+", default=["BUFx3", "BUFx2"])
    parser.add_argument("--inverter-cost", type=float, default=5.0,
                        help="um of wire that a spare inverter behind an inverted copy of an edge is worth")
    parser.add_argument("--spare-pattern", default=r"spare_(\d+)_")
    parser.add_argument("--unusable", nargs="*", default=[],
                        help="name patterns of spares whose pins the router cannot reach, which are left out")
    parser.add_argument("--arrivals", help="arrival of each edge in B0 at the slow corner, in ps; with it the "
                        "spares are chosen again by the patch's timing")
    parser.add_argument("--timing-moves", type=int, default=40000, help="moves of the timing-driven choice")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--move-reach", type=float, default=45.0, help="um within which a gate may move in one step")
    parser.add_argument("--slew-target", type=float, default=75.0,
                        help="ps of transition at a net's far end above which the choice pays")
    parser.add_argument("--slew-weight", type=float, default=4.0, help="cost of each ps squared above the target")
    parser.add_argument("--wire-weight", type=float, default=0.05, help="cost of each um of weighted wire")
    # the platform's signal wire resistance in its RC settings, kohm per um
    parser.add_argument("--wire-r", type=float, default=0.0323)
    # Capacitance per um of a patch net as routed among the held nets of B0: a base, and a share of
    # the B0 wire per bin in the net's box on the density layers. The defaults are the least-squares
    # fit of scripts/c0_wire_fit.py over the 70 patch nets of 10 um or more of the C0 layout built
    # from 6a8249e (extracted capacitance against half perimeter; correlation 0.69 with the density;
    # 0.084 to 0.306 fF/um).
    parser.add_argument("--wire-c", type=float, default=0.119, help="fF per um of a net in an empty box")
    parser.add_argument("--wire-c-density", type=float, default=0.00111,
                        help="fF per um added for each um of B0 wire per bin in the net's box; 0 for a flat model")
    parser.add_argument("--density-layers", nargs="+", default=["M4", "M5", "M6", "M7"])
    parser.add_argument("--density-bin", type=float, default=2.0, help="um")
    parser.add_argument("--timing-report", help="the model's figures of each net after the choice")
    parser.add_argument("--port-load", type=float, default=0.6, help="fF of a port buffer's input")
    parser.add_argument("--tcl", required=True, help="connection changes for the layout database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    description = json.load(open(args.map))
    patch, aliases = read_patch(args.patch)
    components, port_places = read_def(args.def_file)

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    # free spares by kind, and the tie nets of each cluster
    spare_pattern = re.compile(args.spare_pattern)
    free = {}
    clusters = {}
    for name, (master, x, y) in components.items():
        match = spare_pattern.match(name)
        if not match:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unusable):
            continue
        kind = kind_of(master)
        if kind in TIE_PINS:
            clusters.setdefault(match.group(1), {})[TIE_PINS[kind][0]] = (x, y)
        else:
            free.setdefault(kind, []).append((name, master, x, y))
    if not free:
        sys.exit("c0_assign: the layout has no spare cells")

    # the objects to place: gates of the patch, tie cells and new registers
    objects = {}
    for name, (master, pins) in patch.items():
        objects[name] = {"kind": kind_of(master), "pins": {pin: resolve(net) for pin, net in pins.items()},
                         "master": master}
    edge_nets = {}
    point_nets = {}
    for identifier, edge in description["inputs"].items():
        edge_nets[identifier] = edge
    for identifier, point in description["outputs"].items():
        point_nets[identifier] = point
    for register, item in description["registers"].items():
        pins = {}
        for pin in ("D", "QN"):
            pins[pin] = None
        objects[register] = {"kind": kind_of(item["master"]), "pins": pins, "master": item["master"],
                             "register": True, "clock": item["clock"]}
    # register pins join the patch's edge and point nets
    for identifier, point in point_nets.items():
        if point[0] in description["registers"]:
            objects[point[0]]["pins"][point[1]] = resolve(identifier)
    for identifier, edge in edge_nets.items():
        if edge[0] in description["registers"]:
            objects[edge[0]]["pins"][edge[1]] = identifier

    # fixed places: edges at their register or port, points at their port, the old value of an
    # output at its old driver
    netlist = Design(args.netlist, cells, {"fakeram_256x64": {"rd_out"}, "fakeram_256x128": {"rd_out"}})
    old_output = {}
    fixed = {}
    for identifier, edge in edge_nets.items():
        if edge[0] == "output":
            buffer_name, _ = netlist.driver[edge[1]]
            old_net = netlist.instances[buffer_name][1]["A"]
            old_driver, _ = netlist.driver[old_net]
            old_output[identifier] = (edge[1], old_net)
            fixed[identifier] = components[old_driver][1:]
        elif edge[0] == "port":
            fixed[identifier] = port_places[edge[1]]
        elif edge[0] in components:
            fixed[identifier] = components[edge[0]][1:]
        elif edge[0] not in description["registers"]:
            sys.exit(f"c0_assign: edge {edge} is not in the layout")
    for identifier, point in point_nets.items():
        if point[0] == "port":
            fixed[resolve(identifier)] = port_places[point[1]]

    nets = {}
    for name, item in objects.items():
        for pin, net in item["pins"].items():
            if net is not None:
                nets.setdefault(net, []).append(name)
    xs = [place[0] for place in fixed.values()]
    ys = [place[1] for place in fixed.values()]
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))
    place = {name: centre for name in objects}
    assigned = {}

    def relax(rounds):
        for _ in range(rounds):
            for name in objects:
                if name in assigned:
                    continue
                points = []
                for net in objects[name]["pins"].values():
                    if net is None:
                        continue
                    if net in fixed:
                        points.append(fixed[net])
                    points += [place[other] for other in nets[net] if other != name]
                if points:
                    place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    relax(60)
    used = set()
    order = sorted(objects, key=lambda name: (not objects[name].get("register"), name))
    remaining = list(order)
    while remaining:
        name = remaining.pop(0)
        item = objects[name]
        kind = item["kind"]
        x, y = place[name]
        if kind in TIE_PINS:
            side = TIE_PINS[kind][0]
            best = min((cluster for cluster in clusters if side in clusters[cluster]),
                       key=lambda cluster: abs(clusters[cluster][side][0] - x) + abs(clusters[cluster][side][1] - y))
            assigned[name] = ("tie", f"spare_{best}_{side}", clusters[best][side])
            place[name] = clusters[best][side]
        else:
            kinds = FLOP_KINDS.get(kind, [kind])
            candidates = [spare for each in kinds for spare in free.get(each, []) if spare[0] not in used]
            if not candidates:
                sys.exit(f"c0_assign: no free spare of kind {kind} for {name}")
            spare = min(candidates, key=lambda spare: abs(spare[2] - x) + abs(spare[3] - y))
            used.add(spare[0])
            assigned[name] = ("cell", spare[0], (spare[2], spare[3]), spare[1])
            place[name] = (spare[2], spare[3])
        relax(10)

    # weights: nets in the cones of the critical registers count more
    weight = {net: 1.0 for net in nets}
    critical_nets = set()
    frontier = [item["pins"]["D"] for item in objects.values()
                if item.get("register") and item["clock"] == args.critical_clock]
    while frontier:
        net = frontier.pop()
        if net in critical_nets or net is None:
            continue
        critical_nets.add(net)
        for other in nets.get(net, []):
            item = objects[other]
            if item.get("register") or item["kind"] in TIE_PINS:
                continue
            outputs = [pin for pin in item["pins"] if pin in cells[item["master"]]["outputs"]]
            if any(item["pins"][pin] == net for pin in outputs):
                frontier += [item["pins"][pin] for pin in item["pins"] if pin not in outputs]
    for net in critical_nets:
        weight[net] = args.critical_weight

    def net_length(net):
        points = [place[other] for other in nets[net]]
        if net in fixed:
            points.append(fixed[net])
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return weight[net] * (max(xs) - min(xs) + max(ys) - min(ys))

    # Gates then move to other free spares of their kind, or swap, while the weighted wire shrinks.
    by_kind = {}
    for name, how in assigned.items():
        if how[0] == "cell":
            by_kind.setdefault(kind_of(how[3]), []).append(name)
    for _ in range(6):
        improved = 0
        for name in sorted(objects):
            how = assigned[name]
            if how[0] != "cell" or objects[name].get("register"):
                continue
            kind = kind_of(how[3])
            own_nets = [net for net in objects[name]["pins"].values() if net is not None]
            before = sum(net_length(net) for net in own_nets)
            best = None
            for spare in free.get(kind, []):
                if spare[0] in used:
                    continue
                old = place[name]
                place[name] = (spare[2], spare[3])
                gain = before - sum(net_length(net) for net in own_nets)
                place[name] = old
                if gain > 1e-6 and (best is None or gain > best[0]):
                    best = (gain, spare)
            if best:
                used.discard(how[1])
                used.add(best[1][0])
                assigned[name] = ("cell", best[1][0], (best[1][2], best[1][3]), best[1][1])
                place[name] = (best[1][2], best[1][3])
                improved += 1
        if not improved:
            break

    # The choice is then made again by the patch's timing: gates move to free spares of their kind or
    # swap with another gate of it, in a seeded annealing, against the weighted arrival at each point
    # (scripts/c0_place_timing.py), the transition over a target at each net's far end, and the wire.
    gate_slew = {}
    if args.arrivals:
        arrivals = {}
        for line in open(args.arrivals):
            if line.split():
                arrivals[line.split()[0]] = float(line.split()[1])

        def master_of(name):
            how = assigned[name]
            return how[3] if how[0] == "cell" else objects[name]["master"]

        movable = [name for name in sorted(objects) if assigned[name][0] == "cell"]
        masters = {name: master_of(name) for name in movable}
        spare_masters = {spare[1] for group in free.values() for spare in group}
        models = read_timing(args.lib, set(masters.values()) | spare_masters | {"BUFx2_ASAP7_75t_L"})
        drivers = {}
        sinks = {}
        points = {}
        for name in movable:
            item = objects[name]
            model = models[masters[name]]
            outputs = {output for _, output in model["arcs"]}
            for pin, net in item["pins"].items():
                if net is None:
                    continue
                if pin in outputs:
                    drivers[net] = ("cell", name, pin)
                elif pin in model["caps"]:
                    sinks.setdefault(net, []).append((name, pin))
            if item.get("register"):
                qn = item["pins"].get("QN")
                item["qn_arrival"] = arrivals.get(qn, 0.0)
        for identifier in edge_nets:
            if identifier in drivers or identifier not in nets:
                continue
            if identifier not in fixed:
                continue
            if identifier not in arrivals:
                sys.exit(f"c0_assign: no arrival for edge {identifier}")
            drivers[identifier] = ("edge", identifier, arrivals[identifier])
        for identifier, point in point_nets.items():
            net = resolve(identifier)
            if point[0] == "port":
                sinks.setdefault(net, []).append(("point", net))
            else:
                points[identifier] = (point[0], point[1])
        for net in list(sinks):
            if net not in drivers:
                sys.exit(f"c0_assign: net {net} of the patch has no driver")
        weights = {}
        for identifier, point in point_nets.items():
            critical = point[0] in objects and objects[point[0]].get("clock") == args.critical_clock
            weights[identifier if point[0] != "port" else resolve(identifier)] = \
                args.critical_weight if critical else 1.0
        density = (RoutingDensity(args.def_file, set(args.density_layers), args.density_bin)
                   if args.wire_c_density else None)
        timing = PatchTiming(models, objects, masters, drivers, sinks, points, args.wire_r, args.wire_c,
                             "BUFx2_ASAP7_75t_L", 30.0, args.port_load, density, args.wire_c_density)

        def where(key):
            return place[key] if key in place else fixed[key]

        # Only the nets that a spare gate drives pay for their transition: an edge reaches the patch
        # through a spare buffer near its source, and the buffers and the transition repair that come
        # later take the long edges, while a gate's own net has no other driver.
        gate_nets = [net for net, driver in drivers.items() if driver[0] == "cell"]

        def cost():
            arrival, net_slew, net_length_now = timing.evaluate(where)
            value = sum(weights.get(point, 1.0) * time for point, time in arrival.items())
            value += args.slew_weight * sum(max(0.0, net_slew[net] - args.slew_target) ** 2 for net in gate_nets)
            value += args.wire_weight * sum(weight.get(net, 1.0) * length for net, length in net_length_now.items())
            return value, arrival, net_slew

        def summary(label):
            value, arrival, net_slew = cost()
            worst = max(((net, net_slew[net]) for net in gate_nets), key=lambda item: item[1])
            over = sum(1 for net in gate_nets if net_slew[net] > args.slew_target)
            late = ", ".join(f"{point} {arrival[point]:.0f}" for point in sorted(arrival))
            print(f"c0_assign: {label}: cost {value:.0f}; arrival {late} ps; {over} nets over "
                  f"{args.slew_target:.0f} ps of {len(gate_nets)} that gates drive, worst {worst[1]:.0f} ps on {worst[0]}")
            return value

        # A register keeps the kind of flop that it was first given, so that the synchronizer stages
        # stay on plain flops.
        kinds_of = {name: [kind_of(assigned[name][3])] if objects[name].get("register")
                    else [objects[name]["kind"]] for name in movable}
        holder = {assigned[name][1]: name for name in movable}
        spares_by_name = {spare[0]: spare for group in free.values() for spare in group}
        candidates_of = {name: [spare for kind in kinds_of[name] for spare in free.get(kind, [])] for name in movable}
        current = summary("timing before")
        generator = random.Random(args.seed)
        temperature_start, temperature_end = 20.0, 0.2
        for step in range(args.timing_moves):
            temperature = temperature_start * (temperature_end / temperature_start) ** (step / args.timing_moves)
            name = generator.choice(movable)
            x, y = place[name]
            near = [spare for spare in candidates_of[name]
                    if abs(spare[2] - x) + abs(spare[3] - y) <= args.move_reach and spare[0] != assigned[name][1]]
            if not near:
                continue
            spare = generator.choice(near)
            other = holder.get(spare[0])
            if other is not None and spares_by_name[assigned[name][1]][1] not in \
                    [each[1] for each in candidates_of[other]]:
                continue
            mine = spares_by_name[assigned[name][1]]
            saved = (assigned[name], place[name], None if other is None else (assigned[other], place[other]))
            assigned[name] = ("cell", spare[0], (spare[2], spare[3]), spare[1])
            place[name] = (spare[2], spare[3])
            if other is not None:
                assigned[other] = ("cell", mine[0], (mine[2], mine[3]), mine[1])
                place[other] = (mine[2], mine[3])
            masters[name] = spare[1]
            if other is not None:
                masters[other] = mine[1]
            value = cost()[0]
            if value <= current or generator.random() < math.exp((current - value) / temperature):
                current = value
                holder[spare[0]] = name
                if other is not None:
                    holder[mine[0]] = other
                else:
                    del holder[mine[0]]
                    used.discard(mine[0])
                    used.add(spare[0])
            else:
                assigned[name], place[name] = saved[0], saved[1]
                masters[name] = saved[0][3]
                if other is not None:
                    assigned[other], place[other] = saved[2]
                    masters[other] = saved[2][0][3]
        summary("timing after")
        arrival, net_slew, net_length_now = timing.evaluate(where)
        gate_slew = {net: net_slew[net] for net in gate_nets}
        if args.timing_report:
            with open(args.timing_report, "w") as handle:
                handle.write("# net, half perimeter in um and transition at its far end in ps, by the model\n")
                for net in sorted(net_slew):
                    handle.write(f"{net} {net_length_now[net]:.1f} {net_slew[net]:.1f}\n")
                for point in sorted(arrival):
                    handle.write(f"arrival {point} {arrival[point]:.1f}\n")

    # An edge is taken from the buffered copy of its net that lies nearest to its loads.
    loads = {}
    for name, (master, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if not netlist.is_output(master, pin):
                loads.setdefault(net, []).append((name, pin))
    edge_copy = {}
    edge_inverters = {}
    edge_source = {}
    for identifier, edge in edge_nets.items():
        if edge[0] in description["registers"]:
            continue
        if edge[0] == "output":
            edge_source[identifier] = fixed[identifier]
            continue
        if edge[0] == "port":
            start = edge[1]
            start_place = port_places[edge[1]]
        else:
            start = netlist.instances[edge[0]][1].get(edge[1])
            start_place = components[edge[0]][1:]
        if start is None:
            continue
        users = [place[other] for other in nets.get(identifier, [])]
        if not users:
            continue
        target = (sum(p[0] for p in users) / len(users), sum(p[1] for p in users) / len(users))
        # A copy behind an odd number of inverters costs a spare inverter of its own.
        # An input port is read behind its port buffer, never on the port's own net.
        # A register's own output is weak, so its buffered copies are preferred by the given length.
        best = (math.inf if edge[0] == "port"
                else abs(start_place[0] - target[0]) + abs(start_place[1] - target[1]) + args.register_cost,
                start, 0, start_place)
        stack = [(start, 0, 0)]
        seen = set()
        while stack:
            net, parity, held = stack.pop()
            if (net, parity) in seen or len(seen) > 2000:
                continue
            seen.add((net, parity))
            for name, pin in loads.get(net, []):
                master = netlist.instances[name][0]
                if name.startswith("spare_") or not (master.startswith("BUF") or master.startswith("INV")):
                    continue
                # Hold buffers delay on purpose: a copy behind one is taken only for a port, whose
                # own net must not meet logic, and each costs as much as the given length of wire.
                behind = held + (1 if name.startswith(args.hold_prefix) else 0)
                if behind and edge[0] != "port":
                    continue
                output = netlist.instances[name][1].get("Y")
                if output is None:
                    continue
                flipped = parity ^ (1 if master.startswith("INV") else 0)
                x, y = components[name][1:]
                distance = (abs(x - target[0]) + abs(y - target[1]) + (args.inverter_cost if flipped else 0.0)
                            + args.hold_cost * behind)
                if distance < best[0]:
                    best = (distance, output, flipped, (x, y))
                stack.append((output, flipped, behind))
        edge_source[identifier] = best[3]
        if best[1] == start:
            continue
        if not best[2]:
            edge_copy[identifier] = best[1]
            continue
        candidates = [spare for spare in free.get("INVx1", []) + free.get("INVx2", []) if spare[0] not in used]
        if not candidates:
            continue
        middle = ((best[3][0] + target[0]) / 2, (best[3][1] + target[1]) / 2)
        spare = min(candidates, key=lambda spare: abs(spare[2] - middle[0]) + abs(spare[3] - middle[1]))
        used.add(spare[0])
        edge_copy[identifier] = best[1]
        edge_inverters[identifier] = spare
        edge_source[identifier] = (spare[2], spare[3])

    # Transition: a net longer than a spare gate can drive gets a spare buffer near its driver,
    # which then drives every load of the patch on that net. The nets that spare gates drive over
    # the transition target by the model are served first, the worst first: a gate's x1 output has
    # no other remedy, while an edge's branch hangs on a driver of B0 that the transition repair can
    # still relieve. The other nets follow by their extent, the longest first.
    buffers = {}
    port_driven = {}
    driver_place = dict(edge_source)
    for name, item in objects.items():
        if item["kind"] in TIE_PINS:
            continue
        for pin, net in item["pins"].items():
            if net is not None and pin in ("Y", "QN", "H", "L"):
                driver_place[net] = place[name]
    def extent(net):
        source = driver_place[net]
        points = [place[other] for other in nets[net]] + ([fixed[net]] if net in fixed else [])
        xs = [source[0]] + [p[0] for p in points]
        ys = [source[1]] + [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    urgent = sorted((net for net in gate_slew if net in driver_place and gate_slew[net] > args.slew_target),
                    key=lambda net: gate_slew[net], reverse=True)
    rest = sorted((net for net in nets if net in driver_place and net not in urgent), key=extent, reverse=True)
    for net in urgent + rest:
        source = driver_place[net]
        sinks = [(other, place[other]) for other in nets[net]
                 if any(objects[other]["pins"][pin] == net for pin in objects[other]["pins"] if pin not in ("Y", "QN"))]
        sink_places = [where for _, where in sinks]
        if net in fixed and net not in edge_nets:
            sink_places.append(fixed[net])
        if not sink_places:
            continue
        xs = [source[0]] + [p[0] for p in sink_places]
        ys = [source[1]] + [p[1] for p in sink_places]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        if length <= (args.max_edge_net if net in edge_nets else args.max_net):
            continue
        centre = (sum(p[0] for p in sink_places) / len(sink_places), sum(p[1] for p in sink_places) / len(sink_places))
        toward = math.hypot(centre[0] - source[0], centre[1] - source[1]) or 1.0
        step = min(args.buffer_step, toward)
        spot = (source[0] + (centre[0] - source[0]) * step / toward, source[1] + (centre[1] - source[1]) * step / toward)
        candidates = [spare for kind in args.buffer_kinds for spare in free.get(kind, []) if spare[0] not in used]
        if not candidates:
            sys.exit(f"c0_assign: no free spare buffer for net {net}")
        spare = min(candidates, key=lambda spare: abs(spare[2] - spot[0]) + abs(spare[3] - spot[1]))
        if abs(spare[2] - spot[0]) + abs(spare[3] - spot[1]) > args.buffer_reach * (2 if net in edge_nets else 1):
            continue
        used.add(spare[0])
        buffers[net] = (spare, f"{net}_buffered", [other for other, _ in sinks], length)
        for other, _ in sinks:
            for pin, value in objects[other]["pins"].items():
                if value == net and pin not in ("Y", "QN"):
                    objects[other]["pins"][pin] = f"{net}_buffered"
        if net in fixed and net not in edge_nets:
            fixed[f"{net}_buffered"] = fixed.pop(net)
            for identifier, point in point_nets.items():
                if resolve(identifier) == net:
                    port_driven[identifier] = f"{net}_buffered"

    # connection changes
    lines = ["set block [ord::get_db_block]", "set c0_touched {}", ""]
    lines.append("proc c0_touch {net} {")
    lines.append("  if {[lsearch -exact $::c0_touched [$net getName]] < 0} { lappend ::c0_touched [$net getName] }")
    lines.append("}")
    lines.append("# The spares and their tie nets are dont_touch, which holds off every edit, so it is lifted")
    lines.append("# for the change and set again.")
    lines.append("proc c0_connect {inst pin net} {")
    lines.append("  set cell [$::block findInst $inst]")
    lines.append("  set iterm [$cell findITerm $pin]")
    lines.append("  set old [$iterm getNet]")
    lines.append("  set held_cell [$cell isDoNotTouch]")
    lines.append("  $cell setDoNotTouch 0")
    lines.append("  if {$old ne \"NULL\"} {")
    lines.append("    c0_touch $old")
    lines.append("    set held_net [$old isDoNotTouch]")
    lines.append("    $old setDoNotTouch 0")
    lines.append("    $iterm disconnect")
    lines.append("    $old setDoNotTouch $held_net")
    lines.append("  }")
    lines.append("  set held_net [$net isDoNotTouch]")
    lines.append("  $net setDoNotTouch 0")
    lines.append("  $iterm connect $net")
    lines.append("  $net setDoNotTouch $held_net")
    lines.append("  $cell setDoNotTouch $held_cell")
    lines.append("  c0_touch $net")
    lines.append("}")
    lines.append("# An output keeps its port buffer: the patch drives the buffer's input, and the old driver")
    lines.append("# of that net is taken off.")
    lines.append("proc c0_port_net {port} {")
    lines.append("  set net [[$::block findBTerm $port] getNet]")
    lines.append("  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]")
    lines.append("  if {[llength $drivers] == 1} {")
    lines.append("    set buffer [[lindex $drivers 0] getInst]")
    lines.append("    set input [$buffer findITerm A]")
    lines.append("    if {[string match BUF* [[$buffer getMaster] getName]] && $input ne \"NULL\" && [$input getNet] ne \"NULL\"")
    lines.append("        && [llength [[$input getNet] getITerms]] == 2 && ![llength [[$input getNet] getBTerms]]} {")
    lines.append("      set net [$input getNet]")
    lines.append("    }")
    lines.append("  }")
    lines.append("  foreach iterm [$net getITerms] {")
    lines.append("    if {[$iterm isOutputSignal]} {")
    lines.append("      $iterm disconnect")
    lines.append("    } elseif {[llength [$net getBTerms]]} {")
    lines.append("      error \"c0: port net of $port with a load\"")
    lines.append("    }")
    lines.append("  }")
    lines.append("  c0_touch $net")
    lines.append("  return $net")
    lines.append("}")
    lines.append("# An output corrected on its old value: the port buffer moves to a new net that the patch")
    lines.append("# drives, and the old net, with its driver, feeds the patch.")
    lines.append("proc c0_old_output {port} {")
    lines.append("  set net [[$::block findBTerm $port] getNet]")
    lines.append("  set buffer [[$net getFirstOutput] getInst]")
    lines.append("  set input [$buffer findITerm A]")
    lines.append("  set old [$input getNet]")
    lines.append("  set new [c0_new_net c0_out_[regsub -all {[][]} $port _]]")
    lines.append("  c0_connect [$buffer getName] A $new")
    lines.append("  c0_touch $old")
    lines.append("  set ::c0_port_out([regsub -all {[][]} $port _]) $new")
    lines.append("  return $old")
    lines.append("}")
    lines.append("proc c0_new_net {name} {")
    lines.append("  set net [$::block findNet $name]")
    lines.append("  if {$net eq \"NULL\"} { set net [odb::dbNet_create $::block $name] }")
    lines.append("  return $net")
    lines.append("}")
    lines.append("")

    # the layout net of every patch net
    net_source = {}
    lines.append("# edges of the cones: nets of B0")
    for identifier, edge in sorted(edge_nets.items()):
        if edge[0] == "output":
            lines.append(f"set c0_net({identifier}) [c0_old_output {{{edge[1]}}}]")
        elif identifier in edge_inverters:
            spare = edge_inverters[identifier][0]
            lines.append(f"set c0_net({identifier}) [c0_new_net {{c0_{identifier}}}]")
            lines.append(f"c0_connect {{{spare}}} A [$block findNet {{{edge_copy[identifier]}}}]")
            lines.append(f"c0_connect {{{spare}}} Y $c0_net({identifier})")
        elif identifier in edge_copy:
            lines.append(f"set c0_net({identifier}) [$block findNet {{{edge_copy[identifier]}}}]")
        elif edge[0] == "port":
            lines.append(f"set c0_net({identifier}) [[$block findBTerm {{{edge[1]}}}] getNet]")
        elif edge[0] in description["registers"]:
            lines.append(f"set c0_net({identifier}) [c0_new_net {{c0_{identifier}}}]")
        else:
            lines.append(f"set iterm [[$block findInst {{{edge[0]}}}] findITerm {edge[1]}]")
            lines.append(f"set c0_net({identifier}) [$iterm getNet]")
            lines.append(f"if {{$c0_net({identifier}) eq \"NULL\"}} {{ set c0_net({identifier}) [c0_new_net {{c0_{identifier}}}]; "
                         f"$iterm connect $c0_net({identifier}) }}")
        net_source[identifier] = edge
    lines.append("")
    lines.append("# points on ports: their old drivers are taken off")
    for identifier, point in sorted(point_nets.items()):
        net = resolve(identifier)
        if point[0] != "port":
            continue
        if net in edge_nets:
            sys.exit(f"c0_assign: port {point[1]} would be driven straight from an edge")
        net = port_driven.get(identifier, net)
        if any(edge == ["output", point[1]] for edge in edge_nets.values()):
            key = re.sub(r"[\[\]]", "_", point[1])
            lines.append(f"set c0_net({net}) $c0_port_out({key})")
        else:
            lines.append(f"set c0_net({net}) [c0_port_net {{{point[1]}}}]")
    lines.append("")
    lines.append("# nets inside the patch")
    known = set(edge_nets) | {port_driven.get(identifier, resolve(identifier))
                              for identifier, point in point_nets.items() if point[0] == "port"}
    for net, (spare, buffered, _, _) in sorted(buffers.items()):
        for each in (net, buffered):
            if each not in known:
                known.add(each)
                lines.append(f"set c0_net({each}) [c0_new_net {{c0_{each}}}]")
    for name, item in sorted(objects.items()):
        for net in item["pins"].values():
            if net is not None and net not in known:
                known.add(net)
                lines.append(f"set c0_net({net}) [c0_new_net {{c0_{net}}}]")
    lines.append("")
    lines.append("# spare buffers on long nets")
    report = []
    for net, (spare, buffered, sinks, length) in sorted(buffers.items()):
        lines.append(f"c0_connect {{{spare[0]}}} A $c0_net({net})")
        lines.append(f"c0_connect {{{spare[0]}}} Y $c0_net({buffered})")
        report.append(f"buffer {spare[0]} {kind_of(spare[1])} at {spare[2]:.2f} {spare[3]:.2f} on net {net} "
                      f"({length:.1f} um, {len(sinks)} loads)")
    lines.append("")
    lines.append("# spare cells")
    for name in order:
        item = objects[name]
        how = assigned[name]
        if how[0] == "tie":
            output = TIE_PINS[item["kind"]][1]
            net = item["pins"][output]
            lines.append(f"set c0_net({net}) [$block findNet {{{how[1]}}}]")
            report.append(f"tie {name} {how[1]}")
            continue
        spare = how[1]
        spare_kind = kind_of(how[3])
        for pin, net in sorted(item["pins"].items()):
            if net is None:
                sys.exit(f"c0_assign: pin {pin} of {name} has no net")
            lines.append(f"c0_connect {{{spare}}} {pin} $c0_net({net})")
        if item.get("register"):
            clock = item["clock"]
            lines.append(f"set leaf [c0_nearest_leaf {clock} {how[2][0]:.3f} {how[2][1]:.3f}]")
            lines.append(f"c0_connect {{{spare}}} CLK $leaf")
            lines.append(f"lappend c0_registers [list {{{name}}} {{{spare}}} [$leaf getName]]")
            # the register keeps its name, so that the crossing and equivalence checks find it
            lines.append(f"[$block findInst {{{spare}}}] rename {{{name}}}")
        report.append(f"{'register' if item.get('register') else 'gate'} {name} {item['master']} -> {spare} "
                      f"{spare_kind} at {how[2][0]:.2f} {how[2][1]:.2f}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for identifier, net in sorted(edge_copy.items()):
        if identifier in edge_inverters:
            spare = edge_inverters[identifier]
            report.append(f"edge {identifier} {' '.join(edge_nets[identifier])} from inverted net {net} "
                          f"through {spare[0]} at {spare[2]:.2f} {spare[3]:.2f}")
        else:
            report.append(f"edge {identifier} {' '.join(edge_nets[identifier])} from buffered net {net}")
    total = sum(net_length(net) for net in nets)
    report.append(f"weighted wire of the patch, by half perimeter: {total:.1f} um")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"c0_assign: {sum(1 for how in assigned.values() if how[0] == 'cell')} spare cells used, "
          f"{sum(1 for how in assigned.values() if how[0] == 'tie')} tie connections")


if __name__ == "__main__":
    main()
