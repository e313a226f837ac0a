import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db
import numpy as np

HEADER = ["layer", "datatype", "name", "shapes", "sha256"]


class DigestError(Exception):
    pass


def platform_file(*parts):
    if "FLOW_HOME" not in os.environ:
        raise DigestError("FLOW_HOME is not set")
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", *parts)
    if not os.path.isfile(path):
        raise DigestError(f"no {path}")
    return path


def layer_names():
    """Names of GDS layers: the technology's DEF layer map first, the layer properties for the rest."""
    names = {}
    technology = ElementTree.parse(platform_file("KLayout", "asap7.lyt")).getroot()
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise DigestError("the technology file has no DEF layer map")

    properties = ElementTree.parse(platform_file("KLayout", "asap7.lyp")).getroot()
    for entry in properties.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
        if source and label:
            names.setdefault((int(source.group(1)), int(source.group(2))), label.group(1).strip())
    return names


def allowed_names(span):
    """Routing layers from the first to the last of SPAN and the cut layers between them, in the tech LEF's order."""
    match = re.fullmatch(r"(\w+)-(\w+)", span)
    if not match:
        raise DigestError(f"--allow takes FIRST-LAST, such as M1-M5, not '{span}'")
    stack = []
    layer = None
    with open(platform_file("lef", "asap7_tech_1x_201209.lef")) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                layer = fields[1]
            elif fields[:1] == ["TYPE"] and layer and fields[1] in ("ROUTING", "CUT"):
                stack.append(layer)
                layer = None
    first, last = match.groups()
    if first not in stack or last not in stack or stack.index(first) > stack.index(last):
        raise DigestError(f"{span} is no range of the tech LEF's layers {' '.join(stack)}")
    return stack[stack.index(first):stack.index(last) + 1]


