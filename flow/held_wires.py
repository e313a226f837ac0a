import re
import sys

# the listed nets' wiring from the router's scratch layout, written as
# wire encoder commands for the edited database
route_def, changed_file, out_tcl = sys.argv[1:4]
with open(changed_file) as handle:
    changed = [line.split("\t")[0].strip() for line in handle if line.strip()]
with open(route_def) as handle:
    text = handle.read()

# generated vias, by name
vias = {}
head = text[: text.index("\nCOMPONENTS")]
section = re.search(r"\nVIAS \d+ ;\n(.*?)\nEND VIAS\n", head, re.S)
for entry in re.split(r"\n(?=\s*- )", section.group(1)) if section else []:
    words = entry.split()
    if len(words) > 1:
        vias[words[1]] = entry

nets_section = text[text.index("\nNETS "): text.index("\nEND NETS")]
entries = {}
for entry in re.split(r"\n(?=\s*- )", nets_section)[1:]:
    entries[entry.split()[1].replace("\\", "")] = entry
missing = [name for name in changed if name not in entries]
if missing:
    sys.exit(f"held wires: {len(missing)} changed nets not in {route_def}: {missing[:5]}")

lines = ["set block [ord::get_db_block]", "set tech [ord::get_db_tech]", "set encoder [odb::dbWireEncoder]"]
used_vias = set()
wired = 0
TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\+\s*ROUTED|NEW)\s+(\w+)|(\S+)")
for name in changed:
    entry = entries[name]
    if "+ ROUTED" not in entry:
        continue
    routing = entry[entry.index("+ ROUTED"):]
    routing = re.sub(r"\+\s*USE\s+\w+|;", " ", routing)
    lines.append(f"set net [$block findNet {{{name}}}]")
    lines.append("if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire] }")
    lines.append("$encoder begin [odb::dbWire_create $net]")
    x = y = None
    for match in TOKEN.finditer(routing):
        px, py, extension, r1, r2, r3, r4, start, layer, word = match.groups()
        if start:
            lines.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
        elif px is not None:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if extension and int(extension) != 0:
                lines.append(f"$encoder addPoint {x} {y} {extension}")
            else:
                lines.append(f"$encoder addPoint {x} {y}")
        elif r1 is not None:
            lines.append(f"$encoder addRect {r1} {r2} {r3} {r4}")
        elif word in vias:
            used_vias.add(word)
            lines.append(f"$encoder addVia [$block findVia {word}]")
        elif re.match(r"^[A-Za-z]\w*$", word):
            lines.append(f"$encoder addTechVia [$tech findVia {word}]")
        else:
            sys.exit(f"held wires: {name}: cannot read '{word}'")
    lines.append("$encoder end")
    wired += 1

# block vias the start lacks are made from their rectangles
checks = []
for via in sorted(used_vias):
    rects = re.findall(r"RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", vias[via])
    if not rects:
        sys.exit(f"held wires: via {via} is not given by rectangles")
    checks.append(f"if {{[$block findVia {via}] eq \"NULL\"}} {{")
    checks.append(f"  set via [odb::dbVia_create $block {via}]")
    for layer, x1, y1, x2, y2 in rects:
        checks.append(f"  odb::dbBox_create $via [$tech findLayer {layer}] {x1} {y1} {x2} {y2}")
    checks.append("}")
with open(out_tcl, "w") as handle:
    handle.write("\n".join(lines[:3] + checks + lines[3:]) + "\n")
print(f"held wires: {wired} of {len(changed)} nets wired, {len(used_vias)} generated vias")
