#!/usr/bin/env python3
# ==============================================================
# ctd_model.py  Nosean-CTD reference decoder and stream encoder
# ==============================================================

import argparse
import os
import random
import sys
from collections import Counter

# --------------------------------------------------------------
# Constants
# --------------------------------------------------------------

GROUPS          = 4
MARKER          = 0xC7D5
FINAL_STATE     = 0x0013_0000
PRECISION       = 9
MAX_SYMBOL      = 27

KIND_PASS         = 1
KIND_DISTRIBUTION = 2
KIND_CONTEXT_MAP  = 3
KIND_ORDER        = 4
KIND_GROUP_START  = 5
KIND_GROUP_DATA   = 6
KIND_DESCRIPTORS  = 7

DISTRIBUTION_WORDS = 2048
CONTEXT_MAP_WORDS  = 256
ORDER_WORDS        = 256

LINE_END     = 0
LINE_BEAT    = 1
LINE_BARRIER = 3
LINE_ABANDON = 6

STREAMS = 16

ERROR_READ       = "read past section end"
ERROR_SYMBOL     = "symbol above 27"
ERROR_COUNT      = "count too large"
ERROR_DESCRIPTOR = "descriptor outside grid"
ERROR_STATE      = "final state"

# Size code: 0 8x8, 1 16 wide by 8 tall, 2 8 wide by 16 tall, 3 16x16
COVERED     = (1, 2, 2, 4)
LOG_COVERED = (0, 1, 1, 2)
BLOCKS_WIDE = (1, 2, 1, 2)
BLOCKS_TALL = (1, 1, 2, 2)
ORDER_BASE  = (0, 8, 24, 40)

FREQ_CTX = (
     0,  0,  1,  2,  3,  4,  5,  6,  7,  8,  9, 10, 11, 12, 13, 14,
    15, 15, 16, 16, 17, 17, 18, 18, 19, 19, 20, 20, 21, 21, 22, 22,
    23, 23, 23, 23, 24, 24, 24, 24, 25, 25, 25, 25, 26, 26, 26, 26,
    27, 27, 27, 27, 28, 28, 28, 28, 29, 29, 29, 29, 30, 30, 30, 30,
)

NONZERO_CTX = (
      0,   0,  31,  62,  62,  93,  93,  93,  93, 123, 123, 123, 123, 152, 152, 152,
    152, 152, 152, 152, 152, 180, 180, 180, 180, 180, 180, 180, 180, 180, 180, 180,
    180, 180, 180, 180, 180, 206, 206, 206, 206, 206, 206, 206, 206, 206, 206, 206,
    206, 206, 206, 206, 206, 206, 206, 206, 206, 206, 206, 206, 206, 206, 206, 206,
)


class ModelError(Exception):
    pass


# --------------------------------------------------------------
# Bit reader and writer
# --------------------------------------------------------------

class ReadPastEnd(Exception):
    pass


class SectionReader:
    def __init__(self, data, length):
        self.data = data
        self.length = length
        self.position = 0

    def read(self, count):
        if self.position + count > self.length:
            raise ReadPastEnd()
        value = (self.data >> self.position) & ((1 << count) - 1)
        self.position += count
        return value


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def write(self, value, count):
        self.value |= (value & ((1 << count) - 1)) << self.length
        self.length += count


# --------------------------------------------------------------
# Contexts
# --------------------------------------------------------------

def predict_count(counts, channel, row, column):
    def count_at(r, c):
        key = (channel, r, c)
        if key not in counts:
            raise ModelError("prediction reads block (%d, %d) of channel %d, "
                             "not decoded in this group" % (r, c, channel))
        return counts[key]

    if row > 0 and column > 0:
        return (count_at(row - 1, column) + count_at(row, column - 1) + 1) >> 1
    if row > 0:
        return count_at(row - 1, column)
    if column > 0:
        return count_at(row, column - 1)
    return 32


def count_context(context_set, prediction):
    local = prediction if prediction < 8 else 4 + (prediction >> 1)
    return context_set * 512 + local


def coefficient_context(context_set, nz_left, k, log_covered, prev):
    n = (nz_left + (1 << log_covered) - 1) >> log_covered
    q = k >> log_covered
    return context_set * 512 + 37 + (NONZERO_CTX[n] + FREQ_CTX[q]) * 2 + prev


def unpack_descriptor(word):
    return (word & 31, (word >> 5) & 31, (word >> 10) & 3,
            (word >> 12) & 3, (word >> 14) & 7)


def pack_descriptor(column, row, size, channel, context_set):
    return column | row << 5 | size << 10 | channel << 12 | context_set << 14


def signed_value(u):
    return (u >> 1) ^ -(u & 1)


def unsigned_value(value):
    return 2 * value if value >= 0 else -2 * value - 1


# --------------------------------------------------------------
# Alias lookup
# --------------------------------------------------------------

def alias_lookup(word, slot):
    position = slot & 15
    cutoff = word & 15
    if position < cutoff:
        symbol = slot >> 4
        frequency = (word >> 18) & 511
        offset = position
    else:
        symbol = (word >> 4) & 31
        frequency = (word >> 27) & 511
        offset = ((word >> 9) & 511) + position - cutoff
    if frequency == 0:
        frequency = 512
    return symbol, frequency, offset


# --------------------------------------------------------------
# Record headers
# --------------------------------------------------------------

#  kind                  payload min  payload max  used field bits
HEADER_RULES = {
    KIND_PASS:          (0,           0,           0xFFFF),
    KIND_DISTRIBUTION:  (1,           1024,        0x3_07FF),
    KIND_CONTEXT_MAP:   (1,           256,         0x3_00FF),
    KIND_ORDER:         (1,           128,         0x3_00FF),
    KIND_GROUP_START:   (0,           0,           (1 << 56) - 1),
    KIND_GROUP_DATA:    (2,           2,           0xF),
    KIND_DESCRIPTORS:   (1,           1,           0xF),
}

FIELD_MASK = (1 << 96) - 1


class Header:
    def __init__(self, kind, payload, fields):
        self.kind = kind
        self.payload = payload
        self.fields = fields

    @property
    def slot(self):
        return self.fields & 15

    @property
    def lanes(self):
        return (self.fields >> 16) & 3


def header_beat(kind, payload, fields):
    return MARKER << 112 | kind << 108 | payload << 96 | fields


def parse_header(beat, groups=GROUPS):
    if beat >> 112 != MARKER:
        return None
    kind = (beat >> 108) & 15
    payload = (beat >> 96) & 0xFFF
    fields = beat & FIELD_MASK
    rule = HEADER_RULES.get(kind)
    if rule is None:
        return None
    low, high, used = rule
    if payload < low or payload > high or fields & ~used:
        return None

    if kind in (KIND_DISTRIBUTION, KIND_CONTEXT_MAP, KIND_ORDER):
        lanes = (fields >> 16) & 3
        if lanes == 0:
            return None
        if kind == KIND_DISTRIBUTION:
            first = fields & 0x7FF
            if first & 1 or first + 2 * payload > DISTRIBUTION_WORDS:
                return None
        elif kind == KIND_CONTEXT_MAP:
            first = fields & 0xFF
            if first + payload > CONTEXT_MAP_WORDS:
                return None
        else:
            first = fields & 0xFF
            if first & 1 or first + 2 * payload > ORDER_WORDS:
                return None

    if kind in (KIND_GROUP_START, KIND_GROUP_DATA, KIND_DESCRIPTORS):
        if fields & 7 >= groups:
            return None
    if kind == KIND_GROUP_START:
        length = (fields >> 4) & 0xFF_FFFF
        varblocks = (fields >> 28) & 0xFFF
        if length < 32 or varblocks < 1 or varblocks > 3072:
            return None
    return Header(kind, payload, fields)


