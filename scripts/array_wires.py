import argparse
import os
import re
import sys
from collections import defaultdict

from check_abstract import Unreadable, settings
from layer_report import Fault, def_statements, parse_routing, read_lef

SHOWN = 5
STANDIN_PREFIX = "array_track_"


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
        print("array wires: %d on %s, %.3f um wide, %.1f um long, each a net of its own" % (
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

    # copy with a net of its own on every reserved track
    # Each stand-in net gets a pin at its lower or left end, because the
    # extraction skips nets without a terminal.
    nets = []
    pins = []
    for layer, (horizontal, width, rects) in wires.items():
        for index, (x1, y1, x2, y2) in enumerate(rects):
            name = "%s%s_%d" % (STANDIN_PREFIX, layer.lower(), index)
            if horizontal:
                start = (x1 + width // 2, (y1 + y2) // 2)
                route = "( %d %d ) ( %d * )" % (start + (x2 - width // 2,))
            else:
                start = ((x1 + x2) // 2, y1 + width // 2)
                route = "( %d %d ) ( * %d )" % (start + (y2 - width // 2,))
            nets.append("    - %s\n      + ROUTED %s %s\n      + USE SIGNAL ;\n" % (name, layer, route))
            pins.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL\n      + LAYER %s ( %d %d ) ( %d %d )\n"
                        "      + PLACED ( %d %d ) N ;\n" % ((name, name, layer) + (-(width // 2),) * 2 +
                                                         (width // 2,) * 2 + start))
    if STANDIN_PREFIX in text:
        raise Unreadable("the routed design already holds nets named %s*" % STANDIN_PREFIX)
    for section, lines in (("NETS", nets), ("PINS", pins)):
        header = re.search(r"^%s (\d+) ;\n" % section, text, re.M)
        if not header:
            raise Unreadable("no %s section" % section)
        end = text.index("\nEND %s" % section, header.end()) + 1
        text = (text[:header.start()] + "%s %d ;\n" % (section, int(header.group(1)) + len(lines)) +
                text[header.end():end] + "".join(lines) + text[end:])
    with open(args.out_def, "w") as handle:
        handle.write(text)

    # every reserved track holds its stand-in wire in the copy
    written = re.findall(r"^    - (%s\S+)\n      \+ ROUTED (\S+) \( (-?\d+) (-?\d+) \)" % STANDIN_PREFIX, text, re.M)
    missing = 0
    for layer, (horizontal, width, rects) in wires.items():
        centres = {(rect[1] + rect[3]) // 2 if horizontal else (rect[0] + rect[2]) // 2 for rect in rects}
        found = {int(y) if horizontal else int(x) for _, wire_layer, x, y in written if wire_layer == layer}
        missing += len(centres - found)
    print("array wires: %d stand-in nets written to %s, %d reserved tracks without one" % (
        len(written), args.out_def, missing))
    if touching or missing:
        print("array wire geometry: FAIL (%d shapes touch a stand-in wire, %d reserved tracks without one)" % (
            len(touching), missing))
        return 1
    print("array wires: no shape of the block touches a stand-in wire")
    return 0


def scale(args):
    """Copies of the loaded SPEF with the couplings to stand-in nets grounded and scaled by each factor."""
    factors = [float(value) for value in args.factors.split(",")]
    outputs = [open("%s_%s.spef" % (args.out_prefix, value), "w") for value in args.factors.split(",")]
    standin = set()
    layer_of = {}
    coupled = defaultdict(float)
    standin_coupled = defaultdict(float)
    in_cap = False
    net = None
    head = None
    body = []
    shifts = []

    def flush():
        if head is None:
            return
        name, total = head
        for factor, output in zip(factors, outputs):
            output.write("*D_NET %s %.6g\n" % (name, total + (factor - 1) * shifts[0]))
            for line, couple in body:
                if couple is None:
                    output.write(line)
                elif factor != 0:
                    index, node, value = couple
                    output.write("%s %s %.6g\n" % (index, node, value * factor))

    with open(args.loaded_spef) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                flush()
                _, name, total = line.split()
                net = name
                in_cap = False
                body = []
                shifts = [0.0]
                head = None if name in standin else (name, float(total))
                continue
            if net is None:
                words = line.split()
                if len(words) == 2 and words[1].startswith(STANDIN_PREFIX):
                    standin.add(words[0])
                    standin.add(words[1])
                    layer_of[words[0]] = words[1][len(STANDIN_PREFIX):].split("_")[0].upper()
                    continue
                for output in outputs:
                    output.write(line)
                continue
            if head is None:
                if line.startswith("*CAP"):
                    in_cap = True
                elif line.startswith("*RES") or line.startswith("*END"):
                    in_cap = False
                elif in_cap:
                    words = line.split()
                    if len(words) == 4:
                        for node in words[1:3]:
                            if node.split(":")[0] not in standin:
                                standin_coupled[net] += float(words[3])
                continue
            if line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_cap = False
            elif in_cap:
                words = line.split()
                if len(words) == 4:
                    first, second = words[1].split(":")[0], words[2].split(":")[0]
                    if first in standin or second in standin:
                        node = words[2] if first in standin else words[1]
                        value = float(words[3])
                        coupled[net] += value
                        shifts[0] += value
                        body.append((None, (words[0], node, value)))
                        continue
            body.append((line, None))
        flush()
    for output in outputs:
        output.close()

    # The stand-in nets list their couplings too, which must agree. A
    # stand-in wire with nothing of the block near it (over a macro or at the
    # die edge) has no coupling, but each layer's wires must have some.
    codes = {code for code in standin if code.startswith("*")}
    total = sum(coupled.values())
    mirrored = sum(standin_coupled.values())
    print("loaded parasitics: %d stand-in nets, %d of them coupled to %d block nets, %.3f pF of coupling "
          "(%.3f pF seen from the stand-in side)" % (len(codes), len(standin_coupled), len(coupled), total, mirrored))
    # Every reserved layer must bring its stand-in wires and their coupling,
    # so that a layer lost on the way cannot leave its nets at the quiet value.
    _, reserved_layers, _ = settings("flow/settings.tcl")
    layers = defaultdict(float)
    counts = defaultdict(int)
    for code, value in standin_coupled.items():
        layers[layer_of[code]] += value
    for code in codes:
        counts[layer_of[code]] += 1
    for layer in reserved_layers:
        print("  stand-in wires on %s: %d, %.3f pF of coupling" % (layer, counts[layer], layers[layer]))
    short = [layer for layer in reserved_layers if counts[layer] == 0 or layers[layer] <= 0]
    if not codes or total <= 0 or abs(total - mirrored) > 0.01 * total or short:
        print("loaded parasitics: FAIL (no coupling between the block and the stand-in wires kept on %s)" % (
            " and ".join(short) if short else "either layer"))
        return 1
    for factor in args.factors.split(","):
        print("loaded parasitics: %s_%s.spef, couplings to stand-in nets grounded and counted %s times" % (
            args.out_prefix, factor, factor))
    return 0


def read_summary(folder):
    summary = {}
    with open(os.path.join(folder, "summary.tsv")) as handle:
        for line in handle:
            key, value = line.rstrip("\n").split("\t")
            summary[key] = value
    return summary


def read_arrivals(folder):
    arrivals = {}
    with open(os.path.join(folder, "arrivals.tsv")) as handle:
        for line in handle:
            pin, value = line.rstrip("\n").split("\t")
            arrivals[pin] = float(value)
    if not arrivals:
        raise Unreadable("%s/arrivals.tsv is empty" % folder)
    return arrivals


def spread(args):
    """Late clock arrival at every register clock pin with the couplings counted twice, less that with none."""
    none, twice = read_arrivals(args.none), read_arrivals(args.twice)
    if set(none) != set(twice):
        raise Unreadable("the two cases time different clock pins")
    values = sorted(twice[pin] - none[pin] for pin in none)
    with open(args.out, "w") as handle:
        for pin in sorted(none):
            handle.write("%s\t%.3f\n" % (pin, twice[pin] - none[pin]))
    print("clock spread: %d clock pins, %.1f to %.1f ps, median %.1f ps" % (
        len(values), values[0], values[-1], values[len(values) // 2]))
    return 0


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def seam_margin(path):
    """Least hold margin over the links of a seam report."""
    margins = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 11 and words[0] != "link":
                margins.append((float(words[7]), words[0], float(words[3]), float(words[6])))
    if not margins:
        raise Unreadable("%s lists no link" % path)
    return min(margins)


def compare(args):
    """Every figure of the loaded view against its target."""
    folder = args.folder
    cases = {name: read_summary(os.path.join(folder, name)) for name in (
        "slow_func_bare", "fast_func_bare", "fast_shift_bare", "slow_func_quiet", "slow_shift_quiet",
        "fast_func_quiet", "fast_shift_quiet", "slow_none", "slow_twice", "slow_func_switching",
        "slow_shift_switching", "fast_func_hold", "fast_shift_hold")}
    seam_hold = seam_margin(os.path.join(folder, "seam_hold.txt"))
    spread_path = os.path.join(folder, "spread_slow.tsv")
    if not os.path.exists(spread_path):
        raise Unreadable("no %s" % spread_path)
    with open(spread_path) as handle:
        spreads = sorted(float(line.split("\t")[1]) for line in handle if line.strip())
    if not spreads:
        raise Unreadable("%s is empty" % spread_path)
    seam_setup = os.path.join(folder, "seam_switching.txt")
    if not os.path.exists(seam_setup):
        raise Unreadable("no %s" % seam_setup)

    def figure(case, key):
        if key not in cases[case]:
            raise Unreadable("%s has no %s" % (case, key))
        return float(cases[case][key])

    rows = [
        ("clk insertion, slow, couplings twice (ps)", figure("slow_twice", "insertion"), "<=", 350.0, "array_wire_insertion"),
        ("clk skew, slow, couplings twice (ps)", figure("slow_twice", "skew"), "<=", 80.0, "array_wire_skew"),
        ("clk skew, slow, latest twice to earliest none (ps)",
         figure("slow_twice", "insertion") - figure("slow_none", "earliest"), "<=", 80.0, "array_wire_skew"),
        ("setup, slow, func, switching (ps)", figure("slow_func_switching", "setup"), ">=", 0.0, "array_wire_setup_func"),
        ("setup, slow, shift, switching (ps)", figure("slow_shift_switching", "setup"), ">=", 0.0, "array_wire_setup_shift"),
        ("hold, fast, func, bare (ps)", figure("fast_func_bare", "hold"), ">=", 0.0, "array_wire_hold_bare"),
        ("hold, fast, shift, bare (ps)", figure("fast_shift_bare", "hold"), ">=", 0.0, "array_wire_hold_bare"),
        ("hold, fast, func, hold case (ps)", figure("fast_func_hold", "hold"), ">=", 0.0, "array_wire_hold_func"),
        ("hold, fast, shift, hold case (ps)", figure("fast_shift_hold", "hold"), ">=", 0.0, "array_wire_hold_shift"),
        ("seam hold margin, hold case, %s (ps)" % seam_hold[1], seam_hold[0], ">=", 0.0, "array_wire_seam_hold"),
        # release 1.1's spread behind the shields (run F6)
        ("clk spread, slow, twice less none, median (ps)", spreads[len(spreads) // 2], "<=", 4.4,
         "array_wire_clock_spread"),
        ("clk spread, slow, twice less none, largest (ps)", spreads[-1], "<=", 14.2, "array_wire_clock_spread"),
    ]
    shown = [
        ("clk insertion, slow, bare (ps)", figure("slow_func_bare", "insertion")),
        ("clk insertion, slow, couplings once (ps)", figure("slow_func_quiet", "insertion")),
        ("clk insertion, slow, couplings none (ps)", figure("slow_none", "insertion")),
        ("setup, slow, func, bare (ps)", figure("slow_func_bare", "setup")),
        ("setup, slow, func, quiet (ps)", figure("slow_func_quiet", "setup")),
        ("setup, slow, shift, quiet (ps)", figure("slow_shift_quiet", "setup")),
        ("hold, fast, func, quiet (ps)", figure("fast_func_quiet", "hold")),
        ("hold, fast, shift, quiet (ps)", figure("fast_shift_quiet", "hold")),
    ]
    listed = pending_keys(args.pending)
    print("%-48s %10s  %s" % ("figure", "value", "target"))
    for label, value in shown:
        print("%-48s %10.1f" % (label, value))
    misses = []
    expected = []
    for label, value, sense, target, key in rows:
        met = value <= target if sense == "<=" else value >= target
        verdict = "met" if met else ("missed, listed as pending (%s)" % key if key in listed else "MISSED")
        print("%-48s %10.1f  %s %g  %s" % (label, value, sense, target, verdict))
        if not met:
            (expected if key in listed else misses).append(label)
    for case in ("slow_func_switching", "slow_shift_switching", "fast_func_hold", "fast_shift_hold"):
        check = "setup" if case.startswith("slow") else "hold"
        print("worst %s, %s: %s from %s" % (check, case, cases[case]["%s_endpoint" % check],
                                            cases[case]["%s_startpoint" % check]))
    if misses:
        print("array wire timing: FAIL (%d targets missed: %s)" % (len(misses), "; ".join(misses)))
        return 1
    print("array wire timing: PASS (%d targets met%s)" % (
        len(rows) - len(expected), ", %d missed and listed as pending" % len(expected) if expected else ""))
    return 0


def drc(args):
    """Violations of the router's rule check on the loaded view that involve a stand-in wire."""
    with open(args.report) as handle:
        text = handle.read()
    entries = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?) on Layer (\S+)", text)
    if "violation type" in text and len(entries) != text.count("violation type"):
        raise Unreadable("%s: %d violations, %d understood" % (args.report, text.count("violation type"), len(entries)))
    own = 0
    against = []
    block = 0
    for kind, sources, box, layer in entries:
        names = sources.split()
        standin = [name for name in names if name.startswith("net:" + STANDIN_PREFIX)]
        others = [name for name in names if not name.startswith("net:" + STANDIN_PREFIX)]
        if not standin:
            block += 1
        elif all(name.startswith("obstruction") for name in others):
            own += 1
        else:
            against.append((kind, sources, box, layer))
    print("loaded view rule check: %d violations, %d of a stand-in wire with its own reserved-track blockage, "
          "%d of the block alone, %d of a stand-in wire against the block" % (len(entries), own, block, len(against)))
    for kind, sources, box, layer in against[:SHOWN]:
        print("  %s: %s at %s on %s" % (kind, sources, box, layer))
    if against:
        print("array wire geometry: FAIL (%d rule violations between a stand-in wire and the block)" % len(against))
        return 1
    print("array wire geometry: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wire_parser = commands.add_parser("wire")
    wire_parser.add_argument("def_file")
    wire_parser.add_argument("out_def")
    scale_parser = commands.add_parser("scale")
    scale_parser.add_argument("loaded_spef")
    scale_parser.add_argument("out_prefix")
    scale_parser.add_argument("--factors", default="0,1,2")
    drc_parser = commands.add_parser("drc")
    drc_parser.add_argument("report")
    spread_parser = commands.add_parser("spread")
    spread_parser.add_argument("none")
    spread_parser.add_argument("twice")
    spread_parser.add_argument("out")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("folder")
    compare_parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    return {"wire": wire, "scale": scale, "drc": drc, "spread": spread, "compare": compare}[args.command](args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, Fault, OSError, KeyError, IndexError, ValueError) as error:
        print("array wires: cannot run: %s" % error)
        sys.exit(2)
