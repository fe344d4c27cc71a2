#!/usr/bin/env python3
# ----------------------------------------------------------------------
# frame_decode.py : decoder for the frames that the block writes
# ----------------------------------------------------------------------

from dataclasses import dataclass

import qzpe_model as model


class FrameError(Exception):
    pass


# ----------------------------------------------------------------------
# FSE decoding tables
# ----------------------------------------------------------------------

def read_counts(data, start, largest):
    """Table description to (norm, table log, bytes used)"""
    value = int.from_bytes(data[start:start + 64], "little")
    position = 0

    def take(bits):
        nonlocal position
        field = (value >> position) & ((1 << bits) - 1)
        position += bits
        return field

    table_log = take(4) + 5
    if table_log > 9:
        raise FrameError(f"table log {table_log} too large")
    remaining = (1 << table_log) + 1
    threshold = 1 << table_log
    bits = table_log + 1
    norm = {}
    symbol = 0
    previous_zero = False
    while remaining > 1:
        if symbol > largest:
            raise FrameError("table description runs past the largest code")
        if previous_zero:
            while True:
                repeat = take(2)
                symbol += repeat
                if repeat != 3:
                    break
        window = (value >> position) & ((1 << bits) - 1)
        low = window & (threshold - 1)
        margin = 2 * threshold - 1 - remaining
        if low < margin:
            count = low
            position += bits - 1
        else:
            count = window
            if count >= threshold:
                count -= margin
            position += bits
        count -= 1
        if count < 0:
            raise FrameError("probability below one is not written by the block")
        remaining -= count
        if count:
            norm[symbol] = count
        symbol += 1
        previous_zero = count == 0
        while remaining < threshold:
            bits -= 1
            threshold >>= 1
    if remaining != 1:
        raise FrameError("table description does not sum to its size")
    return norm, table_log, (position + 7) // 8


class FseDecoder:
    def __init__(self, norm, table_log):
        size = 1 << table_log
        step = (size >> 1) + (size >> 3) + 3
        self.symbol = [0] * size
        position = 0
        for symbol in sorted(norm):
            for _ in range(norm[symbol]):
                self.symbol[position] = symbol
                position = (position + step) & (size - 1)
        following = dict(norm)
        self.bits = [0] * size
        self.base = [0] * size
        for state in range(size):
            symbol = self.symbol[state]
            next_state = following[symbol]
            following[symbol] += 1
            self.bits[state] = table_log - (next_state.bit_length() - 1)
            self.base[state] = (next_state << self.bits[state]) - size
        self.table_log = table_log
        self.state = 0

    def init(self, stream):
        self.state = stream.read(self.table_log)

    def peek(self):
        return self.symbol[self.state]

    def update(self, stream):
        self.state = self.base[self.state] + stream.read(self.bits[self.state])


class RleDecoder:
    def __init__(self, symbol):
        self.value = symbol

    def init(self, stream):
        pass

    def peek(self):
        return self.value

    def update(self, stream):
        pass


class BackwardStream:
    """Bits read from the end of a stream closed by a 1 bit"""

    def __init__(self, data):
        if not data or data[-1] == 0:
            raise FrameError("sequences bitstream has no closing bit")
        self.value = int.from_bytes(data, "little")
        self.position = len(data) * 8 - (8 - data[-1].bit_length()) - 1

    def read(self, bits):
        if bits == 0:
            return 0
        self.position -= bits
        if self.position < 0:
            raise FrameError("sequences bitstream overrun")
        return (self.value >> self.position) & ((1 << bits) - 1)


# ----------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------

@dataclass
class DecodedBlock:
    kind:      str
    size:      int
    literals:  int
    sequences: list


