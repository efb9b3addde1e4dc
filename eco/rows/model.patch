diff --git a/model/README.rst b/model/README.rst
index d54223e..24b9079 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -12,7 +12,7 @@ pixels that its ``drive.txt`` plays, so regenerate the cases after any change
 to the model before you run them.
 
 You regenerate the bench cases with ``python3 model/make_cases.py``. It
-rewrites ``tests/cases/`` for all ten runs, or only for the runs that you
+rewrites ``tests/cases/`` for all twelve runs, or only for the runs that you
 name on its command line, and prints the ``clk_pix`` cycles of each run, in
 which every ``D`` is an estimate from the mean drain rate. The output depends
 on fixed seeds only, so an unchanged model gives identical files. The cases
diff --git a/model/make_cases.py b/model/make_cases.py
index 4dde409..212e112 100755
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,7 +5,7 @@ import argparse
 import math
 import os
 import sys
-from dataclasses import dataclass
+from dataclasses import dataclass, field
 
 import images
 from rawc_model import (
@@ -15,6 +15,7 @@ from rawc_model import (
     RESET_ENABLE,
     RESET_QTABLE,
     SLICES,
+    RowCounter,
     Settings,
     Status,
     encode_frame,
@@ -72,6 +73,10 @@ RATE_BUFFER = 3
 RATE_BUFFER_WRITE_FAILED = 0x08
 RATE_BUFFER_READ_FAILED = 0x10
 
+# H4 flags that a slice keeps until its own header carries them: bits 6, 8,
+# 9 and 10 (bit 7, the overflow, is kept per slice already)
+SHARED_FLAGS = 0x740
+
 
 class CaseError(Exception):
     pass
@@ -81,11 +86,25 @@ class CaseError(Exception):
 class SliceStatus(Status):
     # BIST result of every slice, slice s in bits 5s+4:5s in H4 order
     macro_failures: int = 0
+    # Flags that a disabled slice did not send, for its next header
+    kept: list = field(default_factory=lambda: [0] * SLICES)
 
     def word(self, slice_index, enables):
-        word = super().word(slice_index, enables) & ~0x1F
+        word = Status.word(self, slice_index, enables) & ~0x1F
+        word |= self.kept[slice_index]
         return word | ((self.macro_failures >> (5 * slice_index)) & 0x1F)
 
+    # Clear the flags that the headers of an accepted frame carry
+    def carry(self, enables):
+        flags = Status.word(self, 0, 0) & SHARED_FLAGS
+        for s in range(SLICES):
+            self.kept[s] = 0 if (enables >> s) & 1 else self.kept[s] | flags
+        self.frame_refused = False
+        self.pixel_reset = False
+        self.link_reset = False
+        self.config_refused = False
+        self.overflow &= ~enables
+
 
 def fault_failures(macro, kind):
     # H4 bits 4:0 that a fault in one macro sets, placed at its slice
@@ -142,6 +161,7 @@ class Case:
         self.active = reset_registers()
         self.frame_count = 0
         self.status = SliceStatus()
+        self.rows = RowCounter()
         self.resets = []
         self.bist_packet = None
         self.bist_result = 0
@@ -202,6 +222,11 @@ class Case:
     def command(self, text):
         self.commands.append(text)
 
+    def drive(self, flags, data, accepted=False):
+        self.command(f"P {flags:x} {data:024x}")
+        self.rows.cycle(flags & VALID, flags & LINE, flags & FRAME, accepted)
+        self.advance(1)
+
     # Acceptance of packets and frame starts
 
     def bus_state(self):
@@ -228,6 +253,8 @@ class Case:
 
     def idle(self, cycles, frame_high=False):
         self.command(f"I {cycles:x} {FRAME if frame_high else 0:x}")
+        if cycles:
+            self.rows.cycle(False, False, frame_high)
         self.advance(cycles)
 
     def set_hold(self, pattern):
@@ -254,6 +281,7 @@ class Case:
         if self.hold == 3:
             raise CaseError(f"{self.name}: drain with link_hold held high never ends")
         self.command("D")
+        self.rows.cycle(False, False, False)
         words = max(self.level)
         link_cycles = 2 * words / (1 - HOLD_FRACTION[self.hold]) + 64 + PIPELINE_SLACK
         cycles = math.ceil(link_cycles / LINK_CYCLES_PER_PIXEL_CYCLE)
@@ -266,6 +294,7 @@ class Case:
 
     def end(self):
         self.command("E")
+        self.rows.cycle(False, False, False)
         self.finish_frame()
 
     def init(self):
@@ -278,7 +307,6 @@ class Case:
     def packet(self, address, value):
         state = self.bus_state()
         data = (PACKET_MARK << 88) | (address << 80) | (value & 0xFFFFFFFF)
-        self.command(f"P {VALID:x} {data:024x}")
         if state == "bist":
             self.status.config_refused = True
         elif state == "open":
@@ -296,15 +324,14 @@ class Case:
                 self.shadow[BUDGET] = value & 0x3F
             else:
                 self.shadow[address] = value & 0xFFFFFFFF
-        self.advance(1)
+        self.drive(VALID, data)
 
-    def stray(self, data):
+    def stray(self, data, line=False):
         # A valid cycle outside a frame that is not a packet
         if (data >> 88) == PACKET_MARK:
             raise CaseError("stray cycle carries the packet mark")
         self.bus_state()
-        self.command(f"P {VALID:x} {data:024x}")
-        self.advance(1)
+        self.drive(VALID | (LINE if line else 0), data)
 
     def reset(self, kind, length=RESET_LENGTH):
         self.command(f"R {kind:x} {length:x}")
@@ -321,6 +348,7 @@ class Case:
         self.sent = list(self.written)
         if kind & PIXEL_RESET:
             self.status = SliceStatus(pixel_reset=True)
+            self.rows.pixel_reset()
             self.frame_count = 0
             self.shadow = reset_registers()
             self.active = reset_registers()
@@ -339,7 +367,7 @@ class Case:
                     raise CaseError(f"{self.name}: lane {s} may not overflow ({frame.demand[s]:.0f} words)")
         self.open_frame = None
 
-    def frame(self, image, blank=16, row_actions=None, stop_after_reset=False, expect_overflow=False):
+    def frame(self, image, blank=16, row_actions=None, stop_after_reset=False, expect_overflow=False, marks=None):
         if self.cycle - self.frame_low_since < VERTICAL_BLANKING:
             raise CaseError(f"{self.name}: vertical blanking shorter than {VERTICAL_BLANKING} cycles")
         state = self.bus_state()
@@ -355,17 +383,16 @@ class Case:
                 table=table_entries(self.active[QTABLE0], self.active[QTABLE1]),
             )
             enables = self.active[ENABLE]
+            if marks is not None and enables:
+                raise CaseError(f"{self.name}: rows off the row rules in a frame with slices enabled")
+            self.status.last_rows = self.rows.last_rows
             lanes = encode_frame(image, settings, enables, self.frame_count, self.status)
             for s, words in enumerate(lanes):
                 if words:
                     entries[s] = ["F", words]
                     self.lanes[s].append(entries[s])
             self.frame_count = (self.frame_count + 1) % 65536
-            self.status.frame_refused = False
-            self.status.pixel_reset = False
-            self.status.link_reset = False
-            self.status.config_refused = False
-            self.status.overflow &= ~enables
+            self.status.carry(enables)
             self.drained = False
             self.frames_accepted += 1
             row_rate = [8 * settings.budget / PAIRS_PER_ROW if entry else 0.0 for entry in entries]
@@ -398,8 +425,12 @@ class Case:
                 running = frame is not None and not frame.cut
                 self.production = [row_rate[s] if running else 0.0 for s in range(SLICES)]
                 flags = VALID | FRAME | (LINE if k == 0 else 0)
-                self.command(f"P {flags:x} {words[k]:024x}")
-                self.advance(1)
+                if marks is not None:
+                    flags = FRAME | marks(y, k)
+                start = y == 0 and k == 0
+                if start and flags != VALID | LINE | FRAME:
+                    raise CaseError(f"{self.name}: frame does not start with a line mark")
+                self.drive(flags, words[k], accepted=start and state == "open")
             self.production = [0.0] * SLICES
             if y < len(image) - 1:
                 self.idle(blank, frame_high=True)
@@ -750,7 +781,124 @@ def memfault(group_size):
     return case
 
 
-RUNS = (workload, virus, budgets, flatnoise, resets, resetsweep, hold, config, bist, memfault)
+def rows(group_size):
+    case = Case("rows", group_size)
+    case.init()
+    scene = images.Scene(1200)
+    case.idle(VERTICAL_BLANKING)
+
+    # Send frames of 3, 1 and 4 rows back to back
+    case.frame(scene.rows(3))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1, first_row=3))
+    case.idle(VERTICAL_BLANKING)
+
+    # Hold a link reset from the end of row 1 past the line mark of row 2
+    link_cut = {1: {500: [lambda: case.reset(LINK_RESET, 30)]}}
+    case.frame(scene.rows(4, first_row=4), row_actions=static_actions(link_cut))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(2, first_row=8))
+    case.idle(VERTICAL_BLANKING)
+
+    # Cut a frame with a pixel reset in row 1 and let its rows go on
+    pixel_cut = {1: {300: [lambda: case.reset(PIXEL_RESET)]}}
+    case.frame(scene.rows(3, first_row=10), row_actions=static_actions(pixel_cut))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1, first_row=13))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(2, first_row=14))
+    case.idle(VERTICAL_BLANKING)
+
+    # Start a frame in the cycle after a link reset ends, where it is ignored
+    case.drain()
+    case.idle(200)
+    case.reset(LINK_RESET)
+    case.idle(RESET_LENGTH + 1)
+    case.frame(scene.rows(1, first_row=16))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1, first_row=17))
+    case.idle(VERTICAL_BLANKING)
+
+    # Reset the pixel side in blanking after a counted frame
+    case.drain()
+    case.idle(200)
+    case.reset(PIXEL_RESET)
+    case.idle(RESET_LENGTH)
+    case.idle(100)
+    case.frame(scene.rows(2, first_row=18))
+    case.idle(VERTICAL_BLANKING)
+    case.end()
+    return case
+
+
+# Line marks that break the row rules are legal in a frame with every slice
+# disabled, since such a frame codes nothing. The first of these frames has a
+# mark in every 16th cycle of its row and a mark without pix_valid halfway
+# between, which count as 32 rows, and one more mark in the cycle where
+# pix_frame falls, which does not count. The second has a mark in every valid
+# cycle of nine rows (4,608 marks), which saturates the count at 4,095.
+def inner_marks(y, k):
+    if k % 16 == 0:
+        return VALID | LINE
+    if k % 16 == 8:
+        return LINE
+    return VALID
+
+
+def every_mark(y, k):
+    return VALID | LINE
+
+
+def rowlimit(group_size):
+    case = Case("rowlimit", group_size)
+    case.init()
+    scene = images.Scene(1300)
+
+    # Count marks inside a running row, with every slice disabled
+    case.packet(ENABLE, 0x0)
+    case.idle(VERTICAL_BLANKING)
+    case.frame(images.flat_rows(1), marks=inner_marks)
+    case.stray(0, line=True)
+    case.packet(ENABLE, 0xF)
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1))
+    case.idle(VERTICAL_BLANKING)
+
+    # Saturate the count
+    case.packet(ENABLE, 0x0)
+    case.idle(VERTICAL_BLANKING)
+    case.frame(images.flat_rows(9), marks=every_mark)
+    case.packet(ENABLE, 0xF)
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(2, first_row=1))
+    case.idle(VERTICAL_BLANKING)
+
+    # End a frame in the cycle after its start
+    # Its own header is loaded after it has ended, and must still carry the
+    # rows of the frame before it.
+    first = len(case.commands)
+    case.frame([[0] * 4096], marks=None)
+    passed = 0
+    for index in range(first, len(case.commands)):
+        if case.commands[index].startswith("P "):
+            passed += 1
+            if passed > 1:
+                case.commands[index] = "P 0 " + case.commands[index].split()[2]
+    case.idle(VERTICAL_BLANKING)
+
+    # Refuse a frame during a BIST between two accepted ones
+    case.drain()
+    case.packet(BIST, 1)
+    case.idle(100)
+    case.frame(scene.rows(3, first_row=3))
+    case.idle(BIST_DONE_AFTER - (case.cycle - case.bist_packet))
+    case.frame(scene.rows(1, first_row=6))
+    case.idle(VERTICAL_BLANKING)
+    case.end()
+    return case
+
+
+RUNS = (workload, virus, budgets, flatnoise, resets, resetsweep, hold, config, bist, memfault, rows, rowlimit)
 
 
 def main():
