#!/usr/bin/env python3
# ============================================================================
# slc_ref.py  Transaction-level reference model of Bayberry-SLC
# ============================================================================

import argparse
import pathlib
import sys

# ---- Sizes and codes ---------------------------------------------------------
SLICES        = 4
SETS          = 64
WAYS          = 4
GRANULES      = 4
FILL_ENTRIES  = 4
GRANULE_BYTES = 16
LINE_BYTES    = 64
BEAT_BYTES    = 32

OKAY   = 0
SLVERR = 2
INCR   = 1

INVALID, FILLING, FULL, CLEAN = range(4)

OP_WAYMASK = 0x01
OP_CAMERA  = 0x02
OP_READ    = 0x03
OP_DRAM    = 0x05
OP_END     = 0xFF

WORD_BITS  = 288
WORD_HEX   = WORD_BITS // 4


class TimingHazard(Exception):
    """The block's answer would depend on when DRAM responds."""


def split_address(address):
    granule = (address >> 4) & 0x3
    slice_index = (address >> 6) & 0x3
    set_index = (address >> 8) & 0x3F
    tag = address >> 14
    return granule, slice_index, set_index, tag


def line_address(address):
    return address & ~(LINE_BYTES - 1)


class Way:
    def __init__(self):
        self.state = INVALID
        self.tag = None
        self.mask = 0
        self.data = [None] * GRANULES


class Slice:
    def __init__(self, index):
        self.index = index
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.pointer = [0] * SETS
        self.pending = set()
        # (set, way) of open lines, oldest allocation first
        self.entries = []

    def held(self, set_index, way):
        return (set_index, way) in self.entries

    def release_entry(self, set_index, way):
        if (set_index, way) in self.entries:
            self.entries.remove((set_index, way))

    def take_entry(self, set_index, way):
        if self.held(set_index, way):
            return
        if len(self.entries) == FILL_ENTRIES:
            # FULL lines leave their entry at once here, so the oldest entry
            # can always be written back.
            self.entries.pop(0)
        self.entries.append((set_index, way))


