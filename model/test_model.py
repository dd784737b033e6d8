#!/usr/bin/env python3
"""Self-test of the reference model against hand-worked cases."""

import os
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pea_model as pm  # noqa: E402


def flat_fill(value, roi=1):
    return pm.Fill([[value] * pm.STRIP_WIDTH for _ in range(8)],
                   [[roi] * pm.STRIP_WIDTH for _ in range(8)])


def flat_model(columns, value, coef, roi=1):
    model = pm.TileModel(columns)
    for _ in range(4):
        model.add_fill(flat_fill(value, roi))
    model.coefs = [coef & 0xFF] * pm.COEF_COUNT
    return model


def lane(beat, row):
    value = beat >> (16 * row) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Arithmetic(unittest.TestCase):

    def test_normalize(self):
        self.assertEqual(pm.normalize(900, 2), 225)
        self.assertEqual(pm.normalize(-7, 1), -4)
        self.assertEqual(pm.normalize(-1, 31), -1)
        self.assertEqual(pm.normalize(8290560, 0), 32767)
        self.assertEqual(pm.normalize(8290560, 31), 0)
        self.assertEqual(pm.normalize(-8355840, 0), -32768)
        self.assertEqual(pm.normalize(-8355840, 7), -32768)
        self.assertEqual(pm.normalize(-8355840, 8), -32640)
        self.assertEqual(pm.normalize(-8355840, 31), -1)
        self.assertEqual(pm.normalize(32767, 0), 32767)
        self.assertEqual(pm.normalize(32768, 0), 32767)
        self.assertEqual(pm.normalize(-32769, 0), -32768)

    def test_products(self):
        self.assertEqual(pm.product(255, 0x80, pm.MAC), -32640)
        self.assertEqual(pm.product(255, 0x7F, pm.MAC), 32385)
        self.assertEqual(pm.product(10, 0xF0, pm.SAD), 230)
        self.assertEqual(pm.product(240, 0x0A, pm.SAD), 230)

    def test_descriptor_words(self):
        desc = pm.Descriptor(kw=11, kh=5, coef_base=1000, shift=31, mode=pm.SAD, mask_en=1,
                             release=1, last=1, x0=500, g0=3, tiles=64, bands=64,
                             anchor_x=10, anchor_y=4)
        words = desc.words()
        self.assertEqual(words[0], 1000 | 10 << 10 | 4 << 14 | 31 << 18 | 1 << 23 | 7 << 24)
        self.assertEqual(words[1], 500 | 3 << 9 | 63 << 11 | 63 << 17)
        self.assertEqual(words[2], 0x4A)
        self.assertEqual(words[3], 1)
        again = pm.Descriptor.from_words(words)
        self.assertEqual(again.words(), words)