def read_top(path):
    if not os.path.isfile(path):
        raise DigestError(f"no {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


FIXPOINTS = [db.Trans(code % 4, code >= 4, 0, 0) for code in range(8)]


def placements(layout, top):
    """Every cell under TOP with its placements in TOP: orientation code to an array of displacements."""
    found = {top.cell_index(): {0: [np.zeros((1, 2), dtype=np.int64)]}}
    for index in layout.each_cell_top_down():
        if index not in found:
            continue
        parents = {code: np.concatenate(shifts) for code, shifts in found[index].items()}
        found[index] = parents
        parts = defaultdict(list)
        for instance in layout.cell(index).each_inst():
            if instance.is_complex():
                raise DigestError(f"{instance.cell.name} is placed with a magnification "
                                  f"or an angle that is not a multiple of 90 degrees")
            offsets = []
            if instance.is_regular_array():
                offsets = [instance.a * i + instance.b * j for i in range(instance.na) for j in range(instance.nb)]
            trans = instance.trans
            for parent_code in parents:
                placed = trans if parent_code == 0 else FIXPOINTS[parent_code] * trans
                shifts = parts[(instance.cell_index, placed.rot, parent_code)]
                shift = placed.disp
                if not offsets:
                    shifts.append((shift.x, shift.y))
                for offset in offsets:
                    element = shift + FIXPOINTS[parent_code] * offset
                    shifts.append((element.x, element.y))
        for (child, code, parent_code), shifts in parts.items():
            shifts = np.array(shifts, dtype=np.int64)
            repeated = (parents[parent_code][:, None, :] + shifts[None, :, :]).reshape(-1, 2)
            found.setdefault(child, {}).setdefault(code, []).append(repeated)
    return {index: {code: np.concatenate(shifts) if isinstance(shifts, list) else shifts
                    for code, shifts in codes.items()}
            for index, codes in found.items()}


def contour(points):
    """Clockwise from the lowest-left point, so that equal outlines give equal lists."""
    points = [(point.x, point.y) for point in points]
    twice_area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    if twice_area > 0:
        points.reverse()
    start = points.index(min(points))
    return points[start:] + points[:start]


class LayerShapes:
    def __init__(self):
        self.boxes = []
        self.polygons = defaultdict(list)
        self.texts = defaultdict(list)

    def add_local(self, shapes, shifts):
        """Local shapes of one cell in one orientation, repeated at every displacement."""
        boxes = []
        polygons = defaultdict(list)
        for kind, value in shapes:
            if kind == "box":
                boxes.append(value)
            elif kind == "polygon":
                lengths, points = value
                polygons[lengths].append(points)
            else:
                text, x, y = value
                self.texts[text].append(shifts + np.array([x, y], dtype=np.int64))
        if boxes:
            local = np.array(boxes, dtype=np.int64)
            self.boxes.append((local[None, :, :] + np.tile(shifts, 2)[:, None, :]).reshape(-1, 4))
        for lengths, group in polygons.items():
            local = np.array(group, dtype=np.int64)
            repeat = np.tile(shifts, sum(lengths))
            self.polygons[lengths].append((local[None, :, :] + repeat[:, None, :]).reshape(-1, local.shape[1]))

    def count(self):
        return (sum(len(part) for part in self.boxes)
                + sum(len(part) for parts in self.polygons.values() for part in parts)
                + sum(len(part) for parts in self.texts.values() for part in parts))

    def digest(self, unit):
        """SHA-256 of the shapes sorted by kind, size and coordinates, in database units."""
        hasher = hashlib.sha256(f"unit {unit}\n".encode())
        if self.boxes:
            boxes = np.concatenate(self.boxes)
            hasher.update(f"box {len(boxes)}\n".encode())
            hasher.update(sorted_rows(boxes).astype("<i8").tobytes())
        for lengths in sorted(self.polygons):
            rows = np.concatenate(self.polygons[lengths])
            hasher.update(f"polygon {' '.join(map(str, lengths))} {len(rows)}\n".encode())
            hasher.update(sorted_rows(rows).astype("<i8").tobytes())
        for text in sorted(self.texts):
            rows = np.concatenate(self.texts[text])
            hasher.update(f"text {text!r} {len(rows)}\n".encode())
            hasher.update(sorted_rows(rows).astype("<i8").tobytes())
        return hasher.hexdigest()


def sorted_rows(rows):
    return rows[np.lexsort(rows.T[::-1])]


# A path or a polygon that is a rectangle counts as a box, so equal outlines
# digest alike however they were written. Properties such as the router's
# net names are left out, since the masks carry only the outlines.
def local_shapes(layout, cell, layer, code):
    transform = FIXPOINTS[code]
    result = []
    for shape in cell.shapes(layer).each():
        if shape.is_text():
            text = shape.text.transformed(transform)
            result.append(("text", (text.string, text.x, text.y)))
            continue
        if shape.is_box():
            box = shape.box.transformed(transform)
            result.append(("box", (box.left, box.bottom, box.right, box.top)))
            continue
        if shape.is_polygon() or shape.is_path():
            polygon = shape.polygon
        else:
            raise DigestError(f"cell {cell.name} has a shape of an unexpected kind on "
                              f"{layout.get_info(layer)}: {shape}")
        polygon = polygon.transformed(transform)
        if polygon.is_box():
            box = polygon.bbox()
            result.append(("box", (box.left, box.bottom, box.right, box.top)))
            continue
        hull = contour(list(polygon.each_point_hull()))
        holes = sorted(contour(list(polygon.each_point_hole(hole))) for hole in range(polygon.holes()))
        lengths = (len(hull),) + tuple(len(hole) for hole in holes)
        points = [coordinate for part in [hull] + holes for point in part for coordinate in point]
        result.append(("polygon", (lengths, points)))
    return result


def digest_gds(path):
    """Per layer and datatype of the flattened top cell: shape count and digest."""
    layout, top = read_top(path)
    names = layer_names()
    placed = placements(layout, top)
    rows = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = LayerShapes()
        for index, codes in placed.items():
            cell = layout.cell(index)
            if cell.shapes(layer).is_empty():
                continue
            for code, shifts in codes.items():
                shapes.add_local(local_shapes(layout, cell, layer, code), shifts)
        count = shapes.count()
        if count:
            key = (info.layer, info.datatype)
            rows[key] = {"name": names.get(key, "unnamed"), "shapes": count, "sha256": shapes.digest(layout.dbu)}
    if not rows:
        raise DigestError(f"{path} has no shape under {top.name}")
    return top.name, rows


def write_digest(path, gds, top, rows):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/gds_layers.py digest {gds}, top cell {top}\n")
        handle.write("\t".join(HEADER) + "\n")
        for (layer, datatype), row in sorted(rows.items()):
            handle.write(f"{layer}\t{datatype}\t{row['name']}\t{row['shapes']}\t{row['sha256']}\n")


def read_digest(path):
    if not os.path.isfile(path):
        raise DigestError(f"no {path}")
    rows = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != HEADER:
                    raise DigestError(f"{path} line {number}: expected the header {' '.join(HEADER)}")
                header = fields
                continue
            if (len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[1].isdigit()
                    or not fields[3].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[4])):
                raise DigestError(f"{path} line {number}: cannot read '{line}'")
            key = (int(fields[0]), int(fields[1]))
            if key in rows:
                raise DigestError(f"{path} line {number}: layer {key[0]}/{key[1]} twice")
            rows[key] = {"name": fields[2], "shapes": int(fields[3]), "sha256": fields[4]}
    if not rows:
        raise DigestError(f"{path} lists no layer")
    return rows


