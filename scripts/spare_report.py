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

ECO_LIST_HEADER = ["kind", "name", "detail"]
ECO_NET_CHANGES = ("rewired", "created")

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


def read_eco_list(path):
    spares = {}
    nets = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            where = f"{path} line {number}"
            if header is None:
                if fields != ECO_LIST_HEADER:
                    raise ReportError(f"{where}: expected the header {' '.join(ECO_LIST_HEADER)}")
                header = fields
                continue
            if len(fields) != 3 or not fields[1]:
                raise ReportError(f"{where}: expected 'kind name detail'")
            kind, name, detail = fields
            if kind == "spare":
                if name in spares:
                    raise ReportError(f"{where}: spare {name} twice")
                spares[name] = detail
            elif kind == "net":
                if detail not in ECO_NET_CHANGES:
                    raise ReportError(f"{where}: net {name} is '{detail}', not {' or '.join(ECO_NET_CHANGES)}")
                if name in nets:
                    raise ReportError(f"{where}: net {name} twice")
                nets[name] = detail
            else:
                raise ReportError(f"{where}: unknown kind '{kind}'")
    if header is None:
        raise ReportError(f"{path} has no header")
    return spares, nets


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def find_used(design, groups):
    """Spares that a change took into use, by the state of their pins."""
    used = {}
    for group, cells in sorted(groups.items()):
        tie_nets = {f"{group}_{polarity}" for polarity in TIE_PINS}
        for label, name in sorted(cells.items()):
            cell_type = label_type(label)
            pins = design["pins"].get(name, {})
            if cell_type == FLOP:
                net = pins.get("D", ("", "-"))[1]
                if net != f"{group}_tielo":
                    used[name] = f"D on {net}"
            elif cell_type in TIE_PINS:
                net = pins.get(TIE_PINS[cell_type], ("", "-"))[1]
                outside = [end for end, io in design["connections"].get(net, [])
                           if io == "INPUT" and not end.startswith(f"{group}_")]
                if net != f"{group}_{cell_type}":
                    used[name] = f"drives {net}"
                elif outside:
                    used[name] = f"{net} reaches {' '.join(outside)}"
            else:
                inputs = sorted(f"{pin} on {net}" for pin, (io, net) in pins.items()
                                if io != "OUTPUT" and net not in tie_nets)
                outputs = sorted(f"{pin} drives {net}" for pin, (io, net) in pins.items()
                                 if io == "OUTPUT" and net != "-")
                if inputs or outputs:
                    used[name] = ", ".join(inputs + outputs)
    return used


def check_use(design, groups, in_use, eco_spares, eco_nets, findings):
    findings.say(f"{'type':8} {'cells':>6} {'used':>6} {'unused':>6}")
    counts = {label_type(label): [0, 0] for label in GROUP_CELLS}
    for cells in groups.values():
        for label, name in cells.items():
            counts[label_type(label)][0] += 1
            counts[label_type(label)][1] += name in in_use
    for cell_type, (count, taken) in counts.items():
        findings.say(f"{cell_type:8} {count:6d} {taken:6d} {count - taken:6d}")
    findings.say(f"{'total':8} {sum(entry[0] for entry in counts.values()):6d} {len(in_use):6d} "
                 f"{sum(entry[0] for entry in counts.values()) - len(in_use):6d}")
    for group, cells in sorted(groups.items()):
        taken = sorted(label for label, name in cells.items() if name in in_use)
        if taken:
            findings.say(f"  {group} used: {' '.join(taken)}")
    for name, how in sorted(in_use.items()):
        findings.say(f"    {name}: {how}")

    problems = []
    for name in sorted(in_use):
        spare = design["spares"][name]
        if name not in eco_spares:
            problems.append(f"{name} ({spare['master']}) is used but not named by the ECO list")
        elif eco_spares[name] != spare["master"]:
            problems.append(f"{name} is a {spare['master']}, the ECO list says {eco_spares[name]}")
    for name in sorted(set(eco_spares) - set(in_use)):
        if name in design["spares"]:
            problems.append(f"{name} is named by the ECO list but not used")
        else:
            problems.append(f"{name} is named by the ECO list but is no spare of the database")

    # A used spare's own nets changed, so the list must name them too. Its
    # group's tie nets and a flop's scan and clock pins are left out, and so
    # is a flop output that still reaches only its chain.
    unlisted = set()
    for name in in_use:
        group = name[:name.index("_", len(design["prefix"]))]
        for pin, (io, net) in design["pins"].get(name, {}).items():
            kept = net == "-" or net in (f"{group}_tiehi", f"{group}_tielo")
            if label_type(name[len(group) + 1:]) == FLOP:
                kept = kept or pin in ("SI", "SE", "CLK") or (
                    pin == "QN" and len(design["fanouts"].get(f"{name}/QN", [])) <= 1)
            if not kept and net not in eco_nets:
                unlisted.add(f"{name}/{pin} is on {net}, which the ECO list does not name")
    problems += sorted(unlisted)

    cleared = sum(not design["spares"][name]["dont_touch"] for name in in_use)
    findings.verdict("use", problems,
                     f"{len(in_use)} used, each named by the ECO list with its master, dont_touch "
                     f"cleared on {cleared}; the list names {plural(len(eco_spares), 'spare')} and "
                     f"{plural(len(eco_nets), 'net')}")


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


