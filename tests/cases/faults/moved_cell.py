# deliberate test fault: moves one logic cell of a copy of a routed DEF by one site
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
if not row:
    sys.exit(f"moved_cell: no row in {source}")
step = int(row.group(1))

placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ PLACED \( (-?\d+) -?\d+ \) \w+", re.M)
start = text.index("\nCOMPONENTS ")
for match in placed.finditer(text, start):
    if not re.match(r"(FILLER|DECAP|TAPCELL)", match.group(2)):
        break
else:
    sys.exit(f"moved_cell: no placed logic cell in {source}")
text = text[:match.start(3)] + str(int(match.group(3)) + step) + text[match.end(3):]
open(target, "w").write(text)
print(f"moved_cell: {match.group(1)} ({match.group(2)}) moved by {step} units")
