diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-22 18:33:39.241885424 +0000
+++ b/model/gen_cases.py	2026-12-22 18:56:18.836526976 +0000
@@ -291,6 +291,72 @@
     return first, last
 
 
+# Rounding tiles
+#
+# Element (r, c) of a rounding tile reads two pixels of its own, at column x + c in rows r and
+# r + 8, through coefficients 127 and -128, so its sum can be set anywhere from -32640 to 32385.
+# Kernel column COLUMNS adds one offset to every element from flat pixels east of the tile, which
+# carries the sums out to the 16-bit limits of a shift by 1.
+
+ROUND_ROWS = 9
+ROUND_LEVEL = 255
+
+
+def round_kernel(columns, offset):
+    """Coefficients of the (COLUMNS + 1) x 9 rounding kernel whose east column sums to offset."""
+    width = columns + 1
+    coefs = [0] * (width * ROUND_ROWS)
+    coefs[0] = 127
+    coefs[8 * width] = -128
+    left = offset
+    for row in range(ROUND_ROWS):
+        weight = max(-128, min(127, left))
+        coefs[row * width + columns] = weight
+        left -= weight
+    if left:
+        raise ValueError(f"offset {offset} does not fit one kernel column")
+    return coefs
+
+
+def pixel_pair(total):
+    """Pixels p and q with 127 p - 128 q = total."""
+    for p in range(-total % 128, 256, 128):
+        q, rest = divmod(127 * p - total, 128)
+        if not rest and 0 <= q <= 255:
+            return p, q
+    raise ValueError(f"no pair of pixels sums to {total}")
+
+
+def place_round_tile(pixels, roi, x, values, offset, columns):
+    """Pixels and ROI of the tile at x in group 0 whose element (r, c) sums values[(r + c) mod n].
+
+    The ROI over the tile and its flat columns holds a single 1, at (x + COLUMNS, 8), so a masked
+    descriptor with the anchor at (COLUMNS - c, 8 - r) leaves element (r, c) alone unmasked.
+    """
+    for r in range(8):
+        for c in range(columns):
+            top, bottom = pixel_pair(values[(r + c) % len(values)] - ROUND_LEVEL * offset)
+            pixels[r][x + c] = top
+            pixels[r + 8][x + c] = bottom
+    for y in range(16):
+        for c in range(columns):
+            pixels[y][x + columns + c] = ROUND_LEVEL
+        for c in range(2 * columns):
+            roi[y][x + c] = 0
+    roi[8][x + columns] = 1
+
+
+def place_wide_tile(pixels, x, columns):
+    """Pixels of 128 with 255 in the east columns, for 16 x 16 kernels in groups 0 to 2.
+
+    The west half of the elements sums 256 pixels of 128, which through coefficients of -128 gives
+    -2^22, exactly half an LSB at shift 23. The east half takes in one or more columns of 255.
+    """
+    for y in range(15 + pm.ROWS):
+        for u in range(columns + 15):
+            pixels[y][x + u] = 255 if u >= 15 + (columns + 1) // 2 else 128
+
+
 # Runs
 
 def build_workload(columns, seed):
@@ -378,6 +444,23 @@
         for c in range(columns):
             pixels[8 + r][base_b + columns + c] = 50 + 16 + (r * columns + c) % 16
 
+    # Rounding tiles in groups 0 and 1 east of x = 352, each kernel in a coefficient block of its own
+    round_tiles = {}
+    x = 352
+    for name, values, offset, base in (("small", [3, -3, -1, 1, -2, 2], 0, 128),
+                                       ("middle", [383, 384, -384, -385, 127, -128], 0, 128),
+                                       ("high", [65535, 65533, 65537, 32767, 32768, 49151], 200, 256),
+                                       ("low", [-65535, -65536, -65537, -65538, -32769, -32768], -200, 384)):
+        place_round_tile(pixels, roi, x, values, offset, columns)
+        kernel = round_kernel(columns, offset)
+        coefs[base:base + len(kernel)] = [weight & 0xFF for weight in kernel]
+        round_tiles[name] = (x, values, base)
+        x += 2 * columns
+    wide_x = x
+    place_wide_tile(pixels, wide_x, columns)
+    coefs[512:768] = [127] * 256
+    coefs[768:1024] = [-128 & 0xFF] * 256
+
     fills = []
     for group in range(4):
         rows = range(8 * group, 8 * group + 8)
