diff --git a/model/README.rst b/model/README.rst
index 37d3a8e..fc906ab 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -12,8 +12,9 @@ pixels that its ``drive.txt`` plays, so regenerate the cases after any change
 to the model before you run them.
 
 You regenerate the bench cases with ``python3 model/make_cases.py``. It
-rewrites ``tests/cases/`` for all thirteen runs (the bench's twelve and
-memfault), or only for the runs that you name on its command line, and
+rewrites ``tests/cases/`` for all fourteen runs (the bench's twelve,
+memfault, and rowlimit, whose script the rowrules run also plays), or only
+for the runs that you name on its command line, and
 prints the ``clk_pix`` cycles of each run, in which every ``D`` is an
 estimate from the mean drain rate. The output depends
 on fixed seeds only, so an unchanged model gives identical files. The cases
diff --git a/model/make_cases.py b/model/make_cases.py
index 5ffdc8b..cf6c32e 100755
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -2,6 +2,7 @@
 # Bench case generator
 
 import argparse
+import copy
 import math
 import os
 import sys
@@ -16,6 +17,7 @@ from rawc_model import (
     RESET_QTABLE,
     SLICES,
     RowCounter,
+    RowRules,
     Settings,
     Status,
     encode_frame,
@@ -42,6 +44,11 @@ FILL_LIMIT = 490
 OVERFLOW_MARGIN = 100
 PIPELINE_SLACK = 16
 
+# Both resets are held for the bench's first 16 cycles, and a D command idles
+# the bus for at least 64 clk_link cycles
+BENCH_RESET_CYCLES = 16
+DRAIN_LEAST = 60
+
 PIXEL_RESET = 1
 LINK_RESET = 2
 BOTH_RESETS = 3
@@ -164,6 +171,18 @@ class Case:
         self.status = SliceStatus()
         self.rows = RowCounter()
         self.resets = []
+
+        # Row rules, followed cycle by cycle on the bench's exact count
+        # rules_early lets the slices that may overflow stop at once, so
+        # that a bit which depends on the overflow cycle is found.
+        self.rules = RowRules()
+        self.rules_early = None
+        self.early_stopped = ()
+        self.bus_cycle = 0
+        self.reset_low = {kind: [(-BENCH_RESET_CYCLES, 0)] for kind in (PIXEL_RESET, LINK_RESET)}
+        self.frame_high = False
+        self.coded_until = None
+        self.last_entries = None
         self.bist_packet = None
         self.bist_result = 0
         self.fault = None
@@ -226,12 +245,59 @@ class Case:
     def drive(self, flags, data, accepted=False):
         self.command(f"P {flags:x} {data:024x}")
         self.rows.cycle(flags & VALID, flags & LINE, flags & FRAME, accepted)
+        self.follow(flags, accepted)
+        self.note_frame(flags & FRAME)
         self.advance(1)
 
+    def note_frame(self, high):
+        if self.frame_high and not high:
+            self.frame_low_since = self.cycle
+        self.frame_high = bool(high)
+
+    # Row rules
+
+    def reset_active(self, kind, cycle):
+        return any(start <= cycle < end for start, end in self.reset_low[kind])
+
+    def resets_pending(self, first, last):
+        # Tell whether a synchronized reset is high while cycles first to last register
+        return any(start <= last - 1 and end > first - 1 for windows in self.reset_low.values()
+                   for start, end in windows)
+
+    def follow(self, flags, start=False):
+        # The synchronized reset is high in the cycle that registers bus cycle c
+        # when the port was low in cycle c - 1.
+        cycle = self.bus_cycle
+        controls = (flags & VALID, flags & LINE, flags & FRAME)
+        resets = (self.reset_active(PIXEL_RESET, cycle - 1), self.reset_active(LINK_RESET, cycle - 1))
+        self.rules.cycle(*controls, start, *resets)
+        if self.rules_early is not None:
+            self.rules_early.cycle(*controls, start, *resets, stopped=self.early_stopped)
+            if self.rules_early.state()[1:] != self.rules.state()[1:]:
+                raise CaseError(f"{self.name}: H4 bit 11 depends on the overflow cycle (cycle {self.cycle})")
+            if self.rules_early.state() == self.rules.state():
+                self.rules_early = None
+        self.bus_cycle += 1
+
+    def follow_idle(self, cycles, frame_high):
+        # Skip idle cycles once no row runs and no reset is near
+        flags = FRAME if frame_high else 0
+        while cycles > 0:
+            quiet = not self.rules.running() and self.rules_early is None
+            if quiet and not self.resets_pending(self.bus_cycle, self.bus_cycle + cycles - 1):
+                self.follow(flags)
+                self.bus_cycle += cycles - 1
+                return
+            self.follow(flags)
+            cycles -= 1
+
     # Acceptance of packets and frame starts
 
     def bus_state(self):
         for start, rise in self.resets:
+            # The port is not yet synchronized in the first two cycles of a reset
+            if start <= self.cycle < start + IGNORED_CYCLES:
+                raise CaseError(f"{self.name}: access at cycle {self.cycle} in the first cycles of a reset")
             if start <= self.cycle < rise:
                 return "reset"
             if rise <= self.cycle < rise + IGNORED_CYCLES:
@@ -256,6 +322,8 @@ class Case:
         self.command(f"I {cycles:x} {FRAME if frame_high else 0:x}")
         if cycles:
             self.rows.cycle(False, False, frame_high)
+            self.follow_idle(cycles, frame_high)
+            self.note_frame(frame_high)
         self.advance(cycles)
 
     def set_hold(self, pattern):
@@ -283,6 +351,12 @@ class Case:
             raise CaseError(f"{self.name}: drain with link_hold held high never ends")
         self.command("D")
         self.rows.cycle(False, False, False)
+        self.follow_idle(DRAIN_LEAST, False)
+        self.note_frame(False)
+        if self.rules.running() or self.rules_early is not None \
+                or self.resets_pending(self.bus_cycle, self.bus_cycle + PAIRS_PER_ROW):
+            raise CaseError(f"{self.name}: D at cycle {self.cycle} while a row or a reset is under way")
+        self.coded_until = None
         words = max(self.level)
         link_cycles = 2 * words / (1 - HOLD_FRACTION[self.hold]) + 64 + PIPELINE_SLACK
         cycles = math.ceil(link_cycles / LINK_CYCLES_PER_PIXEL_CYCLE)
@@ -336,6 +410,9 @@ class Case:
 
     def reset(self, kind, length=RESET_LENGTH):
         self.command(f"R {kind:x} {length:x}")
+        for port in (PIXEL_RESET, LINK_RESET):
+            if kind & port:
+                self.hold_reset(port, length)
         # Mark every frame that may still be in flight as cut
         for frame in self.undelivered:
             frame.cut = True
@@ -358,6 +435,16 @@ class Case:
             self.status.link_reset = True
         self.resets.append((self.cycle, self.cycle + length))
 
+    def hold_reset(self, port, length):
+        # A reset that comes while the port is low lengthens it, as the bench does
+        windows = [(start, end) for start, end in self.reset_low[port] if end >= self.bus_cycle - 2]
+        if windows and windows[-1][1] > self.bus_cycle:
+            start, end = windows.pop()
+            windows.append((start, max(end, self.bus_cycle + length)))
+        else:
+            windows.append((self.bus_cycle, self.bus_cycle + length))
+        self.reset_low[port] = windows
+
     def finish_frame(self):
         frame = self.open_frame
         if frame is None:
@@ -368,8 +455,13 @@ class Case:
                     raise CaseError(f"{self.name}: lane {s} may not overflow ({frame.demand[s]:.0f} words)")
         self.open_frame = None
 
+    # A frame whose controls break the row rules on purpose gives, for each
+    # row y and pair k, the marks of its cycle. Its pix_data stays the image,
+    # so an enabled slice codes the image as long as it follows exactly the
+    # rows of the image. last_row_cycles cuts the last row short for a frame
+    # start in the cycle after.
     def frame(self, image, blank=16, row_actions=None, stop_after_reset=False, expect_overflow=False, marks=None,
-              idle_before=VERTICAL_BLANKING):
+              idle_before=VERTICAL_BLANKING, controls=None, last_row_cycles=PAIRS_PER_ROW):
         if self.cycle - self.frame_low_since < idle_before:
             raise CaseError(f"{self.name}: vertical blanking shorter than {idle_before} cycles")
         state = self.bus_state()
