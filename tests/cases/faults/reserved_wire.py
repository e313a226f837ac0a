# deliberate test fault: adds one M6 wire on a reserved track to a copy of a routed DEF
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

track = re.search(r"^TRACKS Y (\d+) DO \d+ STEP (\d+) LAYER M6 ;", text, re.M)
if not track:
    sys.exit("reserved_wire: no M6 tracks in %s" % source)
origin, step = int(track.group(1)), int(track.group(2))
y = origin + 4 * step * 40

nets = text.index("\nNETS ")
routed = re.compile(r"\+ ROUTED (M\d) ").search(text, nets)
if not routed:
    sys.exit("reserved_wire: no routed net in %s" % source)
wire = "+ ROUTED M6 ( 40000 %d ) ( 42000 * )\n    NEW %s " % (y, routed.group(1))
text = text[:routed.start()] + wire + text[routed.end():]
open(target, "w").write(text)
print("reserved_wire: M6 wire at y = %d added" % y)
