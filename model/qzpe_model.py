#!/usr/bin/env python3
# ----------------------------------------------------------------------
# qzpe_model.py : bit-exact reference model of the block
# ----------------------------------------------------------------------

from dataclasses import dataclass, field


# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

MASK64          = (1 << 64) - 1
BLOCK_SIZE      = 16384
MIN_MATCH       = 32
MAX_SEQUENCES   = 256
RESTART_WINDOW  = 63
TABLE_LOG       = 6
MAX_REFERENCE   = 2 * 1024 * 1024
MAX_FILE        = 64 * 1024 * 1024
BURST_BEATS     = 16
PAGE_SIZE       = 4096

# reference reads of one extension, past the beats that its compare covers
BEAT_BYTES      = 32
QUEUE_ENTRIES   = 4
EXTEND_SPACE    = 27    # beats an extension keeps requested when deep
BACKWARD_CHUNK  = EXTEND_SPACE
FORWARD_AHEAD   = EXTEND_SPACE + 4
REUSE_DISTANCE  = 256

OP_LOAD         = 0x01
OP_ENCODE       = 0x02
OP_STATUS       = 0x03

CODE_OK         = 0
CODE_BAD_OPCODE = 1
CODE_BAD_ARG    = 2
CODE_READ_ERROR = 3
CODE_SHORT      = 4
CODE_LONG       = 5

CODE_NAMES = {
    CODE_OK:         "OK",
    CODE_BAD_OPCODE: "BAD_OPCODE",
    CODE_BAD_ARG:    "BAD_ARG",
    CODE_READ_ERROR: "READ_ERROR",
    CODE_SHORT:      "SHORT",
    CODE_LONG:       "LONG",
}

FRAME_MAGIC = bytes([0x28, 0xB5, 0x2F, 0xFD])


# ----------------------------------------------------------------------
# Gear table
# ----------------------------------------------------------------------

def make_gear_table(seed=0x5A505351):
    table = []
    state = seed
    for _ in range(256):
        state = (state + 0x9E3779B97F4A7C15) & MASK64
        value = state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        table.append(value ^ (value >> 31))
    return table


GEAR = make_gear_table()


def split_points(data):
    """Return (position, hash) of every split point of data"""
    gear = GEAR
    limit = 1 << 56
    points = []
    hash_value = 0
    for position, byte in enumerate(data):
        hash_value = ((hash_value << 1) + gear[byte]) & MASK64
        if hash_value < limit and position >= RESTART_WINDOW:
            points.append((position, hash_value))
    return points


def bucket_of(hash_value):
    return (hash_value >> 45) & 0x7FF


def tag_of(hash_value):
    return ((hash_value >> 34) & 0x7FF) or 1


# ----------------------------------------------------------------------
# Match table
# ----------------------------------------------------------------------

class MatchTable:
    def __init__(self):
        self.rows = {}
        self.inserts = 0

    def insert(self, hash_value, position):
        bucket = bucket_of(hash_value)
        row = self.rows.setdefault(bucket, [])
        row.insert(0, (tag_of(hash_value), position))
        del row[4:]
        self.inserts += 1

    def probe(self, hash_value):
        tag = tag_of(hash_value)
        for entry_tag, position in self.rows.get(bucket_of(hash_value), []):
            if entry_tag == tag:
                return position
        return None


# ----------------------------------------------------------------------
# Match extension
# ----------------------------------------------------------------------

def forward_length(file, start, reference, ref_start, limit):
    length = 0
    step = 256
    while length + step <= limit and \
            file[start + length:start + length + step] == \
            reference[ref_start + length:ref_start + length + step]:
        length += step
    while length < limit and file[start + length] == reference[ref_start + length]:
        length += 1
    return length


def backward_length(file, start, reference, ref_start, limit):
    length = 0
    step = 256
    while length + step <= limit and \
            file[start - length - step:start - length] == \
            reference[ref_start - length - step:ref_start - length]:
        length += step
    while length < limit and file[start - length - 1] == reference[ref_start - length - 1]:
        length += 1
    return length


# ----------------------------------------------------------------------
# Sequence codes
# ----------------------------------------------------------------------

LL_BASE = list(range(16)) + [16, 18, 20, 22, 24, 28, 32, 40, 48, 64, 128, 256,
                             512, 1024, 2048, 4096, 8192, 16384, 32768, 65536]
LL_BITS = [0] * 16 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13,
                      14, 15, 16]

