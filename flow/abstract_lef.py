import argparse
import sys

from routed_def import LayoutError, flow_settings, read_def, read_tech, reserved_tracks


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def slab_difference(box, holes, axis):
    """box minus holes, cut into slabs across one axis and joined along it."""
    low, high = (1, 3) if axis == "y" else (0, 2)
    side_low, side_high = (0, 2) if axis == "y" else (1, 3)
    cuts = sorted({box[low], box[high]} | {edge for hole in holes for edge in (hole[low], hole[high])
                                              if box[low] < edge < box[high]})
    open_rects = {}
    done = []
    for start, end in zip(cuts, cuts[1:]):
        covering = sorted((hole[side_low], hole[side_high]) for hole in holes
                          if hole[low] <= start and end <= hole[high])
        gaps = []
        cursor = box[side_low]
        for begin, finish in covering:
            if begin > cursor:
                gaps.append((cursor, begin))
            cursor = max(cursor, finish)
        if cursor < box[side_high]:
            gaps.append((cursor, box[side_high]))
        still_open = {}
        for gap in gaps:
            still_open[gap] = open_rects.pop(gap, start)
        for gap, began in open_rects.items():
            done.append((gap, began, start))
        open_rects = still_open
    for gap, began in open_rects.items():
        done.append((gap, began, cuts[-1]))
    if axis == "y":
        return [(gap[0], began, gap[1], ended) for gap, began, ended in done]
    return [(began, gap[0], ended, gap[1]) for gap, began, ended in done]


def difference(box, holes):
    holes = [hole for hole in holes if overlaps(box, hole)]
    if not holes:
        return [box]
    across = slab_difference(box, holes, "y")
    along = slab_difference(box, holes, "x")
    return across if len(across) <= len(along) else along


def obstructions(design, tech_layers, reserved, pin_shapes):
    """Each layer's blocked rectangles: the whole die, or on a reserved layer everything but the
    reserved tracks and their spacing, cut around the pins of that layer."""
    die = design["die"]
    blocked = {}
    for layer in tech_layers:
        name = layer["name"]
        holes = pin_shapes.get(name, [])
        if name in reserved:
            grid = reserved[name]
            boxes = []
            group = []
            for _, centre, is_reserved in grid["tracks"] + [(None, None, True)]:
                if not is_reserved:
                    group.append(centre)
                    continue
                if group:
                    low = group[0] - grid["half_width"]
                    high = group[-1] + grid["half_width"]
                    if grid["axis"] == "Y":
                        boxes.append((die[0], low, die[2], high))
                    else:
                        boxes.append((low, die[1], high, die[3]))
                group = []
        else:
            boxes = [die]
        blocked[name] = [piece for box in boxes for piece in difference(box, holes)]
    return blocked


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def rect_line(rect, dbu, indent):
    return f"{indent}RECT {' '.join(microns(value, dbu) for value in rect)} ;"


def write_lef(path, design, pins, blocked, dbu):
    die = design["die"]
    name = design["name"]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", f"MACRO {name}",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {name} 0 0 ;",
             f"  SIZE {microns(die[2] - die[0], dbu)} BY {microns(die[3] - die[1], dbu)} ;"]
    for pin in pins:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;",
                  "    PORT"]
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            lines.append(f"      LAYER {layer} ;")
            lines += [rect_line(shape[1:], dbu, "        ") for shape in pin["shapes"] if shape[0] == layer]
        lines += ["    END", f"  END {pin['name']}"]
    lines.append("  OBS")
    for layer, rects in blocked.items():
        if rects:
            lines.append(f"    LAYER {layer} ;")
            lines += [rect_line(rect, dbu, "      ") for rect in sorted(rects)]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="abstract LEF of the routed tile")
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    args = parser.parse_args()

    settings = flow_settings(["tech_lef", "reserved_layers", "reserved_track_step"])
    reserved_layers = settings["reserved_layers"].split()
    step = int(settings["reserved_track_step"])
    tech_layers = read_tech(settings["tech_lef"])
    names = [layer["name"] for layer in tech_layers]
    design = read_def(args.def_file)
    supply_layer = design["supply_layer"]
    dbu = design["dbu"]
    reserved = reserved_tracks(design, tech_layers, reserved_layers, step)

    # supply pins from the straps of the special nets
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supply_pins = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    for pin in supply_pins:
        straps = design["supply"].get(pin["name"], [])
        if not straps:
            raise LayoutError(f"supply net {pin['name']} has no straps on {supply_layer}")
        if sorted(straps) != sorted(shape for shape in pin["shapes"] if shape[0] == supply_layer):
            raise LayoutError(f"{pin['name']}: the {supply_layer} straps differ from the pin's shapes")
        pin["shapes"] = straps
        pin["direction"] = "INOUT"

    # obstructions below the supply layer
    pin_shapes = {}
    for pin in signal_pins + supply_pins:
        for layer, *rect in pin["shapes"]:
            if layer not in names:
                raise LayoutError(f"pin {pin['name']} on {layer}, which is no routing layer")
            pin_shapes.setdefault(layer, []).append(tuple(rect))
    blocked_layers = tech_layers[:names.index(supply_layer)]
    blocked = obstructions(design, blocked_layers, reserved, pin_shapes)

    write_lef(args.lef_file, design, signal_pins + supply_pins, blocked, dbu)
    counts = ", ".join(f"{layer} {len(rects)}" for layer, rects in blocked.items())
    print(f"abstract: {len(signal_pins)} signal pins, {len(supply_pins)} supply pins on {supply_layer}, "
          f"obstruction rectangles {counts}")


if __name__ == "__main__":
    try:
        main()
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"abstract: {error}", file=sys.stderr)
        sys.exit(1)
