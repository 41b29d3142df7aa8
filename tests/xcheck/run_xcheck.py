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
#
# A netlist run first samples each of the bench's three reset holds, each
# in a simulation that stops at the end of that hold. Flops still unknown
# there whose next state next_state.py proves constant are set to it at
# the end of the hold in the later runs, and the last run, with all of
# them set, gives the verdict. The flops set are listed in the work folder.

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "xcheck")
sys.path.insert(0, os.path.join(ROOT, "tests", "scan_shift"))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import next_state
import run_scan_shift as shift

CASE  = "tests/cases/smoke"
HOLDS = 3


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


# --------------------------------------------------------------
# Netlist runs
# --------------------------------------------------------------

def netlist_model(netlist, work):
    library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    memories = [os.path.join(ROOT, "rtl", "models", name) for name in shift.MEMORY_MODELS]
    try:
        liberty = next_state.read_liberty(next_state.liberty_files(library, shift.LIBERTY_KINDS, shift.VT_NAMES))
        sequential = next_state.read_sequential(os.path.join(ROOT, "tests", "scan_shift", "scan_cells.v"))
        model = next_state.Netlist(netlist, liberty, sequential, next_state.read_memories(memories), shift.PHYSICAL)
    except (next_state.NetlistError, OSError) as error:
        raise shift.CheckError(str(error))
    model.write_probe(os.path.join(work, "xcheck_probe.sv"))
    return model


def simulate(image, plusargs, log, timeout, work):
    code = shift.run(["vvp", "-n", image] + plusargs, log, timeout, work)
    with open(log) as stream:
        return code, stream.read().splitlines()


def read_samples(path, hold, model):
    samples = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if len(fields) != 5 or fields[0] != str(hold) or len(fields[3]) != len(model.leaves) \
                    or len(fields[4]) != len(model.clocks):
                raise shift.CheckError("%s:%d: unparsed sample" % (path, number))
            samples.append((fields[3], fields[4]))
    if not samples:
        raise shift.CheckError("%s holds no sample of hold %d" % (path, hold))
    return samples


# Samples each hold in turn with the flops of the holds before it set
def exact_deposits(model, image, plusargs, prefix, timeout, work):
    deposits = []
    decided_lines = []
    undecided_lines = []
    for hold in range(HOLDS):
        deposit_file = os.path.join(work, "%s_deposits_%d.txt" % (prefix, hold))
        sample_file = os.path.join(work, "%s_samples_%d.txt" % (prefix, hold))
        write_deposits(deposit_file, deposits)
        log = os.path.join(work, "%s_hold_%d.log" % (prefix, hold))
        arguments = plusargs + ["+deposits=" + deposit_file, "+sample_hold=%d" % hold, "+samples=" + sample_file]
        code, lines = simulate(image, arguments, log, timeout, work)
        if "xcheck probe: unknown control output before hold %d" % hold in lines:
            undecided_lines.append("%-4d  %-50s  %s" % (hold, "not sampled, a control output was unknown before", "-"))
            break
        if "xcheck probe: hold %d sampled" % hold not in lines:
            raise shift.CheckError("the run for hold %d ended before it, exit code %d (see %s)" % (hold, code, log))
        check_deposits(lines, deposits, range(hold), log)
        decided, undecided = model.decide(read_samples(sample_file, hold, model))
        for flop, level, round_number, leaves in decided:
            deposits.append((hold, flop, 1 - level))
            decided_lines.append("%-4d  %-5d  %-5d  %-8d  %s" % (hold, round_number, level, leaves, model.flops[flop][0]))
        for flop, reason in sorted(undecided.items()):
            undecided_lines.append("%-4d  %-50s  %s" % (hold, reason, model.flops[flop][0]))

    with open(os.path.join(work, "%s_decided_flops.txt" % prefix), "w") as stream:
        stream.write("hold  round  value  unknowns  flop\n" + "".join(line + "\n" for line in decided_lines))
    with open(os.path.join(work, "%s_undecided_flops.txt" % prefix), "w") as stream:
        stream.write("hold  %-50s  flop\n" % "reason" + "".join(line + "\n" for line in undecided_lines))
    return deposits


