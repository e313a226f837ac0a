import argparse
import re
import sys
from collections import defaultdict

import numpy as np

TIE_PINS = {"tiehi": "H", "tielo": "L"}
FLOP = "sdff"
FLOP_CLOCKS = {"plain": "clk", "pclk": "pclk"}

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")

REACH_LIMIT_UM = 25.0
SHOWN = 5

ECO_LIST_HEADER = ["kind", "name", "detail"]
ECO_NET_CHANGES = ("rewired", "created")

RECORD_FIELDS = {"units": 1, "prefix": 1, "die": 4, "row": 8, "macro": 6, "content": 3, "setting": 2, "sink": 7,
                 "spare": 8, "pin": 4, "net": 2, "connection": 3, "end": 1}
SETTINGS = ("pclk_groups", "clk_chains", "tied_high")


class ReportError(Exception):
    pass


def label_type(label):
    return label.split("_", 1)[0]


def cell_types(design):
    """Type of each label: its cell, and for the pclk row its clock too, since those flops serve pclk registers only."""
    types = {}
    for kind, labels in design["content"].items():
        for label, master in labels.items():
            types[label] = master.split("_", 1)[0] + (f" {kind}" if kind != "plain" else "")
    return types


def read_dump(path):
    design = {"rows": [], "macros": [], "content": {"plain": {}, "pclk": {}}, "settings": {}, "sinks": defaultdict(dict),
              "spares": {}, "pins": defaultdict(dict), "nets": {}, "connections": defaultdict(list), "traces": {},
              "fanouts": defaultdict(list)}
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
        elif kind == "content":
            if values[0] not in design["content"]:
                raise ReportError(f"{where}: content of unknown kind '{values[0]}'")
            if any(values[1] in labels for labels in design["content"].values()):
                raise ReportError(f"{where}: label {values[1]} twice")
            design["content"][values[0]][values[1]] = values[2]
        elif kind == "setting":
            design["settings"][values[0]] = values[1]
        elif kind == "sink":
            inst = values[1].rsplit("/", 1)[0]
            design["sinks"][values[0]][inst] = (values[2], tuple(int(value) for value in values[3:]))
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
    if not design["content"]["plain"]:
        raise ReportError(f"{path} has no group content")
    missing = [name for name in SETTINGS if name not in design["settings"]]
    if missing:
        raise ReportError(f"{path} has no setting {' '.join(missing)}")
    if bool(design["content"]["pclk"]) != (int(design["settings"]["pclk_groups"]) > 0):
        raise ReportError(f"{path}: a pclk row with no group to carry it, or the reverse")
    if design["content"]["pclk"] and not design["sinks"]["pclk"]:
        raise ReportError(f"{path} has no pclk register")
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
    findings.say(f"{'type':12} {'cells':>6} {'used':>6} {'unused':>6}")
    types = cell_types(design)
    counts = {cell_type: [0, 0] for cell_type in types.values()}
    for cells in groups.values():
        for label, name in cells.items():
            counts[types[label]][0] += 1
            counts[types[label]][1] += name in in_use
    for cell_type, (count, taken) in counts.items():
        findings.say(f"{cell_type:12} {count:6d} {taken:6d} {count - taken:6d}")
    findings.say(f"{'total':12} {sum(entry[0] for entry in counts.values()):6d} {len(in_use):6d} "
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
    plain = design["content"]["plain"]
    pclk = design["content"]["pclk"]
    content = {**plain, **pclk}
    name_pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(.+)$")
    groups = defaultdict(dict)
    problems = []
    for name, spare in design["spares"].items():
        match = name_pattern.match(name)
        if not match or match.group(2) not in content:
            problems.append(f"{name} is no cell of the group set")
            continue
        group = f"{prefix}{match.group(1)}"
        label = match.group(2)
        if spare["master"] != content[label]:
            problems.append(f"{name} is a {spare['master']}, expected {content[label]}")
            continue
        groups[group][label] = name

    # Every group holds the plain rows, and the pclk groups the pclk row as well.
    complete = []
    pclk_groups = sorted(group for group, cells in groups.items() if set(cells) & set(pclk))
    for group in sorted(groups):
        missing = sorted(set(plain) - set(groups[group]))
        if group in pclk_groups:
            missing += sorted(set(pclk) - set(groups[group]))
        if missing:
            problems.append(f"{group} lacks {' '.join(missing)}")
        else:
            complete.append(group)
    expected_pclk = int(design["settings"]["pclk_groups"])
    if len(pclk_groups) != expected_pclk:
        problems.append(f"{plural(len(pclk_groups), 'group')} with pclk flip-flops, expected {expected_pclk}")
    numbers = sorted(int(group[len(prefix):]) for group in groups)
    width = max((len(group) - len(prefix) for group in groups), default=2)
    if not numbers:
        problems.append("no spare group in the database")
    else:
        for number in sorted(set(range(numbers[-1] + 1)) - set(numbers)):
            problems.append(f"{prefix}{number:0{width}d} is missing from the numbering")

    types = cell_types(design)
    table = {}
    for label, master in content.items():
        entry = table.setdefault(types[label], [master, [], 0])
        entry[1].append(label)
    for cells in groups.values():
        for label in cells:
            table[types[label]][2] += 1
    findings.say(f"{'type':12} {'cell':22} {'labels':18} {'groups':>6} {'cells':>6}")
    for cell_type, (master, labels, count) in table.items():
        holders = len(pclk_groups) if set(labels) & set(pclk) else len(groups)
        findings.say(f"{cell_type:12} {master:22} {' '.join(labels):18} {holders:6d} {count:6d}")
    total = sum(len(cells) for cells in groups.values())
    findings.say(f"{'total':12} {'':22} {'':18} {len(groups):6d} {total:6d}")

    span = f"{min(groups)} to {max(groups)}" if groups else "none"
    pclk_note = f", pclk flip-flops in {' '.join(pclk_groups)}" if pclk_groups else ""
    findings.verdict("groups", problems,
                     f"{len(groups)} groups ({span}), {len(complete)} complete, {total} cells{pclk_note}")
    return groups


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
    tied_high = design["settings"]["tied_high"].split()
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
            tie = f"{group}_{'tiehi' if cell_type in tied_high else 'tielo'}"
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
    clock_of = {label: FLOP_CLOCKS[kind] for kind, labels in design["content"].items() for label in labels}
    flops = sorted((name, clock_of[label]) for cells in groups.values() for label, name in cells.items()
                   if label_type(label) == FLOP)
    problems = []
    for name, clock in flops:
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
        if source != f"port:{clock}":
            gate = ", a clock gate" if CLOCK_GATE.match(master) else ""
            problems.append(f"{name}/CLK comes from {source} ({master}{gate}), not the {clock} port")
        problems += stages(f"{name}/CLK", cells)
    taken = len([name for name, _ in flops if name in in_use])
    tied = f"{len(flops) - taken} unused ones" if in_use else f"{len(flops)}"
    by_clock = ", ".join(f"{len([1 for _, clock in flops if clock == each])} from {each}"
                         for each in sorted({clock for _, clock in flops}))
    findings.verdict("flops", problems,
                     f"{tied} with D on their group's tie-low net, SE from scan_en and CLK from its clock port "
                     f"({by_clock}) through buffers and inverter pairs, no clock gate")

    # Chains 0 to clk_chains - 1 are the clk chains and the next one is the
    # pclk chain, as the stitching numbers them.
    chains, position = read_chains(chains_path)
    pclk_chain = int(design["settings"]["clk_chains"])
    problems = []
    used = set()
    for name, clock in flops:
        if name not in position:
            problems.append(f"{name} is on no chain")
            continue
        chain, index = position[name]
        used.add(chain)
        if (chain == pclk_chain) != (clock == "pclk"):
            problems.append(f"{name} is clocked by {clock} but on chain {chain}, the "
                            f"{'pclk' if chain == pclk_chain else 'clk'} chain")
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
    pclk_sinks = design["sinks"]["pclk"]
    if any(clock == "pclk" for _, clock in flops):
        outside = [name for name in chains.get(pclk_chain, []) if name not in pclk_sinks]
        if outside:
            problems.append(f"chain {pclk_chain} holds {plural(len(outside), 'register')} that pclk does not clock, "
                            f"{' '.join(outside[:SHOWN])}")
    chain_list = " ".join(str(chain) for chain in sorted(used)) or "none"
    pclk_note = (f", the {len([1 for _, clock in flops if clock == 'pclk'])} pclk ones on chain {pclk_chain} "
                 f"with only pclk registers" if any(clock == "pclk" for _, clock in flops) else "")
    if taken:
        findings.verdict("chains", problems,
                         f"{len(flops)} flops on chains {chain_list}{pclk_note}, SI from the previous element and QN "
                         f"to the next through buffers and inverter pairs, only to the next on the "
                         f"{len(flops) - taken} unused ones")
    else:
        findings.verdict("chains", problems,
                         f"{len(flops)} flops on chains {chain_list}{pclk_note}, SI from the previous element and QN "
                         f"to the next through buffers and inverter pairs only")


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


def distances(source_sets, blocked, infinity):
    """Grid steps from the nearest node of each source set to every node, four-connected, round the blocked nodes."""
    field = np.full((len(source_sets),) + blocked.shape, infinity, dtype=np.int64)
    for index, (rows, columns) in enumerate(source_sets):
        field[index, rows, columns] = 0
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


class Grid:
    """Paths on a grid of the row pitch that go round the macro footprints."""

    def __init__(self, design):
        self.dbu = design["units"]
        heights = {row[5] for row in design["rows"]}
        if len(heights) != 1:
            raise ReportError(f"rows of {len(heights)} heights")
        self.pitch = heights.pop()
        if not design["macros"]:
            raise ReportError("no macro in the dump")

        # site centres
        xs = []
        ys = []
        for x, y, count, spacing, width, height in design["rows"]:
            xs.append(x + width // 2 + spacing * np.arange(count, dtype=np.int64))
            ys.append(np.full(count, y + height // 2, dtype=np.int64))
        self.site_x = np.concatenate(xs)
        self.site_y = np.concatenate(ys)
        self.row_count = len(design["rows"])

        # Nodes are set on the row pitch in both directions, on a line of site
        # centres, so that rounding a site or a cell to its node is short.
        pitch = self.pitch
        die_x1, die_y1, die_x2, die_y2 = design["die"]
        self.origin_x = int(self.site_x.min()) - (int(self.site_x.min()) - die_x1) // pitch * pitch
        self.origin_y = int(self.site_y.min()) - (int(self.site_y.min()) - die_y1) // pitch * pitch
        self.columns = (die_x2 - self.origin_x) // pitch + 1
        self.rows = (die_y2 - self.origin_y) // pitch + 1
        self.node_x = self.origin_x + pitch * np.arange(self.columns, dtype=np.int64)
        self.node_y = self.origin_y + pitch * np.arange(self.rows, dtype=np.int64)
        self.blocked = np.zeros((self.rows, self.columns), dtype=bool)
        for x1, y1, x2, y2 in design["macros"]:
            inside_x = (self.node_x > x1) & (self.node_x < x2)
            inside_y = (self.node_y > y1) & (self.node_y < y2)
            self.blocked |= inside_y[:, None] & inside_x[None, :]
        self.infinity = 10 * (self.rows + self.columns)
        self.sites = self.node(self.site_x, self.site_y)

    def node(self, x, y):
        """Nearest node of each point, and the Manhattan distance to it."""
        column = np.clip(np.rint((x - self.origin_x) / self.pitch).astype(np.int64), 0, self.columns - 1)
        row = np.clip(np.rint((y - self.origin_y) / self.pitch).astype(np.int64), 0, self.rows - 1)
        return row, column, np.abs(x - self.node_x[column]) + np.abs(y - self.node_y[row])

    def centres(self, boxes):
        x = np.array([(box[0] + box[2]) // 2 for box in boxes], dtype=np.int64)
        y = np.array([(box[1] + box[3]) // 2 for box in boxes], dtype=np.int64)
        return self.node(x, y)

    def fields(self, source_sets):
        return distances([(row, column) for row, column, _ in source_sets], self.blocked, self.infinity)

    def um(self, value):
        return value / self.dbu


def nearest(grid, point, names, nodes):
    """The name whose node a path from the point reaches first."""
    row, column, _ = point
    field = grid.fields([(np.array([row]), np.array([column]), None)])[0]
    steps = field[nodes[0], nodes[1]] * grid.pitch + nodes[2]
    return names[int(np.argmin(steps))]


def check_reach(design, grid, cells_by_type, findings, limited=True):
    """From every site to the nearest cell of each type."""
    site_row, site_column, site_error = grid.sites
    types = [cell_type for cell_type, names in cells_by_type.items() if names]
    problems = []
    for cell_type in [cell_type for cell_type, names in cells_by_type.items() if not names]:
        if limited:
            problems.append(f"no {cell_type} in the groups")
        else:
            findings.say(f"reach: no {cell_type} left unused")
    nodes = {}
    for cell_type in types:
        nodes[cell_type] = grid.centres([design["spares"][name]["box"] for name in cells_by_type[cell_type]])
        on_macro = grid.blocked[nodes[cell_type][0], nodes[cell_type][1]]
        if on_macro.any():
            raise ReportError(f"{cells_by_type[cell_type][int(np.argmax(on_macro))]} is on a macro")
    fields = grid.fields([nodes[cell_type] for cell_type in types])

    # Each site adds its own and the worst cell's rounding to the grid, so
    # each figure is an upper bound of the distance along the path.
    findings.say(f"reach by type{' of the unused spares' if not limited else ''}: every site of {grid.row_count} "
                 f"rows ({len(grid.site_x)} sites) to the nearest cell of the type, grid {grid.um(grid.pitch):.2f} "
                 f"um, up to {grid.um(site_error.max() + max((nodes[t][2].max() for t in types), default=0)):.3f} "
                 f"um of rounding added")
    findings.say(f"{'type':12} {'cells':>6} {'worst um':>9}  {'site':22} nearest")
    worst_type = None
    worst_figure = -1.0
    for index, cell_type in enumerate(types):
        steps = fields[index][site_row, site_column]
        figure = (steps * grid.pitch + site_error + nodes[cell_type][2].max()) / grid.dbu
        unreached = steps >= grid.infinity
        if unreached.any():
            if limited:
                problems.append(f"{cell_type}: {int(unreached.sum())} sites reach none")
            findings.say(f"{cell_type:12} {len(cells_by_type[cell_type]):6d} {'none':>9}  "
                         f"{int(unreached.sum())} sites reach none")
            continue
        worst = int(np.argmax(figure))
        site = (site_row[worst], site_column[worst], site_error[worst])
        closest = nearest(grid, site, cells_by_type[cell_type], nodes[cell_type])
        where = f"({grid.um(grid.site_x[worst]):.3f}, {grid.um(grid.site_y[worst]):.3f})"
        findings.say(f"{cell_type:12} {len(cells_by_type[cell_type]):6d} {figure[worst]:9.2f}  {where:22} {closest}")
        over = int((figure > REACH_LIMIT_UM).sum())
        if limited and over:
            problems.append(f"{cell_type}: {over} sites over {REACH_LIMIT_UM:.0f} um, worst {figure[worst]:.2f} um "
                            f"at {where}")
        if figure[worst] > worst_figure:
            worst_type = cell_type
            worst_figure = float(figure[worst])

    summary = f"worst {worst_figure:.2f} um ({worst_type})" if worst_type else "nothing reached"
    if limited:
        findings.verdict("reach", problems, f"{summary}, every one of the {len(types)} types within "
                                            f"{REACH_LIMIT_UM:.0f} um of every site")
    else:
        findings.verdict("reach", problems, f"{summary} over the spares that the change left unused, no limit")
        findings.say(f"note: the reach limit of {REACH_LIMIT_UM:.0f} um applies to the unused spares of the base "
                     f"layers only, so after a change the reach of the spares left is reported without a limit")


def check_pclk_reach(design, grid, flops, findings, limited=True):
    """From every pclk register to the nearest pclk spare flip-flop, reported without a limit."""
    registers = sorted(name for name in design["sinks"]["pclk"] if name not in design["spares"])
    if not registers:
        findings.verdict("pclk reach", ["no pclk register"], "")
        return
    if not flops:
        if limited:
            findings.verdict("pclk reach", ["no pclk spare flip-flop in the groups"], "")
        else:
            findings.verdict("pclk reach", [], "no pclk spare flip-flop left unused")
        return
    problems = []
    flop_nodes = grid.centres([design["spares"][name]["box"] for name in flops])
    register_nodes = grid.centres([design["sinks"]["pclk"][name][1] for name in registers])
    field = grid.fields([flop_nodes])[0]
    steps = field[register_nodes[0], register_nodes[1]]
    figure = (steps * grid.pitch + register_nodes[2] + flop_nodes[2].max()) / grid.dbu
    if (steps >= grid.infinity).any():
        problems.append(f"{int((steps >= grid.infinity).sum())} pclk registers reach no pclk spare flip-flop")
        findings.verdict("pclk reach", problems, "")
        return
    worst = int(np.argmax(figure))
    register = (register_nodes[0][worst], register_nodes[1][worst], register_nodes[2][worst])
    closest = nearest(grid, register, flops, flop_nodes)
    within = int((figure <= REACH_LIMIT_UM).sum())
    findings.say(f"pclk reach: {len(registers)} pclk registers to the nearest of {len(flops)} pclk spare "
                 f"flip-flops, median {float(np.median(figure)):.2f} um, {within} within {REACH_LIMIT_UM:.0f} um, "
                 f"worst {figure[worst]:.2f} um from {registers[worst]} to {closest}")
    findings.verdict("pclk reach", problems, f"worst {figure[worst]:.2f} um over {len(registers)} pclk registers, "
                                             f"reported without a limit")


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
        groups = check_groups(design, findings)
        in_use = {}
        if args.eco_list:
            eco_spares, eco_nets = read_eco_list(args.eco_list)
            in_use = find_used(design, groups)
            check_use(design, groups, in_use, eco_spares, eco_nets, findings)
        check_placement(design, findings, in_use)
        check_ties(design, groups, findings, in_use)
        check_flops(design, groups, args.chains, findings, in_use)

        # reach of each type, of the unused spares after a change
        types = cell_types(design)
        plain = {label: types[label] for label in design["content"]["plain"]}
        cells_by_type = {cell_type: [] for cell_type in plain.values()}
        pclk_flops = []
        for cells in groups.values():
            for label, name in sorted(cells.items()):
                if name in in_use:
                    continue
                if label in plain:
                    cells_by_type[plain[label]].append(name)
                else:
                    pclk_flops.append(name)
        grid = Grid(design)
        check_reach(design, grid, cells_by_type, findings, limited=not args.eco_list)
        if design["content"]["pclk"]:
            check_pclk_reach(design, grid, pclk_flops, findings, limited=not args.eco_list)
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
