# ==============================================================
# next_state.py  Exact next state of flops unknown in reset
# ==============================================================
#
# Gate-level X-pessimism can keep a flop unknown through reset when its
# next-state logic reconverges on an unknown signal, as in D = Q & !Q.
# The netlist check samples every flop output, memory output and input
# port in each reset hold, and this module evaluates the next state of
# each flop still unknown over every 0/1 value of the unknowns in its cone.
# A flop whose next state is the same for all of them is set to it at the
# end of the hold. Anything else stays unknown.

import gzip
import os
import re

ROUNDS       = 4
WINDOW       = 32
EXACT_LEAVES = 20
EXACT_CELLS  = 20000
CHUNK        = 256
DUT          = "xcheck_tb.dut."

# Output pin of each cell kind in scan_cells.v, and whether its next
# state is evaluated
FLOP_KINDS = {
    "SCAN_FLOP":  ("QN",   True),
    "PLAIN_FLOP": ("QN",   True),
    "RESET_FLOP": ("QN",   False),
    "CLOCK_GATE": ("GCLK", False),
}

SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
CONSTANT    = re.compile(r"^(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$")
TOKEN       = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


# --------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------

def liberty_files(library, kinds, vt_names):
    files = []
    for vt in vt_names:
        for kind in kinds:
            found = sorted(name for name in os.listdir(library) if name.startswith("asap7sc7p5t_%s_%s_TT_nldm" % (kind, vt))) \
                if os.path.isdir(library) else []
            if not found:
                raise NetlistError("no TT Liberty for %s %s under %s" % (kind, vt, library))
            files.append(os.path.join(library, found[0]))
    return files


# Operators from low to high precedence: or (+ |), and (* &), xor (^),
# not (!). Any other form leaves the function unparsed.
def parse_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def binary(operators, operand, operator):
        node = operand()
        while peek() in operators:
            take()
            node = (operator, node, operand())
        return node

    def term_or():
        return binary(("+", "|"), term_and, "|")

    def term_and():
        return binary(("*", "&"), term_xor, "&")

    def term_xor():
        return binary(("^",), term_not, "^")

    def term_not():
        token = take()
        if token == "!":
            return ("!", term_not())
        if token == "(":
            node = term_or()
            if take() != ")":
                raise NetlistError("unbalanced parentheses in %r" % text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token in inputs:
            return ("pin", inputs.index(token))
        raise NetlistError("unexpected %r in %r" % (token, text))

    tree = term_or()
    if peek() is not None:
        raise NetlistError("unexpected %r in %r" % (peek(), text))
    return tree


def python_source(node):
    kind = node[0]
    if kind == "const":
        return "mask" if node[1] else "0"
    if kind == "pin":
        return "v%d" % node[1]
    if kind == "!":
        return "(mask ^ %s)" % python_source(node[1])
    return "(%s %s %s)" % (python_source(node[1]), kind, python_source(node[2]))


# Each function takes a mask of ones and one integer per input pin, so one
# call evaluates as many input patterns as the integers have bits.
def compile_function(text, inputs):
    tree = parse_function(text, inputs)
    arguments = ", ".join(["mask"] + ["v%d" % index for index in range(len(inputs))])
    return eval("lambda %s: %s" % (arguments, python_source(tree)))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        headers = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        ends = [header.start() for header in headers[1:]] + [len(text)]
        for header, end in zip(headers, ends):
            name = header.group(1)
            if name in cells:
                continue
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", text[header.end():end]):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction and direction.group(1), function and function.group(1))
            inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
            outputs = {}
            for pin, (direction, function) in pins.items():
                if direction == "output":
                    try:
                        outputs[pin] = compile_function(function, inputs) if function else None
                    except NetlistError:
                        outputs[pin] = None
            cells[name] = (inputs, outputs)
    return cells


# --------------------------------------------------------------
# Sequential cells and memories
# --------------------------------------------------------------

def read_sequential(path):
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for macro, name in re.findall(r"^`(\w+)\((\w+)\)", text, re.M):
        if macro not in FLOP_KINDS:
            raise NetlistError("%s: unknown cell kind %s for %s" % (path, macro, name))
        cells[name] = macro
    return cells


def read_memories(paths):
    memories = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for header in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
            memories[header.group(1)] = set(re.findall(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header.group(2)))
    return memories


# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------

def constant_bits(text):
    match = CONSTANT.match(text)
    size, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4, "d": 0}[base.lower()]
    if step == 0:
        if not digits.isdigit():
            raise NetlistError("constant %s" % text)
        bits = [str(bit) for bit in bin(int(digits))[2:]]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * step
            else:
                bits += list(format(int(digit, 16), "0%db" % step))
    width = int(size) if size else len(bits)
    return (["0"] * width + bits)[-width:]


