#!/usr/bin/env python3
# ==============================================================
# gen_cases.py  Nosean-CTD testbench case generator and checker
# ==============================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True

import ctd_model as model
from ctd_model import COVERED, FINAL_STATE, GroupPlan, PassEncoder, TableSet, Varblock

CASES_DIR = os.path.join(ROOT, "tests", "cases")
NO_PASS   = 0xFFFF_FFFF

# Control line types
LINE_END     = model.LINE_END
LINE_BEAT    = model.LINE_BEAT
LINE_BARRIER = model.LINE_BARRIER
LINE_ABANDON = model.LINE_ABANDON

# Core cycles per token of one slot, the length of the token loop
SLOT_CYCLES = 4

# Window bits that let a slot issue before its whole section has arrived
WINDOW_ISSUE_BITS = 31


# --------------------------------------------------------------
# Coefficient content
# --------------------------------------------------------------

def geometric(mean):
    def draw(rng):
        value = 1
        while rng.random() < 1.0 - 1.0 / mean:
            value += 1
        return value if rng.random() < 0.5 else -value
    return draw


def high_rate(rng):
    value = rng.randrange(2048, 8192)
    return value if rng.random() < 0.5 else -value


def low_rate(rng):
    roll = rng.random()
    if roll < 0.80:
        return 1
    if roll < 0.95:
        return -1
    return 2


def full(rng, size):
    return 63 * COVERED[size]


def typical(rng, size):
    return rng.randrange(0, 21 * COVERED[size] + 1)


def light(rng, size):
    return rng.randrange(0, 12 * COVERED[size] + 1)


def fixed(count):
    return lambda rng, size: count


def make_varblock(rng, tables, row, column, size, channel, context_set, nonzeros, draw):
    covered = COVERED[size]
    positions = 64 * covered
    span = positions - covered
    if nonzeros < span:
        span = min(span, 2 * nonzeros + 6)
    chosen = rng.sample(range(covered, covered + span), nonzeros)
    natural = [0] * positions
    order = tables.orders[size]
    for k in chosen:
        natural[order[k]] = draw(rng)
    return Varblock(row, column, size, channel, context_set, natural)


def mixed_group(rng, tables, stream, group_id, rows, columns, weights, density, draw,
                sets=(0, 0, 0), same_tiling=True, channels=(1, 0, 2)):
    lists = []
    base = model.tile_rectangle(rng, rows, columns, weights)
    for channel in channels:
        tiles = base if same_tiling else model.tile_rectangle(rng, rows, columns, weights)
        lists.append([(channel,) + tile for tile in tiles])
    if same_tiling:
        merged = [entry for position in zip(*lists) for entry in position]
    else:
        merged = model.interleave(rng, lists)
    varblocks = []
    for channel, row, column, size in merged:
        varblocks.append(make_varblock(rng, tables, row, column, size, channel,
                                       sets[channel], density(rng, size), draw))
    return GroupPlan(stream, group_id, varblocks)


def pattern_group(rng, tables, stream, group_id, layout, channel, context_set, draw):
    varblocks = []
    for row, column, size, nonzeros in layout:
        if nonzeros == "dense":
            nonzeros = 63 * COVERED[size]
        varblocks.append(make_varblock(rng, tables, row, column, size, channel,
                                       context_set, nonzeros, draw))
    return GroupPlan(stream, group_id, varblocks)


