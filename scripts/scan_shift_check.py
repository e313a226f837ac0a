#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

import cell_models

CHAINS = 8
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    cells = {}
    pins = {}
    loads = defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = plain(match.group(2))
        cells[name] = match.group(1)
        pins[name] = {}
        for pin, net in PIN.findall(match.group(3)):
            if net:
                pins[name][pin] = plain(net)
                loads[plain(net)].append((name, pin))
    return text, cells, pins, loads


def is_scan_flop(cell):
    return cell.startswith("SDF")


def next_stops(net, end, cells, pins, loads, depth=8):
    # A scan path may pass buffers and inverters that hold fixing adds, and a
    # flop output also feeds the function's own inverters, so every such path
    # is followed and only those reaching a scan input or the port count.
    stops = []
    for name, pin in loads.get(net, []):
        cell = cells[name]
        if is_scan_flop(cell) and pin == "SI":
            stops.append((name, 0))
        elif depth > 0 and pin == "A" and re.match(r"(BUF|INV|HB)", cell) and "Y" in pins[name]:
            output = pins[name]["Y"]
            inverts = int(cell.startswith("INV"))
            if output == end:
                stops.append((None, inverts))
            for stop, more in next_stops(output, end, cells, pins, loads, depth - 1):
                stops.append((stop, inverts + more))
    return stops


def trace(chain, cells, pins, loads):
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    members = []
    inversions = 0
    while True:
        stops = next_stops(net, end, cells, pins, loads)
        if len(stops) != 1:
            fail(f"chain {chain} forks or ends at net {net} after {len(members)} flops")
        name, inverts = stops[0]
        inversions += inverts
        if name is None:
            break
        if name in members:
            fail(f"chain {chain} loops at {name}")
        members.append(name)
        inversions += 1
        net = pins[name].get("QN")
        if net is None:
            fail(f"{name} has no QN net")
        if net == end:
            break
    return members, inversions % 2 == 1


def read_chain_list(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{path}:{number} is not a chain entry")
            chains[int(fields[0])].append(plain(fields[1]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--sram-model", default="tb/models/fakeram_256x64.sv")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files} for the file list and {top} for the bench")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    started = time.time()
    try:
        models = cell_models.model_paths()
    except FileNotFoundError as error:
        fail(str(error))
    for path in [args.netlist, args.chains, args.bench, args.sram_model]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # chains in the netlist
    text, cells, pins, loads = read_netlist(args.netlist)
    if not cells:
        fail(f"no cells read from {args.netlist}")
    listed = read_chain_list(args.chains)
    traced = []
    chained = set()
    for chain in range(CHAINS):
        members, inverting = trace(chain, cells, pins, loads)
        if members != listed.get(chain, []):
            fail(f"chain {chain} holds {len(members)} flops in the netlist and {len(listed.get(chain, []))} "
                 f"in {args.chains}, or in another order")
        traced.append((len(members), inverting))
        chained.update(members)
    unchained = [name for name, cell in cells.items() if is_scan_flop(cell) and name not in chained]
    if unchained:
        fail(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    srams = sum(1 for cell in cells.values() if cell.startswith("fakeram"))

    # simulation netlist and file list
    os.makedirs(args.out, exist_ok=True)
    netlist_copy = os.path.join(args.out, "netlist_rvt.v")
    cell_models.write_rvt_netlist(text, netlist_copy)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in models + [args.sram_model, netlist_copy, args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    plusargs = [f"+srams={srams}"]
    for chain, (length, inverting) in enumerate(traced):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={int(inverting)}"]
    command = shlex.split(args.simulate.format(files=file_list, top="scan_shift_tb")) + plusargs
    log_path = os.path.join(args.out, "simulation.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {args.timeout} s, see {log_path}")
        except OSError as error:
            fail(f"simulator did not start: {error}")
    with open(log_path) as log:
        lines = log.read().splitlines()

    # bench verdict
    passed = [line for line in lines if re.match(r"chain \d+ \w+: length \d+, [\w-]+, pass$", line)]
    failed = [line for line in lines if re.match(r"chain \d+ .*FAIL$", line)]
    sram = [line for line in lines if line.startswith("sram enables:")]
    elapsed = time.time() - started
    lengths = "/".join(str(length) for length, _ in traced)
    polarity = "".join("i" if inverting else "n" for _, inverting in traced)
    for line in failed + sram:
        print(line)
    if result.returncode != 0 or len(passed) != CHAINS or failed or not any("SCAN PASS" in line for line in lines):
        fail(f"{len(passed)} of {CHAINS} chains shift (lengths {lengths}), exit {result.returncode}, "
             f"see {log_path}")
    print(f"scan shift: PASS, {CHAINS} chains of {lengths} flops (polarity {polarity}), "
          f"{srams} SRAMs held off, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
