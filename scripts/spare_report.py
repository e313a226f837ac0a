import argparse
import re
import sys
from collections import defaultdict

import numpy as np

# cells of every group by label, and their masters
GROUP_CELLS = {
    "inv_0": "INVx2", "inv_1": "INVx2",
    "buf_0": "BUFx2", "buf_1": "BUFx2",
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "aoi21_0": "AOI21x1",
    "oai21_0": "OAI21x1",
    "xor2_0": "XOR2x1",
    "ao22_0": "AO22x1",
    "sdff_0": "SDFHx1", "sdff_1": "SDFHx1",
    "tiehi_0": "TIEHIx1",
    "tielo_0": "TIELOx1",
}
MASTER_SUFFIX = "_ASAP7_75t_R"
TIED_HIGH = {"nand2", "oai21", "aoi21", "ao22"}
TIE_PINS = {"tiehi": "H", "tielo": "L"}
FLOP = "sdff"

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")

REACH_LIMIT_UM = 25.0
REACH_WINDOW_UM = 60.0
SHOWN = 5

RECORD_FIELDS = {"units": 1, "prefix": 1, "die": 4, "row": 8, "macro": 6, "spare": 8, "pin": 4, "net": 2,
                 "connection": 3, "end": 1}


class ReportError(Exception):
    pass


def label_type(label):
    return label.rsplit("_", 1)[0]


