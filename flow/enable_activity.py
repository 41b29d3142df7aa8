#!/usr/bin/env python3
# ==============================================================
# enable_activity.py  Flop, clock gate and SRAM port activity
# ==============================================================

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
              "$aldff", "$aldffe", "$dffsr", "$dffsre"}
SRAM_COUNT = 13
BENCH_TOP  = "nosean_ctd_tb"
SEED       = "+verilator+seed+1"
WORKLOAD   = ["+test=workload"]
SHARE_BINS = [("0-5%", 0.05), ("5-10%", 0.10), ("10-25%", 0.25), ("25-50%", 0.50), ("50-100%", None)]
TOP_GROUPS = 40
OUTPUTS    = ["netlist.json", "netlist.v", "netlist_counters.sv", "workload.log",
              "enable_activity.tsv", "sram_activity.tsv"]

# Register clock gates are the kit gates outside the clock and reset
# unit and outside the SRAM wrappers.
GATE_CELL  = "ICGx1_ASAP7_75t_R"
CLOCK_UNIT = "u_clkrst"
SCAN_PORT  = "scan_en"
GATE_TABLE = "gate_runs.tsv"

# The bench stamps window_time at the token reads that open and close
# its window and counts its core cycles between the two stamps. The
# counters open and close on the same stamps.
WINDOW_OPEN = f"{BENCH_TOP}.window_time[0] > 0.0 && {BENCH_TOP}.window_time[1] == 0.0"

# Functional clock of the kit cells in the clock network. The clock
# multiplexer passes B1 while test_mode is low, and the gate passes CLK.
CLOCK_THROUGH = {
    "AO22x2_ASAP7_75t_R": "B1",
    "ICGx1_ASAP7_75t_R":  "CLK",
}
FUNCTIONAL_SELECT = "test_mode"

# Kit cells placed in the RTL
CELL_MODELS = {
    "ICGx1_ASAP7_75t_R": """\
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
""",
    "AO22x2_ASAP7_75t_R": """\
module AO22x2_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
""",
    "INVx1_ASAP7_75t_R": """\
module INVx1_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
""",
}

# Enable logic as text
EXPRESSIONS = {
    "$and":         "({A} & {B})",
    "$or":          "({A} | {B})",
    "$xor":         "({A} ^ {B})",
    "$not":         "~{A}",
    "$mux":         "({S} ? {B} : {A})",
    "$logic_and":   "({A} && {B})",
    "$logic_or":    "({A} || {B})",
    "$logic_not":   "!{A}",
    "$reduce_or":   "|{A}",
    "$reduce_bool": "|{A}",
    "$reduce_and":  "&{A}",
    "$eq":          "({A} == {B})",
    "$ne":          "({A} != {B})",
}
BITWISE = {"$and", "$or", "$xor", "$not", "$mux"}

# Options of the sign-off bench
VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "--cc", "--main", "--exe",
    "--top-module", BENCH_TOP, "--x-initial", "unique", "--x-assign", "unique", "-Itb", "-Irtl",
]


def fail(message):
    sys.exit(f"enable_activity: {message}")


def run(command, log, cwd, timeout, env=None):
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-15:]
        fail(f"{command[0]} exited with {result.returncode}, see {log}\n" + "".join(tail))
    return time.time() - started


# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------

def yosys_script(root, build, files, top, threads):
    sources = " ".join(f"{{{path}}}" for path in files)
    return f"""\
yosys -import
source {{{root}/flow/setup.tcl}}

# Kit cells and macros as black boxes
foreach lib [concat $cell_libs(ss) $macro_libs] {{
    read_liberty -lib $lib
}}
read_slang -j {threads} -D SYNTHESIS --ignore-assertions --top {top} {sources}
hierarchy -check -top {top}
setattr -unset init
yosys proc

# Arrays become one flop word per element. Widening would join the
# elements into one word and hide which of them a flop belongs to.
memory -nomap -nordff -nowiden
memory_map

# Register outputs are tagged before any merging, so that every flop
# keeps the name of its register. Flops are kept as synth.tcl keeps them.
select -set flop_outputs {{t:$*dff*}} {{%co:+[Q]}} {{w:*}} %i
setattr -set register 1 @flop_outputs
setattr -set keep 1 @flop_outputs
setattr -set keep 1 {{t:$*dff*}}

# With -full, a replicated write enable collapses to one net, so that
# the bits of an array word share one enable.
opt -full
opt_dff
opt -full

write_json {{{build}/netlist.json}}
write_verilog -noattr -norename {{{build}/netlist.v}}
"""


def build_netlist(root, build, design, top, threads):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, and flow/setup.tcl needs it for the Liberty paths")
    files = [os.path.join(root, path) for path in design["files"]]
    for path in files:
        if not os.path.isfile(path):
            fail(f"RTL file {path} is missing")
    script = os.path.join(build, "netlist.tcl")
    with open(script, "w") as stream:
        stream.write(yosys_script(root, build, files, top, threads))
    env = dict(os.environ, BUILD_DIR=os.path.join(build, "yosys"))
    seconds = run(["yosys", "-c", script], os.path.join(build, "yosys.log"), build, 1800, env)
    with open(os.path.join(build, "netlist.json")) as stream:
        modules = json.load(stream)["modules"]
    if top not in modules:
        fail(f"netlist.json has no module {top}")
    return modules[top], seconds


