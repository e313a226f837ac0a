import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_abstract import Unreadable, settings  # noqa: E402
from layer_report import def_statements, parse_routing, read_lef  # noqa: E402
from array_wires import design_shapes, tech_directions  # noqa: E402

SPACING = 32
CORNER_SPACING = 48
END_CLEARANCE = 50
SHORTEST = 1000
CUT_CLEARANCE = 100
SUPPLIES = ("VDD", "VSS")
VIAS = {"M6": ("VIA56", "M5"), "M7": ("VIA78", "M8")}


def design_vias(text, via_shapes):
    section = re.search(r"^VIAS \d+ ;\s*\n(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if rects:
            via_shapes[name.group(1)] = [(layer, [int(value) / 1000 for value in rect]) for layer, *rect in rects]
        else:
            cut = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
            if cut:
                via_shapes[name.group(1)] = list(cut.groups())


def clock_nets(text):
    return {statement.split()[1] for statement in def_statements(text, "NETS") if "+ USE CLOCK" in statement}


def straps(text, layer, horizontal):
    """Supply straps of one layer: (net, low, high, centre) across their run."""
    found = []
    for statement in def_statements(text, "SPECIALNETS"):
        net = statement.split()[1]
        if net not in SUPPLIES:
            continue
        for wire_layer, points, width in parse_routing(statement)[0]:
            if wire_layer != layer or len(points) != 2 or width < 100:
                continue
            (ax, ay), (bx, by) = points
            if horizontal and ay == by:
                found.append((net, min(ax, bx), max(ax, bx), ay, width))
            elif not horizontal and ax == bx:
                found.append((net, min(ay, by), max(ay, by), ax, width))
    return found


def subtract(interval, blocks):
    pieces = [interval]
    for low, high in blocks:
        next_pieces = []
        for a, b in pieces:
            if high <= a or low >= b:
                next_pieces.append((a, b))
                continue
            if low > a:
                next_pieces.append((a, low))
            if high < b:
                next_pieces.append((high, b))
        pieces = next_pieces
    return pieces


def merge(intervals, gap=0):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + gap:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_tcl")
    args = parser.parse_args()

    tech_lef, reserved_layers, step = settings("flow/settings.tcl")
    directions = tech_directions(tech_lef)
    _, widths, via_shapes = read_lef([tech_lef])
    with open(args.def_file) as handle:
        text = handle.read()
    design_vias(text, via_shapes)
    clocks = clock_nets(text)
    shapes, _ = design_shapes(text, reserved_layers, widths, via_shapes)

    # tracks
    tracks = {}
    for layer in reserved_layers:
        axis = "Y" if directions[layer] == "HORIZONTAL" else "X"
        grid = re.search(r"^TRACKS %s (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % (axis, layer), text, re.M)
        if not grid:
            raise Unreadable("no %s track pattern" % layer)
        tracks[layer] = tuple(int(value) for value in grid.groups())

    # candidate shield tracks beside each clock wire
    candidates = defaultdict(list)
    for net, layer, (x1, y1, x2, y2) in shapes:
        if net not in clocks:
            continue
        horizontal = directions[layer] == "HORIZONTAL"
        across = (y1, y2) if horizontal else (x1, x2)
        along = (x1, x2) if horizontal else (y1, y2)
        if across[1] - across[0] != round(widths[layer] * 1000) or along[1] - along[0] < SHORTEST:
            continue
        origin, count, pitch = tracks[layer]
        centre = (across[0] + across[1]) // 2
        index = (centre - origin) // pitch
        if origin + index * pitch != centre:
            continue
        for side in (-1, 1):
            neighbour = index + side
            if neighbour < 0 or neighbour >= count or neighbour % step == 0:
                continue
            candidates[(layer, origin + neighbour * pitch)].append(along)

    # room along each candidate track
    by_layer = defaultdict(list)
    for net, layer, rect in shapes:
        shield = net in SUPPLIES and max(rect[2] - rect[0], rect[3] - rect[1]) >= SHORTEST
        by_layer[layer].append((rect, net in clocks, shield))
    half = {layer: round(widths[layer] * 1000) // 2 for layer in reserved_layers}
    pieces = []
    blocked = 0
    shielded = 0
    short = []
    for (layer, centre), intervals in sorted(candidates.items()):
        horizontal = directions[layer] == "HORIZONTAL"
        blocks = []
        unshielded_blocks = []
        # A clock wire may run at the minimum spacing beside its shield. Any
        # other shape keeps a corner's spacing, so that no shield ends beside it.
        for (x1, y1, x2, y2), clock, shield in by_layer[layer]:
            across = (y1, y2) if horizontal else (x1, x2)
            along = (x1, x2) if horizontal else (y1, y2)
            reach = half[layer] + (SPACING if clock else CORNER_SPACING)
            if across[1] > centre - reach and across[0] < centre + reach:
                blocks.append((along[0] - END_CLEARANCE, along[1] + END_CLEARANCE))
                if not shield:
                    unshielded_blocks.append(blocks[-1])
        # Runs beside two clock wires that end a few nanometres apart are
        # one, since two shield pieces there would break the end-of-line rule.
        for low, high in merge(intervals, CORNER_SPACING):
            free = subtract((low, high), blocks)
            room = high - low - sum(b - a for a, b in subtract((low, high), unshielded_blocks))
            blocked += room
            shielded += high - low - sum(b - a for a, b in free) - room
            for a, b in free:
                if b - a >= SHORTEST:
                    pieces.append((layer, centre, a, b))
                else:
                    short.append(b - a)

    # ties to the supply straps crossing each shield
    strap_sets = {"M6": straps(text, "M5", False), "M7": straps(text, "M8", True)}
    # existing cuts of the two via layers, which a tie must keep clear of
    cut_layers = {"M6": "V5", "M7": "V7"}
    cuts = defaultdict(list)
    for section in ("NETS", "SPECIALNETS"):
        for statement in def_statements(text, section):
            for via, x, y in parse_routing(statement)[2]:
                layers = via_shapes.get(via, [])
                names = set(layers) if layers and isinstance(layers[0], str) else {layer for layer, _ in layers}
                for shield_layer, cut in cut_layers.items():
                    if cut in names:
                        cuts[shield_layer].append((x, y))
    for layer in cuts:
        cuts[layer].sort()

    def clear(layer, x, y):
        found = cuts[layer]
        start = bisect.bisect_left(found, (x - CUT_CLEARANCE, y - CUT_CLEARANCE))
        for cx, cy in found[start:]:
            if cx > x + CUT_CLEARANCE:
                break
            if abs(cy - y) < CUT_CLEARANCE:
                return False
        return True

    # A tie's landing on the strap must lie within the strap's run: a landing
    # that reaches past the strap's end leaves a notched shape on the strap's
    # layer, which the rules forbid (Rect Only).
    reach = {}
    for layer, (via, strap_layer) in VIAS.items():
        rects = [rect for name, rect in via_shapes.get(via, []) if name == strap_layer]
        if not rects:
            raise Unreadable("no %s shape in via %s" % (strap_layer, via))
        strap_horizontal = directions[strap_layer] == "HORIZONTAL"
        reach[layer] = max(round(abs(value) * 1000) for rect in rects
                           for value in ((rect[0], rect[2]) if strap_horizontal else (rect[1], rect[3])))

    shields = defaultdict(list)
    vias = defaultdict(list)
    dropped = 0
    unstrapped = []
    cut_blocked = []
    for layer, centre, a, b in pieces:
        ties = defaultdict(list)
        crossed = False
        for net, low, high, position, width in strap_sets[layer]:
            if not low + reach[layer] <= centre <= high - reach[layer]:
                continue
            x, y = (position, centre) if directions[layer] == "HORIZONTAL" else (centre, position)
            if a + CUT_CLEARANCE <= position <= b - CUT_CLEARANCE:
                crossed = True
                if clear(layer, x, y):
                    ties[net].append(position)
        if not ties:
            dropped += 1
            (cut_blocked if crossed else unstrapped).append(b - a)
            continue
        net = max(sorted(ties), key=lambda name: len(ties[name]))
        shields[net].append((layer, centre, a, b))
        for position in ties[net]:
            vias[net].append((layer, centre, position))

    with open(args.out_tcl, "w") as handle:
        handle.write("set shield_block [ord::get_db_block]\nset shield_tech [[ord::get_db] getTech]\n")
        for net in sorted(shields):
            handle.write("set shield_wire [odb::dbSWire_create [$shield_block findNet %s] ROUTED]\n" % net)
            for layer, centre, a, b in shields[net]:
                horizontal = directions[layer] == "HORIZONTAL"
                rect = (a, centre - half[layer], b, centre + half[layer]) if horizontal else \
                    (centre - half[layer], a, centre + half[layer], b)
                handle.write("odb::dbSBox_create $shield_wire [$shield_tech findLayer %s] %d %d %d %d STRIPE\n" % (
                    (layer,) + rect))
            for layer, centre, position in vias[net]:
                horizontal = directions[layer] == "HORIZONTAL"
                x, y = (position, centre) if horizontal else (centre, position)
                handle.write("odb::dbSBox_create $shield_wire [$shield_tech findVia %s] %d %d STRIPE\n" % (
                    VIAS[layer][0], x, y))
    length = sum(b - a for net in shields for _, _, a, b in shields[net]) / 1000
    print("shields: %d pieces, %.0f um, %d vias to the straps, %d pieces without a strap left out" % (
        sum(len(value) for value in shields.values()), length, sum(len(value) for value in vias.values()), dropped))
    print("shields: left out: %.0f um already shielded, %.0f um with no free track, %d pieces under 1 um (%.0f um), "
          "%d pieces crossing no strap (%.0f um), %d pieces with every tie blocked by a cut (%.0f um)" % (
              shielded / 1000, blocked / 1000, len(short), sum(short) / 1000, len(unstrapped), sum(unstrapped) / 1000,
              len(cut_blocked), sum(cut_blocked) / 1000))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print("shields: cannot run: %s" % error)
        sys.exit(2)
