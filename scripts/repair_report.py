import argparse
import glob
import re
import sys

# What each repair after the shields did, from the stage logs: buffers
# added, the worst bare and hold-case hold before the repair and as it
# estimated them after, how far the round's routing moved the ends that the
# round before repaired, and the nets routed again. The hold buffers of the
# routed database are counted by name.

SLACK = re.compile(r"^(\S+) (before|estimated) (slow|fast|array|hold_case): setup (-?[\d.]+) ps, hold (-?[\d.]+) ps$")
MOVEMENT = re.compile(r"^(\S+) movement: (\d+) ends, (-?[\d.]+) ps at most worse, median (-?[\d.]+) ps")
BUFFERS = re.compile(r"^(\S+): (\d+) hold buffers added$")
CHANGES = re.compile(r"^changes: (\d+) cells added, (\d+) moved, (\d+) with new pin shapes; (\d+) nets to route, "
                     r"(\d+) of them clock nets, (\d+) unwired by the repair$")


class ReportError(Exception):
    pass


def read_stage(pnr_dir, stage):
    figures = {"stage": stage}
    try:
        with open(f"{pnr_dir}/{stage}_repair.log") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{stage}: {error}")
    for line in lines:
        match = SLACK.match(line)
        if match and match.group(1) == stage:
            figures[(match.group(2), match.group(3), "setup")] = float(match.group(4))
            figures[(match.group(2), match.group(3), "hold")] = float(match.group(5))
        match = MOVEMENT.match(line)
        if match and match.group(1) == stage:
            figures["moved_ends"] = int(match.group(2))
            figures["moved_worst"] = float(match.group(3))
            figures["moved_median"] = float(match.group(4))
        match = BUFFERS.match(line)
        if match and match.group(1) == stage:
            figures["buffers"] = int(match.group(2))
        match = CHANGES.match(line)
        if match:
            figures["nets"] = int(match.group(4))
            figures["clock_nets"] = int(match.group(5))
    # Each pass of the held routing lists the nets it routed.
    routed = set()
    passes = sorted(glob.glob(f"{pnr_dir}/{stage}_routed_*.txt"))
    if not passes:
        raise ReportError(f"{stage}: no list of routed nets")
    for path in passes:
        with open(path) as handle:
            routed.update(line.split("\t")[0] for line in handle if line.strip())
    figures["routed"] = len(routed)
    figures["passes"] = len(passes)
    for key in ("buffers", "nets", "routed", ("before", "fast", "hold"), ("estimated", "fast", "hold")):
        if key not in figures:
            raise ReportError(f"{stage}: no {key} in its logs")
    return figures


def hold_buffers(def_path):
    count = 0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and re.match(r"^\s*- hold\d+ ", line):
                count += 1
    if not inside:
        raise ReportError(f"{def_path}: no COMPONENTS section")
    return count


def main():
    parser = argparse.ArgumentParser(description="repairs after the shields, stage by stage")
    parser.add_argument("pnr_dir")
    parser.add_argument("stages", nargs="+")
    parser.add_argument("--final", required=True, help="routed DEF whose hold buffers are counted")
    args = parser.parse_args()
    try:
        rows = [read_stage(args.pnr_dir, stage) for stage in args.stages]
        total = hold_buffers(args.final)
    except ReportError as error:
        print(f"repair report: FAIL (cannot run: {error})")
        return 1

    def value(row, key, form="%.1f"):
        return form % row[key] if key in row else "-"

    print("repair report: times in ps; hold case is the capture clock on the loaded view twice, launch and data none")
    print("%-18s %7s %9s %9s %9s %9s %9s %9s %8s %6s %8s" % ("stage", "buffers", "fast", "fast est", "case",
                                                              "case est", "moved", "median", "nets", "passes",
                                                              "clock"))
    for row in rows:
        print("%-18s %7d %9s %9s %9s %9s %9s %9s %8d %6d %8d" % (
            row["stage"], row["buffers"], value(row, ("before", "fast", "hold")),
            value(row, ("estimated", "fast", "hold")), value(row, ("before", "hold_case", "hold")),
            value(row, ("estimated", "hold_case", "hold")), value(row, "moved_worst"), value(row, "moved_median"),
            row["routed"], row["passes"], row["clock_nets"]))
    print(f"repair report: {sum(row['buffers'] for row in rows)} hold buffers added after the shields, "
          f"{total} hold buffers in the routed design")
    return 0


if __name__ == "__main__":
    sys.exit(main())
