# deliberate test fault: ties the scan input of one flop in the middle of a chain low in a copy of a netlist
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

inputs = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if len(inputs) < 2:
    sys.exit("scan_break: no scan flops in %s" % source)
middle = inputs[len(inputs) // 2]
text = text[:middle.start()] + ".SI(1'b0)" + text[middle.end():]
open(target, "w").write(text)
print("scan_break: scan input %s tied low" % middle.group(1).strip())