class Tiles(unittest.TestCase):

    def test_flat_patch(self):
        # 3 x 3 ones over a flat 100 gives 900, shift 2 gives 225 everywhere
        model = flat_model(8, 100, 1)
        tile = model.run(pm.Descriptor(3, 3, shift=2))[0]
        self.assertEqual(len(tile.beats), 8)
        for beat in tile.beats:
            for row in range(8):
                self.assertEqual(lane(beat, row), 225)
        self.assertEqual((tile.match_sum, tile.match_pos, tile.match_none), (225, 0, 0))

    def test_flat_5x5_shift_8(self):
        # the design review's case: 25 x 2 x 100 = 5000, shifted by 8 is 19
        model = flat_model(8, 100, 2)
        tile = model.run(pm.Descriptor(5, 5, shift=8))[0]
        self.assertEqual(lane(tile.beats[0], 0), 19)

    def test_16x16_extreme(self):
        # 256 products of 255 x -128 stay inside 24 bits
        model = flat_model(8, 255, -128)
        tile = model.run(pm.Descriptor(16, 16, shift=0))[0]
        self.assertEqual(tile.sums[0][0], -8355840)
        self.assertGreaterEqual(tile.sums[0][0], pm.SUM_MIN)
        self.assertEqual(lane(tile.beats[0], 7), -32768)
        model = flat_model(8, 255, -128)
        tile = model.run(pm.Descriptor(16, 16, shift=8))[0]
        self.assertEqual(lane(tile.beats[3], 2), -32640)
        model = flat_model(8, 255, -128)
        tile = model.run(pm.Descriptor(16, 16, shift=31))[0]
        self.assertEqual(lane(tile.beats[0], 0), -1)
        model = flat_model(8, 255, 127)
        tile = model.run(pm.Descriptor(16, 16, shift=0))[0]
        self.assertEqual(tile.sums[7][7], 8290560)
        self.assertEqual(lane(tile.beats[0], 0), 32767)
        model = flat_model(8, 255, 127)
        tile = model.run(pm.Descriptor(16, 16, shift=31))[0]
        self.assertEqual(lane(tile.beats[0], 0), 0)

    def test_beat_order_and_shift(self):
        # pixel = column number, 1 x 1 coefficient 1: beat k carries column 7 - k
        pixels = [[x % 256 for x in range(pm.STRIP_WIDTH)] for _ in range(8)]
        roi = [[1] * pm.STRIP_WIDTH for _ in range(8)]
        model = pm.TileModel(8)
        for _ in range(4):
            model.add_fill(pm.Fill(pixels, roi))
        model.coefs = [1] * pm.COEF_COUNT
        tiles = model.run(pm.Descriptor(1, 1, x0=16, tiles=2))
        self.assertEqual([lane(beat, 0) for beat in tiles[0].beats], [23, 22, 21, 20, 19, 18, 17, 16])
        self.assertEqual(lane(tiles[1].beats[7], 5), 24)
        self.assertEqual((tiles[0].match_sum, tiles[0].match_pos), (16, 0))

    def test_column_wrap(self):
        # the tile at x0 = 508 reads columns 508 to 511 and then 0 to 3
        pixels = [[x % 256 for x in range(pm.STRIP_WIDTH)] for _ in range(8)]
        roi = [[1] * pm.STRIP_WIDTH for _ in range(8)]
        model = pm.TileModel(8)
        for _ in range(4):
            model.add_fill(pm.Fill(pixels, roi))
        model.coefs = [1] * pm.COEF_COUNT
        tile = model.run(pm.Descriptor(2, 1, x0=508))[0]
        # column 3 adds pixels 511 and 0
        self.assertEqual(lane(tile.beats[4], 0), 255 + 0)
        self.assertEqual(lane(tile.beats[0], 0), 3 + 4)

    def test_roi_wrap_stays_in_row(self):
        # anchor bits of the tile at 508 run on to x = 0 to 3 of the same row, never the next row
        pixels = [[1] * pm.STRIP_WIDTH for _ in range(8)]
        roi = [[y % 2] * pm.STRIP_WIDTH for y in range(8)]
        for y in range(8):
            roi[y][0:4] = [1 - y % 2] * 4
        model = pm.TileModel(8)
        for _ in range(4):
            model.add_fill(pm.Fill(pixels, roi))
        model.coefs = [1] * pm.COEF_COUNT
        tile = model.run(pm.Descriptor(1, 1, mask_en=1, x0=508))[0]
        self.assertEqual([tile.masked[0][c] for c in range(8)], [True] * 4 + [False] * 4)
        self.assertEqual([tile.masked[1][c] for c in range(8)], [False] * 4 + [True] * 4)

    def test_all_masked(self):
        model = flat_model(8, 50, 3, roi=0)
        tile = model.run(pm.Descriptor(3, 3, mode=pm.SAD, mask_en=1, anchor_x=1, anchor_y=1))[0]
        self.assertEqual(tile.beats, [0] * 8)
        self.assertEqual((tile.match_sum, tile.match_pos, tile.match_none), (0, 0, 1))

    def test_single_unmasked(self):
        # only the ROI bit under element (5, 3) is set; anchor (2, 1)
        model = pm.TileModel(8)
        pixels = [[(7 * x + y) % 256 for x in range(pm.STRIP_WIDTH)] for y in range(8)]
        for group in range(4):
            roi = [[0] * pm.STRIP_WIDTH for _ in range(8)]
            if group == 0:
                roi[5 + 1][3 + 2] = 1
            model.add_fill(pm.Fill(pixels, roi))
        model.coefs = [9] * pm.COEF_COUNT
        tile = model.run(pm.Descriptor(3, 3, mode=pm.SAD, mask_en=1, anchor_x=2, anchor_y=1))[0]
        self.assertEqual((tile.match_pos, tile.match_none), (5 * 8 + 3, 0))
        self.assertEqual(tile.match_sum, tile.sums[5][3])
        for k, beat in enumerate(tile.beats):
            for row in range(8):
                expected = tile.sums[5][3] if (row, 7 - k) == (5, 3) else 0
                self.assertEqual(lane(beat, row), expected)

    def test_ties(self):
        # flat 10 against reference 7: every SAD sum is 27, the tie goes to the lowest index
        model = flat_model(8, 10, 7)
        tile = model.run(pm.Descriptor(3, 1, mode=pm.SAD))[0]
        self.assertEqual((tile.match_sum, tile.match_pos, tile.match_none), (9, 0, 0))
        # with element 0 and 1 masked the tie goes to element 2
        sums = [[27] * 8 for _ in range(8)]
        masked = [[False] * 8 for _ in range(8)]
        masked[0][0] = masked[0][1] = True
        self.assertEqual(pm.tile_match(sums, masked, 0, 8), (27, 2, 0))

    def test_raw_sum_decides(self):
        # 17 and 16 both normalize to 1 with shift 4; the raw 16 at index 21 wins
        sums = [[100] * 8 for _ in range(8)]
        masked = [[False] * 8 for _ in range(8)]
        sums[0][1] = 17
        sums[2][5] = 16
        self.assertEqual(pm.tile_match(sums, masked, 4, 8), (1, 21, 0))
        # negative MAC sums are smaller
        sums[7][7] = -5
        self.assertEqual(pm.tile_match(sums, masked, 4, 8), (-1, 63, 0))

    def test_index_with_six_columns(self):
        sums = [[5] * 6 for _ in range(8)]
        masked = [[False] * 6 for _ in range(8)]
        sums[3][4] = 1
        self.assertEqual(pm.tile_match(sums, masked, 0, 6), (1, 22, 0))