def check_placement(design, findings, in_use=()):
    problems = []
    for name, spare in sorted(design["spares"].items()):
        if spare["status"] != "LOCKED":
            problems.append(f"{name} is {spare['status']}, not LOCKED")
        if not spare["dont_touch"] and name not in in_use:
            problems.append(f"{name} is not dont_touch")
    count = len(design["spares"])
    if in_use:
        findings.verdict("placement", problems, f"{count} of {count} LOCKED, the {count - len(in_use)} unused "
                                                f"ones dont_touch")
    else:
        findings.verdict("placement", problems, f"{count} of {count} LOCKED and dont_touch")


def check_ties(design, groups, findings, in_use=()):
    prefix = design["prefix"]
    problems = []
    outputs = 0
    inputs = 0
    for group, cells in sorted(groups.items()):
        for label, name in sorted(cells.items()):
            cell_type = label_type(label)
            pins = design["pins"].get(name, {})
            if cell_type == FLOP or name in in_use:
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
            if groups[group].get(f"{polarity}_0") in in_use:
                continue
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

    unused = " of unused spares" if in_use else ""
    findings.verdict("ties", problems,
                     f"{inputs} inputs{unused} on their group's tie net, {nets} tie nets driven by their own tie cell "
                     f"and reaching only their group, {outputs} combinational outputs{unused} open")


def stages(pin, cells):
    """A path of buffers, and of inverters in pairs as the repair inserts them, keeps the signal."""
    problems = [f"{pin} passes {inst} ({master}), which is no buffer or inverter"
                for inst, master in cells if not BUFFER.match(master) and not INVERTER.match(master)]
    inverters = [inst for inst, master in cells if INVERTER.match(master)]
    if len(inverters) % 2:
        problems.append(f"{pin} is inverted by {' '.join(inverters)}")
    return problems


