#!/usr/bin/env python3
"""Write the testbench's scripts, west-port fills and expected east streams."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pea_model as pm  # noqa: E402
from pea_model import Descriptor, Fill, MAC, SAD  # noqa: E402

# Script operations, one per line of a script file
OP_END = 0x00
OP_COLUMNS = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_POLL = 0x04
OP_FILL = 0x05
OP_SEND_HELD = 0x06
OP_WAIT_FILLS = 0x07
OP_WAIT_TILES = 0x08
OP_WAIT_CYCLES = 0x09
OP_CORE_RESET_ASSERT = 0x0A
OP_CORE_RESET_RELEASE = 0x0B
OP_CTRL_RESET_ASSERT = 0x0C
OP_CTRL_RESET_RELEASE = 0x0D
OP_PHASE_GLITCH = 0x0E
OP_PHASE_SHIFT = 0x0F
OP_GAPS = 0x10
OP_NOTE = 0x11
OP_MARK = 0x12
OP_CHECK_AFTER = 0x13
OP_LATENCY = 0x14
OP_CHECK_IRQ = 0x15
OP_READ_EITHER = 0x16
OP_WAIT_DONE = 0x17
OP_CHECK_BACKPRESSURE = 0x18
OP_CHECK_BEFORE = 0x19
OP_FIGURE_TILES = 0x1A
OP_WRITE_BEGIN = 0x1B
OP_WRITE_END = 0x1C
OP_READ_BEGIN = 0x1D
OP_READ_END = 0x1E
OP_BAND_LATENCY = 0x1F
OP_PHASE_HOLD = 0x20
OP_PHASE_RESUME = 0x21

ORDER_TOGETHER = 0
ORDER_ADDRESS_FIRST = 1
ORDER_DATA_FIRST = 2

FILL_HOLD_LAST = 1

ALL = 0xFFFFFFFF
STATUS_BUSY = 1
STATUS_CORE_RESET = 2
STATUS_FLAGS = 0xF << 2
STATUS_FILLING = 3 << 6
STATUS_NEXT = 3 << 8

REGISTER_NAMES = {pm.REG_ID: "ID", pm.REG_CTRL: "CTRL", pm.REG_STATUS: "STATUS",
                  pm.REG_IRQ_STATUS: "IRQ_STATUS", pm.REG_IRQ_ENABLE: "IRQ_ENABLE"}


def register_name(address):
    address &= 0xFFC
    if address in REGISTER_NAMES:
        return REGISTER_NAMES[address]
    if 0x100 <= address < 0x140:
        return f"DESC[{(address - 0x100) // 16}][{(address // 4) % 4}]"
    if 0x400 <= address < 0x800:
        return f"COEF[{(address - 0x400) // 4}]"
    return f"unmapped 0x{address:03X}"


def status(flags=0, filling=0, next_index=0, busy=0, core_reset=0):
    return busy | core_reset << 1 | flags << 2 | filling << 6 | next_index << 8


class Scenario:
    """One bench run: its script, its fills and the tiles it must see."""

    def __init__(self, name, columns, seed):
        self.name = name
        self.columns = columns
        self.random = random.Random(f"{name}-{columns}-{seed}")
        self.model = pm.TileModel(columns)
        self.ops = []
        self.fill_words = []
        self.tiles = []
        self.slot_next = 0
        self.slot_used = [False] * 4
        self.marks = 0
        self.op(OP_COLUMNS, columns, comment="COLUMNS, checked against ID")

    # Script
    def op(self, code, a=0, b=0, c=0, d=0, comment=""):
        self.ops.append((code, a & ALL, b & ALL, c & ALL, d & ALL, comment))

    def write(self, address, data, strb=0xF, resp=pm.RESP_OKAY, order=ORDER_TOGETHER, response_within=0):
        self.op(OP_WRITE, address, data, strb | order << 4 | response_within << 8, resp,
                f"write {register_name(address)} 0x{data & ALL:08X} strobe {strb:04b}")

    def read(self, address, expect, mask=ALL, resp=pm.RESP_OKAY):
        self.op(OP_READ, address, expect & mask, mask, resp,
                f"read {register_name(address)} expect 0x{expect & mask:08X}")

    def write_begin(self, address, data, resp=pm.RESP_OKAY):
        self.op(OP_WRITE_BEGIN, address, data, 0xF, resp,
                f"background write {register_name(address)} 0x{data & ALL:08X}")

    def write_end(self):
        self.op(OP_WRITE_END, comment="background write answered")

    def read_begin(self, address, expect, mask=ALL, resp=pm.RESP_OKAY):
        self.op(OP_READ_BEGIN, address, expect & mask, mask, resp,
                f"background read {register_name(address)} expect 0x{expect & mask:08X}")

    def read_end(self):
        self.op(OP_READ_END, comment="background read answered")

    def read_either(self, address, expect):
        self.op(OP_READ_EITHER, address, expect, comment=f"read {register_name(address)} OKAY 0x{expect:08X} or SLVERR")

    def poll(self, address, expect, mask=ALL, timeout=40000):
        self.op(OP_POLL, address, expect & mask, mask, timeout,
                f"poll {register_name(address)} for 0x{expect & mask:08X}")

    def note(self, text):
        if len(text) > 16:
            raise ValueError(f"note '{text}' is longer than 16 characters")
        raw = text.encode("ascii").rjust(16, b"\0")
        words = [int.from_bytes(raw[4 * n:4 * n + 4], "big") for n in range(4)]
        self.op(OP_NOTE, *words, comment=f"note {text}")

    def wait_cycles(self, cycles):
        self.op(OP_WAIT_CYCLES, cycles, comment=f"wait {cycles} cycles")

    def wait_tiles(self, count):
        self.op(OP_WAIT_TILES, count, comment=f"wait for {count} match beats")

    def wait_done(self):
        self.op(OP_WAIT_DONE, len(self.tiles), comment=f"wait for all {len(self.tiles)} tiles and not busy")

    def mark(self):
        self.marks += 1
        self.op(OP_MARK, self.marks - 1, comment=f"mark {self.marks - 1}")
        return self.marks - 1

    def check_irq(self, level):
        self.op(OP_CHECK_IRQ, level, comment=f"irq is {level}")

    # Coefficients
    def load_coefs(self, words):
        for word, value in enumerate(words):
            self.model.set_coef_word(word, value)
            self.write(pm.coef_address(word), value)

    # West port
    def fill(self, fill, hold=False, send=True):
        """Add a fill to the model; send=False leaves its FILL operation to send_fill."""
        words = fill.words()
        pm.check_fill_words(words)
        start = len(self.fill_words)
        self.fill_words.extend(words)
        index = self.model.add_fill(fill)
        handle = (start, len(words), hold, index)
        if send:
            self.send_fill(handle)
        return handle

    def send_fill(self, handle):
        start, count, hold, index = handle
        self.op(OP_FILL, start, count, FILL_HOLD_LAST if hold else 0,
                comment=f"fill {index} into group {index % 4}" + (", last word held" if hold else ""))

    def random_fill(self, roi_density=0.8, order=None):
        pixels = [[self.random.randrange(256) for _ in range(pm.STRIP_WIDTH)] for _ in range(8)]
        roi = [[int(self.random.random() < roi_density) for _ in range(pm.STRIP_WIDTH)] for _ in range(8)]
        fill = Fill(pixels, roi)
        fill.order = order or self.random.choice(["interleaved", "pixels_first", "roi_first"])
        return fill

    # Descriptors
    def submit(self, desc, coefs_for_band=None, write_valid=True):
        """Write a descriptor into the next slot and add its tiles to the expected stream."""
        slot = self.slot_next
        if self.slot_used[slot]:
            self.poll(pm.desc_address(slot, 3), 0, 1)
        self.slot_used[slot] = True
        self.slot_next = (slot + 1) % 4
        words = desc.words()
        for word in range(3 if not write_valid else 4):
            self.write(pm.desc_address(slot, word), words[word])
        self.ops[-1] = self.ops[-1][:5] + (self.ops[-1][5] + f" ({desc})",)
        first = len(self.tiles)
        self.tiles.extend(self.model.run(desc, coefs_for_band))
        return slot, first, len(self.tiles) - 1

    def core_reset(self):
        self.model.core_reset()
        self.slot_next = 0

    # Files
    def write_files(self, directory, command):
        header = f"// Generated by {command}; do not edit.\n"
        path = os.path.join(directory, self.name)
        self.op(OP_END, len(self.tiles), comment="end")
        code, a, _, c, d, comment = self.ops[0]
        self.ops[0] = (code, a, len(self.tiles), c, d, comment + f", {len(self.tiles)} tiles")
        with open(path + ".script.hex", "w") as out:
            out.write(header)
            for code, a, b, c, d, comment in self.ops:
                out.write(f"{code:08X}{a:08X}{b:08X}{c:08X}{d:08X} // {comment}\n")
        with open(path + ".fill.hex", "w") as out:
            out.write(header)
            for is_roi, data, counted in self.fill_words:
                out.write(f"{counted << 1 | is_roi:01X}{data:016X}\n")
            if not self.fill_words:
                out.write("0" * 17 + "\n")
        with open(path + ".beats.hex", "w") as out:
            out.write(header)
            for tile in self.tiles:
                for beat in tile.beats:
                    out.write(f"{beat:032X}\n")
            if not self.tiles:
                out.write("0" * 32 + "\n")
        with open(path + ".tiles.hex", "w") as out:
            out.write(header)
            for number, tile in enumerate(self.tiles):
                word = (tile.match_sum & 0xFFFF
                        | tile.match_pos << 16
                        | tile.match_none << 22
                        | tile.interval << 24
                        | tile.desc_id << 48)
                out.write(f"{word:016X} // tile {number} descriptor {tile.desc_id} "
                          f"band {tile.band} tile {tile.tile}\n")
            if not self.tiles:
                out.write("0" * 16 + "\n")


# Helpers

def full_tiles(columns):
    return min(64, pm.STRIP_WIDTH // columns)


def random_coef_words(rng):
    return [rng.getrandbits(32) for _ in range(pm.COEF_WORDS)]


def standard_start(sc, coef_words=None, fills=4, roi_density=0.8):
    for _ in range(fills):
        sc.fill(sc.random_fill(roi_density))
    if coef_words is None:
        coef_words = random_coef_words(sc.random)
    sc.load_coefs(coef_words)


def run_on(sc):
    sc.write(pm.REG_CTRL, 1)


def clean_band_for_posted_write(columns):
    """A 9 x 9 placement with no free bank cycle in a band after its first coefficient.

    Without one (six columns), a band of one tile keeps the outcome exact,
    because the write is then sent after the band's last coefficient read.
    """
    for tiles in (8, 4, 2):
        for x0 in range(16):
            desc = Descriptor(9, 9, x0=x0, tiles=tiles)
            if pm.free_cycles_after_first_coef(desc, 0, columns) == 0:
                return x0, tiles
    return 0, 1


def probe_band(sc, desc, held, after_tile):
    """Let a 1 x 1 band wait for the held last word of its group, then check when its first beat leaves."""
    slot, first, last = sc.submit(desc)
    sc.send_fill(held)
    sc.op(OP_WAIT_FILLS, comment="every word but the held one accepted")
    sc.poll(pm.desc_address(slot, 3), 0, 1)
    sc.wait_tiles(after_tile + 1)
    sc.wait_cycles(40)
    sc.op(OP_SEND_HELD, comment="send the held word, latency from its edge")
    latency = pm.band_latency(desc, sc.columns)
    sc.op(OP_BAND_LATENCY, first, latency, comment=f"tile {first} leaves {latency} cycles after the held word")
    return first, last


# Runs

def build_workload(columns, seed):
    sc = Scenario("workload", columns, seed)
    tiles = full_tiles(columns)
    sc.op(OP_GAPS, 10, comment="west gaps 10%")
    sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_DONE)

    # Band latency with the descriptor waiting for its last group
    for _ in range(3):
        sc.fill(sc.random_fill(0.9))
    sc.fill(sc.random_fill(0.9), hold=True)
    sc.load_coefs(random_coef_words(sc.random))
    probe = Descriptor(1, 1, coef_base=7, shift=1, x0=0, g0=3, tiles=tiles)
    slot, first, last = sc.submit(probe)
    run_on(sc)
    sc.op(OP_WAIT_FILLS, comment="every word but the held one accepted")
    sc.poll(pm.desc_address(slot, 3), 0, 1)
    sc.poll(pm.REG_STATUS, status(flags=0b0111, filling=3, busy=1), STATUS_FLAGS | STATUS_FILLING | STATUS_BUSY)
    sc.wait_cycles(40)
    sc.op(OP_SEND_HELD, comment="send the held word, latency from its edge")
    sc.wait_tiles(last + 1)
    sc.op(OP_LATENCY, first, comment="latency figures from the probe band")
    sc.note("band latency")

    # Sustained 5 x 5 over the whole strip, groups released and refilled
    bands = 6
    work = Descriptor(5, 5, coef_base=100, shift=6, mode=MAC, mask_en=1, release=1, last=1,
                      x0=0, g0=0, tiles=tiles, bands=bands, anchor_x=2, anchor_y=2)
    refills = [sc.fill(sc.random_fill(0.9), send=False) for _ in range(bands + 1 - 4 + 1)]
    slot, first, last = sc.submit(work)
    for handle in refills:
        sc.send_fill(handle)
    sc.wait_done()
    sc.op(OP_FIGURE_TILES, first, last, comment="tile_cycles over the sustained descriptor")
    sc.read(pm.REG_IRQ_STATUS, pm.IRQ_DONE, pm.IRQ_DONE)
    sc.check_irq(1)
    sc.write(pm.REG_IRQ_STATUS, pm.IRQ_DONE)
    sc.read(pm.REG_IRQ_STATUS, 0)
    sc.check_irq(0)
    sc.note("sustained 5x5")
    return sc


def build_match(columns, seed):
    sc = Scenario("match", columns, seed)
    rng = sc.random
    pixels = [[rng.randrange(256) for _ in range(pm.STRIP_WIDTH)] for _ in range(pm.STRIP_ROWS)]
    roi = [[1] * pm.STRIP_WIDTH for _ in range(pm.STRIP_ROWS)]

    # Reference pixels: 3 x 3 all 77 at 0, 1 x 1 of 50 at 16, 5 x 5 random at 32
    coefs = [rng.randrange(256) for _ in range(pm.COEF_COUNT)]
    coefs[0:9] = [77] * 9
    coefs[16] = 50
    coefs[64:73] = [(-3 - n) & 0xFF for n in range(9)]

    # Descriptor A: 3 x 3 SAD, anchor (1, 1), rows 0 to 7 of group 0, tiles from x = 0
    ax, ay = 1, 1
    tile_x = [columns * t for t in range(6)]
    for r in range(8):
        for c in range(columns):
            roi[r + ay][tile_x[0] + c + ax] = 0
            roi[r + ay][tile_x[1] + c + ax] = 0
    roi[5 + ay][tile_x[1] + 3 + ax] = 1
    for y in range(10):
        for x in range(tile_x[2], tile_x[2] + columns + 2):
            pixels[y][x] = 77
        for x in range(tile_x[3], tile_x[3] + columns + 2):
            pixels[y][x] = 80
    roi[0 + ay][tile_x[2] + 0 + ax] = 0
    roi[0 + ay][tile_x[3] + 0 + ax] = 0
    roi[0 + ay][tile_x[3] + 1 + ax] = 0
    for r in range(8):
        for c in range(columns):
            roi[r + ay][tile_x[5] + c + ax] = int(rng.random() < 0.5)

    # Descriptor B: 1 x 1 SAD, shift 4, rows 8 to 15, tiles from x = 128
    base_b = 128
    for r in range(8):
        for c in range(columns):
            pixels[8 + r][base_b + c] = 50 + 20 + (r + c) % 3
    pixels[8 + 0][base_b + 1] = 50 + 17
    pixels[8 + 2][base_b + 5] = 50 - 16
    for r in range(8):
        for c in range(columns):
            pixels[8 + r][base_b + columns + c] = 50 + 16 + (r * columns + c) % 16

    fills = []
    for group in range(4):
        rows = range(8 * group, 8 * group + 8)
        fills.append(Fill([pixels[y] for y in rows], [roi[y] for y in rows]))
        fills[-1].order = ["interleaved", "roi_first", "pixels_first", "interleaved"][group]

    words = [sum(coefs[4 * w + b] << (8 * b) for b in range(4)) for w in range(pm.COEF_WORDS)]
    sc.load_coefs(words)
    for fill in fills:
        sc.fill(fill)

    desc_a = Descriptor(3, 3, coef_base=0, shift=0, mode=SAD, mask_en=1, x0=0, g0=0,
                        tiles=6, anchor_x=ax, anchor_y=ay)
    _, first_a, _ = sc.submit(desc_a)
    a = sc.tiles[first_a:first_a + 6]
    assert (a[0].match_none, a[0].match_sum, a[0].match_pos) == (1, 0, 0)
    assert a[0].beats == [0] * columns
    assert (a[1].match_none, a[1].match_pos) == (0, 5 * columns + 3)
    assert (a[2].match_sum, a[2].match_pos) == (0, 1)
    assert (a[3].match_sum, a[3].match_pos) == (27, 2)

    desc_b = Descriptor(1, 1, coef_base=16, shift=4, mode=SAD, x0=base_b, g0=1, tiles=2)
    _, first_b, _ = sc.submit(desc_b)
    b = sc.tiles[first_b]
    assert (b.match_sum, b.match_pos) == (1, 2 * columns + 5), (b.match_sum, b.match_pos)
    assert sc.tiles[first_b + 1].match_pos == 0

    desc_c = Descriptor(3, 3, coef_base=64, shift=3, mode=MAC, mask_en=1, x0=256, g0=2,
                        tiles=4, anchor_x=2, anchor_y=0)
    sc.submit(desc_c)
    desc_d = Descriptor(5, 5, coef_base=32, shift=2, mode=SAD, mask_en=1, x0=300, g0=3,
                        tiles=4, anchor_x=4, anchor_y=4)
    sc.submit(desc_d)
    run_on(sc)
    sc.wait_done()
    sc.note("SAD and masks")
    return sc


def build_kernels(columns, seed):
    sc = Scenario("kernels", columns, seed)
    standard_start(sc, roi_density=0.7)
    kernels = [
        dict(kw=1, kh=1, shift=0, x0=0, g0=0, tiles=8),
        dict(kw=2, kh=2, shift=2, x0=4, g0=1, tiles=8),
        dict(kw=4, kh=4, shift=1, mode=SAD, mask_en=1, anchor_x=3, x0=500, g0=2, tiles=6, bands=2),
        dict(kw=9, kh=9, shift=6, x0=3, g0=1, tiles=4),
        dict(kw=16, kh=16, shift=9, x0=100, g0=3, tiles=2),
        dict(kw=7, kh=3, shift=0, mode=SAD, mask_en=1, anchor_x=6, anchor_y=2, x0=40, g0=0, tiles=6),
        dict(kw=11, kh=5, shift=5, x0=200, g0=2, tiles=4),
        dict(kw=3, kh=12, shift=4, x0=64, g0=0, tiles=3, bands=2),
        dict(kw=16, kh=1, shift=3, x0=13, g0=1, tiles=4),
        dict(kw=1, kh=16, shift=0, mode=SAD, x0=450, g0=2, tiles=3),
        dict(kw=6, kh=2, shift=7, mask_en=1, anchor_x=5, anchor_y=1, x0=17, g0=3, tiles=5),
        dict(kw=5, kh=5, shift=8, x0=0, g0=0, tiles=3),
        dict(kw=3, kh=3, shift=0, mode=SAD, mask_en=1, anchor_x=0, anchor_y=2, x0=8, g0=0, tiles=3),
        dict(kw=8, kh=8, shift=11, coef_base=1000, x0=33, g0=2, tiles=3),
    ]
    base = 0
    first = True
    for fields in kernels:
        fields.setdefault("coef_base", base)
        base = (base + fields["kw"] * fields["kh"] + 3) % pm.COEF_COUNT
        sc.submit(Descriptor(**fields))
        if first:
            run_on(sc)
            first = False
    sc.wait_done()
    sc.note("kernel sizes")

    # Masked short kernels whose first ROI bits cross a word, so the first mask needs a second fill.
    # A 1 x 1 or 1 x 2 tile drains soon after its band starts, and 24 tiles need later fills too.
    crossing = Descriptor(1, 1, coef_base=500, shift=1, mask_en=1, release=1, x0=61, g0=0,
                          tiles=24, bands=3)
    pair = Descriptor(2, 1, coef_base=510, shift=2, mode=SAD, mask_en=1, anchor_x=1, x0=123,
                      g0=3, tiles=12)
    refill = sc.fill(sc.random_fill(0.5), send=False)
    held_near = sc.fill(sc.random_fill(0.5), hold=True, send=False)
    held_far = sc.fill(sc.random_fill(0.5), hold=True, send=False)
    sc.submit(crossing)
    _, _, pair_last = sc.submit(pair)
    sc.send_fill(refill)
    sc.wait_tiles(pair_last + 1)
    sc.note("masked 1x1 1x2")

    # Band start of waiting masked 1 x 1 bands, with one and with two first fills
    _, near_last = probe_band(sc, Descriptor(1, 1, coef_base=520, shift=0, mask_en=1, x0=130, g0=1,
                                             tiles=4), held_near, pair_last)
    probe_band(sc, Descriptor(1, 1, coef_base=530, shift=3, mode=SAD, mask_en=1, x0=190, g0=2,
                              tiles=12), held_far, near_last)
    sc.wait_done()
    sc.note("masked start")
    return sc


def build_axi(columns, seed):
    sc = Scenario("axi", columns, seed)

    # Reset values and decoding
    sc.read(pm.REG_ID, pm.ID_BASE + columns)
    sc.read(0x001, pm.ID_BASE + columns)
    sc.read(0x003, pm.ID_BASE + columns)
    sc.read(pm.REG_CTRL, 0)
    sc.read(pm.REG_STATUS, status(), 0x3FF)
    sc.read(pm.REG_IRQ_STATUS, 0)
    sc.read(pm.REG_IRQ_ENABLE, 0)
    for slot in range(4):
        for word in range(4):
            sc.read(pm.desc_address(slot, word), 0)
    sc.note("reset values")

    sc.write(pm.REG_CTRL, ALL)
    sc.read(pm.REG_CTRL, 1)
    sc.write(pm.REG_CTRL, 0, order=ORDER_ADDRESS_FIRST)
    sc.read(pm.REG_CTRL, 0)
    sc.write(pm.REG_IRQ_ENABLE, ALL, order=ORDER_DATA_FIRST)
    sc.read(pm.REG_IRQ_ENABLE, 7)
    sc.write(pm.REG_IRQ_ENABLE, 0, strb=0b1110)
    sc.read(pm.REG_IRQ_ENABLE, 7)
    sc.write(pm.REG_IRQ_ENABLE, 5, strb=0b0001)
    sc.read(pm.REG_IRQ_ENABLE, 5)
    sc.write(pm.REG_IRQ_ENABLE, 0)
    sc.read(pm.REG_IRQ_ENABLE, 0)
    sc.write(pm.REG_ID, 0x12345678)
    sc.read(pm.REG_ID, pm.ID_BASE + columns)
    sc.write(pm.REG_STATUS, ALL)
    sc.read(pm.REG_STATUS, status(), 0x3FF)
    masks = [0x07FFFFFF, 0x007FFFFF, 0xFF, 0x1]
    for word in range(4):
        sc.write(pm.desc_address(2, word), ALL)
        sc.read(pm.desc_address(2, word), masks[word])
    sc.write(pm.desc_address(2, 3), 0)
    sc.read(pm.desc_address(2, 3), 0)
    sc.write(pm.desc_address(1, 0), 0)
    sc.write(pm.desc_address(1, 0), 0xAABBCCDD, strb=0b0100)
    sc.read(pm.desc_address(1, 0), 0x00BB0000)
    sc.write(pm.desc_address(1, 0), 0xFFFFFFFF, strb=0b1001)
    sc.read(pm.desc_address(1, 0), 0x07BB00FF)
    sc.write(pm.desc_address(1, 1), 0x13579BDF, strb=0b0011, order=ORDER_DATA_FIRST)
    sc.read(pm.desc_address(1, 1), 0x00009BDF)
    for word in range(4):
        sc.write(pm.desc_address(1, word), 0)
        sc.write(pm.desc_address(2, word), 0)
    sc.note("registers")

    # Unmapped addresses
    for address in (0x014, 0x018, 0x0FC, 0x140, 0x200, 0x3FC, 0x800, 0xA00, 0xFFC):
        sc.write(address, 0xDEADBEEF, resp=pm.RESP_SLVERR)
        sc.read(address, 0, resp=pm.RESP_SLVERR)
    sc.read(pm.REG_CTRL, 0)
    sc.read(pm.REG_IRQ_ENABLE, 0)
    sc.read(pm.desc_address(3, 3), 0)
    sc.note("unmapped SLVERR")

    # Coefficient window and partial strobes
    words = random_coef_words(sc.random)
    sc.load_coefs(words)
    for word in (0, 5, 255):
        sc.read(pm.coef_address(word), words[word])
    for strb in (0b0001, 0b0111, 0b1110, 0b0000, 0b1000):
        sc.write(pm.coef_address(5), ~words[5], strb=strb, resp=pm.RESP_SLVERR)
        sc.read(pm.coef_address(5), words[5])
    sc.write(pm.coef_address(6), 0x0BADF00D, order=ORDER_DATA_FIRST)
    sc.model.set_coef_word(6, 0x0BADF00D)
    sc.read(pm.coef_address(6), 0x0BADF00D)
    sc.note("coef strobes")

    # W1C and irq
    sc.fill(sc.random_fill())
    sc.fill(sc.random_fill())
    sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_DONE)
    sc.check_irq(0)
    sc.submit(Descriptor(3, 3, coef_base=20, shift=3, last=1, x0=0, g0=0, tiles=2))
    run_on(sc)
    sc.wait_done()
    sc.poll(pm.REG_IRQ_STATUS, pm.IRQ_DONE, pm.IRQ_DONE)
    sc.check_irq(1)
    sc.write(pm.REG_IRQ_STATUS, 0)
    sc.read(pm.REG_IRQ_STATUS, pm.IRQ_DONE)
    sc.write(pm.REG_IRQ_STATUS, pm.IRQ_PHASE_ERROR | pm.IRQ_LOAD_ERROR)
    sc.read(pm.REG_IRQ_STATUS, pm.IRQ_DONE)
    sc.check_irq(1)
    sc.write(pm.REG_IRQ_ENABLE, 0)
    sc.check_irq(0)
    sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_DONE)
    sc.check_irq(1)
    sc.write(pm.REG_IRQ_STATUS, pm.IRQ_DONE)
    sc.read(pm.REG_IRQ_STATUS, 0)
    sc.check_irq(0)
    sc.note("W1C and irq")

    # Posted coefficient writes during a 9 x 9 band: band 0 sees the old words, band 1 the new.
    # Band 1 also needs group 2, which is sent only after the writes, so it starts after them.
    x0, tiles = clean_band_for_posted_write(columns)
    base = 400
    changed = base // 4 + 5
    second = base // 4 + 12
    new_value = words[changed] ^ 0x5A5AA5A5
    second_value = words[second] ^ 0x00FF00FF
    old_bank = list(sc.model.coefs)
    sc.model.set_coef_word(changed, new_value)
    sc.model.set_coef_word(second, second_value)
    new_bank = list(sc.model.coefs)
    desc = Descriptor(9, 9, coef_base=base, shift=7, x0=x0, g0=0, tiles=tiles, bands=2)
    clean = pm.free_cycles_after_first_coef(desc, 0, columns) == 0
    held = sc.fill(sc.random_fill(), send=False)
    _, first, last = sc.submit(desc, coefs_for_band=lambda band: old_bank if band == 0 else new_bank)
    sc.wait_tiles(first + 1)
    sc.write(pm.coef_address(changed), new_value, response_within=4)
    written = sc.mark()
    sc.write_begin(pm.coef_address(second), second_value)
    sc.read(pm.REG_CTRL, 1)
    sc.read(pm.desc_address(1, 0), desc.words()[0])
    registers_read = sc.mark()
    sc.write_end()
    second_written = sc.mark()
    sc.read_begin(pm.coef_address(changed), new_value)
    sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_LOAD_ERROR)
    sc.write(pm.desc_address(3, 2), 0x5A)
    sc.read_end()
    sc.read(pm.coef_address(second), second_value)
    sc.read(pm.REG_IRQ_ENABLE, pm.IRQ_LOAD_ERROR)
    sc.read(pm.desc_address(3, 2), 0x5A)
    sc.write(pm.REG_IRQ_ENABLE, 0)
    sc.write(pm.desc_address(3, 2), 0)
    if clean and tiles > 2:
        last_of_band = first + tiles - 1
        sc.op(OP_CHECK_BEFORE, written, first + 2, 0, comment="the first write was answered at once")
        sc.op(OP_CHECK_BEFORE, registers_read, last_of_band, 0,
              comment="register reads went on while the second write waited")
        sc.op(OP_CHECK_AFTER, second_written, last_of_band, -8 & ALL,
              comment="the second write waited for the end of band 0")
    sc.send_fill(held)
    sc.wait_done()
    sc.note("posted write")

    # A descriptor rewritten word by word while the previous one ends
    sc.read(pm.REG_STATUS, status(next_index=2), STATUS_NEXT)
    sc.submit(Descriptor(3, 3, coef_base=1020, shift=2, mode=SAD, x0=100, g0=1, tiles=1))
    sc.wait_done()
    sc.read(pm.desc_address(2, 3), 0)
    running = Descriptor(5, 5, coef_base=300, shift=5, x0=8, g0=1, tiles=8)
    _, first, last = sc.submit(running)
    rewritten = Descriptor(4, 2, coef_base=600, shift=1, mode=SAD, mask_en=1, anchor_x=1, x0=64, g0=1, tiles=3)
    words_new = rewritten.words()
    sc.write(pm.desc_address(0, 0), words_new[0])
    sc.wait_tiles(last - 1)
    sc.write(pm.desc_address(0, 1), words_new[1], order=ORDER_ADDRESS_FIRST)
    sc.wait_tiles(last)
    sc.write(pm.desc_address(0, 2), words_new[2])
    sc.wait_tiles(last + 1)
    sc.wait_cycles(20)
    sc.read(pm.REG_STATUS, status(next_index=0), STATUS_NEXT | STATUS_BUSY)
    sc.write(pm.desc_address(0, 3), words_new[3])
    sc.tiles.extend(sc.model.run(rewritten))
    sc.slot_next = 1
    sc.wait_done()
    sc.read(pm.desc_address(0, 0), words_new[0])
    sc.read(pm.desc_address(0, 3), 0)
    sc.read(pm.REG_STATUS, status(next_index=1), STATUS_NEXT)
    sc.note("desc rewrite")
    return sc


def build_core_reset(columns, seed):
    sc = Scenario("core_reset", columns, seed)
    words = random_coef_words(sc.random)
    standard_start(sc, coef_words=words)
    x0, tiles = clean_band_for_posted_write(columns)
    desc = Descriptor(9, 9, coef_base=0, shift=6, x0=x0, g0=0, tiles=max(tiles, 4), bands=2)
    _, first, last = sc.submit(desc)
    sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_LOAD_ERROR)
    run_on(sc)
    sc.wait_tiles(first + 1)

    # A posted write, and behind it a read, still waiting when the core is reset
    changed = 3
    new_value = words[changed] ^ 0xFFFF0000
    sc.write(pm.coef_address(changed), new_value)
    sc.model.set_coef_word(changed, new_value)
    waiting = pm.free_cycles_after_first_coef(desc, 0, columns) == 0
    if waiting:
        sc.read_begin(pm.coef_address(changed + 1), 0, resp=pm.RESP_SLVERR)
        sc.wait_cycles(20)
    sc.op(OP_CORE_RESET_ASSERT, len(sc.tiles), comment="core reset mid-band")
    sc.core_reset()
    if waiting:
        sc.read_end()
    sc.read(pm.REG_CTRL, 1)
    sc.write(pm.desc_address(3, 0), 0x00ABCDEF)
    sc.poll(pm.REG_STATUS, status(core_reset=1), STATUS_CORE_RESET)
    sc.read(pm.REG_STATUS, status(core_reset=1), STATUS_BUSY | STATUS_CORE_RESET | STATUS_FLAGS)
    sc.read(pm.coef_address(changed), 0, resp=pm.RESP_SLVERR)
    sc.write(pm.coef_address(changed + 1), 0x11111111, resp=pm.RESP_SLVERR)
    sc.read(pm.coef_address(0), 0, resp=pm.RESP_SLVERR)
    sc.read(pm.desc_address(3, 0), 0x00ABCDEF)
    sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_LOAD_ERROR | pm.IRQ_DONE)
    sc.read(pm.REG_IRQ_ENABLE, pm.IRQ_LOAD_ERROR | pm.IRQ_DONE)
    sc.read(pm.REG_ID, pm.ID_BASE + columns)
    sc.note("AXI in core rst")

    # The first fill after the reset is offered while the reset is still asserted
    sc.fill(sc.random_fill())
    sc.op(OP_CORE_RESET_RELEASE, comment="core reset released")
    sc.read_either(pm.coef_address(changed), new_value)
    sc.poll(pm.REG_STATUS, 0, STATUS_CORE_RESET)
    sc.read(pm.coef_address(changed), new_value)
    sc.read(pm.coef_address(changed + 1), words[changed + 1])
    sc.read(pm.REG_STATUS, status(next_index=0), STATUS_NEXT | STATUS_BUSY)
    sc.op(OP_WAIT_FILLS, comment="first fill after reset accepted")
    sc.poll(pm.REG_STATUS, status(flags=0b0001, filling=1), STATUS_FLAGS | STATUS_FILLING)
    sc.note("core rst ends")

    for _ in range(3):
        sc.fill(sc.random_fill())
    sc.submit(Descriptor(5, 5, coef_base=200, shift=4, mode=SAD, mask_en=1, anchor_x=2,
                         anchor_y=2, x0=16, g0=0, tiles=6, bands=2))
    sc.wait_done()
    sc.read(pm.REG_IRQ_STATUS, 0)
    sc.note("after core rst")
    return sc


def build_ctrl_reset(columns, seed):
    sc = Scenario("ctrl_reset", columns, seed)
    standard_start(sc)
    running = Descriptor(5, 5, coef_base=50, shift=5, mode=MAC, mask_en=1, anchor_x=1, x0=0,
                         g0=0, tiles=16, bands=2)
    _, first, last = sc.submit(running)
    sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_DONE | pm.IRQ_PHASE_ERROR)
    run_on(sc)
    sc.wait_tiles(first + 3)

    # Slot 1 is half written and slot 2 is valid, so nothing more is copied before the reset
    half = Descriptor(3, 3, coef_base=500, shift=1, x0=200, g0=1, tiles=4)
    queued = Descriptor(2, 2, coef_base=600, shift=0, x0=300, g0=2, tiles=4)
    for word in range(3):
        sc.write(pm.desc_address(1, word), half.words()[word])
    for word in range(4):
        sc.write(pm.desc_address(2, word), queued.words()[word])
    sc.read(pm.REG_STATUS, status(next_index=1, busy=1), STATUS_NEXT | STATUS_BUSY)

    sc.op(OP_CTRL_RESET_ASSERT, comment="control reset during the kernel")
    sc.wait_cycles(6)
    sc.op(OP_PHASE_SHIFT, comment="ctrl_phase moves by one cycle during the reset")
    sc.wait_cycles(14)
    sc.op(OP_CTRL_RESET_RELEASE, comment="control reset released")
    sc.read(pm.REG_CTRL, 0)
    for slot in range(4):
        for word in range(4):
            sc.read(pm.desc_address(slot, word), 0)
    sc.read(pm.REG_IRQ_ENABLE, 0)
    sc.check_irq(0)
    sc.note("ctrl rst ends")

    sc.wait_tiles(last + 1)
    sc.wait_cycles(300)
    sc.read(pm.REG_STATUS, status(next_index=1, flags=0b1111), STATUS_NEXT | STATUS_BUSY | STATUS_FLAGS)
    sc.read(pm.REG_IRQ_STATUS, 0)
    sc.note("kernel finished")

    # run is clear after the reset, so a new descriptor waits for it
    sc.slot_next = 1
    sc.slot_used = [False] * 4
    sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_DONE | pm.IRQ_PHASE_ERROR)
    sc.submit(Descriptor(4, 4, coef_base=700, shift=3, mode=SAD, last=1, x0=48, g0=2, tiles=5))
    sc.wait_cycles(400)
    sc.read(pm.desc_address(1, 3), 1)
    sc.read(pm.REG_STATUS, status(next_index=1), STATUS_NEXT | STATUS_BUSY)
    run_on(sc)
    sc.wait_done()
    sc.poll(pm.REG_IRQ_STATUS, pm.IRQ_DONE, ALL)
    sc.check_irq(1)
    sc.write(pm.REG_IRQ_STATUS, ALL)
    sc.check_irq(0)
    sc.read(pm.REG_STATUS, status(next_index=2), STATUS_NEXT | STATUS_BUSY)
    sc.note("after ctrl rst")

    # A descriptor already copied behind the running one is finished too
    running = Descriptor(3, 3, coef_base=800, shift=2, x0=16, g0=1, tiles=12, bands=2)
    copied = Descriptor(1, 1, coef_base=900, shift=0, mode=SAD, x0=400, g0=3, tiles=6)
    _, first, _ = sc.submit(running)
    sc.submit(copied)
    sc.write(pm.REG_CTRL, 1)
    sc.wait_tiles(first + 2)
    sc.read(pm.desc_address(3, 3), 0)
    sc.read(pm.REG_STATUS, status(next_index=0, busy=1), STATUS_NEXT | STATUS_BUSY)
    sc.op(OP_CTRL_RESET_ASSERT, comment="control reset with a copied descriptor waiting")
    sc.wait_cycles(16)
    sc.op(OP_CTRL_RESET_RELEASE, comment="control reset released")
    sc.read(pm.desc_address(3, 0), 0)
    sc.wait_done()
    sc.read(pm.REG_STATUS, status(next_index=0), STATUS_NEXT | STATUS_BUSY)
    sc.note("copied one runs")
    return sc


def build_phase(columns, seed):
    sc = Scenario("phase", columns, seed)
    standard_start(sc)
    sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_PHASE_ERROR)
    sc.submit(Descriptor(5, 5, coef_base=10, shift=6, x0=0, g0=0, tiles=16, bands=2))
    run_on(sc)
    sc.wait_tiles(2)
    sc.read(pm.REG_IRQ_STATUS, 0)
    sc.check_irq(0)

    for kind in (0, 1):
        sc.op(OP_PHASE_GLITCH, 7, kind, comment=f"ctrl_phase {'high' if kind == 0 else 'low'} for one extra cycle")
        for n in range(6):
            value = sc.random.getrandbits(32)
            sc.write(pm.desc_address(3, n % 3), value, order=n % 3)
            sc.read(pm.desc_address(3, n % 3), value & [0x07FFFFFF, 0x007FFFFF, 0xFF][n % 3])
        sc.read(pm.REG_IRQ_STATUS, pm.IRQ_PHASE_ERROR)
        sc.check_irq(1)
        sc.write(pm.REG_IRQ_STATUS, pm.IRQ_PHASE_ERROR)
        sc.read(pm.REG_IRQ_STATUS, 0)
        sc.check_irq(0)
        sc.note(f"phase error {kind}")
    sc.wait_done()
    sc.read(pm.REG_CTRL, 1)
    sc.note("kernel intact")
    return sc


def build_stream(columns, seed):
    sc = Scenario("stream", columns, seed)
    rng = sc.random
    sc.op(OP_GAPS, 40, comment="west gaps 40%")
    coefs = [rng.randrange(256) for _ in range(pm.COEF_COUNT)]
    coefs[0:256] = [0x7F] * 256
    coefs[256:512] = [0x80] * 256
    coefs[512:768] = [0x00] * 256
    words = [sum(coefs[4 * w + b] << (8 * b) for b in range(4)) for w in range(pm.COEF_WORDS)]
    sc.load_coefs(words)
    sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_LOAD_ERROR)

    flat = [[255] * pm.STRIP_WIDTH for _ in range(8)]
    ones = [[1] * pm.STRIP_WIDTH for _ in range(8)]
    for order in ("pixels_first", "roi_first", "interleaved"):
        fill = Fill(flat, ones)
        fill.order = order
        sc.fill(fill)
    sc.op(OP_WAIT_FILLS)
    sc.read(pm.REG_IRQ_STATUS, 0)

    # A pixel word beyond 512 is dropped and flags load_error
    fill = sc.random_fill(order="pixels_first")
    fill.add_extra(512, 0, 0xFFFFFFFFFFFFFFFF)
    sc.fill(fill)
    sc.op(OP_WAIT_FILLS)
    sc.poll(pm.REG_IRQ_STATUS, pm.IRQ_LOAD_ERROR)
    sc.check_irq(1)
    sc.write(pm.REG_IRQ_STATUS, pm.IRQ_LOAD_ERROR)
    sc.read(pm.REG_IRQ_STATUS, 0)
    sc.check_irq(0)
    sc.read(pm.REG_STATUS, status(flags=0b1111, filling=0), STATUS_FLAGS | STATUS_FILLING)
    sc.note("load error")

    # Saturation and shift extremes over flat 255
    extremes = [
        dict(coef_base=0, shift=0),
        dict(coef_base=256, shift=0),
        dict(coef_base=256, shift=31),
        dict(coef_base=0, shift=31),
        dict(coef_base=256, shift=8),
        dict(coef_base=0, shift=8),
        dict(coef_base=512, shift=0, mode=SAD),
        dict(coef_base=512, shift=1, mode=SAD),
    ]
    expected = [32767, -32768, -1, 0, -32640, 32385, 32767, 32640]
    first_run = True
    for fields, value in zip(extremes, expected):
        _, first, _ = sc.submit(Descriptor(16, 16, x0=rng.randrange(512), g0=0, tiles=1, **fields))
        lane = sc.tiles[first].beats[0] & 0xFFFF
        assert lane == value & 0xFFFF, (fields, lane)
        if first_run:
            run_on(sc)
            first_run = False
    sc.submit(Descriptor(7, 3, coef_base=800, shift=0, x0=5, g0=3, tiles=4))
    sc.submit(Descriptor(2, 5, coef_base=900, shift=31, x0=77, g0=3, tiles=4))
    sc.wait_done()
    sc.note("saturation")

    # Released groups refilled through gaps and back-pressure
    bands = 6
    fill = sc.random_fill(order="roi_first")
    fill.add_extra(64, 1, 0x0123456789ABCDEF)
    refills = [sc.fill(fill, send=False)]
    refills += [sc.fill(sc.random_fill(), send=False) for _ in range(bands + 1 - 4)]
    _, first, last = sc.submit(Descriptor(3, 3, coef_base=830, shift=4, mask_en=1, anchor_x=2,
                                          release=1, x0=8, g0=0, tiles=16, bands=bands))
    for handle in refills:
        sc.send_fill(handle)
    sc.wait_done()
    sc.op(OP_CHECK_BACKPRESSURE, comment="pix_ready was low under a valid word")
    sc.read(pm.REG_IRQ_STATUS, pm.IRQ_LOAD_ERROR)
    sc.note("gaps and stalls")
    return sc


def build_column_wrap(columns, seed):
    sc = Scenario("column_wrap", columns, seed)
    rng = sc.random

    # ROI bits at both ends of every row alternate from row to row, so a read of the next
    # row's word instead of the wrap to x = 0 flips every mask bit there
    ends = list(range(8)) + list(range(pm.STRIP_WIDTH - 8, pm.STRIP_WIDTH))
    for group in range(4):
        fill = sc.random_fill(0.6)
        for row in range(8):
            for x in ends:
                fill.roi[row][x] = (x + row) % 2
        sc.fill(fill)
    sc.load_coefs(random_coef_words(rng))

    # Tiles at 504 and 510 read up to x = 515 and x = 521
    sc.submit(Descriptor(5, 5, coef_base=40, shift=5, mode=MAC, mask_en=1, anchor_x=2, anchor_y=2,
                         x0=492, g0=0, tiles=5, bands=2))
    run_on(sc)
    sc.submit(Descriptor(5, 5, coef_base=300, shift=3, mode=SAD, mask_en=1, anchor_x=2, anchor_y=2,
                         x0=498, g0=3, tiles=4))
    sc.submit(Descriptor(3, 3, coef_base=700, shift=1, mode=SAD, mask_en=1, anchor_x=1, anchor_y=1,
                         x0=506, g0=1, tiles=3))
    sc.submit(Descriptor(5, 5, coef_base=900, shift=6, mode=MAC, x0=510, g0=2, tiles=2))
    sc.submit(Descriptor(16, 2, coef_base=960, shift=7, mode=MAC, mask_en=1, anchor_x=15, anchor_y=1,
                         x0=500, g0=0, tiles=2))
    sc.wait_done()
    sc.note("east edge wraps")
    return sc


def build_roi_after_pixels(columns, seed):
    sc = Scenario("roi_after_pixels", columns, seed)
    rng = sc.random
    first_pass = [sc.random_fill(0.5) for _ in range(4)]
    for fill in first_pass:
        sc.fill(fill)
    sc.load_coefs(random_coef_words(rng))

    # First pass over group 0 with its old ROI, then release it
    sc.submit(Descriptor(3, 3, coef_base=64, shift=2, mode=MAC, mask_en=1, anchor_x=1, anchor_y=1,
                         release=1, x0=0, g0=0, tiles=8))
    run_on(sc)
    sc.op(OP_WAIT_FILLS, comment="first pass accepted")
    sc.wait_done()
    sc.read(pm.REG_STATUS, status(flags=0b1110, filling=0), STATUS_FLAGS | STATUS_FILLING)

    # Refill of group 0 with every ROI bit inverted, pixel words first
    old_roi = first_pass[0].roi
    refill = sc.random_fill()
    refill.roi = [[1 - bit for bit in row] for row in old_roi]
    refill.order = "pixels_first"
    start, count, _, index = sc.fill(refill, send=False)

    # Both masked descriptors are taken and wait for group 0
    waiting = Descriptor(1, 1, coef_base=200, shift=0, mode=MAC, mask_en=1, x0=8, g0=0, tiles=10)
    slot, first, _ = sc.submit(waiting)
    sc.submit(Descriptor(5, 5, coef_base=400, shift=3, mode=SAD, mask_en=1, anchor_x=2, anchor_y=2,
                         x0=4, g0=0, tiles=6))
    sc.poll(pm.desc_address(slot, 3), 0, 1)

    sc.send_fill((start, pm.PIXEL_WORDS, False, index))
    sc.op(OP_WAIT_FILLS, comment="512 pixel words accepted")
    sc.wait_cycles(100)
    sc.read(pm.REG_STATUS, status(flags=0b1110, filling=0), STATUS_FLAGS | STATUS_FILLING)
    sc.note("no flag at 512")

    sc.send_fill((start + pm.PIXEL_WORDS, pm.ROI_WORDS, True, index))
    sc.op(OP_WAIT_FILLS, comment="every ROI word but the last accepted")
    sc.wait_cycles(100)
    sc.read(pm.REG_STATUS, status(flags=0b1110, filling=0), STATUS_FLAGS | STATUS_FILLING)
    sc.note("no flag at 575")

    sc.op(OP_SEND_HELD, comment="send the last ROI word, latency from its edge")
    latency = pm.band_latency(waiting, columns)
    sc.op(OP_BAND_LATENCY, first, latency, comment=f"tile {first} leaves {latency} cycles after the last ROI word")
    sc.wait_done()
    sc.read(pm.REG_STATUS, status(flags=0b1111, filling=1), STATUS_FLAGS | STATUS_FILLING)
    sc.note("new mask used")
    return sc


def build_descriptor_handover(columns, seed):
    sc = Scenario("descriptor_handover", columns, seed)
    standard_start(sc, roi_density=0.5)
    sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_DONE)

    # A ends with done while B, masked differently, is already running
    _, _, last_a = sc.submit(Descriptor(5, 5, coef_base=100, shift=4, mode=MAC, mask_en=1, anchor_x=2,
                                        anchor_y=2, last=1, x0=0, g0=0, tiles=6))
    _, _, last_b = sc.submit(Descriptor(3, 3, coef_base=500, shift=8, mode=SAD, mask_en=1,
                                        x0=40, g0=1, tiles=12))
    run_on(sc)
    sc.wait_tiles(last_a + 1)
    sc.poll(pm.REG_IRQ_STATUS, pm.IRQ_DONE, pm.IRQ_DONE, timeout=20)
    sc.check_irq(1)
    during_b = sc.mark()
    sc.op(OP_CHECK_BEFORE, during_b, last_b, 0, comment="done was seen while B still ran")
    sc.wait_done()
    sc.read(pm.REG_IRQ_STATUS, pm.IRQ_DONE)
    sc.write(pm.REG_IRQ_STATUS, pm.IRQ_DONE)
    sc.check_irq(0)
    sc.note("done of A")

    # C ends without done and unmasked D starts on its heels
    _, _, last_c = sc.submit(Descriptor(5, 5, coef_base=600, shift=8, mode=SAD, mask_en=1, anchor_x=4,
                                        anchor_y=4, x0=100, g0=2, tiles=4))
    _, _, last_d = sc.submit(Descriptor(1, 1, coef_base=900, shift=4, mode=MAC, last=1,
                                        x0=200, g0=3, tiles=40))
    sc.wait_tiles(last_c + 1)
    sc.read(pm.REG_IRQ_STATUS, 0)
    sc.check_irq(0)
    during_d = sc.mark()
    sc.op(OP_CHECK_BEFORE, during_d, last_d, 0, comment="no done was seen while D still ran")
    sc.wait_done()
    sc.poll(pm.REG_IRQ_STATUS, pm.IRQ_DONE, pm.IRQ_DONE, timeout=20)
    sc.check_irq(1)
    sc.write(pm.REG_IRQ_STATUS, pm.IRQ_DONE)
    sc.note("done of D")
    return sc


def build_phase_static(columns, seed):
    sc = Scenario("phase_static", columns, seed)
    values = [0x00ABC123, 0x003FE5A1, 0x5A]

    def dirty():
        sc.write(pm.REG_CTRL, 1)
        sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_PHASE_ERROR | pm.IRQ_LOAD_ERROR)
        for word, value in enumerate(values):
            sc.write(pm.desc_address(2, word), value)
        sc.read(pm.desc_address(2, 1), values[1])

    def reset_values():
        sc.read(pm.REG_CTRL, 0)
        sc.read(pm.REG_IRQ_ENABLE, 0)
        for word in range(4):
            sc.read(pm.desc_address(2, word), 0)
        sc.check_irq(0)

    # ctrl_phase stuck low, then stuck high, through a whole control reset
    for level in (0, 1):
        dirty()
        sc.op(OP_PHASE_HOLD, level, comment=f"ctrl_phase held {'high' if level else 'low'}")
        sc.wait_cycles(6)
        sc.op(OP_CTRL_RESET_ASSERT, comment="control reset with ctrl_phase static")
        sc.wait_cycles(16)
        sc.op(OP_CTRL_RESET_RELEASE, comment="control reset released")
        reset_values()
        sc.write(pm.desc_address(3, 1), values[1], order=ORDER_DATA_FIRST)
        sc.read(pm.desc_address(3, 1), values[1])
        sc.read(pm.REG_IRQ_STATUS, pm.IRQ_PHASE_ERROR, pm.IRQ_PHASE_ERROR)
        sc.op(OP_PHASE_RESUME, 0, comment="ctrl_phase toggles again, same phase")
        sc.wait_cycles(8)
        sc.write(pm.REG_IRQ_STATUS, ALL)
        sc.read(pm.REG_IRQ_STATUS, 0)
        sc.write(pm.desc_address(3, 1), 0)
        sc.note(f"held {'high' if level else 'low'}")

    # A held phase that resumes one cycle later realigns clk_ctrl during the reset
    for level in (1, 0):
        dirty()
        sc.op(OP_CTRL_RESET_ASSERT, comment="control reset")
        sc.wait_cycles(4)
        sc.op(OP_PHASE_HOLD, level, comment=f"ctrl_phase held {'high' if level else 'low'}")
        sc.wait_cycles(5)
        sc.op(OP_PHASE_RESUME, 1, comment="ctrl_phase toggles again, one cycle later")
        sc.wait_cycles(10)
        sc.op(OP_CTRL_RESET_RELEASE, comment="control reset released")
        reset_values()
        sc.read(pm.REG_IRQ_STATUS, 0)
        sc.write(pm.REG_IRQ_ENABLE, pm.IRQ_PHASE_ERROR, order=ORDER_ADDRESS_FIRST)
        sc.read(pm.REG_IRQ_ENABLE, pm.IRQ_PHASE_ERROR)
        sc.read(pm.REG_IRQ_STATUS, 0)
        sc.check_irq(0)
        sc.write(pm.REG_IRQ_ENABLE, 0)
        sc.note(f"realigned {'high' if level else 'low'}")
    return sc


BUILDERS = [build_workload, build_match, build_kernels, build_axi, build_core_reset,
            build_ctrl_reset, build_phase, build_stream, build_column_wrap, build_roi_after_pixels,
            build_descriptor_handover, build_phase_static]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--columns", type=int, default=6, choices=(6, 7, 8))
    parser.add_argument("--out", default=None, help="output folder (default tests/cases)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out = args.out or os.path.join(root, "tests", "cases")
    os.makedirs(out, exist_ok=True)
    command = f"model/gen_cases.py --columns {args.columns} --seed {args.seed}"
    for build in BUILDERS:
        scenario = build(args.columns, args.seed)
        scenario.write_files(out, command)
        print(f"{scenario.name}: {len(scenario.ops)} operations, {len(scenario.tiles)} tiles, "
              f"{len(scenario.fill_words)} west words")


if __name__ == "__main__":
    main()
