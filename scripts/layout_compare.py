import argparse
import os
import sys
import time
from collections import Counter

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
PATH_OPTIONS = ("SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE")
SHOWN = 5


class Unreadable(Exception):
    pass


def resolved(path):
    """A wire path with every '*' coordinate replaced by the one before it."""
    tokens = list(path)
    last = None
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            index += 1
            continue
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        if len(values) in (2, 3):
            for axis in (0, 1):
                if values[axis] == "*":
                    if last is None:
                        raise Unreadable(f"'*' without a point before it in {' '.join(path[:8])}")
                    values[axis] = last[axis]
            last = values[:2]
            tokens[index + 1:end] = values
        index = end + 1
    return tuple(tokens)


def parse_statement(tokens, where, wired):
    """Name, connections, wire paths and other attributes of one '- ... ;' statement."""
    name = tokens[0]
    index = 1
    connections = Counter()
    while index < len(tokens) and tokens[index] == "(":
        try:
            end = tokens.index(")", index)
        except ValueError:
            raise Unreadable(f"{where}: {name}: unclosed connection")
        connections[tuple(tokens[index + 1:end])] += 1
        index = end + 1
    words = []
    while index < len(tokens) and tokens[index] != "+":
        words.append(tokens[index])
        index += 1
    paths = Counter()
    attributes = Counter()
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"{where}: {name}: cannot read '{' '.join(tokens[index:index + 6])}'")
        key = tokens[index + 1]
        index += 2
        if not (wired and key in ROUTING):
            value = []
            while index < len(tokens) and tokens[index] != "+":
                value.append(tokens[index])
                index += 1
            attributes[(key, tuple(value))] += 1
            continue

        # wire paths up to the next attribute, split at NEW
        prefix = (key,)
        if key == "SHIELD":
            prefix = (key, tokens[index])
            index += 1
        path = []
        while index < len(tokens):
            if tokens[index] == "+":
                if index + 1 >= len(tokens) or tokens[index + 1] not in PATH_OPTIONS:
                    break
                path += tokens[index:index + 2]
                index += 2
            elif tokens[index] == "NEW":
                paths[prefix + resolved(path)] += 1
                path = []
                index += 1
            else:
                path.append(tokens[index])
                index += 1
        paths[prefix + resolved(path)] += 1
    return name, {"words": tuple(words), "connections": connections, "paths": paths, "attributes": attributes}


def read_def(path):
    """Statements of the four sections by name, and every other statement of the file."""
    if not os.path.isfile(path):
        raise Unreadable(f"no {path}")
    sections = {section: {} for section in SECTIONS}
    others = Counter()
    found = set()
    with open(path) as handle:
        tokens = [token for line in handle if not line.lstrip().startswith("#") for token in line.split()]
    index = 0
    ended = False
    while index < len(tokens):
        token = tokens[index]
        if token in SECTIONS and index + 2 < len(tokens) and tokens[index + 2] == ";":
            section = token
            found.add(section)
            declared = int(tokens[index + 1])
            index += 3
            statements = sections[section]
            while tokens[index:index + 2] != ["END", section]:
                if index >= len(tokens):
                    raise Unreadable(f"{path}: {section} has no end")
                if tokens[index] != "-":
                    raise Unreadable(f"{path}: {section}: expected '-', found '{tokens[index]}'")
                try:
                    end = tokens.index(";", index)
                except ValueError:
                    raise Unreadable(f"{path}: {section}: statement without ';'")
                name, statement = parse_statement(tokens[index + 1:end], f"{path} {section}",
                                                  section.endswith("NETS"))
                if name in statements:
                    raise Unreadable(f"{path}: {section}: {name} twice")
                statements[name] = statement
                index = end + 1
            if len(statements) != declared:
                raise Unreadable(f"{path}: {section} declares {declared} and holds {len(statements)}")
            index += 2
            continue
        if tokens[index:index + 2] == ["END", "DESIGN"]:
            ended = True
            break
        if token == "END":
            others[tuple(tokens[index:index + 2])] += 1
            index += 2
            continue
        try:
            end = tokens.index(";", index)
        except ValueError:
            raise Unreadable(f"{path}: statement without ';' at '{' '.join(tokens[index:index + 6])}'")
        others[tuple(tokens[index:end])] += 1
        index = end + 1
    if not ended:
        raise Unreadable(f"{path} has no END DESIGN, it was cut short")
    missing = [section for section in ("COMPONENTS", "NETS") if section not in found]
    if missing:
        raise Unreadable(f"{path} has no {' or '.join(missing)}")
    return sections, others


def placement(statement):
    placed = [" ".join((key,) + tuple(word for word in value if word not in "()"))
              for key, value in statement["attributes"] if key in ("PLACED", "FIXED", "COVER", "UNPLACED")]
    return ", ".join(sorted(placed)) or "unplaced"