def net_key(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else "\\%s " % name
    return token


class Netlist:

    def __init__(self, path, liberty, sequential, memories, physical):
        self.path = path
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
            raise NetlistError("%s does not hold exactly one module" % path)

        self.ranges = {}
        self.directions = {}
        self.cells = []
        self.assigns = []
        pieces = text.split(";")
        statement = ""
        for piece in pieces[:-1]:
            statement += piece
            if re.search(r"\\\S*$", statement):
                statement += ";"
                continue
            self.statement(statement.strip())
            statement = ""
        if (statement + pieces[-1]).strip() != "endmodule":
            raise NetlistError("unparsed text at the end: %s" % (statement + pieces[-1]).strip()[:60])
        self.build(liberty, sequential, memories, physical)

    # Statements
    def statement(self, text):
        tokens = TOKEN.findall(text)
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            return
        try:
            if head in ("input", "output", "inout", "wire"):
                self.declaration(tokens, text)
            elif head == "assign":
                self.assignment(tokens, text)
            else:
                self.instance(tokens, text)
        except (IndexError, ValueError):
            raise NetlistError("unparsed statement: %s" % text[:80])

    def declaration(self, tokens, text):
        position = 1
        if position < len(tokens) and tokens[position] in ("wire", "reg", "signed"):
            position += 1
        span = None
        if position < len(tokens) and tokens[position] == "[":
            if not (position + 4 < len(tokens) and tokens[position + 2] == ":" and tokens[position + 4] == "]"):
                raise NetlistError("unparsed declaration: %s" % text[:80])
            span = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        names = tokens[position::2]
        if any(separator != "," for separator in tokens[position + 1::2]) or not names:
            raise NetlistError("unparsed declaration: %s" % text[:80])
        for name in names:
            key = net_key(name)
            if span:
                self.ranges[key] = span
            if tokens[0] != "wire":
                self.directions[key] = tokens[0]

    def expression(self, tokens, position, text):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(tokens, position, text)
                bits += part
                if tokens[position] == "}":
                    return bits, position + 1
                if tokens[position] != ",":
                    raise NetlistError("unparsed concatenation: %s" % text[:80])
                position += 1
        if CONSTANT.match(token):
            return constant_bits(token), position + 1
        if not (token.startswith("\\") or SIMPLE_NAME.match(token)):
            raise NetlistError("unparsed connection %r: %s" % (token, text[:80]))
        key = net_key(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == "]":
                return [key + "[%s]" % tokens[position + 1]], position + 3
            if tokens[position + 2] == ":" and tokens[position + 4] == "]":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [key + "[%d]" % bit for bit in range(high, low + step, step)], position + 5
            raise NetlistError("unparsed bit select: %s" % text[:80])
        if key in self.ranges:
            high, low = self.ranges[key]
            step = -1 if high >= low else 1
            return [key + "[%d]" % bit for bit in range(high, low + step, step)], position
        return [key], position

    def assignment(self, tokens, text):
        if "=" not in tokens:
            raise NetlistError("unparsed assignment: %s" % text[:80])
        middle = tokens.index("=")
        left, end = self.expression(tokens[1:middle] + [";"], 0, text)
        right, stop = self.expression(tokens[middle + 1:] + [";"], 0, text)
        if end != middle - 1 or stop != len(tokens) - middle - 1 or len(left) != len(right):
            raise NetlistError("unparsed assignment: %s" % text[:80])
        self.assigns += list(zip(left, right))

    def instance(self, tokens, text):
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError("unparsed statement: %s" % text[:80])
        pins = {}
        position = 3
        while tokens[position] != ")":
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError("unparsed connection list: %s" % text[:80])
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                bits = []
            else:
                bits, position = self.expression(tokens, position, text)
            if tokens[position] != ")":
                raise NetlistError("unparsed connection of %s: %s" % (pin, text[:80]))
            pins[pin] = bits
            position += 1
            if tokens[position] == ",":
                position += 1
        if position != len(tokens) - 1:
            raise NetlistError("unparsed statement: %s" % text[:80])
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        self.cells.append((tokens[0], name, pins))

    # Graph of nets
    def build(self, liberty, sequential, memories, physical):
        self.index = {}
        self.names = []
        self.driver = {}
        self.leaves = []
        self.flops = []
        for value in ("0", "1", "x"):
            self.net(value)

        for name, direction in self.directions.items():
            if direction == "input":
                bits = [name + "[%d]" % bit for bit in self.span(name)] if name in self.ranges else [name]
                self.leaves += [self.net(bit) for bit in bits]

        for kind, name, pins in self.cells:
            if kind in liberty:
                inputs, outputs = liberty[kind]
                nets = [self.single(pins.get(pin, ["x"]), name, pin) for pin in inputs]
                for pin, function in outputs.items():
                    if pin in pins and pins[pin]:
                        self.drive(self.single(pins[pin], name, pin), (function, nets, kind))
            elif kind in sequential:
                output, decidable = FLOP_KINDS[sequential[kind]]
                net = self.single(pins.get(output, []), name, output)
                self.drive(net, None)
                self.leaves.append(net)
                if decidable:
                    inputs = {pin: self.single(pins.get(pin, ["x"]), name, pin) for pin in ("D", "SE", "SI", "CLK") if pin in pins}
                    if "CLK" not in inputs or "D" not in inputs or (sequential[kind] == "SCAN_FLOP") != ("SE" in inputs):
                        raise NetlistError("flop %s lacks pins" % name)
                    self.flops.append((name, net, inputs))
            elif kind in memories:
                for pin in memories[kind]:
                    for bit in pins.get(pin, []):
                        net = self.net(bit)
                        self.drive(net, None)
                        self.leaves.append(net)
            elif not physical.match(kind):
                raise NetlistError("no model for cell %s (%s)" % (kind, name))

        for left, right in self.assigns:
            self.drive(self.net(left), (lambda mask, value: value, [self.net(right)], "assign"))

        self.order = self.sort()
        self.clocks = sorted({inputs["CLK"] for _, _, inputs in self.flops})
        clock_index = {net: index for index, net in enumerate(self.clocks)}
        self.flop_clock = [clock_index[inputs["CLK"]] for _, _, inputs in self.flops]

    def span(self, key):
        high, low = self.ranges[key]
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def net(self, key):
        if key not in self.index:
            self.index[key] = len(self.names)
            self.names.append(key)
        return self.index[key]

    def single(self, bits, cell, pin):
        if len(bits) != 1:
            raise NetlistError("pin %s of %s connects %d bits" % (pin, cell, len(bits)))
        return self.net(bits[0])

    def drive(self, net, function):
        if net in self.driver or net < 3:
            raise NetlistError("net %s has more than one driver" % self.names[net])
        self.driver[net] = function

    # Combinational drivers in evaluation order; a loop leaves its nets out
    def sort(self):
        waiting = {}
        users = {}
        for net, driver in self.driver.items():
            if driver is None:
                continue
            sources = {source for source in driver[1] if self.driver.get(source) is not None}
            waiting[net] = len(sources)
            for source in sources:
                users.setdefault(source, []).append(net)
        ready = [net for net, count in waiting.items() if count == 0]
        order = []
        while ready:
            net = ready.pop()
            order.append(net)
            for user in users.get(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        self.looped = set(waiting) - set(order)
        return order

    def reference(self, net):
        return DUT + self.names[net]

    def instance_reference(self, name):
        return DUT + (name if SIMPLE_NAME.match(name) else "\\%s " % name)

    # ----------------------------------------------------------
    # Probe module
    # ----------------------------------------------------------

    def write_probe(self, path):
        lines = ["// " + "=" * 62,
                 "// xcheck_probe.sv  Probe of %s" % os.path.basename(self.path),
                 "// " + "=" * 62,
                 "",
                 "`timescale 1ns/1ps",
                 "",
                 "module xcheck_probe;",
                 "",
                 "  localparam int CLOCKS = %d;" % len(self.clocks),
                 "",
                 "  `include \"xcheck_probe.svh\"",
                 "",
                 "  task automatic write_leaves();"]
        for start in range(0, len(self.leaves), CHUNK):
            nets = ", ".join(self.reference(net) for net in self.leaves[start:start + CHUNK])
            lines.append("    $fwrite(samples_file, \"%%b\", {%s});" % nets)
        lines.append("  endtask")
        lines.append("")
        for index, net in enumerate(self.clocks):
            lines.append("  always @(%s) clock_event(%d, %s);" % (self.reference(net), index, self.reference(net)))
        lines.append("")
        lines.append("  task automatic deposit(input int flop, input logic value);")
        lines.append("    case (flop)")
        for index, (name, _, _) in enumerate(self.flops):
            lines.append("      %d: %s.QN = value;" % (index, self.instance_reference(name)))
        lines.append("      default: begin")
        lines.append("        $display(\"xcheck probe: no flop %0d\", flop);")
        lines.append("        $finish;")
        lines.append("      end")
        lines.append("    endcase")
        lines.append("  endtask")
        lines.append("")
        lines.append("endmodule")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    # ----------------------------------------------------------
    # Exact evaluation
    # ----------------------------------------------------------

    def propagate(self, value, settle):
        for net in self.order:
            function, inputs, _ = self.driver[net]
            value[net] = evaluate(function, [value[source] for source in inputs]) if function else None
            settle[net] = max(settle[source] for source in inputs) if inputs else 0

    # Unknown part of a cone: its cells in evaluation order and its leaves
    def unknown_cone(self, roots, value):
        cells = []
        leaves = []
        state = {}
        stack = [(root, False) for root in roots if value[root] is None]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                state[net] = 2
                cells.append(net)
                continue
            if net in state:
                if state[net] == 1:
                    return None, None, "combinational loop at %s" % self.names[net].strip()
                continue
            driver = self.driver.get(net)
            if driver is None:
                state[net] = 2
                leaves.append(net)
                continue
            if driver[0] is None:
                return None, None, "no function for %s driving %s" % (driver[2], self.names[net].strip())
            if net in self.looped:
                return None, None, "combinational loop at %s" % self.names[net].strip()
            state[net] = 1
            stack.append((net, True))
            stack += [(source, False) for source in driver[1] if value[source] is None and source not in state]
            if len(cells) + len(stack) > EXACT_CELLS:
                return None, None, "cone over %d cells" % EXACT_CELLS
        return cells, leaves, None

    def exact(self, roots, combine, value):
        cells, leaves, reason = self.unknown_cone(roots, value)
        if reason:
            return None, reason, 0
        if len(leaves) > EXACT_LEAVES:
            return None, "%d unknown leaves" % len(leaves), len(leaves)
        width = 1 << len(leaves)
        mask = (1 << width) - 1
        vector = {net: pattern(len(leaves), index) for index, net in enumerate(leaves)}

        def level(net):
            if net in vector:
                return vector[net]
            return mask if value[net] else 0

        for net in cells:
            function, inputs, _ = self.driver[net]
            vector[net] = function(mask, *[level(source) for source in inputs])
        result = combine(mask, *[level(root) for root in roots])
        if result == 0:
            return 0, None, len(leaves)
        if result == mask:
            return 1, None, len(leaves)
        return None, "next state depends on its %d unknown leaves" % len(leaves), len(leaves)

    # Each sample holds the leaf values and, for each flop clock, its rising
    # edges since the sample before ("x" if it was unknown). A leaf counts
    # as known only with one value in the whole window. A flop is decided
    # in the first clock interval after all of its inputs are settled, so
    # a later round may rest on a flop decided in an earlier one.
    def decide(self, samples):
        samples = samples[-WINDOW:]
        value = [None] * len(self.names)
        settle = [0] * len(self.names)
        value[0], value[1] = 0, 1
        for position, net in enumerate(self.leaves):
            levels = {sample[0][position] for sample in samples}
            if len(levels) == 1 and levels <= {"0", "1"}:
                value[net] = int(levels.pop())
        last = {net: samples[-1][0][position] for position, net in enumerate(self.leaves)}

        clocks = []
        for index in range(len(self.clocks)):
            codes = [sample[1][index] for sample in samples[1:]]
            clocks.append(None if "x" in codes or not codes else [int(code) for code in codes])

        decided = []
        undecided = {}
        pending = [flop for flop, (_, net, _) in enumerate(self.flops) if last[net] not in ("0", "1")]
        for round_number in range(1, ROUNDS + 1):
            self.propagate(value, settle)
            found = []
            for flop in pending:
                name, output, inputs = self.flops[flop]
                rises = clocks[self.flop_clock[flop]]
                if rises is None:
                    undecided[flop] = "clock unknown or not sampled in the hold"
                    continue
                if "SE" in inputs:
                    roots = [inputs["D"], inputs["SE"], inputs["SI"]]
                    combine = scan_next
                else:
                    roots = [inputs["D"]]
                    combine = plain_next
                level = evaluate(combine, [value[root] for root in roots])
                leaves = 0
                if level is None:
                    level, reason, leaves = self.exact(roots, combine, value)
                    if level is None:
                        undecided[flop] = reason
                        continue
                start = max(settle[root] for root in roots)
                edges = [interval for interval in range(start, len(rises)) if rises[interval]]
                if not edges:
                    undecided[flop] = "no clock edge after its inputs settled"
                    continue
                found.append((flop, level, edges[0] + 1, leaves))
            for flop, level, settled, leaves in found:
                output = self.flops[flop][1]
                value[output] = 1 - level
                settle[output] = settled
                pending.remove(flop)
                undecided.pop(flop, None)
                decided.append((flop, level, round_number, leaves))
            if not found or not pending:
                break
        return decided, undecided


# --------------------------------------------------------------
# Evaluation helpers
# --------------------------------------------------------------

PATTERNS = {}


# Bit b of pattern(count, index) is bit index of b, so that count patterns
# together run through every assignment of count unknowns.
def pattern(count, index):
    if (count, index) not in PATTERNS:
        width = 1 << count
        block = 1 << (index + 1)
        upper = ((1 << (block // 2)) - 1) << (block // 2)
        repeat = ((1 << width) - 1) // ((1 << block) - 1)
        PATTERNS[(count, index)] = upper * repeat
    return PATTERNS[(count, index)]


# Exact value of one cell for inputs of 0, 1 or None (unknown)
def evaluate(function, levels):
    unknown = [position for position, level in enumerate(levels) if level is None]
    if not unknown:
        return function(1, *levels)
    width = 1 << len(unknown)
    mask = (1 << width) - 1
    arguments = [mask if level else 0 for level in levels]
    for index, position in enumerate(unknown):
        arguments[position] = pattern(len(unknown), index)
    result = function(mask, *arguments)
    if result == 0:
        return 0
    if result == mask:
        return 1
    return None


def plain_next(mask, data):
    return data


def scan_next(mask, data, enable, scan_in):
    return (enable & scan_in) | ((mask ^ enable) & data)