# --------------------------------------------------------------
# Case program
# --------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.program = []
        self.chunks = [[] for _ in range(model.STREAMS)]
        self.beats = [[] for _ in range(model.STREAMS)]
        self.intents = []
        self.window = (0, 0)
        self.window_cycles = 0
        self.table_beats = 0
        self.group_id = 0x0100 + (seed % 0xE0) * 0x100

    def next_group_id(self):
        self.group_id += 1
        return self.group_id

    def beat(self, value):
        self.program.append((LINE_BEAT, value))
        return len(self.program) - 1

    def send(self, record):
        first = len(self.program)
        for value in record:
            self.beat(value)
        return first

    # Waits for the whole slot stream so far, or for the given counts
    def barrier(self, stream, chunks=None, beats=None):
        chunks = len(self.chunks[stream]) if chunks is None else chunks
        beats = len(self.beats[stream]) if beats is None else beats
        self.program.append((LINE_BARRIER, stream | chunks << 16 | beats << 32))

    def abandon(self, stream):
        value = (stream | len(self.chunks[stream]) << 16
                 | len(self.beats[stream]) << 32)
        self.program.append((LINE_ABANDON, value))

    def start_pass(self, encoder, barriers=True):
        if barriers:
            for stream in range(model.STREAMS):
                if self.chunks[stream] or self.beats[stream]:
                    self.barrier(stream)
        records = encoder.records()
        self.send(records[0])
        for record in records[1:]:
            self.send(record)
            self.table_beats += len(record)

    def start_group(self, encoder, encoded, barrier=True):
        plan = encoded.plan
        if barrier:
            self.barrier(plan.stream)
        line = self.send(model.group_start_record(plan.stream, encoded.length,
                                                  len(plan.varblocks), plan.group_id))
        self.chunks[plan.stream].extend(encoded.chunks)
        self.beats[plan.stream].extend(encoded.descriptor_beats)
        self.intents.append((encoded, encoder.pass_id))
        return line

    def schedule(self, encoder, encoded_groups):
        # Every slot's first group goes at once. Later ones follow in the order
        # their barriers should clear, with each slot at one token per loop time,
        # so that no barrier holds back a slot whose group is about to end.
        by_stream = {}
        for encoded in encoded_groups:
            by_stream.setdefault(encoded.plan.stream, []).append(encoded)
        lines = {}
        for stream in sorted(by_stream):
            first = by_stream[stream][0]
            lines[first] = (0, self.start_group(encoder, first))

        later = []
        for stream, groups in by_stream.items():
            tokens_before = 0
            for previous, encoded in zip(groups, groups[1:]):
                threshold = (len(previous.chunks) - 2) * 256 - 128
                index = 0
                if threshold > 0:
                    index = next((i for i, span in enumerate(previous.token_spans)
                                  if span[1] > threshold), len(previous.token_spans))
                time = SLOT_CYCLES * (tokens_before + index)
                later.append((time, stream, encoded))
                tokens_before += len(previous.token_spans)
        later.sort(key=lambda entry: (entry[0], entry[1]))
        for time, stream, encoded in later:
            lines[encoded] = (time, self.start_group(encoder, encoded))
        return later, lines

    def end(self):
        self.program.append((LINE_END, 0))


# --------------------------------------------------------------
# Decoding and checks
# --------------------------------------------------------------

def decode_case(case):
    decoder = model.Decoder().run(case.program, case.chunks, case.beats)
    logs = {}
    for log in decoder.group_logs:
        logs.setdefault((log.stream, log.group_id), log)
    problems = []
    for encoded, pass_id in case.intents:
        plan = encoded.plan
        log = logs.get((plan.stream, plan.group_id))
        if pass_id in decoder.aborted_passes:
            continue
        if log is None:
            problems.append("group %04x was not decoded" % plan.group_id)
            continue
        result = log.result
        if not model.check_tiling(plan.varblocks):
            problems.append("group %04x: descriptors do not tile" % plan.group_id)
        if result.position_limit:
            problems.append("group %04x reaches the last scan position with a count left"
                            % plan.group_id)
        wanted_error = getattr(plan, "cause", None)
        if result.error != wanted_error:
            problems.append("group %04x: error '%s', intended '%s'"
                            % (plan.group_id, result.error, wanted_error))
        wanted = model.expected_blocks(plan, pass_id)
        if wanted_error is None or wanted_error == model.ERROR_STATE:
            got = [(b.header, b.coefficients) for b in result.blocks]
            if got != [(b.header, b.coefficients) for b in wanted]:
                problems.append("group %04x: decoded blocks differ from the encoder input"
                                % plan.group_id)
        elif len(result.blocks) != getattr(plan, "drained", -1):
            problems.append("group %04x: %d blocks drained, intended %d"
                            % (plan.group_id, len(result.blocks), plan.drained))
        else:
            cut = wanted_error in (model.ERROR_SYMBOL, model.ERROR_READ)
            clean = plan.drained - int(cut)
            got = [(b.header, b.coefficients) for b in result.blocks[:clean]]
            if got != [(b.header, b.coefficients) for b in wanted[:clean]]:
                problems.append("group %04x: blocks before the error differ" % plan.group_id)
            if cut and not result.blocks[-1].header >> 29 & 1:
                problems.append("group %04x: cut varblock lacks bit 29" % plan.group_id)
    if problems:
        raise SystemExit("%s: %s" % (case.name, "; ".join(problems)))
    return decoder