@@ -388,6 +480,13 @@ class Case:
             if marks is not None and enables:
                 raise CaseError(f"{self.name}: rows off the row rules in a frame with slices enabled")
             self.status.last_rows = self.rows.last_rows
+            self.status.rows_broken = self.rules.noted
+
+            # Let the start cut the frame before while its last row may still be in the pipeline
+            if self.coded_until is not None and self.bus_cycle < self.coded_until + VERTICAL_BLANKING:
+                for entry in self.last_entries:
+                    if entry is not None:
+                        entry[0] = "T"
             lanes = encode_frame(image, settings, enables, self.frame_count, self.status)
             for s, words in enumerate(lanes):
                 if words:
@@ -407,6 +506,8 @@ class Case:
         self.open_frame = OpenFrame(entries, last_cycle, expect_overflow)
         if state == "open":
             self.undelivered.append(self.open_frame)
+            self.last_entries = entries
+        coded = [s for s in range(SLICES) if entries[s] is not None]
         for s in range(SLICES):
             if entries[s] is not None:
                 self.add_words(s, HEADER_WORDS)
@@ -414,7 +515,8 @@ class Case:
         for y, row in enumerate(image):
             actions = row_actions(y) if row_actions else {}
             words = pair_words(row)
-            for k in range(PAIRS_PER_ROW):
+            cycles = last_row_cycles if y == len(image) - 1 else PAIRS_PER_ROW
+            for k in range(cycles):
                 for action in actions.get(k, ()):
                     action()
                 if stop_after_reset and self.open_frame is None:
