import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

from layer_report import Fault, def_statements, read_lef

SHOWN = 20
WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SHIELD_LAYERS = ("M6", "M7")
SHIELD_SHORTEST = 1000
SUPPLIES = ("VDD", "VSS")
PLURALS = {"wire": "wire runs", "via": "vias", "patch": "patches", "rect": "rectangles", "polygon": "polygons"}


def flow_settings(settings, clock_procs):
    """LEF files and the clock tree's rule, as the layout scripts set them."""
    script = "source %s\nsource %s\nputs [join [concat $tech_lef $cell_lefs $macro_lefs]]\n" \
        "puts $clock_gate_pattern\nputs $clock_repeater_pattern\nputs [join $clock_ports]\n" % (settings, clock_procs)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 4:
        raise Fault("%s and %s: %s" % (settings, clock_procs, result.stderr.strip() or result.stdout.strip()))
    return lines[0].split(), re.compile(lines[1]), re.compile(lines[2]), lines[3].split()


def parse_wiring(statement, special):
    """Wires (layer, width, taper, points), vias, patches and the rule of one net statement."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    shapes = []
    path = None
    index = 0

    def values_at(start):
        end = tokens.index(")", start)
        return tokens[start + 1:end], end + 1

    def close():
        if path and len(path["points"]) > 1:
            shapes.append(("wire", (path["layer"], path["width"], path["taper"], path["points"])))

    def start(at):
        layer = tokens[at]
        width = int(tokens[at + 1]) if special else None
        return {"layer": layer, "width": width, "taper": False, "points": [], "via": False}, \
            at + (2 if special else 1)

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in WIRE_STATUS:
                close()
                path, index = start(index + 2)
            elif path is not None and keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif keyword == "RECT":
                close()
                path = None
                layer = tokens[index + 2]
                first, index = values_at(tokens.index("(", index))
                second, index = values_at(index)
                shapes.append(("rect", (layer,) + tuple(int(value) for value in first + second)))
            elif keyword in ("POLYGON", "VIA"):
                close()
                path = None
                end = index + 2
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                shapes.append((keyword.lower(), tuple(tokens[index + 2:end])))
                index = end
            else:
                close()
                path = None
                if keyword == "NONDEFAULTRULE":
                    shapes.append(("rule", tokens[index + 2]))
                index += 2
        elif path is None:
            index += 1
        elif token == "NEW":
            close()
            path, index = start(index + 1)
        elif token == "TAPER":
            path["taper"] = True
            index += 1
        elif token in ("TAPERRULE", "MASK", "STYLE"):
            index += 2
        elif token == "(":
            if path["via"]:
                raise Fault("a wire goes on after a via")
            values, index = values_at(index)
            if len(values) not in (2, 3):
                raise Fault("point ( %s )" % " ".join(values))
            last = path["points"][-1] if path["points"] else None
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            path["points"].append((x, y, int(values[2]) if len(values) == 3 else None))
        elif token == "RECT":
            values, index = values_at(index + 1)
            if len(values) != 4 or not path["points"]:
                raise Fault("patch RECT ( %s )" % " ".join(values))
            x, y = path["points"][-1][:2]
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            shapes.append(("patch", (path["layer"], x + dx1, y + dy1, x + dx2, y + dy2)))
        elif token == "VIRTUAL":
            close()
            values, index = values_at(index + 1)
            path["points"] = [(int(values[0]), int(values[1]), None)]
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if not path["points"]:
                raise Fault("via %s without a point" % token)
            x, y = path["points"][-1][:2]
            index += 1
            orient = "N"
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            array = ()
            if tokens[index:index + 1] == ["DO"]:
                array = tuple(tokens[index + 1:index + 7])
                index += 7
            shapes.append(("via", (token, x, y, orient) + array))
            close()
            path["points"] = path["points"][-1:]
            path["via"] = True
        else:
            raise Fault("unread word %s" % token)
    close()
    return shapes


def rectangles(layer, width, points, special):
    """A regular wire reaches half its width past each point, a special one not at all."""
    rects = []
    half = width // 2
    default = 0 if special else half
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        e1 = default if e1 is None else e1
        e2 = default if e2 is None else e2
        if y1 == y2:
            (low, reach_low), (high, reach_high) = sorted([(x1, e1), (x2, e2)])
            rects.append(("H", y1, low - reach_low, high + reach_high))
        elif x1 == x2:
            (low, reach_low), (high, reach_high) = sorted([(y1, e1), (y2, e2)])
            rects.append(("V", x1, low - reach_low, high + reach_high))
        else:
            raise Fault("diagonal %s wire" % layer)
    return rects


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(interval) for interval in merged]


class Design:
    def __init__(self, path, masters, widths):
        self.path = path
        self.name = os.path.basename(path)
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units or units.group(1) != "1000":
            raise Fault("%s: units are not 1000 per micron" % path)
        self.masters = masters
        self.widths = {layer: round(width * 1000) for layer, width in widths.items()}
        self.cache = {}

        # wire widths of the clock rule
        self.rules = {}
        section = re.search(r"^NONDEFAULTRULES \d+ ;\s*\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
        if section:
            for statement in section.group(1).split(";"):
                name = re.match(r"\s*- (\S+)", statement)
                if name:
                    self.rules[name.group(1)] = {layer: int(width) for layer, width in
                                                 re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}

        # cells and their places
        self.components = {}
        for statement in def_statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            self.components[words[1]] = (words[2],) + (place.groups() if place else ("unplaced",))

        # connections and wiring
        self.nets = {}
        self.pin_net = {}
        self.routing = defaultdict(list)
        for statement in def_statements(text, "NETS"):
            head = statement.split("+", 1)[0]
            name = head.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            self.nets[name] = connections
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = name
            self.routing[name].append((statement, False))
        self.special = set()
        for statement in def_statements(text, "SPECIALNETS"):
            name = statement.split()[1]
            if name not in SUPPLIES:
                self.special.add(name)
                self.routing[name].append((statement, True))

    def output_net(self, instance):
        master = self.components[instance][0]
        for pin, (direction, use) in self.masters[master]["pins"].items():
            if direction == "OUTPUT" and use not in ("POWER", "GROUND"):
                return self.pin_net.get((instance, pin))
        return None

    def clock_tree(self, port, gate, repeater):
        """Nets of one clock from its port: upper when they drive only repeaters and gates, else leaf."""
        start = self.pin_net.get(("PIN", port))
        if start is None:
            raise Fault("%s: no net on port %s" % (self.path, port))
        found = {}
        queue = [start]
        while queue:
            net = queue.pop(0)
            if net is None or net in found:
                continue
            kind = "upper"
            driver = None
            for instance, pin in self.nets[net]:
                if instance == "PIN":
                    continue
                if instance not in self.components:
                    raise Fault("%s: net %s names no component %s" % (self.path, net, instance))
                master = self.components[instance][0]
                if master not in self.masters:
                    raise Fault("%s: no LEF macro %s" % (self.path, master))
                if pin not in self.masters[master]["pins"]:
                    raise Fault("%s: %s has no pin %s" % (self.path, master, pin))
                direction, use = self.masters[master]["pins"][pin]
                if direction == "OUTPUT":
                    driver = instance
                elif direction != "INPUT":
                    continue
                elif self.masters[master]["class"].startswith("BLOCK"):
                    kind = "leaf"
                elif gate.search(master):
                    if use == "CLOCK":
                        queue.append(self.output_net(instance))
                elif repeater.search(master):
                    queue.append(self.output_net(instance))
                else:
                    kind = "leaf"
            found[net] = (kind, driver)
        return found

    def upper(self, gate, repeater, ports):
        nets = {}
        for port in ports:
            for net, (kind, driver) in self.clock_tree(port, gate, repeater).items():
                if kind == "upper":
                    nets[net] = (port, driver)
        if not nets:
            raise Fault("%s: no clock net above the leaf level" % self.path)
        return nets

    def driver(self, instance):
        return self.components.get(instance) if instance else None

    def shapes(self, net):
        """Wire runs merged along each track, vias and patches of a net, from both net sections."""
        if net in self.cache:
            return self.cache[net]
        wiring = []
        for statement, special in self.routing.get(net, []):
            try:
                wiring.extend((kind, shape, special) for kind, shape in parse_wiring(statement, special))
            except (Fault, ValueError, IndexError) as error:
                raise Fault("%s: net %s: %s" % (self.path, net, error))
        rule = None
        for kind, shape, _ in wiring:
            if kind == "rule":
                if shape not in self.rules:
                    raise Fault("%s: net %s has the unknown rule %s" % (self.path, net, shape))
                rule = self.rules[shape]
        runs = defaultdict(list)
        shapes = set()
        for kind, shape, special in wiring:
            if kind == "wire":
                layer, width, taper, points = shape
                if width is None:
                    width = self.widths[layer] if taper or rule is None else rule.get(layer, self.widths[layer])
                for direction, across, low, high in rectangles(layer, width, points, special):
                    runs[(layer, direction, width, across)].append((low, high))
            elif kind != "rule":
                shapes.add((kind,) + shape)
        for key, intervals in runs.items():
            for low, high in merge(intervals):
                shapes.add(("wire",) + key + (low, high))
        self.cache[net] = shapes
        return shapes


def describe(shape):
    kind = shape[0]
    if kind == "wire":
        layer, direction, width, across, low, high = shape[1:]
        ends = (low, across, high, across) if direction == "H" else (across, low, across, high)
        return "%s wire (%.3f %.3f) (%.3f %.3f) width %d" % ((layer,) + tuple(value / 1000 for value in ends) + (width,))
    if kind == "via":
        orient = "" if shape[4] == "N" else " " + shape[4]
        return "via %s at (%.3f %.3f)%s%s" % (shape[1], shape[2] / 1000, shape[3] / 1000, orient,
                                             " DO " + " ".join(shape[5:]) if len(shape) > 5 else "")
    if kind in ("patch", "rect"):
        return "%s %s (%.3f %.3f) (%.3f %.3f)" % ((kind, shape[1]) + tuple(value / 1000 for value in shape[2:6]))
    return "%s %s" % (kind, " ".join(shape[1:]))


def pair(removed, added):
    """A removed and an added run that overlap on one track are one changed run."""
    changed = []
    left = sorted(added)
    for old in sorted(removed):
        if old[0] != "wire":
            continue
        for new in left:
            if new[0] == "wire" and new[1:5] == old[1:5] and new[5] < old[6] and old[5] < new[6]:
                changed.append((old, new))
                left.remove(new)
                break
    taken = {old for old, _ in changed}
    return changed, [shape for shape in sorted(removed) if shape not in taken], left


def difference(old, new, old_nets, new_nets):
    """Rows of what changed between two DEFs, on the nets above the leaf level of either."""
    rows = []
    nets = sorted(set(old_nets) | set(new_nets))
    for net in nets:
        if net not in new_nets:
            rows.append((net, "net", "no longer above the leaf level"))
        elif net not in old_nets:
            rows.append((net, "net", "now above the leaf level"))
        else:
            before = old.driver(old_nets[net][1])
            after = new.driver(new_nets[net][1])
            if before != after:
                rows.append((net, "driver", "%s moved or resized: %s to %s" % (
                    old_nets[net][1], " ".join(before or ()), " ".join(after or ()))))
        old_shapes = old.shapes(net)
        new_shapes = new.shapes(net)
        if old_shapes == new_shapes:
            continue
        changed, removed, added = pair(old_shapes - new_shapes, new_shapes - old_shapes)
        rows.extend((net, "changed", "%s to %s" % (describe(a), describe(b))) for a, b in changed)
        rows.extend((net, "removed", describe(shape)) for shape in removed)
        rows.extend((net, "added", describe(shape)) for shape in added)
    return rows, len(nets)


def summary(old, new, rows, compared):
    counts = defaultdict(int)
    for _, item, _ in rows:
        counts[item] += 1
    changed_nets = len({net for net, item, _ in rows if item != "driver"})
    print("clock shapes: %s against %s: %d of %d nets changed (%d wire runs changed, %d shapes removed, %d added), "
          "%d drivers moved or resized" % (new.name, old.name, changed_nets, compared, counts["changed"],
                                           counts["removed"], counts["added"], counts["driver"]))


def compare_shapes(args):
    for path in args.defs:
        if not os.path.exists(path):
            raise Fault("no %s" % path)
    if len(args.defs) < 2:
        raise Fault("give the DEF where the shields are laid and at least one later DEF")
    lefs, gate, repeater, ports = flow_settings(args.settings, args.clock_procs)
    masters, widths, _ = read_lef(lefs)

    # nets above the leaf level where the shields are laid
    reference = Design(args.defs[0], masters, widths)
    reference_nets = reference.upper(gate, repeater, ports)
    kinds = defaultdict(int)
    for net in reference_nets:
        for shape in reference.shapes(net):
            kinds[shape[0]] += 1
    if not kinds["wire"]:
        raise Fault("%s: the clock nets above the leaf level have no wire" % reference.path)
    by_port = defaultdict(int)
    for port, _ in reference_nets.values():
        by_port[port] += 1
    print("clock shapes: %s, %d nets above the leaf level (%s), %d shapes (%s)" % (
        reference.name, len(reference_nets), ", ".join("%s %d" % item for item in sorted(by_port.items())),
        sum(kinds.values()), ", ".join("%d %s" % (kinds[kind], PLURALS[kind]) for kind in sorted(kinds))))

    # each stage against the one before it
    table = []
    failed = []
    previous, previous_nets = reference, reference_nets
    for path in args.defs[1:]:
        design = Design(path, masters, widths)
        nets = design.upper(gate, repeater, ports)
        rows, compared = difference(previous, design, previous_nets, nets)
        summary(previous, design, rows, compared)
        table.extend((design.name, previous.name) + row for row in rows)
        fixed = sum(1 for net in reference_nets
                    if any(re.search(r"\+ FIXED\b", statement) for statement, _ in design.routing.get(net, [])))
        special = len(set(reference_nets) & design.special)
        if fixed or special:
            print("  %d nets held as fixed wiring, %d with special wiring" % (fixed, special))
        if rows:
            failed.append(design.name)
        if previous is not reference:
            previous.cache.clear()
        previous, previous_nets = design, nets

    # the final DEF against the reference
    rows, compared = difference(reference, previous, reference_nets, previous_nets)
    if len(args.defs) > 2:
        summary(reference, previous, rows, compared)
        table.extend((previous.name, reference.name) + row for row in rows)
    for net, item, text in rows[:SHOWN]:
        print("  %s %s %s" % (net, item, text))
    if len(rows) > SHOWN:
        print("  and %d more" % (len(rows) - SHOWN))

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("def\tagainst\tnet\tchange\tshape\n")
            for row in table:
                handle.write("\t".join(row) + "\n")
    if failed or rows:
        print("clock shapes: FAIL (changed in %s)" % ", ".join(failed or [previous.name]))
        return 1
    later = len(args.defs) - 1
    print("clock shapes: PASS (%d nets, %d shapes, %d DEF%s after the shields)" % (
        len(reference_nets), sum(kinds.values()), later, "" if later == 1 else "s"))
    return 0


SUMMARY = re.compile(r"^shields: (\d+) pieces, (\d+) um, (\d+) vias to the straps, "
                     r"(\d+) pieces without a strap left out$", re.M)
CAUSES = re.compile(r"^shields: left out: (\d+) um already shielded, (\d+) um with no free track, "
                    r"(\d+) pieces under 1 um \((\d+) um\), "
                    r"(\d+) pieces crossing no strap \((\d+) um\), (\d+) pieces with every tie blocked by a cut "
                    r"\((\d+) um\)$", re.M)
BOX = re.compile(r"^odb::dbSBox_create \$shield_wire \[\$shield_tech findLayer (\S+)\] "
                 r"(-?\d+) (-?\d+) (-?\d+) (-?\d+) STRIPE$")
TIE = re.compile(r"^odb::dbSBox_create \$shield_wire \[\$shield_tech findVia (\S+)\] (-?\d+) (-?\d+) STRIPE$")


def checkpoint_pieces(path):
    """Supply wires on the shield layers at least as long as a shield piece."""
    with open(path) as handle:
        text = handle.read()
    pieces = 0
    for statement in def_statements(text, "SPECIALNETS"):
        if statement.split()[1] not in SUPPLIES:
            continue
        for kind, shape in parse_wiring(statement, True):
            if kind != "wire" or shape[0] not in SHIELD_LAYERS:
                continue
            for (x1, y1, _), (x2, y2, _) in zip(shape[3], shape[3][1:]):
                if abs(x2 - x1) + abs(y2 - y1) >= SHIELD_SHORTEST:
                    pieces += 1
    return pieces


def stage_shields(folder, stage, script):
    """Pieces added and left out by one stage's shield script, from its log, script and DEFs."""
    if not script.endswith("shields"):
        raise Fault("shield script %s does not end in shields" % script)
    paths = [os.path.join(folder, name) for name in (
        stage + ".log", script + ".tcl", script[:-len("shields")] + "unshielded.def", stage + ".def")]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise Fault("no %s" % ", ".join(missing))
    log, tcl, before, after = paths

    with open(log) as handle:
        text = handle.read()
    summaries = SUMMARY.findall(text)
    causes = CAUSES.findall(text)
    if len(summaries) != 1 or len(causes) != 1:
        raise Fault("%s has %d shield summaries and %d cause lines, one each expected" % (
            log, len(summaries), len(causes)))
    pieces, length, ties, left_out = (int(value) for value in summaries[0])
    shielded, blocked, short, short_length, unstrapped, unstrapped_length, cut, cut_length = (
        int(value) for value in causes[0])
    if unstrapped + cut != left_out:
        raise Fault("%s: %d pieces without a strap, but %d crossing none and %d blocked by a cut" % (
            log, left_out, unstrapped, cut))

    boxes = {"M6": 0, "M7": 0}
    box_length = 0
    box_ties = 0
    with open(tcl) as handle:
        for line in handle:
            line = line.strip()
            box = BOX.match(line)
            if box:
                x1, y1, x2, y2 = (int(value) for value in box.groups()[1:])
                boxes[box.group(1)] = boxes.get(box.group(1), 0) + 1
                box_length += max(x2 - x1, y2 - y1)
            elif TIE.match(line):
                box_ties += 1
            elif line and not line.startswith("set "):
                raise Fault("%s: unread line %s" % (tcl, line))
    if (sum(boxes.values()), box_ties) != (pieces, ties) or abs(box_length / 1000 - length) > 1:
        raise Fault("%s says %d pieces, %d um and %d ties, %s holds %d, %.0f um and %d" % (
            log, pieces, length, ties, tcl, sum(boxes.values()), box_length / 1000, box_ties))

    landed = checkpoint_pieces(after) - checkpoint_pieces(before)
    return {"pieces": pieces, "M6": boxes["M6"], "M7": boxes["M7"], "um": length, "ties": ties, "landed": landed,
            "left": left_out + short, "shielded": shielded, "blocked": blocked, "short": (short, short_length),
            "unstrapped": (unstrapped, unstrapped_length), "cut": (cut, cut_length)}


