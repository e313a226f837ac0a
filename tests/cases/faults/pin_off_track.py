# deliberate test fault: moves one array pin by one M7 pitch, off its reserved track, in a copy of a placed DEF
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

pin = re.compile(r"(- proc_n_req_valid \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \))", re.S)
match = pin.search(text)
if not match:
    sys.exit("pin_off_track: no placed pin proc_n_req_valid in %s" % source)
moved = "%s%d %s%s" % (match.group(1), int(match.group(2)) + 64, match.group(3), match.group(4))
text = text[:match.start()] + moved + text[match.end():]
open(target, "w").write(text)
print("pin_off_track: proc_n_req_valid moved by 64 nm")
