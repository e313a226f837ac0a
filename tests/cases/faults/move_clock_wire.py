# deliberate test fault: moves one M7 wire of the clock trunk by one track in a copy of a routed DEF
import re
import sys

PITCH = 64

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def statement_with(pattern):
    match = re.search(r"^\s*- \S+ [^;]*?%s[^;]*;" % pattern, text, re.M)
    if not match:
        sys.exit("move_clock_wire: no net with %s in %s" % (pattern, source))
    return match


port_net = statement_with(re.escape("( PIN clk )"))
buffer = re.search(r"\( (?!PIN )(\S+) \S+ \)", port_net.group(0))
if not buffer:
    sys.exit("move_clock_wire: nothing drives from the clk port")
trunk = statement_with(r"\( %s Y \)" % re.escape(buffer.group(1)))
name = trunk.group(0).split()[1]
wire = re.search(r"NEW M7 (TAPER )?\( (\d+) (\d+) \) \( \* (\d+) \)", trunk.group(0))
if not wire:
    sys.exit("move_clock_wire: %s has no M7 wire" % name)

x = int(wire.group(2))
moved = "NEW M7 %s( %d %s ) ( * %s )" % (wire.group(1) or "", x + PITCH, wire.group(3), wire.group(4))
start = trunk.start() + wire.start()
text = text[:start] + moved + text[trunk.start() + wire.end():]
open(target, "w").write(text)
print("move_clock_wire: M7 wire of %s at x = %d moved to x = %d" % (name, x, x + PITCH))