class Netlist:
    """Names, drivers and instance paths of the flat netlist."""

    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]

        # Verilog reference of each bit, public names first
        self.reference = {}
        self.register = {}
        names = sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0]))
        for name, net in names:
            width = len(net["bits"])
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for position, bit in enumerate(net["bits"]):
                index = offset + width - 1 - position if upto else offset + position
                if width == 1 and offset == 0:
                    text = f"\\{name} "
                else:
                    text = f"\\{name} [{index}]"
                self.reference.setdefault(bit, (text, name, index))
                if net["attributes"].get("register"):
                    self.register.setdefault(bit, []).append((name, index, width))

        # Ports and drivers
        self.port_bits = {}
        for name, port in self.ports.items():
            for bit in port["bits"]:
                self.port_bits[bit] = (name, port["direction"])

        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        self.driver[bit] = name

        # Instance paths
        self.instances = set()
        for table in (module["netnames"], self.cells):
            for item in table.values():
                path = item.get("attributes", {}).get("hdlname", "").split()
                for depth in range(1, len(path)):
                    self.instances.add(".".join(path[:depth]))

    def signal(self, bit, where):
        if isinstance(bit, str):
            fail(f"{where} is the constant {bit}")
        if bit not in self.reference:
            fail(f"{where} has no net name in the netlist")
        return self.reference[bit]

    def describe(self, bit, depth=4):
        """An enable as an expression of named nets, for the table."""
        if isinstance(bit, str):
            return f"1'b{bit}"
        text, name, _ = self.reference[bit]
        if not name.startswith("$"):
            return text.replace("\\", "").replace(" ", "")
        cell = self.cells.get(self.driver.get(bit))
        if cell is None or depth == 0 or cell["type"] not in EXPRESSIONS:
            return name
        connections = cell["connections"]
        position = connections["Y"].index(bit)

        def operand(port):
            bits = connections[port]
            if cell["type"] in BITWISE and port != "S":
                if position < len(bits):
                    return self.describe(bits[position], depth - 1)
                signed = cell["parameters"].get(f"{port}_SIGNED", "0")[-1] == "1"
                return self.describe(bits[-1], depth - 1) if signed else "1'b0"
            if len(bits) == 1:
                return self.describe(bits[0], depth - 1)
            return "{" + ", ".join(self.describe(item, depth - 1) for item in reversed(bits)) + "}"

        form = EXPRESSIONS[cell["type"]]
        return form.format(**{port: operand(port) for port in ("A", "B", "S") if port in connections})

    def unit_of(self, register):
        parts = register.split(".")
        for depth in range(len(parts) - 1, 0, -1):
            unit = ".".join(parts[:depth])
            if unit in self.instances:
                return unit
        return ""

    def clock_of(self, bit, where):
        """Top clock port that clocks a pin in functional mode."""
        for _ in range(16):
            if isinstance(bit, str):
                fail(f"{where} is clocked by the constant {bit}")
            if bit in self.port_bits:
                name, direction = self.port_bits[bit]
                if direction != "input":
                    fail(f"{where} is clocked by the output {name}")
                return name
            cell_name = self.driver.get(bit)
            if cell_name is None:
                fail(f"{where}: clock net {self.signal(bit, where)[1]} has no driver")
            cell = self.cells[cell_name]
            through = CLOCK_THROUGH.get(cell["type"])
            if through is None:
                fail(f"{where}: clock passes through {cell_name} ({cell['type']}), which has no functional path")
            if through == "B1":
                select = cell["connections"]["A2"][0]
                if self.port_bits.get(select, ("",))[0] != FUNCTIONAL_SELECT:
                    fail(f"{where}: clock multiplexer {cell_name} is not selected by {FUNCTIONAL_SELECT}")
            bit = cell["connections"][through][0]
        fail(f"{where}: clock path deeper than 16 cells")


# --------------------------------------------------------------
# Register groups
# --------------------------------------------------------------

def index_ranges(indices):
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(ranges))


def common_unit(units):
    split = [unit.split(".") if unit else [] for unit in units]
    common = []
    for parts in zip(*split):
        if len(set(parts)) != 1:
            break
        common.append(parts[0])
    return ".".join(common)