def check_flops(design, groups, chains_path, findings, in_use=()):
    prefix = design["prefix"]
    flops = sorted(name for cells in groups.values() for label, name in cells.items() if label_type(label) == FLOP)
    problems = []
    for name in flops:
        group = name[:name.index("_", len(prefix))]
        pins = design["pins"].get(name, {})
        net = pins.get("D", ("", "-"))[1]
        if net != f"{group}_tielo" and name not in in_use:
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
    taken = len([name for name in flops if name in in_use])
    tied = f"{len(flops) - taken} unused ones" if in_use else f"{len(flops)}"
    findings.verdict("flops", problems,
                     f"{tied} with D on their group's tie-low net, SE from scan_en and CLK from clk "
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

        # The output of a used flop also feeds the change's logic. Only its walk to the next element is checked.
        leaves = design["fanouts"].get(f"{name}/QN", [])
        if name in in_use:
            if following not in [leaf for leaf, _, _ in leaves]:
                problems.append(f"{name}/QN reaches {' '.join(leaf for leaf, _, _ in leaves) or 'nothing'}, "
                                f"not {following}")
            leaves = [leaf for leaf in leaves if leaf[0] == following]
        elif [leaf for leaf, _, _ in leaves] != [following]:
            problems.append(f"{name}/QN reaches {' '.join(leaf for leaf, _, _ in leaves) or 'nothing'}, "
                            f"expected only {following}")
        for _, _, cells in leaves:
            problems += stages(f"{name}/QN", cells)
    for chain, members in sorted(chains.items()):
        for name in members:
            if name.startswith(prefix) and name not in design["spares"]:
                problems.append(f"chain {chain} lists {name}, which is not in the database")
    chain_list = " ".join(str(chain) for chain in sorted(used)) or "none"
    if taken:
        findings.verdict("chains", problems,
                         f"{len(flops)} flops on chains {chain_list}, SI from the previous element and QN to the "
                         f"next through buffers and inverter pairs, only to the next on the {len(flops) - taken} "
                         f"unused ones")
    else:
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


def check_reach(design, complete, groups, findings, limited=True):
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
    if limited:
        if not complete:
            problems.append("no complete group")
        elif unreached.any():
            problems.append(f"{int(unreached.sum())} sites have no complete group within {REACH_WINDOW_UM:.0f} um")
        elif (figure > REACH_LIMIT_UM).any():
            problems.append(f"{int((figure > REACH_LIMIT_UM).sum())} sites over {REACH_LIMIT_UM:.0f} um, "
                            f"worst {figure[worst]:.2f} um")
    where = f"site ({site_x[worst] / dbu:.3f}, {site_y[worst] / dbu:.3f})"
    limit = f"limit {REACH_LIMIT_UM:.0f} um" if limited else "no limit"
    if not limited and unreached.any():
        findings.say(f"reach: {int(unreached.sum())} sites have no complete group within {REACH_WINDOW_UM:.0f} um")
    if unreached[worst]:
        findings.say(f"reach: no complete group within {REACH_WINDOW_UM:.0f} um of {where} ({grid_note})")
    else:
        findings.say(f"reach: worst {figure[worst]:.2f} um at {where} to {complete[site_owner[worst]]}, "
                     f"{limit} ({grid_note})")
        worst_by_group = np.zeros(len(complete))
        reached = ~unreached
        np.maximum.at(worst_by_group, site_owner[reached], figure[reached])
        findings.say("worst reach by group (um):")
        entries = [f"{group} {value:6.2f}" for group, value in zip(complete, worst_by_group)]
        for start in range(0, len(entries), 4):
            findings.say("  " + "   ".join(entries[start:start + 4]))
    if limited:
        findings.verdict("reach", problems, f"worst {figure[worst]:.2f} um, {limit}")
    else:
        worst_figure = "none reached" if unreached[worst] else f"{figure[worst]:.2f} um"
        findings.verdict("reach", problems, f"worst {worst_figure} over the {len(complete)} complete groups "
                                            f"that the change left unused, {limit}")
        findings.say(f"note: the reach limit of {REACH_LIMIT_UM:.0f} um applies to the unused grid of release 1.2 "
                     f"only, so after a change the reach of the groups left complete is reported without a limit")


def main():
    parser = argparse.ArgumentParser(description="spare cells of the routed design")
    parser.add_argument("dump", help="records written by scripts/spare_dump.tcl")
    parser.add_argument("chains", help="scan chains, one 'chain instance' line per element in shift order")
    parser.add_argument("--out", help="copy of the report")
    parser.add_argument("--eco-list", help="list of a metal-only change: the spares it uses and the nets it rewires")
    args = parser.parse_args()

    findings = Findings()
    try:
        design = read_dump(args.dump)
        groups, complete = check_groups(design, findings)
        if args.eco_list:
            eco_spares, eco_nets = read_eco_list(args.eco_list)
            in_use = find_used(design, groups)
            check_use(design, groups, in_use, eco_spares, eco_nets, findings)
            check_placement(design, findings, in_use)
            check_ties(design, groups, findings, in_use)
            check_flops(design, groups, args.chains, findings, in_use)
            remaining = [group for group in complete if not any(name in in_use for name in groups[group].values())]
            check_reach(design, remaining, groups, findings, limited=False)
        else:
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
