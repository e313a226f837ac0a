# deliberate test fault: moves pin proc_e_req_valid one track north in a copy of the abstract LEF
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

try:
    start = lines.index("  PIN proc_e_req_valid")
except ValueError:
    sys.exit("move_lef_pin: no pin proc_e_req_valid in %s" % source)
for index in range(start, len(lines)):
    words = lines[index].split()
    if words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        lines[index] = "        RECT %.3f %.3f %.3f %.3f ;" % (x1, y1 + 0.128, x2, y2 + 0.128)
        break
else:
    sys.exit("move_lef_pin: pin proc_e_req_valid has no shape")
open(target, "w").write("\n".join(lines))
print("move_lef_pin: proc_e_req_valid moved 0.128 um north")