class BayberrySlc:
    def __init__(self):
        self.waymask = 0xFFFF
        self.slices = [Slice(index) for index in range(SLICES)]
        self.dram = {}
        self.dram_written = {}

    # ---- Helpers -------------------------------------------------------------
    def allowed(self, stream, way):
        return (self.waymask >> (4 * stream + way)) & 1 == 1

    def stream_mask(self, stream):
        return (self.waymask >> (4 * stream)) & 0xF

    def line_base(self, slice_index, set_index, tag):
        return (tag << 14) | (set_index << 8) | (slice_index << 6)

    def evict(self, slice_obj, set_index, way):
        line = slice_obj.sets[set_index][way]
        base = self.line_base(slice_obj.index, set_index, line.tag)
        image = self.dram.setdefault(base, bytearray(LINE_BYTES))
        written = self.dram_written.get(base, 0)
        for granule in range(GRANULES):
            if line.mask >> granule & 1:
                offset = granule * GRANULE_BYTES
                image[offset:offset + GRANULE_BYTES] = line.data[granule]
                written |= ((1 << GRANULE_BYTES) - 1) << offset
        self.dram_written[base] = written
        line.state = CLEAN
        slice_obj.release_entry(set_index, way)
        slice_obj.pending.add((set_index, way))

    def drain(self):
        for slice_obj in self.slices:
            slice_obj.pending.clear()

    # ---- Camera beat ---------------------------------------------------------
    def victim(self, slice_obj, set_index, stream):
        ways = slice_obj.sets[set_index]
        classes = {1: [], 2: [], 3: [], 4: []}
        for way in range(WAYS):
            if not self.allowed(stream, way):
                continue
            line = ways[way]
            pending = (set_index, way) in slice_obj.pending
            if pending:
                raise TimingHazard("victim choice meets a pending line")
            if line.state == INVALID:
                classes[1].append(way)
            elif line.state == CLEAN:
                classes[2].append(way)
            elif line.state == FILLING:
                held = slice_obj.held(set_index, way)
                classes[4 if held else 3].append(way)
        pointer = slice_obj.pointer[set_index]
        for number in (1, 2, 3, 4):
            for step in range(WAYS):
                way = (pointer + step) % WAYS
                if way in classes[number]:
                    return number, way
        raise TimingHazard("beat waits on FULL or pending ways")

    def open_line(self, slice_obj, set_index, way, tag, granule, data):
        line = slice_obj.sets[set_index][way]
        line.state = FILLING
        line.tag = tag
        line.mask = 1 << granule
        line.data = [None] * GRANULES
        line.data[granule] = bytes(data)
        slice_obj.take_entry(set_index, way)

    def camera_beat(self, address, data, stream):
        granule, slice_index, set_index, tag = split_address(address)
        slice_obj = self.slices[slice_index]
        ways = slice_obj.sets[set_index]

        # hit, whatever the way mask
        for way in range(WAYS):
            line = ways[way]
            if line.state == INVALID or line.tag != tag:
                continue
            if (set_index, way) in slice_obj.pending:
                raise TimingHazard("beat to a pending line")
            if line.state == CLEAN:
                self.open_line(slice_obj, set_index, way, tag, granule, data)
            else:
                line.mask |= 1 << granule
                line.data[granule] = bytes(data)
                slice_obj.take_entry(set_index, way)
            if line.mask == (1 << GRANULES) - 1:
                line.state = FULL
                self.evict(slice_obj, set_index, way)
            return

        # miss
        number, way = self.victim(slice_obj, set_index, stream)
        if number >= 3:
            # The old line leaves with strobes, and the beat waits for its
            # dram_b before it takes the way.
            self.evict(slice_obj, set_index, way)
            slice_obj.pending.discard((set_index, way))
        slice_obj.pointer[set_index] = (way + 1) % WAYS
        self.open_line(slice_obj, set_index, way, tag, granule, data)

    # ---- Transactions --------------------------------------------------------
    # Every FILLING line leaves, whatever the new masks allow, because any
    # stream can merge into a line that it hits.
    def write_waymask(self, value):
        self.waymask = value & 0xFFFF
        for slice_obj in self.slices:
            for set_index in range(SETS):
                for way in range(WAYS):
                    if slice_obj.sets[set_index][way].state == FILLING:
                        self.evict(slice_obj, set_index, way)
        self.drain()

    def camera_burst(self, awaddr, awlen, stream, beats, awsize=4, awburst=INCR):
        bad_burst = (awsize != 4 or awburst != INCR or awaddr % GRANULE_BYTES != 0
                     or self.stream_mask(stream) == 0)
        if bad_burst:
            return SLVERR
        bresp = OKAY
        for index, (data, strobe) in enumerate(beats[:awlen + 1]):
            if strobe != 0xFFFF:
                bresp = SLVERR
                continue
            self.camera_beat(awaddr + index * GRANULE_BYTES, data, stream)
        self.drain()
        return bresp

    def read_granule(self, address):
        granule, slice_index, set_index, tag = split_address(address)
        for line in self.slices[slice_index].sets[set_index]:
            if line.state != INVALID and line.tag == tag and line.mask >> granule & 1:
                return line.data[granule], 0
        return bytes(GRANULE_BYTES), 1

    def isp_read(self, araddr, arlen, arsize=5, arburst=INCR):
        good = (arsize == 5 and arburst == INCR and araddr % BEAT_BYTES == 0
                and arlen <= 1 and (arlen == 0 or araddr & 0x20 == 0))
        if not good:
            return [(bytes(BEAT_BYTES), 0, SLVERR)] * (arlen + 1)
        beats = []
        for index in range(arlen + 1):
            address = araddr + index * BEAT_BYTES
            low, low_miss = self.read_granule(address)
            high, high_miss = self.read_granule(address + GRANULE_BYTES)
            beats.append((low + high, low_miss | high_miss << 1, OKAY))
        return beats

    def dram_line(self, address):
        base = line_address(address)
        image = bytes(self.dram.get(base, bytearray(LINE_BYTES)))
        return image, self.dram_written.get(base, 0)