def compare_components(start, result):
    counts = Counter()
    examples = {}
    for name in sorted(set(start) | set(result)):
        before, after = start.get(name), result.get(name)
        if before is None:
            kind, text = "added", f"{name} {after['words'][0]}"
        elif after is None:
            kind, text = "removed", f"{name} {before['words'][0]}"
        elif before["words"] != after["words"]:
            kind, text = "other master", f"{name} {before['words'][0]} -> {after['words'][0]}"
        elif placement(before) != placement(after):
            kind, text = "moved or turned", f"{name} {placement(before)} -> {placement(after)}"
        elif before["attributes"] != after["attributes"]:
            kind, text = "other attributes", name
        else:
            continue
        counts[kind] += 1
        examples.setdefault(kind, []).append(text)
    return counts, examples


def compare_nets(start, result, free):
    counts = Counter()
    examples = {}
    for name in sorted(set(start) | set(result)):
        before, after = start.get(name), result.get(name)
        kinds = []
        if before is None:
            kinds = ["added"]
        elif after is None:
            kinds = ["removed"]
        else:
            if before["connections"] != after["connections"]:
                kinds.append("other connections")
            if before["paths"] != after["paths"]:
                kinds.append("other routing")
            if before["attributes"] != after["attributes"] or before["words"] != after["words"]:
                kinds.append("other attributes")
        for kind in kinds:
            listed = name in free and kind != "removed"
            key = f"{kind} (listed)" if listed else kind
            counts[key] += 1
            examples.setdefault(key, []).append(name)
    return counts, examples


def read_changed_nets(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no {path}")
    nets = set()
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != ["kind", "name", "detail"]:
                    raise Unreadable(f"{path} line {number}: expected the header kind name detail")
                header = fields
                continue
            if len(fields) != 3 or fields[0] not in ("spare", "net"):
                raise Unreadable(f"{path} line {number}: cannot read '{line}'")
            if fields[0] == "net":
                nets.add(fields[1])
    if header is None:
        raise Unreadable(f"{path} has no header")
    return nets


def report(label, total, counts, examples):
    failed = {kind: count for kind, count in counts.items() if not kind.endswith("(listed)")}
    listed = {kind: count for kind, count in counts.items() if kind.endswith("(listed)")}
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(failed.items())) or "none differ"
    if listed:
        summary += "; " + ", ".join(f"{count} {kind}" for kind, count in sorted(listed.items()))
    print(f"layout compare: {label}: {total} in the start, {summary}")
    for kind in sorted(failed):
        shown = examples[kind][:SHOWN]
        more = len(examples[kind]) - len(shown)
        print(f"  {kind}: {', '.join(shown)}{f' and {more} more' if more else ''}")
    return sum(failed.values())


def main():
    parser = argparse.ArgumentParser(description="cells, pins and nets of a routed DEF against those of its start")
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--changed-nets", help="list of a change (kind, name, detail) whose nets may differ")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        free = read_changed_nets(args.changed_nets) if args.changed_nets else set()
        start, start_others = read_def(args.start)
        result, result_others = read_def(args.result)
        differences = 0
        counts, examples = compare_components(start["COMPONENTS"], result["COMPONENTS"])
        differences += report("components", len(start["COMPONENTS"]), counts, examples)
        counts, examples = compare_nets(start["PINS"], result["PINS"], set())
        differences += report("pins", len(start["PINS"]), counts, examples)
        counts, examples = compare_nets(start["NETS"], result["NETS"], free)
        differences += report("nets", len(start["NETS"]), counts, examples)
        counts, examples = compare_nets(start["SPECIALNETS"], result["SPECIALNETS"], set())
        differences += report("special nets", len(start["SPECIALNETS"]), counts, examples)
        gone = start_others - result_others
        new = result_others - start_others
        others = sum(gone.values()) + sum(new.values())
        print(f"layout compare: other statements: {sum(start_others.values())} in the start, "
              f"{sum(gone.values())} missing, {sum(new.values())} new")
        for statement in list(gone)[:SHOWN]:
            print(f"  missing: {' '.join(statement)[:160]}")
        for statement in list(new)[:SHOWN]:
            print(f"  new: {' '.join(statement)[:160]}")
        differences += others
    except (Unreadable, OSError, ValueError) as error:
        print(f"layout compare: FAIL, cannot run: {error}")
        status = 1
    else:
        if differences:
            print(f"layout compare: FAIL, {differences} difference{'' if differences == 1 else 's'} between "
                  f"{args.start} and {args.result}")
            status = 1
        else:
            kept = "unlisted " if free else ""
            print(f"layout compare: PASS, every component, pin, special net and {kept}net of {args.result} "
                  f"equals its start {args.start}")
            status = 0
    print(f"layout compare: {time.monotonic() - started:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