def read_dump(path):
    design = {"rows": [], "macros": [], "spares": {}, "pins": defaultdict(dict), "nets": {},
              "connections": defaultdict(list), "traces": {}, "fanouts": defaultdict(list)}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise ReportError(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        kind, *values = line.split("\t")
        where = f"{path} line {number}"
        if kind in ("trace", "fanout"):
            if len(values) < 4 or not values[3].isdigit() or len(values) != 4 + 2 * int(values[3]):
                raise ReportError(f"{where}: malformed {kind} record")
            walk = (values[1], values[2], list(zip(values[4::2], values[5::2])))
            if kind == "trace":
                design["traces"][values[0]] = walk
            else:
                design["fanouts"][values[0]].append(walk)
            continue
        if kind not in RECORD_FIELDS:
            raise ReportError(f"{where}: unknown record '{kind}'")
        if len(values) != RECORD_FIELDS[kind]:
            raise ReportError(f"{where}: {kind} record with {len(values)} fields")
        if kind == "units":
            design["units"] = int(values[0])
        elif kind == "prefix":
            design["prefix"] = values[0]
        elif kind == "die":
            design["die"] = tuple(int(value) for value in values)
        elif kind == "row":
            x, y, count, spacing, width, height = (int(value) for value in values[1:7])
            if values[7] != "HORIZONTAL":
                raise ReportError(f"{where}: row {values[0]} is {values[7]}")
            design["rows"].append((x, y, count, spacing, width, height))
        elif kind == "macro":
            design["macros"].append(tuple(int(value) for value in values[2:]))
        elif kind == "spare":
            if values[0] in design["spares"]:
                raise ReportError(f"{where}: spare {values[0]} twice")
            design["spares"][values[0]] = {"master": values[1], "status": values[2], "dont_touch": values[3] == "1",
                                           "box": tuple(int(value) for value in values[4:])}
        elif kind == "pin":
            design["pins"][values[0]][values[1]] = (values[2], values[3])
        elif kind == "net":
            design["nets"][values[0]] = values[1] == "1"
        elif kind == "connection":
            design["connections"][values[0]].append((values[1], values[2]))
        elif kind == "end":
            if number != len(lines) or int(values[0]) != len(lines):
                raise ReportError(f"{where}: the dump is cut short or padded")
    if lines[-1].split("\t")[0] != "end":
        raise ReportError(f"{path} has no end record, the dump was cut short")
    for key in ("units", "prefix", "die"):
        if key not in design:
            raise ReportError(f"{path} has no {key} record")
    if not design["rows"]:
        raise ReportError(f"{path} has no rows")
    return design


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                raise ReportError(f"{path} line {number}: expected 'chain instance'")
            chains[int(fields[0])].append(fields[1])
    if not chains:
        raise ReportError(f"{path} lists no chain")
    position = {}
    for chain, members in chains.items():
        for index, name in enumerate(members):
            if name in position:
                raise ReportError(f"{path}: {name} is listed twice")
            position[name] = (chain, index)
    return chains, position


class Findings:
    def __init__(self):
        self.lines = []
        self.failed = []

    def say(self, line):
        self.lines.append(line)
        print(line)

    def verdict(self, area, problems, summary):
        if problems:
            self.failed.append(area)
            self.say(f"spare {area}: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}")
            for problem in problems[:SHOWN]:
                self.say(f"  {problem}")
            if len(problems) > SHOWN:
                self.say(f"  and {len(problems) - SHOWN} more")
        else:
            self.say(f"spare {area}: pass, {summary}")


def check_groups(design, findings):
    prefix = design["prefix"]
    name_pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(.+)$")
    groups = defaultdict(dict)
    problems = []
    for name, spare in design["spares"].items():
        match = name_pattern.match(name)
        if not match or match.group(2) not in GROUP_CELLS:
            problems.append(f"{name} is no cell of the group set")
            continue
        group = f"{prefix}{match.group(1)}"
        label = match.group(2)
        expected = GROUP_CELLS[label] + MASTER_SUFFIX
        if spare["master"] != expected:
            problems.append(f"{name} is a {spare['master']}, expected {expected}")
            continue
        groups[group][label] = name
    complete = sorted(group for group, cells in groups.items() if len(cells) == len(GROUP_CELLS))
    for group in sorted(set(groups) - set(complete)):
        missing = sorted(set(GROUP_CELLS) - set(groups[group]))
        problems.append(f"{group} lacks {' '.join(missing)}")
    numbers = sorted(int(group[len(prefix):]) for group in groups)
    width = max((len(group) - len(prefix) for group in groups), default=2)
    if not numbers:
        problems.append("no spare group in the database")
    else:
        for number in sorted(set(range(numbers[-1] + 1)) - set(numbers)):
            problems.append(f"{prefix}{number:0{width}d} is missing from the numbering")

    findings.say(f"{'type':8} {'master':22} {'per group':>9} {'cells':>6}")
    types = {}
    for label, master in GROUP_CELLS.items():
        entry = types.setdefault(label_type(label), [master + MASTER_SUFFIX, 0, 0])
        entry[1] += 1
    for cells in groups.values():
        for label in cells:
            types[label_type(label)][2] += 1
    for cell_type, (master, per_group, count) in types.items():
        findings.say(f"{cell_type:8} {master:22} {per_group:9d} {count:6d}")
    total = sum(len(cells) for cells in groups.values())
    findings.say(f"{'total':8} {'':22} {len(GROUP_CELLS):9d} {total:6d}")

    span = f"{min(groups)} to {max(groups)}" if groups else "none"
    findings.verdict("groups", problems,
                     f"{len(groups)} groups ({span}), {len(complete)} complete, {total} cells")
    return groups, complete


def check_placement(design, findings):
    problems = []
    for name, spare in sorted(design["spares"].items()):
        if spare["status"] != "LOCKED":
            problems.append(f"{name} is {spare['status']}, not LOCKED")
        if not spare["dont_touch"]:
            problems.append(f"{name} is not dont_touch")
    count = len(design["spares"])
    findings.verdict("placement", problems, f"{count} of {count} LOCKED and dont_touch")


def check_ties(design, groups, findings):
    prefix = design["prefix"]
    problems = []
    outputs = 0
    inputs = 0
    for group, cells in sorted(groups.items()):
        for label, name in sorted(cells.items()):
            cell_type = label_type(label)
            pins = design["pins"].get(name, {})
            if cell_type == FLOP:
                continue
            if cell_type in TIE_PINS:
                pin = TIE_PINS[cell_type]
                net = pins.get(pin, ("", "-"))[1]
                if net != f"{group}_{cell_type}":
                    problems.append(f"{name}/{pin} drives {net}, not {group}_{cell_type}")
                continue
            tie = f"{group}_{'tiehi' if cell_type in TIED_HIGH else 'tielo'}"
            if not any(io == "INPUT" for io, _ in pins.values()) or not any(io == "OUTPUT" for io, _ in pins.values()):
                problems.append(f"{name} has no input or no output in the dump")
            for pin, (io, net) in sorted(pins.items()):
                if io == "INPUT":
                    inputs += 1
                    if net != tie:
                        problems.append(f"{name}/{pin} is on {net}, not {tie}")
                elif io == "OUTPUT":
                    outputs += 1
                    if net != "-":
                        problems.append(f"{name}/{pin} drives {net}, its output must be open")
                else:
                    problems.append(f"{name}/{pin} is {io}")

    nets = 0
    for group in sorted(groups):
        for polarity, pin in TIE_PINS.items():
            net = f"{group}_{polarity}"
            if net not in design["nets"]:
                problems.append(f"tie net {net} is missing")
                continue
            nets += 1
            if not design["nets"][net]:
                problems.append(f"tie net {net} is not dont_touch")
            drivers = [end for end, io in design["connections"][net] if io != "INPUT"]
            if drivers != [f"{group}_{polarity}_0/{pin}"]:
                problems.append(f"tie net {net} is driven by {' '.join(drivers) or 'nothing'}")
            for end, io in design["connections"][net]:
                if io == "INPUT" and not end.startswith(f"{group}_"):
                    problems.append(f"tie net {net} reaches {end}, outside its group")
    for net in sorted(design["nets"]):
        if re.match(rf"^{re.escape(prefix)}\d+_(tiehi|tielo)$", net) and net.rsplit("_", 1)[0] not in groups:
            problems.append(f"tie net {net} belongs to no group")

    findings.verdict("ties", problems,
                     f"{inputs} inputs on their group's tie net, {nets} tie nets driven by their own tie cell "
                     f"and reaching only their group, {outputs} combinational outputs open")


def stages(pin, cells):
    """A path of buffers, and of inverters in pairs as the repair inserts them, keeps the signal."""
    problems = [f"{pin} passes {inst} ({master}), which is no buffer or inverter"
                for inst, master in cells if not BUFFER.match(master) and not INVERTER.match(master)]
    inverters = [inst for inst, master in cells if INVERTER.match(master)]
    if len(inverters) % 2:
        problems.append(f"{pin} is inverted by {' '.join(inverters)}")
    return problems


def check_flops(design, groups, chains_path, findings):
    prefix = design["prefix"]
    flops = sorted(name for cells in groups.values() for label, name in cells.items() if label_type(label) == FLOP)
    problems = []
    for name in flops:
        group = name[:name.index("_", len(prefix))]
        pins = design["pins"].get(name, {})
        net = pins.get("D", ("", "-"))[1]
        if net != f"{group}_tielo":
            problems.append(f"{name}/D is on {net}, not {group}_tielo")

        source, _, cells = design["traces"].get(f"{name}/SE", ("no trace", "-", []))
        if source != "port:scan_en":
            problems.append(f"{name}/SE comes from {source}, not the scan_en port")
        problems += stages(f"{name}/SE", cells)

        source, master, cells = design["traces"].get(f"{name}/CLK", ("no trace", "-", []))
        if source != "port:clk":
            gate = ", a clock gate" if CLOCK_GATE.match(master) else ""
            problems.append(f"{name}/CLK comes from {source} ({master}{gate}), not the clk port")
        problems += stages(f"{name}/CLK", cells)
    findings.verdict("flops", problems,
                     f"{len(flops)} with D on their group's tie-low net, SE from scan_en and CLK from clk "
                     f"through buffers and inverter pairs, no clock gate")

    chains, position = read_chains(chains_path)
    problems = []
    used = set()
    for name in flops:
        if name not in position:
            problems.append(f"{name} is on no chain")
            continue
        chain, index = position[name]
        used.add(chain)
        members = chains[chain]
        previous = f"pin:{members[index - 1]}/QN" if index > 0 else f"port:scan_in[{chain}]"
        following = f"pin:{members[index + 1]}/SI" if index + 1 < len(members) else f"port:scan_out[{chain}]"

        source, master, cells = design["traces"].get(f"{name}/SI", ("no trace", "-", []))
        if source != previous:
            problems.append(f"{name}/SI comes from {source} ({master}), expected {previous}")
        problems += stages(f"{name}/SI", cells)

        leaves = design["fanouts"].get(f"{name}/QN", [])
        if [leaf for leaf, _, _ in leaves] != [following]:
            problems.append(f"{name}/QN reaches {' '.join(leaf for leaf, _, _ in leaves) or 'nothing'}, "
                            f"expected only {following}")
        for _, _, cells in leaves:
            problems += stages(f"{name}/QN", cells)
    for chain, members in sorted(chains.items()):
        for name in members:
            if name.startswith(prefix) and name not in design["spares"]:
                problems.append(f"chain {chain} lists {name}, which is not in the database")
    chain_list = " ".join(str(chain) for chain in sorted(used)) or "none"
    findings.verdict("chains", problems,
                     f"{len(flops)} flops on chains {chain_list}, SI from the previous element and QN to the next "
                     f"through buffers and inverter pairs only")


def passes(blocked, big):
    """For each of the four sweep directions: axis, reversal, and the offset that keeps a sweep inside its free run."""
    result = []
    for axis in (0, 1):
        for reverse in (False, True):
            view = np.flip(blocked, axis) if reverse else blocked
            before = np.zeros_like(view)
            if axis == 0:
                before[1:, :] = view[:-1, :]
            else:
                before[:, 1:] = view[:, :-1]
            segment = np.cumsum(view & ~before, axis=axis, dtype=np.int64)
            index = np.arange(view.shape[axis], dtype=np.int64)
            index = index[:, None] if axis == 0 else index[None, :]
            result.append((axis, reverse, index + segment * big))
    return result


def distances(sources, blocked, infinity):
    """Grid steps from each source node to every node, four-connected, round the blocked nodes."""
    field = np.full((len(sources),) + blocked.shape, infinity, dtype=np.int64)
    for index, (row, column) in enumerate(sources):
        field[index, row, column] = 0
    sweeps = passes(blocked, 4 * infinity)
    total = field.sum()
    while True:
        for axis, reverse, offset in sweeps:
            view = np.flip(field, axis + 1) if reverse else field
            reached = np.minimum.accumulate(view - offset, axis=axis + 1) + offset
            np.minimum(view, reached, out=view)
        field[:, blocked] = infinity
        new_total = field.sum()
        if new_total == total:
            return field
        total = new_total


def check_reach(design, complete, groups, findings):
    dbu = design["units"]
    heights = {row[5] for row in design["rows"]}
    if len(heights) != 1:
        raise ReportError(f"rows of {len(heights)} heights")
    pitch = heights.pop()

    # site centres
    xs = []
    ys = []
    for x, y, count, spacing, width, height in design["rows"]:
        xs.append(x + width // 2 + spacing * np.arange(count, dtype=np.int64))
        ys.append(np.full(count, y + height // 2, dtype=np.int64))
    site_x = np.concatenate(xs)
    site_y = np.concatenate(ys)

    # Nodes are set on the row pitch in both directions, on a line of site
    # centres, so that rounding a site or a cell to its node is short.
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    origin_x = int(site_x.min()) - (int(site_x.min()) - die_x1) // pitch * pitch
    origin_y = int(site_y.min()) - (int(site_y.min()) - die_y1) // pitch * pitch
    columns = (die_x2 - origin_x) // pitch + 1
    rows = (die_y2 - origin_y) // pitch + 1
    node_x = origin_x + pitch * np.arange(columns, dtype=np.int64)
    node_y = origin_y + pitch * np.arange(rows, dtype=np.int64)
    blocked = np.zeros((rows, columns), dtype=bool)
    for x1, y1, x2, y2 in design["macros"]:
        inside_x = (node_x > x1) & (node_x < x2)
        inside_y = (node_y > y1) & (node_y < y2)
        blocked |= inside_y[:, None] & inside_x[None, :]
    if not design["macros"]:
        raise ReportError("no macro in the dump")

    def node(x, y):
        column = np.clip(np.rint((x - origin_x) / pitch).astype(np.int64), 0, columns - 1)
        row = np.clip(np.rint((y - origin_y) / pitch).astype(np.int64), 0, rows - 1)
        return row, column, np.abs(x - node_x[column]) + np.abs(y - node_y[row])

    site_row, site_column, site_error = node(site_x, site_y)

    infinity = 10 * (rows + columns)
    window = int(np.ceil(REACH_WINDOW_UM * dbu / pitch))
    reach = np.full((rows, columns), infinity, dtype=np.int64)
    owner = np.full((rows, columns), -1, dtype=np.int64)
    cell_error = 0
    for number, group in enumerate(complete):
        centres = [((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
                   for box in (design["spares"][name]["box"] for name in groups[group].values())]
        cell_row, cell_column, error = node(np.array([c[0] for c in centres]), np.array([c[1] for c in centres]))
        cell_error = max(cell_error, int(error.max()))
        if blocked[cell_row, cell_column].any():
            raise ReportError(f"{group} has a cell on a macro")
        row1 = max(0, int(cell_row.min()) - window)
        row2 = min(rows, int(cell_row.max()) + window + 1)
        column1 = max(0, int(cell_column.min()) - window)
        column2 = min(columns, int(cell_column.max()) + window + 1)
        field = distances(list(zip(cell_row - row1, cell_column - column1)), blocked[row1:row2, column1:column2],
                          infinity).max(axis=0)
        area = (slice(row1, row2), slice(column1, column2))
        nearer = field < reach[area]
        reach[area][nearer] = field[nearer]
        owner[area][nearer] = number

    # Each site adds its own and the worst cell's rounding to the grid, so
    # the figure is an upper bound of the distance along the path.
    steps = reach[site_row, site_column]
    figure = (steps * pitch + site_error + cell_error) / dbu
    unreached = steps >= infinity
    worst = int(np.argmax(np.where(unreached, np.inf, figure)))
    site_owner = owner[site_row, site_column]
    grid_note = (f"every site of {len(design['rows'])} rows ({len(site_x)} sites), grid {pitch / dbu:.2f} um, "
                 f"up to {(site_error.max() + cell_error) / dbu:.3f} um of rounding added")
    problems = []
    if not complete:
        problems.append("no complete group")
    elif unreached.any():
        problems.append(f"{int(unreached.sum())} sites have no complete group within {REACH_WINDOW_UM:.0f} um")
    elif (figure > REACH_LIMIT_UM).any():
        problems.append(f"{int((figure > REACH_LIMIT_UM).sum())} sites over {REACH_LIMIT_UM:.0f} um, "
                        f"worst {figure[worst]:.2f} um")
    where = f"site ({site_x[worst] / dbu:.3f}, {site_y[worst] / dbu:.3f})"
    if unreached[worst]:
        findings.say(f"reach: no complete group within {REACH_WINDOW_UM:.0f} um of {where} ({grid_note})")
    else:
        findings.say(f"reach: worst {figure[worst]:.2f} um at {where} to {complete[site_owner[worst]]}, "
                     f"limit {REACH_LIMIT_UM:.0f} um ({grid_note})")
        worst_by_group = np.zeros(len(complete))
        reached = ~unreached
        np.maximum.at(worst_by_group, site_owner[reached], figure[reached])
        findings.say("worst reach by group (um):")
        entries = [f"{group} {value:6.2f}" for group, value in zip(complete, worst_by_group)]
        for start in range(0, len(entries), 4):
            findings.say("  " + "   ".join(entries[start:start + 4]))
    findings.verdict("reach", problems, f"worst {figure[worst]:.2f} um, limit {REACH_LIMIT_UM:.0f} um")


def main():
    parser = argparse.ArgumentParser(description="spare cells of the routed design")
    parser.add_argument("dump", help="records written by scripts/spare_dump.tcl")
    parser.add_argument("chains", help="scan chains, one 'chain instance' line per element in shift order")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()

    findings = Findings()
    try:
        design = read_dump(args.dump)
        groups, complete = check_groups(design, findings)
        check_placement(design, findings)
        check_ties(design, groups, findings)
        check_flops(design, groups, args.chains, findings)
        check_reach(design, complete, groups, findings)
    except (ReportError, OSError, ValueError, KeyError, IndexError) as error:
        findings.failed.append(f"cannot run: {error}")
    if findings.failed:
        findings.say(f"spare report: FAIL ({', '.join(findings.failed)})")
    else:
        findings.say("spare report: PASS")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(findings.lines) + "\n")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
