#!/usr/bin/env python3
# ============================================================================
# make_vectors.py  Reference-model vectors for the testbench
# ============================================================================

import argparse
import copy
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import slc_ref as ref

WORD_LIMIT = 2900
TAG_MASK   = (1 << 26) - 1


class Writer:
    def __init__(self):
        self.model = ref.BayberrySlc()
        self.words = []

    def waymask(self, value):
        self.model.write_waymask(value)
        self.words.append(ref.header(ref.OP_WAYMASK, [(value, 0, 16)]))

    def camera(self, awaddr, datas, stream, strobes=None, awsize=4, awid=0):
        awlen = len(datas) - 1
        strobes = strobes or [0xFFFF] * len(datas)
        beats = list(zip(datas, strobes))
        bresp = self.model.camera_burst(awaddr, awlen, stream, beats, awsize)
        self.words.append(ref.header(ref.OP_CAMERA, [
            (awaddr, 0, 40), (awlen, 40, 8), (stream, 48, 2),
            (awid, 50, 4), (bresp, 54, 2), (awsize, 56, 3)]))
        for data, strobe in beats:
            self.words.append(ref.to_int(data) | strobe << 128)
        return bresp

    def read(self, araddr, arlen=0, arsize=5, arid=0):
        beats = self.model.isp_read(araddr, arlen, arsize)
        self.words.append(ref.header(ref.OP_READ, [
            (araddr, 0, 40), (arlen, 40, 8), (arid, 48, 4), (arsize, 52, 3)]))
        for data, ruser, rresp in beats:
            self.words.append(ref.to_int(data) | ruser << 256 | rresp << 258)

    def read_line(self, address, arid=0):
        self.read(ref.line_address(address), 1, arid=arid)

    def dram(self, address):
        image, written = self.model.dram_line(address)
        self.words.append(ref.header(ref.OP_DRAM, [(ref.line_address(address), 0, 40)]))
        for half in range(2):
            data = ref.to_int(image[32 * half:32 * half + 32])
            mask = written >> (32 * half) & 0xFFFFFFFF
            self.words.append(data | mask << 256)

    def end(self):
        self.words.append(ref.header(ref.OP_END, []))


def line(tag, set_index, slice_index):
    return (tag << 14) | (set_index << 8) | (slice_index << 6)


# ============================================================================
# Directed cases
# ============================================================================
def directed(writer, rng):
    def data(count):
        return [rng.randbytes(16) for _ in range(count)]

    writer.waymask(0xFFFF)

    # ---- Partial line and whole line -----------------------------------------
    base = line(0x12345, 3, 1)
    writer.camera(base, data(1), 0)
    writer.read(base)
    writer.read(base + 0x20)
    writer.camera(base + 0x10, data(3), 0)
    writer.read_line(base)
    writer.dram(base)

    # ---- Burst across lines and slices ----------------------------------------
    start = line(0x2A5, 7, 0) + 0x30
    writer.camera(start, data(6), 1, awid=5)
    for offset in (0x00, 0x20, 0x40, 0x60, 0x80):
        writer.read(ref.line_address(start) + offset)
    writer.dram(start + 0x10)

    # ---- Reopen of a CLEAN line ------------------------------------------------
    writer.camera(start + 0x20, data(1), 1)
    writer.read_line(start + 0x10)
    writer.dram(start + 0x10)

    # ---- Errors ------------------------------------------------------------------
    writer.camera(line(0x33, 9, 2), data(4), 2, strobes=[0xFFFF, 0x00FF, 0xFFFF, 0xFFFF])
    writer.read_line(line(0x33, 9, 2))
    writer.dram(line(0x33, 9, 2))
    writer.camera(line(0x34, 9, 2), data(2), 2, awsize=3)
    writer.camera(line(0x35, 9, 2) + 0x08, data(1), 2)
    writer.read_line(line(0x34, 9, 2))
    writer.read(line(0x36, 9, 2) + 0x20, 1)
    writer.read(line(0x36, 9, 2), 0, arsize=4)
    writer.read(line(0x36, 9, 2), 2)
    writer.read(line(0x36, 9, 2) + 0x10, 0)

    # ---- Victim classes ------------------------------------------------------------
    # Stream 1 may use ways 0 and 1. A and B fill them, four other lines push
    # both out of the fill registers, A is written again and held, so C takes
    # B's way (class 3) although the pointer reaches A first.
    writer.waymask(0xFF3F)
    line_a = line(0x100, 20, 3)
    line_b = line(0x101, 20, 3)
    line_c = line(0x102, 20, 3)
    writer.camera(line_a, data(1), 1)
    writer.camera(line_b, data(1), 1)
    for index in range(4):
        writer.camera(line(0x100, 21 + index, 3), data(1), 1)
    writer.camera(line_a + 0x10, data(1), 1)
    writer.camera(line_c, data(1), 1)
    for address in (line_a, line_b, line_c):
        writer.read_line(address)
        writer.dram(address)

    # class 2 before class 3: C fills and turns CLEAN, so D replaces C
    writer.camera(line_c + 0x10, data(3), 1)
    line_d = line(0x103, 20, 3)
    writer.camera(line_d + 0x30, data(1), 1)
    for address in (line_a, line_c, line_d):
        writer.read_line(address)
    writer.dram(line_c)

    # ---- Way-mask change with a flush ---------------------------------------------
    open_lines = [line(0x200 + index, 30, index) for index in range(4)]
    for index, address in enumerate(open_lines):
        writer.camera(address + 0x10 * index, data(1), 3)
    writer.waymask(0x0F3F)
    for address in open_lines:
        writer.dram(address)
        writer.read_line(address)
    writer.camera(open_lines[0], data(1), 3)
    writer.waymask(0xFFFF)
    writer.camera(open_lines[0], data(1), 3)
    writer.read_line(open_lines[0])


