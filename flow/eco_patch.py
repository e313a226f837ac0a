import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

# logic of the kit's cells
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN_START = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
FF_START = re.compile(r"^\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False

    @property
    def sequential(self):
        return self.state is not None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            pin_depth = 0
            in_ff = False
            depth = 0
            for line in handle:
                match = CELL_START.match(line)
                if match and depth == 1:
                    name = match.group(1)
                    cell = Cell(name) if name in wanted else None
                    if cell:
                        cells[name] = cell
                if cell is not None:
                    pin_match = PIN_START.match(line)
                    ff_match = FF_START.match(line)
                    if pin_match and depth == 2:
                        pin = pin_match.group(1)
                        pin_depth = depth + 1
                    elif ff_match and depth == 2:
                        cell.state = ff_match.group(1)
                        in_ff = True
                    elif "clock_gating_integrated_cell" in line:
                        cell.clock_gate = True
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if pin and depth == pin_depth:
                            if key == "direction" and value.strip() == "input":
                                cell.inputs.append(pin)
                            elif key == "direction" and value.strip() == "output":
                                cell.outputs.setdefault(pin, None)
                            elif key == "function":
                                cell.outputs[pin] = value.strip()
                        elif in_ff and key == "next_state":
                            cell.next_state = value.strip()
                depth += line.count("{") - line.count("}")
                if pin and depth < pin_depth:
                    pin = None
                if in_ff and depth <= 2:
                    in_ff = False
                if depth <= 1:
                    cell = None if depth == 0 else cell
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)


# gate-level netlists
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
ESCAPED_OR_PLAIN = re.compile(r"\\\S+\s|[^,\s{}]+(?:\s*\[\d+\])?")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text)