def case_figures(decoder, program, chunks, beats):
    streams = [s for s in range(model.STREAMS)
               if chunks[s] or beats[s] or decoder.checked_blocks(s)]
    return {
        "tokens": (decoder.tokens(0), decoder.tokens(1)),
        "control": len(program),
        "slots": 1 + max(s & 7 for s in streams) if streams else 0,
        "skip": decoder.aborted_passes[0] if decoder.aborted_passes else NO_PASS,
    }


def write_case(case, decoder, folder):
    os.makedirs(folder, exist_ok=True)
    data = []
    desc = []
    expect = []
    index = []
    for stream in range(model.STREAMS):
        blocks = decoder.checked_blocks(stream)
        lines = model.expect_lines(blocks)
        index += [len(data), 2 * len(case.chunks[stream]), len(desc),
                  len(case.beats[stream]), len(expect), len(lines)]
        for chunk in case.chunks[stream]:
            data += [chunk & ((1 << 128) - 1), chunk >> 128]
        desc += case.beats[stream]
        expect += lines
    figures = case_figures(decoder, case.program, case.chunks, case.beats)
    if len(decoder.aborted_passes) > 1:
        raise SystemExit("%s: more than one aborted pass" % case.name)
    index += [figures["tokens"][0], figures["tokens"][1], figures["control"],
              figures["slots"], figures["skip"], case.window[0], case.window[1]]
    control = [line_type << 128 | value for line_type, value in case.program]

    contents = {"control": control, "data": data, "desc": desc, "expect": expect,
                "index": index}
    for name, values in contents.items():
        digits, limit = model.CASE_FILES[name]
        if limit is not None and len(values) > limit:
            raise SystemExit("%s: %s.hex needs %d lines, limit %d"
                             % (case.name, name, len(values), limit))
        with open(os.path.join(folder, name + ".hex"), "w") as handle:
            handle.write(model.CASE_COMMENT + "\n")
            for value in values:
                handle.write("%0*x\n" % (digits, value))
    return {name: len(values) for name, values in contents.items()}


def check_case(folder):
    problems = []
    try:
        program, chunks, beats, index = model.load_case(folder)
        expect = model.read_case_file(folder, "expect")
        decoder = model.Decoder().run(program, chunks, beats)
    except (model.ModelError, OSError, ValueError) as error:
        return ["%s: %s" % (folder, error)]
    for stream in range(model.STREAMS):
        first, count = index[6 * stream + 4], index[6 * stream + 5]
        lines = model.expect_lines(decoder.checked_blocks(stream))
        if expect[first:first + count] != lines or count != len(lines):
            problems.append("slot stream %d: expect.hex differs from the decoded blocks"
                            % stream)
    figures = case_figures(decoder, program, chunks, beats)
    wanted = [figures["tokens"][0], figures["tokens"][1], figures["control"],
              figures["slots"], figures["skip"]]
    for line, (got, value) in enumerate(zip(index[96:101], wanted), start=96):
        if got != value:
            problems.append("index line %d holds %d, the decoder gives %d" % (line, got, value))
    for line in index[101:103]:
        if line and (line >= len(program) or program[line][0] != LINE_BEAT):
            problems.append("window line %d is not a beat line" % line)
    return ["%s: %s" % (folder, p) for p in problems]


# --------------------------------------------------------------
# Cases
# --------------------------------------------------------------

def encode_all(case, encoder, smoothing=False):
    encoder.build(smoothing)
    return [encoder.encode(plan, case.rng) for plan in encoder.plans]