def register_groups(netlist):
    groups = collections.OrderedDict()
    bits_seen = set()
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        kind = cell["type"]
        if not kind.startswith("$"):
            continue
        if kind not in FLOP_TYPES:
            if "dff" in kind or "latch" in kind or kind in {"$ff", "$sr"}:
                fail(f"{name} is a {kind}, which the counters do not cover")
            continue
        if cell["parameters"]["CLK_POLARITY"][-1] != "1":
            fail(f"flop {name} is clocked on the falling edge")
        connections = cell["connections"]
        clock = netlist.clock_of(connections["CLK"][0], f"flop {name}")

        # Enable net and polarity
        enable = None
        if "EN" in connections:
            if len(connections["EN"]) != 1:
                fail(f"flop {name} has an enable of {len(connections['EN'])} bits")
            enable_bit = connections["EN"][0]
            netlist.signal(enable_bit, f"enable of flop {name}")
            enable = (enable_bit, cell["parameters"]["EN_POLARITY"][-1] == "1")

        # Register bits
        for bit in connections["Q"]:
            registers = netlist.register.get(bit)
            if not registers:
                fail(f"flop {name} drives {netlist.signal(bit, name)[1]}, which is no register output")
            if bit in bits_seen:
                fail(f"net {netlist.signal(bit, name)[1]} is driven by two flops")
            bits_seen.add(bit)
            for register, index, width in registers:
                key = (clock, enable) if enable else (clock, None, register)
                group = groups.setdefault(key, {"clock": clock, "enable": enable, "bits": [],
                                                "flops": collections.defaultdict(set), "types": set()})
                group["bits"].append(bit)
                group["flops"][(register, width)].add(index)
                group["types"].add(kind)

    # Names and enable text
    for group in groups.values():
        group["bits"] = sorted(set(group["bits"]))
        group["size"] = sum(len(indices) for indices in group["flops"].values())
        units = {netlist.unit_of(register) for register, _ in group["flops"]}
        group["unit"] = common_unit(units)
        names = []
        for (register, width), indices in sorted(group["flops"].items()):
            relative = register[len(group["unit"]) + 1:] if group["unit"] else register
            if len(indices) != width:
                relative += f"[{index_ranges(indices)}]"
            names.append(relative)
        group["registers"] = ", ".join(names)
        if group["enable"]:
            bit, active_high = group["enable"]
            net = netlist.signal(bit, "enable")[1]
            logic = netlist.describe(bit)
            group["enable_net"] = net if active_high else f"!{net}"
            group["enable_logic"] = logic if active_high else f"!{logic}"
        else:
            group["enable_net"] = "none"
            group["enable_logic"] = "none"

    # Register bits without a flop
    removed = 0
    for bit, registers in netlist.register.items():
        if bit in bits_seen:
            continue
        if not isinstance(bit, str):
            register, index, _ = registers[0]
            fail(f"bit {index} of register {register} is neither a flop nor a constant")
        removed += len(registers)
    return list(groups.values()), removed


def sram_ports(netlist, masters):
    srams = []
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        if cell["type"] not in masters:
            continue
        connections = cell["connections"]
        # Register file, one read and one write port
        if "ren_in" in connections:
            clocks = {netlist.clock_of(connections[pin][0], f"SRAM {name}") for pin in ("rclk", "wclk")}
            read = netlist.signal(connections["ren_in"][0], f"ren_in of {name}")[0]
            write = netlist.signal(connections["wen_in"][0], f"wen_in of {name}")[0]
            ports = [("read", read, None, f"!{read}"),
                     ("write", None, write, f"!{write}")]
        # Single port, read or write
        elif "ce_in" in connections:
            clocks = {netlist.clock_of(connections["clk"][0], f"SRAM {name}")}
            select = netlist.signal(connections["ce_in"][0], f"ce_in of {name}")[0]
            write = netlist.signal(connections["we_in"][0], f"we_in of {name}")[0]
            ports = [("read-write", f"{select} && !{write}", f"{select} && {write}", f"!{select}")]
        else:
            fail(f"SRAM {name} ({cell['type']}) has neither ren_in nor ce_in")
        if len(clocks) != 1:
            fail(f"SRAM {name} has ports on two clocks")
        srams.append({"instance": name, "master": cell["type"], "clock": clocks.pop(), "ports": ports})
    if len(srams) != SRAM_COUNT:
        fail(f"found {len(srams)} SRAM macros, {SRAM_COUNT} expected")
    return srams


# --------------------------------------------------------------
# Instrumented netlist
# --------------------------------------------------------------