def write_deposits(path, deposits):
    with open(path, "w") as stream:
        for hold, flop, level in deposits:
            stream.write("%d %d %d\n" % (hold, flop, level))


def check_deposits(lines, deposits, holds, log):
    for hold in holds:
        expected = sum(1 for deposit in deposits if deposit[0] == hold)
        if not any(re.match(r"xcheck probe: hold %d ends at \d+, %d flops set$" % (hold, expected), line) for line in lines):
            raise shift.CheckError("hold %d did not end with %d flops set (see %s)" % (hold, expected, log))


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset")
    parser.add_argument("--netlist", help="netlist to check instead of the RTL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/owncheck/xcheck"))
    parser.add_argument("--timeout", type=int, default=1200, help="time-out of each simulation in seconds")
    parser.add_argument("--negative", action="store_true",
                        help="negative check: run without a core reset, which must fail")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    name = "netlist" if arguments.netlist else "rtl"
    prefix = name + ("_negative" if arguments.negative else "")
    deposits = []
    try:
        netlist = arguments.netlist and os.path.abspath(arguments.netlist)
        files = sources(netlist, work)
        if not os.path.isfile(os.path.join(ROOT, CASE, "control.hex")):
            raise shift.CheckError("case %s does not exist" % CASE)
        image = os.path.join(work, "xcheck_%s.vvp" % name)
        compile_log = os.path.join(work, "compile_%s.log" % name)
        # Concurrent assertions are left to Verilator's runs of the bench.
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "xcheck_tb", "-o", image,
                   os.path.join(HERE, "xcheck_tb.sv")] + files
        if netlist:
            model = netlist_model(netlist, work)
            command[1:1] = ["-DXCHECK_PROBE", "-I", HERE, "-s", "xcheck_probe"]
            command.append(os.path.join(work, "xcheck_probe.sv"))
        if shift.run(command, compile_log, 900, work) != 0 or not os.path.isfile(image):
            raise shift.CheckError("iverilog failed (see %s)" % compile_log)

        plusargs = ["+case=" + os.path.join(ROOT, CASE)] + (["+skip_core_reset"] if arguments.negative else [])
        if netlist:
            deposits = exact_deposits(model, image, plusargs, prefix, arguments.timeout, work)
            deposit_file = os.path.join(work, "%s_deposits.txt" % prefix)
            write_deposits(deposit_file, deposits)
            plusargs.append("+deposits=" + deposit_file)
        log = os.path.join(work, "xcheck_%s.log" % prefix)
        code, lines = simulate(image, plusargs, log, arguments.timeout, work)
        verdicts = [line for line in lines if line.startswith("XCHECK ")]
        if len(verdicts) != 1:
            raise shift.CheckError("the simulation ended without a verdict, exit code %d (see %s)" % (code, log))
        if netlist:
            check_deposits(lines, deposits, range(HOLDS), log)
    except shift.CheckError as error:
        print("xcheck %s: FAIL (cannot run: %s)" % (name, error))
        return 1

    detail = verdicts[0].split(":", 1)[-1].strip()
    if netlist:
        detail += ", %d flops set by exact evaluation of their next state (listed in %s)" \
            % (len(deposits), os.path.join(work, "%s_decided_flops.txt" % prefix))
    passed = verdicts[0].startswith("XCHECK PASS")
    if arguments.negative:
        caught = not passed and "unknown control output" in verdicts[0]
        print("xcheck %s negative: %s (run without core reset: %s)" % (name, "PASS" if caught else "FAIL", detail))
        return 0 if caught else 1
    print("xcheck %s: %s (%s; log %s)" % (name, "PASS" if passed else "FAIL", detail, log))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
