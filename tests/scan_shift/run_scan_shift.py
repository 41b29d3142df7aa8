#!/usr/bin/env python3
# ==============================================================
# run_scan_shift.py  Scan shift simulation of the final netlist
# ==============================================================
#
# Checks, against the interface specification (Section 7) and the chain
# description: no group clock pulses while scan_en is 0, the first group
# pulse is group 0 at the fifth test_clk edge after scan_en rises, every
# edge clocks exactly one group, and every scan_out bit of all 72 chains
# equals the bit shifted in one chain length earlier, with its inversion.
#
# The chain description is the hand-off file that the back-end flow
# traces from the final database: after comment lines, each chain is a
# header line followed by its flops, one instance a line.
#
#   chain <index> group <shift group> length <flops> inverting <yes|no> in <port> out <port>
#
# The netlist is written from the final database unless one is given.
# Combinational cells come from the kit's Liberty, sequential cells from
# scan_cells.v, and the SRAMs from the project's own models.

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "scan_shift")

CHAINS        = 72
GROUPS        = 4
PER_GROUP     = CHAINS // GROUPS
LIBERTY_KINDS = ("AO", "INVBUF", "OA", "SIMPLE")
VT_NAMES      = ("LVT", "RVT", "SLVT")
PHYSICAL      = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)\w*_ASAP7_75t_\w+$")
MEMORY_MODELS = ("fakeram7_2048x39.v", "fakeram_256x128.v", "fakeram_256x64.v", "fakeregfile_128x64.v")
HEADER        = re.compile(r"^chain (\d+) group (\d+) length (\d+) inverting (yes|no) in (\S+) out (\S+)$")
FLOP          = re.compile(r"^\S+$")


class CheckError(Exception):
    pass


# --------------------------------------------------------------
# Chain description
# --------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError("chain description %s does not exist" % path)
    chains = {}
    flops = {}
    current = None

    def close(where):
        if current is not None and len(flops[current]) != chains[current][1]:
            raise CheckError("%s:%s: chain %d lists %d flops for length %d"
                             % (path, where, current, len(flops[current]), chains[current][1]))

    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            header = HEADER.match(text)
            if header:
                close(str(number))
                chain, group, length = (int(value) for value in header.group(1, 2, 3))
                if chain in chains:
                    raise CheckError("%s:%d: chain %d is described twice" % (path, number, chain))
                if not 0 <= chain < CHAINS or not 0 <= group < GROUPS or not 0 < length < 4096:
                    raise CheckError("%s:%d: chain %d, group %d, length %d out of range" % (path, number, chain, group, length))
                if header.group(5) != "scan_in[%d]" % chain or header.group(6) != "scan_out[%d]" % chain:
                    raise CheckError("%s:%d: chain %d runs from %s to %s" % (path, number, chain, header.group(5), header.group(6)))
                chains[chain] = (group, length, 1 if header.group(4) == "yes" else 0)
                flops[chain] = []
                current = chain
            elif current is not None and FLOP.match(text):
                flops[current].append(text)
            else:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, text[:60]))
    close("end")
    absent = [chain for chain in range(CHAINS) if chain not in chains]
    if absent:
        raise CheckError("%s lacks chains %s" % (path, absent[:8]))
    wrong = [chain for chain in range(CHAINS) if chains[chain][0] != chain // PER_GROUP]
    if wrong:
        raise CheckError("chains %s are not in group chain / %d" % (wrong[:8], PER_GROUP))
    return chains


# The negative check's bad input: chain 5 loses its inversion, chain 40
# is one flop shorter than described, and chain 63 sits in group 2.
def corrupt(chains):
    group, length, inverting = chains[5]
    chains[5] = (group, length, 1 - inverting)
    group, length, inverting = chains[40]
    chains[40] = (group, length - 1, inverting)
    group, length, inverting = chains[63]
    chains[63] = (2, length, inverting)
    return {5, 40, 63}


def write_chain_words(chains, path):
    with open(path, "w") as stream:
        for chain in range(CHAINS):
            group, length, inverting = chains[chain]
            stream.write("%04x\n" % ((inverting << 15) | (group << 12) | length))


# --------------------------------------------------------------
# Netlist and cell models
# --------------------------------------------------------------

def run(command, log, timeout, cwd):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("%s is not installed" % command[0])
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s (see %s)" % (command[0], timeout, log))
    return result.returncode


def write_netlist(odb, work):
    if not os.path.isfile(odb):
        raise CheckError("database %s does not exist" % odb)
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write("read_db {%s}\nwrite_verilog {%s}\n" % (odb, netlist))
    log = os.path.join(work, "write_netlist.log")
    if run(["openroad", "-exit", "-no_init", "-threads", "4", script], log, 600, work) != 0 or not os.path.isfile(netlist):
        raise CheckError("openroad could not write the netlist (see %s)" % log)
    return netlist


def liberty_models(work):
    library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in VT_NAMES:
        for kind in LIBERTY_KINDS:
            found = sorted(name for name in os.listdir(library) if name.startswith("asap7sc7p5t_%s_%s_TT_nldm" % (kind, vt))) \
                if os.path.isdir(library) else []
            if not found:
                raise CheckError("no TT Liberty for %s %s under %s" % (kind, vt, library))
            files.append(os.path.join(library, found[0]))
    models = os.path.join(work, "liberty_cells.v")
    script = os.path.join(work, "liberty_cells.ys")
    with open(script, "w") as stream:
        for path in files:
            stream.write("read_liberty -ignore_miss_func -ignore_miss_dir %s\n" % path)
        stream.write("write_verilog -noattr %s\n" % models)
    log = os.path.join(work, "liberty_cells.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["yosys", "-q", "-s", script], stdout=stream, stderr=subprocess.STDOUT,
                                  env=environment, timeout=300).returncode
        except FileNotFoundError:
            raise CheckError("yosys is not installed")
    if code != 0 or not os.path.isfile(models):
        raise CheckError("yosys could not read the Liberty cells (see %s)" % log)
    return models


def module_names(path):
    with open(path) as stream:
        return set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))