def differences(before, after):
    """Layers whose count or digest differ, with a line each."""
    changed = {}
    for key in sorted(set(before) | set(after)):
        name = (after.get(key) or before.get(key))["name"]
        label = f"{key[0]}/{key[1]} {name}"
        if key not in after:
            changed[key] = f"{label}: missing, had {before[key]['shapes']} shapes"
        elif key not in before:
            changed[key] = f"{label}: new, {after[key]['shapes']} shapes"
        elif before[key]["sha256"] != after[key]["sha256"]:
            changed[key] = f"{label}: {before[key]['shapes']} -> {after[key]['shapes']} shapes, digest differs"
    return changed


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def compare(args):
    committed = read_digest(args.committed)
    _, current = digest_gds(args.gds)
    changed = differences(committed, current)
    for line in changed.values():
        print(f"  {line}")
    if changed:
        layers = " ".join(f"{key[0]}/{key[1]}" for key in changed)
        print(f"gds layers: FAIL, {len(changed)} of {plural(len(committed), 'layer')} of {args.gds} differ from "
              f"{args.committed}: {layers}")
        return 1
    print(f"gds layers: PASS, {len(current)} layers of {args.gds} equal to {args.committed}")
    return 0


def changes(args):
    allowed = allowed_names(args.allow)
    start = read_digest(args.start)
    _, current = digest_gds(args.gds)
    changed = differences(start, current)
    outside = []
    for key, line in changed.items():
        name = (current.get(key) or start.get(key))["name"]
        inside = name in allowed
        print(f"  {line}{'' if inside else ', outside ' + args.allow}")
        if not inside:
            outside.append(f"{key[0]}/{key[1]} {name}")
    span = f"{args.allow} ({' '.join(allowed)})"
    if outside:
        print(f"gds layer changes: FAIL, {plural(len(outside), 'changed layer')} outside {span}: {', '.join(outside)}")
        return 1
    if not changed:
        print("gds layer changes: PASS, no layer changed")
        return 0
    names = " ".join(current.get(key, start.get(key))["name"] for key in changed)
    print(f"gds layer changes: PASS, {plural(len(changed), 'layer')} changed ({names}), all within {span}")
    return 0


def digest(args):
    top, rows = digest_gds(args.gds)
    write_digest(args.out, args.gds, top, rows)
    print(f"gds layers: {len(rows)} layers, {sum(row['shapes'] for row in rows.values())} shapes "
          f"of {top} in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="per-layer digest of a GDS file")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("digest", help="write the digest of every layer")
    command.add_argument("gds")
    command.add_argument("out")
    command.set_defaults(run=digest)
    command = commands.add_parser("compare", help="fail on any layer that differs from a digest")
    command.add_argument("committed")
    command.add_argument("gds")
    command.set_defaults(run=compare)
    command = commands.add_parser("changes", help="list changed layers, fail on one outside the allowed span")
    command.add_argument("start")
    command.add_argument("gds")
    command.add_argument("--allow", required=True, help="first and last routing layer, such as M1-M5")
    command.set_defaults(run=changes)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        status = args.run(args)
    except (DigestError, OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"gds layers: FAIL, cannot run: {error}")
        status = 1
    print(f"gds layers: {time.monotonic() - started:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