# ============================================================================
# Flush of lines that stay allowed
# ============================================================================
def flush_cases(writer):
    def pattern(first, count):
        return [bytes((first + index) & 0xFF for _ in range(16)) for index in range(count)]

    # ---- Line shared by two streams ----------------------------------------------
    # Stream 0 merges granules 0 and 1 into the line that stream 1 opened, and
    # then loses its ways while stream 1 keeps way 0 of the line.
    writer.waymask(0xFFFF)
    shared = line(0x3A1, 41, 1)
    writer.camera(shared + 0x30, pattern(0x60, 1), 1)
    writer.camera(shared - 0x100, pattern(0x70, 18), 0)
    writer.waymask(0xFFF0)
    writer.dram(shared)
    writer.read_line(shared)

    # ---- Ping-pong ways ------------------------------------------------------------
    # Frame 2 reopens frame 1's CLEAN lines in ways 0 and 1 while the stream is
    # moved to ways 2 and 3, and then the stream is moved back.
    buffer = [line(0x3B0, 48 + index // 4, index % 4) for index in range(32)]
    writer.waymask(0xF3FF)
    for index, address in enumerate(buffer):
        writer.camera(address, pattern(2 * index, 2), 2)
    writer.waymask(0xFCFF)
    for address in buffer[::8]:
        writer.dram(address)
    for index, address in enumerate(buffer):
        writer.camera(address + 0x10, pattern(0x80 + 2 * index, 2), 2)
    writer.waymask(0xF3FF)
    for address in buffer:
        writer.dram(address)
    writer.waymask(0xFFFF)


# ============================================================================
# Random traffic
# ============================================================================
def random_traffic(writer, rng):
    tags = [rng.randrange(TAG_MASK) for _ in range(6)]
    sets = [rng.randrange(64) for _ in range(2)]
    lines = [line(tag, set_index, slice_index)
             for tag in tags for set_index in sets for slice_index in range(4)]
    masks = [0xFFFF, 0xFFFF, 0x3C5F, 0x1248, 0xF0F0, 0xE731, 0x0FFF, 0x8421]

    while len(writer.words) < WORD_LIMIT:
        choice = rng.random()
        if choice < 0.45:
            stream = rng.randrange(4)
            start = rng.choice(lines) + 0x10 * rng.randrange(4)
            count = rng.choice([1, 1, 2, 3, 4, 5, 8, 12])
            if (start & 0xFFF) + 16 * count > 0x1000:
                continue
            strobes = [0xFFFF] * count
            if rng.random() < 0.08:
                strobes[rng.randrange(count)] = rng.randrange(0xFFFF)
            awsize = 4 if rng.random() > 0.02 else 5
            datas = [rng.randbytes(16) for _ in range(count)]
            saved = copy.deepcopy(writer.model)
            length = len(writer.words)
            try:
                writer.camera(start, datas, stream, strobes, awsize, awid=rng.randrange(16))
            except ref.TimingHazard:
                writer.model = saved
                del writer.words[length:]
        elif choice < 0.80:
            address = rng.choice(lines)
            if rng.random() < 0.5:
                writer.read_line(address, arid=rng.randrange(16))
            else:
                writer.read(address + 0x20 * rng.randrange(2), arid=rng.randrange(16))
        elif choice < 0.93:
            writer.dram(rng.choice(lines))
        elif choice < 0.99:
            writer.waymask(rng.choice(masks))
        else:
            writer.read(rng.choice(lines) + 0x10, 0)


def write_file(path, words, first_line):
    text = [first_line] + [ref.format_word(word) for word in words]
    pathlib.Path(path).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Bayberry-SLC testbench vectors")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    command = f"python3 model/make_vectors.py --seed {arguments.seed}"

    rng = random.Random(arguments.seed)
    writer = Writer()
    directed(writer, rng)
    directed_words = list(writer.words)
    flush_cases(writer)
    random_traffic(writer, rng)
    writer.end()
    write_file(root / "tests" / "cases" / "vectors.hex", writer.words,
               f"// Generated by {command}; do not edit")

    # The replay check must fail on this copy: its first read claims that
    # the unwritten granule of half 0 hits.
    bad = directed_words + [ref.header(ref.OP_END, [])]
    index = next(position for position, word in enumerate(bad)
                 if word >> 280 == ref.OP_READ)
    bad[index + 1] &= ~(3 << 256)
    write_file(root / "tests" / "cases" / "vectors_bad.hex", bad,
               f"// Generated by {command}; word {index + 1} is wrong on purpose")
    print(f"vectors.hex {len(writer.words)} words, vectors_bad.hex {len(bad)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