# One pass, two slots, mixed sizes
def case_smoke():
    case = Case("smoke", 101)
    rng = case.rng
    lane0 = TableSet(rng, [0, 3], 2, 3)
    lane1 = TableSet(rng, [5], 2, 3)
    encoder = PassEncoder(0x5A, [lane0, lane1])
    for stream, tables, shapes in ((0, lane0, [(1, 2, (3, 1, 0, 0)), (2, 2, (0, 0, 0, 1)),
                                               (1, 2, (1, 1, 0, 0))]),
                                   (9, lane1, [(2, 2, (1, 1, 2, 2)), (1, 4, (2, 2, 0, 0))])):
        sets = (tables.context_sets[0], tables.context_sets[-1], tables.context_sets[0])
        for rows, columns, weights in shapes:
            encoder.add(mixed_group(rng, tables, stream, case.next_group_id(), rows, columns,
                                    weights, light, geometric(2.5), sets,
                                    same_tiling=rng.random() < 0.5))
    encoded = encode_all(case, encoder)
    case.start_pass(encoder)
    case.schedule(encoder, encoded)
    case.end()
    return case


# Full-rate decode, four slots per lane
def case_workload():
    case = Case("workload", 202)
    rng = case.rng
    tables = TableSet(rng, [0, 1, 2, 4, 5, 6], 2, 5)
    encoder = PassEncoder(0x77, [tables, tables])
    streams = [0, 1, 2, 3, 8, 9, 10, 11]
    first_shapes = [(1, 2), (2, 2), (1, 3), (2, 3), (1, 3), (1, 2), (2, 3), (2, 2)]
    target = 6300
    for number, stream in enumerate(streams):
        tokens = 0
        plans = []
        mixed_sets = (1, 0, 2)
        square_sets = (5, 4, 6)
        rows, columns = first_shapes[number]
        plans.append(mixed_group(rng, tables, stream, case.next_group_id(), rows, columns,
                                 (4, 1, 1, 1), full, geometric(2.2), mixed_sets))
        plans.append(mixed_group(rng, tables, stream, case.next_group_id(), 4, 4,
                                 (0, 0, 0, 1), full, geometric(2.2), square_sets))
        plans.append(mixed_group(rng, tables, stream, case.next_group_id(), 2, 4,
                                 (3, 1, 1, 1), full, geometric(2.2), mixed_sets,
                                 same_tiling=False))
        for plan in plans:
            tokens += sum(1 + 63 * COVERED[v.size] for v in plan.varblocks)
        blocks = max(2, round((target - tokens) / (3 * 63.5)))
        columns = (blocks + 1) // 2
        plans.append(mixed_group(rng, tables, stream, case.next_group_id(), 2, columns,
                                 (2, 1, 1, 1), full, geometric(2.2), mixed_sets))
        for plan in plans:
            encoder.add(plan)
    encoded = encode_all(case, encoder)
    case.start_pass(encoder)
    later, lines = case.schedule(encoder, encoded)
    case.window = (lines[later[0][2]][1], lines[later[-1][2]][1])
    case.window_cycles = later[-1][0] - later[0][0]
    case.end()
    return case


# Near 1 and near 14 bits per token
def case_bitrates():
    case = Case("bitrates", 303)
    rng = case.rng
    tables = TableSet(rng, [1, 2], 2, 3)
    encoder = PassEncoder(0x13, [tables, tables])
    for stream, rate in ((0, "low"), (1, "high"), (10, "high"), (11, "low")):
        for shape in ((1, 1), (1, 1)) if rate == "high" else ((1, 2), (1, 1)):
            if rate == "low":
                plan = mixed_group(rng, tables, stream, case.next_group_id(), shape[0],
                                   shape[1], (2, 1, 1, 1), full, low_rate, (1, 1, 1),
                                   channels=(0, 1))
            else:
                plan = mixed_group(rng, tables, stream, case.next_group_id(), shape[0],
                                   shape[1], (2, 1, 1, 1), full, high_rate, (2, 2, 2),
                                   channels=(2, 0))
            plan.rate = rate
            encoder.add(plan)
    encoded = encode_all(case, encoder)
    case.start_pass(encoder)
    case.schedule(encoder, encoded)
    case.rates = {}
    for group in encoded:
        bits, tokens = case.rates.get(group.plan.rate, (0, 0))
        case.rates[group.plan.rate] = (bits + group.used, tokens + len(group.token_spans))
    case.end()
    return case