class Schedule(unittest.TestCase):

    def test_plan_table(self):
        # worst case over tile origins against the plan's table for eight columns
        table = {(1, 1): 8, (2, 2): 12, (3, 3): 16, (4, 4): 26, (5, 5): 32, (9, 9): 89, (16, 16): 278}
        for (kw, kh), worst in table.items():
            times = [pm.tile_time(kw, kh, 8, x) for x in range(pm.STRIP_WIDTH)]
            self.assertEqual(max(times), worst, (kw, kh))

    def test_5x5_aligned(self):
        self.assertEqual(pm.tile_time(5, 5, 8, 0), 30)
        self.assertEqual(pm.tile_time(5, 5, 8, 64), 30)
        self.assertEqual(pm.tile_time(5, 5, 8, 5), 32)

    def test_transfers(self):
        self.assertEqual(pm.transfer_moves(5, 5, 8), 4)
        self.assertEqual(pm.transfer_moves(4, 4, 8), 8)
        self.assertEqual(pm.transfer_moves(9, 9, 8), 0)
        self.assertEqual(pm.transfer_moves(11, 5, 8), 2)
        self.assertEqual(pm.transfer_moves(9, 9, 6), 2)
        self.assertEqual(pm.tile_time(9, 9, 8, 0), 81)
        self.assertEqual(pm.tile_time(16, 1, 8, 0), 22)

    def test_walk_matches_formula(self):
        for columns in (6, 7, 8):
            for kw in (1, 2, 3, 5, 8, 9, 11, 16):
                for kh in (1, 2, 3, 4, 5, 9, 12, 16):
                    for x0 in (0, 3, 505):
                        desc = pm.Descriptor(kw, kh, x0=x0, tiles=5)
                        steps = pm.band_steps(desc, 0, columns)
                        ends = [n for n, step in enumerate(steps)
                                if step[0] == "coef" and step[2] == pm.snake(kw, kh, step[1] % 2)[-1]]
                        self.assertEqual(len(ends), 5)
                        for tile in range(1, 5):
                            x, _ = pm.tile_origin(desc, 0, tile, columns)
                            self.assertEqual(ends[tile] - ends[tile - 1],
                                             pm.tile_time(kw, kh, columns, x),
                                             (columns, kw, kh, x0, tile))
                            self.assertGreaterEqual(ends[tile] - ends[tile - 1], columns)

    def test_no_free_cycles_9x9(self):
        desc = pm.Descriptor(9, 9, x0=0, tiles=8)
        self.assertEqual(pm.free_cycles_after_first_coef(desc, 0, 8), 0)
        desc = pm.Descriptor(9, 9, x0=4, tiles=8)
        self.assertGreater(pm.free_cycles_after_first_coef(desc, 0, 8), 0)

    def test_band_latency(self):
        # 18 cycles without the mask, 12 more with it and 20 more when the first ROI bits cross a word
        self.assertEqual(pm.band_latency(pm.Descriptor(1, 1), 8), 18)
        self.assertEqual(pm.band_latency(pm.Descriptor(1, 1, mask_en=1, x0=56), 8), 30)
        self.assertEqual(pm.band_latency(pm.Descriptor(1, 1, mask_en=1, x0=57), 8), 38)
        self.assertEqual(pm.band_latency(pm.Descriptor(1, 1, mask_en=1, x0=127), 8), 38)
        self.assertEqual(pm.band_latency(pm.Descriptor(1, 1, mask_en=1, x0=128), 8), 30)
        self.assertEqual(pm.roi_wait(pm.Descriptor(2, 1, mask_en=1, anchor_x=1, x0=56), 8), 20)
        self.assertEqual(pm.roi_wait(pm.Descriptor(2, 1, anchor_x=1, x0=56), 8), 0)
        self.assertEqual(pm.roi_wait(pm.Descriptor(1, 1, mask_en=1, x0=58), 6), 12)
        self.assertEqual(pm.roi_wait(pm.Descriptor(1, 1, mask_en=1, x0=59), 6), 20)
        with self.assertRaises(ValueError):
            pm.band_latency(pm.Descriptor(2, 1), 8)

    def test_band_groups(self):
        self.assertEqual(pm.band_groups(pm.Descriptor(1, 1, g0=3), 0), [3])
        self.assertEqual(pm.band_groups(pm.Descriptor(5, 5, g0=3), 0), [3, 0])
        self.assertEqual(pm.band_groups(pm.Descriptor(9, 9, g0=1), 0), [1, 2])
        self.assertEqual(pm.band_groups(pm.Descriptor(3, 10, g0=2), 1), [3, 0, 1])


