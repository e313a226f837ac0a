import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("clk", "pclk")
CLOCK_LAYERS = ("M6", "M7")
CLOCK_SHARE_LIMIT = 0.90
RESERVED_LAYERS = ("M6", "M7")
RESERVED_STEP = 4
PADDING_MIN_SIGNAL_PINS = 6
PADDING_SITES = 1
CLOCK_GATE = re.compile(r"^ICGx")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Fault(Exception):
    pass


def read_lef(paths):
    """Pin directions and uses of every macro, layer widths and via shapes."""
    masters = {}
    widths = {}
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH ([0-9.]+)", match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            shapes = []
            for layer, body in re.findall(r"LAYER (\S+) ;\s*((?:\s*RECT[^;]*;)+)", match.group(2)):
                for rect in re.findall(r"RECT ([-0-9. ]+);", body):
                    shapes.append((layer, [float(value) for value in rect.split()]))
            vias[match.group(1)] = shapes
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\S+)", pin.group(2))
                use = re.search(r"USE (\S+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            kind = re.search(r"CLASS (\S+)", body)
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters, widths, vias


def def_statements(text, section):
    match = re.search(r"^%s \d+ ;\s*\n(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        raise Fault("no %s section" % section)
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def parse_routing(statement):
    """Wire segments (layer, points, width), patches (layer, rect) and vias (name, x, y) of a net."""
    segments = []
    rects = []
    vias = []
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    parts = []
    for token in tokens:
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            parts.append([])
        elif parts:
            parts[-1].append(token)
    for part in parts:
        layer = part[0]
        width = None
        points = []
        index = 1
        if index < len(part) and re.match(r"^\d+$", part[index]):
            width = int(part[index])
            index += 1
        while index < len(part):
            token = part[index]
            if token == "(":
                end = part.index(")", index)
                values = part[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
            elif token == "RECT":
                end = part.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in part[index + 2:end])
                x, y = points[-1]
                rects.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                index = end + 1
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("TAPERRULE", "MASK", "STYLE"):
                index += 2
            elif token == "+":
                if index + 1 < len(part) and part[index + 1] == "SHAPE":
                    index += 3
                else:
                    break
            else:
                vias.append((token, points[-1][0], points[-1][1]))
                index += 1
        if len(points) > 1:
            segments.append((layer, points, width))
    return segments, rects, vias


def segment_length(points):
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters, widths, via_shapes = read_lef(
        [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        + [os.path.join(platform, "fakeram_256x64.lef")])

    with open(args.def_file) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]

    # design vias defined in the DEF
    vias_section = re.search(r"^VIAS \d+ ;\s*\n(.*?)^END VIAS", text, re.M | re.S)
    if vias_section:
        for statement in vias_section.group(1).split(";"):
            name = re.match(r"\s*- (\S+)", statement)
            if not name:
                continue
            shapes = []
            for layer, *rect in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes.append((layer, [int(value) / dbu for value in rect]))
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
            if shapes:
                via_shapes[name.group(1)] = shapes
            elif layers:
                via_shapes[name.group(1)] = list(layers.groups())

    # components
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

    # nets and their pins
    nets = {}
    pin_net = {}
    routing = {}
    for section in ("NETS", "SPECIALNETS"):
        for statement in def_statements(text, section):
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            if section == "NETS":
                nets[name] = connections
                for instance, pin in connections:
                    pin_net[(instance, pin)] = name
            routing[(section, name)] = parse_routing(statement)

    failures = []

    # clock layers
    def output_net(instance, input_pin):
        master = components[instance][0]
        for pin, (direction, use) in masters[master]["pins"].items():
            if direction == "OUTPUT" and use not in ("POWER", "GROUND"):
                return pin_net.get((instance, pin))
        return None

    upper = set()
    leaf = set()
    for port in CLOCK_PORTS:
        start = pin_net.get(("PIN", port))
        if start is None:
            raise Fault("no net on port %s" % port)
        queue = [start]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks = False
            for instance, pin in nets[net]:
                if instance == "PIN" or instance not in components:
                    continue
                master = components[instance][0]
                direction = masters[master]["pins"].get(pin, ("INPUT", ""))[0]
                if direction != "INPUT":
                    continue
                if masters[master]["class"].startswith("BLOCK"):
                    sinks = True
                elif CLOCK_GATE.match(master):
                    if pin == "CLK":
                        queue.append(output_net(instance, pin))
                elif REPEATER.match(master):
                    queue.append(output_net(instance, pin))
                else:
                    sinks = True
            (leaf if sinks else upper).add(net)
            queue = [net for net in queue if net]

    length = defaultdict(int)
    for net in upper:
        for layer, points, width in routing[("NETS", net)][0]:
            length[layer] += segment_length(points)
    total = sum(length.values())
    if not upper or total == 0:
        raise Fault("no routed clock net above the leaf level")
    share = sum(length[layer] for layer in CLOCK_LAYERS) / total
    print("clock layers: %d nets above the leaf level, %d leaf nets, %.1f um of wire" % (len(upper), len(leaf), total / dbu))
    for layer in sorted(length):
        print("  %s %.1f um (%.1f%%)" % (layer, length[layer] / dbu, 100.0 * length[layer] / total))
    verdict = "met" if share >= CLOCK_SHARE_LIMIT else "missed"
    print("clock layers: %.1f%% on %s against %.0f%%: %s" % (100 * share, " and ".join(CLOCK_LAYERS), 100 * CLOCK_SHARE_LIMIT, verdict))
    if verdict == "missed":
        failures.append("clock layer share %.1f%%" % (100 * share))

    # padding
    site = 0.054
    rows = defaultdict(list)
    for instance, (master, x, y) in components.items():
        info = masters.get(master)
        if info is None or not info["class"].startswith("CORE"):
            continue
        if FILL.match(master):
            continue
        signal_pins = sum(1 for direction, use in info["pins"].values() if use not in ("POWER", "GROUND"))
        padded = signal_pins >= PADDING_MIN_SIGNAL_PINS
        rows[y].append((x, x + round(info["width"] * dbu), padded, instance))
    site_dbu = round(site * dbu)
    qualifying = 0
    unpadded = []
    for y, cells in rows.items():
        cells.sort()
        for index, (x1, x2, padded, instance) in enumerate(cells):
            if not padded:
                continue
            qualifying += 1
            if index > 0:
                left = cells[index - 1]
                need = site_dbu * (PADDING_SITES + (PADDING_SITES if left[2] else 0))
                if x1 - left[1] < need:
                    unpadded.append((instance, "left", left[3], (x1 - left[1]) / dbu))
            if index + 1 < len(cells):
                right = cells[index + 1]
                need = site_dbu * (PADDING_SITES + (PADDING_SITES if right[2] else 0))
                if right[0] - x2 < need:
                    unpadded.append((instance, "right", right[3], (right[0] - x2) / dbu))
    print("padding: %d cells with %d or more signal pins, %d sides short of %d site" % (
        qualifying, PADDING_MIN_SIGNAL_PINS, len(unpadded), PADDING_SITES))
    for instance, side, neighbour, gap in unpadded[:20]:
        print("  %s %s side %.3f um from %s" % (instance, side, gap, neighbour))
    if qualifying == 0:
        raise Fault("no cell qualifies for padding")
    if unpadded:
        failures.append("%d unpadded sides" % len(unpadded))

    # reserved tracks
    reserved = {}
    for layer in RESERVED_LAYERS:
        horizontal = re.search(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER %s ;" % layer, text, re.M)
        vertical = re.search(r"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER %s ;" % layer, text, re.M)
        pattern = horizontal if layer == "M6" else vertical
        origin, count, step = (int(value) for value in pattern.groups())
        reserved[layer] = (layer == "M6", origin, RESERVED_STEP * step, round(widths[layer] * dbu))

    def on_reserved(layer, x1, y1, x2, y2):
        horizontal, origin, pitch, width = reserved[layer]
        low, high = (y1, y2) if horizontal else (x1, x2)
        first = math.ceil((low - width / 2 - origin) / pitch)
        return origin + first * pitch - width / 2 < high

    hits = []
    shapes = 0
    for (section, net), (segments, rects, vias) in routing.items():
        for layer, points, width in segments:
            if layer not in reserved:
                continue
            half = round((width if width is not None else widths[layer] * dbu) / 2)
            for a, b in zip(points, points[1:]):
                shapes += 1
                x1, x2 = sorted((a[0], b[0]))
                y1, y2 = sorted((a[1], b[1]))
                if on_reserved(layer, x1 - half, y1 - half, x2 + half, y2 + half):
                    hits.append((net, layer, a, b))
        for layer, rect in rects:
            if layer in reserved:
                shapes += 1
                if on_reserved(layer, *rect):
                    hits.append((net, layer + " patch", rect[:2], rect[2:]))
        for name, x, y in vias:
            if name not in via_shapes:
                raise Fault("via %s is defined nowhere" % name)
            if isinstance(via_shapes[name][0], str):
                if set(via_shapes[name]) & set(reserved):
                    raise Fault("via %s on %s has no shapes to check" % (name, via_shapes[name]))
                continue
            for layer, rect in via_shapes[name]:
                if layer not in reserved:
                    continue
                shapes += 1
                x1, y1, x2, y2 = (round(value * dbu) for value in rect)
                if on_reserved(layer, x + x1, y + y1, x + x2, y + y2):
                    hits.append((net, layer + " via " + name, (x, y), (x, y)))
    print("reserved tracks: %d wire and via shapes on %s checked, %d on a reserved track" % (
        shapes, " and ".join(RESERVED_LAYERS), len(hits)))
    for net, layer, a, b in hits[:20]:
        print("  %s %s (%.3f %.3f) (%.3f %.3f)" % (net, layer, a[0] / dbu, a[1] / dbu, b[0] / dbu, b[1] / dbu))
    if shapes == 0:
        raise Fault("no wire on %s to check" % " or ".join(RESERVED_LAYERS))
    if hits:
        failures.append("%d shapes on reserved tracks" % len(hits))

    if failures:
        print("layer report: FAIL (%s)" % ", ".join(failures))
        return 1
    print("layer report: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Fault, KeyError, AttributeError, ValueError) as error:
        print("layer report: cannot run: %r" % error)
        sys.exit(2)