# ---- Vector words ------------------------------------------------------------
def to_int(data):
    return int.from_bytes(data, "little")


def header(opcode, fields):
    word = opcode << 280
    for value, low, width in fields:
        assert 0 <= value < 1 << width
        word |= value << low
    return word


def format_word(word):
    return f"{word:0{WORD_HEX}x}"


def read_words(path):
    words = []
    for raw in pathlib.Path(path).read_text().splitlines():
        text = raw.split("//", 1)[0].strip()
        if text:
            if len(text) != WORD_HEX:
                raise ValueError(f"{path}: word of {len(text)} digits: {text}")
            words.append(int(text, 16))
    return words


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def replay(words):
    """Runs a vector file through a fresh model and lists every mismatch."""
    model = BayberrySlc()
    errors = []
    position = 0
    while position < len(words):
        word = words[position]
        opcode = word >> 280
        if opcode == OP_END:
            return errors
        if opcode == OP_WAYMASK:
            model.write_waymask(field(word, 0, 16))
            position += 1
        elif opcode == OP_CAMERA:
            awaddr = field(word, 0, 40)
            awlen = field(word, 40, 8)
            stream = field(word, 48, 2)
            bresp = field(word, 54, 2)
            awsize = field(word, 56, 3)
            beats = []
            for index in range(awlen + 1):
                data_word = words[position + 1 + index]
                beats.append((field(data_word, 0, 128).to_bytes(16, "little"),
                              field(data_word, 128, 16)))
            got = model.camera_burst(awaddr, awlen, stream, beats, awsize)
            if got != bresp:
                errors.append(f"word {position}: bresp {got}, vector expects {bresp}")
            position += 2 + awlen
        elif opcode == OP_READ:
            araddr = field(word, 0, 40)
            arlen = field(word, 40, 8)
            arsize = field(word, 52, 3)
            got = model.isp_read(araddr, arlen, arsize)
            for index, (data, ruser, rresp) in enumerate(got):
                expected = words[position + 1 + index]
                actual = to_int(data) | ruser << 256 | rresp << 258
                if actual != expected:
                    errors.append(f"word {position}: read {araddr:#x} beat {index} "
                                  f"model {format_word(actual)} vector {format_word(expected)}")
            position += 2 + arlen
        elif opcode == OP_DRAM:
            address = field(word, 0, 40)
            image, written = model.dram_line(address)
            for half in range(2):
                expected = words[position + 1 + half]
                mask = field(expected, 256, 32)
                model_mask = written >> (32 * half) & 0xFFFFFFFF
                model_data = to_int(image[32 * half:32 * half + 32])
                if mask != model_mask:
                    errors.append(f"word {position}: DRAM {address:#x} half {half} byte mask "
                                  f"model {model_mask:#x} vector {mask:#x}")
                for byte in range(32):
                    if mask >> byte & 1:
                        if field(expected, 8 * byte, 8) != field(model_data, 8 * byte, 8):
                            errors.append(f"word {position}: DRAM {address:#x} half {half} "
                                          f"byte {byte} differs")
            position += 3
        else:
            errors.append(f"word {position}: unknown opcode {opcode:#x}")
            return errors
    errors.append("no END record")
    return errors


# ============================================================================
# Hand-worked cases
# ============================================================================
def granule_data(value):
    return bytes([value]) * GRANULE_BYTES


def full(data):
    return (data, 0xFFFF)


def case_partial_line(check):
    model = BayberrySlc()
    base = 0x12_3456_7800
    check(model.camera_burst(base, 0, 0, [full(granule_data(0xA1))]) == OKAY,
          "single beat gets OKAY")
    beat = model.isp_read(base, 0)[0]
    check(beat == (granule_data(0xA1) + bytes(16), 0b10, OKAY),
          "half 0 returns granule 0 and flags granule 1")
    check(model.isp_read(base + 0x20, 0)[0] == (bytes(32), 0b11, OKAY),
          "half 1 misses both granules")
    check(model.dram_line(base) == (bytes(64), 0), "no eviction of a partial line")