def counter_block(netlist, groups, srams, clocks):
    counters = []
    for sram in srams:
        for port in sram["ports"]:
            for expression in port[1:]:
                if expression is not None:
                    counters.append((sram["clock"], expression))
    lines = [
        "",
        "  // ------------------------------------------------------------",
        "  // Activity counters",
        "  // ------------------------------------------------------------",
        "",
        f"  wire activity_window = {WINDOW_OPEN};",
        "",
        f"  int unsigned activity_cycles [0:{len(clocks) - 1}];",
        f"  int unsigned activity_enable [0:{len(groups) - 1}];",
        f"  int unsigned activity_change [0:{len(groups) - 1}];",
        f"  int unsigned activity_sram [0:{len(counters) - 1}];",
        "  realtime     activity_first;",
        "  realtime     activity_last;",
    ]

    # Previous register values per clock
    previous_width = collections.Counter()
    slices = {}
    for number, group in enumerate(groups):
        low = previous_width[group["clock"]]
        previous_width[group["clock"]] += len(group["bits"])
        slices[number] = (low + len(group["bits"]) - 1, low)
    for domain, clock in enumerate(clocks):
        lines.append(f"  logic [{max(previous_width[clock], 1) - 1}:0] activity_previous_{domain};")

    lines += [
        "",
        "  initial begin",
        "    foreach (activity_cycles[i]) activity_cycles[i] = 0;",
        "    foreach (activity_enable[i]) activity_enable[i] = 0;",
        "    foreach (activity_change[i]) activity_change[i] = 0;",
        "    foreach (activity_sram[i]) activity_sram[i] = 0;",
        "  end",
    ]

    # Counting per clock
    for domain, clock in enumerate(clocks):
        lines += [
            "",
            f"  always @(posedge {clock}) begin",
            "    if (activity_window) begin",
            f"      activity_cycles[{domain}] <= activity_cycles[{domain}] + 1;",
        ]
        if domain == 0:
            lines += [
                f"      if (activity_cycles[0] == 0)",
                "        activity_first <= $realtime;",
                "      activity_last <= $realtime;",
            ]
        for number, group in enumerate(groups):
            if group["clock"] != clock:
                continue
            high, low = slices[number]
            values = "{" + ", ".join(netlist.signal(bit, "Q")[0] for bit in reversed(group["bits"])) + "}"
            group["values"] = values
            if group["enable"]:
                bit, active_high = group["enable"]
                enable = netlist.signal(bit, "enable")[0]
                condition = enable if active_high else f"!{enable}"
                lines.append(f"      if ({condition}) activity_enable[{number}] <= activity_enable[{number}] + 1;")
            lines.append(f"      if ({values} != activity_previous_{domain}[{high}:{low}]) "
                         f"activity_change[{number}] <= activity_change[{number}] + 1;")
        for number, (counter_clock, expression) in enumerate(counters):
            if counter_clock == clock:
                lines.append(f"      if ({expression}) activity_sram[{number}] <= activity_sram[{number}] + 1;")
        lines.append("    end")
        for number, group in enumerate(groups):
            if group["clock"] == clock:
                high, low = slices[number]
                lines.append(f"    activity_previous_{domain}[{high}:{low}] <= {group['values']};")
        lines.append("  end")

    lines += [
        "",
        "  final begin",
        '    $display("ACTIVITY window %0d %0.3f %0.3f", activity_cycles[0], activity_first, activity_last);',
        "    foreach (activity_cycles[i])",
        '      $display("ACTIVITY cycles %0d %0d", i, activity_cycles[i]);',
        "    foreach (activity_enable[i])",
        '      $display("ACTIVITY group %0d %0d %0d", i, activity_enable[i], activity_change[i]);',
        "    foreach (activity_sram[i])",
        '      $display("ACTIVITY sram %0d %0d", i, activity_sram[i]);',
        "  end",
        "",
    ]
    return "\n".join(lines), len(counters)


def write_bench_netlist(build, netlist, block, masters, top):
    with open(os.path.join(build, "netlist.v")) as stream:
        text = stream.read()
    modules = re.findall(r"^module\s+([\w$]+)", text, re.MULTILINE)
    if modules != [top]:
        fail(f"netlist.v holds modules {modules}, only {top} expected")
    # Counters inside the top module
    position = text.rindex("endmodule")
    path = os.path.join(build, "netlist_counters.sv")
    with open(path, "w") as stream:
        stream.write(text[:position] + block + text[position:])

    # Kit cell models
    used = {cell["type"] for cell in netlist.cells.values() if not cell["type"].startswith("$")}
    missing = used - masters - set(CELL_MODELS)
    if missing:
        fail(f"no simulation model for kit cells {sorted(missing)}")
    models = os.path.join(build, "cells.v")
    with open(models, "w") as stream:
        stream.write("\n".join(CELL_MODELS[name] for name in sorted(used - masters)))
    return path, models


# --------------------------------------------------------------
# Simulation
# --------------------------------------------------------------

def compile_bench(root, build, netlist_path, models, threads):
    model_dir = os.path.join(root, "rtl", "models")
    sram_models = sorted(f"rtl/models/{name}" for name in os.listdir(model_dir) if name.endswith(".v"))
    objects = os.path.join(build, "obj")
    # The flat netlist compiles in minutes at -Os and runs in seconds at -O0
    command = ["verilator", *VERILATOR_OPTIONS, "--Mdir", objects, "--build", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "tb/nosean_ctd_tb.sv", *sram_models, models, netlist_path]
    seconds = run(command, os.path.join(build, "verilator.log"), root, 3600)
    return os.path.join(objects, f"V{BENCH_TOP}"), seconds


def run_bench(root, binary, plusargs, log):
    seconds = run([binary, *plusargs], log, root, 1800)
    with open(log) as stream:
        return stream.read(), seconds


def simulate(root, build, netlist_path, models, period, threads):
    binary, compile_seconds = compile_bench(root, build, netlist_path, models, threads)
    log = os.path.join(build, "workload.log")
    text, run_seconds = run_bench(root, binary, [SEED, *WORKLOAD, f"+period_ns={period}"], log)
    return text, compile_seconds, run_seconds