# Physical-only cells get empty models; any other unknown cell stops the run.
def physical_stubs(netlist, known, work):
    with open(netlist) as stream:
        used = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", stream.read(), re.M))
    used -= {"module", "input", "output", "wire", "inout", "assign"}
    unknown = sorted(name for name in used - known if not PHYSICAL.match(name))
    if unknown:
        raise CheckError("no model for cells %s" % ", ".join(unknown[:8]))
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as stream:
        for name in sorted(used - known):
            stream.write("module %s (); endmodule\n" % name)
    return stubs


# --------------------------------------------------------------
# Simulation
# --------------------------------------------------------------

def simulate(netlist, chains, work, timeout):
    words = os.path.join(work, "chains.hex")
    write_chain_words(chains, words)

    sequential = os.path.join(HERE, "scan_cells.v")
    combinational = liberty_models(work)
    memories = [os.path.join(ROOT, "rtl", "models", name) for name in MEMORY_MODELS]
    known = module_names(combinational)
    with open(sequential) as stream:
        known |= set(re.findall(r"^`\w+\((\w+)\)", stream.read(), re.M))
    for path in memories:
        if not os.path.isfile(path):
            raise CheckError("memory model %s does not exist" % path)
        known |= module_names(path)
    stubs = physical_stubs(netlist, known, work)

    image = os.path.join(work, "scan_shift.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-DSHIFT_MONITOR", "-s", "scan_shift_tb", "-o", image,
               os.path.join(HERE, "scan_shift_tb.sv"), sequential, combinational, stubs] + memories + [netlist]
    if run(command, compile_log, 900, work) != 0 or not os.path.isfile(image):
        raise CheckError("iverilog failed (see %s)" % compile_log)

    log = os.path.join(work, "scan_shift.log")
    code = run(["vvp", "-n", image, "+chains=" + words], log, timeout, work)
    with open(log) as stream:
        lines = stream.read().splitlines()
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if len(verdicts) != 1:
        raise CheckError("the simulation ended without a verdict, exit code %d (see %s)" % (code, log))
    failed_chains = {int(match.group(1)) for line in lines for match in [re.match(r"chain (\d+): group", line)] if match}
    return verdicts[0], failed_chains, log


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/nosean_ctd-g900/6_final.odb"),
                        help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to simulate instead of writing one")
    parser.add_argument("--chains", default=os.path.join(ROOT, "handoff/nosean_ctd.scan"),
                        help="chain description")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/owncheck/scan_shift"))
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    parser.add_argument("--corrupt", action="store_true",
                        help="negative check: simulate against a corrupted description, which must fail")
    arguments = parser.parse_args()

    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    try:
        chains = read_chains(arguments.chains)
        expected_failures = corrupt(chains) if arguments.corrupt else set()
        netlist = arguments.netlist or write_netlist(os.path.abspath(arguments.odb), arguments.work)
        if not os.path.isfile(netlist):
            raise CheckError("netlist %s does not exist" % netlist)
        verdict, failed_chains, log = simulate(os.path.abspath(netlist), chains, arguments.work, arguments.timeout)
    except CheckError as error:
        print("scan_shift: FAIL (cannot run: %s)" % error)
        return 1

    if arguments.corrupt:
        caught = verdict.startswith("SCAN SHIFT FAIL") and expected_failures <= failed_chains
        print("scan_shift negative: %s (corrupted chains %s, failing chains %s)"
              % ("PASS" if caught else "FAIL", sorted(expected_failures), sorted(failed_chains)[:8]))
        return 0 if caught else 1

    passed = verdict.startswith("SCAN SHIFT PASS")
    detail = verdict.split(":", 1)[-1].strip()
    print("scan_shift: %s (%s; log %s)" % ("PASS" if passed else "FAIL", detail, log))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
