# deliberate test fault: obstructs reserved M6 track 0 in a copy of the abstract LEF
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

try:
    start = lines.index("  OBS")
    layer = lines.index("    LAYER M6 ;", start)
except ValueError:
    sys.exit("obstruct_track: no M6 obstruction in %s" % source)
lines.insert(layer + 1, "      RECT 0.000 0.000 166.400 0.032 ;")
open(target, "w").write("\n".join(lines))
print("obstruct_track: M6 track 0 obstructed")
