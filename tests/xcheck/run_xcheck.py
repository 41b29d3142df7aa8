#!/usr/bin/env python3
# ==============================================================
# run_xcheck.py  Four-state reset check of the control outputs
# ==============================================================
#
# Checks that no control output (sec_ready, sec_req_valid, sec_req_slot,
# sec_req_desc, coefN_valid, coefN_hdr, coefN_last, apb_pready,
# apb_pslverr) is unknown once each reset has acted, in an Icarus run
# that starts with every register and memory unknown. The run holds both
# resets, plays the smoke case with back-pressure and APB accesses, and
# resets APB alone and then the core alone in mid-traffic.
#
# The RTL is checked by default, a netlist with --netlist. The negative
# check (--negative) leaves the core reset out, which must fail.

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan_shift"))
sys.dont_write_bytecode = True

import run_scan_shift as shift

CASE = "tests/cases/smoke"


def sources(netlist, work):
    cells = [os.path.join(ROOT, "tests", "scan_shift", "scan_cells.v"), shift.liberty_models(work)]
    memories = [os.path.join(ROOT, "rtl", "models", name) for name in shift.MEMORY_MODELS]
    if netlist:
        if not os.path.isfile(netlist):
            raise shift.CheckError("netlist %s does not exist" % netlist)
        known = shift.module_names(cells[1])
        with open(cells[0]) as stream:
            known |= set(re.findall(r"^`\w+\((\w+)\)", stream.read(), re.M))
        for path in memories:
            known |= shift.module_names(path)
        return cells + memories + [shift.physical_stubs(netlist, known, work), netlist]
    design = os.path.join(ROOT, "design.json")
    with open(design) as stream:
        files = [os.path.join(ROOT, name) for name in json.load(stream)["files"]]
    missing = [name for name in files + memories if not os.path.isfile(name)]
    if missing:
        raise shift.CheckError("missing sources %s" % missing[:4])
    return cells + memories + files


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset")
    parser.add_argument("--netlist", help="netlist to check instead of the RTL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/owncheck/xcheck"))
    parser.add_argument("--timeout", type=int, default=1200, help="simulation time-out in seconds")
    parser.add_argument("--negative", action="store_true",
                        help="negative check: run without a core reset, which must fail")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    name = "netlist" if arguments.netlist else "rtl"
    try:
        files = sources(arguments.netlist and os.path.abspath(arguments.netlist), work)
        if not os.path.isfile(os.path.join(ROOT, CASE, "control.hex")):
            raise shift.CheckError("case %s does not exist" % CASE)
        image = os.path.join(work, "xcheck_%s.vvp" % name)
        compile_log = os.path.join(work, "compile_%s.log" % name)
        # Concurrent assertions are left to Verilator's runs of the bench.
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "xcheck_tb", "-o", image,
                   os.path.join(ROOT, "tests", "xcheck", "xcheck_tb.sv")] + files
        if shift.run(command, compile_log, 900, work) != 0 or not os.path.isfile(image):
            raise shift.CheckError("iverilog failed (see %s)" % compile_log)
        log = os.path.join(work, "xcheck_%s%s.log" % (name, "_negative" if arguments.negative else ""))
        plusargs = ["+case=" + os.path.join(ROOT, CASE)] + (["+skip_core_reset"] if arguments.negative else [])
        code = shift.run(["vvp", "-n", image] + plusargs, log, arguments.timeout, work)
        with open(log) as stream:
            verdicts = [line for line in stream.read().splitlines() if line.startswith("XCHECK ")]
        if len(verdicts) != 1:
            raise shift.CheckError("the simulation ended without a verdict, exit code %d (see %s)" % (code, log))
    except shift.CheckError as error:
        print("xcheck %s: FAIL (cannot run: %s)" % (name, error))
        return 1

    detail = verdicts[0].split(":", 1)[-1].strip()
    passed = verdicts[0].startswith("XCHECK PASS")
    if arguments.negative:
        caught = not passed and "unknown control output" in verdicts[0]
        print("xcheck %s negative: %s (run without core reset: %s)" % (name, "PASS" if caught else "FAIL", detail))
        return 0 if caught else 1
    print("xcheck %s: %s (%s; log %s)" % (name, "PASS" if passed else "FAIL", detail, log))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