# Sparse varblocks after dense ones
def case_sparse():
    case = Case("sparse", 404)
    rng = case.rng
    tables = TableSet(rng, [3, 6], 2, 4, map_noise=True)
    encoder = PassEncoder(0x44, [tables, tables])
    square = [(0, 0, 0, 2), (0, 1, 0, "dense"), (0, 2, 0, 0), (0, 3, 0, 2),
              (0, 4, 3, "dense"), (0, 6, 3, 0), (0, 8, 3, 2),
              (1, 0, 0, 0), (1, 1, 0, "dense"), (1, 2, 0, 2), (1, 3, 0, 0)]
    oblong = [(0, 0, 1, "dense"), (0, 2, 1, 0), (0, 4, 1, 2),
              (0, 6, 2, "dense"), (0, 7, 2, 0), (0, 8, 2, 2),
              (1, 0, 1, 2), (1, 2, 1, "dense"), (1, 4, 1, 0)]
    for stream, layout, channel, context_set in ((2, square, 0, 3), (3, oblong, 1, 6),
                                                 (8, oblong, 2, 3), (11, square, 1, 6)):
        encoder.add(pattern_group(rng, tables, stream, case.next_group_id(), layout,
                                  channel, context_set, geometric(3.0)))
    encoded = encode_all(case, encoder)
    case.start_pass(encoder)
    case.schedule(encoder, encoded)
    case.end()
    return case


def fit_padding(case, encoder, make_plan, padding, attempts=4000):
    for _ in range(attempts):
        plan = make_plan()
        encoded = encoder.encode(plan, case.rng)
        if (-encoded.used) % 256 == padding:
            encoded.plan.padding = padding
            return encoded
    raise SystemExit("endings: no group with %d bits of padding" % padding)


