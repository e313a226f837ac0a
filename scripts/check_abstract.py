import argparse
import re
import subprocess
import sys

ARRAY_REACHED = re.compile(r"^(proc_.*|clk|pclk|rst_n|presetn|apb_.*|scan_en|scan_in.*|scan_out.*)$")
SHOWN = 5


class Unreadable(Exception):
    pass


def settings(path):
    script = f"source {path}\nputs [list $tech_lef $reserved_layers $reserved_track_step]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"{path}: {result.stderr.strip()}")
    match = re.fullmatch(r"(\S+) \{?([^}]*)\}? (\d+)\s*", result.stdout)
    if not match:
        raise Unreadable(f"{path}: tech_lef, reserved_layers or reserved_track_step not set")
    return match.group(1), match.group(2).split(), int(match.group(3))


def tech_layers(path):
    """Routing layers in stack order with direction, width and the plain spacing, in nm."""
    with open(path) as handle:
        text = re.sub(r'"[^"]*"', " ", handle.read(), flags=re.S)
    text = re.sub(r"#[^\n]*", "", text)
    layers = []
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        if not re.search(r"\bTYPE ROUTING\s*;", body):
            continue
        direction = re.search(r"\bDIRECTION (\S+)\s*;", body)
        width = re.search(r"^\s*WIDTH ([0-9.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING ([0-9.]+)\s*;", body, re.M)
        layers.append({"name": name, "direction": direction.group(1) if direction else None,
                       "width": round(float(width.group(1)) * 1000) if width else None,
                       "spacing": round(float(spacing.group(1)) * 1000) if spacing else None})
    if not layers:
        raise Unreadable(f"{path}: no routing layer")
    return layers


def def_tracks(path):
    """Die and track grids from the header of the routed DEF."""
    die = None
    grids = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"] and words[3] != "1000":
                raise Unreadable(f"{path}: units of {words[3]} per micron")
            if words[:1] == ["DIEAREA"]:
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            if words[:1] == ["TRACKS"]:
                grids.append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8:-1]))
            if words[:1] == ["COMPONENTS"]:
                break
    if die is None or not grids:
        raise Unreadable(f"{path}: no DIEAREA or TRACKS")
    return die, grids


def nm(word):
    value = float(word) * 1000
    if abs(value - round(value)) > 1e-6:
        raise Unreadable(f"coordinate {word} is off the 1 nm grid")
    return round(value)