@@ -389,6 +472,42 @@
     for fill in fills:
         sc.fill(fill)
 
+    # Rounding in every lane, small sums at shift 1 first, so that RTL that still floors fails the first tile
+    def round_desc(name, shift, **fields):
+        x, _, base = round_tiles[name]
+        return Descriptor(columns + 1, ROUND_ROWS, coef_base=base, shift=shift, x0=x, g0=0, **fields)
+
+    plain = [("small", 1), ("small", 0), ("small", 2), ("middle", 8), ("middle", 0), ("high", 1),
+             ("high", 0), ("low", 1), ("low", 0), ("low", 24)]
+    plain += [("small", shift) for shift in range(23, 32)]
+    for number, (name, shift) in enumerate(plain):
+        _, first, _ = sc.submit(round_desc(name, shift))
+        values = round_tiles[name][1]
+        assert all(sc.tiles[first].sums[r][c] == values[(r + c) % len(values)]
+                   for r in range(pm.ROWS) for c in range(columns)), name
+        if number == 0:
+            run_on(sc)
+    for shift in range(22, 32):
+        _, first, _ = sc.submit(Descriptor(16, 16, coef_base=768, shift=shift, x0=wide_x, g0=0))
+        assert sc.tiles[first].sums[0][0] == -(1 << 22)
+    for shift in (23, 24):
+        sc.submit(Descriptor(16, 16, coef_base=512, shift=shift, x0=wide_x, g0=0))
+
+    # match_sum from one unmasked element, a different lane each
+    picks = [("small", 3, 1, 2), ("small", -1, 1, 0), ("small", 1, 1, 1), ("small", -2, 2, 0),
+             ("middle", 383, 8, 1), ("middle", 384, 8, 2), ("middle", -384, 8, -1),
+             ("high", 65535, 1, 32767), ("high", 65533, 1, 32767), ("high", 65537, 1, 32767),
+             ("low", -65535, 1, -32767), ("low", -65537, 1, -32768)]
+    for number, (name, value, shift, expected) in enumerate(picks):
+        values = round_tiles[name][1]
+        r = number % pm.ROWS
+        c = (values.index(value) - r) % len(values)
+        _, first, _ = sc.submit(round_desc(name, shift, mask_en=1, anchor_x=columns - c, anchor_y=8 - r))
+        tile = sc.tiles[first]
+        assert (tile.match_sum, tile.match_pos, tile.match_none) == (expected, r * columns + c, 0), name
+    sc.wait_done()
+    sc.note("rounding")
+
     desc_a = Descriptor(3, 3, coef_base=0, shift=0, mode=SAD, mask_en=1, x0=0, g0=0,
                         tiles=6, anchor_x=ax, anchor_y=ay)
     _, first_a, _ = sc.submit(desc_a)
@@ -848,7 +967,7 @@
         dict(coef_base=512, shift=0, mode=SAD),
         dict(coef_base=512, shift=1, mode=SAD),
     ]
-    expected = [32767, -32768, -1, 0, -32640, 32385, 32767, 32640]
+    expected = [32767, -32768, 0, 0, -32640, 32385, 32767, 32640]
     first_run = True
     for fields, value in zip(extremes, expected):
         _, first, _ = sc.submit(Descriptor(16, 16, x0=rng.randrange(512), g0=0, tiles=1, **fields))