@@ -429,16 +531,32 @@ class Case:
                 flags = VALID | FRAME | (LINE if k == 0 else 0)
                 if marks is not None:
                     flags = FRAME | marks(y, k)
+                if controls is not None:
+                    flags = controls(y, k)
                 start = y == 0 and k == 0
                 if start and flags != VALID | LINE | FRAME:
                     raise CaseError(f"{self.name}: frame does not start with a line mark")
+                if flags & (VALID | FRAME) == VALID and (words[k] >> 88) == PACKET_MARK:
+                    raise CaseError(f"{self.name}: pixels after pix_frame falls carry the packet mark")
                 self.drive(flags, words[k], accepted=start and state == "open")
+
+                # Check that every enabled slice takes the image's rows
+                if coded and running:
+                    if k == 0:
+                        self.coded_until = self.bus_cycle + PAIRS_PER_ROW - 1
+                    if any(self.rules.slices[s].row_cycles != k + 1 for s in coded):
+                        raise CaseError(f"{self.name}: rows off the row rules in a frame with slices enabled "
+                                        f"(row {y}, pair {k})")
+                if start and expect_overflow and state == "open":
+                    self.rules_early = copy.deepcopy(self.rules)
+                    self.early_stopped = tuple(coded)
             self.production = [0.0] * SLICES
-            if y < len(image) - 1:
+            if y < len(image) - 1 and blank:
                 self.idle(blank, frame_high=True)
         if self.open_frame is not None:
             self.open_frame.final = list(self.written)
-        self.frame_low_since = self.cycle
+        if self.frame_high:
+            self.frame_low_since = self.cycle
 
     # Output
 
@@ -851,9 +969,30 @@ def every_mark(y, k):
     return VALID | LINE
 
 
+def start_only(y, k):
+    return VALID | LINE | FRAME if k == 0 else 0
+
+
+# Controls of rows that keep the rules except in the cycles given, as (row,
+# pair), and from the cycle where pix_frame falls on
+def row_breaks(changes, frame_falls=None):
+    def controls(y, k):
+        flags = changes.get((y, k), VALID | FRAME | (LINE if k == 0 else 0))
+        if frame_falls is not None and (y, k) >= frame_falls:
+            flags &= ~FRAME
+        return flags
+    return controls
+
+
 def rowlimit(group_size):
     case = Case("rowlimit", group_size)
     case.init()
+    limit_rows(case)
+    case.end()
+    return case
+
+
+def limit_rows(case):
     scene = images.Scene(1300)
 
     # Count marks inside a running row, with every slice disabled
@@ -878,14 +1017,7 @@ def rowlimit(group_size):
     # End a frame in the cycle after its start
     # Its own header is loaded after it has ended, and must still carry the
     # rows of the frame before it.
-    first = len(case.commands)
-    case.frame([[0] * 4096], marks=None)
-    passed = 0
-    for index in range(first, len(case.commands)):
-        if case.commands[index].startswith("P "):
-            passed += 1
-            if passed > 1:
-                case.commands[index] = "P 0 " + case.commands[index].split()[2]
+    case.frame([[0] * 4096], controls=start_only)
     case.idle(VERTICAL_BLANKING)
 
     # Refuse a frame during a BIST between two accepted ones
@@ -896,6 +1028,146 @@ def rowlimit(group_size):
     case.idle(BIST_DONE_AFTER - (case.cycle - case.bist_packet))
     case.frame(scene.rows(1, first_row=6))
     case.idle(VERTICAL_BLANKING)