def pass_record(pass_id, table_records):
    return [header_beat(KIND_PASS, 0, pass_id | table_records << 8)]


def group_start_record(stream, length, varblocks, group_id):
    fields = stream | length << 4 | varblocks << 28 | group_id << 40
    return [header_beat(KIND_GROUP_START, 0, fields)]


def distribution_record(first, words, lanes):
    beats = [words[i] | words[i + 1] << 64 for i in range(0, len(words), 2)]
    return [header_beat(KIND_DISTRIBUTION, len(beats), first | lanes << 16)] + beats


def context_map_record(first, words, lanes):
    return [header_beat(KIND_CONTEXT_MAP, len(words), first | lanes << 16)] + list(words)


def order_record(first, words, lanes):
    beats = [words[i] | words[i + 1] << 64 for i in range(0, len(words), 2)]
    return [header_beat(KIND_ORDER, len(beats), first | lanes << 16)] + beats


# --------------------------------------------------------------
# Decoder: lane tables
# --------------------------------------------------------------

class LaneMemory:
    def __init__(self):
        self.distribution = [None] * DISTRIBUTION_WORDS
        self.context_map = [None] * CONTEXT_MAP_WORDS
        self.order = [None] * ORDER_WORDS

    @staticmethod
    def fetch(memory, address, name):
        word = memory[address]
        if word is None:
            raise ModelError("read of %s word %d, never written" % (name, address))
        return word

    def cluster(self, context):
        word = self.fetch(self.context_map, context >> 4, "context map")
        return (word >> (8 * (context & 15))) & 63

    def natural_position(self, size, k):
        word = self.fetch(self.order, ORDER_BASE[size] + (k >> 3), "order")
        return (word >> (8 * (k & 7))) & 255


# --------------------------------------------------------------
# Decoder: group
# --------------------------------------------------------------

class Block:
    def __init__(self, header, coefficients, pass_id):
        self.header = header
        self.coefficients = coefficients
        self.pass_id = pass_id

    def beats(self):
        result = [(1, 0, self.header)]
        count = len(self.coefficients) // 4
        for j in range(count):
            data = 0
            for i in range(4):
                data |= (self.coefficients[4 * j + i] & 0xFFFF) << (16 * i)
            result.append((0, int(j == count - 1), data))
        return result


class GroupResult:
    def __init__(self):
        self.blocks = []
        self.tokens = 0
        self.error = None
        self.error_varblock = None
        self.bits_read = 0
        self.final_state = None
        self.position_limit = 0


def block_header(column, row, size, channel, context_set, nz, slot, cut,
                 group_id, pass_id):
    return (column | row << 5 | size << 10 | channel << 12 | context_set << 14
            | nz << 17 | slot << 26 | cut << 29 | group_id << 32 | pass_id << 48)


def decode_symbol(memory, state, context, reader):
    cluster = memory.cluster(context)
    slot = state & 511
    word = memory.fetch(memory.distribution, cluster * 32 + (slot >> 4), "distribution")
    symbol, frequency, offset = alias_lookup(word, slot)

    # Tables that break the alias rules can push the product past 32 bits.
    # The state keeps its low 32 bits, as a 32-bit register would.
    state = (frequency * (state >> PRECISION) + offset) & 0xFFFF_FFFF
    if state < 65536:
        state = (state << 16) | reader.read(16)
    return state, symbol


def read_hybrid(symbol, reader):
    if symbol < 16:
        return symbol
    n = symbol - 12
    return (1 << n) | reader.read(n)


def decode_group(memory, section, length, descriptors, slot, group_id, pass_id):
    result = GroupResult()
    reader = SectionReader(section, length)
    counts = {}

    def finish(error, index):
        result.error = error
        result.error_varblock = index
        result.bits_read = reader.position
        return result

    try:
        state = reader.read(32)
    except ReadPastEnd:
        return finish(ERROR_READ, None)

    for index, descriptor in enumerate(descriptors):
        column, row, size, channel, context_set = unpack_descriptor(descriptor)
        if (channel == 3 or column + BLOCKS_WIDE[size] > 32
                or row + BLOCKS_TALL[size] > 32):
            return finish(ERROR_DESCRIPTOR, index)
        covered = COVERED[size]
        log_covered = LOG_COVERED[size]
        positions = 64 * covered

        # Nonzero count token
        prediction = predict_count(counts, channel, row, column)
        result.tokens += 1
        try:
            state, symbol = decode_symbol(memory, state,
                                          count_context(context_set, prediction), reader)
            if symbol > MAX_SYMBOL:
                return finish(ERROR_SYMBOL, index)
            nz = read_hybrid(symbol, reader)
        except ReadPastEnd:
            return finish(ERROR_READ, index)
        if nz > 63 * covered:
            return finish(ERROR_COUNT, index)

        block_count = (nz + covered - 1) >> log_covered
        for r in range(row, row + BLOCKS_TALL[size]):
            for c in range(column, column + BLOCKS_WIDE[size]):
                counts[(channel, r, c)] = block_count

        coefficients = [0] * positions
        header = block_header(column, row, size, channel, context_set, nz, slot, 0,
                              group_id, pass_id)

        # Coefficient tokens
        nz_left = nz
        prev = 1 if nz <= 4 * covered else 0
        k = covered
        while nz_left > 0 and k < positions:
            context = coefficient_context(context_set, nz_left, k, log_covered, prev)
            result.tokens += 1
            try:
                state, symbol = decode_symbol(memory, state, context, reader)
                if symbol > MAX_SYMBOL:
                    error = ERROR_SYMBOL
                else:
                    error = None
                    u = read_hybrid(symbol, reader)
            except ReadPastEnd:
                error = ERROR_READ
            if error:
                result.blocks.append(Block(header | 1 << 29, coefficients, pass_id))
                return finish(error, index)

            # An order entry past the varblock keeps only its low bits, so the
            # write stays inside the varblock.
            position = memory.natural_position(size, k) & (positions - 1)
            coefficients[position] = signed_value(u)
            if u:
                nz_left -= 1
            prev = 1 if u else 0
            k += 1
        if nz_left:
            result.position_limit += 1
        result.blocks.append(Block(header, coefficients, pass_id))

    result.final_state = state
    result.bits_read = reader.position
    if state != FINAL_STATE:
        result.error = ERROR_STATE
        result.error_varblock = len(descriptors)
    return result


# --------------------------------------------------------------
# Decoder: input unit
# --------------------------------------------------------------

class GroupLog:
    def __init__(self, stream, pass_id, group_id, length, result, chunk_first, desc_first):
        self.stream = stream
        self.pass_id = pass_id
        self.group_id = group_id
        self.length = length
        self.result = result
        self.chunk_first = chunk_first
        self.desc_first = desc_first