def case_full_line(check):
    model = BayberrySlc()
    base = 0x40
    beats = [full(granule_data(0x10 + index)) for index in range(4)]
    check(model.camera_burst(base, 3, 1, beats) == OKAY, "full line gets OKAY")
    image, written = model.dram_line(base)
    check(written == (1 << 64) - 1, "every byte of the line written to DRAM")
    check(image[0x30] == 0x13 and image[0x00] == 0x10, "DRAM bytes in granule order")
    check(model.isp_read(base, 1) == [(granule_data(0x10) + granule_data(0x11), 0, OKAY),
                                      (granule_data(0x12) + granule_data(0x13), 0, OKAY)],
          "CLEAN line still hits both halves")

    model.camera_burst(base + 0x10, 0, 1, [full(granule_data(0x77))])
    check(model.isp_read(base, 0)[0] == (bytes(16) + granule_data(0x77), 0b01, OKAY),
          "reopened line holds only the new granule")


def case_errors(check):
    model = BayberrySlc()
    beats = [full(granule_data(1)), (granule_data(2), 0x7FFF)]
    check(model.camera_burst(0x80, 1, 0, beats) == SLVERR, "partial strobe gives SLVERR")
    check(model.isp_read(0x80, 0)[0] == (granule_data(1) + bytes(16), 0b10, OKAY),
          "only the beat with full strobes is written")
    check(model.camera_burst(0x1000, 0, 0, [full(granule_data(3))], awsize=3) == SLVERR,
          "awsize 3 gives SLVERR")
    check(model.camera_burst(0x1008, 0, 0, [full(granule_data(3))]) == SLVERR,
          "unaligned awaddr gives SLVERR")
    model.write_waymask(0xFF0F)
    check(model.camera_burst(0x2000, 0, 1, [full(granule_data(4))]) == SLVERR,
          "stream with way mask zero gives SLVERR")
    check(model.isp_read(0x2000, 0)[0] == (bytes(32), 0b11, OKAY), "dropped beat not written")
    check(model.isp_read(0x20, 1) == [(bytes(32), 0, SLVERR)] * 2,
          "two-beat read from half 1 gives SLVERR")
    check(model.isp_read(0x0, 0, arsize=4) == [(bytes(32), 0, SLVERR)],
          "arsize 4 gives SLVERR")


def case_victim_classes(check):
    model = BayberrySlc()
    model.write_waymask(0xFF3F)
    line_a = 0x0100
    line_b = line_a + (1 << 14)
    line_c = line_a + (2 << 14)
    model.camera_burst(line_a, 0, 1, [full(granule_data(0xA0))])
    model.camera_burst(line_b, 0, 1, [full(granule_data(0xB0))])

    # four lines of other sets push A and B out of the fill registers
    for index in range(4):
        model.camera_burst(0x0200 + index * 0x100, 0, 1, [full(granule_data(index))])
    model.camera_burst(line_a + 0x10, 0, 1, [full(granule_data(0xA1))])

    # pointer is at way 2, so way 0 (A, held) comes first, but B is class 3
    model.camera_burst(line_c, 0, 1, [full(granule_data(0xC0))])
    check(model.dram_line(line_b) == (granule_data(0xB0) + bytes(48), 0xFFFF),
          "class 3 line B leaves with one granule of strobes")
    check(model.dram_line(line_a) == (bytes(64), 0), "held line A stays")
    check(model.isp_read(line_b, 0)[0] == (bytes(32), 0b11, OKAY), "B is replaced")
    check(model.isp_read(line_c, 0)[0] == (granule_data(0xC0) + bytes(16), 0b10, OKAY),
          "C takes B's way")