def read_counts(text, groups, counter_count, clocks, period):
    if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        fail("the bench did not print BENCH PASS with the netlist, see workload.log")
    bench = re.search(r"^window (\d+) tokens in (\d+) core cycles$", text, re.MULTILINE)
    start = re.search(r"^FIGURE window_start_ns (\d+)$", text, re.MULTILINE)
    end = re.search(r"^FIGURE window_end_ns (\d+)$", text, re.MULTILINE)
    window = re.search(r"^ACTIVITY window (\d+) (\S+) (\S+)$", text, re.MULTILINE)
    if not (bench and start and end and window):
        fail("window lines of the bench or of the counters are missing in workload.log")

    # Window against the bench
    cycles = int(window.group(1))
    if cycles == 0:
        fail("the counters saw no cycle inside the window")
    if abs(cycles - int(bench.group(2))) > 1:
        fail(f"counters saw {cycles} core cycles in the window, the bench {bench.group(2)}")

    # First and last counted edges against the bench's stamps, which it
    # prints cut to whole nanoseconds
    first = float(window.group(2)) - int(start.group(1))
    last = float(window.group(3)) - int(end.group(1))
    if not (0 <= first <= 1 + period and -period <= last <= 1):
        fail(f"counters saw the window from {window.group(2)} to {window.group(3)} ns, "
             f"the bench from {start.group(1)} to {end.group(1)} ns")

    # Counter lines
    domain_cycles = {}
    for domain, count in re.findall(r"^ACTIVITY cycles (\d+) (\d+)$", text, re.MULTILINE):
        domain_cycles[clocks[int(domain)]] = int(count)
    enable = {}
    change = {}
    for number, enabled, changed in re.findall(r"^ACTIVITY group (\d+) (\d+) (\d+)$", text, re.MULTILINE):
        enable[int(number)] = int(enabled)
        change[int(number)] = int(changed)
    sram = {}
    for number, count in re.findall(r"^ACTIVITY sram (\d+) (\d+)$", text, re.MULTILINE):
        sram[int(number)] = int(count)
    if set(domain_cycles) != set(clocks) or len(enable) != len(groups) or len(sram) != counter_count:
        fail("workload.log lacks counter lines for some clocks, groups or SRAM ports")
    for clock in clocks:
        if domain_cycles[clock] == 0:
            fail(f"no {clock} cycle inside the window")

    figures = {
        "cycles": cycles,
        "start_ns": float(window.group(2)),
        "end_ns": float(window.group(3)),
        "bench_start_ns": int(start.group(1)),
        "bench_end_ns": int(end.group(1)),
        "domain_cycles": domain_cycles,
    }
    return figures, enable, change, sram


# --------------------------------------------------------------
# Tables and summary
# --------------------------------------------------------------

def share_bin(share):
    for label, limit in SHARE_BINS:
        if limit is None or share < limit:
            return label


