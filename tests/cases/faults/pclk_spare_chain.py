# deliberate test fault: the pclk spare flip-flops are listed at the end of clk chain 0 in a copy of the scan chain list
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
moved = [line for line in lines if re.search(r"_sdff_p\d+$", line)]
if not moved:
    sys.exit(f"pclk_spare_chain: no pclk spare flip-flop in {source}")
kept = [line for line in lines if line not in moved]
last = max(index for index, line in enumerate(kept) if line.split()[0] == "0")
kept[last + 1:last + 1] = [f"0 {line.split()[1]}" for line in moved]
open(target, "w").write("\n".join(kept) + "\n")
print(f"pclk_spare_chain: {len(moved)} pclk spare flip-flops moved to chain 0")
