#!/usr/bin/env python3
"""Cell area in each region of the floorplan: the four edge bands, the four
pair channels and the centre cross, each over the row area that it holds.

The regions follow the eight banks of a placed or routed DEF. The edge bands
run between the core edge and the outer edges of the banks, the whole length
of the edge (the corners count to the north and south bands); a pair channel
lies between the two banks of a pair over their height; the centre cross is
the rest of the core. A cell counts to the region that holds its centre.
Taps, fill and decap cells are left out of the cell area.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_figures import LEF_FILES, read_lef  # noqa: E402

BANK = re.compile(r"g_bank\\?\[([0-9]+)\\?\]")


def fail(message):
    print(f"region fill: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no units or no COMPONENTS section")
    components = []
    for name, master, attributes in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(2), re.M):
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", attributes)
        if not place:
            fail(f"{name} is not placed")
        components.append((name, master, int(place.group(1)), int(place.group(2))))
    if len(components) != int(section.group(1)):
        fail(f"read {len(components)} of {section.group(1)} components in {path}")
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        fail(f"{path} has no rows")
    return int(units.group(1)), components, rows


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    lef_dir = os.path.join(flow_home, "platforms/asap7/lef")
    macros, _ = read_lef([os.path.join(lef_dir, name) for name in LEF_FILES])
    units, components, rows = read_def(args.def_file)

    banks = {}
    for name, master, x, y in components:
        match = BANK.search(name)
        if master in macros and macros[master]["class"][0] == "BLOCK" and match:
            width, height = macros[master]["size"]
            banks[int(match.group(1))] = (x / units, y / units, x / units + width, y / units + height)
    if sorted(banks) != list(range(8)):
        fail(f"expected banks 0 to 7, found {sorted(banks)}")

    row_boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        width = int(count_x) * int(step_x) / units
        height = int(count_y) * max(int(step_y), 270) / units if int(count_y) > 1 else 0.27
        row_boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))

    west = min(b[0] for b in banks.values())
    east = max(b[2] for b in banks.values())
    south = min(b[1] for b in banks.values())
    north = max(b[3] for b in banks.values())
    regions = [
        ("north band", (core[0], north, core[2], core[3])),
        ("south band", (core[0], core[1], core[2], south)),
        ("west band", (core[0], south, west, north)),
        ("east band", (east, south, core[2], north)),
    ]
    for pair in range(4):
        left, right = banks[2 * pair], banks[2 * pair + 1]
        regions.append((f"channel of banks {2 * pair} and {2 * pair + 1}",
                        (min(left[2], right[2]), max(left[1], right[1]), max(left[0], right[0]), min(left[3], right[3]))))

    def region_of(x, y):
        for name, box in regions:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name
        return "centre cross"

    names = [name for name, _ in regions] + ["centre cross"]
    cell_area = {name: 0.0 for name in names}
    cells = {name: 0 for name in names}
    for name, master, x, y in components:
        if master not in macros:
            fail(f"{master} of {name} is in no LEF")
        kind = macros[master]["class"]
        if kind[0] == "BLOCK" or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = macros[master]["size"]
        region = region_of(x / units + width / 2, y / units + height / 2)
        cell_area[region] += width * height
        cells[region] += 1

    row_area = {name: 0.0 for name in names}
    total_rows = sum((b[2] - b[0]) * (b[3] - b[1]) for b in row_boxes)
    for name, box in regions:
        row_area[name] = sum(overlap(row, box) for row in row_boxes)
    row_area["centre cross"] = total_rows - sum(row_area[name] for name, _ in regions)

    print(f"region fill of {args.def_file}: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    print("region\tx_um\ty_um\tcells\tcell_um2\trow_um2\tfill_pct")
    for name in names:
        box = dict(regions).get(name)
        extent = (f"{box[0]:.2f}-{box[2]:.2f}\t{box[1]:.2f}-{box[3]:.2f}" if box else "-\t-")
        fill = 100.0 * cell_area[name] / row_area[name] if row_area[name] > 0 else 0.0
        print(f"{name}\t{extent}\t{cells[name]}\t{cell_area[name]:.0f}\t{row_area[name]:.0f}\t{fill:.1f}")
    total_cells = sum(cell_area.values())
    print(f"all rows\t-\t-\t{sum(cells.values())}\t{total_cells:.0f}\t{total_rows:.0f}\t"
          f"{100.0 * total_cells / total_rows:.1f}")


if __name__ == "__main__":
    main()