# match length minus 3
ML_BASE = list(range(32)) + [32, 34, 36, 38, 40, 44, 48, 56, 64, 80, 96, 128,
                             256, 512, 1024, 2048, 4096, 8192, 16384, 32768,
                             65536]
ML_BITS = [0] * 32 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 7, 8, 9, 10, 11, 12,
                      13, 14, 15, 16]


def code_of(value, bases):
    code = 0
    for index, base in enumerate(bases):
        if base <= value:
            code = index
        else:
            break
    return code


def ll_code(literal_length):
    return code_of(literal_length, LL_BASE)


def ml_code(match_length):
    return code_of(match_length - 3, ML_BASE)


def of_code(offset_base):
    return offset_base.bit_length() - 1


def repeat_code(offset, literal_length, rep):
    """Return (offset base, new repeat offsets)"""
    if literal_length > 0:
        if offset == rep[0]:
            return 1, rep
        if offset == rep[1]:
            return 2, [rep[1], rep[0], rep[2]]
        if offset == rep[2]:
            return 3, [rep[2], rep[0], rep[1]]
        return offset + 3, [offset, rep[0], rep[1]]
    if offset == rep[1]:
        return 1, [rep[1], rep[0], rep[2]]
    if offset == rep[2]:
        return 2, [rep[2], rep[0], rep[1]]
    if offset == rep[0] - 1:
        return 3, [rep[0] - 1, rep[0], rep[1]]
    return offset + 3, [offset, rep[0], rep[1]]


# ----------------------------------------------------------------------
# Bit writer
# ----------------------------------------------------------------------

