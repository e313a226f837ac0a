#!/usr/bin/env python3
import argparse
import os
import re
import sys

PLANNED_INSTANCES = 35000
LEF_FILES = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]
PHYSICAL_CLASSES = ("WELLTAP", "SPACER", "ENDCAP")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"placement figures: FAIL, {message}")
    sys.exit(1)


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail(f"macro {name} in {path} has no size or class")
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1).split()}
    return macros, sites


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no units or no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"read {len(components)} of {section.group(1)} components in {path}")
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        fail(f"{path} has no rows")
    return int(units.group(1)), components, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    lef_dir = os.path.join(flow_home, "platforms/asap7/lef")
    paths = [os.path.join(lef_dir, name) for name in LEF_FILES]
    for path in paths + [args.def_file]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    macros, sites = read_lef(paths)
    units, components, rows = read_def(args.def_file)

    # areas by kind
    cell_area = 0.0
    macro_area = 0.0
    physical_area = 0.0
    instances = 0
    unplaced = 0
    for name, master, attributes in components:
        if master not in macros:
            fail(f"{master} of {name} is in no LEF")
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)", attributes):
            unplaced += 1
        width, height = macros[master]["size"]
        kind = macros[master]["class"]
        if kind[0] == "BLOCK":
            macro_area += width * height
        elif any(word in kind for word in PHYSICAL_CLASSES) or master.startswith(PHYSICAL_NAMES):
            if not master.startswith(("FILLER", "DECAP")):
                physical_area += width * height
        else:
            cell_area += width * height
            instances += 1
    if unplaced:
        fail(f"{unplaced} components of {args.def_file} are not placed")

    # core from the rows, whose union is the placeable area
    x_low = y_low = None
    x_high = y_high = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"site {site} is in no LEF")
        width = int(count_x) * int(step_x) if int(count_x) > 1 else sites[site][0] * units
        height = int(count_y) * int(step_y) if int(count_y) > 1 else sites[site][1] * units
        x, y = int(x), int(y)
        x_low = x if x_low is None else min(x_low, x)
        y_low = y if y_low is None else min(y_low, y)
        x_high = x + width if x_high is None else max(x_high, x + width)
        y_high = y + height if y_high is None else max(y_high, y + height)
    core_area = (x_high - x_low) * (y_high - y_low) / units / units
    utilization = (cell_area + physical_area + macro_area) / core_area

    ratio = instances / PLANNED_INSTANCES
    if ratio < 0.95:
        plan = "under plan"
    elif ratio > 1.05:
        plan = "over plan"
    else:
        plan = "at plan"
    print(f"placement figures: {instances} instances without taps and fill, {100 * ratio:.1f}% of the planned "
          f"{PLANNED_INSTANCES} ({plan}), utilization {100 * utilization:.1f}% "
          f"(cells {cell_area:.0f} um2, taps {physical_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2)")


if __name__ == "__main__":
    main()
