#!/usr/bin/env python3
"""Compare a grade's abstract and pin order with those of the 1.0 GHz grade."""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_lef(path):
    macro = None
    size = None
    pins = {}
    blockages = []
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if len(words) != 6 or words[5] != ";":
                    raise Unreadable("%s:%d: %s" % (path, number, line.strip()))
                shape = (layer, tuple(words[1:5]))
                if pin is not None:
                    pins[pin]["shapes"].append(shape)
                elif in_obs:
                    blockages.append(shape)
                else:
                    raise Unreadable("%s:%d: a shape outside a pin or blockage" % (path, number))
            elif words[0] == "END" and words[1:2] == ["OBS"]:
                in_obs = False
    if macro is None or size is None or not pins:
        raise Unreadable("%s: no macro, size or pin" % path)
    return macro, size, pins, sorted(blockages)


def read_pin_order(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("pin\t"):
                continue
            rows.append(line.rstrip("\n"))
    if not rows:
        raise Unreadable("%s: no pins" % path)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference_lef")
    parser.add_argument("grade_lef")
    parser.add_argument("reference_pins")
    parser.add_argument("grade_pins")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference_lef)
        grade = read_lef(args.grade_lef)
        reference_pins = read_pin_order(args.reference_pins)
        grade_pins = read_pin_order(args.grade_pins)
    except (OSError, Unreadable) as error:
        print("abstract compare: FAIL, %s" % error)
        return 1

    faults = []
    if reference[0] != grade[0]:
        faults.append("macro %s against %s" % (grade[0], reference[0]))
    if reference[1] != grade[1]:
        faults.append("size %s by %s against %s by %s" % (grade[1] + reference[1]))
    for name in sorted(set(reference[2]) | set(grade[2])):
        if name not in grade[2]:
            faults.append("pin %s missing" % name)
        elif name not in reference[2]:
            faults.append("pin %s added" % name)
        elif reference[2][name] != grade[2][name]:
            faults.append("pin %s differs: %s against %s" % (name, grade[2][name], reference[2][name]))
    if reference[3] != grade[3]:
        missing = len(set(reference[3]) - set(grade[3]))
        added = len(set(grade[3]) - set(reference[3]))
        faults.append("blockages differ: %d missing, %d added" % (missing, added))
    if reference_pins != grade_pins:
        changed = [row.split("\t")[0] for row, other in zip(grade_pins, reference_pins) if row != other]
        faults.append("pin order differs: %d rows against %d, first changed %s"
                      % (len(grade_pins), len(reference_pins), changed[:3]))

    print("abstract compare: %d pins, %d blockage shapes, %d pin order rows, size %s by %s"
          % (len(grade[2]), len(grade[3]), len(grade_pins), grade[1][0], grade[1][1]))
    for fault in faults:
        print("  %s" % fault)
    print("abstract compare: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
