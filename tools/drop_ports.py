#!/usr/bin/env python3
import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit(f"no module {top}")
    head_end = text.index(";", start.end())
    head = text[start.end():head_end]
    for port in ports:
        head, count = re.subn(r"(,\s*)?\b%s\b(\s*,)?" % re.escape(port),
                              lambda m: "," if m.group(1) and m.group(2) else "",
                              head, count=1)
        if not count:
            sys.exit(f"{top} has no port {port}")
    body = text[head_end:]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body, count=1)
        if not count:
            sys.exit(f"{port} is not declared as an output of {top}")
    return text[:start.end()] + head + body


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST OUT TOP PORT..")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, ports))