+
+
+# H4 bit 11 reports the frame before. Breaks with slices enabled keep the
+# image's pixels on the bus, so each slice still codes the image. The bench
+# takes twelve runs at most, so this run ends with the rowlimit script.
+NO_VALID = FRAME
+INNER_MARK = VALID | LINE | FRAME
+
+
+def rowrules(group_size):
+    case = Case("rowrules", group_size)
+    case.init()
+    scene = images.Scene(1500)
+    case.idle(VERTICAL_BLANKING)
+
+    # Drop pix_valid in the second cycle of the first frame after the reset
+    case.frame(scene.rows(2), controls=row_breaks({(0, 1): NO_VALID}))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(2, first_row=2))
+    case.idle(VERTICAL_BLANKING)
+
+    # Mark the 512th cycle of a row, then let pix_frame fall inside the last row
+    case.frame(scene.rows(2, first_row=4), controls=row_breaks({(1, 511): INNER_MARK}))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(2, first_row=6), controls=row_breaks({}, frame_falls=(1, 300)))
+    case.idle(VERTICAL_BLANKING)
+
+    # Break twice in one frame, then send two clean frames
+    case.frame(scene.rows(3, first_row=8), controls=row_breaks({(0, 200): NO_VALID, (2, 100): INNER_MARK}))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1, first_row=11))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1, first_row=12))
+    case.idle(VERTICAL_BLANKING)
+
+    # Start rows back to back and the next frame after a short blanking
+    case.packet(ENABLE, 0x0)
+    case.idle(VERTICAL_BLANKING)
+    case.frame(images.flat_rows(3), blank=0)
+    case.packet(ENABLE, 0xF)
+    case.idle(20)
+    case.frame(scene.rows(1, first_row=13), idle_before=21)
+    case.idle(VERTICAL_BLANKING)
+
+    # Break a frame with every slice disabled, then one with two disabled
+    case.packet(ENABLE, 0x0)
+    case.idle(VERTICAL_BLANKING)
+    case.frame(images.flat_rows(2), controls=row_breaks({(1, 256): NO_VALID}))
+    case.packet(ENABLE, 0x5)
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(2, first_row=14), controls=row_breaks({(1, 50): NO_VALID}))
+    case.packet(ENABLE, 0xF)
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1, first_row=16))
+    case.idle(VERTICAL_BLANKING)
+
+    # Cut a frame broken in row 0 with a link reset in row 1
+    link_cut = {1: {300: [lambda: case.reset(LINK_RESET)]}}
+    case.frame(scene.rows(3, first_row=17), row_actions=static_actions(link_cut),
+               controls=row_breaks({(0, 100): NO_VALID}))
+    case.idle(VERTICAL_BLANKING)
+
+    # Break the running row after a link reset, then only a row after one
+    late_break = {0: {400: [lambda: case.reset(LINK_RESET)]}}
+    case.frame(scene.rows(2, first_row=20), row_actions=static_actions(late_break),
+               controls=row_breaks({(0, 450): NO_VALID}))
+    case.idle(VERTICAL_BLANKING)
+    early_reset = {0: {100: [lambda: case.reset(LINK_RESET)]}}
+    case.frame(scene.rows(3, first_row=22), row_actions=static_actions(early_reset),
+               controls=row_breaks({(2, 100): NO_VALID}))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1, first_row=25))
+    case.idle(VERTICAL_BLANKING)
+
+    # Start a row in the cycle after rst_link_n falls, and one three cycles after
+    for reset_pair, first_row in ((511, 26), (509, 27)):
+        case.packet(ENABLE, 0x0)
+        case.idle(VERTICAL_BLANKING)
+        edge = {0: {reset_pair: [lambda: case.reset(LINK_RESET)]}}
+        case.frame(images.flat_rows(2), blank=0, row_actions=static_actions(edge),
+                   controls=row_breaks({(1, 10): NO_VALID}))
+        case.packet(ENABLE, 0xF)
+        case.idle(VERTICAL_BLANKING)
+        case.frame(scene.rows(1, first_row=first_row))
+        case.idle(VERTICAL_BLANKING)
+
+    # Break a frame before and after a pixel reset that cuts it
+    pixel_cut = {1: {200: [lambda: case.reset(PIXEL_RESET)]}}
+    case.frame(scene.rows(3, first_row=28), row_actions=static_actions(pixel_cut),
+               controls=row_breaks({(0, 100): NO_VALID, (2, 10): NO_VALID}))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1, first_row=31))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1, first_row=32))
+    case.idle(VERTICAL_BLANKING)
+
+    # Reset both sides in the blanking after a broken frame
+    case.frame(scene.rows(2, first_row=33), controls=row_breaks({(1, 300): NO_VALID}))
+    case.idle(VERTICAL_BLANKING)
+    case.drain()
+    case.idle(200)
+    case.reset(BOTH_RESETS)
+    case.idle(RESET_LENGTH + 100)
+    case.frame(scene.rows(1, first_row=35))
+    case.idle(VERTICAL_BLANKING)
+
+    # Break a frame that BIST refuses, after a clean accepted one
+    case.drain()
+    case.packet(BIST, 1)
+    case.idle(100)
+    case.frame(scene.rows(2, first_row=36), controls=row_breaks({(0, 100): NO_VALID}))
+    case.idle(BIST_DONE_AFTER - (case.cycle - case.bist_packet))
+    case.frame(scene.rows(1, first_row=38))
+    case.idle(VERTICAL_BLANKING)
+
+    # Break the last row after three slices have overflowed, the fourth disabled
+    case.packet(BUDGET, 32)
+    case.packet(ENABLE, 0x7)
+    case.idle(VERTICAL_BLANKING)
+    case.set_hold(3)
+    case.frame(images.noise_rows(4, seed=1501), expect_overflow=True, controls=row_breaks({(3, 100): NO_VALID}))
+    case.idle(VERTICAL_BLANKING)
+    case.set_hold(0)
+    case.drain()
+    case.packet(ENABLE, 0xF)
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1, first_row=39))
+    case.idle(VERTICAL_BLANKING)
+
+    # Break the last cycle of a frame and start the next in the cycle after
+    case.frame(scene.rows(2, first_row=40), controls=row_breaks({}, frame_falls=(1, 511)))
+    idle_bus = {(1, k): 0 for k in range(200, 300)}
+    case.frame(scene.rows(2, first_row=42), idle_before=1, controls=row_breaks(idle_bus), last_row_cycles=300)
+    case.frame(scene.rows(1, first_row=44))
+    case.idle(VERTICAL_BLANKING)
+    case.frame(scene.rows(1, first_row=45))
+    case.idle(VERTICAL_BLANKING)
+
+    # Play the marks and frames of the rowlimit run
+    limit_rows(case)
     case.end()
     return case
 