diff -ru a/model/pea_model.py b/model/pea_model.py
--- a/model/pea_model.py	2026-12-22 18:33:39.241964211 +0000
+++ b/model/pea_model.py	2026-12-22 18:34:07.328557838 +0000
@@ -125,8 +125,8 @@
 
 
 def normalize(total, shift):
-    """Arithmetic right shift (toward minus infinity), then signed 16-bit saturation."""
-    value = total >> shift
+    """Round to nearest with halves toward plus infinity, then signed 16-bit saturation."""
+    value = (total + (1 << shift) // 2) >> shift
     return max(RESULT_MIN, min(RESULT_MAX, value))
 
 
@@ -333,7 +333,7 @@
 
 class TileResult:
     def __init__(self, desc_id, band, tile, beats, match_sum, match_pos,
-                 match_none, interval, sums, masked):
+                 match_none, interval, sums, masked, shift):
         self.desc_id = desc_id
         self.band = band
         self.tile = tile
@@ -344,6 +344,7 @@
         self.interval = interval
         self.sums = sums
         self.masked = masked
+        self.shift = shift
 
 
 def tile_sums(pixel, roi, coefs, desc, x, y, columns):
@@ -465,7 +466,7 @@
                 match_sum, match_pos, match_none = tile_match(sums, masked, desc.shift, self.columns)
                 interval = tile_time(desc.kw, desc.kh, self.columns, x) if tile else 0
                 tiles.append(TileResult(desc_id, band, tile, beats, match_sum, match_pos,
-                                        match_none, interval, sums, masked))
+                                        match_none, interval, sums, masked, desc.shift))
             if desc.release:
                 self.releases[groups[0]] += 1
         self.results.extend(tiles)
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 18:33:39.242005228 +0000
+++ b/model/test_model.py	2026-12-22 18:50:07.623302545 +0000
@@ -1,14 +1,17 @@
 #!/usr/bin/env python3
 """Self-test of the reference model against hand-worked cases."""
 
+import math
 import os
 import subprocess
 import sys
 import tempfile
 import unittest
+from fractions import Fraction
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
+import gen_cases  # noqa: E402
 import pea_model as pm  # noqa: E402
 
 
@@ -30,22 +33,56 @@
     return value - 0x10000 if value & 0x8000 else value
 
 
+def rounded(total, shift):
+    """floor(S / 2^shift + 1/2) in exact arithmetic, saturated to 16 bits."""
+    value = math.floor(Fraction(total, 1 << shift) + Fraction(1, 2))
+    return max(pm.RESULT_MIN, min(pm.RESULT_MAX, value))
+
+
 class Arithmetic(unittest.TestCase):
 
     def test_normalize(self):
         self.assertEqual(pm.normalize(900, 2), 225)
-        self.assertEqual(pm.normalize(-7, 1), -4)
-        self.assertEqual(pm.normalize(-1, 31), -1)
+        self.assertEqual(pm.normalize(-7, 1), -3)
+        self.assertEqual(pm.normalize(-1, 31), 0)
         self.assertEqual(pm.normalize(8290560, 0), 32767)
         self.assertEqual(pm.normalize(8290560, 31), 0)
         self.assertEqual(pm.normalize(-8355840, 0), -32768)
         self.assertEqual(pm.normalize(-8355840, 7), -32768)
         self.assertEqual(pm.normalize(-8355840, 8), -32640)
-        self.assertEqual(pm.normalize(-8355840, 31), -1)
+        self.assertEqual(pm.normalize(-8355840, 31), 0)
         self.assertEqual(pm.normalize(32767, 0), 32767)
         self.assertEqual(pm.normalize(32768, 0), 32767)
         self.assertEqual(pm.normalize(-32769, 0), -32768)
 