# Window bits at issue of every count token that follows a zero-count
# varblock. Such a token waits for its prediction, so it issues on its own
# and not straight after the token before it. Once the last word of the
# section is in, the window holds the section up to the next 64-bit word.
def short_window_tokens(encoded):
    plan = encoded.plan
    words_end = 64 * ((encoded.length + 63) // 64)
    found = []
    for index in range(1, len(plan.tokens)):
        token = plan.tokens[index]
        before = plan.tokens[index - 1]
        if not (token.count and before.count and before.symbol == 0):
            continue
        window = words_end - encoded.token_spans[index][0]
        if window < WINDOW_ISSUE_BITS:
            found.append(window)
    return found


def fit_short_window(case, encoder, make_plan, attempts=4000):
    for _ in range(attempts):
        encoded = encoder.encode(make_plan(), case.rng)
        if short_window_tokens(encoded):
            return encoded
    raise SystemExit("endings: no group whose last tokens issue with a short window")


# Section ends, short windows and a truncated section
def case_endings():
    case = Case("endings", 505)
    rng = case.rng
    tables = TableSet(rng, [2], 2, 3)
    encoder = PassEncoder(0x0E, [tables, tables])

    def small(stream, columns):
        return lambda: mixed_group(rng, tables, stream, 0, 1, columns, (3, 1, 1, 1),
                                   typical, geometric(6.0), (2, 2, 2), channels=(0,))

    def minimal(stream):
        return GroupPlan(stream, 0, [make_varblock(rng, tables, 0, 0, 0, 0, 2, 0,
                                                   geometric(2.0))])

    # Coded 8x8 varblocks, then zero-count ones up to the section end
    def tail(stream):
        def make():
            coded = rng.randrange(1, 3)
            layout = [(0, c, 0, rng.randrange(2, 12)) for c in range(coded)]
            layout += [(0, c, 0, 0) for c in range(coded, coded + rng.randrange(3, 6))]
            return pattern_group(rng, tables, stream, 0, layout, 0, 2, geometric(6.0))
        return make

    # Tables from a sample of the same content, smoothed so every group encodes
    for stream in (1, 8, 10):
        encoder.add(small(stream, 3)())
    encoder.add(tail(0)())
    encoder.build(smoothing=True)
    encoder.plans = []

    # Every slot stream of both lanes gets a tail group
    layout = {0: ["tail", (5, 2)],
              1: [(0, 2), (1, 3), (30, 4), "minimal", "tail"],
              2: ["tail"],
              3: [(12, 2), "tail", "minimal"],
              8: [(16, 2), "truncated", (9, 3), "tail"],
              9: ["tail", (27, 3)],
              10: [(23, 2), (0, 6), "minimal", (2, 3), "tail"],
              11: ["minimal", "tail"]}
    encoded_groups = []
    for stream, entries in layout.items():
        for entry in entries:
            if entry == "minimal":
                encoded = encoder.encode(minimal(stream), rng)
                if encoded.used != 32:
                    raise SystemExit("endings: minimal section holds %d bits" % encoded.used)
            elif entry == "tail":
                encoded = fit_short_window(case, encoder, tail(stream))
            elif entry == "truncated":
                plan = small(stream, 4)()
                encoded = encoder.encode(plan, rng)
                spans = [span for span, token in zip(encoded.token_spans, plan.tokens)
                         if token.varblock == 1 and not token.count and span[1] > span[0]]
                plan.length = spans[len(spans) // 2][1] - 1
                plan.cause = model.ERROR_READ
                plan.drained = 2
                encoded = encoder.encode(plan, rng)
            else:
                padding, columns = entry
                encoded = fit_padding(case, encoder, small(stream, columns), padding)
            encoded.plan.group_id = case.next_group_id()
            encoded_groups.append(encoded)
    case.start_pass(encoder)
    case.schedule(encoder, encoded_groups)
    case.short_windows = {}
    for encoded in encoded_groups:
        windows = short_window_tokens(encoded)
        if windows and getattr(encoded.plan, "cause", None) is None:
            case.short_windows.setdefault(encoded.plan.stream, []).extend(windows)
    missing = [s for s in layout if s not in case.short_windows]
    if missing:
        raise SystemExit("endings: slot streams %s have no short-window token" % missing)
    case.end()
    return case


# Corrupted header in mid-decode, abandon, new pass
def case_bad_header():
    case = Case("bad_header", 726)
    rng = case.rng

    # Pass A, with half of every section sent before the corrupted header so
    # that each slot stops inside a varblock and holds its bands
    tables_a = TableSet(rng, [1], 2, 3)
    pass_a = PassEncoder(0x21, [tables_a, tables_a])
    streams_a = (0, 1, 2, 3, 8)
    for stream in streams_a:
        pass_a.add(mixed_group(rng, tables_a, stream, case.next_group_id(), 2, 6,
                               (3, 1, 1, 1), typical, geometric(3.0), (1, 1, 1)))
    encoded = encode_all(case, pass_a)
    case.start_pass(pass_a)
    case.schedule(pass_a, encoded)
    for group in encoded:
        stream = group.plan.stream
        case.barrier(stream, len(case.chunks[stream]) - len(group.chunks) // 2,
                     len(case.beats[stream]) - len(group.descriptor_beats)
                     + min(2, len(group.descriptor_beats)))

    # Context map record with a wrong marker. Its length field still counts
    # the payload that follows, so the record boundary stays clear.
    words = [tables_a.context_map_words[32 + i] for i in range(3)]
    record = model.context_map_record(32, words, 3)
    record[0] ^= 1 << 112
    case.send(record)
    for stream in streams_a:
        case.abandon(stream)

    # Pass B. Dense 16x16 varblocks in all four slots of lane 0 at once need
    # every band of the pool, so a band that the abort failed to return stops
    # the lane.
    tables_b = TableSet(rng, [4], 2, 3, order_style="random")
    pass_b = PassEncoder(0x22, [tables_b, tables_b])
    first = []
    for stream in (0, 1, 2, 3):
        first.append(pass_b.add(mixed_group(rng, tables_b, stream, case.next_group_id(), 2, 2,
                                            (0, 0, 0, 1), full, geometric(2.5), (4, 4, 4))))
    for stream, columns in ((8, 3), (9, 2)):
        first.append(pass_b.add(mixed_group(rng, tables_b, stream, case.next_group_id(), 1,
                                            columns, (2, 1, 1, 1), light, geometric(2.5),
                                            (4, 4, 4))))
    second = [pass_b.add(mixed_group(rng, tables_b, stream, case.next_group_id(), 1, 2,
                                     (2, 1, 1, 1), light, geometric(2.5), (4, 4, 4)))
              for stream in (2, 8)]
    encoded = {group.plan: group for group in encode_all(case, pass_b)}
    case.start_pass(pass_b, barriers=False)

    # The abandoned slots take their first group without a barrier
    for plan in first:
        case.start_group(pass_b, encoded[plan], barrier=False)
    for plan in second:
        case.start_group(pass_b, encoded[plan])
    case.end()
    return case


# Every group error, then a clean group
def case_group_error():
    case = Case("group_error", 808)
    rng = case.rng
    tables = TableSet(rng, [0, 7], 2, 3)
    encoder = PassEncoder(0x3E, [tables, tables])

    def long_group(stream):
        return mixed_group(rng, tables, stream, case.next_group_id(), 2, 3, (3, 1, 1, 1),
                           light, geometric(4.0), (0, 7, 0))

    def clean_group(stream):
        return mixed_group(rng, tables, stream, case.next_group_id(), 1, 2, (3, 1, 1, 1),
                           light, geometric(2.5), (7, 0, 7))

    # A descriptor error in every slot of both lanes, alternately outside
    # the grid and on channel 3
    causes = ((0, model.ERROR_STATE), (1, model.ERROR_SYMBOL), (8, model.ERROR_COUNT),
              (10, model.ERROR_DESCRIPTOR), (11, model.ERROR_DESCRIPTOR),
              (2, model.ERROR_DESCRIPTOR), (3, model.ERROR_DESCRIPTOR),
              (9, model.ERROR_DESCRIPTOR), (0, model.ERROR_DESCRIPTOR),
              (1, model.ERROR_DESCRIPTOR), (8, model.ERROR_DESCRIPTOR))
    for number, (stream, cause) in enumerate(causes):
        plan = long_group(stream)
        if cause == model.ERROR_STATE:
            plan.final_state = FINAL_STATE ^ 0x0100_0001
            plan.drained = len(plan.varblocks)
        else:
            target = next(i for i, v in enumerate(plan.varblocks)
                          if i >= 3 and sum(1 for c in v.coefficients if c) >= 6)
            plan.drained = target
            if cause == model.ERROR_SYMBOL:
                plan.faults = [("symbol", target, 4, 28 + stream % 4)]
                plan.drained = target + 1
            elif cause == model.ERROR_COUNT:
                covered = COVERED[plan.varblocks[target].size]
                plan.faults = [("count", target, 63 * covered + 1 + rng.randrange(40))]
            elif number % 2 == 1:
                plan.faults = [("descriptor", target,
                                model.pack_descriptor(31, 0, 1, 0, 0))]
            else:
                v = plan.varblocks[target]
                plan.faults = [("descriptor", target,
                                model.pack_descriptor(v.column, v.row, 0, 3, 0))]
        plan.cause = cause
        encoder.add(plan)
        encoder.add(clean_group(stream))
    encoded = encode_all(case, encoder)
    case.start_pass(encoder)
    case.schedule(encoder, encoded)
    case.end()
    return case


# Every slot busy, for delayed answers
def case_starved():
    case = Case("starved", 909)
    rng = case.rng
    tables = TableSet(rng, [0, 2], 2, 3)
    encoder = PassEncoder(0x09, [tables, tables])
    for stream in (0, 1, 2, 3, 8, 9, 10, 11):
        shape = rng.choice([(1, 3), (2, 2), (1, 4)])
        encoder.add(mixed_group(rng, tables, stream, case.next_group_id(), shape[0], shape[1],
                                (3, 1, 1, 1), typical, geometric(3.5), (0, 2, 2)))
    encoded = encode_all(case, encoder)
    case.start_pass(encoder)
    case.schedule(encoder, encoded)
    case.end()
    return case


# Pass change with new orders
def case_order_change():
    case = Case("order_change", 1010)
    rng = case.rng
    first = TableSet(rng, [1], 2, 3, order_style="zigzag")
    second = TableSet(rng, [1], 2, 3, order_style="random")
    for pass_id, tables, draw in ((0x31, first, geometric(2.0)), (0x32, second, geometric(5.0))):
        encoder = PassEncoder(pass_id, [tables, tables])
        for stream in (0, 9):
            encoder.add(mixed_group(rng, tables, stream, case.next_group_id(), 1, 2,
                                    (2, 1, 1, 1), light, draw, (1, 1, 1)))
            encoder.add(mixed_group(rng, tables, stream, case.next_group_id(), 1, 4,
                                    (1, 0, 0, 0), fixed(2), draw, (1, 1, 1)))
        encoded = encode_all(case, encoder)
        case.start_pass(encoder)
        case.schedule(encoder, encoded)
    case.end()
    return case


# Count contexts: nonzero counts spread from 0 to 63 per block over three
# rows that cross a column word, in two slots of each lane, with a context
# map that gives each pair of count contexts a cluster of its own (18 count
# clusters), so that a count context formed from a wrong neighbour count
# decodes the count token with another distribution
def case_counts():
    case = Case("counts", 1111)
    rng = case.rng
    tables = TableSet(rng, [2, 5], 18, 4)
    encoder = PassEncoder(0x2C, [tables, tables])

    def spread(rng, size):
        return rng.randrange(0, 63 * COVERED[size] + 1)

    for stream in (0, 2, 9, 11):
        encoder.add(mixed_group(rng, tables, stream, case.next_group_id(), 3, 10,
                                (4, 1, 1, 1), spread, geometric(2.5), (2, 5, 2),
                                same_tiling=stream in (0, 9)))
    encoded = encode_all(case, encoder)
    case.start_pass(encoder)
    case.schedule(encoder, encoded)
    case.end()
    return case


CASES = [case_smoke, case_workload, case_bitrates, case_sparse, case_endings,
         case_bad_header, case_group_error, case_starved, case_order_change,
         case_counts]


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------

def estimate_cycles(case, decoder):
    # Table beats at every other cycle, then the busier lane
    lane_cycles = []
    for lane in (0, 1):
        per_slot = [sum(log.result.tokens for log in decoder.group_logs
                        if log.stream == stream and log.pass_id not in decoder.aborted_passes)
                    for stream in range(8 * lane, 8 * lane + 8)]
        lane_cycles.append(max(sum(per_slot), SLOT_CYCLES * max(per_slot)))
    return 2 * case.table_beats + max(lane_cycles)


def generate(out_dir, names):
    print("%-13s %8s %6s %6s %6s %7s %8s %8s %8s"
          % ("case", "control", "data", "desc", "expect", "index", "tokens0", "tokens1",
             "cycles"))
    for build in CASES:
        if names and build.__name__[5:] not in names:
            continue
        case = build()
        decoder = decode_case(case)
        folder = os.path.join(out_dir, case.name)
        counts = write_case(case, decoder, folder)
        problems = check_case(folder)
        if problems:
            raise SystemExit("\n".join(problems))
        print("%-13s %8d %6d %6d %6d %7d %8d %8d %8d"
              % (case.name, counts["control"], counts["data"], counts["desc"],
                 counts["expect"], counts["index"], decoder.tokens(0), decoder.tokens(1),
                 estimate_cycles(case, decoder)))
        if case.window_cycles:
            print("  window lines %d to %d, about %d core cycles"
                  % (case.window[0], case.window[1], case.window_cycles))
        if hasattr(case, "short_windows"):
            for stream, windows in sorted(case.short_windows.items()):
                print("  slot stream %2d short windows %s" % (stream, windows))
        if hasattr(case, "rates"):
            for rate, (bits, tokens) in sorted(case.rates.items()):
                print("  %s rate %.2f bits per token" % (rate, bits / tokens))
        events = ", ".join("%s %d" % item for item in sorted(decoder.events.items()))
        if events:
            print("  events: " + events)


def main():
    parser = argparse.ArgumentParser(description="Nosean-CTD test cases")
    parser.add_argument("--out", default=CASES_DIR, help="folder for the case folders")
    parser.add_argument("--only", nargs="*", default=[], help="case names to write")
    parser.add_argument("--check", nargs="+", metavar="DIR",
                        help="check existing case folders instead of writing")
    arguments = parser.parse_args()
    if arguments.check:
        problems = []
        for folder in arguments.check:
            problems += check_case(folder)
        for problem in problems:
            print("FAIL " + problem)
        print("CHECK %s (%d folders)" % ("FAIL" if problems else "PASS", len(arguments.check)))
        return 1 if problems else 0
    generate(arguments.out, arguments.only)
    return 0


if __name__ == "__main__":
    sys.exit(main())