def case_flush(check):
    model = BayberrySlc()
    base = 0x3000
    model.camera_burst(base, 1, 3, [full(granule_data(0x31)), full(granule_data(0x32))])
    check(model.dram_line(base) == (bytes(64), 0), "open line not in DRAM")
    model.write_waymask(0x0FFF)
    check(model.dram_line(base) == (granule_data(0x31) + granule_data(0x32) + bytes(32),
                                    0xFFFF_FFFF),
          "flush writes the open granules with strobes")
    check(model.isp_read(base, 0)[0] == (granule_data(0x31) + granule_data(0x32), 0, OKAY),
          "flushed line is CLEAN and still hits")


def case_flush_shared_line(check):
    model = BayberrySlc()
    shared = (0x91 << 14) | (5 << 8) | (1 << 6)
    model.camera_burst(shared + 0x30, 0, 1, [full(granule_data(0xD3))])

    # four whole lines, then granules 0 and 1 merge into the line of stream 1
    beats = [full(granule_data(0x40 + index)) for index in range(18)]
    check(model.camera_burst(shared - 0x100, 17, 0, beats) == OKAY, "18-beat burst gets OKAY")
    check(model.dram_line(shared - 0x40) == (b"".join(granule_data(0x4C + index)
                                                     for index in range(4)), (1 << 64) - 1),
          "whole lines of the burst leave at once")

    model.write_waymask(0xFFF0)
    check(model.dram_line(shared) == (granule_data(0x50) + granule_data(0x51) + bytes(16)
                                      + granule_data(0xD3), 0xFFFF_0000_FFFF_FFFF),
          "flush writes a line that two streams filled")
    check(model.isp_read(shared, 1) == [(granule_data(0x50) + granule_data(0x51), 0, OKAY),
                                        (bytes(16) + granule_data(0xD3), 0b01, OKAY)],
          "shared line is CLEAN and still hits")


def case_flush_ping_pong(check):
    model = BayberrySlc()
    buffer = 0x7_0000
    lines = [buffer + index * LINE_BYTES for index in range(32)]

    model.write_waymask(0xF3FF)
    for address in lines:
        model.camera_burst(address, 1, 2, [full(granule_data(0x10)), full(granule_data(0x11))])
    model.write_waymask(0xFCFF)
    check(all(model.dram_line(address) == (granule_data(0x10) + granule_data(0x11) + bytes(32),
                                           0xFFFF_FFFF) for address in lines),
          "frame 1 flushed when the stream leaves ways 0 and 1")

    # frame 2 reopens the CLEAN lines in ways 0 and 1
    for address in lines:
        model.camera_burst(address + 0x10, 1, 2, [full(granule_data(0x21)),
                                                  full(granule_data(0x22))])
    model.write_waymask(0xF3FF)
    check(all(model.dram_line(address) == (granule_data(0x10) + granule_data(0x21)
                                           + granule_data(0x22) + bytes(16), 0xFFFF_FFFF_FFFF)
              for address in lines),
          "frame 2 flushed when the stream returns to ways 0 and 1")


def self_test(vector_paths):
    failures = []
    count = 0

    def check(condition, text):
        nonlocal count
        count += 1
        if not condition:
            failures.append(text)

    for case in (case_partial_line, case_full_line, case_errors, case_victim_classes,
                 case_flush, case_flush_shared_line, case_flush_ping_pong):
        case(check)
    for path in vector_paths:
        count += 1
        for error in replay(read_words(path)):
            failures.append(f"{path}: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{count} checks, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Bayberry-SLC reference model")
    parser.add_argument("--self-test", action="store_true",
                        help="run the hand-worked cases and replay vector files")
    parser.add_argument("--vectors", action="append", default=None,
                        help="vector file to replay (default tests/cases/vectors.hex)")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_help()
        return 2
    root = pathlib.Path(__file__).resolve().parent.parent
    paths = arguments.vectors or [str(root / "tests" / "cases" / "vectors.hex")]
    return self_test(paths)


if __name__ == "__main__":
    sys.exit(main())