def write_tables(build, groups, srams, figures, enable, change, sram_counts):
    domain_cycles = figures["domain_cycles"]
    for number, group in enumerate(groups):
        cycles = domain_cycles[group["clock"]]
        group["enable_cycles"] = enable[number] if group["enable"] else cycles
        group["enable_share"] = group["enable_cycles"] / cycles
        group["change_cycles"] = change[number]
        group["change_share"] = change[number] / cycles
    ordered = sorted(groups, key=lambda group: (-group["size"], group["unit"], group["registers"]))

    # Register groups
    register_table = os.path.join(build, "enable_activity.tsv")
    with open(register_table, "w") as stream:
        stream.write("unit\tregisters\tflops\tclock\tenable\tenable_cycles\tenable_share\t"
                     "change_cycles\tchange_share\tflop_types\tenable_logic\n")
        for group in ordered:
            stream.write(f"{group['unit'] or '.'}\t{group['registers']}\t{group['size']}\t{group['clock']}\t"
                         f"{group['enable_net']}\t{group['enable_cycles']}\t{group['enable_share']:.4f}\t"
                         f"{group['change_cycles']}\t{group['change_share']:.4f}\t"
                         f"{','.join(sorted(group['types']))}\t{group['enable_logic']}\n")

    # SRAM ports
    sram_table = os.path.join(build, "sram_activity.tsv")
    rows = []
    counter = 0
    for sram in srams:
        cycles = domain_cycles[sram["clock"]]
        for port, read, write, idle in sram["ports"]:
            figures_row = []
            for expression in (read, write, idle):
                if expression is None:
                    figures_row += ["-", "-"]
                else:
                    count = sram_counts[counter]
                    counter += 1
                    figures_row += [str(count), f"{count / cycles:.4f}"]
            rows.append([sram["instance"], sram["master"], port, *figures_row])
    with open(sram_table, "w") as stream:
        stream.write("instance\tmaster\tport\tread_cycles\tread_share\twrite_cycles\twrite_share\t"
                     "idle_cycles\tidle_share\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    return ordered, register_table, sram_table


def print_summary(ordered, removed, figures, register_table, sram_table):
    total = sum(group["size"] for group in ordered)
    enabled = sum(group["size"] for group in ordered if group["enable"])
    domain_text = ", ".join(f"{cycles} {clock}" for clock, cycles in figures["domain_cycles"].items())
    print(f"window           {figures['start_ns']:.1f} to {figures['end_ns']:.1f} ns "
          f"(bench {figures['bench_start_ns']} to {figures['bench_end_ns']}), cycles {domain_text}")
    print(f"flops            {total}")
    print(f"with an enable   {enabled} in {sum(1 for group in ordered if group['enable'])} groups")
    print(f"without          {total - enabled}")
    print(f"register bits that optimization left constant: {removed}")
    print()

    # Histogram
    by_enable = collections.Counter()
    by_change = collections.Counter()
    for group in ordered:
        by_enable[share_bin(group["enable_share"])] += group["size"]
        by_change[share_bin(group["change_share"])] += group["size"]
    print("share      flops by enable   flops by Q change")
    for label, _ in SHARE_BINS:
        print(f"{label:10s} {by_enable[label]:15d} {by_change[label]:19d}")
    print("flops without an enable count as 100% by enable")
    print()

    # Largest groups
    print(f"{TOP_GROUPS} largest groups")
    print(f"{'flops':>5s}  {'enable':>7s}  {'change':>7s}  {'clock':8s}  unit: registers")
    for group in ordered[:TOP_GROUPS]:
        registers = group["registers"]
        if len(registers) > 70:
            registers = registers[:67] + "..."
        print(f"{group['size']:5d}  {group['enable_share']:7.1%}  {group['change_share']:7.1%}  "
              f"{group['clock']:8s}  {group['unit'] or '.'}: {registers}")
    print()
    print(f"registers  {register_table}")
    print(f"SRAMs      {sram_table}")


# --------------------------------------------------------------
# Register clock gates
# --------------------------------------------------------------

def instance_path(name, cell):
    return cell.get("attributes", {}).get("hdlname", name.replace(".", " ")).split()


def register_gates(netlist, masters):
    if CLOCK_UNIT not in netlist.instances:
        fail(f"the netlist has no instance {CLOCK_UNIT}")
    if SCAN_PORT not in netlist.ports:
        fail(f"the netlist has no port {SCAN_PORT}")

    # SRAM wrappers hold the macros
    wrappers = set()
    for name, cell in netlist.cells.items():
        if cell["type"] in masters:
            wrappers.add(".".join(instance_path(name, cell)[:-1]))

    # Gates outside the clock unit and the wrappers
    gates = []
    clock_unit_gates = 0
    sram_gates = 0
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        if cell["type"] != GATE_CELL:
            continue
        path = instance_path(name, cell)
        outer = {".".join(path[:depth]) for depth in range(1, len(path))}
        if CLOCK_UNIT in outer:
            clock_unit_gates += 1
        elif outer & wrappers:
            sram_gates += 1
        else:
            gates.append({"instance": name, "cell": cell, "flops": []})
    if not gates:
        fail(f"no {GATE_CELL} outside {CLOCK_UNIT} and the SRAM wrappers")

    # Loads of the gated clocks
    by_output = {}
    for gate in gates:
        output = gate["cell"]["connections"]["GCLK"][0]
        if isinstance(output, str):
            fail(f"gate {gate['instance']} drives the constant {output}")
        by_output[output] = gate
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                continue
            for bit in cell["connections"][port]:
                gate = by_output.get(bit)
                if gate is None:
                    continue
                if cell["type"] not in FLOP_TYPES or port != "CLK":
                    fail(f"gate {gate['instance']} drives pin {port} of {name} ({cell['type']}), "
                         "which is no flop clock")
                if cell["parameters"]["CLK_POLARITY"][-1] != "1":
                    fail(f"flop {name} behind gate {gate['instance']} is clocked on the falling edge")
                gate["flops"].append(name)
    for bit in netlist.port_bits:
        if bit in by_output:
            fail(f"gate {by_output[bit]['instance']} drives the port {netlist.port_bits[bit][0]}")

    # Enable, test enable, clock and flop outputs
    for gate in gates:
        where = f"gate {gate['instance']}"
        connections = gate["cell"]["connections"]
        if not gate["flops"]:
            fail(f"{where} clocks no flop")
        enable = connections["ENA"][0]
        if isinstance(enable, str):
            fail(f"the enable of {where} is the constant {enable}")
        if enable not in netlist.driver and enable not in netlist.port_bits:
            fail(f"the enable of {where} has no driver")
        gate["enable"] = netlist.signal(enable, f"the enable of {where}")[0]
        test_enable = connections["SE"][0]
        if netlist.port_bits.get(test_enable, ("",))[0] != SCAN_PORT:
            fail(f"the test enable of {where} is not {SCAN_PORT}")
        clock = netlist.clock_of(connections["CLK"][0], where)
        if clock != "clk":
            fail(f"{where} is clocked by {clock}, not by clk")
        gate["bits"] = []
        for flop in gate["flops"]:
            for bit in netlist.cells[flop]["connections"]["Q"]:
                gate["bits"].append(netlist.signal(bit, f"flop {flop} behind {where}")[0])
    return gates, clock_unit_gates, sram_gates


def gate_counter_block(gates):
    count = len(gates)
    values = [bit for gate in gates for bit in gate["bits"]]
    slices = []
    low = 0
    for gate in gates:
        slices.append((low + len(gate["bits"]) - 1, low))
        low += len(gate["bits"])

    def concatenation(items):
        rows = [", ".join(items[start:start + 4]) for start in range(0, len(items), 4)]
        return "{\n    " + ",\n    ".join(rows) + "\n  }"

    lines = [
        "",
        "  // ------------------------------------------------------------",
        "  // Clock gate counters",
        "  // ------------------------------------------------------------",
        "",
        "  int unsigned gate_cycles;",
        "  int unsigned gate_scan_cycles;",
        "  int unsigned gate_shift_edges;",
        f"  int unsigned gate_enable [0:{count - 1}];",
        f"  int unsigned gate_change [0:{count - 1}];",
        f"  int unsigned gate_stray [0:{count - 1}];",
        f"  logic [{count - 1}:0] gate_enabled;",
        f"  logic [{len(values) - 1}:0] gate_before;",
        "  logic gate_counted;",
        "",
        f"  wire [{count - 1}:0] gate_enable_now = " + concatenation([gate["enable"] for gate in reversed(gates)]) + ";",
        "",
        f"  wire [{len(values) - 1}:0] gate_now = " + concatenation(list(reversed(values))) + ";",
        "",
        "  initial begin",
        "    gate_cycles = 0;",
        "    gate_scan_cycles = 0;",
        "    gate_shift_edges = 0;",
        "    gate_counted = 1'b0;",
        "    foreach (gate_enable[i]) gate_enable[i] = 0;",
        "    foreach (gate_change[i]) gate_change[i] = 0;",
        "    foreach (gate_stray[i]) gate_stray[i] = 0;",
        "  end",
        "",
        "  // Enables and flops ahead of each clk edge",
        "  always @(posedge clk) begin",
        f"    gate_counted <= !{SCAN_PORT};",
        "    gate_enabled <= gate_enable_now;",
        "    gate_before <= gate_now;",
        f"    if ({SCAN_PORT})",
        "      gate_scan_cycles <= gate_scan_cycles + 1;",
        "    else",
        "      gate_cycles <= gate_cycles + 1;",
    ]
    for number in range(count):
        lines.append(f"    if (!{SCAN_PORT} && gate_enable_now[{number}]) "
                     f"gate_enable[{number}] <= gate_enable[{number}] + 1;")
    lines += [
        "  end",
        "",
        "  // The flops are compared at the falling edge after each rising edge.",
        "  // Shift runs while clk is stopped low, so it falls outside every pair.",
        "  always @(negedge clk) begin",
        "    if (gate_counted) begin",
    ]
    for number, (high, low) in enumerate(slices):
        lines += [
            f"      if (gate_now[{high}:{low}] != gate_before[{high}:{low}]) begin",
            f"        gate_change[{number}] <= gate_change[{number}] + 1;",
            f"        if (!gate_enabled[{number}]) gate_stray[{number}] <= gate_stray[{number}] + 1;",
            "      end",
        ]
    lines += [
        "    end",
        "  end",
        "",
        "  always @(posedge test_clk)",
        f"    if ({SCAN_PORT}) gate_shift_edges <= gate_shift_edges + 1;",
        "",
        "  final begin",
        '    $display("GATES cycles %0d %0d %0d", gate_cycles, gate_scan_cycles, gate_shift_edges);',
        "    foreach (gate_enable[i])",
        '      $display("GATES gate %0d %0d %0d %0d", i, gate_enable[i], gate_change[i], gate_stray[i]);',
        "  end",
        "",
    ]
    return "\n".join(lines)


def read_gate_counts(text, gates, log):
    if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        fail(f"the bench did not print BENCH PASS with the netlist, see {log}")
    cycles = re.search(r"^GATES cycles (\d+) (\d+) (\d+)$", text, re.MULTILINE)
    rows = re.findall(r"^GATES gate (\d+) (\d+) (\d+) (\d+)$", text, re.MULTILINE)
    if not cycles or sorted(int(row[0]) for row in rows) != list(range(len(gates))):
        fail(f"counter lines are missing in {log}")
    if int(cycles.group(1)) == 0:
        fail(f"the counters saw no clk cycle with {SCAN_PORT} low, see {log}")
    counts = {int(number): (int(enabled), int(changed), int(stray)) for number, enabled, changed, stray in rows}
    return {
        "cycles": int(cycles.group(1)),
        "scan_cycles": int(cycles.group(2)),
        "shift_edges": int(cycles.group(3)),
        "counts": [counts[number] for number in range(len(gates))],
    }


def measure_gates(args, root, build, design, top, period, started):
    table = os.path.abspath(args.gate_table or os.path.join(build, GATE_TABLE))
    stale = [table, os.path.join(build, "cells.v")]
    stale += [os.path.join(build, name) for name in os.listdir(build) if name.startswith("gate_")]
    for path in stale:
        if os.path.isfile(path):
            os.remove(path)

    tests = []
    for plusarg in design["bench"]["plusargs"]:
        match = re.fullmatch(r"\+test=(\w+)", plusarg)
        if not match:
            fail(f"bench plusarg {plusarg} is no +test=NAME")
        tests.append(match.group(1))
    if not tests:
        fail("the design file lists no bench run")

    # Netlist and gates
    masters = set(design["macros"])
    module, yosys_seconds = build_netlist(root, build, design, top, args.threads)
    netlist = Netlist(module)
    gates, clock_unit_gates, sram_gates = register_gates(netlist, masters)
    if "test_clk" not in netlist.ports:
        fail("the netlist has no port test_clk")

    # One bench build, one simulation per run
    netlist_path, models = write_bench_netlist(build, netlist, gate_counter_block(gates), masters, top)
    binary, compile_seconds = compile_bench(root, build, netlist_path, models, args.threads)

    runs_started = time.time()
    results = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.threads)
    jobs = {}
    for test in tests:
        log = os.path.join(build, f"gate_{test}.log")
        plusargs = [SEED, f"+test={test}", f"+period_ns={period}"]
        jobs[pool.submit(run_bench, root, binary, plusargs, log)] = (test, log)
    try:
        for job in concurrent.futures.as_completed(jobs):
            test, log = jobs[job]
            text, seconds = job.result()
            results[test] = read_gate_counts(text, gates, log)
            results[test]["seconds"] = seconds
    finally:
        pool.shutdown(wait=False, cancel_futures=True)
    runs_seconds = time.time() - runs_started

    # Table
    with open(table, "w") as stream:
        header = ["gate", "flops"]
        for test in tests:
            header += [f"{test}_enable", f"{test}_change"]
        stream.write("\t".join(header) + "\n")
        for number, gate in enumerate(gates):
            row = [gate["instance"], str(len(gate["bits"]))]
            for test in tests:
                enabled, changed, _ = results[test]["counts"][number]
                row += [str(enabled), str(changed)]
            stream.write("\t".join(row) + "\n")

    # Summary
    flops = sum(len(gate["bits"]) for gate in gates)
    print(f"register gates   {len(gates)} clocking {flops} flops "
          f"({sram_gates} SRAM port gates and {clock_unit_gates} in {CLOCK_UNIT} left out)")
    print(f"runs             {len(tests)}, each over its whole simulation at +period_ns={period}")
    print(f"counted          enable and flop change only in clk cycles with {SCAN_PORT} low")
    print()

    exercised = []
    for number in range(len(gates)):
        exercised.append([test for test in tests
                          if results[test]["counts"][number][0] and results[test]["counts"][number][1]])
    print(f"{'run':14s}  {'clk cycles':>10s}  {SCAN_PORT + ' high':>12s}  {'shift edges':>11s}  {'gates exercised':>15s}")
    for test in tests:
        result = results[test]
        count = sum(1 for runs in exercised if test in runs)
        print(f"{test:14s}  {result['cycles']:10d}  {result['scan_cycles']:12d}  {result['shift_edges']:11d}  {count:15d}")
    print(f"{SCAN_PORT} high counts clk cycles left out, shift edges count test_clk edges with {SCAN_PORT} high")
    print()

    width = max(len(gate["instance"]) for gate in gates)
    print(f"{'gate':{width}s}  {'flops':>5s}  {'runs':>4s}  exercised in")
    for number, gate in enumerate(gates):
        runs = exercised[number]
        names = "all" if len(runs) == len(tests) else " ".join(runs) or "none"
        print(f"{gate['instance']:{width}s}  {len(gate['bits']):5d}  {len(runs):4d}  {names}")
    print()

    idle = [number for number in range(len(gates)) if not exercised[number]]
    print(f"gates that no run exercises: {len(idle) or 'none'}")
    for number in idle:
        enabled = sum(results[test]["counts"][number][0] for test in tests)
        changed = sum(results[test]["counts"][number][1] for test in tests)
        print(f"  {gates[number]['instance']}  enable cycles {enabled}, change cycles {changed} over all runs")

    # Flops behind a closed gate must hold
    stray = []
    for number, gate in enumerate(gates):
        for test in tests:
            count = results[test]["counts"][number][2]
            if count:
                stray.append(f"  {gate['instance']}  {test} {count}")
    print("cycles in which a flop changed with its gate's enable low:" + ("" if stray else " none"))
    for line in stray:
        print(line)
    print()
    print(f"table            {table}")
    print(f"time             yosys {yosys_seconds:.0f} s, verilator {compile_seconds:.0f} s, "
          f"runs {runs_seconds:.0f} s on {args.threads} cores "
          f"({sum(result['seconds'] for result in results.values()):.0f} s in all), "
          f"total {time.time() - started:.0f} s")


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    flow_dir = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.dirname(flow_dir), help="checkout to measure")
    parser.add_argument("--build", help="folder for every generated file (default ROOT/build/activity)")
    parser.add_argument("--design", default="design-g900.json")
    parser.add_argument("--top", help="top module (default from the design file)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gates", action="store_true",
                        help="count register clock gate activity over every bench run instead")
    parser.add_argument("--gate-table", help=f"table of the gate counts (default BUILD/{GATE_TABLE})")
    args = parser.parse_args()

    started = time.time()
    root = os.path.abspath(args.root)
    build = os.path.abspath(args.build or os.path.join(root, "build", "activity"))
    os.makedirs(build, exist_ok=True)

    # A failed run leaves no earlier figures behind
    for name in OUTPUTS:
        path = os.path.join(build, name)
        if os.path.exists(path):
            os.remove(path)

    with open(os.path.join(root, args.design)) as stream:
        design = json.load(stream)
    top = args.top or design["top"]
    clock_ports = [clock["port"] for clock in design["clocks"]]
    period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0]

    if args.gates:
        measure_gates(args, root, build, design, top, period, started)
        return 0

    # Netlist, groups and SRAM ports
    module, yosys_seconds = build_netlist(root, build, design, top, args.threads)
    netlist = Netlist(module)
    groups, removed = register_groups(netlist)
    srams = sram_ports(netlist, set(design["macros"]))

    # Bench with counters
    used_clocks = {group["clock"] for group in groups} | {sram["clock"] for sram in srams}
    if "clk" not in used_clocks:
        fail("no flop is clocked by clk")
    clocks = ["clk"] + sorted(used_clocks - {"clk"}, key=clock_ports.index)
    block, counter_count = counter_block(netlist, groups, srams, clocks)
    masters = {sram["master"] for sram in srams}
    netlist_path, models = write_bench_netlist(build, netlist, block, masters, top)

    text, compile_seconds, run_seconds = simulate(root, build, netlist_path, models, period, args.threads)
    # Tables
    figures, enable, change, sram_counts = read_counts(text, groups, counter_count, clocks, period)
    ordered, register_table, sram_table = write_tables(build, groups, srams, figures, enable, change, sram_counts)
    print_summary(ordered, removed, figures, register_table, sram_table)
    print(f"time             yosys {yosys_seconds:.0f} s, verilator {compile_seconds:.0f} s, "
          f"workload {run_seconds:.0f} s, total {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