class BitWriter:
    """Little-endian bit stream, first bit in bit 0 of byte 0"""

    def __init__(self):
        self.value = 0
        self.count = 0

    def add(self, value, bits):
        self.value |= (value & ((1 << bits) - 1)) << self.count
        self.count += bits

    def to_bytes(self):
        return self.value.to_bytes((self.count + 7) // 8, "little")


# ----------------------------------------------------------------------
# FSE tables
# ----------------------------------------------------------------------

def normalize(histogram):
    """Normalized counts summing to 64 (accuracy log 6)"""
    total = sum(histogram.values())
    used = [code for code, count in histogram.items() if count > 0]
    spare = (1 << TABLE_LOG) - len(used)
    norm = {code: 1 + histogram[code] * spare // total for code in used}
    largest = min(used, key=lambda code: (-histogram[code], code))
    norm[largest] += (1 << TABLE_LOG) - sum(norm.values())
    return norm


def table_description(norm):
    """FSE table header as FSE_writeNCount writes it for tableLog 6"""
    writer = BitWriter()
    writer.add(TABLE_LOG - 5, 4)
    table_size = 1 << TABLE_LOG
    remaining = table_size + 1
    threshold = table_size
    bits = TABLE_LOG + 1
    symbol = 0
    alphabet = max(norm) + 1
    previous_zero = False
    while symbol < alphabet and remaining > 1:
        if previous_zero:
            start = symbol
            while norm.get(symbol, 0) == 0:
                symbol += 1
            while symbol >= start + 24:
                start += 24
                writer.add(0xFFFF, 16)
            while symbol >= start + 3:
                start += 3
                writer.add(3, 2)
            writer.add(symbol - start, 2)
        count = norm.get(symbol, 0)
        symbol += 1
        largest = 2 * threshold - 1 - remaining
        remaining -= count
        count += 1
        if count >= threshold:
            count += largest
        writer.add(count, bits)
        if count < largest:
            writer.count -= 1
            writer.value &= (1 << writer.count) - 1
        previous_zero = count == 1
        while remaining < threshold:
            bits -= 1
            threshold >>= 1
    if remaining != 1:
        raise ValueError("normalized counts do not sum to the table size")
    return writer.to_bytes()


class FseEncoder:
    """Compression table of FSE_buildCTable and its state machine"""

    def __init__(self, norm):
        size = 1 << TABLE_LOG
        step = (size >> 1) + (size >> 3) + 3
        symbols = [0] * size
        position = 0
        for symbol in sorted(norm):
            for _ in range(norm[symbol]):
                symbols[position] = symbol
                position = (position + step) & (size - 1)

        cumulative = {}
        total = 0
        for symbol in sorted(norm):
            cumulative[symbol] = total
            total += norm[symbol]
        self.state_table = [0] * size
        for index in range(size):
            symbol = symbols[index]
            self.state_table[cumulative[symbol]] = size + index
            cumulative[symbol] += 1

        self.delta_bits = {}
        self.delta_state = {}
        total = 0
        for symbol in sorted(norm):
            count = norm[symbol]
            if count == 1:
                self.delta_bits[symbol] = (TABLE_LOG << 16) - size
                self.delta_state[symbol] = total - 1
            else:
                bits_out = TABLE_LOG - ((count - 1).bit_length() - 1)
                self.delta_bits[symbol] = (bits_out << 16) - (count << bits_out)
                self.delta_state[symbol] = total - count
            total += count
        self.value = 0

    def init_state(self, symbol):
        delta_bits = self.delta_bits[symbol]
        bits_out = (delta_bits + (1 << 15)) >> 16
        value = (bits_out << 16) - delta_bits
        self.value = self.state_table[(value >> bits_out) + self.delta_state[symbol]]

    def encode(self, writer, symbol):
        bits_out = (self.value + self.delta_bits[symbol]) >> 16
        writer.add(self.value, bits_out)
        self.value = self.state_table[(self.value >> bits_out) + self.delta_state[symbol]]

    def flush(self, writer):
        writer.add(self.value, TABLE_LOG)


class RleEncoder:
    """A table of one symbol writes no state bits"""

    def init_state(self, symbol):
        pass

    def encode(self, writer, symbol):
        pass

    def flush(self, writer):
        pass


# ----------------------------------------------------------------------
# Block and frame encoding
# ----------------------------------------------------------------------

@dataclass
class Sequence:
    literal_length: int
    match_length:   int
    offset:         int
    offset_base:    int = 0


def literals_header(count):
    if count < 32:
        return bytes([count << 3])
    if count < 4096:
        return ((count << 4) | 0b0100).to_bytes(2, "little")
    return ((count << 4) | 0b1100).to_bytes(3, "little")


def sequences_section(sequences):
    count = len(sequences)
    if count < 128:
        out = bytearray([count])
    else:
        out = bytearray([(count >> 8) + 0x80, count & 0xFF])

    ll_codes = [ll_code(seq.literal_length) for seq in sequences]
    ml_codes = [ml_code(seq.match_length) for seq in sequences]
    of_codes = [of_code(seq.offset_base) for seq in sequences]

    modes = []
    descriptions = bytearray()
    encoders = []
    for codes in (ll_codes, of_codes, ml_codes):
        histogram = {}
        for code in codes:
            histogram[code] = histogram.get(code, 0) + 1
        if len(histogram) == 1:
            modes.append(1)
            descriptions.append(codes[0])
            encoders.append(RleEncoder())
        else:
            norm = normalize(histogram)
            modes.append(2)
            descriptions += table_description(norm)
            encoders.append(FseEncoder(norm))
    out.append((modes[0] << 6) | (modes[1] << 4) | (modes[2] << 2))
    out += descriptions

    # bitstream, last sequence first
    ll_table, of_table, ml_table = encoders
    writer = BitWriter()

    def add_extra(index):
        seq = sequences[index]
        writer.add(seq.literal_length, LL_BITS[ll_codes[index]])
        writer.add(seq.match_length - 3, ML_BITS[ml_codes[index]])
        writer.add(seq.offset_base, of_codes[index])

    last = count - 1
    ml_table.init_state(ml_codes[last])
    of_table.init_state(of_codes[last])
    ll_table.init_state(ll_codes[last])
    add_extra(last)
    for index in range(count - 2, -1, -1):
        of_table.encode(writer, of_codes[index])
        ml_table.encode(writer, ml_codes[index])
        ll_table.encode(writer, ll_codes[index])
        add_extra(index)
    ml_table.flush(writer)
    of_table.flush(writer)
    ll_table.flush(writer)
    writer.add(1, 1)
    out += writer.to_bytes()
    return bytes(out)


def block_header(size, block_type, last):
    return ((size << 3) | (block_type << 1) | int(last)).to_bytes(3, "little")


def encode_block(content, sequences, last):
    if not sequences:
        return block_header(len(content), 0, last) + content
    literals = bytearray()
    position = 0
    for seq in sequences:
        literals += content[position:position + seq.literal_length]
        position += seq.literal_length + seq.match_length
    literals += content[position:]
    body = literals_header(len(literals)) + bytes(literals) + sequences_section(sequences)
    if len(body) >= len(content):
        raise AssertionError("compressed block is not smaller than its content")
    return block_header(len(body), 2, last) + body


def window_byte(total):
    window_log = max(10, (total - 1).bit_length()) if total > 1 else 10
    return (window_log - 10) << 3


# ----------------------------------------------------------------------
# Match selection
# ----------------------------------------------------------------------

@dataclass
class Match:
    start:  int
    end:    int
    offset: int


@dataclass
class EncodeStats:
    split_points:      int = 0
    probes:            int = 0
    hits:              int = 0
    short_matches:     int = 0
    lazy_replaced:     int = 0
    lazy_dropped:      int = 0
    crossings:         int = 0
    short_parts:       int = 0
    full_drops:        int = 0
    error_cuts:        int = 0
    unseen_errors:     int = 0
    longest_back:      int = 0
    raw_blocks:        int = 0
    compressed_blocks: int = 0
    most_sequences:    int = 0
    repeat_codes:      dict = field(default_factory=dict)
    hit_list:          list = field(default_factory=list)
    held_list:         list = field(default_factory=list)
    read_hits:         int = 0
    reused_hits:       int = 0
    read_bound:        int = 0


class Encoder:
    """One ENCODE: selection, repeat offsets and the frame"""

    def __init__(self, file, reference, table, reference_base=0, errored=None):
        self.file = file
        self.reference = reference
        self.table = table
        self.errored = None
        self.stats = EncodeStats()
        self.read_errors = 0
        if errored:
            self.errored = [(low - reference_base, high - reference_base) for low, high in errored]

    def extend(self, position, ref_position, block_start, pending):
        """Return (backward, forward) and which boundary is an errored byte"""
        file, reference = self.file, self.reference
        forward_limit = min(len(file) - position, len(reference) - ref_position)
        backward_limit = min(position - block_start, ref_position)
        forward_stop = backward_stop = None
        for low, high in self.errored or []:
            if ref_position < high:
                stop = max(low, ref_position) - ref_position
                forward_stop = stop if forward_stop is None else min(forward_stop, stop)
            if low < ref_position:
                stop = ref_position - min(high, ref_position)
                backward_stop = stop if backward_stop is None else min(backward_stop, stop)
        forward = forward_length(file, position, reference, ref_position,
                                 min(forward_limit, forward_stop if forward_stop is not None
                                     else forward_limit))
        backward = backward_length(file, position, reference, ref_position,
                                   min(backward_limit, backward_stop if backward_stop is not None
                                       else backward_limit))

        # errored bytes compare as unequal, so the compare stops on them
        forward_error = forward_stop is not None and forward == forward_stop < forward_limit
        backward_error = backward_stop is not None and \
            backward == backward_stop < backward_limit and \
            position - backward - 1 >= pending
        return backward, forward, forward_error, backward_error

    def select(self):
        """Return the kept sequences of every block as Match lists"""
        size = len(self.file)
        length = len(self.reference)
        block_count = max(1, -(-size // BLOCK_SIZE))
        blocks = [[] for _ in range(block_count)]
        stats = self.stats

        pending = 0
        held = None
        restart = 0
        current = 0

        def block_end(index):
            return min((index + 1) * BLOCK_SIZE, size)

        def commit(part, index):
            nonlocal pending
            if part.end - part.start < MIN_MATCH:
                stats.short_parts += 1
                return
            if len(blocks[index]) >= MAX_SEQUENCES:
                stats.full_drops += 1
                return
            blocks[index].append((pending, part))
            pending = part.end

        def finish_block(index):
            nonlocal held, pending
            end = block_end(index)
            if held is not None:
                commit(Match(held.start, min(held.end, end), held.offset), index)
                if held.end > end:
                    stats.crossings += 1
                    held = Match(end, held.end, held.offset)
                else:
                    held = None
            pending = end

        for position, hash_value in split_points(self.file):
            stats.split_points += 1
            while position >= block_end(current):
                finish_block(current)
                current += 1
            if position < restart + RESTART_WINDOW:
                continue
            if length == 0:
                continue
            stats.probes += 1
            ref_position = self.table.probe(hash_value)
            if ref_position is None:
                continue
            stats.hits += 1
            stats.hit_list.append((position, ref_position))
            backward, forward, forward_error, backward_error = \
                self.extend(position, ref_position, current * BLOCK_SIZE, pending)
            stats.longest_back = max(stats.longest_back, backward)
            start = max(position - backward, pending)
            end = position + forward
            limit = block_end(current)
            dropped = end - start >= MIN_MATCH and held is not None and \
                start < held.end and \
                min(end, limit) - start <= min(held.end, limit) - held.start

            # a lazily dropped candidate is decided when its front passes the
            # block end, so a forward error from there on is not seen
            if dropped and end >= limit and forward_error:
                stats.unseen_errors += 1
                forward_error = False
            if forward_error or backward_error:
                stats.error_cuts += 1
                self.read_errors += 1

            if end - start < MIN_MATCH:
                stats.short_matches += 1
                continue
            match = Match(start, end, length + position - ref_position)
            if held is None:
                held = match
                restart = match.end
                stats.held_list.append(position)
                continue
            if match.start < held.end:
                if dropped:
                    stats.lazy_dropped += 1
                else:
                    stats.lazy_replaced += 1
                    held = match
                    restart = match.end
                    stats.held_list.append(position)
            else:
                commit(held, current)
                held = match
                restart = match.end
                stats.held_list.append(position)

        while current < block_count:
            finish_block(current)
            current += 1
        return blocks

    def read_bound(self):
        """Most reference beats that the encode may read, after frame()

        Every split point with a table hit may be extended, in turn or ahead
        of it, and its compares cover its raw match and the byte on each
        side, in whole backward chunks and with the forward read-ahead. A
        later hit inside that match at the same offset takes the result and
        reads nothing. The result is sure to be there only where the earlier
        hit is the first at its offset, becomes the held match and lies 256
        bytes or more below, and the encode has no more hits than the queue
        has entries."""
        stats = self.stats
        if not self.file or not self.reference:
            stats.read_bound = 0
            return 0
        length = len(self.reference)
        hits = []
        for position, hash_value in split_points(self.file):
            ref_position = self.table.probe(hash_value)
            if ref_position is None:
                continue
            block_start = position // BLOCK_SIZE * BLOCK_SIZE
            backward, forward, _, _ = self.extend(position, ref_position, block_start, 0)
            hits.append((position, ref_position, backward, forward))

        held = set(stats.held_list)
        reused = set()
        if len(hits) <= QUEUE_ENTRIES:
            for index, (position, ref_position, _, forward) in enumerate(hits):
                offset = position - ref_position
                if position not in held or \
                        any(other - other_ref == offset for other, other_ref, _, _ in hits[:index]):
                    continue
                for later, later_ref, _, _ in hits:
                    if later - later_ref == position - ref_position and \
                            position + REUSE_DISTANCE <= later < position + forward:
                        reused.add(later)

        beats = 0
        for position, ref_position, backward, forward in hits:
            if position in reused:
                continue
            low = max(0, ref_position - backward - 1)
            high = min(length, ref_position + forward + 1)
            beats += (high - 1) // BEAT_BYTES - low // BEAT_BYTES + 1
            beats += BACKWARD_CHUNK + FORWARD_AHEAD
        stats.read_hits = len(hits)
        stats.reused_hits = len(reused)
        stats.read_bound = beats
        return beats

    def frame(self, announced):
        """Return the frame bytes and the number of sequences"""
        size = len(self.file)
        out = bytearray(FRAME_MAGIC)
        out.append(0x00)
        out.append(window_byte(len(self.reference) + announced))
        if size == 0:
            out += block_header(0, 0, True)
            self.stats.raw_blocks += 1
            return bytes(out), 0

        blocks = self.select()
        rep = [1, 4, 8]
        total = 0
        for index, kept in enumerate(blocks):
            block_start = index * BLOCK_SIZE
            block_stop = min(block_start + BLOCK_SIZE, size)
            sequences = []
            for literal_start, match in kept:
                literal_length = match.start - literal_start
                offset_base, rep = repeat_code(match.offset, literal_length, rep)
                if offset_base <= 3:
                    key = (offset_base, literal_length == 0)
                    self.stats.repeat_codes[key] = self.stats.repeat_codes.get(key, 0) + 1
                sequences.append(Sequence(literal_length, match.end - match.start,
                                          match.offset, offset_base))
            content = self.file[block_start:block_stop]
            out += encode_block(content, sequences, index == len(blocks) - 1)
            if sequences:
                self.stats.compressed_blocks += 1
            else:
                self.stats.raw_blocks += 1
            self.stats.most_sequences = max(self.stats.most_sequences, len(sequences))
            total += len(sequences)
        return bytes(out), total


# ----------------------------------------------------------------------
# Stream beats
# ----------------------------------------------------------------------

@dataclass
class InBeat:
    user:  int
    last:  int
    keep:  int
    data:  bytes
    delay: int = 0

    # The delay is for the testbench's driver alone: idle cycles before the
    # beat is offered, which change no output.
    def word(self):
        return (self.delay << 290) | (self.user << 289) | (self.last << 288) | \
            (self.keep << 256) | int.from_bytes(self.data, "little")

    @staticmethod
    def from_word(word):
        return InBeat((word >> 289) & 1, (word >> 288) & 1, (word >> 256) & 0xFFFFFFFF,
                      (word & ((1 << 256) - 1)).to_bytes(32, "little"), (word >> 290) & 0xFF)


@dataclass
class OutBeat:
    user: int
    last: int
    keep: int
    data: bytes

    def word(self):
        return (self.user << 145) | (self.last << 144) | (self.keep << 128) | \
            int.from_bytes(self.data, "little")

    @staticmethod
    def from_word(word):
        return OutBeat((word >> 145) & 1, (word >> 144) & 1, (word >> 128) & 0xFFFF,
                       (word & ((1 << 128) - 1)).to_bytes(16, "little"))


def command_beat(opcode, tag=0, base=0, length=0, last=1):
    value = opcode | (tag << 8) | (base << 64) | (length << 128)
    return InBeat(1, last, 0xFFFFFFFF, value.to_bytes(32, "little"))


def data_beats(data, keep_last=None):
    """Data packet beats, the last one carrying the remainder"""
    beats = []
    for start in range(0, max(len(data), 1), 32):
        chunk = data[start:start + 32]
        last = start + 32 >= len(data)
        keep = 0xFFFFFFFF if not last else (1 << len(chunk)) - 1
        if last and keep_last is not None:
            keep = keep_last
        beats.append(InBeat(0, int(last), keep, bytes(chunk).ljust(32, b"\0")))
    return beats


def frame_beats(frame):
    beats = []
    for start in range(0, len(frame), 16):
        chunk = frame[start:start + 16]
        last = start + 16 >= len(frame)
        beats.append(OutBeat(0, int(last), (1 << len(chunk)) - 1, chunk.ljust(16, b"\0")))
    return beats


def reply_beat(opcode, tag, code, loaded, word1, word2, errors, blocks=0):
    value = (0x80 | opcode) | (tag << 8) | (code << 16) | (int(loaded) << 24) | \
        ((word1 & 0xFFFFFFFF) << 32) | ((word2 & 0xFFFFFFFF) << 64) | \
        (min(errors, 0xFFFF) << 96) | ((blocks & 0xFFFF) << 112)
    return OutBeat(1, 1, 0xFFFF, value.to_bytes(16, "little"))


# ----------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------

@dataclass
class FrameRecord:
    tag:       int
    announced: int
    code:      int
    reference: bytes
    file:      bytes
    frame:     bytes
    sequences: int
    errors:    int
    stats:     EncodeStats


@dataclass
class ReplyRecord:
    opcode: int
    tag:    int
    code:   int


class Qzpe:
    """The block from reset: input beats in, output beats out"""

    def __init__(self, memory, memory_base, error_ranges=None):
        self.memory = memory
        self.memory_base = memory_base
        self.error_ranges = list(error_ranges or [])
        self.armed = False
        self.loaded = b""
        self.reference_base = 0
        self.table = MatchTable()
        self.frames_written = 0
        self.output = []
        self.frames = []
        self.replies = []
        self.read_bounds = []

    # memory and error ranges
    def errored_bytes(self):
        """Address ranges [low, high) of the errored beats, or None"""
        if not self.error_ranges or not self.armed:
            return None
        return [((self.memory_base + start) & ~31, (self.memory_base + end + 31) & ~31)
                for start, end in self.error_ranges]

    def error_beats(self, first, last):
        """True when a beat in [first, last) is errored"""
        return any(first < high and low < last for low, high in self.errored_bytes() or [])

    def read(self, address, length):
        offset = address - self.memory_base
        if offset < 0 or offset + length > len(self.memory):
            raise ValueError(f"read of {length} bytes at {address:#x} outside the memory image")
        return self.memory[offset:offset + length]

    def load_errors(self, base, length):
        errors = 0
        address = base
        stop = base + ((length + 31) & ~31)
        while address < stop:
            beats = min(BURST_BEATS, (PAGE_SIZE - address % PAGE_SIZE) // 32,
                        (stop - address) // 32)
            if self.error_beats(address, address + 32 * beats):
                errors += 1
            address += 32 * beats
        return errors

    # replies
    def reply(self, opcode, tag, code, word1=0, word2=0, errors=0, blocks=0):
        self.replies.append(ReplyRecord(opcode, tag, code))
        self.output.append(reply_beat(opcode, tag, code, len(self.loaded) != 0,
                                      word1, word2, errors, blocks))

    # commands
    def load(self, tag, base, length):
        if base % 32 or length > MAX_REFERENCE:
            self.reply(OP_LOAD, tag, CODE_BAD_ARG)
            return
        self.loaded = b""
        self.table = MatchTable()
        if length == 0:
            self.reply(OP_LOAD, tag, CODE_OK)
            return
        reference = self.read(base, length)
        errors = self.load_errors(base, length)
        if errors:
            self.reply(OP_LOAD, tag, CODE_READ_ERROR, errors=errors)
            return
        for position, hash_value in split_points(reference):
            self.table.insert(hash_value, position)
        self.loaded = reference
        self.reference_base = base
        self.reply(OP_LOAD, tag, CODE_OK, word1=self.table.inserts)

    def encode(self, tag, announced, file, code):
        encoder = Encoder(file, self.loaded, self.table, self.reference_base,
                          self.errored_bytes())
        frame, sequences = encoder.frame(announced)
        self.read_bounds.append(encoder.read_bound())
        self.output += frame_beats(frame)
        self.frames_written += 1
        self.frames.append(FrameRecord(tag, announced, code, self.loaded, bytes(file),
                                       frame, sequences, encoder.read_errors,
                                       encoder.stats))
        self.reply(OP_ENCODE, tag, code, word1=len(frame), word2=sequences,
                   errors=encoder.read_errors, blocks=encoder.stats.compressed_blocks)

    def status(self, tag):
        self.reply(OP_STATUS, tag, CODE_OK, word1=len(self.loaded),
                   word2=self.frames_written)

    # input stream
    def run(self, beats):
        index = 0
        count = len(beats)

        def packet_end(start):
            user = beats[start].user
            position = start
            while True:
                if beats[position].user != user:
                    raise ValueError(f"beat {position}: tuser changes inside a packet")
                if beats[position].last:
                    return position + 1
                position += 1
                if position == count:
                    raise ValueError("input ends inside a packet")

        while index < count:
            beat = beats[index]
            if not beat.user:
                index = packet_end(index)
                continue
            fields = int.from_bytes(beat.data, "little")
            opcode = fields & 0xFF
            tag = (fields >> 8) & 0xFF
            base = (fields >> 64) & ((1 << 48) - 1)
            length = (fields >> 128) & 0xFFFFFFFF
            index = packet_end(index)

            # the error range only answers commands whose tag has bit 7 set
            self.armed = bool(tag & 0x80)

            if opcode == OP_LOAD:
                self.load(tag, base, length)
            elif opcode == OP_STATUS:
                self.status(tag)
            elif opcode == OP_ENCODE:
                if length > MAX_FILE:
                    self.read_bounds.append(0)
                    self.reply(OP_ENCODE, tag, CODE_BAD_ARG)
                elif length == 0:
                    self.encode(tag, 0, b"", CODE_OK)
                elif index == count:
                    raise ValueError("input ends while an encode waits for data")
                elif beats[index].user:
                    self.encode(tag, length, b"", CODE_SHORT)
                else:
                    file = bytearray()
                    code = None
                    while code is None:
                        data = beats[index]
                        if data.user:
                            raise ValueError(f"beat {index}: tuser changes inside a packet")
                        index += 1
                        carried = bin(data.keep).count("1") if data.last else 32
                        taken = min(carried, length - len(file))
                        file += data.data[:taken]
                        if data.last:
                            if len(file) < length:
                                code = CODE_SHORT
                            elif carried > taken:
                                code = CODE_LONG
                            else:
                                code = CODE_OK
                        elif len(file) == length:
                            code = CODE_LONG
                            index = packet_end(index)
                        elif index == count:
                            raise ValueError("input ends inside a data packet")
                    self.encode(tag, length, bytes(file), code)
            else:
                self.reply(opcode, tag, CODE_BAD_OPCODE)
        return self.output