@@ -966,7 +1238,7 @@ def longidle(group_size):
 
 
 RUNS = (workload, virus, budgets, flatnoise, resets, resetsweep, hold, config, bist, memfault, rows, rowlimit,
-        longidle)
+        rowrules, longidle)
 
 
 def main():
diff --git a/model/rawc_model.py b/model/rawc_model.py
index 392358d..3d7f841 100644
--- a/model/rawc_model.py
+++ b/model/rawc_model.py
@@ -387,6 +387,7 @@ class Status:
     link_reset: bool = False
     config_refused: bool = False
     last_rows: int = 0
+    rows_broken: bool = False
 
     def word(self, slice_index, enables):
         word = self.bist_failures & 0x1F
@@ -396,6 +397,7 @@ class Status:
         word |= int(self.pixel_reset) << 8
         word |= int(self.link_reset) << 9
         word |= int(self.config_refused) << 10
+        word |= int(self.rows_broken) << 11
         word |= (enables & 0xF) << 12
         word |= min(self.last_rows, ROWS_MAX) << 16
         return word
@@ -424,7 +426,7 @@ def read_header(words):
     word = words[1]
     if word & 0xC:
         raise DecodeError("reserved bits of H1 are set")
-    if words[4] & 0xF0000800:
+    if words[4] & 0xF0000000:
         raise DecodeError("reserved bits of H4 are set")
     try:
         settings = Settings(
@@ -466,6 +468,76 @@ class RowCounter:
             self.count = min(self.count + 1, ROWS_MAX)
 
 
+# Row rules of the accepted frame
+
+class SliceRows:
+    def __init__(self):
+        self.following = False
+        self.row_cycles = 0
+
+    def state(self):
+        return self.following, self.row_cycles
+
+    # Take one bus cycle and tell whether it breaks the running row
+    # row_cycles counts the cycles of the running row taken so far, 0 when
+    # none runs. A row is open for a new mark once it has had its 512.
+    def cycle(self, valid, line, frame, take, stop, reset):
+        if reset:
+            self.following = False
+            self.row_cycles = 0
+            return False
+        open_row = self.row_cycles in (0, PAIRS_PER_ROW)
+        broken = not open_row and (not valid or not frame or line)
+        if take or (self.following and valid and line and frame and open_row):
+            self.row_cycles = 1
+        elif 0 < self.row_cycles < PAIRS_PER_ROW:
+            self.row_cycles += 1
+        else:
+            self.row_cycles = 0
+        if take:
+            self.following = True
+        elif stop or not frame:
+            self.following = False
+        return broken
+
+
+class RowRules:
+    def __init__(self):
+        self.slices = [SliceRows() for _ in range(SLICES)]
+        self.noted = False
+        self.last_broken = False
+
+    def state(self):
+        return tuple(rows.state() for rows in self.slices), self.noted, self.last_broken
+
+    # Follow one clk_pix cycle of the bus
+    # start marks an accepted frame start. The resets and stops are those
+    # in force in the next cycle, where the block registers this bus cycle:
+    # pixel_reset and link_reset the synchronized resets, stopped the slices
+    # whose overflow pulse is high then.
+    def cycle(self, valid, line, frame, start=False, pixel_reset=False, link_reset=False, stopped=()):
+        valid, line, frame = bool(valid), bool(line), bool(frame)
+        if start and not (valid and line and frame):
+            raise ValueError("an accepted frame start needs pix_valid, pix_line and pix_frame high")
+        take = bool(start) and not link_reset
+        broken = False
+        for s, rows in enumerate(self.slices):
+            stop = link_reset or s in stopped
+            broken = rows.cycle(valid, line, frame, take, stop, pixel_reset) or broken
+        if pixel_reset:
+            self.noted = False
+            self.last_broken = False
+        elif start:
+            self.last_broken = self.noted
+            self.noted = False
+        else:
+            self.noted = self.noted or broken
+        return broken
+
+    def running(self):
+        return any(0 < rows.row_cycles < PAIRS_PER_ROW for rows in self.slices)
+
+
 # Frames and lanes
 
 def slice_pairs(row, slice_index):
@@ -510,6 +582,10 @@ class DecodedLane:
     def last_rows(self):
         return (self.status_word >> 16) & ROWS_MAX
 
+    @property
+    def rows_broken(self):
+        return bool((self.status_word >> 11) & 1)
+
 
 def decode_lane(words, group_size=None, original=None):
     frame_count, slice_index, settings, status_word = read_header(words)
diff --git a/model/test_model.py b/model/test_model.py
index 8033016..2986fad 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -15,7 +15,9 @@ from rawc_model import (
     ROWS_MAX,
     SYNC_WORD,
     DecodeError,
+    PAIRS_PER_ROW,
     RowCounter,
+    RowRules,
     Settings,
     Status,
     crc32,
@@ -263,6 +265,234 @@ def test_generated_rows_disabled_slices():
         case.frame(images.flat_rows(1), marks=make_cases.every_mark)
 
 
+# Row rules
+
+ROW = (True, True, True)
+PIXELS = (True, False, True)
+BLANK = (False, False, True)
+IDLE = (False, False, False)
+
+
+def play_row(rules, changes=None, start=False, **resets):
+    # Play one 512-cycle row, its cycles changed by pair index
+    changes = changes or {}
+    for k in range(PAIRS_PER_ROW):
+        controls = changes.get(k, ROW if k == 0 else PIXELS)
+        rules.cycle(*controls, start=start and k == 0, **resets)
+
+
+def play_rules_frame(rules, rows=2, changes=None, blank=16):
+    changes = changes or {}
+    for y in range(rows):
+        play_row(rules, changes.get(y), start=y == 0)
+        for _ in range(blank if y < rows - 1 else 64):
+            rules.cycle(*(BLANK if y < rows - 1 else IDLE))
+
+
+def header_bit(rules):
+    # The header of the next accepted frame carries the note of this one
+    play_row(rules, start=True)
+    return rules.last_broken
+
+
+@pytest.mark.parametrize("pair", (1, 2, 300, 510, 511))
+@pytest.mark.parametrize("controls", (BLANK, (True, False, False), (False, False, False), ROW))
+def test_row_rules_each_break(pair, controls):
+    rules = RowRules()
+    play_rules_frame(rules, changes={1: {pair: controls}})
+    assert rules.noted
+    assert header_bit(rules)
+    assert not rules.noted
+
+
+def test_row_rules_clean_frames():
+    rules = RowRules()
+    play_rules_frame(rules, rows=4)
+    assert not header_bit(rules)
+
+    # A mark in the cycle after the 512th starts the next row
+    for _ in range(64):
+        rules.cycle(*IDLE)
+    play_row(rules, start=True)
+    play_row(rules)
+    assert not rules.noted
+    play_row(rules, {200: BLANK})
+    assert rules.slices[0].row_cycles == PAIRS_PER_ROW
+    rules.cycle(*IDLE)
+    assert rules.noted
+
+    # Neither short blanking nor a frame start in the cycle after breaks
+    rules = RowRules()
+    play_row(rules, start=True)
+    rules.cycle(*BLANK)
+    play_row(rules)
+    rules.cycle(*IDLE)
+    assert not header_bit(rules)
+
+
+def test_row_rules_bit_moves_once():
+    rules = RowRules()
+    play_rules_frame(rules, changes={0: {100: BLANK}})
+    seen = []
+    for _ in range(3):
+        seen.append(header_bit(rules))
+        for _ in range(64):
+            rules.cycle(*IDLE)
+    assert seen == [True, False, False]
+
+
+def test_row_rules_last_cycle_before_start():
+    # pix_frame falls in the 512th cycle and the next frame starts in the cycle after
+    rules = RowRules()
+    play_row(rules, start=True)
+    play_row(rules, {511: IDLE})
+    assert header_bit(rules)
+
+    # A start inside a running row ends it, and its own cycle is no break
+    rules = RowRules()
+    play_row(rules, start=True)
+    rules.cycle(*ROW)
+    rules.cycle(*ROW, start=True)
+    assert not rules.last_broken
+    assert rules.slices[0].row_cycles == 1
+
+
+def test_row_rules_pixel_reset():
+    rules = RowRules()
+    play_rules_frame(rules, changes={0: {5: BLANK}})
+    header_bit(rules)
+    play_row(rules, {3: BLANK})
+    assert rules.noted and rules.last_broken
+    rules.cycle(*PIXELS, pixel_reset=True)
+    assert not rules.noted and not rules.last_broken
+    assert not rules.running()
+
+    # Rows of the frame that goes on after the reset are not followed
+    play_row(rules, {10: BLANK})
+    play_row(rules, {10: BLANK})
+    assert not header_bit(rules)
+
+
+def test_row_rules_link_reset():
+    # The running row is followed to its end, and no row after it
+    rules = RowRules()
+    rules.cycle(*ROW, start=True)
+    for k in range(1, 300):
+        rules.cycle(*PIXELS, link_reset=k < 9)
+    assert not rules.noted
+    for k in range(300, PAIRS_PER_ROW):
+        rules.cycle(*BLANK)
+    assert rules.noted
+    rules = RowRules()
+    play_row(rules, start=True)
+    rules.cycle(*PIXELS, link_reset=True)
+    play_row(rules, {50: BLANK})
+    assert not rules.noted
+
+    # A mark in the cycle whose register stage meets the reset still starts a row
+    rules = RowRules()
+    play_row(rules, start=True)
+    rules.cycle(*ROW, link_reset=True)
+    assert rules.slices[0].row_cycles == 1
+    play_row(rules, {0: PIXELS, 9: BLANK})
+    assert rules.noted
+
+    # A start that meets the reset is not followed
+    rules = RowRules()
+    rules.cycle(*ROW, start=True, link_reset=True)
+    play_row(rules, {0: PIXELS, 9: BLANK})
+    assert not rules.noted and not rules.running()
+
+
+def test_row_rules_overflow():
+    # A slice that overflows stops following, and the others still see the break
+    rules = RowRules()
+    play_row(rules, start=True)
+    rules.cycle(*BLANK, stopped=(0, 1, 2))
+    play_row(rules, {100: BLANK})
+    assert rules.noted
+    assert [rows.row_cycles for rows in rules.slices] == [0, 0, 0, PAIRS_PER_ROW]
+
+    # Once every slice has overflowed, a later row is not checked
+    rules = RowRules()
+    play_row(rules, start=True)
+    rules.cycle(*BLANK, stopped=(0, 1, 2, 3))
+    play_row(rules, {100: BLANK})
+    assert not rules.noted
+
+
+def test_row_rules_in_header():
+    image = images.flat_rows(1)
+    for broken in (False, True):
+        lanes = encode_frame(image, Settings(group_size=2), 0x9, 5, Status(rows_broken=broken, last_rows=2))
+        for words in (lanes[0], lanes[3]):
+            assert (words[4] >> 11) & 1 == broken
+            assert crc32(words[:5]) == words[5]
+            decoded = decode_lane(words, 2)
+            assert decoded.rows_broken == broken
+            assert decoded.last_rows == 2
+    with pytest.raises(ValueError):
+        RowRules().cycle(True, False, True, start=True)
+
+
+def rules_case():
+    case = make_cases.Case("rules", CASE_GROUP_SIZE)
+    case.init()
+    case.idle(make_cases.VERTICAL_BLANKING)
+    return case
+
+
+def test_generated_row_rules():
+    case = rules_case()
+    late_mark = make_cases.row_breaks({(1, 511): make_cases.INNER_MARK})
+    case.frame(images.flat_rows(2), controls=late_mark)
+    case.idle(make_cases.VERTICAL_BLANKING)
+    case.frame(images.flat_rows(1))
+    case.idle(make_cases.VERTICAL_BLANKING)
+    case.frame(images.flat_rows(1))
+    case.idle(make_cases.VERTICAL_BLANKING)
+    assert [(words[4] >> 11) & 1 for mark, words in case.lanes[2]] == [0, 1, 0]
+
+    # Refuse rows that an enabled slice would not take as the image's
+    missing_mark = make_cases.row_breaks({(1, 0): make_cases.NO_VALID})
+    with pytest.raises(make_cases.CaseError, match="row rules"):
+        case.frame(images.flat_rows(2), controls=missing_mark)
+
+
+def test_generated_row_rules_overflow():
+    # With every slice enabled a break after the overflow rests on its cycle
+    case = rules_case()
+    case.packet(make_cases.BUDGET, 32)
+    case.idle(make_cases.VERTICAL_BLANKING)
+    case.set_hold(3)
+    late_break = make_cases.row_breaks({(3, 100): make_cases.NO_VALID})
+    with pytest.raises(make_cases.CaseError, match="overflow cycle"):
+        case.frame(images.noise_rows(4, seed=9), expect_overflow=True, controls=late_break)
+
+    # A break in row 0 and a disabled slice both decide it
+    for enables, breaks in ((0xF, {(0, 100): make_cases.NO_VALID}), (0xE, {(3, 100): make_cases.NO_VALID})):
+        case = rules_case()
+        case.packet(make_cases.BUDGET, 32)
+        case.packet(make_cases.ENABLE, enables)
+        case.idle(make_cases.VERTICAL_BLANKING)
+        case.set_hold(3)
+        case.frame(images.noise_rows(4, seed=9), expect_overflow=True, controls=make_cases.row_breaks(breaks))
+        case.idle(make_cases.VERTICAL_BLANKING)
+        case.set_hold(0)
+        case.drain()
+        case.frame(images.flat_rows(1))
+        case.idle(make_cases.VERTICAL_BLANKING)
+        assert (case.lanes[1][-1][1][4] >> 11) & 1 == 1
+
+
+def test_generated_start_at_reset():
+    case = rules_case()
+    case.reset(make_cases.LINK_RESET)
+    case.idle(1)
+    with pytest.raises(make_cases.CaseError, match="first cycles of a reset"):
+        case.frame(images.flat_rows(1))
+
+
 # Corrupted input
 
 def corrupted(words, index, bit):
@@ -354,7 +584,7 @@ def test_flat_then_noise_row_overruns_without_padding(group_size):
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
 RUNS = ("workload", "virus", "budgets", "flatnoise", "resets", "resetsweep", "hold", "config", "bist", "memfault",
-        "rows", "rowlimit", "longidle")
+        "rows", "rowlimit", "rowrules", "longidle")
 
 
 def read_lane(path):
@@ -375,10 +605,14 @@ def read_lane(path):
 
 
 def driven_frames(path):
-    # Collect the rows of every frame start on the bus, accepted or not
+    # Collect the rows of every frame start on the bus, accepted or not, as a
+    # slice takes them: from its mark a row runs for 512 cycles whatever the
+    # bus does, a mark inside it is ignored, and the next frame start ends it.
+    # After a reset no mark starts a row.
     frames = []
     frame_high = False
-    row_open = False
+    following = False
+    left = 0
     with open(path) as handle:
         lines = handle.read().splitlines()
     assert lines[0].startswith("# generated by model/make_cases.py")
@@ -390,32 +624,29 @@ def driven_frames(path):
             data = int(fields[2], 16)
             if flags == 7 and not frame_high:
                 frames.append([])
-            if flags & 5 == 5 and frames:
-                if flags & 2:
-                    frames[-1].append([])
-                frames[-1][-1].append(data)
-                row_open = True
-            elif row_open and not flags & 4 and frames and frames[-1] and len(frames[-1][-1]) < 512:
-                # Let a row run on for its 512 cycles after pix_frame falls, as the RTL codes it
+                following = True
+                left = 0
+            if flags == 7 and following and left == 0:
+                frames[-1].append([])
+                left = PAIRS_PER_ROW
+            if left:
                 frames[-1][-1].append(data)
+                left -= 1
+            following = following and bool(flags & 4)
             frame_high = bool(flags & 4)
-        elif fields[0] == "I":
-            assert len(fields) == 3
-            int(fields[1], 16)
-            frame_high = bool(int(fields[2], 16) & 4)
+        elif fields[0] in ("I", "D", "E"):
+            cycles = int(fields[1], 16) if fields[0] == "I" else PAIRS_PER_ROW
+            if not cycles:
+                continue
+            high = fields[0] == "I" and bool(int(fields[2], 16) & 4)
+            if left:
+                run = min(cycles, left)
+                frames[-1][-1].extend([0] * run)
+                left -= run
+            following = following and high
+            frame_high = high
         elif fields[0] == "R":
-            assert len(fields) in (2, 3)
-            [int(field, 16) for field in fields[1:]]
-            row_open = False
-        elif fields[0] == "H":
-            assert len(fields) in (2, 3)
-            [int(field, 16) for field in fields[1:]]
-        elif fields[0] == "D":
-            frame_high = False
-        elif fields[0] == "M":
-            assert len(fields) in (1, 5)
-        else:
-            assert fields == ["E"]
+            following = False
     return frames
 
 
