import argparse
import os
import re
import sys
from collections import defaultdict

from check_abstract import Unreadable, settings
from layer_report import Fault, def_statements, parse_routing, read_lef

SLACK_CHANGE_PS = 5.0
CAP_CHANGE = 0.01
SHOWN = 5


def reserved_tracks(text, layers, step, widths, directions):
    """Stand-in wire rectangles on every reserved track, by layer, with the layer's minimum width."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise Unreadable("no DIEAREA")
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    wires = {}
    for layer in layers:
        grids = re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % layer, text, re.M)
        if not grids:
            raise Unreadable("no %s track pattern" % layer)
        width = round(widths[layer] * 1000)
        horizontal = directions[layer] == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        patterns = [grid for grid in grids if grid[0] == axis]
        if len(patterns) != 1:
            raise Unreadable("%d %s track patterns along %s" % (len(patterns), layer, axis))
        origin, count, pitch = (int(value) for value in patterns[0][1:])
        rects = []
        for index in range(0, count, step):
            centre = origin + index * pitch
            low, high = centre - width // 2, centre + width - width // 2
            rects.append((x1, low, x2, high) if horizontal else (low, y1, high, y2))
        wires[layer] = (horizontal, width, rects)
    return (x1, y1, x2, y2), wires


def tech_directions(path):
    directions = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+)", body)
        if direction:
            directions[name] = direction.group(1)
    return directions


def design_shapes(text, layers, widths, via_shapes):
    """Every metal rectangle on the given layers: wires, patches, vias and pins, with its net."""
    dbu = 1000
    shapes = []
    clock_nets = set()
    for section in ("NETS", "SPECIALNETS"):
        for statement in def_statements(text, section):
            name = statement.split()[1]
            if "NONDEFAULTRULE clock_spacing" in statement:
                clock_nets.add(name)
            segments, rects, vias = parse_routing(statement)
            for layer, points, width in segments:
                if layer not in layers:
                    continue
                half = (width if width else round(widths[layer] * dbu)) // 2
                for a, b in zip(points, points[1:]):
                    x1, x2 = sorted((a[0], b[0]))
                    y1, y2 = sorted((a[1], b[1]))
                    shapes.append((name, layer, (x1 - half, y1 - half, x2 + half, y2 + half)))
            for layer, rect in rects:
                if layer in layers:
                    shapes.append((name, layer, rect))
            for via, x, y in vias:
                if via not in via_shapes:
                    raise Unreadable("via %s is defined nowhere" % via)
                if isinstance(via_shapes[via][0], str):
                    if set(via_shapes[via]) & set(layers):
                        raise Unreadable("via %s on %s has no shapes" % (via, via_shapes[via]))
                    continue
                for layer, rect in via_shapes[via]:
                    if layer in layers:
                        vx1, vy1, vx2, vy2 = (round(value * dbu) for value in rect)
                        shapes.append((name, layer, (x + vx1, y + vy1, x + vx2, y + vy2)))
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                           r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not ports and "+ LAYER" in statement:
            raise Unreadable("pin %s: shape not understood" % name)
        for layer, *values, orient in ports:
            if layer not in layers:
                continue
            if orient != "N":
                raise Unreadable("pin %s: orientation %s" % (name, orient))
            px1, py1, px2, py2, x, y = (int(value) for value in values)
            shapes.append(("PIN " + name, layer, (x + px1, y + py1, x + px2, y + py2)))
    return shapes, clock_nets


def clearance(shape, horizontal, rects):
    """Gap across the track from a shape to the nearest stand-in wire, and the length they run side by side."""
    x1, y1, x2, y2 = shape
    low, high = (y1, y2) if horizontal else (x1, x2)
    best = None
    for rect in rects:
        band_low, band_high = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
        gap = max(band_low - high, low - band_high)
        if best is None or gap < best:
            best = gap
    return best, (x2 - x1) if horizontal else (y2 - y1)


def wire(args):
    tech_lef, layers, step = settings("flow/settings.tcl")
    directions = tech_directions(tech_lef)
    _, widths, via_shapes = read_lef([tech_lef])
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or units.group(1) != "1000":
        raise Unreadable("units are not 1000 per micron")

    # design vias
    section = re.search(r"^VIAS \d+ ;\s*\n(.*?)^END VIAS", text, re.M | re.S)
    if section:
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

    die, wires = reserved_tracks(text, layers, step, widths, directions)
    for layer, (horizontal, width, rects) in wires.items():
        print("array wires: %d on %s, %.3f um wide, %.1f um long, tied to VSS" % (
            len(rects), layer, width / 1000, (die[2] - die[0] if horizontal else die[3] - die[1]) / 1000))

    # nothing may touch a stand-in wire
    # Reserved tracks repeat at a fixed pitch, so each shape is measured against the nearest few only.
    shapes, clock_nets = design_shapes(text, layers, widths, via_shapes)
    if not shapes:
        raise Unreadable("no shape on %s" % " or ".join(layers))
    touching = []
    beside = defaultdict(int)
    closest = None
    for net, layer, shape in shapes:
        horizontal, width, rects = wires[layer]
        low = shape[1] if horizontal else shape[0]
        pitch = (rects[1][1] - rects[0][1]) if horizontal else (rects[1][0] - rects[0][0])
        first = (rects[0][1] if horizontal else rects[0][0])
        index = max(0, min(len(rects) - 2, (low - first) // pitch))
        gap, run = clearance(shape, horizontal, rects[max(0, index - 1):index + 3])
        closest = gap if closest is None else min(closest, gap)
        if gap <= 0:
            touching.append((net, layer, shape))
        else:
            beside[(layer, net in clock_nets, gap)] += run
    print("clearance: %d shapes on %s checked, %d touch a stand-in wire, closest %.3f um" % (
        len(shapes), " and ".join(layers), len(touching), closest / 1000))
    for net, layer, shape in touching[:SHOWN]:
        print("  %s %s (%.3f %.3f) (%.3f %.3f)" % ((net, layer) + tuple(value / 1000 for value in shape)))

    # wire length beside the stand-in wires, by gap
    # Lengths add up shapes, so overlapping segments and via pads count twice.
    for layer in layers:
        for clock in (False, True):
            gaps = sorted(gap for key_layer, key_clock, gap in beside if key_layer == layer and key_clock == clock)
            parts = ["%.0f um at %.3f um" % (beside[(layer, clock, gap)] / 1000, gap / 1000) for gap in gaps[:3]]
            print("  %s %s: %s" % (layer, "clock nets under the spacing rule" if clock else "other nets",
                                   ", ".join(parts) if parts else "none"))
    if touching:
        print("array wires: FAIL (%d shapes touch a stand-in wire)" % len(touching))
        return 1

    # copy with the stand-in wires added to VSS
    match = re.search(r"^(\s*- VSS \(.*?)( ;\s*\n)", text[text.index("\nSPECIALNETS "):], re.M | re.S)
    if not match:
        raise Unreadable("no VSS special net")
    # A special wire path ends half its width past its end points.
    lines = []
    for layer, (horizontal, width, rects) in wires.items():
        for x1, y1, x2, y2 in rects:
            if horizontal:
                ends = (x1 + width // 2, (y1 + y2) // 2, x2 - width // 2, (y1 + y2) // 2)
            else:
                ends = ((x1 + x2) // 2, y1 + width // 2, (x1 + x2) // 2, y2 - width // 2)
            lines.append("\n      NEW %s %d + SHAPE STRIPE ( %d %d ) ( %d %d )" % ((layer, width) + ends))
    if "+ ROUTED" not in match.group(1):
        raise Unreadable("VSS has no routed special wiring to add to")
    start = text.index("\nSPECIALNETS ") + match.end(1)
    with open(args.out_def, "w") as handle:
        handle.write(text[:start] + "".join(lines) + text[start:])
    print("array wires: %s written" % args.out_def)
    return 0


def read_results(folder):
    summary = {}
    with open(os.path.join(folder, "summary.txt")) as handle:
        for line in handle:
            key, value = line.split("\t")
            summary[key] = value.strip()
    for key in ("die_wires", "insertion", "earliest", "skew", "sinks", "setup", "hold", "setup_endpoint", "hold_endpoint"):
        if key not in summary:
            raise Unreadable("%s/summary.txt has no %s" % (folder, key))
    slacks = {"setup": {}, "hold": {}}
    with open(os.path.join(folder, "endpoints.tsv")) as handle:
        for line in handle:
            check, pin, slack = line.rstrip("\n").split("\t")
            slacks[check][pin] = float(slack)
    for check, values in slacks.items():
        if not values:
            raise Unreadable("%s/endpoints.tsv has no %s endpoint" % (folder, check))
    return summary, slacks


def net_caps(path):
    """Total capacitance of every net of a SPEF, by net name, in pF."""
    names = {}
    caps = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                _, name, cap = line.split()
                caps[names.get(name, name)] = float(cap)
            elif line.startswith("*") and not caps:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    if not caps:
        raise Unreadable("%s has no *D_NET" % path)
    return caps


def net_groups(path, before, after):
    """Capacitance change of the nets grouped by their highest routing layer, and of the upper clock nets."""
    with open(path) as handle:
        text = handle.read()
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        spef_name = re.sub(r"([\[\]/.$])", r"\\\1", name)
        if spef_name not in before and name not in before:
            continue
        key = spef_name if spef_name in before else name
        segments, _, _ = parse_routing(statement)
        layers = sorted({layer for layer, _, _ in segments}, key=lambda layer: int(layer[1:]))
        group = "clock nets under the spacing rule" if "NONDEFAULTRULE clock_spacing" in statement else \
            "highest layer %s" % (layers[-1] if layers else "none")
        figures = groups[group]
        figures[0] += 1
        figures[1] += before[key]
        figures[2] += after[key]
    for group in sorted(groups):
        count, bare, wired = groups[group]
        print("  %s: %d nets, %.2f to %.2f pF (%+.1f%%)" % (
            group, count, bare, wired, 100 * (wired - bare) / bare if bare else 0.0))


def compare(args):
    bare, bare_slacks = read_results(args.bare)
    wired, wired_slacks = read_results(args.wired)
    bare_wires = [int(count) for count in bare["die_wires"].split()]
    wired_wires = [int(count) for count in wired["die_wires"].split()]
    print("supply wires across the die on the reserved layers: %s (bare), %s (wired)" % (
        bare["die_wires"], wired["die_wires"]))
    if any(bare_wires) or not all(wired_wires):
        raise Unreadable("the bare design has stand-in wires or the wired one lacks them")

    rows = [("clk sinks", "sinks", "%d"), ("clk insertion, slow, late (ps)", "insertion", "%.1f"),
            ("clk earliest sink, slow, late (ps)", "earliest", "%.1f"), ("clk skew, slow, late (ps)", "skew", "%.1f"),
            ("worst setup slack, slow (ps)", "setup", "%.1f"), ("worst hold slack, fast (ps)", "hold", "%.1f")]
    print("%-38s %10s %10s %10s" % ("figure", "bare", "wired", "change"))
    for label, key, form in rows:
        before, after = float(bare[key]), float(wired[key])
        print("%-38s %10s %10s %+10.1f" % (label, form % before, form % after, after - before))
    print("latest sink: %s (bare), %s (wired)" % (bare["latest_pin"], wired["latest_pin"]))
    print("worst setup endpoint: %s (bare), %s (wired)" % (bare["setup_endpoint"], wired["setup_endpoint"]))
    print("worst hold endpoint: %s (bare), %s (wired)" % (bare["hold_endpoint"], wired["hold_endpoint"]))

    failed = False
    for check in ("setup", "hold"):
        before, after = bare_slacks[check], wired_slacks[check]
        if set(before) != set(after):
            print("%s endpoints differ: %d only bare, %d only wired" % (
                check, len(set(before) - set(after)), len(set(after) - set(before))))
            failed = True
            continue
        changes = sorted(((after[pin] - before[pin], pin) for pin in before), key=lambda item: item[0])
        moved = [item for item in changes if abs(item[0]) > SLACK_CHANGE_PS]
        print("%s: %d endpoints, %d changed by more than %.0f ps, change %+.1f to %+.1f ps, mean %+.2f ps" % (
            check, len(changes), len(moved), SLACK_CHANGE_PS, changes[0][0], changes[-1][0],
            sum(item[0] for item in changes) / len(changes)))
        for change, pin in changes[:SHOWN]:
            print("  %+.1f ps %s (%.1f to %.1f ps)" % (change, pin, before[pin], after[pin]))

    # net capacitance
    if args.bare_spef and args.wired_spef:
        before, after = net_caps(args.bare_spef), net_caps(args.wired_spef)
        if set(before) != set(after):
            print("spef nets differ: %d only bare, %d only wired" % (
                len(set(before) - set(after)), len(set(after) - set(before))))
            return 1
        rises = sorted(((after[net] - before[net], net) for net in before), reverse=True)
        grown = [net for net in before if after[net] > before[net] * (1 + CAP_CHANGE)]
        print("net capacitance: %d nets, %d grew by more than %.0f%%, total %.1f to %.1f pF" % (
            len(before), len(grown), 100 * CAP_CHANGE, sum(before.values()), sum(after.values())))
        for rise, net in rises[:SHOWN]:
            print("  %+.2f fF %s (%.2f to %.2f fF)" % (1000 * rise, net, 1000 * before[net], 1000 * after[net]))
        if args.routed_def:
            net_groups(args.routed_def, before, after)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wire_parser = commands.add_parser("wire")
    wire_parser.add_argument("def_file")
    wire_parser.add_argument("out_def")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("bare")
    compare_parser.add_argument("wired")
    compare_parser.add_argument("--bare-spef")
    compare_parser.add_argument("--wired-spef")
    compare_parser.add_argument("--routed-def")
    args = parser.parse_args()
    return wire(args) if args.command == "wire" else compare(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, Fault, OSError, KeyError, IndexError, ValueError) as error:
        print("array wires: cannot run: %s" % error)
        sys.exit(2)
