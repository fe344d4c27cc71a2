#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py : writes the testbench cases in tests/cases
# ----------------------------------------------------------------------

import argparse
import bisect
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frame_decode                                           # noqa: E402
import qzpe_model as model                                    # noqa: E402

REPOSITORY  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES       = os.path.join(REPOSITORY, "tests", "cases")
MEMORY_BASE = 0x0001_8000_0000
BLOCK       = model.BLOCK_SIZE
ARMED       = 0x80


# ----------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, memory_size, seed):
        self.name = name
        self.memory = bytearray(memory_size)
        self.error_ranges = []
        self.segments = [[]]
        self.tag = 0
        self.random = random.Random(seed)
        self.expectations = []
        self.results = []

    def bytes(self, count):
        return self.random.randbytes(count)

    def put(self, offset, data):
        self.memory[offset:offset + len(data)] = data
        return MEMORY_BASE + offset

    def next_tag(self, armed=False):
        self.tag = (self.tag + 1) & 0x7F
        return self.tag | (ARMED if armed else 0)

    def add(self, beats):
        self.segments[-1] += beats

    def segment(self):
        self.segments.append([])

    def load(self, address, length, armed=False):
        self.add([model.command_beat(model.OP_LOAD, self.next_tag(armed), address, length)])

    def status(self):
        self.add([model.command_beat(model.OP_STATUS, self.next_tag())])

    def command(self, opcode, length=0, base=0):
        self.add([model.command_beat(opcode, self.next_tag(), base, length)])

    def encode(self, data, announced=None, armed=False, keep_last=None):
        announced = len(data) if announced is None else announced
        self.add([model.command_beat(model.OP_ENCODE, self.next_tag(armed), 0, announced)])
        if announced and data is not None:
            self.add(model.data_beats(data, keep_last))

    def expect(self, text, predicate):
        self.expectations.append((text, predicate))

    # results
    def run(self):
        self.results = []
        for beats in self.segments:
            block = model.Qzpe(bytes(self.memory), MEMORY_BASE, self.error_ranges)
            block.run(beats)
            self.results.append(block)
        for text, predicate in self.expectations:
            if not predicate(self):
                raise AssertionError(f"case {self.name}: expected {text}")

    def frames(self):
        return [frame for block in self.results for frame in block.frames]

    def replies(self):
        return [reply for block in self.results for reply in block.replies]

    def codes(self):
        return [(reply.opcode, reply.code) for reply in self.replies()]

    def stat(self, name):
        return [getattr(frame.stats, name) for frame in self.frames()]

    def length_codes(self):
        """Literal and match length codes of the decoded sequences"""
        literal_codes, match_codes = set(), set()
        for frame in self.frames():
            _, blocks = frame_decode.decode_frame(frame.frame, frame.reference)
            for block in blocks:
                for sequence in block.sequences:
                    literal_codes.add(model.ll_code(sequence.literal_length))
                    match_codes.add(model.ml_code(sequence.match_length))
        return literal_codes, match_codes

    def repeat_kinds(self):
        kinds = set()
        for frame in self.frames():
            kinds |= set(frame.stats.repeat_codes)
        return kinds

    # files
    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        words = -(-len(self.memory) // 32)
        ranges = self.error_ranges or [(0xFFFFFFFF, 0xFFFFFFFF)]
        info = [len(self.segments), MEMORY_BASE & 0xFFFFFFFF, MEMORY_BASE >> 32,
                words, *ranges[0]]
        info += [len(beats) for beats in self.segments]
        info += [len(block.output) for block in self.results]
        for further in ranges[1:]:
            info += further
        write_lines(os.path.join(path, "info.hex"), [f"{word:08x}" for word in info])
        memory = bytes(self.memory).ljust(words * 32, b"\0")
        write_lines(os.path.join(path, "mem.hex"),
                    [f"{int.from_bytes(memory[i:i + 32], 'little'):064x}"
                     for i in range(0, len(memory), 32)])
        for index, beats in enumerate(self.segments):
            write_lines(os.path.join(path, f"seg{index}_in.hex"),
                        [f"{beat.word():073x}" for beat in beats])
            write_lines(os.path.join(path, f"seg{index}_out.hex"),
                        [f"{beat.word():037x}" for beat in self.results[index].output])
            write_lines(os.path.join(path, f"seg{index}_reads.hex"),
                        [f"{bound:08x}" for bound in self.results[index].read_bounds])

    def summary(self):
        frames = self.frames()
        data = sum(len(frame.file) for frame in frames)
        written = sum(len(frame.frame) for frame in frames)
        sequences = sum(frame.sequences for frame in frames)
        beats = sum(len(beats) for beats in self.segments)
        ratio = data / written if written else 0.0
        return (f"{self.name:<12} {len(self.segments):>3} {beats:>7} {data:>8} "
                f"{len(frames):>6} {sequences:>5} {written:>8} {ratio:>7.2f}")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Reference helpers
# ----------------------------------------------------------------------

def reference_table(reference):
    table = model.MatchTable()
    points = model.split_points(reference)
    for position, hash_value in points:
        table.insert(hash_value, position)
    return table, points


def findable(reference):
    """Split points of the reference that their own probe returns"""
    table, points = reference_table(reference)
    return [position for position, hash_value in points
            if table.probe(hash_value) == position]


def next_point(points, position):
    index = bisect.bisect_left(points, position)
    return points[index] if index < len(points) else None


def copy_at(reference, points, start, tail):
    """Reference bytes from start through its next findable split point plus tail"""
    point = next_point(points, start + model.RESTART_WINDOW)
    if point is None:
        raise ValueError("no split point after the copy start")
    return reference[start:point + 1 + tail]


def diagonal_copy(file, reference, points, literals, offset, tail, rng):
    """Append literals and a copy at the given Zstandard offset"""
    file += rng.randbytes(literals)
    position = len(file)
    start = len(reference) + position - offset
    file += copy_at(reference, points, start, tail)


def shape_split_points(data, low, high, wanted, rng):
    """Redraw bytes of data[low:high] until its split points are exactly wanted"""
    hashes = {low - 1: 0}
    for position in range(max(0, low - 64), low):
        hashes[low - 1] = ((hashes[low - 1] << 1) + model.GEAR[data[position]]) & model.MASK64
    position = low
    while position < high:
        options = [value for value in range(256)
                   if (((hashes[position - 1] << 1) + model.GEAR[value]) & model.MASK64 < 1 << 56 and
                       position >= model.RESTART_WINDOW) == (position in wanted)]

        # a wanted point that no byte makes is tried again with its previous byte redrawn
        if not options:
            position -= 1
            data[position] = rng.randrange(256)
            continue
        if data[position] not in options:
            data[position] = rng.choice(options)
        hashes[position] = ((hashes[position - 1] << 1) + model.GEAR[data[position]]) & model.MASK64
        position += 1


def flip(data, position):
    data[position] ^= 0x5A


def cut_copy(file, reference, start, length):
    """Append a copy of length bytes with a differing byte on each side"""
    if file and file[-1] == reference[start - 1]:
        flip(file, len(file) - 1)
    file += reference[start:start + length]
    file.append(reference[start + length] ^ 0x5A)


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def case_workload():
    case = Case("workload", 34 * 1024 + 512, 101)
    reference = case.bytes(34 * 1024 + 512)
    points = findable(reference)
    address = case.put(0, reference)
    case.load(address, len(reference))

    # unmatched blocks
    case.encode(case.bytes(3 * BLOCK))

    # identical file
    case.encode(reference)

    # literal-heavy block, then one match over a block
    heavy = bytearray(case.bytes(BLOCK))
    for position, source in ((5000, 3000), (11000, 20000)):
        piece = copy_at(reference, points, source, 40)
        heavy[position:position + len(piece)] = piece
    case.encode(bytes(heavy) + reference[8192:8192 + BLOCK])
    case.status()

    case.expect("three raw blocks first", lambda c: c.frames()[0].stats.raw_blocks == 3)
    case.expect("one match over the identical file",
                lambda c: c.frames()[1].stats.crossings == 2)
    case.expect("a literal-heavy block then one match",
                lambda c: c.frames()[2].sequences == 3)
    return case


def case_identical():
    case = Case("identical", 40 * 1024 + 28 * 1024, 202)
    reference = case.bytes(36 * 1024 + 5)
    address = case.put(0, reference)
    case.load(address, len(reference))
    case.encode(reference)
    case.status()

    # A head whose backward compare crosses 15 KiB without a split point,
    # and behind it a match of 10 KiB at another offset whose extension ends
    # before the split point near its end reaches the selector, which then
    # takes the finished result.
    case.segment()
    behind = bytearray(case.bytes(28 * 1024))
    head_start, head_length = 1024, 15936
    head_point = head_start + head_length - 48
    later_start, later_length = 17408, 10240
    later_points = (later_start + 100, later_start + later_length - 16)
    shape_split_points(behind, head_start, head_start + head_length, {head_point}, case.random)
    shape_split_points(behind, later_start, later_start + later_length, set(later_points),
                       case.random)
    behind = bytes(behind)
    behind_address = case.put(40 * 1024, behind)

    file = bytearray(case.bytes(64))
    cut_copy(file, behind, head_start, head_length)
    file += case.bytes(16384 + 576 - len(file))
    cut_copy(file, behind, later_start, later_length)
    file += case.bytes(28 * 1024 - len(file))
    case.load(behind_address, len(behind))
    case.encode(bytes(file))
    case.status()

    def reuse_shape(c):
        stats = c.results[1].frames[0].stats
        return stats.read_hits == 3 and stats.reused_hits == 1 and \
            stats.longest_back >= 15000 and stats.held_list == [64 + head_length - 48,
                                                                 16960 + 100]

    case.expect("three compressed blocks", lambda c: c.stat("compressed_blocks")[0] == 3)
    case.expect("two continuations", lambda c: c.stat("crossings")[0] == 2)
    case.expect("a long backward head and a finished match behind it, reused once", reuse_shape)
    case.expect("a continuation coded as repeat 1", lambda c: (1, True) in c.repeat_kinds())
    case.expect("a continuation at the last offset coded as a new offset",
                lambda c: c.frames()[0].stats.repeat_codes.get((1, True)) == 1)
    return case


def case_onebyte():
    case = Case("onebyte", 3 * BLOCK + 700, 303)
    reference = case.bytes(3 * BLOCK + 700)
    points = [position for position, _ in model.split_points(reference)]
    address = case.put(0, reference)
    case.load(address, len(reference))

    # changes at 1, 2 and 31 bytes past each block end
    file = bytearray(reference)
    for block, past in ((1, 1), (2, 2), (3, 31)):
        flip(file, block * BLOCK + past)

    # changes whose next usable split point lies far behind
    for start in (3000, 9000, 21000, 40000):
        for change in range(start, start + 3000):
            following = next_point(points, change + model.RESTART_WINDOW)
            if following is not None and 400 <= following - change <= 700:
                flip(file, change)
                break

    # one byte inserted, one removed
    file[27000:27000] = b"\x33"
    del file[30001]
    case.encode(bytes(file))
    case.status()

    case.expect("back-extension beyond 256 bytes", lambda c: c.stat("longest_back")[0] > 256)
    case.expect("three short continuations", lambda c: c.stat("short_parts")[0] >= 3)
    case.expect("repeat offset 0 after a change", lambda c: (1, False) in c.repeat_kinds())
    return case


def case_repeat():
    case = Case("repeat", BLOCK, 404)
    reference = case.bytes(BLOCK)
    points = findable(reference)
    address = case.put(0, reference)
    case.load(address, len(reference))

    first, second, third = 12000, 14000, 10000
    script = [
        (100, first),           # new offset
        (50,  second),          # new offset
        (30,  first),           # repeat 2
        (20,  first),           # repeat 1
        (0,   second),          # litLen 0, repeat 2 means code 1
        (40,  third),           # new offset
        (0,   first),           # litLen 0, third repeat means code 2
        (0,   first - 1),       # litLen 0, repeat 1 minus one means code 3
        (25,  third),           # repeat 3
        (10,  first - 1),       # repeat 2
    ]
    file = bytearray()
    for literals, offset in script:
        diagonal_copy(file, reference, points, literals, offset, 20, case.random)

    file += case.bytes(300)
    case.encode(bytes(file))
    case.status()

    kinds = {(1, False), (2, False), (3, False), (1, True), (2, True), (3, True)}
    case.expect("every repeat code with and without literals",
                lambda c: kinds <= c.repeat_kinds())
    return case


def case_manyseq():
    case = Case("manyseq", 64 * 1024, 505)
    reference = case.bytes(64 * 1024)
    points = [point for point in findable(reference) if point >= 64]
    inner = [point for point in points if point < len(reference) - 200]
    short_literals = (16, 18, 22)
    long_matches   = (90, 120)
    short_matches  = (36, 38, 40, 42, 45, 49, 55)
    address = case.put(0, reference)
    case.load(address, len(reference))

    # a block of 256 matches of 64 bytes each, literal length 0
    chosen = []
    while len(chosen) < model.MAX_SEQUENCES:
        point = case.random.choice(points)
        if chosen:
            previous = chosen[-1]
            if reference[previous + 1] == reference[point - 63]:
                continue
            if reference[point - 64] == reference[previous]:
                continue
        chosen.append(point)
    file = bytearray()
    for point in chosen:
        file += reference[point - 63:point + 1]

    # a block of varied literal and match lengths
    while len(file) < BLOCK + 4000:
        file += case.bytes(case.random.choice([0, 1, 7, 20, 60, 200, 900]))
        source = case.random.randrange(0, len(reference) - 3000)
        file += copy_at(reference, points, source, case.random.randrange(0, 400))
    del file[BLOCK + 4000:]

    # exact literal and match lengths, the flipped byte counted as a literal
    file += case.bytes(99)
    cut_copy(file, reference, case.random.choice(inner) - 63, 300)
    for literals in short_literals:
        for length in long_matches:
            file += case.bytes(literals - 1)
            cut_copy(file, reference, case.random.choice(inner) - 63, length)

    # matches under 64 bytes, clipped at the start of the following block
    for length in short_matches:
        block_end = (len(file) // BLOCK + 1) * BLOCK
        short_start = block_end - 64 + length
        file += case.bytes(99)
        filler = short_start - 100 - len(file)
        source = case.random.randrange(64, len(reference) - filler - 1)
        cut_copy(file, reference, source, filler)
        file += case.bytes(short_start - len(file))
        cut_copy(file, reference, case.random.choice(inner) - 63, 64)
    file += case.bytes(199)
    case.encode(bytes(file))
    case.status()

    case.expect("a block of 256 sequences", lambda c: c.stat("most_sequences") == [256])
    case.expect("no dropped sequence", lambda c: c.stat("full_drops") == [0])
    case.expect("literal length codes 16, 17 and 19",
                lambda c: {16, 17, 19} <= c.length_codes()[0])
    case.expect("match length codes 32 to 38, 41 and 42",
                lambda c: {32, 33, 34, 35, 36, 37, 38, 41, 42} <= c.length_codes()[1])
    return case


def case_tiny():
    case = Case("tiny", 4096, 606)
    while True:
        reference = case.bytes(4096)
        points = findable(reference)
        if points and points[0] < 300:
            break
    address = case.put(0, reference)

    case.status()
    case.encode(case.bytes(100))
    case.encode(b"")
    case.load(address, len(reference))
    case.encode(case.bytes(1))
    case.encode(b"")
    for size in (31, 32, 33):
        case.encode(case.bytes(size))
    case.encode(reference[:points[0] + 40])
    case.load(address, 0)
    case.encode(reference[:points[0] + 40])
    case.status()

    case.expect("a small compressed frame", lambda c: sum(c.stat("compressed_blocks")) == 1)
    case.expect("empty frames", lambda c: sum(len(f.file) == 0 for f in c.frames()) == 2)
    return case


def case_errors():
    case = Case("errors", 32 * 1024, 707)
    reference = bytearray(case.bytes(32 * 1024))
    original = findable(bytes(reference))
    every = [position for position, _ in model.split_points(bytes(reference))]

    # error beat on a split point with no other split point near it, and a
    # span below it that holds a single split point
    for point in original:
        if not 4096 <= point <= 12000:
            continue
        if any(other != point and abs(other - point) < 160 for other in every):
            continue
        beat = point & ~31
        below = [other for other in every if other < beat]
        span = max(300, beat + 163 - below[-1])
        if span < beat + 163 - below[-2] and span <= 1400 and below[-1] in original:
            error_point, error_beat, dropped_point = point, beat, below[-1]
            break
    case.error_ranges = [(error_beat, error_beat + 32)]

    # the span starts with a repeat of the end of a longer region
    kept_start = 16000
    span_start = error_beat - span
    reference[span_start:span_start + 100] = reference[kept_start + 1400:kept_start + 1500]
    reference = bytes(reference)
    address = case.put(0, reference)
    points = findable(reference)

    # load error, then encode with no reference
    case.load(address, len(reference), armed=True)
    case.status()
    case.encode(case.bytes(700))

    # good load, opcodes and arguments
    case.load(address, len(reference))
    for opcode in (0x00, 0x04, 0x7F, 0xFF):
        case.command(opcode)
    case.command(model.OP_LOAD, 1000, address + 16)
    case.command(model.OP_LOAD, model.MAX_REFERENCE + 1, address)
    case.status()
    case.add([model.command_beat(model.OP_ENCODE, case.next_tag(), 0, model.MAX_FILE + 1)])
    case.add(model.data_beats(case.bytes(80)))

    # data with no encode open
    case.add(model.data_beats(case.bytes(64)))

    # short and long packets
    case.encode(case.bytes(600), announced=1000)
    case.encode(case.bytes(900), announced=500)
    case.encode(case.bytes(64), announced=64)
    case.add([model.command_beat(model.OP_ENCODE, case.next_tag(), 0, 64)])
    case.add(model.data_beats(case.bytes(64))[:1] + model.data_beats(case.bytes(64))[:1] +
             [model.InBeat(0, 1, 0, bytes(32))])
    case.add([model.command_beat(model.OP_ENCODE, case.next_tag(), 0, 40)])
    case.add(model.data_beats(case.bytes(32))[:1] + [model.InBeat(0, 1, 0, bytes(32))])
    case.add([model.command_beat(model.OP_ENCODE, case.next_tag(), 0, 100)])
    case.status()

    # a command packet of two beats
    case.add([model.command_beat(model.OP_STATUS, case.next_tag(), last=0),
              model.command_beat(model.OP_STATUS, 0x55)])

    # partial tkeep on beats that are not last
    file = case.bytes(500) + copy_at(reference, points, 20000, 200) + case.bytes(300)
    beats = model.data_beats(file)
    for beat in beats[:-1]:
        beat.keep = 0x0000FFFF
    case.add([model.command_beat(model.OP_ENCODE, case.next_tag(), 0, len(file))] + beats)

    # read errors cutting a match at its end and a match in its middle
    short_copy = reference[error_point - 80:error_point + 40]
    long_copy = reference[error_beat - 1000:error_beat + 1000]
    good_copy = copy_at(reference, points, 24000, 600)
    file = case.bytes(2000) + short_copy + case.bytes(3000) + long_copy + \
        case.bytes(500) + good_copy + case.bytes(1500)
    case.encode(file, armed=True)
    case.encode(case.bytes(1000) + good_copy, armed=True)

    # lazily dropped matches stopping on the error beat before and after the block end
    kept = reference[kept_start:kept_start + 1500]
    dropped = reference[span_start + 100:error_beat]
    late = BLOCK - 1400 - (dropped_point - span_start + span) // 2
    file = case.bytes(1000) + kept + dropped
    file += case.bytes(late - len(file)) + kept + dropped + case.bytes(300)
    case.encode(file, armed=True)
    case.status()

    case.expect("a load error", lambda c: (model.OP_LOAD, model.CODE_READ_ERROR) in c.codes())
    case.expect("three matches ending on the error beat", lambda c: c.frames()[-3].errors == 3)
    case.expect("both cut matches kept, the long one on both sides",
                lambda c: c.frames()[-3].sequences == 4)
    case.expect("two lazily dropped matches, one error counted and one unseen",
                lambda c: c.frames()[-1].stats.lazy_dropped == 2 and
                c.frames()[-1].errors == 1 and c.frames()[-1].stats.unseen_errors == 1)
    case.expect("every reply code",
                lambda c: {code for _, code in c.codes()} == set(model.CODE_NAMES))
    return case


def case_boundary():
    case = Case("boundary", 4000 + 40013 + 4096 + 1024, 808)
    reference = bytearray(case.bytes(40013))
    original = findable(bytes(reference))

    # repeated reference content for two overlapping matches
    replaced = next_point(original, 10063) - 100
    kept = next_point(original, 25063) - 100
    later = next_point(original, 30263) - 263
    reference[20000:20200] = reference[replaced + 300:replaced + 500]
    reference[later:later + 100] = reference[kept + 1400:kept + 1500]

    # two split points at most 7 bytes apart with one bank
    search = random.Random(8080)
    pair = None
    while pair is None:
        stream = search.randbytes(65536)
        found = model.split_points(stream)
        for (first, hash_first), (second, hash_second) in zip(found, found[1:]):
            if second - first <= 7 and first >= 200 and \
                    (hash_first >> 45) & 7 == (hash_second >> 45) & 7:
                pair = (stream, first, second)
                break
    stream, first, second = pair

    # only the later split point of the pair is in the reference
    reference[36000:36000 + 184] = stream[second - 63:second + 121]
    reference = bytes(reference)
    offset = 4000
    address = case.put(offset, reference)
    points = findable(reference)
    case.load(address, len(reference))

    # the pair inside one aligned 8-byte word of the file
    lead = 500 + (-(500 + 70)) % 8
    file = case.bytes(lead) + stream[first - 70:second + 121] + case.bytes(400)
    case.encode(file)

    # match at reference position 0
    file = bytearray(case.bytes(200))
    file += copy_at(reference, points, 0, 100)
    file += case.bytes(300)

    # candidates next to 4 KiB address boundaries
    near_pages = [point for point in points if point >= 100 and
                  ((offset + point) % 4096 >= 4056 or (offset + point) % 4096 < 40)]
    for point in near_pages[:3]:
        file += case.bytes(150)
        file += reference[point - 100:point + 200]

    # overlapping matches, the later one longer
    file += case.bytes(200)
    file += reference[replaced:replaced + 500] + reference[20200:21200]

    # overlapping matches, the earlier one longer
    file += case.bytes(200)
    file += reference[kept:kept + 1500] + reference[later + 100:later + 1300]

    # copies starting 1, 2 and 31 bytes before a block end
    for block, before, source in ((1, 1, 2000), (2, 2, 14000), (3, 31, 28000)):
        if block == 3:
            file += case.bytes(38000 - len(file))
            file += reference[len(reference) - 2000:] + bytes(4096)
        file += case.bytes(block * BLOCK - before - len(file))
        file += copy_at(reference, points, source, 300)
    file += case.bytes(200)
    case.encode(bytes(file))
    case.status()

    def starts_at_zero(c):
        frame = c.frames()[1]
        return any(r == points[0] for _, r in frame.stats.hit_list)

    case.expect("the later split point of the pair found",
                lambda c: c.frames()[0].sequences == 1)
    case.expect("a match at reference position 0", starts_at_zero)
    case.expect("a replaced and a kept held match",
                lambda c: c.frames()[1].stats.lazy_replaced >= 1 and
                c.frames()[1].stats.lazy_dropped >= 1)
    return case


def case_reset(name, seed):
    case = Case(name, 24 * 1024, seed)
    first = case.bytes(16 * 1024)
    second = case.bytes(8 * 1024)
    first_address = case.put(0, first)
    second_address = case.put(16 * 1024, second)

    file = bytearray(first[2000:8000])
    flip(file, 3000)
    case.load(first_address, len(first))
    case.encode(bytes(file))
    case.status()

    case.segment()
    case.status()
    file = bytearray(second[1000:5000])
    flip(file, 1500)
    case.load(second_address, len(second))
    case.encode(bytes(file))
    case.status()

    case.expect("matches in both segments",
                lambda c: all(frame.sequences >= 2 for frame in c.frames()))
    return case


def case_stalls():
    case = Case("stalls", 16 * 1024, 909)
    reference = case.bytes(16 * 1024)
    points = findable(reference)
    address = case.put(0, reference)
    case.load(address, len(reference))
    file = bytearray()
    while len(file) < 8000:
        file += case.bytes(case.random.choice([10, 100, 1000]))
        source = case.random.randrange(0, len(reference) - 3000)
        file += copy_at(reference, points, source, case.random.randrange(0, 2000))
    case.encode(bytes(file))
    case.encode(case.bytes(1500))
    case.status()
    case.expect("a compressed frame", lambda c: c.frames()[0].sequences >= 4)
    return case


def held(beat, cycles):
    """The beat, offered only after the given idle cycles"""
    if not 0 <= cycles < 256:
        raise ValueError(f"a hold of {cycles} cycles does not fit the beat's eight bits")
    beat.delay = cycles
    return beat


def command_packet(opcode, tag, length, delays, rng):
    """A command beat and late extra beats of random bytes, all with tuser set"""
    beats = [model.command_beat(opcode, tag, 0, length, last=int(not delays))]
    for index, cycles in enumerate(delays):
        extra = model.InBeat(1, int(index == len(delays) - 1), 0xFFFFFFFF, rng.randbytes(32))
        beats.append(held(extra, cycles))
    return beats


def dense_reference(length, spacing, rng):
    """Random bytes with a split point about every spacing bytes"""
    data = bytearray(rng.randbytes(length))
    hash_value = 0
    wanted = rng.randrange(model.RESTART_WINDOW, model.RESTART_WINDOW + spacing)
    position = 0
    while position < length:
        if position == wanted:
            options = [value for value in range(256)
                       if ((hash_value << 1) + model.GEAR[value]) & model.MASK64 < 1 << 56]

            # with no byte that makes the point, the byte before it is drawn again
            if not options:
                position -= 1
                data[position] = rng.randrange(256)
                hash_value = 0
                for earlier in range(max(0, position - 64), position):
                    hash_value = ((hash_value << 1) + model.GEAR[data[earlier]]) & model.MASK64
                continue
            data[position] = rng.choice(options)
            wanted += rng.randrange(spacing // 2, spacing * 3 // 2)
        hash_value = ((hash_value << 1) + model.GEAR[data[position]]) & model.MASK64
        position += 1
    return bytes(data)


def case_packets():
    case = Case("packets", 40 * 1024, 1101)

    # An ENCODE that a STATUS ends with no byte, then an ENCODE whose
    # command packet has a second beat held back, each from reset with no
    # reference
    for index, late in enumerate((2, 5, 20)):
        if index:
            case.segment()
        case.add([model.command_beat(model.OP_ENCODE, case.next_tag(), 0, 4316)])
        case.status()
        case.add(command_packet(model.OP_ENCODE, case.next_tag(), 503, [late], case.random))
        case.add(model.data_beats(case.bytes(503)))
        case.status()

    # Edited copies whose command packets have two late extra beats. Each
    # copy's first split point lies 64 to 90 bytes in and a changed byte
    # follows it, so the first match rests on that split point alone.
    case.segment()
    reference = case.bytes(16000)
    points = findable(reference)
    address = case.put(0, reference)
    case.load(address, len(reference))
    for first, second in ((4, 4), (1, 2), (5, 6), (6, 3)):
        while True:
            point = case.random.choice(points[:-20])
            lead = case.random.randrange(64, 91)
            file = bytearray(reference[point - lead:point - lead + 2000])
            if point >= lead and model.split_points(bytes(file))[0][0] == lead:
                break
        flip(file, lead + case.random.randrange(40, 100))
        for _ in range(2):
            flip(file, case.random.randrange(1000, 1900))
        case.add(command_packet(model.OP_ENCODE, case.next_tag(), len(file), [first, second],
                                case.random))
        case.add(model.data_beats(bytes(file)))
    case.status()

    # An ENCODE of a copy, an empty ENCODE and an ENCODE that a STATUS ends
    # with no byte, each command a packet of one to three beats up to 80
    # cycles apart. The last two must read nothing. The ENCODE with no byte
    # gets its last beat 80 cycles late, the longest wait of the case.
    case.segment()
    dense = dense_reference(24000, 96, case.random)
    address = case.put(16 * 1024, dense)
    case.load(address, len(dense))

    def spread_packet(opcode, length, gaps=None):
        gaps = gaps or [case.random.randrange(81) for _ in range(case.random.randrange(1, 4))]
        beats = command_packet(opcode, case.next_tag(), length, gaps[1:], case.random)
        beats[0] = held(beats[0], gaps[0])
        return beats

    for _ in range(2):
        length = case.random.randrange(4000, 8001)
        source = case.random.randrange(0, len(dense) - length)
        case.add(spread_packet(model.OP_ENCODE, length))
        case.add(model.data_beats(dense[source:source + length]))
        case.add(spread_packet(model.OP_ENCODE, 0))
        case.add(spread_packet(model.OP_ENCODE, case.random.randrange(1, 5001),
                               [case.random.randrange(81), 80]))
        case.add(spread_packet(model.OP_STATUS, 0))

    def raw_frames(c):
        return all([len(frame.file) for frame in block.frames] == [0, 503] and
                   len(block.frames[1].frame) == 512 for block in c.results[:3])

    def empty_reads(c):
        bounds = c.results[4].read_bounds
        return len(bounds) == 6 and all(bound == 0 for bound in bounds[1::3] + bounds[2::3])

    case.expect("a SHORT encode with no byte and a raw frame of 512 bytes", raw_frames)
    case.expect("edited copies whose first match rests on their first split point",
                lambda c: all(frame.sequences >= 2 and frame.stats.held_list[0] <= 90
                              for frame in c.results[3].frames))
    case.expect("a dense reference", lambda c: len(model.split_points(dense)) > 200)
    case.expect("no read allowed to the empty encodes", empty_reads)
    return case


def case_error_ends():
    case = Case("error_ends", 20000, 1202)
    reference = case.bytes(20000)
    address = case.put(0, reference)
    case.error_ranges = [(992, 1024), (4992, 5024)]
    case.load(address, len(reference))

    # A kept match with errored beats at both ends counts once, and the
    # match after it, stopped below by the second beat, once more
    for _ in range(2):
        case.encode(case.bytes(500) + reference[1000:9000], armed=True)
    case.status()

    def both_ends(c):
        for frame in c.frames():
            hits = frame.stats.hit_list
            if frame.errors != 2 or frame.sequences != 2 or frame.stats.error_cuts != 2:
                return False
            if not 1063 <= hits[0][1] < 4992 or not hits[1][1] > 5023:
                return False
        return len(c.frames()) == 2

    case.expect("two counted errors, the first at both ends of the kept match", both_ends)
    return case


BUILDERS = [
    case_workload,
    case_identical,
    case_onebyte,
    case_repeat,
    case_manyseq,
    case_tiny,
    case_errors,
    case_boundary,
    lambda: case_reset("reset_core", 1001),
    lambda: case_reset("reset_fab", 1002),
    lambda: case_reset("reset_both", 1003),
    case_stalls,
    case_packets,
    case_error_ends,
]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def generate(folder):
    print(f"{'case':<12} {'seg':>3} {'beats':>7} {'bytes':>8} {'frames':>6} "
          f"{'seqs':>5} {'written':>8} {'ratio':>7}")
    total = 0
    for builder in BUILDERS:
        case = builder()
        case.run()
        case.write(folder)
        total += sum(len(frame.file) for frame in case.frames())
        print(case.summary())
    print(f"total file bytes {total}")


def compare(expected, produced):
    differences = []
    for root, _, files in os.walk(produced):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, produced)
            committed = os.path.join(expected, relative)
            if not os.path.exists(committed):
                differences.append(f"missing {relative}")
            elif not filecmp.cmp(path, committed, shallow=False):
                differences.append(f"differs {relative}")
    for root, _, files in os.walk(expected):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), expected)
            if name.endswith(".hex") and not os.path.exists(os.path.join(produced, relative)):
                differences.append(f"extra {relative}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=CASES, help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()

    if not arguments.check:
        generate(arguments.out)
        return 0
    with tempfile.TemporaryDirectory() as folder:
        generate(folder)
        differences = compare(CASES, folder)
    for line in differences:
        print(line)
    if differences:
        print("CHECK FAIL: tests/cases differs from the generator")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