def read_abstract(path):
    """Macro size, pins (direction, use, shapes) and obstructions of a one-macro abstract."""
    with open(path) as handle:
        statements = [(number, line.split()) for number, line in enumerate(handle, 1) if line.strip()]
    macro = {"pins": {}, "obs": []}
    pin = None
    name = None
    layer = None
    where = "top"
    for number, words in statements:
        head = words[0]
        closed = words[-1] == ";"
        if where == "top" and head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed:
            continue
        if where == "top" and head == "MACRO" and len(words) == 2:
            macro["name"] = words[1]
            where = "macro"
        elif where == "top" and words == ["END", "LIBRARY"]:
            where = "done"
        elif where == "macro" and head in ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY") and closed:
            macro[head.lower()] = words[1:-1]
        elif where == "macro" and head == "SIZE" and len(words) == 5 and words[2] == "BY":
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif where == "macro" and head == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise Unreadable(f"{path}:{number}: pin {words[1]} given twice")
            name = words[1]
            pin = macro["pins"][name] = {"shapes": []}
            where = "pin"
        elif where == "pin" and head in ("DIRECTION", "USE", "SHAPE") and len(words) == 3:
            pin[head.lower()] = words[1]
        elif where == "pin" and words == ["PORT"]:
            where = "port"
        elif where in ("port", "obs") and head == "LAYER" and len(words) == 3:
            layer = words[1]
        elif where in ("port", "obs") and head == "RECT" and len(words) == 6 and layer:
            rect = tuple(nm(word) for word in words[1:5])
            if rect[0] >= rect[2] or rect[1] >= rect[3]:
                raise Unreadable(f"{path}:{number}: empty or reversed RECT")
            (pin["shapes"] if where == "port" else macro["obs"]).append((layer, rect))
        elif where == "port" and words == ["END"]:
            where, layer = "pin", None
        elif where == "pin" and words == ["END", name]:
            where = "macro"
        elif where == "macro" and words == ["OBS"]:
            where = "obs"
        elif where == "obs" and words == ["END"]:
            where, layer = "macro", None
        elif where == "macro" and words == ["END", macro.get("name")]:
            where = "top"
        else:
            raise Unreadable(f"{path}:{number}: unexpected '{' '.join(words)}' in {where}")
    if where != "done" or "size" not in macro:
        raise Unreadable(f"{path}: incomplete abstract (ends in {where})")
    return macro


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(band, rects, axis):
    """Parts of a band along a track (axis X: a horizontal track) that no rectangle covers."""
    low, high = (1, 3) if axis == "X" else (0, 2)
    start, end = (0, 2) if axis == "X" else (1, 3)
    inside = [rect for rect in rects if overlap(rect, band)]
    cuts = sorted({band[low], band[high]} | {rect[edge] for rect in inside for edge in (low, high)
                                             if band[low] < rect[edge] < band[high]})
    gaps = []
    for across_low, across_high in zip(cuts, cuts[1:]):
        spans = sorted((rect[start], rect[end]) for rect in inside
                       if rect[low] <= across_low and across_high <= rect[high])
        cursor = band[start]
        for begin, finish in spans:
            if begin > cursor:
                gaps.append((cursor, begin))
            cursor = max(cursor, finish)
        if cursor < band[end]:
            gaps.append((cursor, band[end]))
    return gaps


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and right <= rect[2])
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description="reserved tracks and array-reached pins of the abstract")
    parser.add_argument("lef")
    parser.add_argument("def_file", help="routed DEF, for the die and the track grids")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    tech_lef, reserved_names, step = settings(args.settings)
    layers = tech_layers(tech_lef)
    names = [layer["name"] for layer in layers]
    die, grids = def_tracks(args.def_file)
    macro = read_abstract(args.lef)
    faults = {}

    def fault(kind, text):
        faults.setdefault(kind, []).append(text)

    if macro["size"] != (die[2] - die[0], die[3] - die[1]) or macro.get("class") != ["BLOCK"]:
        fault("macro", f"SIZE {macro['size']} or CLASS {macro.get('class')} is not the die as a BLOCK")
    obs = {}
    for layer, rect in macro["obs"]:
        obs.setdefault(layer, []).append(rect)
    shapes = {}
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            fault("pins", f"{name} has no shape")
        for layer, rect in pin["shapes"]:
            shapes.setdefault(layer, []).append((name, rect))
    for supply in ("VDD", "VSS"):
        if supply not in macro["pins"] or macro["pins"][supply].get("use") not in ("POWER", "GROUND"):
            fault("pins", f"no supply pin {supply}")

    # obstructions off the pins
    for layer, pins in shapes.items():
        for name, rect in pins:
            for blocked in obs.get(layer, []):
                if overlap(rect, blocked):
                    fault("pin obstructed", f"{name} on {layer} under obstruction {blocked}")

    # lower layers closed but for the pins
    lowest_reserved = min(names.index(name) for name in reserved_names)
    for layer in names[:lowest_reserved]:
        rects = obs.get(layer, []) + [rect for _, rect in shapes.get(layer, [])]
        area = union_area([rect for rect in rects if overlap(rect, die)])
        if area != (die[2] - die[0]) * (die[3] - die[1]):
            fault("lower layer open", f"{layer}: {(die[2] - die[0]) * (die[3] - die[1]) - area} nm2 open")

    # reserved layers
    reserved = {}
    for name in reserved_names:
        layer = layers[names.index(name)]
        if layer["width"] is None or layer["spacing"] is None or layer["direction"] is None:
            raise Unreadable(f"{tech_lef}: {name} has no single WIDTH, SPACING or DIRECTION")
        axis = "Y" if layer["direction"] == "HORIZONTAL" else "X"
        matching = [grid for grid in grids if grid[0] == axis and name in grid[4]]
        if len(matching) != 1:
            raise Unreadable(f"{args.def_file}: {len(matching)} {axis} track grids on {name}")
        _, origin, count, pitch, _ = matching[0]
        half = layer["width"] // 2
        clear = half + layer["spacing"]
        open_rects = obs.get(name, [])
        allowed = open_rects + [rect for pin, rect in shapes.get(name, []) if ARRAY_REACHED.match(pin)]
        reserved[name] = (axis, origin, count, pitch, half)
        for index in range(count):
            centre = origin + index * pitch
            if index % step == 0:
                keep = (die[0], centre - clear, die[2], centre + clear) if axis == "Y" else \
                    (centre - clear, die[1], centre + clear, die[3])
                for rect in open_rects:
                    if overlap(rect, keep):
                        fault("reserved track obstructed", f"{name} track {index} at {centre} nm by {rect}")
                for pin, rect in shapes.get(name, []):
                    if overlap(rect, keep):
                        fault("reserved track obstructed", f"{name} track {index} at {centre} nm by pin {pin}")
            else:
                band = (die[0], centre - half, die[2], centre + half) if axis == "Y" else \
                    (centre - half, die[1], centre + half, die[3])
                for gap in uncovered(band, allowed, "X" if axis == "Y" else "Y"):
                    fault("other track open", f"{name} track {index} at {centre} nm open from {gap[0]} to {gap[1]} nm")

    # array-reached pins on a reserved track of their own, on the layer above
    candidates = {}
    for name, pin in macro["pins"].items():
        if not ARRAY_REACHED.match(name):
            continue
        found = set()
        for layer, rect in pin["shapes"]:
            if layer not in names or names.index(layer) + 1 >= len(names):
                continue
            above = names[names.index(layer) + 1]
            if above not in reserved:
                continue
            axis, origin, count, pitch, half = reserved[above]
            low, high = (rect[1], rect[3]) if axis == "Y" else (rect[0], rect[2])
            for index in range(0, count, step):
                centre = origin + index * pitch
                if low <= centre - half and centre + half <= high:
                    found.add((above, index))
        candidates[name] = sorted(found)
    owner = {}

    def claim(name, seen):
        for track in candidates[name]:
            if track not in seen:
                seen.add(track)
                if track not in owner or claim(owner[track], seen):
                    owner[track] = name
                    return True
        return False

    sys.setrecursionlimit(10000)
    for name in sorted(candidates, key=lambda name: (len(candidates[name]), name)):
        if not candidates[name]:
            fault("pin without a reserved track above", f"{name}: no reserved track on the layer above crosses it")
        elif not claim(name, set()):
            fault("pin without a track of its own", f"{name}: its reserved tracks {candidates[name]} reach other pins")
    if not candidates:
        fault("pins", "no array-reached pin")

    print(f"abstract check: {args.lef}: {len(macro['pins'])} pins, {len(candidates)} reached from the array, "
          f"{len(macro['obs'])} obstruction rectangles")
    for kind, texts in faults.items():
        print(f"FAIL {kind}: {len(texts)}")
        for text in texts[:SHOWN]:
            print(f"  {text}")
        if len(texts) > SHOWN:
            print(f"  and {len(texts) - SHOWN} more")
    if faults:
        sys.exit(1)
    print("abstract check: pass")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"abstract check: cannot run: {error}", file=sys.stderr)
        sys.exit(1)