+    def test_rounding(self):
+        cases = [
+            (3, 0, 3), (-3, 0, -3),
+            (3, 1, 2), (-3, 1, -1), (-1, 1, 0), (1, 1, 1), (2, 2, 1), (-2, 2, 0),
+            (383, 8, 1), (384, 8, 2), (-384, 8, -1), (-385, 8, -2),
+            (65535, 1, 32767), (65533, 1, 32767), (-65535, 1, -32767), (-65536, 1, -32768),
+            (65537, 1, 32767), (-65537, 1, -32768), (-65538, 1, -32768),
+            (-(1 << 22), 22, -1), (-(1 << 22) - 1, 22, -1), (-(1 << 22), 23, 0), (-(1 << 22) - 1, 23, -1),
+            (8290560, 23, 1), (-8355840, 23, -1),
+        ]
+        for total, shift, value in cases:
+            self.assertEqual(pm.normalize(total, shift), value, (total, shift))
+        # from shift 24 on every 24-bit sum rounds to 0
+        for shift in range(24, 32):
+            for total in (pm.SUM_MIN, -(1 << 22) - 1, -1, 0, 1, pm.SUM_MAX):
+                self.assertEqual(pm.normalize(total, shift), 0, (total, shift))
+
+    def test_rounding_formula(self):
+        totals = {pm.SUM_MIN, pm.SUM_MAX}
+        for bit in range(23):
+            for near in range(-2, 3):
+                totals.update({(1 << bit) + near, -(1 << bit) + near, 3 * (1 << bit) // 2 + near,
+                               -3 * (1 << bit) // 2 + near})
+        totals.update(range(-1000, 1001))
+        for shift in range(32):
+            for total in sorted(totals):
+                self.assertEqual(pm.normalize(total, shift), rounded(total, shift), (total, shift))
+
     def test_products(self):
         self.assertEqual(pm.product(255, 0x80, pm.MAC), -32640)
         self.assertEqual(pm.product(255, 0x7F, pm.MAC), 32385)
@@ -78,10 +115,10 @@
         self.assertEqual((tile.match_sum, tile.match_pos, tile.match_none), (225, 0, 0))
 
     def test_flat_5x5_shift_8(self):
-        # the design review's case: 25 x 2 x 100 = 5000, shifted by 8 is 19
+        # the design review's case: 25 x 2 x 100 = 5000, and 5000 / 256 = 19.53 rounds to 20
         model = flat_model(8, 100, 2)
         tile = model.run(pm.Descriptor(5, 5, shift=8))[0]
-        self.assertEqual(lane(tile.beats[0], 0), 19)
+        self.assertEqual(lane(tile.beats[0], 0), 20)
 
     def test_16x16_extreme(self):
         # 256 products of 255 x -128 stay inside 24 bits
@@ -95,7 +132,7 @@
         self.assertEqual(lane(tile.beats[3], 2), -32640)
         model = flat_model(8, 255, -128)
         tile = model.run(pm.Descriptor(16, 16, shift=31))[0]
-        self.assertEqual(lane(tile.beats[0], 0), -1)
+        self.assertEqual(lane(tile.beats[0], 0), 0)
         model = flat_model(8, 255, 127)
         tile = model.run(pm.Descriptor(16, 16, shift=0))[0]
         self.assertEqual(tile.sums[7][7], 8290560)
@@ -186,8 +223,12 @@
         sums[0][1] = 17
         sums[2][5] = 16
         self.assertEqual(pm.tile_match(sums, masked, 4, 8), (1, 21, 0))
-        # negative MAC sums are smaller
+        # negative MAC sums are smaller; -5 / 16 rounds to 0
         sums[7][7] = -5
+        self.assertEqual(pm.tile_match(sums, masked, 4, 8), (0, 63, 0))
+        sums[7][7] = -8
+        self.assertEqual(pm.tile_match(sums, masked, 4, 8), (0, 63, 0))
+        sums[7][7] = -9
         self.assertEqual(pm.tile_match(sums, masked, 4, 8), (-1, 63, 0))
 
     def test_index_with_six_columns(self):
@@ -299,6 +340,36 @@
 
 class Cases(unittest.TestCase):
 
+    def test_rounding_cases(self):
+        # the match run shows each directed sum at its shift in all eight lanes and in match_sum
+        columns = 6
+        scenario = gen_cases.build_match(columns, 1)
+        in_lanes = [(3, 0), (-3, 0), (3, 1), (-3, 1), (-1, 1), (1, 1), (2, 2), (-2, 2),
+                    (383, 8), (384, 8), (-384, 8), (-385, 8),
+                    (65535, 1), (65533, 1), (65537, 1), (-65535, 1), (-65536, 1), (-65537, 1),
+                    (-(1 << 22), 22), (-(1 << 22), 23)]
+        in_lanes += [(total, shift) for total in (-3, -1, 1) for shift in range(23, 32)]
+        in_match = [(3, 1), (-3, 1), (-1, 1), (1, 1), (-2, 2), (383, 8), (384, 8), (-384, 8), (-385, 8),
+                    (65535, 1), (65533, 1), (65537, 1), (-65535, 1), (-65537, 1)]
+        in_match += [(-3, shift) for shift in range(23, 32)]
+        lanes = {case: set() for case in in_lanes}
+        matched = set()
+        for tile in scenario.tiles:
+            for r in range(pm.ROWS):
+                for c in range(columns):
+                    case = (tile.sums[r][c], tile.shift)
+                    if not tile.masked[r][c] and case in lanes:
+                        self.assertEqual(lane(tile.beats[columns - 1 - c], r), rounded(*case), case)
+                        lanes[case].add(r)
+            if not tile.match_none:
+                r, c = divmod(tile.match_pos, columns)
+                matched.add((tile.sums[r][c], tile.shift))
+                self.assertEqual(tile.match_sum, rounded(tile.sums[r][c], tile.shift))
+        for case, rows in lanes.items():
+            self.assertEqual(rows, set(range(pm.ROWS)), case)
+        for case in in_match:
+            self.assertIn(case, matched)
+
     def test_cases_are_current(self):
         # the committed case files must be what the generator writes now
         root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
diff -ru a/tb/pea_tile_tb.sv b/tb/pea_tile_tb.sv
--- a/tb/pea_tile_tb.sv	2026-12-22 18:33:39.242098132 +0000
+++ b/tb/pea_tile_tb.sv	2026-12-22 18:36:01.393539001 +0000
@@ -153,6 +153,7 @@
   logic [63:0] exp_tiles [0:TILE_DEPTH-1];
 
   string test;
+  string cases;
   real period_ns;
   int columns;
   int total_tiles;
@@ -738,17 +739,20 @@
     s_axi_arvalid = 1'b0;
     s_axi_rready = 1'b0;
 
-    // Case files from model/gen_cases.py
+    // Case files from model/gen_cases.py, in tests/cases unless +cases names another folder
     if (!$value$plusargs("test=%s", test)) begin
       test = "workload";
     end
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = "tests/cases";
+    end
     script[0] = '1;
-    $readmemh($sformatf("tests/cases/%s.script.hex", test), script);
-    $readmemh($sformatf("tests/cases/%s.fill.hex", test), fill_mem);
-    $readmemh($sformatf("tests/cases/%s.beats.hex", test), exp_beats);
-    $readmemh($sformatf("tests/cases/%s.tiles.hex", test), exp_tiles);
+    $readmemh($sformatf("%s/%s.script.hex", cases, test), script);
+    $readmemh($sformatf("%s/%s.fill.hex", cases, test), fill_mem);
+    $readmemh($sformatf("%s/%s.beats.hex", cases, test), exp_beats);
+    $readmemh($sformatf("%s/%s.tiles.hex", cases, test), exp_tiles);
     if (script[0][159:128] != OP_COLUMNS) begin
-      fail($sformatf("cannot read tests/cases/%s.script.hex", test));
+      fail($sformatf("cannot read %s/%s.script.hex", cases, test));
     end
     columns = int'(script[0][127:96]);
     total_tiles = int'(script[0][95:64]);