class Decoder:
    # Group data and descriptors come from per-stream lists in section order,
    # because each slot stream is a fixed sequence whatever the request timing.
    # With check_producer set, barrier and abandon lines are held to producer
    # rules 2 and 3 (interface specification, Section 3.4).

    def __init__(self, groups=GROUPS, check_producer=True):
        self.groups = groups
        self.check_producer = check_producer
        self.memories = [LaneMemory(), LaneMemory()]
        self.pass_id = None
        self.tables_expected = 0
        self.tables_loaded = 0
        self.discarding = False
        self.pending = None
        self.events = Counter()
        self.aborted_passes = []
        self.blocks = [[] for _ in range(STREAMS)]
        self.group_logs = []
        self.chunk_pointer = [0] * STREAMS
        self.desc_pointer = [0] * STREAMS
        self.barrier = [(0, 0)] * STREAMS
        self.abandon_floor = [(0, 0)] * STREAMS
        self.skip_rule_2 = False

    # Program lines

    def run(self, program, chunks, beats):
        self.chunks = chunks
        self.beats = beats
        for line, (line_type, value) in enumerate(program):
            self.line = line
            if line_type == LINE_END:
                break
            if line_type == LINE_BEAT:
                self.beat(value)
                continue
            if self.pending is not None:
                raise ModelError("line %d: control line inside a record" % line)
            stream = value & 15
            chunk_count = (value >> 16) & 0xFFFF
            desc_count = (value >> 32) & 0xFFFF
            if line_type == LINE_BARRIER:
                self.barrier[stream] = (chunk_count, desc_count)
            elif line_type == LINE_ABANDON:
                self.chunk_pointer[stream] = chunk_count
                self.desc_pointer[stream] = desc_count
                self.abandon_floor[stream] = (chunk_count, desc_count)
            else:
                raise ModelError("line %d: unknown line type %d" % (line, line_type))
        else:
            raise ModelError("program has no end line")
        if self.pending is not None:
            raise ModelError("program ends inside a record")
        return self

    def beat(self, value):
        if self.pending is not None:
            header, payload = self.pending
            payload.append(value)
            if len(payload) == header.payload:
                self.pending = None
                self.apply(header, payload)
            return

        header = parse_header(value, self.groups)
        if self.discarding:
            if header is not None and header.kind == KIND_PASS:
                self.discarding = False
                self.abort()
                self.apply(header, [])
            return
        if header is None:
            self.events["header_error"] += 1
            self.discarding = True
            return
        if header.payload:
            self.pending = (header, [])
        else:
            self.apply(header, [])

    # Records

    def apply(self, header, payload):
        kind = header.kind
        if kind == KIND_PASS:
            self.check_rule_2()
            self.pass_id = header.fields & 0xFF
            self.tables_expected = (header.fields >> 8) & 0xFF
            self.tables_loaded = 0
            if self.pass_id in self.aborted_passes:
                raise ModelError("pass id %d reused after its abort" % self.pass_id)
        elif kind in (KIND_DISTRIBUTION, KIND_CONTEXT_MAP, KIND_ORDER):
            self.load_table(header, payload)
            self.tables_loaded += 1
        elif kind == KIND_GROUP_START:
            self.start_group(header)
        else:
            # Answers are never part of the program, so none was requested
            self.events["orphan_record"] += 1

    def load_table(self, header, payload):
        words = []
        if header.kind == KIND_CONTEXT_MAP:
            words = list(payload)
        else:
            for beat in payload:
                words.append(beat & ((1 << 64) - 1))
                words.append(beat >> 64)
        if header.kind == KIND_DISTRIBUTION:
            words = [w & ((1 << 39) - 1) for w in words]
            first = header.fields & 0x7FF
        else:
            first = header.fields & 0xFF
        for lane in (0, 1):
            if not header.lanes >> lane & 1:
                continue
            memory = self.memories[lane]
            target = {KIND_DISTRIBUTION: memory.distribution,
                      KIND_CONTEXT_MAP: memory.context_map,
                      KIND_ORDER: memory.order}[header.kind]
            target[first:first + len(words)] = words

    def abort(self):
        if self.pass_id is not None:
            self.aborted_passes.append(self.pass_id)
        self.pass_id = None
        self.tables_expected = 0
        self.tables_loaded = 0
        self.skip_rule_2 = True

    def start_group(self, header):
        if self.pass_id is None or self.tables_loaded < self.tables_expected:
            self.events["group_refused"] += 1
            return
        stream = header.slot
        lane = stream >> 3
        length = (header.fields >> 4) & 0xFF_FFFF
        varblocks = (header.fields >> 28) & 0xFFF
        group_id = (header.fields >> 40) & 0xFFFF
        chunk_count = (length + 255) // 256
        desc_count = (varblocks + 3) // 4
        self.check_rule_3(stream)

        chunk_first = self.chunk_pointer[stream]
        desc_first = self.desc_pointer[stream]
        chunk_list = self.chunks[stream][chunk_first:chunk_first + chunk_count]
        beat_list = self.beats[stream][desc_first:desc_first + desc_count]
        if len(chunk_list) < chunk_count or len(beat_list) < desc_count:
            raise ModelError("line %d: slot stream %d runs out of data" % (self.line, stream))
        self.chunk_pointer[stream] += chunk_count
        self.desc_pointer[stream] += desc_count

        section = 0
        for i, chunk in enumerate(chunk_list):
            section |= chunk << (256 * i)
        descriptors = []
        for beat in beat_list:
            for i in range(4):
                descriptors.append((beat >> (32 * i)) & 0xFFFF_FFFF)
        descriptors = descriptors[:varblocks]

        result = decode_group(self.memories[lane], section, length, descriptors,
                              stream & 7, group_id, self.pass_id)
        if result.error:
            self.events["group_error_lane%d" % lane] += 1
        self.blocks[stream].extend(result.blocks)
        self.group_logs.append(GroupLog(stream, self.pass_id, group_id, length, result,
                                        chunk_first, desc_first))

    # Producer rules

    def covered_level(self, stream):
        barrier = self.barrier[stream]
        floor = self.abandon_floor[stream]
        return max(barrier[0], floor[0]), max(barrier[1], floor[1])

    def check_rule_2(self):
        if self.skip_rule_2:
            self.skip_rule_2 = False
            return
        if not self.check_producer:
            return
        for stream in range(STREAMS):
            level = self.covered_level(stream)
            if level[0] < self.chunk_pointer[stream] or level[1] < self.desc_pointer[stream]:
                raise ModelError("line %d: pass record before slot stream %d is sent "
                                 "(producer rule 2)" % (self.line, stream))

    def check_rule_3(self, stream):
        if not self.check_producer:
            return
        level = self.covered_level(stream)
        if level[0] < self.chunk_pointer[stream] or level[1] < self.desc_pointer[stream]:
            raise ModelError("line %d: group start before the previous group of slot "
                             "stream %d is sent (producer rule 3)" % (self.line, stream))

    # Results

    def checked_blocks(self, stream):
        return [b for b in self.blocks[stream] if b.pass_id not in self.aborted_passes]

    def tokens(self, lane):
        return sum(log.result.tokens for log in self.group_logs
                   if log.stream >> 3 == lane and log.pass_id not in self.aborted_passes)


