import re
import subprocess

# pins that the array reaches from a reserved track of their own
ARRAY_REACHED = re.compile(r"^(proc_.*|clk|pclk|rst_n|presetn|apb_.*|scan_en|scan_in.*|scan_out.*)$")

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class LayoutError(Exception):
    pass


def flow_settings(names, settings="flow/settings.tcl"):
    """Values of the flow's settings, as tclsh sees them after sourcing the file."""
    script = f"source {settings}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise LayoutError(f"{settings}: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    missing = [name for name in names if name not in values]
    if missing:
        raise LayoutError(f"{settings} sets no {', '.join(missing)}")
    return values


def lef_statements(path):
    """Statements of a LEF file with comments and quoted strings taken out."""
    with open(path) as handle:
        text = handle.read()
    kept = []
    quoted = False
    comment = False
    for char in text:
        if comment:
            if char == "\n":
                comment = False
                kept.append(char)
        elif char == '"':
            quoted = not quoted
            kept.append(" ")
        elif quoted:
            continue
        elif char == "#":
            comment = True
        else:
            kept.append(char)
    statements = []
    for line in "".join(kept).split("\n"):
        statements.extend(part.split() for part in line.split(";"))
    return [words for words in statements if words]


def read_tech(path):
    """Routing layers in stack order, with direction, width, pitch and spacing (where it is one value) in microns."""
    layers = []
    current = None
    for words in lef_statements(path):
        if words[0] == "LAYER" and current is None and len(words) == 2:
            current = {"name": words[1]}
        elif current is not None and words[:2] == ["END", current["name"]]:
            if current.get("type") == "ROUTING":
                for key in ("direction", "width", "pitch"):
                    if key not in current:
                        raise LayoutError(f"{path}: layer {current['name']} has no {key.upper()}")
                layers.append(current)
            current = None
        elif current is not None:
            if words[0] == "TYPE":
                current["type"] = words[1]
            elif words[0] == "DIRECTION":
                current["direction"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                current["width"] = float(words[1])
            elif words[0] == "SPACING" and len(words) == 2 and "spacing" not in current:
                current["spacing"] = float(words[1])
            elif words[0] == "PITCH" and "pitch" not in current:
                current["pitch"] = float(words[1])
    if not layers:
        raise LayoutError(f"{path}: no routing layer")
    return layers


def def_statements(handle, end):
    """Statements of one DEF section, each as a list of words, up to END <end>."""
    words = []
    for line in handle:
        stripped = line.strip()
        if stripped == f"END {end}":
            return
        words.extend(stripped.split())
        if stripped.endswith(";"):
            yield words[:-1] if words[-1] == ";" else words[:-1] + [words[-1][:-1]]
            words = []
    raise LayoutError(f"DEF ends inside section {end}")


def parse_pin(words):
    """Name, direction, use and shapes (layer, x1, y1, x2, y2 in database units) of one DEF pin."""
    name = words[1]
    pin = {"name": name, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise LayoutError(f"pin {name}: unexpected '{word}'")
        keyword = words[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword != "NET":
                pin[keyword.lower()] = words[index + 2]
            index += 3
        elif keyword in ("SPECIAL", "PORT"):
            index += 2
        elif keyword == "LAYER":
            layer = words[index + 2]
            index += 3
            while words[index] != "(":
                index += 2
            x1, y1 = int(words[index + 1]), int(words[index + 2])
            x2, y2 = int(words[index + 5]), int(words[index + 6])
            pending.append((layer, x1, y1, x2, y2))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y = int(words[index + 3]), int(words[index + 4])
            orient = words[index + 6]
            if orient not in ORIENTATIONS:
                raise LayoutError(f"pin {name}: orientation {orient}")
            for layer, x1, y1, x2, y2 in pending:
                ax, ay = ORIENTATIONS[orient](x1, y1)
                bx, by = ORIENTATIONS[orient](x2, y2)
                pin["shapes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            pending = []
            index += 7
        else:
            raise LayoutError(f"pin {name}: '+ {keyword}' is not read")
    if pending:
        raise LayoutError(f"pin {name}: shapes without a placement")
    return pin


def special_wires(words, layer_name):
    """Rectangles of a special net's plain wires on one layer; a via or other form there is refused."""
    rects = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            layer = words[index + 1]
            if layer != layer_name:
                index += 1
                continue
            width = int(words[index + 2])
            index += 3
            while index < len(words) and words[index] != "(":
                index += 2 if words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE") else 1
            points = []
            while index < len(words) and words[index] == "(":
                x = words[index + 1]
                y = words[index + 2]
                if words[index + 3] != ")":
                    raise LayoutError(f"special wire on {layer_name} with an extension")
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
                index += 4
            if index < len(words) and words[index] not in ("NEW", "+"):
                raise LayoutError(f"special wire on {layer_name} ends in '{words[index]}'")
            if len(points) != 2 or points[0][0] != points[1][0] and points[0][1] != points[1][1]:
                raise LayoutError(f"special wire on {layer_name} is not one straight segment")
            (x1, y1), (x2, y2) = points
            half = width // 2
            if x1 == x2:
                rects.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            else:
                rects.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        elif words[index] == "RECT" and words[index + 1] == layer_name:
            raise LayoutError(f"special net RECT on {layer_name} is not read")
        else:
            index += 1
    return rects


def read_def(path):
    """Die, units, tracks, pins and the supply nets' straps on the layer of the supply pins."""
    design = {"tracks": [], "pins": [], "supply": {}}
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                if len(words) != 10:
                    raise LayoutError("DIEAREA is not a rectangle")
                design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "TRACKS":
                design["tracks"].append({"axis": words[1], "start": int(words[2]), "count": int(words[4]),
                                         "step": int(words[6]), "layers": words[8:-1]})
            elif words[0] == "PINS":
                sections.add("PINS")
                for statement in def_statements(handle, "PINS"):
                    design["pins"].append(parse_pin(statement))
            elif words[0] == "SPECIALNETS":
                sections.add("SPECIALNETS")
                supply_layers = {shape[0] for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")
                                 for shape in pin["shapes"]}
                if len(supply_layers) != 1:
                    raise LayoutError(f"{path}: supply pins on {sorted(supply_layers)}, expected one layer")
                supply_layer = design["supply_layer"] = supply_layers.pop()
                for statement in def_statements(handle, "SPECIALNETS"):
                    design["supply"][statement[1]] = special_wires(statement, supply_layer)
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                for line in handle:
                    if line.startswith(f"END {words[0]}"):
                        break
    for key in ("name", "dbu", "die"):
        if key not in design:
            raise LayoutError(f"{path}: no {key.upper()}")
    for section in ("PINS", "SPECIALNETS"):
        if section not in sections:
            raise LayoutError(f"{path}: no {section} section")
    return design


def reserved_tracks(design, tech_layers, reserved_layers, step):
    """Every track of each reserved layer: (index, centre, reserved) in database units, and the grid's axis."""
    tracks = {}
    for layer in tech_layers:
        if layer["name"] not in reserved_layers:
            continue
        axis = "Y" if layer["direction"] == "HORIZONTAL" else "X"
        grids = [grid for grid in design["tracks"] if grid["axis"] == axis and layer["name"] in grid["layers"]]
        if len(grids) != 1:
            raise LayoutError(f"{layer['name']}: {len(grids)} track grids along its direction, expected one")
        grid = grids[0]
        if grid["step"] != round(layer["pitch"] * design["dbu"]):
            raise LayoutError(f"{layer['name']}: track step {grid['step']} differs from the pitch")
        if "spacing" not in layer or grid["step"] - round(layer["width"] * design["dbu"]) < round(layer["spacing"] * design["dbu"]):
            raise LayoutError(f"{layer['name']}: a wire on a reserved track has no spacing to the next track")
        tracks[layer["name"]] = {
            "axis": axis,
            "half_width": round(layer["width"] * design["dbu"]) // 2,
            "tracks": [(index, grid["start"] + index * grid["step"], index % step == 0)
                       for index in range(grid["count"])],
        }
    missing = [name for name in reserved_layers if name not in tracks]
    if missing:
        raise LayoutError(f"reserved layers {missing} are no routing layers")
    return tracks


def reaching_tracks(pins, tech_layers, tracks):
    """The reserved track on the layer above that reaches each array-reached pin, one pin a track."""
    above = {lower["name"]: upper["name"] for lower, upper in zip(tech_layers, tech_layers[1:])}
    candidates = {}
    for pin in pins:
        if not ARRAY_REACHED.match(pin["name"]):
            continue
        found = []
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            upper = above.get(layer)
            if upper not in tracks:
                continue
            grid = tracks[upper]
            across = (y1, y2) if grid["axis"] == "Y" else (x1, x2)
            for index, centre, reserved in grid["tracks"]:
                if reserved and across[0] <= centre - grid["half_width"] and centre + grid["half_width"] <= across[1]:
                    found.append((upper, index, centre))
        candidates[pin["name"]] = found

    # one track for each pin, by augmenting paths
    owner = {}

    def claim(name, seen):
        for track in candidates[name]:
            if track in seen:
                continue
            seen.add(track)
            if track not in owner or claim(owner[track], seen):
                owner[track] = name
                return True
        return False

    for name in sorted(candidates, key=lambda name: len(candidates[name])):
        claim(name, set())
    reached = {name: None for name in candidates}
    for track, name in owner.items():
        reached[name] = track
    return reached
