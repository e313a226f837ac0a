#!/usr/bin/env python3
"""Hold a placed DEF of dmr_node to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_OF = {"n": "north", "e": "east", "s": "south", "w": "west"}
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}
SOUTH_MIDDLE = re.compile(r"^(clk|rst_n|pclk|presetn|apb_.*|scan_.*)$")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (.*)$", line.strip())
        if not match:
            continue
        value = match.group(2).strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def read_lef(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_tech(path):
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"^\s*TYPE ROUTING", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION (\S+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([0-9.]+)", body, re.M)
        layers[match.group(1)] = {"direction": direction.group(1), "width": float(width.group(1))}

    # lower metal of each default via, keyed by its two metals
    vias = {}
    for match in re.finditer(r"^VIA (\S+) DEFAULT\s*\n(.*?)^END \1", text, re.M | re.S | re.I):
        shapes = {layer: tuple(float(value) for value in rect.split())
                  for layer, rect in re.findall(r"LAYER (\S+) ;\s*RECT ([-0-9. ]+);", match.group(2))}
        metals = sorted((layer for layer in shapes if layer in layers), key=LAYER_ORDER.index)
        if len(metals) == 2:
            vias[tuple(metals)] = shapes[metals[0]]
    return layers, vias


def def_statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wires": [], "tracks": defaultdict(list)}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for words in def_statements(text):
        if words[0] == "ROW":
            x, y, count_x, count_y, step_x = int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])
            design["rows"].append((x, y, count_x * step_x, count_y))
        elif words[0] == "TRACKS":
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            for layer in words[words.index("LAYER") + 1:]:
                design["tracks"][(words[1], layer)].append((start, count, step))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for words in def_statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["location"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
        design["components"][words[1]] = entry

    for words in def_statements(section("PINS")):
        if words[0] != "-":
            continue
        entry = {"net": words[4], "layers": [], "location": None, "special": "SPECIAL" in words,
                 "direction": None, "shapes": []}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[index + 1])
                entry["shapes"].append((words[index + 1], tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))))
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["location"] = (int(words[index + 2]), int(words[index + 3]))
                if words[index + 5] != "N":
                    raise ValueError("pin %s has orientation %s, only N is read" % (words[1], words[index + 5]))
        if entry["location"] is not None:
            x, y = entry["location"]
            entry["shapes"] = [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in entry["shapes"]]
        design["pins"][words[1]] = entry

    for words in def_statements(section("NETS")):
        if words[0] != "-":
            continue
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                design["wires"].append((name, words[position + 1]))
    return design


class Checker:
    def __init__(self):
        self.failures = 0
        self.rows = []

    def result(self, item, passed, figure):
        self.rows.append((item, "pass" if passed else "FAIL", figure))
        if not passed:
            self.failures += 1


def pin_edge(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def along(location, edge):
    return location[0] if edge in ("north", "south") else location[1]


def expected_edge(name):
    match = re.match(r"^(proc|mesh)_([nesw])_", name)
    if match:
        return EDGE_OF[match.group(2)]
    if SOUTH_MIDDLE.match(name):
        return "south"
    return None


def array_reached(name):
    return name.startswith("proc_") or bool(SOUTH_MIDDLE.match(name))


def crossing_layer(edge, settings, tech):
    direction = "VERTICAL" if edge in ("north", "south") else "HORIZONTAL"
    for layer in settings["reserved_layers"].split():
        if tech[layer]["direction"] == direction:
            return layer
    raise ValueError("no reserved layer runs across the %s edge" % edge)


def reserved_tracks(design, settings, tech, layer):
    axis = "X" if tech[layer]["direction"] == "VERTICAL" else "Y"
    patterns = design["tracks"].get((axis, layer), [])
    if len(patterns) != 1:
        raise ValueError("%d %s track patterns of %s in the DEF, expected one" % (len(patterns), axis, layer))
    start, count, step = patterns[0]
    return [start + index * step for index in range(0, count, int(settings["reserved_track_step"]))]


def span(values):
    return (min(values), max(values)) if values else None


def check_pins(design, settings, tech, checker):
    die = design["die"]
    units = design["units"]
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    wrong_side = [name for name, pin in pins.items()
                  if pin["location"] is None or pin_edge(pin["location"], die) != expected_edge(name)]
    checker.result("pins on their own edges", not wrong_side,
                   "%d of %d pins misplaced%s" % (len(wrong_side), len(pins),
                                                  (", e.g. " + wrong_side[0]) if wrong_side else ""))

    wrong_layer = []
    for name, pin in pins.items():
        edge = expected_edge(name)
        if edge is None:
            wrong_layer.append(name)
            continue
        if array_reached(name):
            reserved = crossing_layer(edge, settings, tech)
            layer = LAYER_ORDER[LAYER_ORDER.index(reserved) - 1]
        else:
            layer = settings["pin_layer_ns"] if edge in ("north", "south") else settings["pin_layer_ew"]
        if pin["layers"] != [layer]:
            wrong_layer.append(name)
    checker.result("pin layers (mesh %s and %s, array pins below a reserved layer)" % (
                       settings["pin_layer_ns"], settings["pin_layer_ew"]), not wrong_layer,
                   "%d wrong%s" % (len(wrong_layer), (", e.g. " + wrong_layer[0]) if wrong_layer else ""))

    unmirrored = []
    for name, pin in pins.items():
        match = re.match(r"^mesh_([ne])_(in|out)_(.*)$", name)
        if not match:
            continue
        other_edge = {"n": "s", "e": "w"}[match.group(1)]
        other_direction = {"in": "out", "out": "in"}[match.group(2)]
        other = pins.get("mesh_%s_%s_%s" % (other_edge, other_direction, match.group(3)))
        edge = EDGE_OF[match.group(1)]
        if other is None or other["location"] is None or pin["location"] is None \
                or along(other["location"], edge) != along(pin["location"], edge):
            unmirrored.append(name)
    mesh_count = sum(1 for name in pins if name.startswith("mesh_"))
    checker.result("mesh pins mirrored on opposite edges", not unmirrored and mesh_count > 0,
                   "%d of %d unmatched%s" % (len(unmirrored), mesh_count // 2,
                                             (", e.g. " + unmirrored[0]) if unmirrored else ""))

    def positions(pattern):
        return [along(pin["location"], pin_edge(pin["location"], die)) for name, pin in pins.items()
                if pin["location"] is not None and re.match(pattern, name)]

    def on_edge(edge):
        return [along(pin["location"], edge) for pin in pins.values()
                if pin["location"] is not None and pin_edge(pin["location"], die) == edge]

    for first, second in (("n", "s"), ("e", "w")):
        first_span = span(positions(r"^proc_%s_" % first))
        second_span = span(positions(r"^proc_%s_" % second))
        disjoint = first_span and second_span and (first_span[1] < second_span[0] or second_span[1] < first_span[0])
        intruders = 0
        if first_span and second_span:
            intruders += sum(1 for value in on_edge(EDGE_OF[second]) if first_span[0] <= value <= first_span[1])
            intruders += sum(1 for value in on_edge(EDGE_OF[first]) if second_span[0] <= value <= second_span[1])
        checker.result("proc_%s and proc_%s spans disjoint and free on the opposite edge" % (first, second),
                       bool(disjoint) and intruders == 0,
                       "%s and %s um, %d pins inside the other span" % (
                           "%.1f-%.1f" % tuple(v / units for v in first_span) if first_span else "none",
                           "%.1f-%.1f" % tuple(v / units for v in second_span) if second_span else "none",
                           intruders))

    middle = span([along(pin["location"], "south") for name, pin in pins.items()
                   if SOUTH_MIDDLE.match(name) and pin["location"] is not None])
    centre = (die[0] + die[2]) / 2
    width = die[2] - die[0]
    centred = middle is not None and abs((middle[0] + middle[1]) / 2 - centre) <= 0.1 * width
    intruders = sum(1 for value in on_edge("north") if middle and middle[0] <= value <= middle[1])
    checker.result("clock, reset, APB and scan pins mid-south, span free on north", centred and intruders == 0,
                   "%s um, %d north pins inside" % (
                       "%.1f-%.1f" % tuple(v / units for v in middle) if middle else "none", intruders))


def check_array_pins(design, settings, tech, vias, checker):
    units = design["units"]
    reserved = settings["reserved_layers"].split()
    tracks = {layer: reserved_tracks(design, settings, tech, layer) for layer in reserved}

    # A reserved track above is reached where its via, centred on the track
    # and on the pin, has its lower metal inside the pin shape.
    def landings(layer, above, box):
        if (layer, above) not in vias:
            raise ValueError("no default via from %s to %s in the technology LEF" % (layer, above))
        x1, y1, x2, y2 = (round(value * units) for value in vias[(layer, above)])
        found = []
        for centre in tracks[above]:
            if tech[above]["direction"] == "VERTICAL":
                x, y = centre, (box[1] + box[3]) // 2
            else:
                x, y = (box[0] + box[2]) // 2, centre
            if box[0] <= x + x1 and x + x2 <= box[2] and box[1] <= y + y1 and y + y2 <= box[3]:
                found.append((above, centre))
        return found

    def blocks(layer, box):
        half = round(tech[layer]["width"] * units / 2)
        low, high = (box[0], box[2]) if tech[layer]["direction"] == "VERTICAL" else (box[1], box[3])
        return any(low < centre + half and centre - half < high for centre in tracks[layer])

    owners = defaultdict(list)
    uncrossed = []
    blocking = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        crossed = []
        for layer, box in pin["shapes"]:
            above = LAYER_ORDER[LAYER_ORDER.index(layer) + 1]
            if above in reserved:
                crossed += landings(layer, above, box)
            if layer in reserved and blocks(layer, box):
                blocking.append(name)
        if not array_reached(name):
            continue
        count += 1
        if not crossed:
            uncrossed.append(name)
        for track in set(crossed):
            owners[track].append(name)
    shared = sorted((track, names) for track, names in owners.items() if len(names) > 1)

    checker.result("array pins cross a reserved track above, with room for its via", count > 0 and not uncrossed,
                   "%d pins, %d cross none%s" % (count, len(uncrossed),
                                                 (", e.g. " + uncrossed[0]) if uncrossed else ""))
    checker.result("array pins one to a reserved track", count > 0 and not shared,
                   "%d tracks used, %d shared%s" % (
                       len(owners), len(shared),
                       (", e.g. %s at %.3f um by %s" % (shared[0][0][0], shared[0][0][1] / units,
                                                        " and ".join(shared[0][1]))) if shared else ""))
    checker.result("no pin on a reserved track of its own layer", not blocking,
                   "%d pins%s" % (len(blocking), (", e.g. " + blocking[0]) if blocking else ""))


def check_macros(design, lef, settings, checker):
    units = design["units"]
    halo_limit = 4.0 * units
    macros = {name: component for name, component in design["components"].items()
              if lef.get(component["master"], {}).get("class") == "BLOCK"}
    checker.result("eight SRAM macros", len(macros) == 8, "%d found" % len(macros))

    boxes = {}
    for name, component in macros.items():
        width, height = lef[component["master"]]["size"]
        x, y = component["location"]
        boxes[name] = (x, y, x + round(width * units), y + round(height * units))

    worst_halo = 0
    overlapped = []
    for name, (x1, y1, x2, y2) in boxes.items():
        gaps = {"left": None, "right": None, "below": None, "above": None}
        for row_x, row_y, row_width, _ in design["rows"]:
            row_top = row_y + 270
            if row_x < x2 and x1 < row_x + row_width and row_y < y2 and y1 < row_top:
                overlapped.append(name)
            if row_y < y2 and y1 < row_top:
                if row_x + row_width <= x1:
                    gap = x1 - (row_x + row_width)
                    gaps["left"] = gap if gaps["left"] is None else min(gaps["left"], gap)
                if row_x >= x2:
                    gap = row_x - x2
                    gaps["right"] = gap if gaps["right"] is None else min(gaps["right"], gap)
            if row_x < x2 and x1 < row_x + row_width:
                if row_top <= y1:
                    gap = y1 - row_top
                    gaps["below"] = gap if gaps["below"] is None else min(gaps["below"], gap)
                if row_y >= y2:
                    gap = row_y - y2
                    gaps["above"] = gap if gaps["above"] is None else min(gaps["above"], gap)
        for gap in gaps.values():
            if gap is not None:
                worst_halo = max(worst_halo, gap)
    checker.result("macro keep-outs at most 4 um, no rows under macros",
                   worst_halo <= halo_limit and not overlapped,
                   "widest %.2f um, %d macros over rows" % (worst_halo / units, len(set(overlapped))))

    bank_pattern = re.compile(settings["bank_pattern"])
    faults = []
    for name, component in macros.items():
        match = bank_pattern.search(name)
        if not match:
            faults.append("%s has no bank number" % name)
            continue
        bank = int(match.group(1))
        x1, y1, x2, y2 = boxes[name]
        partner_name = next((other for other in macros
                             if (m := bank_pattern.search(other)) and int(m.group(1)) == bank ^ 1), None)
        if partner_name is None:
            faults.append("bank %d has no partner" % bank)
            continue
        px1, _, px2, _ = boxes[partner_name]
        # the kit macro has its pins on the left edge, mirrored (FN) puts them on the right
        pins_right = component["orient"] == "FN"
        if component["orient"] not in ("N", "FN"):
            faults.append("bank %d orientation %s" % (bank, component["orient"]))
        elif pins_right != (px1 >= x2):
            faults.append("bank %d pins face away from bank %d" % (bank, bank ^ 1))
        centre_x = (x1 + x2) / 2
        centre_y = (y1 + y2) / 2
        die = design["die"]
        top = centre_y > (die[1] + die[3]) / 2
        right = centre_x > (die[0] + die[2]) / 2
        quadrant = {0: (True, False), 1: (True, True), 2: (False, False), 3: (False, True)}[bank // 2]
        if (top, right) != quadrant:
            faults.append("bank %d in the wrong quadrant" % bank)
        if (bank % 2 == 1) != (centre_x > (px1 + px2) / 2):
            faults.append("bank %d on the wrong side of its pair" % bank)
    checker.result("macro pairs face their pin edges, banks numbered by quadrant", not faults,
                   faults[0] if faults else "8 banks")


def check_outline(design, settings, checker):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    width = (x2 - x1) / units
    height = (y2 - y1) / units
    side = float(settings["die_side_frozen"])
    step = float(settings["side_step"])
    steps = side / step
    checker.result("square outline of the settings' side, a multiple of %.2f um" % step,
                   x1 == 0 and y1 == 0 and abs(width - side) < 1e-6 and abs(height - side) < 1e-6
                   and abs(steps - round(steps)) < 1e-6,
                   "%.2f x %.2f um against %.2f um (%.2f steps)" % (width, height, side, steps))


def check_utilization(design, lef, settings, checker):
    units = design["units"]
    area = 0.0
    for component in design["components"].values():
        width, height = lef.get(component["master"], {}).get("size", (0.0, 0.0))
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += width * height
    x1 = min(row[0] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    x2 = max(row[0] + row[2] for row in design["rows"])
    y2 = max(row[1] for row in design["rows"]) + 270
    core = (x2 - x1) * (y2 - y1) / units / units
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    utilization = area / core
    checker.result("utilization near %.0f%%" % (100 * target), abs(utilization - target) <= tolerance,
                   "%.1f%% of %.0f um2 (limit %.0f%% to %.0f%%)" % (
                       100 * utilization, core, 100 * (target - tolerance), 100 * (target + tolerance)))


def check_chains(design, lef, settings, checker):
    components = design["components"]
    nets = design["nets"]
    pins = design["pins"]
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            master = lef.get(components[instance]["master"], {})
            if master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                return (instance, pin)
        return None

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pins_of = lef[components[source[0]]["master"]]["pins"]
            following = "CLK" if "CLK" in pins_of else "A"
            net = net_of.get((source[0], following))
        return None

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    repeaters = {name for name, component in components.items()
                 if re.match(r"^(BUF|INV|HB)", component["master"])}

    # repair may put buffers into a chain, so a link is followed through them
    def reached(net):
        found = []
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for instance, pin in nets.get(current, []):
                    if pin == "SI" and instance in scan_flops:
                        found.append(instance)
                    elif pin == "A" and instance in repeaters:
                        following.append(net_of.get((instance, "Y")))
            frontier = [current for current in following if current]
            if not frontier:
                break
        return found, frontier

    def feeds(net, target):
        frontier = [net]
        for _ in range(16):
            if target in frontier:
                return True
            following = []
            for current in frontier:
                for instance, pin in nets.get(current, []):
                    if pin == "A" and instance in repeaters:
                        following.append(net_of.get((instance, "Y")))
            frontier = [current for current in following if current]
        return False

    sync_pattern = re.compile(settings["sync_first_stage_pattern"])
    clk_chains = int(settings["clk_chains"])
    seen = set()
    faults = []
    lengths = []
    for chain in range(clk_chains + 1):
        net = pins.get("scan_in[%d]" % chain, {}).get("net")
        members = []
        while True:
            following, _ = reached(net)
            if not following:
                break
            if len(following) != 1:
                faults.append("chain %d forks at net %s" % (chain, net))
                break
            flop = following[0]
            if flop in seen:
                faults.append("chain %d revisits %s" % (chain, flop))
                break
            seen.add(flop)
            members.append(flop)
            net = net_of.get((flop, "QN"))
        lengths.append(len(members))
        if not members:
            faults.append("chain %d is empty" % chain)
            continue
        reaches_port = feeds(net, pins.get("scan_out[%d]" % chain, {}).get("net"))
        if not reaches_port:
            faults.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        if sync_pattern.search(members[-1]):
            faults.append("chain %d ends on synchronizer stage %s" % (chain, members[-1]))
        clocks = {clock_of(flop) for flop in members}
        wanted = {"pclk"} if chain == clk_chains else {"clk"}
        if clocks != wanted:
            faults.append("chain %d clocked by %s" % (chain, ", ".join(sorted(str(c) for c in clocks))))
    missing = scan_flops - seen
    if missing:
        faults.append("%d scan flops on no chain, e.g. %s" % (len(missing), sorted(missing)[0]))
    balanced = lengths[:clk_chains] and max(lengths[:clk_chains]) - min(lengths[:clk_chains]) <= 1
    if not balanced:
        faults.append("clk chains unbalanced")
    checker.result("8 chains, 0 to 6 on clk and balanced, 7 on pclk, none mixing clocks", not faults,
                   faults[0] if faults else "lengths " + " ".join(str(length) for length in lengths))


def check_layers(design, settings, checker):
    top = LAYER_ORDER.index("M7")
    high_pins = [name for name, pin in design["pins"].items()
                 if not pin["special"] and any(LAYER_ORDER.index(layer) > top for layer in pin["layers"])]
    high_wires = {net for net, layer in design["wires"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top}
    signal_top = settings["signal_layers"].split("-")[-1]
    checker.result("signals on M7 and below", not high_pins and not high_wires and
                   LAYER_ORDER.index(signal_top) <= top,
                   "routing layers %s, %d pins and %d nets above M7" % (
                       settings["signal_layers"], len(high_pins), len(high_wires)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append",
                        help="settings file, given again for each file that overrides the ones before it "
                             "(default flow/settings.tcl)")
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.settings or ["flow/settings.tcl"]:
        settings.update(read_settings(path))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_files = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files.append(os.path.join(platform, settings["sram_master"] + ".lef"))
    lef = read_lef(lef_files)
    tech, vias = read_tech(os.path.join(platform, "asap7_tech_1x_201209.lef"))
    design = read_def(arguments.def_file)

    checker = Checker()
    check_outline(design, settings, checker)
    check_utilization(design, lef, settings, checker)
    check_macros(design, lef, settings, checker)
    check_pins(design, settings, tech, checker)
    check_array_pins(design, settings, tech, vias, checker)
    check_chains(design, lef, settings, checker)
    check_layers(design, settings, checker)

    width = max(len(row[0]) for row in checker.rows)
    for item, state, figure in checker.rows:
        print("%-*s  %-4s  %s" % (width, item, state, figure))
    passed = len(checker.rows) - checker.failures
    print("%d passed, %d failed" % (passed, checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