# --------------------------------------------------------------
# Encoder: distributions and alias tables
# --------------------------------------------------------------

def normalize(counts, total=512):
    seen = sum(counts)
    if seen == 0:
        raise ValueError("no symbols to normalize")
    frequencies = [max(1, c * total // seen) if c else 0 for c in counts]
    difference = total - sum(frequencies)
    while difference:
        largest = max(range(len(counts)), key=lambda s: (frequencies[s], -s))
        if difference > 0:
            frequencies[largest] += difference
            difference = 0
        else:
            take = min(-difference, frequencies[largest] - 1)
            frequencies[largest] -= take
            difference += take
    return frequencies


class AliasTable:
    def __init__(self, frequencies):
        if len(frequencies) != 32 or sum(frequencies) != 512 or min(frequencies) < 0:
            raise ValueError("a distribution needs 32 frequencies summing to 512")
        self.frequencies = list(frequencies)

        # Bucket fill
        remaining = list(frequencies)
        cutoff = [16] * 32
        right = list(range(32))
        under = [s for s in range(32) if remaining[s] < 16]
        over = [s for s in range(32) if remaining[s] > 16]
        while under:
            small = under.pop()
            large = over[-1]
            cutoff[small] = remaining[small]
            right[small] = large
            remaining[large] -= 16 - remaining[small]
            if remaining[large] <= 16:
                over.pop()
                if remaining[large] < 16:
                    under.append(large)
        if over:
            raise AssertionError("alias fill left an overfull bucket")

        # Offsets of the right parts
        next_offset = list(cutoff)
        right_offset = [0] * 32
        for bucket in range(32):
            if cutoff[bucket] < 16:
                symbol = right[bucket]
                right_offset[bucket] = next_offset[symbol]
                next_offset[symbol] += 16 - cutoff[bucket]
        for symbol in range(32):
            used = next_offset[symbol] if frequencies[symbol] else 0
            if used != frequencies[symbol]:
                raise AssertionError("alias offsets of symbol %d do not add up" % symbol)

        # Words. A bucket owned whole by its own symbol cannot hold cutoff 16
        # in four bits, so it is written as a right part that points at itself.
        self.words = []
        for bucket in range(32):
            own = frequencies[bucket] & 511
            if cutoff[bucket] == 16:
                fields = (0, bucket, 0, own)
            else:
                fields = (cutoff[bucket], right[bucket], right_offset[bucket],
                          frequencies[right[bucket]] & 511)
            word = (fields[0] | fields[1] << 4 | fields[2] << 9 | own << 18
                    | fields[3] << 27)
            self.words.append(word)

        # Encoder slots
        self.slot_of = [[None] * frequencies[s] for s in range(32)]
        for bucket in range(32):
            for position in range(16):
                if position < cutoff[bucket]:
                    symbol, offset = bucket, position
                else:
                    symbol = right[bucket]
                    offset = right_offset[bucket] + position - cutoff[bucket]
                self.slot_of[symbol][offset] = bucket * 16 + position
        self.check()

    def check(self):
        for symbol in range(32):
            for offset, slot in enumerate(self.slot_of[symbol]):
                decoded = alias_lookup(self.words[slot >> 4], slot)
                if decoded != (symbol, self.frequencies[symbol], offset):
                    raise AssertionError("alias slot %d decodes to %s, expected %s"
                                         % (slot, decoded, (symbol, self.frequencies[symbol],
                                                            offset)))


# --------------------------------------------------------------
# Encoder: context maps and orders
# --------------------------------------------------------------

def low_frequency_positions(size):
    width = 16 if BLOCKS_WIDE[size] == 2 else 8
    return [r * width + c for r in range(BLOCKS_TALL[size]) for c in range(BLOCKS_WIDE[size])]


def make_order(rng, size, style):
    width = 16 if BLOCKS_WIDE[size] == 2 else 8
    positions = 64 * COVERED[size]
    low = low_frequency_positions(size)
    rest = [p for p in range(positions) if p not in low]
    if style == "random":
        rng.shuffle(rest)
    else:
        rest.sort(key=lambda p: ((p // width) + (p % width), rng.random()))
        for _ in range(positions // 8):
            i = rng.randrange(len(rest) - 1)
            rest[i], rest[i + 1] = rest[i + 1], rest[i]
    return low + rest


class TableSet:
    def __init__(self, rng, context_sets, count_clusters=2, coefficient_clusters=4,
                 order_style="zigzag", map_noise=False):
        self.context_sets = sorted(context_sets)
        self.orders = [make_order(rng, size, order_style) for size in range(4)]
        self.map_noise = map_noise

        # Clusters per context set, drawn from all 64 cluster numbers
        per_set = count_clusters + coefficient_clusters
        pool = rng.sample(range(64), min(64, per_set * len(self.context_sets)))
        self.cluster_of = {}
        for index, context_set in enumerate(self.context_sets):
            chosen = [pool[(index * per_set + i) % len(pool)] for i in range(per_set)]
            count_pool = chosen[:count_clusters]
            coefficient_pool = chosen[count_clusters:]
            band_cluster = [rng.choice(coefficient_pool) for _ in range(16)]
            for i, cluster in enumerate(coefficient_pool[:16]):
                band_cluster[i] = cluster
            for local in range(512):
                if local < 36:
                    cluster = count_pool[min(local * count_clusters // 36, count_clusters - 1)]
                elif 37 <= local <= 510:
                    pair = (local - 37) >> 1
                    prev = (local - 37) & 1
                    band = min(pair * 8 // 237, 7)
                    cluster = band_cluster[(band * 2 + prev) % 16]
                else:
                    cluster = count_pool[0]
                self.cluster_of[context_set * 512 + local] = cluster

        self.context_map_words = {}
        for context_set in self.context_sets:
            for word_index in range(context_set * 32, context_set * 32 + 32):
                word = 0
                for byte in range(16):
                    value = self.cluster_of[word_index * 16 + byte]
                    if map_noise:
                        value |= rng.randrange(4) << 6
                    word |= value << (8 * byte)
                self.context_map_words[word_index] = word
        self.clusters = sorted(set(self.cluster_of.values()))
        self.order_words = self.pack_orders()
        self.alias = {}
        self.statistics = {c: [0] * 32 for c in self.clusters}

    def pack_orders(self):
        words = {}
        for size in range(4):
            order = self.orders[size]
            for index in range(len(order) // 8):
                word = 0
                for byte in range(8):
                    word |= order[index * 8 + byte] << (8 * byte)
                words[ORDER_BASE[size] + index] = word
        return words

    def build_distributions(self, smoothing=False):
        for cluster in self.clusters:
            counts = list(self.statistics[cluster])
            if smoothing or sum(counts) == 0:
                for symbol in range(MAX_SYMBOL + 1):
                    counts[symbol] += 1
            self.alias[cluster] = AliasTable(normalize(counts))

    def records(self, lanes):
        if not self.alias:
            raise ValueError("distributions are built before the records")
        result = []
        for context_set in self.context_sets:
            first = context_set * 32
            result.append(context_map_record(
                first, [self.context_map_words[first + i] for i in range(32)], lanes))
        clusters = sorted(self.alias)
        start = 0
        while start < len(clusters):
            end = start
            while end + 1 < len(clusters) and clusters[end + 1] == clusters[end] + 1 \
                    and end + 1 - start < 31:
                end += 1
            words = []
            for cluster in clusters[start:end + 1]:
                words.extend(self.alias[cluster].words)
            result.append(distribution_record(clusters[start] * 32, words, lanes))
            start = end + 1
        for size in range(4):
            first = ORDER_BASE[size]
            count = 8 * COVERED[size]
            result.append(order_record(first, [self.order_words[first + i]
                                               for i in range(count)], lanes))
        return result


# --------------------------------------------------------------
# Encoder: varblocks and groups
# --------------------------------------------------------------

class Varblock:
    def __init__(self, row, column, size, channel, context_set, coefficients):
        self.row = row
        self.column = column
        self.size = size
        self.channel = channel
        self.context_set = context_set
        self.coefficients = coefficients

    @property
    def descriptor(self):
        return pack_descriptor(self.column, self.row, self.size, self.channel,
                               self.context_set)


class GroupPlan:
    # Faults: ("count", varblock, value), ("symbol", varblock, token, symbol)
    # and ("descriptor", varblock, word)

    def __init__(self, stream, group_id, varblocks, faults=(), final_state=FINAL_STATE,
                 length=None):
        self.stream = stream
        self.group_id = group_id
        self.varblocks = varblocks
        self.faults = list(faults)
        self.final_state = final_state
        self.length = length
        self.tokens = None

    @property
    def lane(self):
        return self.stream >> 3


def tile_rectangle(rng, rows, columns, weights=(4, 1, 1, 1)):
    taken = set()
    tiles = []
    for row in range(rows):
        for column in range(columns):
            if (row, column) in taken:
                continue
            wide = column + 1 < columns and (row, column + 1) not in taken
            tall = row + 1 < rows
            options = [0]
            if wide:
                options.append(1)
            if tall:
                options.append(2)
            if wide and tall:
                options.append(3)
            chances = [weights[s] for s in options]
            if sum(chances):
                size = rng.choices(options, chances)[0]
            else:
                size = options[-1]
            for r in range(row, row + BLOCKS_TALL[size]):
                for c in range(column, column + BLOCKS_WIDE[size]):
                    taken.add((r, c))
            tiles.append((row, column, size))
    return tiles


def interleave(rng, lists):
    pointers = [0] * len(lists)
    result = []
    while True:
        open_lists = [i for i in range(len(lists)) if pointers[i] < len(lists[i])]
        if not open_lists:
            return result
        i = rng.choice(open_lists)
        result.append(lists[i][pointers[i]])
        pointers[i] += 1


def check_tiling(varblocks):
    for channel in range(3):
        own = [v for v in varblocks if v.channel == channel]
        if not own:
            continue
        taken = set()
        previous = None
        for v in own:
            key = (v.row, v.column)
            if previous is not None and key <= previous:
                return False
            previous = key
            for r in range(v.row, v.row + BLOCKS_TALL[v.size]):
                for c in range(v.column, v.column + BLOCKS_WIDE[v.size]):
                    if (r, c) in taken:
                        return False
                    taken.add((r, c))
        rows = 1 + max(r for r, _ in taken)
        columns = 1 + max(c for _, c in taken)
        if len(taken) != rows * columns:
            return False
    return True


def geometric_magnitude(mean):
    def draw(rng):
        value = 1
        while rng.random() < 1.0 - 1.0 / mean and value < 32767:
            value += 1
        return value
    return draw


def uniform_magnitude(low, high):
    def draw(rng):
        return rng.randrange(low, high + 1)
    return draw


def make_coefficients(rng, size, order, nonzeros, magnitude, spread=None):
    covered = COVERED[size]
    positions = 64 * covered
    span = positions - covered
    if spread is not None:
        span = min(span, max(nonzeros, spread))
    chosen = rng.sample(range(covered, covered + span), nonzeros)
    natural = [0] * positions
    for k in chosen:
        value = magnitude(rng)
        if value == 32768:
            value = -32768
        elif rng.random() < 0.5:
            value = -value
        natural[order[k]] = value
    return natural


# --------------------------------------------------------------
# Encoder: tokens and rANS
# --------------------------------------------------------------

class Token:
    __slots__ = ("context", "symbol", "extra", "extra_bits", "varblock", "count")

    def __init__(self, context, symbol, extra, extra_bits, varblock, count):
        self.context = context
        self.symbol = symbol
        self.extra = extra
        self.extra_bits = extra_bits
        self.varblock = varblock
        self.count = count


def hybrid_token(u):
    if u < 16:
        return u, 0, 0
    n = u.bit_length() - 1
    return n + 12, u - (1 << n), n


def plan_tokens(plan, tables):
    tokens = []
    counts = {}
    faults = {}
    for fault in plan.faults:
        faults.setdefault((fault[0], fault[1]), fault)
    for index, v in enumerate(plan.varblocks):
        covered = COVERED[v.size]
        log_covered = LOG_COVERED[v.size]
        order = tables.orders[v.size]
        scan = [v.coefficients[order[k]] for k in range(64 * covered)]
        if any(scan[:covered]):
            raise ValueError("low-frequency positions are never coded")
        nz = sum(1 for value in scan[covered:] if value)

        prediction = predict_count(counts, v.channel, v.row, v.column)
        count_value = nz
        if ("count", index) in faults:
            count_value = faults[("count", index)][2]
        symbol, extra, bits = hybrid_token(count_value)
        tokens.append(Token(count_context(v.context_set, prediction), symbol, extra, bits,
                            index, True))
        block_count = (nz + covered - 1) >> log_covered
        for r in range(v.row, v.row + BLOCKS_TALL[v.size]):
            for c in range(v.column, v.column + BLOCKS_WIDE[v.size]):
                counts[(v.channel, r, c)] = block_count

        nz_left = nz
        prev = 1 if nz <= 4 * covered else 0
        k = covered
        number = 0
        while nz_left > 0:
            u = unsigned_value(scan[k])
            context = coefficient_context(v.context_set, nz_left, k, log_covered, prev)
            symbol, extra, bits = hybrid_token(u)
            fault = faults.get(("symbol", index))
            if fault is not None and fault[2] == number:
                symbol, extra, bits = fault[3], 0, 0
            tokens.append(Token(context, symbol, extra, bits, index, False))
            if u:
                nz_left -= 1
            prev = 1 if u else 0
            k += 1
            number += 1
    return tokens


class EncodedGroup:
    def __init__(self, plan, section, length, used, chunks, descriptor_beats, token_spans):
        self.plan = plan
        self.section = section
        self.length = length
        self.used = used
        self.chunks = chunks
        self.descriptor_beats = descriptor_beats
        self.token_spans = token_spans


def rans_encode(tokens, alias_of, final_state=FINAL_STATE):
    if not 1 << 16 <= final_state < 1 << 32:
        raise ValueError("final state outside the state interval")
    state = final_state
    renormalization = [None] * len(tokens)
    for i in range(len(tokens) - 1, -1, -1):
        token = tokens[i]
        table = alias_of(token.context)
        frequency = table.frequencies[token.symbol]
        if frequency == 0:
            raise ValueError("symbol %d has no frequency in its cluster" % token.symbol)
        if state >= frequency << (32 - PRECISION):
            renormalization[i] = state & 0xFFFF
            state >>= 16
        quotient, offset = divmod(state, frequency)
        state = (quotient << PRECISION) | table.slot_of[token.symbol][offset]

    writer = BitWriter()
    writer.write(state, 32)
    spans = []
    for token, bits in zip(tokens, renormalization):
        start = writer.length
        if bits is not None:
            writer.write(bits, 16)
        writer.write(token.extra, token.extra_bits)
        spans.append((start, writer.length))
    return writer.value, writer.length, spans


class PassEncoder:
    def __init__(self, pass_id, tables):
        self.pass_id = pass_id
        self.tables = tables
        self.plans = []

    @property
    def common(self):
        return self.tables[0] is self.tables[1]

    def add(self, plan):
        self.plans.append(plan)
        return plan

    def build(self, smoothing=False, extra_plans=()):
        for plan in list(self.plans) + list(extra_plans):
            tables = self.tables[plan.lane]
            plan.tokens = plan_tokens(plan, tables)
            for token in plan.tokens:
                tables.statistics[tables.cluster_of[token.context]][token.symbol] += 1
        built = []
        for tables in self.tables:
            if tables not in built:
                tables.build_distributions(smoothing)
                built.append(tables)

    def encode(self, plan, rng):
        tables = self.tables[plan.lane]
        if plan.tokens is None:
            plan.tokens = plan_tokens(plan, tables)
        tokens = plan.tokens
        section, used, spans = rans_encode(
            tokens, lambda c: tables.alias[tables.cluster_of[c]], plan.final_state)
        length = used if plan.length is None else plan.length
        if length < 32:
            raise ValueError("a section holds at least 32 bits")

        # A truncated section keeps its cut bits as padding, so a decoder
        # that ignores the length decodes on and is caught.
        end = 256 * ((length + 255) // 256)
        kept = min(used, end)
        section &= (1 << kept) - 1
        if end > kept:
            section |= rng.getrandbits(end - kept) << kept
        chunk_count = end // 256
        chunks = [(section >> (256 * i)) & ((1 << 256) - 1) for i in range(chunk_count)]

        words = [v.descriptor for v in plan.varblocks]
        for fault in plan.faults:
            if fault[0] == "descriptor":
                words[fault[1]] = fault[2]
        while len(words) % 4:
            words.append(0)
        beats = [words[i] | words[i + 1] << 32 | words[i + 2] << 64 | words[i + 3] << 96
                 for i in range(0, len(words), 4)]
        return EncodedGroup(plan, section, length, used, chunks, beats, spans)

    def records(self):
        if self.common:
            tables = self.tables[0].records(3)
        else:
            tables = self.tables[0].records(1) + self.tables[1].records(2)
        return [pass_record(self.pass_id, len(tables))] + tables


def expected_blocks(plan, pass_id):
    blocks = []
    for v in plan.varblocks:
        covered = COVERED[v.size]
        nz = sum(1 for value in v.coefficients if value)
        header = block_header(v.column, v.row, v.size, v.channel, v.context_set, nz,
                              plan.stream & 7, 0, plan.group_id, pass_id)
        blocks.append(Block(header, list(v.coefficients), pass_id))
        if len(v.coefficients) != 64 * covered:
            raise ValueError("varblock coefficient count does not match its size")
    return blocks


# --------------------------------------------------------------
# Case files
# --------------------------------------------------------------

CASE_COMMENT = "// generated by tests/gen_cases.py"

#  file          hex digits  line limit
CASE_FILES = {
    "control":   (33,         8192),
    "data":      (32,         32768),
    "desc":      (32,         8192),
    "expect":    (17,         65536),
    "index":     (8,          None),
}


def read_case_file(folder, name):
    digits, limit = CASE_FILES[name]
    path = os.path.join(folder, name + ".hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != CASE_COMMENT:
        raise ModelError("%s: first line is not the generator comment" % path)
    values = []
    for number, line in enumerate(lines[1:], start=2):
        if len(line) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in line):
            raise ModelError("%s line %d: expected %d hex digits" % (path, number, digits))
        values.append(int(line, 16))
    if limit is not None and len(values) > limit:
        raise ModelError("%s: %d lines, limit %d" % (path, len(values), limit))
    return values


def load_case(folder):
    control = read_case_file(folder, "control")
    data = read_case_file(folder, "data")
    desc = read_case_file(folder, "desc")
    index = read_case_file(folder, "index")
    if len(index) != 103:
        raise ModelError("%s: index.hex holds %d lines, expected 103" % (folder, len(index)))
    program = [(line >> 128, line & ((1 << 128) - 1)) for line in control]
    chunks = []
    beats = []
    for stream in range(STREAMS):
        first, count = index[6 * stream], index[6 * stream + 1]
        if count % 2 or first + count > len(data):
            raise ModelError("%s: data lines of slot stream %d out of range" % (folder, stream))
        lines = data[first:first + count]
        chunks.append([lines[i] | lines[i + 1] << 128 for i in range(0, count, 2)])
        first, count = index[6 * stream + 2], index[6 * stream + 3]
        if first + count > len(desc):
            raise ModelError("%s: descriptor lines of slot stream %d out of range"
                             % (folder, stream))
        beats.append(desc[first:first + count])
    return program, chunks, beats, index


def expect_lines(blocks):
    return [hdr << 65 | last << 64 | data for block in blocks
            for hdr, last, data in block.beats()]


# --------------------------------------------------------------
# Self-test
# --------------------------------------------------------------

class SelfTest:
    def __init__(self, seed, inject):
        self.rng = random.Random(seed)
        self.inject = inject
        self.failures = []
        self.figures = Counter()

    def fail(self, text):
        self.failures.append(text)

    # Alias tables

    def alias_tables(self):
        rng = self.rng
        shapes = [[512] + [0] * 31, [0] * 31 + [512], [16] * 32, [256, 256] + [0] * 30]
        for _ in range(300):
            symbols = rng.randrange(1, 33)
            counts = [0] * 32
            for s in rng.sample(range(32), symbols):
                counts[s] = rng.choice([1, 2, 15, 16, 17, rng.randrange(1, 1000)])
            shapes.append(normalize(counts))
        for frequencies in shapes:
            try:
                AliasTable(frequencies)
                self.figures["alias tables"] += 1
            except AssertionError as error:
                self.fail("alias table %s: %s" % (frequencies, error))

    # Record headers

    def headers(self):
        good = [
            header_beat(KIND_PASS, 0, 0x0305),
            header_beat(KIND_DISTRIBUTION, 1024, 0 | 3 << 16),
            header_beat(KIND_DISTRIBUTION, 1, 2046 | 1 << 16),
            header_beat(KIND_CONTEXT_MAP, 256, 0 | 2 << 16),
            header_beat(KIND_ORDER, 128, 0 | 3 << 16),
            group_start_record(11, 32, 3072, 0xFFFF)[0],
            header_beat(KIND_GROUP_DATA, 2, 3),
            header_beat(KIND_DESCRIPTORS, 1, 8),
        ]
        bad = [
            header_beat(KIND_PASS, 0, 0x0305) ^ 1 << 112,
            header_beat(0, 0, 0),
            header_beat(8, 0, 0),
            header_beat(KIND_PASS, 1, 0x0305),
            header_beat(KIND_PASS, 0, 1 << 16),
            header_beat(KIND_DISTRIBUTION, 0, 3 << 16),
            header_beat(KIND_DISTRIBUTION, 1025, 3 << 16),
            header_beat(KIND_DISTRIBUTION, 2, 2046 | 3 << 16),
            header_beat(KIND_DISTRIBUTION, 1, 1 | 3 << 16),
            header_beat(KIND_DISTRIBUTION, 1, 0),
            header_beat(KIND_CONTEXT_MAP, 2, 255 | 1 << 16),
            header_beat(KIND_ORDER, 1, 255 | 1 << 16),
            header_beat(KIND_ORDER, 129, 1 << 16),
            group_start_record(4, 64, 1, 0)[0],
            group_start_record(12, 64, 1, 0)[0],
            group_start_record(0, 31, 1, 0)[0],
            group_start_record(0, 64, 0, 0)[0],
            group_start_record(0, 64, 3073, 0)[0],
            group_start_record(0, 64, 1, 0)[0] | 1 << 56,
            header_beat(KIND_GROUP_DATA, 1, 0),
            header_beat(KIND_GROUP_DATA, 2, 0x10),
            header_beat(KIND_DESCRIPTORS, 1, 5),
        ]
        for beat in good:
            if parse_header(beat) is None:
                self.fail("valid header %033x refused" % beat)
        for beat in bad:
            if parse_header(beat) is not None:
                self.fail("invalid header %033x accepted" % beat)
        self.figures["headers"] += len(good) + len(bad)

    # Round trips

    def random_group(self, tables, stream, group_id):
        rng = self.rng
        rows = rng.choice([1, 1, 2, 2, 3, 4])
        columns = rng.choice([1, 2, 2, 3, 4, 6])
        if rng.random() < 0.1:
            rows, columns = rng.choice([(1, 32), (32, 1), (2, 32)])
        weights = rng.choice([(4, 1, 1, 1), (1, 1, 1, 4), (0, 0, 0, 1), (1, 0, 0, 0)])
        same = rng.random() < 0.5
        base = tile_rectangle(rng, rows, columns, weights)
        lists = []
        for channel in range(3):
            tiles = base if same else tile_rectangle(rng, rows, columns, weights)
            context_set = rng.choice(tables.context_sets)
            lists.append([(channel, context_set) + tile for tile in tiles])
        if same:
            order = [x for trio in zip(*lists) for x in trio]
        else:
            order = interleave(rng, lists)
        varblocks = []
        for channel, context_set, row, column, size in order:
            positions = 63 * COVERED[size]
            style = rng.random()
            if style < 0.15:
                nonzeros = 0
            elif style < 0.25:
                nonzeros = rng.choice([1, 2])
            elif style < 0.45:
                nonzeros = positions
            else:
                nonzeros = rng.randrange(positions + 1)
            magnitude = rng.choice([geometric_magnitude(2.0), geometric_magnitude(6.0),
                                    uniform_magnitude(1, 32768)])
            coefficients = make_coefficients(rng, size, tables.orders[size], nonzeros,
                                             magnitude)
            varblocks.append(Varblock(row, column, size, channel, context_set,
                                      coefficients))
        if not check_tiling(varblocks):
            raise AssertionError("generated descriptors do not tile")
        return GroupPlan(stream, group_id, varblocks)

    def fault_groups(self, tables, stream, group_id):
        rng = self.rng
        plans = []
        for cause in (ERROR_COUNT, ERROR_SYMBOL, ERROR_DESCRIPTOR, ERROR_STATE, ERROR_READ):
            varblocks = []
            for column in range(4):
                coefficients = make_coefficients(rng, 0, tables.orders[0],
                                                 rng.randrange(20, 40),
                                                 geometric_magnitude(3.0))
                varblocks.append(Varblock(0, column, 0, 0, tables.context_sets[0],
                                          coefficients))
            faults = []
            final_state = FINAL_STATE
            if cause == ERROR_COUNT:
                faults = [("count", 2, 64)]
            elif cause == ERROR_SYMBOL:
                faults = [("symbol", 2, 5, 28 + rng.randrange(4))]
            elif cause == ERROR_DESCRIPTOR:
                faults = [("descriptor", 2, rng.choice([pack_descriptor(31, 0, 1, 0, 0),
                                                        pack_descriptor(2, 31, 2, 0, 0),
                                                        pack_descriptor(2, 0, 0, 3, 0)]))]
            elif cause == ERROR_STATE:
                final_state = FINAL_STATE + 1 + rng.randrange(1 << 20)
            plan = GroupPlan(stream, group_id + len(plans), varblocks, faults, final_state)
            plan.cause = cause
            plans.append(plan)
        return plans

    def round_trip(self, passes=8):
        rng = self.rng
        decoder = Decoder()
        program = []
        chunks = [[] for _ in range(STREAMS)]
        beats = [[] for _ in range(STREAMS)]
        intents = []
        group_id = 1
        injected = False

        def send(record):
            program.extend((LINE_BEAT, beat) for beat in record)

        def barrier(stream):
            program.append((LINE_BARRIER,
                            stream | len(chunks[stream]) << 16 | len(beats[stream]) << 32))

        for number in range(passes):
            sets = rng.sample(range(8), rng.randrange(1, 4))
            style = "random" if number % 2 else "zigzag"
            common = number % 3 != 1
            lane_tables = []
            for lane in range(1 if common else 2):
                lane_tables.append(TableSet(rng, sets, rng.randrange(1, 4),
                                            rng.randrange(1, 9), style,
                                            map_noise=number == 2))
            if common:
                lane_tables.append(lane_tables[0])
            encoder = PassEncoder(16 + number, lane_tables)
            streams = rng.sample([0, 1, 2, 3, 8, 9, 10, 11], 4)
            for stream in streams:
                for _ in range(rng.randrange(1, 3)):
                    encoder.add(self.random_group(lane_tables[stream >> 3], stream, group_id))
                    group_id += 1
            faulty = []
            if number == 3:
                faulty = self.fault_groups(lane_tables[0], 2, group_id)
                group_id += len(faulty)
            encoder.build(smoothing=number == 4, extra_plans=faulty)

            for stream in range(STREAMS):
                barrier(stream)
            for record in encoder.records():
                send(record)
            for plan in encoder.plans + faulty:
                encoded = encoder.encode(plan, rng)
                if getattr(plan, "cause", None) == ERROR_READ:
                    spans = [s for s, t in zip(encoded.token_spans, plan.tokens)
                             if t.varblock == 2 and not t.count and s[1] > s[0]]
                    cut = spans[len(spans) // 2]
                    plan.length = max(32, cut[1] - 1)
                    encoded = encoder.encode(plan, rng)
                if self.inject and not injected and not plan.faults:
                    position = rng.randrange(encoded.used)
                    encoded.chunks[position // 256] ^= 1 << (position % 256)
                    injected = True
                barrier(plan.stream)
                send(group_start_record(plan.stream, encoded.length,
                                        len(plan.varblocks), plan.group_id))
                chunks[plan.stream].extend(encoded.chunks)
                beats[plan.stream].extend(encoded.descriptor_beats)
                intents.append((plan, encoder.pass_id))
        program.append((LINE_END, 0))

        decoder.run(program, chunks, beats)
        logs = {(log.stream, log.group_id): log for log in decoder.group_logs}
        for plan, pass_id in intents:
            log = logs.get((plan.stream, plan.group_id))
            if log is None:
                self.fail("group %d was not decoded" % plan.group_id)
                continue
            cause = getattr(plan, "cause", None)
            result = log.result
            if cause is None:
                if result.error:
                    self.fail("group %d: %s" % (plan.group_id, result.error))
                wanted = expected_blocks(plan, pass_id)
                got = result.blocks
                if [(b.header, b.coefficients) for b in got] != \
                        [(b.header, b.coefficients) for b in wanted]:
                    self.fail("group %d: decoded blocks differ from the encoded ones"
                              % plan.group_id)
                self.figures["groups"] += 1
                self.figures["varblocks"] += len(plan.varblocks)
                self.figures["tokens"] += result.tokens
            else:
                self.check_fault(plan, pass_id, result)

    def check_fault(self, plan, pass_id, result):
        if result.error != plan.cause:
            self.fail("group %d: expected error '%s', got '%s'"
                      % (plan.group_id, plan.cause, result.error))
            return
        wanted = expected_blocks(plan, pass_id)
        if plan.cause == ERROR_STATE:
            drained = len(wanted)
            cut = False
        elif plan.cause in (ERROR_COUNT, ERROR_DESCRIPTOR):
            drained = 2
            cut = False
        else:
            drained = 3
            cut = True
        if len(result.blocks) != drained:
            self.fail("group %d (%s): %d blocks drained, expected %d"
                      % (plan.group_id, plan.cause, len(result.blocks), drained))
            return
        for got, expected in zip(result.blocks[:drained - int(cut)], wanted):
            if (got.header, got.coefficients) != (expected.header, expected.coefficients):
                self.fail("group %d (%s): block before the error differs"
                          % (plan.group_id, plan.cause))
        if cut:
            last = result.blocks[-1]
            if not last.header >> 29 & 1:
                self.fail("group %d (%s): cut varblock lacks bit 29"
                          % (plan.group_id, plan.cause))
            full = wanted[drained - 1].coefficients
            for got_value, full_value in zip(last.coefficients, full):
                if got_value not in (0, full_value):
                    self.fail("group %d (%s): cut varblock holds a wrong coefficient"
                              % (plan.group_id, plan.cause))
                    break
        self.figures["group errors"] += 1

    # Input unit rules

    def input_rules(self):
        rng = self.rng
        tables = TableSet(rng, [0], 1, 2)
        encoder = PassEncoder(7, [tables, tables])
        plan = encoder.add(self.random_group(tables, 0, 5))
        encoder.build()
        encoded = encoder.encode(plan, rng)
        records = encoder.records()
        start = group_start_record(0, encoded.length, len(plan.varblocks), 5)

        def program_of(*parts):
            lines = []
            for part in parts:
                lines.extend((LINE_BEAT, beat) for beat in part)
            lines.append((LINE_END, 0))
            return lines

        streams = [list(encoded.chunks)] + [[] for _ in range(STREAMS - 1)]
        descs = [list(encoded.descriptor_beats)] + [[] for _ in range(STREAMS - 1)]
        tables_only = [beat for record in records[1:] for beat in record]
        corrupt = list(records[1])
        corrupt[0] ^= 1 << 80
        second_pass = [pass_record(8, len(records) - 1)] + records[1:]

        cases = [
            ("group start before any pass", program_of(start, *records, start), 1, 1),
            ("group start before the tables", program_of(records[0], start, tables_only,
                                                          start), 1, 1),
            ("header error discards to the next pass",
             program_of(records[0], corrupt, *records[2:], start, *second_pass, start), 0, 1),
        ]
        for name, program, refused, decoded in cases:
            decoder = Decoder(check_producer=False)
            decoder.run(program, streams, descs)
            groups = len(decoder.group_logs)
            if decoder.events["group_refused"] != refused or groups != decoded:
                self.fail("%s: %d refused and %d decoded, expected %d and %d"
                          % (name, decoder.events["group_refused"], groups, refused, decoded))
            self.figures["input unit rules"] += 1

    # Corrupted streams

    def corruption(self, trials=200):
        rng = self.rng
        tables = TableSet(rng, [1, 4], 2, 4)
        encoder = PassEncoder(9, [tables, tables])
        plans = [encoder.add(self.random_group(tables, 0, i)) for i in range(20)]
        encoder.build()
        loader = Decoder()
        for record in encoder.records()[1:]:
            loader.load_table(parse_header(record[0]), record[1:])
        memory = loader.memories[0]
        detected = 0
        for trial in range(trials):
            plan = plans[trial % len(plans)]
            encoded = encoder.encode(plan, rng)
            position = rng.randrange(encoded.used)
            section = encoded.section ^ 1 << position
            descriptors = [v.descriptor for v in plan.varblocks]
            result = decode_group(memory, section, encoded.length, descriptors, 0,
                                  plan.group_id, 9)
            clean = expected_blocks(plan, 9)
            same = [(b.header, b.coefficients) for b in result.blocks] == \
                [(b.header, b.coefficients) for b in clean]
            if result.error or not same:
                detected += 1
        self.figures["corruptions detected"] = detected
        if detected != trials:
            self.fail("%d of %d corrupted sections decoded as clean" % (trials - detected,
                                                                         trials))

    def run(self):
        self.alias_tables()
        self.headers()
        self.input_rules()
        self.round_trip()
        self.corruption()
        for name in sorted(self.figures):
            print("  %-22s %d" % (name, self.figures[name]))
        for text in self.failures:
            print("FAIL " + text)
        print("SELFTEST %s" % ("FAIL" if self.failures else "PASS"))
        return not self.failures


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------

def summarize_case(folder):
    program, chunks, beats, index = load_case(folder)
    decoder = Decoder().run(program, chunks, beats)
    for stream in range(STREAMS):
        blocks = decoder.checked_blocks(stream)
        if blocks:
            print("  slot stream %2d  %5d blocks  %6d beats"
                  % (stream, len(blocks), len(expect_lines(blocks))))
    print("  tokens          lane 0 %d, lane 1 %d" % (decoder.tokens(0), decoder.tokens(1)))
    for name in sorted(decoder.events):
        print("  %-15s %d" % (name, decoder.events[name]))
    return decoder


def main():
    parser = argparse.ArgumentParser(description="Nosean-CTD reference model")
    parser.add_argument("--selftest", action="store_true", help="encode and decode back")
    parser.add_argument("--seed", type=int, default=1, help="self-test seed")
    parser.add_argument("--inject", action="store_true",
                        help="flip one section bit before the self-test decodes")
    parser.add_argument("--case", metavar="DIR", help="decode a case folder and summarize")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if SelfTest(arguments.seed, arguments.inject).run() else 1
    if arguments.case:
        summarize_case(arguments.case)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
