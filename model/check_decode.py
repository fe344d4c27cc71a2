#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_decode.py : decodes every case frame with the zstd command
# ----------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frame_decode                                           # noqa: E402
import qzpe_model as model                                    # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES      = os.path.join(REPOSITORY, "tests", "cases")


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


class CaseFiles:
    def __init__(self, folder):
        self.name = os.path.basename(folder)
        info = read_words(os.path.join(folder, "info.hex"))
        self.segment_count = info[0]
        self.memory_base = info[1] | (info[2] << 32)
        words = info[3]
        self.error_ranges = []
        if info[4] != 0xFFFFFFFF:
            self.error_ranges.append((info[4], info[5]))
        memory = read_words(os.path.join(folder, "mem.hex"))
        if len(memory) != words:
            raise ValueError(f"{self.name}: mem.hex has {len(memory)} words, info says {words}")
        self.memory = b"".join(word.to_bytes(32, "little") for word in memory)
        self.inputs = []
        self.outputs = []
        for index in range(self.segment_count):
            beats_in = read_words(os.path.join(folder, f"seg{index}_in.hex"))
            beats_out = read_words(os.path.join(folder, f"seg{index}_out.hex"))
            if len(beats_in) != info[6 + index] or \
                    len(beats_out) != info[6 + self.segment_count + index]:
                raise ValueError(f"{self.name}: segment {index} beat counts differ from info.hex")
            self.inputs.append([model.InBeat.from_word(word) for word in beats_in])
            self.outputs.append([model.OutBeat.from_word(word) for word in beats_out])

        # further error ranges follow the beat counts, two words each
        further = info[6 + 2 * self.segment_count:]
        if len(further) % 2:
            raise ValueError(f"{self.name}: info.hex ends inside an error range")
        self.error_ranges += list(zip(further[0::2], further[1::2]))


def split_output(beats):
    """Frames and replies of one segment's expected output"""
    frames = []
    replies = []
    current = bytearray()
    for beat in beats:
        if beat.user:
            if current:
                raise ValueError("status reply inside a frame")
            replies.append(int.from_bytes(beat.data, "little"))
            continue
        count = bin(beat.keep).count("1")
        if beat.keep != (1 << count) - 1 or (not beat.last and count != 16):
            raise ValueError(f"frame beat with tkeep {beat.keep:04x}")
        current += beat.data[:count]
        if beat.last:
            frames.append(bytes(current))
            current = bytearray()
    if current:
        raise ValueError("output ends inside a frame")
    return frames, replies


# ----------------------------------------------------------------------
# Decoding
# ----------------------------------------------------------------------

def zstd_decode(frame, reference, folder):
    frame_path = os.path.join(folder, "frame.zst")
    reference_path = os.path.join(folder, "reference.bin")
    with open(frame_path, "wb") as handle:
        handle.write(frame)
    command = ["zstd", "-d", "-q", "-c", "--long=27"]
    if reference:
        with open(reference_path, "wb") as handle:
            handle.write(reference)
        command.append(f"--patch-from={reference_path}")
    command.append(frame_path)
    result = subprocess.run(command, capture_output=True)
    if result.returncode != 0:
        return None, result.stderr.decode(errors="replace").strip()
    return result.stdout, ""


def check_case(case, folder, corrupt=None):
    """Return the list of failures of one case"""
    failures = []
    frame_number = 0
    for index in range(case.segment_count):
        block = model.Qzpe(case.memory, case.memory_base, case.error_ranges)
        block.run(case.inputs[index])
        frames, replies = split_output(case.outputs[index])
        if len(frames) != len(block.frames):
            failures.append(f"segment {index}: {len(frames)} frames, the commands give "
                            f"{len(block.frames)}")
            continue

        encode_replies = [reply for reply in replies if reply & 0xFF == 0x80 | model.OP_ENCODE
                          and (reply >> 16) & 0xFF != model.CODE_BAD_ARG]
        for frame, record, reply in zip(frames, block.frames, encode_replies):
            if corrupt is not None and frame_number == corrupt[0]:
                position = corrupt[1] % len(frame)
                frame = frame[:position] + bytes([frame[position] ^ 0x01]) + frame[position + 1:]
            label = f"segment {index} frame {frame_number} ({len(record.file)} bytes)"
            frame_number += 1
            if (reply >> 32) & 0xFFFFFFFF != len(frame):
                failures.append(f"{label}: reply gives {(reply >> 32) & 0xFFFFFFFF} frame bytes")
            decoded, message = zstd_decode(frame, record.reference, folder)
            if decoded is None:
                failures.append(f"{label}: decoder error: {message}")
            elif decoded != record.file:
                failures.append(f"{label}: decoded bytes differ from the file")

            # second decode by the model's own frame decoder
            try:
                decoded, _ = frame_decode.decode_frame(frame, record.reference)
                if decoded != record.file:
                    failures.append(f"{label}: model decoder gives other bytes than the file")
            except (frame_decode.FrameError, IndexError) as error:
                failures.append(f"{label}: model decoder error: {error}")
    return failures, frame_number