def report_shields(args):
    failures = []
    rows = []
    for entry in args.stages:
        stage, _, script = entry.partition(":")
        try:
            found = stage_shields(args.dir, stage, script or stage + "_shields")
        except (Fault, OSError, ValueError) as error:
            failures.append("%s: %s" % (stage, error))
            continue
        if found["landed"] != found["pieces"]:
            failures.append("%s: %d pieces in the script, %d more in the checkpoint than before the stage" % (
                stage, found["pieces"], found["landed"]))
        rows.append((stage, found))

    print("stage\tadded\tM6\tM7\tum\tties\tleft out\talready shielded\tno free track\tunder 1 um\t"
          "no strap crossed\ttie blocked by a cut")
    for stage, found in rows:
        print("%s\t%d\t%d\t%d\t%d\t%d\t%d\t%d um\t%d um\t%d (%d um)\t%d (%d um)\t%d (%d um)" % (
            stage, found["pieces"], found["M6"], found["M7"], found["um"], found["ties"], found["left"],
            found["shielded"], found["blocked"], *found["short"], *found["unstrapped"], *found["cut"]))
    for failure in failures:
        print("  %s" % failure)
    if failures:
        print("clock shields: FAIL")
        return 1
    print("clock shields: PASS (%d stages, %d pieces added, %d left out)" % (
        len(rows), sum(found["pieces"] for _, found in rows), sum(found["left"] for _, found in rows)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    shapes = commands.add_parser("shapes")
    shapes.add_argument("defs", nargs="+")
    shapes.add_argument("--out")
    shapes.add_argument("--settings", default="flow/settings.tcl")
    shapes.add_argument("--clock-procs", default="flow/clock_procs.tcl")
    shields = commands.add_parser("shields")
    shields.add_argument("dir")
    shields.add_argument("stages", nargs="+")
    args = parser.parse_args()
    if args.command == "shapes":
        return compare_shapes(args)
    return report_shields(args)


if __name__ == "__main__":
    label = "clock shields" if sys.argv[1:2] == ["shields"] else "clock shapes"
    try:
        sys.exit(main())
    except (Fault, OSError, KeyError, ValueError, IndexError) as error:
        print("%s: cannot run: %s" % (label, error))
        sys.exit(2)