def decode_frame(frame, reference=b""):
    """Return (file bytes, blocks) of one frame"""
    if frame[:4] != model.FRAME_MAGIC:
        raise FrameError("bad magic number")
    if frame[4] != 0x00:
        raise FrameError(f"frame header descriptor {frame[4]:#04x} is not written by the block")
    window_log = 10 + (frame[5] >> 3)
    if frame[5] & 7 or window_log > 27:
        raise FrameError(f"window descriptor {frame[5]:#04x} is not written by the block")
    history = bytearray(reference)
    start = len(history)
    rep = [1, 4, 8]
    blocks = []
    position = 6
    last = False
    while not last:
        if position + 3 > len(frame):
            raise FrameError("frame ends inside a block header")
        header = int.from_bytes(frame[position:position + 3], "little")
        position += 3
        last = bool(header & 1)
        kind = (header >> 1) & 3
        size = header >> 3
        body = frame[position:position + size]
        if len(body) != size:
            raise FrameError("frame ends inside a block")
        position += size
        if kind == 0:
            history += body
            blocks.append(DecodedBlock("raw", size, size, []))
        elif kind == 2:
            rep, block = decode_compressed(body, history, rep)
            blocks.append(block)
        else:
            raise FrameError(f"block type {kind} is not written by the block")
    if position != len(frame):
        raise FrameError("bytes after the last block")
    return bytes(history[start:]), blocks


def decode_compressed(body, history, rep):
    # literals section
    kind = body[0] & 3
    if kind != 0:
        raise FrameError(f"literals type {kind} is not written by the block")
    size_format = (body[0] >> 2) & 3
    if size_format in (0, 2):
        count, header = body[0] >> 3, 1
    elif size_format == 1:
        count, header = int.from_bytes(body[0:2], "little") >> 4, 2
    else:
        count, header = int.from_bytes(body[0:3], "little") >> 4, 3
    literals = body[header:header + count]
    position = header + count

    # sequences section header
    first = body[position]
    if first < 128:
        sequence_count, position = first, position + 1
    elif first < 255:
        sequence_count, position = ((first - 128) << 8) + body[position + 1], position + 2
    else:
        raise FrameError("long sequence count is not written by the block")
    if sequence_count == 0:
        history += literals
        return rep, DecodedBlock("compressed", len(literals), len(literals), [])
    modes = body[position]
    position += 1
    decoders = []
    for shift, largest in ((6, 35), (4, 31), (2, 52)):
        mode = (modes >> shift) & 3
        if mode == 1:
            decoders.append(RleDecoder(body[position]))
            position += 1
        elif mode == 2:
            norm, table_log, used = read_counts(body, position, largest)
            decoders.append(FseDecoder(norm, table_log))
            position += used
        else:
            raise FrameError(f"table mode {mode} is not written by the block")
    ll_table, of_table, ml_table = decoders

    # sequences
    stream = BackwardStream(body[position:])
    ll_table.init(stream)
    of_table.init(stream)
    ml_table.init(stream)
    sequences = []
    literal_position = 0
    for index in range(sequence_count):
        of_code = of_table.peek()
        ml_code = ml_table.peek()
        ll_code = ll_table.peek()
        offset_base = (1 << of_code) + stream.read(of_code)
        match_length = model.ML_BASE[ml_code] + 3 + stream.read(model.ML_BITS[ml_code])
        literal_length = model.LL_BASE[ll_code] + stream.read(model.LL_BITS[ll_code])
        if index != sequence_count - 1:
            ll_table.update(stream)
            ml_table.update(stream)
            of_table.update(stream)

        # repeat offsets, RFC 8878 section 3.1.1.5
        if offset_base > 3:
            offset = offset_base - 3
            rep = [offset, rep[0], rep[1]]
        else:
            slot = offset_base - 1 + (literal_length == 0)
            if slot == 0:
                offset = rep[0]
            else:
                offset = rep[0] - 1 if slot == 3 else rep[slot]
                if slot > 1:
                    rep = [offset, rep[0], rep[1]]
                else:
                    rep = [offset, rep[0], rep[2]]
        sequences.append(model.Sequence(literal_length, match_length, offset, offset_base))

        # execution
        history += literals[literal_position:literal_position + literal_length]
        literal_position += literal_length
        if literal_position > len(literals) or offset < 1 or offset > len(history):
            raise FrameError(f"sequence {index} reaches outside the literals or history")
        for _ in range(match_length):
            history.append(history[-offset])
    if stream.position != 0:
        raise FrameError(f"{stream.position} bits left in the sequences bitstream")
    history += literals[literal_position:]
    size = len(literals) + sum(seq.match_length for seq in sequences)
    return rep, DecodedBlock("compressed", size, len(literals), sequences)