def dump_case(case):
    """List the blocks and sequences of every frame of one case"""
    for index in range(case.segment_count):
        block = model.Qzpe(case.memory, case.memory_base, case.error_ranges)
        block.run(case.inputs[index])
        frames, _ = split_output(case.outputs[index])
        for number, (frame, record) in enumerate(zip(frames, block.frames)):
            print(f"segment {index} frame {number}: tag {record.tag:#04x}, "
                  f"{len(record.file)} file bytes, {len(frame)} frame bytes, "
                  f"reference {len(record.reference)} bytes")
            _, blocks = frame_decode.decode_frame(frame, record.reference)
            start = 0
            for block_index, decoded in enumerate(blocks):
                print(f"  block {block_index} {decoded.kind} size {decoded.size} "
                      f"literals {decoded.literals} sequences {len(decoded.sequences)}")
                position = start
                for seq_index, seq in enumerate(decoded.sequences):
                    position += seq.literal_length
                    print(f"    {seq_index:>3} pos {position:>8} litLen {seq.literal_length:>5} "
                          f"matchLen {seq.match_length:>6} offset {seq.offset:>8} "
                          f"offBase {seq.offset_base:>8}")
                    position += seq.match_length
                start += decoded.size


def case_folders(root):
    return sorted(os.path.join(root, name) for name in os.listdir(root)
                  if os.path.isfile(os.path.join(root, name, "info.hex")))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Decode every case frame with zstd.")
    parser.add_argument("--cases", default=CASES, help="case folder")
    parser.add_argument("--self-test", action="store_true",
                        help="corrupt frames and expect every one to be caught")
    parser.add_argument("--dump", metavar="CASE",
                        help="list the blocks and sequences of one case's frames")
    arguments = parser.parse_args()

    if arguments.dump:
        dump_case(CaseFiles(os.path.join(arguments.cases, arguments.dump)))
        return 0

    if shutil.which("zstd") is None:
        print("CHECK FAIL: the zstd command is not installed")
        return 1
    folders = case_folders(arguments.cases)
    if not folders:
        print(f"CHECK FAIL: no cases in {arguments.cases}")
        return 1

    with tempfile.TemporaryDirectory() as scratch:
        if arguments.self_test:
            return self_test(folders, scratch)
        failed = 0
        for folder in folders:
            case = CaseFiles(folder)
            failures, frames = check_case(case, scratch)
            state = "FAIL" if failures else "ok"
            print(f"{case.name:<12} {frames:>3} frames  {state}")
            for line in failures:
                print(f"    {line}")
            failed += bool(failures)
    if failed:
        print(f"CHECK FAIL: {failed} cases with frames that do not decode to their file")
        return 1
    print("CHECK PASS")
    return 0


def self_test(folders, scratch):
    """Flip one bit at several places of one compressed frame"""
    case = CaseFiles([folder for folder in folders if folder.endswith("onebyte")][0])
    clean, frames = check_case(case, scratch)
    if clean or frames == 0:
        print("SELF-TEST FAIL: the clean case does not pass")
        return 1
    missed = 0
    for position in (0, 6, 20, 60, -12, -1):
        failures, _ = check_case(case, scratch, corrupt=(0, position))
        state = "caught" if failures else "MISSED"
        print(f"bit flip at byte {position:>4}: {state}")
        missed += not failures
    if missed:
        print(f"SELF-TEST FAIL: {missed} corruptions not caught")
        return 1
    print("SELF-TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