class Loader(unittest.TestCase):

    def test_words(self):
        fill = flat_fill(3)
        fill.pixels[0][9] = 0xAB
        fill.roi[1][70] = 0
        words = fill.words()
        self.assertEqual(len(words), 576)
        self.assertEqual(words[1], (0, 0x0303030303AB03 | 0x03 << 56, 1))
        roi_words = [data for is_roi, data, _ in words if is_roi]
        self.assertEqual(roi_words[9], ((1 << 64) - 1) ^ (1 << 6))
        pm.check_fill_words(words)

    def test_dropped_words(self):
        fill = flat_fill(3)
        fill.order = "pixels_first"
        fill.add_extra(512, 0, 0x1111)
        words = fill.words()
        self.assertEqual(words[512], (0, 0x1111, 0))
        pm.check_fill_words(words)

    def test_release_order(self):
        model = pm.TileModel(8)
        for value in range(7):
            model.add_fill(flat_fill(value))
        model.coefs = [1] * pm.COEF_COUNT
        tiles = model.run(pm.Descriptor(1, 1, g0=0, bands=6, release=1))
        # band b reads group b mod 4; group 0 is refilled by fill 4, group 1 by fill 5
        self.assertEqual([lane(t.beats[0], 0) for t in tiles], [0, 1, 2, 3, 4, 5])
        with self.assertRaises(AssertionError):
            model.run(pm.Descriptor(2, 2, g0=2, bands=2))


class Cases(unittest.TestCase):

    def test_cases_are_current(self):
        # the committed case files must be what the generator writes now
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        cases = os.path.join(root, "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, os.path.join(root, "model", "gen_cases.py"), "--out", scratch],
                           check=True, stdout=subprocess.DEVNULL)
            for name in sorted(os.listdir(scratch)):
                self.assertTrue(os.path.exists(os.path.join(cases, name)), f"{name} is missing")
                with open(os.path.join(scratch, name)) as new, open(os.path.join(cases, name)) as old:
                    self.assertTrue(new.read() == old.read(), f"{name} is stale, run model/gen_cases.py")


if __name__ == "__main__":
    unittest.main(verbosity=1)