diff --git a/model/rawc_model.py b/model/rawc_model.py
index b253c9d..392358d 100644
--- a/model/rawc_model.py
+++ b/model/rawc_model.py
@@ -17,6 +17,7 @@ HEADER_WORDS = 6
 RESET_BUDGET = 24
 RESET_QTABLE = (0x43322110, 0xDB987654)
 RESET_ENABLE = 0xF
+ROWS_MAX = 4095
 
 # Two deliberately wrong rules. They exist only so that the tests can show
 # the row overrun that each of them causes. Never use them to make cases.
@@ -385,6 +386,7 @@ class Status:
     pixel_reset: bool = False
     link_reset: bool = False
     config_refused: bool = False
+    last_rows: int = 0
 
     def word(self, slice_index, enables):
         word = self.bist_failures & 0x1F
@@ -395,6 +397,7 @@ class Status:
         word |= int(self.link_reset) << 9
         word |= int(self.config_refused) << 10
         word |= (enables & 0xF) << 12
+        word |= min(self.last_rows, ROWS_MAX) << 16
         return word
 
 
@@ -421,7 +424,7 @@ def read_header(words):
     word = words[1]
     if word & 0xC:
         raise DecodeError("reserved bits of H1 are set")
-    if words[4] & 0xFFFF0800:
+    if words[4] & 0xF0000800:
         raise DecodeError("reserved bits of H4 are set")
     try:
         settings = Settings(
@@ -434,6 +437,35 @@ def read_header(words):
     return (word >> 16), word & 0x3, settings, words[4]
 
 
+# Rows of the last frame
+
+class RowCounter:
+    def __init__(self):
+        self.last_rows = 0
+        self.count = None
+
+    def pixel_reset(self):
+        self.last_rows = 0
+        self.count = None
+
+    # Follow one clk_pix cycle of the bus
+    # A frame start that the block refuses or ignores comes with accepted
+    # false, so none of its rows are counted.
+    def cycle(self, valid, line, frame, accepted=False):
+        if accepted:
+            if not (valid and line and frame):
+                raise ValueError("an accepted frame start needs pix_valid, pix_line and pix_frame high")
+            self.count = 1
+            return
+        if self.count is None:
+            return
+        if not frame:
+            self.last_rows = self.count
+            self.count = None
+        elif valid and line:
+            self.count = min(self.count + 1, ROWS_MAX)
+
+
 # Frames and lanes
 
 def slice_pairs(row, slice_index):
@@ -474,6 +506,10 @@ class DecodedLane:
     status_word: int
     rows: list
 
+    @property
+    def last_rows(self):
+        return (self.status_word >> 16) & ROWS_MAX
+
 
 def decode_lane(words, group_size=None, original=None):
     frame_count, slice_index, settings, status_word = read_header(words)
diff --git a/model/test_model.py b/model/test_model.py
index 3210c35..4227b8a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,13 +6,16 @@ import random
 import pytest
 
 import images
+import make_cases
 from rawc_model import (
     FULLNESS_WITHOUT_PADDING,
     GROUP_SIZES,
     HEADER_WORDS,
     RESERVE_STEP_12,
+    ROWS_MAX,
     SYNC_WORD,
     DecodeError,
+    RowCounter,
     Settings,
     Status,
     crc32,
@@ -24,6 +27,7 @@ from rawc_model import (
     header_words,
     join_link_words,
     link_words,
+    read_header,
     slice_pairs,
 )
 
@@ -112,6 +116,7 @@ def test_header_crc():
             bist_done=rng.random() < 0.5,
             overflow=int(rng.random() * 16),
             link_reset=rng.random() < 0.5,
+            last_rows=int(rng.random() * (ROWS_MAX + 1)),
         )
         table = tuple(int(rng.random() * 16) for _ in range(16))
         settings = Settings(group_size=GROUP_SIZES[trial % 3], budget=16 + trial % 17, table=table)
@@ -122,6 +127,142 @@ def test_header_crc():
         assert crc32(words[:5]) == words[5]
 
 
+# Rows of the last frame
+
+def play_frame(counter, rows, accepted=True, row_cycles=4, blank=2):
+    for y in range(rows):
+        for k in range(row_cycles):
+            counter.cycle(True, k == 0, True, accepted=accepted and y == 0 and k == 0)
+        if y < rows - 1:
+            for _ in range(blank):
+                counter.cycle(False, False, True)
+    counter.cycle(False, False, False)
+
+
+def test_rows_back_to_back():
+    counter = RowCounter()
+    seen = []
+    for rows in (3, 1, 5, 2, 2160):
+        seen.append(counter.last_rows)
+        play_frame(counter, rows)
+    assert seen == [0, 3, 1, 5, 2]
+    assert counter.last_rows == 2160
+
+
+def test_rows_after_pixel_reset():
+    counter = RowCounter()
+    play_frame(counter, 4)
+    counter.pixel_reset()
+    assert counter.last_rows == 0
+
+    # Lose a frame cut by a pixel reset, and the rows that follow the reset
+    play_frame(counter, 3)
+    counter.cycle(True, True, True, accepted=True)
+    counter.cycle(True, True, True)
+    counter.pixel_reset()
+    for _ in range(3):
+        counter.cycle(True, True, True)
+    counter.cycle(False, False, False)
+    assert counter.last_rows == 0
+    play_frame(counter, 2)
+    assert counter.last_rows == 2
+
+
+def test_rows_refused_frame_not_counted():
+    counter = RowCounter()
+    play_frame(counter, 2)
+    play_frame(counter, 6, accepted=False)
+    assert counter.last_rows == 2
+    play_frame(counter, 3)
+    assert counter.last_rows == 3
+
+
+def test_rows_count_valid_marks_in_the_frame():
+    counter = RowCounter()
+    counter.cycle(True, True, True, accepted=True)
+    counter.cycle(True, True, True)
+    counter.cycle(False, True, True)
+    counter.cycle(True, False, True)
+    counter.cycle(True, True, True)
+    assert counter.last_rows == 0
+    counter.cycle(True, True, False)
+    assert counter.last_rows == 3
+    counter.cycle(True, True, True)
+    counter.cycle(False, False, False)
+    assert counter.last_rows == 3
+    with pytest.raises(ValueError):
+        counter.cycle(True, False, True, accepted=True)
+
+
+def test_rows_saturate():
+    counter = RowCounter()
+    play_frame(counter, ROWS_MAX)
+    assert counter.last_rows == ROWS_MAX
+    play_frame(counter, 9, row_cycles=512, blank=16)
+    assert counter.last_rows == 9
+    counter.cycle(True, True, True, accepted=True)
+    for _ in range(ROWS_MAX + 10):
+        counter.cycle(True, True, True)
+    counter.cycle(False, False, False)
+    assert counter.last_rows == ROWS_MAX
+
+
+def test_rows_in_header():
+    image = images.flat_rows(1)
+    for rows in (0, 1, 2160, ROWS_MAX):
+        lanes = encode_frame(image, Settings(group_size=2), 0xB, 7, Status(last_rows=rows))
+        for slice_index, words in enumerate(lanes):
+            if not words:
+                continue
+            assert words[4] >> 28 == 0
+            assert (words[4] >> 16) & 0xFFF == rows
+            assert crc32(words[:5]) == words[5]
+            assert decode_lane(words, 2).last_rows == rows
+    words = lanes[0]
+    with pytest.raises(DecodeError):
+        read_header(words[:4] + [words[4] | 1 << 28] + [crc32(words[:4] + [words[4] | 1 << 28])])
+
+
+# Rows in the generated headers
+
+def header_rows(case, lane=0):
+    return [((words[4] >> 16) & 0xFFF, words[4] & 0x7FF) for mark, words in case.lanes[lane]]
+
+
+def test_generated_rows_link_reset_mid_frame():
+    case = make_cases.Case("link", CASE_GROUP_SIZE)
+    case.init()
+    case.idle(make_cases.VERTICAL_BLANKING)
+    cut = {1: {500: [lambda: case.reset(make_cases.LINK_RESET, 30)]}}
+    case.frame(images.flat_rows(4), row_actions=make_cases.static_actions(cut))
+    case.idle(make_cases.VERTICAL_BLANKING)
+    case.frame(images.flat_rows(1))
+    case.end()
+    assert [mark for mark, words in case.lanes[0]] == ["T", "F"]
+    assert header_rows(case) == [(0, 0x100), (4, 0x200)]
+
+
+def test_generated_rows_disabled_slices():
+    case = make_cases.Case("disabled", CASE_GROUP_SIZE)
+    case.init()
+    case.packet(make_cases.ENABLE, 0x0)
+    case.idle(make_cases.VERTICAL_BLANKING)
+    case.frame(images.flat_rows(2), marks=make_cases.every_mark)
+    case.packet(make_cases.ENABLE, 0x6)
+    case.idle(make_cases.VERTICAL_BLANKING)
+    case.frame(images.flat_rows(1))
+    case.packet(make_cases.ENABLE, 0xF)
+    case.idle(make_cases.VERTICAL_BLANKING)
+    case.frame(images.flat_rows(1))
+    case.idle(make_cases.VERTICAL_BLANKING)
+
+    # A disabled slice keeps the pixel reset flag for its next header
+    assert header_rows(case, 0) == [(1, 0x100)]
+    assert header_rows(case, 1) == [(1024, 0x100), (1, 0x000)]
+    with pytest.raises(make_cases.CaseError, match="row rules"):
+        case.frame(images.flat_rows(1), marks=make_cases.every_mark)
+
+
 # Corrupted input
 
 def corrupted(words, index, bit):
@@ -212,7 +353,8 @@ def test_flat_then_noise_row_overruns_without_padding(group_size):
 # Case files
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
-RUNS = ("workload", "virus", "budgets", "flatnoise", "resets", "resetsweep", "hold", "config", "bist", "memfault")
+RUNS = ("workload", "virus", "budgets", "flatnoise", "resets", "resetsweep", "hold", "config", "bist", "memfault",
+        "rows", "rowlimit")
 
 
 def read_lane(path):
@@ -236,6 +378,7 @@ def driven_frames(path):
     # Collect the rows of every frame start on the bus, accepted or not
     frames = []
     frame_high = False
+    row_open = False
     with open(path) as handle:
         lines = handle.read().splitlines()
     assert lines[0].startswith("# generated by model/make_cases.py")
@@ -251,12 +394,20 @@ def driven_frames(path):
                 if flags & 2:
                     frames[-1].append([])
                 frames[-1][-1].append(data)
+                row_open = True
+            elif row_open and not flags & 4 and frames and frames[-1] and len(frames[-1][-1]) < 512:
+                # Let a row run on for its 512 cycles after pix_frame falls, as the RTL codes it
+                frames[-1][-1].append(data)
             frame_high = bool(flags & 4)
         elif fields[0] == "I":
             assert len(fields) == 3
             int(fields[1], 16)
             frame_high = bool(int(fields[2], 16) & 4)
-        elif fields[0] in ("R", "H"):
+        elif fields[0] == "R":
+            assert len(fields) in (2, 3)
+            [int(field, 16) for field in fields[1:]]
+            row_open = False
+        elif fields[0] == "H":
             assert len(fields) in (2, 3)
             [int(field, 16) for field in fields[1:]]
         elif fields[0] == "D":
