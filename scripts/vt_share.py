#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.28
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def fail(message):
    print(f"SLVT share: FAIL, {message}")
    sys.exit(1)


def masters_from_def(text):
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not header:
        fail("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", header.group(2), re.M)
    if len(masters) != int(header.group(1)):
        fail(f"read {len(masters)} of {header.group(1)} components")
    return masters


def masters_from_netlist(text):
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a netlist (.v) or placed DEF (.def)")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    masters = masters_from_def(text) if args.design.endswith(".def") else masters_from_netlist(text)

    # Taps, fill and macros have no threshold of interest, so the share is
    # taken over the logic cells alone, which is the stricter count.
    counts = Counter()
    for master in masters:
        if master.startswith(PHYSICAL) or master.startswith("fakeram"):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            fail(f"cell {master} has no threshold suffix")
        counts[THRESHOLDS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"no cells read from {args.design}")

    shares = {name: counts[name] / total for name in ("SLVT", "LVT", "RVT")}
    verdict = "PASS" if shares["SLVT"] <= SLVT_LIMIT else "FAIL"
    print(f"SLVT share: {verdict}, {100 * shares['SLVT']:.1f}% of {total} cells (limit {100 * SLVT_LIMIT:.0f}%), "
          f"LVT {100 * shares['LVT']:.1f}%, RVT {100 * shares['RVT']:.1f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
