#!/usr/bin/env python3
"""Timing of the C0 patch as its gates sit on spares, for the choice of spares in c0_assign.py.

Each net is a half-perimeter wire with the platform's signal resistance per um and a capacitance
per um that grows with the routing of B0 in the net's box (RoutingDensity), loaded by its input
pins. A cell's delay and output transition come from the slow corner's NLDM
tables, the worse of rise and fall, at the transition that reaches its input. Each edge of the
cones arrives as in B0 at its place and is driven as by a spare BUFx2 there, since a new branch of
a B0 net is taken by a spare buffer near its source. The model knows nothing of the buffers that
c0_assign.py adds later, so a long net that a weak gate drives counts as slow, as it would be."""
import bisect
import re

from c0_cones import open_text

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


class RoutingDensity:
    """Wire of the routed layout on the given layers, in um for each square bin, as prefix sums, so
    that the mean over any box is read at once. A patch net routed again among the held nets of B0
    detours and changes layer where their wire is dense, and gains coupling; its capacitance per um
    follows the density of its box."""

    def __init__(self, path, layers, size):
        self.size = size
        bins = {}
        units = 1000.0
        section = False
        for line in open(path):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                section = True
            elif text.startswith("END NETS"):
                break
            elif section:
                match = re.match(r"(?:\+ ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text)
                if not match or match.group(1) not in layers:
                    continue
                x1, y1 = int(match.group(2)) / units, int(match.group(3)) / units
                x2 = x1 if match.group(4) == "*" else int(match.group(4)) / units
                y2 = y1 if match.group(5) == "*" else int(match.group(5)) / units
                length = abs(x2 - x1) + abs(y2 - y1)
                pieces = max(1, int(length / 0.5))
                for piece in range(pieces):
                    share = (piece + 0.5) / pieces
                    key = (int((x1 + (x2 - x1) * share) // size), int((y1 + (y2 - y1) * share) // size))
                    bins[key] = bins.get(key, 0.0) + length / pieces
        if not bins:
            raise SystemExit(f"c0_place_timing: {path} has no routed wire on {' '.join(layers)}")
        self.columns = max(key[0] for key in bins) + 2
        self.rows = max(key[1] for key in bins) + 2
        self.prefix = [[0.0] * (self.rows + 1) for _ in range(self.columns + 1)]
        for column in range(self.columns):
            running = 0.0
            for row in range(self.rows):
                running += bins.get((column, row), 0.0)
                self.prefix[column + 1][row + 1] = self.prefix[column][row + 1] + running

    def mean(self, x_low, y_low, x_high, y_high, halo=1.0):
        """Mean wire per bin over the bins that a box, widened by the halo, touches."""
        def index(value, limit):
            return min(max(int(value // self.size), 0), limit - 1)
        c0, c1 = index(x_low - halo, self.columns), index(x_high + halo, self.columns)
        r0, r1 = index(y_low - halo, self.rows), index(y_high + halo, self.rows)
        total = (self.prefix[c1 + 1][r1 + 1] - self.prefix[c0][r1 + 1] - self.prefix[c1 + 1][r0]
                 + self.prefix[c0][r0])
        return total / ((c1 - c0 + 1) * (r1 - r0 + 1))


def _numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE]-?[0-9]+)?", text)]


def _cell_blocks(path, wanted):
    """The text of each wanted cell of a Liberty file."""
    blocks = {}
    text = open_text(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in blocks:
            continue
        depth = 1
        index = match.end()
        while depth:
            opening = text.find("{", index)
            closing = text.find("}", index)
            if opening != -1 and opening < closing:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = closing + 1
        blocks[name] = text[match.end():index - 1]
    return blocks


def _groups(text, keyword):
    """(argument, body) of each group of this keyword at any depth."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        index = match.end()
        while depth:
            opening = text.find("{", index)
            closing = text.find("}", index)
            if opening != -1 and opening < closing:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = closing + 1
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def read_timing(paths, masters):
    """Input capacitance of each pin and the NLDM tables of each arc of the given masters."""
    wanted = set(masters)
    models = {}
    for path in paths:
        for name, block in _cell_blocks(path, wanted - set(models)).items():
            model = {"caps": {}, "arcs": {}}
            for pin, body in _groups(block, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                if direction and direction.group(1) == "input":
                    capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE-]+)", body)
                    model["caps"][pin] = float(capacitance.group(1)) if capacitance else 0.0
                    continue
                for _, timing in _groups(body, "timing"):
                    related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing)
                    kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
                    if not related or (kind and kind.group(1) not in ("combinational", "rising_edge")):
                        continue
                    arc = {}
                    for table in TABLES:
                        groups = _groups(timing, table)
                        if not groups:
                            break
                        body_text = groups[0][1]
                        first = _numbers(re.search(r"index_1\s*\(([^)]*)\)", body_text).group(1))
                        second = _numbers(re.search(r"index_2\s*\(([^)]*)\)", body_text).group(1))
                        values = _numbers(re.search(r"values\s*\((.*)\)", body_text, re.S).group(1))
                        rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
                        arc[table] = (first, second, rows)
                    if len(arc) == len(TABLES):
                        model["arcs"][(related.group(1), pin)] = arc
            models[name] = model
    missing = wanted - set(models)
    if missing:
        raise SystemExit(f"c0_place_timing: no timing for {' '.join(sorted(missing))}")
    return models


def _lookup(table, slew, load):
    first, second, rows = table

    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        low, high = axis[index - 1], axis[index]
        return index, (value - low) / (high - low)

    row, row_share = bracket(first, slew)
    column, column_share = bracket(second, load)
    top = rows[row - 1][column - 1] + (rows[row - 1][column] - rows[row - 1][column - 1]) * column_share
    bottom = rows[row][column - 1] + (rows[row][column] - rows[row][column - 1]) * column_share
    return top + (bottom - top) * row_share


def arc_delay(arc, slew, load):
    """Delay and output transition of an arc, the worse of rise and fall, in ps."""
    delay = max(_lookup(arc["cell_rise"], slew, load), _lookup(arc["cell_fall"], slew, load))
    transition = max(_lookup(arc["rise_transition"], slew, load), _lookup(arc["fall_transition"], slew, load))
    return delay, transition


class PatchTiming:
    """Arrival at each point and transition at each input pin of the patch, for a given placement.

    drivers: net -> ("cell", object, pin) or ("edge", place_key, arrival) or ("tie",)
    sinks: net -> [(object, pin)], with ("point", place_key) for a port point
    """

    def __init__(self, models, objects, masters, drivers, sinks, points, wire_r, wire_c, edge_master,
                 edge_slew, port_load, density=None, wire_c_density=0.0):
        self.models = models
        self.objects = objects
        self.masters = masters
        self.drivers = drivers
        self.sinks = sinks
        self.points = points
        self.wire_r = wire_r
        self.wire_c = wire_c
        self.density = density
        self.wire_c_density = wire_c_density
        self.edge_model = models[edge_master]
        self.edge_arc = next(iter(self.edge_model["arcs"].values()))
        self.edge_slew = edge_slew
        self.port_load = port_load
        # the order in which nets are settled: a gate's output after all of its inputs
        self.order = []
        settled = set()
        waiting = dict(drivers)
        while waiting:
            progress = False
            for net, driver in list(waiting.items()):
                if driver[0] == "cell":
                    inputs = [value for pin, value in objects[driver[1]]["pins"].items()
                              if value is not None and pin in models[masters[driver[1]]]["caps"]
                              and value in drivers]
                    if objects[driver[1]].get("register"):
                        inputs = []
                    if any(value not in settled for value in inputs):
                        continue
                self.order.append(net)
                settled.add(net)
                del waiting[net]
                progress = True
            if not progress:
                raise SystemExit("c0_place_timing: the patch has a loop without a register")

    def evaluate(self, where):
        """where(object or place_key) -> (x, y); returns arrival at each point, transition and length of
        each net"""
        arrival = {}
        slew = {}
        pin_arrival = {}
        net_slew = {}
        net_length = {}
        for net in self.order:
            driver = self.drivers[net]
            if driver[0] == "tie":
                continue
            loads = self.sinks.get(net, [])
            places = []
            load = 0.0
            for sink in loads:
                if sink[0] == "point":
                    places.append(where(sink[1]))
                    load += self.port_load
                else:
                    places.append(where(sink[0]))
                    load += self.models[self.masters[sink[0]]]["caps"].get(sink[1], 0.0)
            if driver[0] == "cell":
                source = where(driver[1])
            else:
                source = where(driver[1])
            xs = [source[0]] + [p[0] for p in places]
            ys = [source[1]] + [p[1] for p in places]
            length = max(xs) - min(xs) + max(ys) - min(ys)
            net_length[net] = length
            wire_c = self.wire_c
            if self.density is not None:
                wire_c += self.wire_c_density * self.density.mean(min(xs), min(ys), max(xs), max(ys))
            wire = wire_c * length
            total = wire + load
            if driver[0] == "cell":
                name, pin = driver[1], driver[2]
                model = self.models[self.masters[name]]
                if self.objects[name].get("register"):
                    # a new register's output arrives as the median register of B0, with the load
                    # that it drives here in place of a small one
                    time, out_slew = self.objects[name]["qn_arrival"], 0.0
                    for (related, output), arc in model["arcs"].items():
                        if output == pin:
                            delay, out_slew = arc_delay(arc, 20.0, total)
                            time += delay - arc_delay(arc, 20.0, 1.0)[0]
                            break
                else:
                    time = 0.0
                    out_slew = 0.0
                    for (related, output), arc in model["arcs"].items():
                        if output != pin or (name, related) not in pin_arrival:
                            continue
                        delay, transition = arc_delay(arc, slew[(name, related)], total)
                        time = max(time, pin_arrival[(name, related)] + delay)
                        out_slew = max(out_slew, transition)
            else:
                delay, out_slew = arc_delay(self.edge_arc, self.edge_slew, total)
                time = driver[2] + delay
            # Elmore delay of the wire to its far end, and the transition it adds there
            wire_delay = self.wire_r * length * (wire / 2.0 + load)
            far_slew = (out_slew ** 2 + (2.2 * wire_delay) ** 2) ** 0.5
            net_slew[net] = far_slew
            for sink in loads:
                if sink[0] == "point":
                    arrival[sink[1]] = time + wire_delay
                else:
                    pin_arrival[sink] = time + wire_delay
                    slew[sink] = far_slew
        for point, (name, pin) in self.points.items():
            if (name, pin) in pin_arrival:
                arrival[point] = pin_arrival[(name, pin)]
        return arrival, net_slew, net_length