class Netlist:
    def __init__(self, path, cells, macros):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:]
        self.inputs, self.outputs = [], []
        for direction, msb, lsb, names in PORT.findall(body):
            for name in names.split(","):
                name = name.strip()
                bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in cells and master not in macros:
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins + " "):
                if net.startswith("{"):
                    bits = ESCAPED_OR_PLAIN.findall(net[1:-1] + " ")
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net_name(bit)
                elif net:
                    connections[pin] = net_name(net)
            self.instances[net_name(name)] = (master, connections)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                if cell is not None and pin in cell.outputs or cell is None and pin.split("[")[0] in macros[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def library_paths(lib_dir):
    import glob
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += glob.glob(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_SS_nldm_*.lib")
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            paths += glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")
    return sorted(paths)


def used_masters(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))


# cones between registers, ports and macros
def is_source(netlist, cells, net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return True
    master = netlist.instances[driver[0]][0]
    cell = cells.get(master)
    return cell is None or cell.sequential or cell.clock_gate


def fan_in(netlist, cells, nets):
    gates, sources, seen = set(), set(), set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if is_source(netlist, cells, net):
            sources.add(net)
            continue
        name = netlist.drivers[net][0]
        gates.add(name)
        master, connections = netlist.instances[name]
        stack.extend(connections[pin] for pin in cells[master].inputs if pin in connections)
    return gates, sources


def output_nets(netlist, cells, name):
    master, connections = netlist.instances[name]
    return [connections[pin] for pin in cells[master].outputs if pin in connections]


def fan_out_points(netlist, cells, net):
    # registers, ports and macro pins reached from a net through logic
    points, seen, stack = set(), set(), [net]
    outputs = set(netlist.outputs)
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            points.add(f"port {current}")
        for name, pin in netlist.loads.get(current, ()):
            master = netlist.instances[name][0]
            cell = cells.get(master)
            if cell is None:
                points.add(f"{name}/{pin}")
            elif cell.sequential or cell.clock_gate:
                if pin != "CLK":
                    points.add(name)
            else:
                stack.extend(output_nets(netlist, cells, name))
    return points, seen


def source_key(netlist, cells, net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return net
    name, pin = driver
    cell = cells.get(netlist.instances[name][0])
    if cell is not None and cell.sequential:
        return f"{name}/state"
    return f"{name}/{pin}"


class ConeSimulation:
    # simulation of the logic that hangs only on the given sources
    def __init__(self, netlist, cells, words, seed):
        self.netlist, self.cells = netlist, cells
        self.words, self.seed = words, seed
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = np.zeros(words, dtype=np.uint64)

    def source(self, key, fixed):
        if key in fixed:
            return self.ones if fixed[key] else self.zeros
        digest = hashlib.sha256(f"{self.seed}/{key}".encode()).digest()
        generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
        value = generator.integers(0, 2 ** 64, self.words, dtype=np.uint64)
        # the solver's distinguishing assignments fill the last lanes
        examples = getattr(self, "examples", ())
        if examples:
            bits = np.unpackbits(value.view(np.uint8), bitorder="little")
            first = self.words * 64 - len(examples)
            for lane, assignment in enumerate(examples):
                if key in assignment:
                    bits[first + lane] = assignment[key]
            value = np.packbits(bits, bitorder="little").view(np.uint64).copy()
        return value

    def run(self, source_keys, fixed, forced=None, limit=None):
        netlist, cells = self.netlist, self.cells
        forced = forced or {}
        values = {"1'b1": self.ones, "1'b0": self.zeros}
        for net in list(netlist.drivers) + netlist.inputs:
            if net in forced:
                continue
            if is_source(netlist, cells, net):
                key = source_key(netlist, cells, net)
                if key in source_keys or key in fixed:
                    value = self.source(key, fixed)
                    driver = netlist.drivers.get(net)
                    if driver is not None:
                        cell = cells.get(netlist.instances[driver[0]][0])
                        if cell is not None and cell.sequential:
                            value = eval(python_expression(cell.outputs[driver[1]]),
                                         {"pins": {cell.state: value, cell.state + "N": ~value}}) & self.ones
                    values[net] = value
        values.update(forced)
        order = self.order(limit)
        for name in order:
            master, connections = netlist.instances[name]
            cell = cells[master]
            nets = [connections.get(pin) for pin in cell.inputs]
            if any(net is not None and net not in values for net in nets):
                continue
            pins = {pin: values[net] if net is not None else self.zeros for pin, net in zip(cell.inputs, nets)}
            for pin, function in cell.outputs.items():
                net = connections.get(pin)
                if net is None or net in forced:
                    continue
                if function is None:
                    values[net] = self.ones if master.startswith("TIEHI") else self.zeros
                else:
                    values[net] = eval(python_expression(function), {"pins": pins}) & self.ones
        return values

    def order(self, limit):
        if getattr(self, "_order", None) is not None and limit is None:
            return self._order
        netlist, cells = self.netlist, self.cells
        names = [name for name, (master, _) in netlist.instances.items()
                 if master in cells and not cells[master].sequential and not cells[master].clock_gate
                 and (limit is None or name in limit)]
        level = {}

        def depth(name):
            stack = [(name, False)]
            while stack:
                current, expanded = stack.pop()
                if current in level:
                    continue
                master, connections = netlist.instances[current]
                drivers = []
                for pin in cells[master].inputs:
                    driver = netlist.drivers.get(connections.get(pin))
                    if driver and not is_source(netlist, cells, connections[pin]) and driver[0] not in level:
                        drivers.append(driver[0])
                if drivers and not expanded:
                    stack.append((current, True))
                    stack.extend((driver, False) for driver in drivers)
                    continue
                level[current] = 1 + max((level.get(netlist.drivers[connections[pin]][0], 0)
                                          for pin in cells[master].inputs
                                          if connections.get(pin) in netlist.drivers
                                          and not is_source(netlist, cells, connections[pin])), default=0)
            return level[name]

        for name in names:
            depth(name)
        ordered = sorted(names, key=lambda name: level[name])
        if limit is None:
            self._order = ordered
        return ordered


def signature(value):
    return hashlib.blake2b(value.tobytes(), digest_size=16).digest()


def point_nets(netlist, cells, point):
    if point.startswith("port "):
        return [point[5:]]
    if "/" in point:
        name, pin = point.rsplit("/", 1)
        return [netlist.instances[name][1][pin]]
    master, connections = netlist.instances[point]
    cell = cells[master]
    return [connections[pin] for pin in cell.inputs if pin in connections and pin != "CLK"]


def point_value(netlist, cells, values, point, zeros):
    if point.startswith("port ") or "/" in point:
        return values.get(point_nets(netlist, cells, point)[0])
    master, connections = netlist.instances[point]
    cell = cells[master]
    pins = {}
    for pin in cell.inputs:
        if pin == "CLK":
            continue
        net = connections.get(pin)
        if net is not None and net not in values:
            return None
        pins[pin] = values[net] if net is not None else zeros
    if cell.clock_gate:
        return pins.get("ENA", zeros) | pins.get("SE", zeros)
    return eval(python_expression(cell.next_state), {"pins": pins})


class Rectification:
    # pins of the old netlist that take a new function, and the logic behind it
    def __init__(self, old, new, cells, changed, words, seed, fixed, examples=(), avoid=frozenset(),
                 untapped=frozenset()):
        self.old, self.new, self.cells = old, new, cells
        self.avoid = avoid
        self.untapped = avoid | untapped
        self.changed = set(changed)
        old_nets = [net for point in changed for net in point_nets(old, cells, point)]
        new_nets = [net for point in changed for net in point_nets(new, cells, point)]
        self.old_gates, old_sources = fan_in(old, cells, old_nets)
        self.new_gates, new_sources = fan_in(new, cells, new_nets)
        self.new_sources = new_sources
        keys = {source_key(old, cells, net) for net in old_sources} | {source_key(new, cells, net) for net in new_sources}
        self.keys, self.fixed = keys, fixed
        self.old_simulation = ConeSimulation(old, cells, words, seed)
        self.new_simulation = ConeSimulation(new, cells, words, seed)
        self.old_simulation.examples = self.new_simulation.examples = list(examples)
        self.old_values = self.old_simulation.run(keys, fixed)
        self.new_values = self.new_simulation.run(keys, fixed, limit=self.new_gates)
        self.zeros = self.old_simulation.zeros
        self.ones = self.old_simulation.ones
        self.order_index = {name: index for index, name in enumerate(self.old_simulation.order(None))}
        self.target = {point: point_value(new, cells, self.new_values, point, self.zeros) for point in changed}
        self.before = {point: point_value(old, cells, self.old_values, point, self.zeros) for point in changed}
        self.index = defaultdict(list)
        for net, value in self.old_values.items():
            # a net that never changed in simulation matches too much
            if net.startswith("1'b") or not np.any(value) or not np.any(~value & self.ones):
                continue
            self.index[signature(value)].append((net, False))
            self.index[signature(~value)].append((net, True))
        self.overrides = {}
        self.current_values = self.old_values
        self.committed_gates = set()

    def confirmed_changes(self):
        return sorted(point for point in self.changed
                      if self.before[point] is not None and not np.array_equal(self.before[point], self.target[point]))

    def matches(self, new_net, excluded=()):
        value = self.new_values.get(new_net)
        if value is None:
            return []
        return [(net, inverted) for net, inverted in self.index.get(signature(value), ())
                if net not in excluded and net not in self.untapped]

    def new_cone(self, net, excluded, root_match=False):
        # new gates from a net down to nets that the old netlist has
        gates, inputs, stack, seen = [], {}, [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found = self.matches(current, excluded) if current != net or root_match else []
            if found:
                inputs[current] = found
                continue
            if is_source(self.new, self.cells, current):
                return None, None
            name = self.new.drivers[current][0]
            gates.append(name)
            master, connections = self.new.instances[name]
            stack.extend(connections[pin] for pin in self.cells[master].inputs if pin in connections)
        return gates, inputs

    # pins and what they reach
    def pin_reach(self, pins):
        old, cells = self.old, self.cells
        points, reached, gates = set(), set(), set()
        for name, pin in pins:
            master = old.instances[name][0]
            cell = cells.get(master)
            if cell is None:
                points.add(f"{name}/{pin}")
            elif cell.sequential or cell.clock_gate:
                points.add(name)
            else:
                gates.add(name)
                for net in output_nets(old, cells, name):
                    more, seen = fan_out_points(old, cells, net)
                    points |= more
                    reached |= seen
        for net in reached:
            for name, _ in old.loads.get(net, ()):
                master = old.instances[name][0]
                if master in cells and not cells[master].sequential and not cells[master].clock_gate:
                    gates.add(name)
        return points, reached, sorted(gates, key=lambda name: self.order_index.get(name, 0))

    def evaluate(self, gates, overrides, base=None):
        # values with some pins forced, over the gates given in order
        old, cells = self.old, self.cells
        values = dict(self.current_values if base is None else base)
        for name in gates:
            master, connections = old.instances[name]
            cell = cells[master]
            pins = {}
            for pin in cell.inputs:
                if (name, pin) in overrides:
                    pins[pin] = overrides[(name, pin)]
                else:
                    net = connections.get(pin)
                    pins[pin] = values.get(net, self.zeros) if net is not None else self.zeros
            for pin, function in cell.outputs.items():
                net = connections.get(pin)
                if net is not None and function is not None:
                    values[net] = eval(python_expression(function), {"pins": pins}) & self.ones
        return values

    def point_now(self, point, values, overrides):
        old, cells = self.old, self.cells
        if point.startswith("port ") or "/" in point:
            if "/" in point and tuple(point.rsplit("/", 1)) in overrides:
                return overrides[tuple(point.rsplit("/", 1))]
            return values.get(point_nets(old, cells, point)[0])
        master, connections = old.instances[point]
        cell = cells[master]
        pins = {}
        for pin in cell.inputs:
            if pin == "CLK":
                continue
            if (point, pin) in overrides:
                pins[pin] = overrides[(point, pin)]
            else:
                net = connections.get(pin)
                pins[pin] = values.get(net, self.zeros) if net is not None else self.zeros
        if cell.clock_gate:
            return pins.get("ENA", self.zeros) | pins.get("SE", self.zeros)
        return eval(python_expression(cell.next_state), {"pins": pins})

    def required(self, target):
        # lanes where the pins must be 0 or 1; points that no value of the
        # pins can mend are left to later mends
        agree = {}
        for value in (self.zeros, self.ones):
            overrides = dict(self.overrides)
            overrides.update({pin: value for pin in target["pins"]})
            values = self.evaluate(target["gates"], overrides)
            for point in target["points"]:
                right = ~(self.point_now(point, values, overrides) ^ self.target[point]) & self.ones
                agree.setdefault(point, []).append(right)
        must_zero, must_one = self.zeros.copy(), self.zeros.copy()
        mended = set()
        for point, (zero, one) in agree.items():
            if np.any(~(zero | one) & self.ones):
                if point not in self.remaining:
                    return None
                continue
            must_zero |= zero & ~one
            must_one |= one & ~zero
            mended.add(point)
        if np.any(must_zero & must_one):
            return None
        return must_zero, must_one, mended

    def pool(self, target):
        # terms: new nets with their cones, and old nets that lie outside every mend's reach
        blocked = target["reached"] | self.blocked
        entries = {}
        for net in self.new_nets:
            value = self.new_values[net]
            gates, inputs = self.new_cone(net, blocked, root_match=True)
            if gates is None:
                continue
            key = signature(value)
            if key not in entries or len(gates) < len(entries[key][2]):
                entries[key] = (net, value, set(gates), inputs)
        for net, value in self.old_values.items():
            if net.startswith("1'b") or net in blocked or net in self.untapped or not np.any(value) \
                    or not np.any(~value & self.ones):
                continue
            key = signature(value)
            if key not in entries:
                entries[key] = (f"old:{net}", value, set(), {f"old:{net}": [(net, False)]})
        return list(entries.values())

    def options(self, target, must_zero, must_one, pool):
        current = self.current(target)
        found = []
        polar = [(name, inverted, (~value & self.ones) if inverted else value, gates, inputs)
                 for name, value, gates, inputs in pool for inverted in (False, True)]
        # the pins take one term
        for name, inverted, value, gates, inputs in polar:
            if not np.any(value & must_zero) and not np.any(~value & must_one) and gates:
                found.append({"kind": "single", "terms": [(name, inverted)], "gates": gates, "inputs": inputs,
                              "cost": len(gates) + inverted, "text": f"{'not ' if inverted else ''}{name}"})
        # the old value, forced low or high where two terms agree
        for forced_low in (True, False):
            if forced_low:
                need, keep, bad = must_zero & current, must_one, ~current & must_one
            else:
                need, keep, bad = must_one & ~current, must_zero, current & must_zero
            if np.any(bad) or not np.any(need):
                continue
            found += self.pairs(polar, need, keep, "low" if forced_low else "high", [])
        # a register's own output where two terms agree, else the old value
        if len(target["points"]) == 1 and not target["points"][0].startswith("port ") and "/" not in target["points"][0]:
            point = target["points"][0]
            master, connections = self.new.instances[point]
            wrong_old = (~current & must_one) | (current & must_zero)
            for hold in [connections[pin] for pin in self.cells[master].outputs if pin in connections]:
                for name, inverted, value, gates, inputs in polar:
                    if name != hold:
                        continue
                    wrong_hold = (~value & must_one) | (value & must_zero)
                    if np.any(wrong_old & wrong_hold):
                        continue
                    found += self.pairs(polar, wrong_old, wrong_hold, "select", [(name, inverted, gates, inputs)])
        return found

    def pairs(self, polar, need, keep, kind, extra):
        # up to three terms whose AND is 1 on every lane of need and 0 on every lane of keep
        candidates = [item for item in polar if not np.any(~item[2] & need)]
        candidates.sort(key=lambda item: (len(item[3]), item[0], item[1]))
        found = []
        best = None

        def offer(chosen):
            nonlocal best
            gates = set().union(*(item[3] for item in chosen))
            cost = len(gates) + len(chosen) + sum(len(more) for _, _, more, _ in extra)
            if best is not None and cost >= best:
                return
            terms = [(item[0], item[1]) for item in chosen]
            inputs = {}
            for item in chosen:
                inputs.update(item[4])
            for _, _, more_gates, more_inputs in extra:
                gates = gates | more_gates
                inputs.update(more_inputs)
            text = " and ".join(f"{'not ' if inverted else ''}{name}" for name, inverted in terms)
            option = {"kind": kind, "terms": terms, "gates": gates, "inputs": inputs, "cost": cost}
            if kind == "select":
                option["hold"] = (extra[0][0], extra[0][1])
                option["text"] = f"{'not ' if extra[0][1] else ''}{extra[0][0]} where ({text}), else old"
            else:
                option["text"] = f"old {'and not' if kind == 'low' else 'or'} ({text})"
            best = cost
            found.append(option)

        for first in range(len(candidates)):
            one = candidates[first]
            if not np.any(one[2] & keep):
                offer([one])
                continue
            for second in range(first + 1, len(candidates)):
                two = candidates[second]
                both = one[2] & two[2]
                if not np.any(both & keep):
                    offer([one, two])
                    continue
                if best is not None and len(one[3] | two[3]) + 3 >= best:
                    continue
                for third in range(second + 1, len(candidates)):
                    three = candidates[third]
                    if not np.any(both & three[2] & keep):
                        offer([one, two, three])
        return found

    def current(self, target):
        # the value the pins see now
        name, pin = target["pins"][0]
        if (name, pin) in self.overrides:
            return self.overrides[(name, pin)]
        return self.current_values[self.old.instances[name][1][pin]]

    def value_of(self, target, option):
        def term(name, inverted):
            value = self.new_values[name] if not name.startswith("old:") else self.old_values[name[4:]]
            return (~value & self.ones) if inverted else value
        if option["kind"] == "single":
            return term(*option["terms"][0])
        product = self.ones.copy()
        for name, inverted in option["terms"]:
            product &= term(name, inverted)
        current = self.current(target)
        if option["kind"] == "low":
            return current & ~product
        if option["kind"] == "high":
            return current | product
        return (product & term(*option["hold"])) | (~product & current)

    def targets(self):
        # every old gate output whose reach is only changed points, each as
        # the set of its load pins, and for other nets the load pins whose
        # reach is only changed points, alone and together
        old, cells = self.old, self.cells
        found = []
        for name in sorted(self.old_gates):
            for net in output_nets(old, cells, name):
                loads = [(load, pin) for load, pin in old.loads.get(net, ())]
                if not loads or net in self.avoid:
                    continue
                points, reached, gates = self.pin_reach(loads)
                if points and points <= self.changed:
                    found.append({"net": net, "pins": loads, "points": sorted(points), "reached": reached | {net},
                                  "gates": gates, "whole": True})
                    continue
                inside = []
                for load in loads:
                    more, seen, more_gates = self.pin_reach([load])
                    if more and more <= self.changed:
                        inside.append(load)
                        found.append({"net": net, "pins": [load], "points": sorted(more), "reached": seen,
                                      "gates": more_gates, "whole": False})
                if len(inside) > 1:
                    points, reached, gates = self.pin_reach(inside)
                    found.append({"net": net, "pins": inside, "points": sorted(points), "reached": reached,
                                  "gates": gates, "whole": False})
        return found

    def search(self, log):
        self.remaining = set(self.confirmed_changes())
        self.blocked = set()
        self.new_nets = sorted({net for name in self.new_gates for net in output_nets(self.new, self.cells, name)
                                if net in self.new_values} | {net for net in self.new_sources if net in self.new_values})
        targets = self.targets()
        log(f"candidates: {len(targets)} pin sets, {len(self.new_nets)} new nets")
        choices = []
        while self.remaining:
            best = None
            for target in sorted(targets, key=lambda item: (-len(set(item["points"]) & self.remaining), item["net"])):
                covered = set(target["points"]) & self.remaining
                if not covered or any(pin in self.overrides for pin in target["pins"]):
                    continue
                if best is not None and len(covered) < best[0][0]:
                    continue
                need = self.required(target)
                if need is None:
                    continue
                must_zero, must_one, mended = need
                covered &= mended
                if not covered or best is not None and len(covered) < best[0][0]:
                    continue
                options = self.options(target, must_zero, must_one, self.pool(target))
                if not options:
                    continue
                option = min(options, key=lambda item: (item["cost"], item["text"]))
                depth = max(self.order_index.get(name, 0) for name, _ in target["pins"])
                score = (len(covered), -option["cost"], -depth)
                if best is None or score > best[0]:
                    best = (score, target, option, covered)
            if best is None:
                log(f"no mend left for {sorted(self.remaining)}")
                return None
            _, target, option, covered = best
            value = self.value_of(target, option)
            self.overrides.update({pin: value for pin in target["pins"]})
            self.blocked |= target["reached"]
            self.committed_gates |= set(target["gates"])
            gates = sorted(self.committed_gates, key=lambda name: self.order_index.get(name, 0))
            self.current_values = self.evaluate(gates, self.overrides, base=self.old_values)
            self.remaining = {point for point in self.changed
                              if not np.array_equal(self.point_now(point, self.current_values, self.overrides),
                                                    self.target[point])}
            where = "all loads" if target["whole"] else f"{len(target['pins'])} load pins"
            log(f"mend {target['net']} ({where}) by {option['text']}: {option['cost']} new gates, "
                f"{len(covered)} points, {len(self.remaining)} left")
            choices.append((target, option))
        return choices


# exact comparison of cones by a solver
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!*+^()01])")


def smt_expression(function, pins):
    tokens = TOKEN.findall(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            value = disjunction()
            take()
            return value
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return pins[token]

    def conjunction():
        terms = [primary()]
        while peek() == "*":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        value = terms[0]
        for term in terms[1:]:
            value = f"(xor {value} {term})"
        return value

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


def smt_symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


class Encoder:
    # one netlist's cones as solver definitions, sources shared by key
    def __init__(self, netlist, cells, prefix, fixed, sources):
        self.netlist, self.cells, self.prefix = netlist, cells, prefix
        self.fixed, self.sources = fixed, sources
        self.defined = {}
        self.lines = []

    def net(self, net):
        if net in self.defined:
            return self.defined[net]
        if net in ("1'b1", "1'b0"):
            return "true" if net == "1'b1" else "false"
        stack = [net]
        while stack:
            if len(stack) > len(self.netlist.instances) + 10:
                raise RuntimeError(f"combinational loop through {net}")
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            if is_source(self.netlist, self.cells, current):
                self.defined[current] = self.source(current)
                stack.pop()
                continue
            name = self.netlist.drivers[current][0]
            master, connections = self.netlist.instances[name]
            cell = self.cells[master]
            missing = [connections[pin] for pin in cell.inputs if pin in connections
                       and connections[pin] not in self.defined and not connections[pin].startswith("1'b")]
            if missing:
                stack.extend(missing)
                continue
            pins = {pin: self.value(connections.get(pin)) for pin in cell.inputs}
            for pin, function in cell.outputs.items():
                output = connections.get(pin)
                if output is None:
                    continue
                if function is None:
                    text = "true" if master.startswith("TIEHI") else "false"
                else:
                    text = smt_expression(function, pins)
                symbol = smt_symbol(f"{self.prefix}:{output}")
                self.lines.append(f"(define-fun {symbol} () Bool {text})")
                self.defined[output] = symbol
            stack.pop()
        return self.defined[net]

    def value(self, net):
        if net is None or net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        return self.net(net)

    def source(self, net):
        key = source_key(self.netlist, self.cells, net)
        if key in self.fixed:
            return "true" if self.fixed[key] else "false"
        symbol = smt_symbol(f"source:{key}")
        self.sources[key] = symbol
        driver = self.netlist.drivers.get(net)
        if driver is not None:
            cell = self.cells.get(self.netlist.instances[driver[0]][0])
            if cell is not None and cell.sequential:
                return smt_expression(cell.outputs[driver[1]], {cell.state: symbol, cell.state + "N": f"(not {symbol})"})
        return symbol

    def point(self, point):
        netlist, cells = self.netlist, self.cells
        if point.startswith("port ") or "/" in point:
            return self.value(point_nets(netlist, cells, point)[0])
        master, connections = netlist.instances[point]
        cell = cells[master]
        pins = {pin: self.value(connections.get(pin)) for pin in cell.inputs if pin != "CLK"}
        if cell.clock_gate:
            return f"(or {pins.get('ENA', 'false')} {pins.get('SE', 'false')})"
        return smt_expression(cell.next_state, pins)


def solve_differences(old, new, cells, points, fixed, examples, solver="z3"):
    # each point's old and new function compared; up to a number of
    # distinguishing source assignments kept for every point that differs
    import subprocess
    results = {}
    for point in points:
        sources = {}
        old_encoder = Encoder(old, cells, "old", fixed, sources)
        new_encoder = Encoder(new, cells, "new", fixed, sources)
        old_value = old_encoder.point(point)
        new_value = new_encoder.point(point)
        keys = sorted(sources)
        symbols = " ".join(sources[key] for key in keys)
        body = "\n".join(["(set-logic QF_UF)"] + [f"(declare-fun {sources[key]} () Bool)" for key in keys]
                         + old_encoder.lines + new_encoder.lines
                         + [f"(assert (not (= {old_value} {new_value})))"])
        found = []
        for _ in range(examples):
            query = body + "\n(check-sat)\n" + (f"(get-value ({symbols}))\n" if keys else "")
            run = subprocess.run([solver, "-in", "-smt2"], input=query, capture_output=True, text=True, timeout=600)
            output = run.stdout
            if output.startswith("unsat"):
                break
            if not output.startswith("sat"):
                raise RuntimeError(f"solver gave no answer on {point}: {output[:200]} {run.stderr[:200]}")
            assignment = {}
            for key in keys:
                match = re.search(re.escape(sources[key]) + r"\s+(true|false)\)", output)
                if match is None:
                    raise RuntimeError(f"solver gave no value of {key} on {point}")
                assignment[key] = match.group(1) == "true"
            found.append(assignment)
            if not keys:
                break
            body += "\n(assert (or " + " ".join(
                f"(not (= {sources[key]} {'true' if assignment[key] else 'false'}))" for key in keys) + "))"
        results[point] = found
    return results


def supports(netlist, cells, index):
    # source set of every net as a bit mask
    simulation = ConeSimulation(netlist, cells, 1, 0)
    masks = {}
    for net in list(netlist.drivers) + netlist.inputs:
        if is_source(netlist, cells, net):
            key = source_key(netlist, cells, net)
            masks[net] = 1 << index.setdefault(key, len(index))
    for name in simulation.order(None):
        master, connections = netlist.instances[name]
        mask = 0
        for pin in cells[master].inputs:
            mask |= masks.get(connections.get(pin), 0)
        for net in output_nets(netlist, cells, name):
            masks[net] = mask
    return masks


def register_points(netlist, cells):
    points = []
    for name, (master, connections) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            points += [f"{name}/{pin}" for pin, net in connections.items() if netlist.drivers.get(net) != (name, pin)]
        elif cell.sequential or cell.clock_gate:
            points.append(name)
    return points + [f"port {net}" for net in netlist.outputs]


def point_support(netlist, cells, masks, point):
    mask = 0
    for net in point_nets(netlist, cells, point):
        mask |= masks.get(net, 0)
    return mask


def changed_points(old, new, cells, fixed, ignored, log, chunks=4, words=512):
    import fnmatch
    points = [point for point in register_points(new, cells)
              if not any(fnmatch.fnmatchcase(point, pattern) for pattern in ignored)]
    old_points = set(register_points(old, cells))
    missing = [point for point in points if point not in old_points]
    if missing:
        raise RuntimeError(f"points of the new netlist missing in the old one: {missing[:5]}")
    index = {}
    old_masks, new_masks = supports(old, cells, index), supports(new, cells, index)
    candidates = {point for point in points
                  if point_support(old, cells, old_masks, point) != point_support(new, cells, new_masks, point)}
    log(f"points: {len(points)}, {len(candidates)} with another support")
    keys = set(index)
    for chunk in range(chunks):
        old_values = ConeSimulation(old, cells, words, chunk).run(keys, fixed)
        new_simulation = ConeSimulation(new, cells, words, chunk)
        new_values = new_simulation.run(keys, fixed)
        for point in points:
            before = point_value(old, cells, old_values, point, new_simulation.zeros)
            after = point_value(new, cells, new_values, point, new_simulation.zeros)
            if before is None or after is None or not np.array_equal(before, after):
                candidates.add(point)
    log(f"candidates after {chunks * words * 64} random vectors: {len(candidates)}")
    return sorted(candidates)


# the patch as a module, mapped onto the spare cells' masters
def verilog_expression(function, pins):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins[match.group(1)], text)


def patch_module(new, cells, choices, gates, inputs, sources):
    # inputs: term -> (port, inverted); sources: mend -> port of the pins' old net
    names = {net: (f"(~{port})" if inverted else port) for net, (port, inverted) in inputs.items()}
    lines = []

    def wire(net):
        if net not in names:
            names[net] = f"n{len(names)}"
            lines.append(f"  wire {names[net]};")
        return names[net]

    for gate in gates:
        master, connections = new.instances[gate]
        cell = cells[master]
        pins = {pin: wire(connections[pin]) for pin in cell.inputs}
        for pin, function in cell.outputs.items():
            if pin in connections:
                lines.append(f"  assign {wire(connections[pin])} = {verilog_expression(function, pins)};")
    outputs = []
    for index, (_, option) in enumerate(choices):
        output = f"mend_{index}"
        outputs.append(output)
        terms = [f"{'~' if inverted else ''}{wire(name)}" for name, inverted in option["terms"]]
        if option["kind"] == "single":
            value = terms[0]
        elif option["kind"] == "select":
            hold, hold_inverted = option["hold"]
            value = f"(({' & '.join(terms)}) ? {'~' if hold_inverted else ''}{wire(hold)} : {sources[index]})"
        elif option["kind"] == "low":
            value = f"{sources[index]} & ~({' & '.join(terms)})"
        else:
            value = f"{sources[index]} | ({' & '.join(terms)})"
        lines.append(f"  assign {output} = {value};")
    ports = sorted({port for port, _ in inputs.values()} | set(sources.values()))
    header = f"module eco_patch ({', '.join(ports + outputs)});\n"
    header += "".join(f"  input {port};\n" for port in ports)
    header += "".join(f"  output {output};\n" for output in outputs)
    return header + "\n".join(lines) + "\nendmodule\n"


def spare_liberty(paths, masters, out_path):
    parts, header = [], None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if header is None:
            header = text[: text.index("\n  cell (")]
        for master in masters:
            start = text.find(f"\n  cell ({master})")
            if start < 0:
                continue
            depth, position = 0, text.index("{", start)
            for position in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                if depth == 0:
                    break
            parts.append(text[start: position + 1])
    with open(out_path, "w") as handle:
        handle.write(header + "\n" + "\n".join(parts) + "\n}\n")
    return len(parts)


# placement: instance origins from the routed DEF
def upper_nets(def_path, layers):
    # nets with wiring on a layer that the change must keep
    found = set()
    with open(def_path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "): text.index("\nEND NETS")]
    for entry in re.split(r"\n(?=\s*- )", section)[1:]:
        if set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry)) & layers:
            found.add(entry.split()[1].replace("\\", ""))
    return found


def read_placement(def_path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    with open(def_path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    for name, master, x, y in pattern.findall(text[start:end]):
        places[name.replace("\\", "")] = (int(x), int(y), master)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


def mapped_gates(path, cells):
    netlist = Netlist(path, cells, {})
    with open(path) as handle:
        if re.search(r"^\s*assign\b", handle.read(), re.M):
            raise RuntimeError(f"{path} has assignments, which the patch cannot take")
    return netlist


def gate_order(netlist, cells):
    simulation = ConeSimulation(netlist, cells, 1, 0)
    return simulation.order(None)


class Edit:
    def __init__(self, old, cells, places, units):
        self.old, self.cells = old, cells
        self.places, self.units = places, units
        self.instances = {name: (master, dict(connections)) for name, (master, connections) in old.instances.items()}

    def pins(self, net):
        pins = [self.old.drivers[net]] if net in self.old.drivers else []
        return pins + list(self.old.loads.get(net, ()))

    def location(self, name):
        x, y, _ = self.places[name]
        return x / self.units, y / self.units

    def nearest_pin(self, net, point):
        best = None
        for name, _ in self.pins(net):
            if name not in self.places:
                continue
            x, y = self.location(name)
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or distance < best[0]:
                best = (distance, (x, y))
        return best


def free_spares(old, cells):
    spares = defaultdict(list)
    for name, (master, connections) in old.instances.items():
        if not re.match(r"spare_g\d+_", name) or "_tie" in name or "_sdff_" in name:
            continue
        cell = cells[master]
        if any(connections.get(pin) for pin in cell.outputs):
            continue
        spares[master].append(name)
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the start")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--macro", action="append", default=[], help="MASTER:OUTPUT,OUTPUT")
    parser.add_argument("--fixed", action="append", default=[], help="INPUT=0|1")
    parser.add_argument("--ignore", action="append", default=[], help="points left out, such as 'port scan_out*'")
    parser.add_argument("--map", required=True, help="command that maps {source} onto {lib} as {top} into {out}")
    parser.add_argument("--examples", type=int, default=16)
    parser.add_argument("--untapped", nargs="*", default=[], help="old nets that the patch must not tap")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reuse", action="store_true", help="changed points of an earlier run with the same inputs")
    args = parser.parse_args()
    import os
    import shlex
    import subprocess
    os.makedirs(args.out, exist_ok=True)
    report = open(f"{args.out}/eco_patch.txt", "w")

    def log(text):
        print(text)
        report.write(text + "\n")
        report.flush()

    buffer_master = "BUFx2_ASAP7_75t_R"
    buffer_fanout = 4
    buffer_spread = 30.0
    macros = {}
    for entry in args.macro:
        master, outputs = entry.split(":")
        macros[master] = set(outputs.split(","))
    fixed = {name: int(value) for name, value in (entry.split("=") for entry in args.fixed)}
    paths = library_paths(args.lib_dir)
    cells = read_liberty(paths, used_masters(args.old) | used_masters(args.new))
    old = Netlist(args.old, cells, macros)
    new = Netlist(args.new, cells, macros)
    log(f"start {args.old}: {len(old.instances)} cells; changed RTL {args.new}: {len(new.instances)} cells")

    # registers whose next state changed
    import json
    cache = f"{args.out}/changed_points.json"
    if args.reuse and os.path.exists(cache):
        with open(cache) as handle:
            differences = json.load(handle)
        log(f"changed points read from {cache}")
    else:
        candidates = changed_points(old, new, cells, fixed, args.ignore, log)
        differences = solve_differences(old, new, cells, candidates, fixed, args.examples)
        with open(cache, "w") as handle:
            json.dump({point: found for point, found in differences.items() if found}, handle)
    changed = sorted(point for point, found in differences.items() if found)
    log(f"changed points, each shown by the solver: {len(changed)}")
    for point in changed:
        log(f"  {point}")
    if not changed:
        with open(f"{args.out}/eco_edits.tcl", "w") as handle:
            handle.write("")
        with open(f"{args.out}/eco_list.tsv", "w") as handle:
            handle.write("# generated by flow/eco_patch.py\nkind\tname\tdetail\n")
        log("no changed point: the patch is empty, spares used: 0, nets changed: 0")
        return
    examples = [assignment for point in changed for assignment in differences[point]]

    # Nets with wiring above M5 are neither tapped nor cut, since a new
    # connection reroutes a net's lower wiring and must leave the upper
    # layers as they are.
    avoid = upper_nets(args.def_path, {"M6", "M7", "M8", "M9"})
    log(f"nets with wiring above M5, left out of the patch: {len(avoid)}")

    tight = set(args.untapped)

    def attempt(examples):
        # old nets that take a new function
        words = 1024 + (len(examples) + 63) // 64
        rectification = Rectification(old, new, cells, changed, words, 11, fixed, examples, avoid, tight)
        confirmed = rectification.confirmed_changes()
        if set(confirmed) != set(changed):
            raise SystemExit(f"eco patch: simulation misses {sorted(set(changed) - set(confirmed))}")
        choices = rectification.search(log)
        if choices is None:
            raise SystemExit("eco patch: no patch found")

        # one cone for all mends, and its inputs from the nearest old net of equal function
        places, units = read_placement(args.def_path)
        edit = Edit(old, cells, places, units)
        gates, matched = set(), {}
        for _, option in choices:
            gates.update(option["gates"])
            matched.update(option["inputs"])
        for net in list(matched):
            if not net.startswith("old:") and new.drivers.get(net, ("",))[0] in gates:
                del matched[net]
        gates = [gate for gate in gate_order(new, cells) if gate in gates]
        loads = [edit.location(name) for target, _ in choices for name, _ in target["pins"] if name in places]
        centre = (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))
        inputs, ports = {}, {}
        for input_net, found in matched.items():
            ranked = sorted(found, key=lambda item: (item[1], (edit.nearest_pin(item[0], centre) or (1e9,))[0]))
            old_net, inverted = ranked[0]
            inputs[input_net] = (ports.setdefault(old_net, f"in_{len(ports)}"), inverted)
        sources = {}
        for index, (target, option) in enumerate(choices):
            if option["kind"] != "single":
                sources[index] = ports.setdefault(target["net"], f"in_{len(ports)}")
        module = patch_module(new, cells, choices, gates, inputs, sources)
        with open(f"{args.out}/eco_patch.v", "w") as handle:
            handle.write(module)

        # mapping onto the spares' masters
        spares = free_spares(old, cells)
        count = spare_liberty(paths, sorted(spares), f"{args.out}/spare_cells.lib")
        log(f"spare masters: {count}, free cells: " + ", ".join(f"{master} {len(names)}" for master, names in sorted(spares.items())))
        command = args.map.format(source=f"{args.out}/eco_patch.v", lib=f"{args.out}/spare_cells.lib",
                                  top="eco_patch", out=f"{args.out}/eco_mapped.v")
        run = subprocess.run(shlex.split(command), capture_output=True, text=True)
        with open(f"{args.out}/eco_map.log", "w") as handle:
            handle.write(run.stdout + run.stderr)
        if run.returncode != 0:
            raise SystemExit(f"eco patch: mapping failed, see {args.out}/eco_map.log")
        mapped = mapped_gates(f"{args.out}/eco_mapped.v", cells)
        by_port = {port: old_net for old_net, port in ports.items()}
        log(f"patch: {len(mapped.instances)} cells " + ", ".join(
            f"{master} {count}" for master, count in sorted(
                {m: sum(1 for mm, _ in mapped.instances.values() if mm == m) for m, _ in mapped.instances.values()}.items())))

        # spare choice
        # Each mend has a home at the pins it drives, weighted over the
        # nearest pins of its inputs, and its gates take the free spares
        # nearest to that home, so that a chain of gates stays within a few
        # groups.
        outputs = {f"mend_{index}": target for index, (target, _) in enumerate(choices)}
        order = gate_order(mapped, cells)
        reaches = defaultdict(set)
        for name in reversed(order):
            master, connections = mapped.instances[name]
            for pin, net in connections.items():
                if pin in cells[master].outputs:
                    if net in outputs:
                        reaches[name].add(net)
                    for load, _ in mapped.loads.get(net, []):
                        reaches[name] |= reaches[load]
        homes = {}
        for output, target in outputs.items():
            pins = [edit.location(name) for name, _ in target["pins"] if name in places]
            centre = (sum(x for x, _ in pins) / len(pins), sum(y for _, y in pins) / len(pins))
            anchors = 3 * pins
            cone, stack = set(), [output]
            while stack:
                net = stack.pop()
                driver = mapped.drivers.get(net)
                if driver and driver[0] not in cone:
                    cone.add(driver[0])
                    stack.extend(mapped.instances[driver[0]][1][pin] for pin in cells[mapped.instances[driver[0]][0]].inputs
                                 if pin in mapped.instances[driver[0]][1])
                elif net in by_port:
                    nearest = edit.nearest_pin(by_port[net], centre)
                    if nearest:
                        anchors.append(nearest[1])
            homes[output] = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
        position, chosen = {}, {}
        for name in order:
            master = mapped.instances[name][0]
            reached_homes = [homes[output] for output in reaches[name]] or list(homes.values())
            home = (sum(x for x, _ in reached_homes) / len(reached_homes), sum(y for _, y in reached_homes) / len(reached_homes))
            free = [spare for spare in spares.get(master, []) if spare not in chosen.values()]
            if not free:
                raise SystemExit(f"eco patch: no free {master}")
            chosen[name] = min(free, key=lambda spare: (abs(edit.location(spare)[0] - home[0]) + abs(edit.location(spare)[1] - home[1]), spare))
            position[name] = edit.location(chosen[name])
            log(f"  {name} {master} -> {chosen[name]} at {position[name][0]:.2f} {position[name][1]:.2f}")

        # shorter wiring by exchanging spares of a master
        # The cost is the half perimeter of every patch net, with the nearest
        # pin of an old net taken for each input, and the pins a mend drives
        # counted three times. Annealing from the nearest choice above.
        import random
        generator = random.Random(5)
        net_pins = defaultdict(list)
        fixed_points = defaultdict(list)
        for name, (master, connections) in mapped.instances.items():
            for pin, net in connections.items():
                net_pins[net].append(name)
        for output, target in outputs.items():
            fixed_points[output] += 3 * [edit.location(name) for name, _ in target["pins"] if name in places]

        def net_cost(net, where):
            points = [where[name] for name in net_pins[net]] + fixed_points.get(net, [])
            if net in by_port:
                for name in net_pins[net]:
                    nearest = edit.nearest_pin(by_port[net], where[name])
                    if nearest:
                        points.append(nearest[1])
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            return max(xs) - min(xs) + max(ys) - min(ys)

        gate_nets = {name: set(connections.values()) for name, (_, connections) in mapped.instances.items()}
        cost = sum(net_cost(net, position) for net in net_pins)
        by_master = defaultdict(list)
        for master, names in spares.items():
            by_master[master] = [spare for spare in names]
        temperature = 5.0
        for step in range(30000):
            name = generator.choice(order)
            master = mapped.instances[name][0]
            other = generator.choice(by_master[master])
            if other == chosen[name]:
                continue
            holder = next((gate for gate, spare in chosen.items() if spare == other), None)
            touched = gate_nets[name] | (gate_nets[holder] if holder else set())
            before = sum(net_cost(net, position) for net in touched)
            trial = dict(position)
            trial[name] = edit.location(other)
            if holder:
                trial[holder] = edit.location(chosen[name])
            after = sum(net_cost(net, trial) for net in touched)
            if after <= before or generator.random() < np.exp((before - after) / temperature):
                if holder:
                    chosen[holder] = chosen[name]
                    position[holder] = trial[holder]
                chosen[name] = other
                position[name] = trial[name]
                cost += after - before
            temperature = max(0.05, temperature * 0.9997)
        log(f"patch wiring estimate after annealing: {cost:.1f} um")
        for name in order:
            log(f"  {name} {mapped.instances[name][0]} -> {chosen[name]}")

        # spare buffers on patch nets that fan out far
        # Loads are split into clusters of a few pins, each behind a buffer
        # near its centre, since an x1 or x2 spare cannot drive them all.
        buffers = 0
        for net in sorted({net for _, connections in mapped.instances.values() for net in connections.values()}):
            driver = mapped.drivers.get(net)
            loads = [(name, pin) for name, pin in mapped.loads.get(net, []) if name in chosen]
            if driver is None or driver[0] not in chosen or len(loads) < buffer_fanout:
                continue
            points = [position[name] for name, _ in loads]
            spread = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
            if spread < buffer_spread:
                continue
            groups = max(2, -(-len(loads) // buffer_fanout))
            centres = [points[index * len(points) // groups] for index in range(groups)]
            for _ in range(10):
                members = [[] for _ in centres]
                for load, point in zip(loads, points):
                    nearest = min(range(len(centres)), key=lambda index: abs(centres[index][0] - point[0]) + abs(centres[index][1] - point[1]))
                    members[nearest].append((load, point))
                centres = [(sum(p[0] for _, p in group) / len(group), sum(p[1] for _, p in group) / len(group)) if group else centre
                           for group, centre in zip(members, centres)]
            for index, group in enumerate(members):
                if not group:
                    continue
                free = [spare for spare in spares.get(buffer_master, []) if spare not in chosen.values()]
                if not free:
                    raise SystemExit(f"eco patch: no free {buffer_master}")
                name = f"buffer_{net.strip('_')}_{index}"
                branch = f"{net}_branch{index}"
                mapped.instances[name] = (buffer_master, {"A": net, "Y": branch})
                for (load, pin), _ in group:
                    mapped.instances[load][1][pin] = branch
                chosen[name] = min(free, key=lambda spare: (abs(edit.location(spare)[0] - centres[index][0])
                                                            + abs(edit.location(spare)[1] - centres[index][1]), spare))
                position[name] = edit.location(chosen[name])
                order.append(name)
                buffers += 1
                log(f"  {name} {buffer_master} -> {chosen[name]}: {len(group)} loads of {net}")
        if buffers:
            mapped.drivers, mapped.loads = {}, defaultdict(list)
            for name, (master, connections) in mapped.instances.items():
                for pin, net in connections.items():
                    if pin in cells[master].outputs:
                        mapped.drivers[net] = (name, pin)
                    else:
                        mapped.loads[net].append((name, pin))

        # edits of the start netlist
        # Each mend drives a net of its own, and the pins it mends move onto
        # it. An old driver left with no load is opened.
        tcl, listed = [], []
        nets = dict(by_port)
        for index, (target, _) in enumerate(choices):
            nets[f"mend_{index}"] = f"eco1_mend_{index}"
        for name in order:
            master, connections = mapped.instances[name]
            spare = chosen[name]
            spare_connections = edit.instances[spare][1]
            for pin in cells[master].inputs + list(cells[master].outputs):
                net = connections.get(pin)
                target = nets.get(net) if net in nets else (f"eco1_{net.strip('_')}" if net else None)
                if net not in nets and net is not None:
                    nets[net] = target
                state = "rewired" if net in by_port else "created"
                if spare_connections.get(pin):
                    tcl.append(f"eco_cut {{{spare}}} {pin} {spare_connections[pin]}")
                tcl.append(f"eco_connect {{{spare}}} {pin} {target} {state}")
                spare_connections[pin] = target
            listed.append((spare, master))
        read = {old_net for old_net in by_port.values()}
        moved = set()
        for index, (target, _) in enumerate(choices):
            for name, pin in target["pins"]:
                tcl.append(f"eco_connect {{{name}}} {pin} eco1_mend_{index} rewired")
                moved.add(edit.instances[name][1][pin])
                edit.instances[name][1][pin] = f"eco1_mend_{index}"
            net = target["net"]
            if target["whole"] and net not in read:
                driver, pin = old.drivers[net]
                tcl.append(f"eco_connect {{{driver}}} {pin} {{}} open")
                edit.instances[driver][1][pin] = None
        patched = type(old).__new__(type(old))
        patched.inputs, patched.outputs = old.inputs, old.outputs
        patched.instances = edit.instances
        patched.drivers, patched.loads = {}, defaultdict(list)
        for name, (master, connections) in patched.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                if net is None:
                    continue
                if cell is not None and pin in cell.outputs or cell is None and pin.split("[")[0] in macros[master]:
                    patched.drivers[net] = (name, pin)
                else:
                    patched.loads[net].append((name, pin))

        with open(f"{args.out}/eco_edits.tcl", "w") as handle:
            handle.write("\n".join(tcl) + "\n")
        changed_nets = {net: "rewired" for net in moved}
        for line in tcl:
            words = line.split()
            if words[0] == "eco_connect":
                if words[3] != "{}":
                    changed_nets.setdefault(words[3], words[4])
            else:
                changed_nets.setdefault(words[3], "rewired")
        with open(f"{args.out}/eco_list.tsv", "w") as handle:
            handle.write("# generated by flow/eco_patch.py\nkind\tname\tdetail\n")
            for spare, master in sorted(listed):
                handle.write(f"spare\t{spare}\t{master}\n")
            for net, state in sorted(changed_nets.items()):
                handle.write(f"net\t{net}\t{state}\n")
        log(f"spares used: {len(listed)}, nets changed: {len(changed_nets)}")

        # every changed point proved by the solver on the patched start
        left = solve_differences(patched, new, cells, changed, fixed, 4)
        return [assignment for point in sorted(left) for assignment in left[point]]

    for round_number in range(1, 13):
        log(f"round {round_number}: {len(examples)} solver examples in the simulation")
        wrong = attempt(examples)
        if not wrong:
            log(f"solver: the patched start equals the changed RTL's netlist at all {len(changed)} changed points")
            return
        log(f"round {round_number}: the patch is wrong on {len(wrong)} solver examples, taken into the next round")
        examples = examples + wrong
    raise SystemExit("eco patch: no correct patch after 12 rounds")

if __name__ == "__main__":
    main()
