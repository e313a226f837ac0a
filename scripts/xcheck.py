#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

import cell_models


def fail(label, message):
    print(f"unknown outputs ({label}): FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="a netlist to run in place of the RTL")
    parser.add_argument("--out", default="build/checks/xcheck")
    parser.add_argument("--bench", default="tests/xcheck/xcheck_tb.sv")
    parser.add_argument("--sram-model", default="tb/models/fakeram_256x64.sv")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files} for the file list and {top} for the bench")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    started = time.time()
    label = "netlist" if args.netlist else "RTL"
    out = os.path.join(args.out, "netlist" if args.netlist else "rtl")
    os.makedirs(out, exist_ok=True)

    # design sources
    try:
        if args.netlist:
            models = cell_models.model_paths()
        else:
            models = cell_models.model_paths([cell_models.SEQ_FILE])
    except FileNotFoundError as error:
        fail(label, str(error))
    if args.netlist:
        if not os.path.isfile(args.netlist):
            fail(label, f"{args.netlist} is missing")
        with open(args.netlist) as handle:
            text = handle.read()
        netlist_copy = os.path.join(out, "netlist_rvt.v")
        cell_models.write_rvt_netlist(text, netlist_copy)
        design = [netlist_copy]
    else:
        rtl = sorted(glob.glob("rtl/*.sv"))
        if "rtl/dmr_pkg.sv" not in rtl:
            fail(label, "rtl/dmr_pkg.sv is missing")
        design = ["rtl/dmr_pkg.sv"] + [path for path in rtl if path != "rtl/dmr_pkg.sv"]
    for path in [args.bench, args.sram_model]:
        if not os.path.isfile(path):
            fail(label, f"{path} is missing")
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        for path in models + [args.sram_model] + design + [args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    # simulation
    command = shlex.split(args.simulate.format(files=file_list, top="xcheck_tb"))
    log_path = os.path.join(out, "simulation.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(label, f"simulation ran past {args.timeout} s, see {log_path}")
        except OSError as error:
            fail(label, f"simulator did not start: {error}")
    with open(log_path) as log:
        lines = log.read().splitlines()

    # bench verdict
    elapsed = time.time() - started
    verdict = [re.search(r"XCHECK (PASS|FAIL) (.*)", line) for line in lines]
    verdict = [match for match in verdict if match]
    reports = [line for line in lines if re.search(r"\S+ is \S+ at \d+", line)]
    for line in reports[:3]:
        print(line)
    if result.returncode != 0 or len(verdict) != 1 or verdict[0].group(1) != "PASS":
        summary = verdict[-1].group(2) if verdict else "no verdict from the bench"
        fail(label, f"{summary}, exit {result.returncode}, see {log_path}")
    print(f"unknown outputs ({label}): PASS, none after reset in {verdict[0].group(2)}, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
