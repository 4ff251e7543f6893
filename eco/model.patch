diff --git a/model/sra_model.py b/model/sra_model.py
index 7bd19de..e4066ae 100644
--- a/model/sra_model.py
+++ b/model/sra_model.py
@@ -27,6 +27,7 @@ OP_SELECT = 0x08
 EPOCH = 0x0C
 ERRORS = 0x10
 CONFIG = 0x14
+SCAN_PROGRESS = 0x18
 
 FLIP = 1
 SCAN = 2
@@ -109,6 +110,7 @@ class Read:
     expected: int = 0
     mask: int = MASK32
     response: int = OKAY
+    bounds: list = field(default_factory=list)
 
 
 @dataclass
@@ -174,6 +176,10 @@ class SraStage:
         self.stages = [deque([(False, 0)] * (LATENCY - 1)) for _ in range(PIPES)]
         self.free_outcomes = []
         self.stats = Counter()
+        self.progress_low = [0] * PIPES
+        self.progress_high = [0] * PIPES
+        self.progress_reading = False
+        self.sampled = [False] * PIPES
 
     # update pipes
 
@@ -259,6 +265,60 @@ class SraStage:
             return None
         return 0
 
+    # scan progress
+
+    def count_progress(self, edge, requests):
+        """Count the scan reads that edge may issue; requests are the ones sampled at edge."""
+        # A cycle that begins with no request sampled lets a read be issued at the
+        # edge that ends it, once a flip's drain is over. While the scan runs, a
+        # pipe stays within its buffer depth of the indices presented.
+        if self.progress_reading:
+            for pipe in range(PIPES):
+                if not self.sampled[pipe] and not self.flip_draining(edge):
+                    self.progress_high[pipe] = min(self.progress_high[pipe] + 1, self.indices)
+            ceiling = self.progress_floor(edge + 1) + FIFO_DEPTH
+            self.progress_high = [min(high, ceiling) for high in self.progress_high]
+        self.sampled = [request.valid for request in requests]
+
+    def progress_floor(self, edge):
+        """Return the indices whose first beat was presented before edge."""
+        packet = self.current_packet()
+        if packet is None:
+            return 0
+        floor = 0
+        for number, beat in enumerate(packet.observed[:2 * self.indices]):
+            if beat.first > edge - 1:
+                break
+            if packet.abort_edge is not None and beat.first > packet.abort_edge - 1:
+                break
+            floor = number // 2 + 1
+        return floor
+
+    def read_progress(self, read):
+        """Judge SCAN_PROGRESS: exact bytes where low and high bounds meet, bounds elsewhere."""
+        floor = self.progress_floor(read.accept_edge)
+        read.expected = 0
+        read.mask = 0
+        read.bounds = []
+        for pipe in range(PIPES):
+            low = max(self.progress_low[pipe], floor)
+            high = self.progress_high[pipe]
+            if low == high:
+                read.expected |= low << 8 * pipe
+                read.mask |= 0xFF << 8 * pipe
+            else:
+                read.bounds.append((pipe, low, high))
+
+        # take the count from the block's answer where it lies within the bounds
+        seen = getattr(read, "seen", None)
+        if seen is None or seen[1] != OKAY:
+            return
+        for pipe in range(PIPES):
+            value = seen[0] >> 8 * pipe & 0xFF
+            if max(self.progress_low[pipe], floor) <= value <= self.progress_high[pipe]:
+                self.progress_low[pipe] = value
+                self.progress_high[pipe] = value
+
     # commands
 
     def write(self, write, observed_packets):
@@ -313,6 +373,7 @@ class SraStage:
         # perform in order
         if commands & ABORT:
             self.abort(edge)
+            self.progress_reading = False
         if commands & FLIP:
             self.epoch = (self.epoch + 1) & MASK32
             self.flip_edges.append(edge)
@@ -325,6 +386,9 @@ class SraStage:
             packet.beats = snapshot_beats(snapshot, self.indices)
             self.packets.append(packet)
             self.stats["full"] += 1
+            self.progress_low = [0] * PIPES
+            self.progress_high = [0] * PIPES
+            self.progress_reading = True
 
     def abort(self, edge):
         packet = self.current_packet()
@@ -404,6 +468,8 @@ class SraStage:
             read.mask = mask
         elif address == CONFIG:
             read.expected = CONFIG_VALUE
+        elif address == SCAN_PROGRESS:
+            self.read_progress(read)
         else:
             read.expected = 0
             read.response = SLVERR
@@ -426,7 +492,9 @@ def replay(cycles, writes, reads, observed_packets, indices=INDICES):
     cycle 0 (the first cycle after the core reset). writes and reads carry the
     edges that the block's AXI4-Lite slave chose, since the specification times
     every register effect from those edges. observed_packets holds the beats the
-    block presented, which decide the outcome of an ABORT.
+    block presented, which decide the outcome of an ABORT and bound SCAN_PROGRESS.
+    A read that carries the block's answer in read.seen fixes the scan progress
+    count where the bounds leave it open.
     """
     model = SraStage(indices)
     prediction = Prediction(writes=writes, reads=reads)
@@ -456,6 +524,7 @@ def replay(cycles, writes, reads, observed_packets, indices=INDICES):
         for pipe, (valid, result) in enumerate(outputs):
             if valid:
                 prediction.responses.append((pipe, edge, result))
+        model.count_progress(edge, requests)
         for write in commands.get(edge, []):
             model.write(write, observed_packets)
 
diff --git a/scripts/latency_match.py b/scripts/latency_match.py
index bed3064..4c7d6ba 100644
--- a/scripts/latency_match.py
+++ b/scripts/latency_match.py
@@ -3,6 +3,7 @@
 
 import argparse
 import random
+from collections import Counter
 import re
 import shutil
 import subprocess
@@ -41,18 +42,26 @@ MAX_ONLY = range(100, 116)
 
 # Register traffic of the workload: cycle, access, offset, data, strobe.
 SCHEDULE = [
+    (100, "R", model.SCAN_PROGRESS, 0, 0),
     (150, "W", model.OP_SELECT, 0x00934E1B, 0x7),
     (200, "R", model.CONFIG, 0, 0),
     (240, "R", model.OP_SELECT, 0, 0),
     (280, "R", model.EPOCH, 0, 0),
     (320, "W", model.CTRL, model.FLIP | model.SCAN, 0x1),
     (321, "W", model.CTRL, model.ABORT, 0x1),
+    (340, "R", model.SCAN_PROGRESS, 0, 0),
     (380, "R", model.EPOCH, 0, 0),
+    (400, "R", model.SCAN_PROGRESS, 0, 0),
     (420, "W", model.CTRL, model.SCAN, 0x1),
+    (520, "R", model.SCAN_PROGRESS, 0, 0),
+    (640, "R", model.SCAN_PROGRESS, 0, 0),
     (700, "W", model.CTRL, model.FLIP, 0x1),
     (760, "W", model.CTRL, model.SCAN, 0x1),
+    (800, "R", model.SCAN_PROGRESS, 0, 0),
     (820, "W", model.CTRL, model.ABORT | model.FLIP, 0x1),
+    (850, "R", model.SCAN_PROGRESS, 0, 0),
     (880, "R", model.STATUS, 0, 0),
+    (910, "R", model.SCAN_PROGRESS, 0, 0),
     (940, "R", model.ERRORS, 0, 0),
     (1000, "W", model.ERRORS, 0x10, 0x1),
     (1040, "R", model.ERRORS, 0, 0),
@@ -67,9 +76,13 @@ SCHEDULE = [
     (1440, "R", model.ERRORS, 0, 0),
     (1480, "W", model.ERRORS, 0x3F, 0xE),
     (1520, "R", model.ERRORS, 0, 0),
+    (2600, "R", model.SCAN_PROGRESS, 0, 0),
     (2700, "W", model.CTRL, model.FLIP | model.SCAN, 0x1),
     (2760, "R", model.STATUS, 0, 0),
+    (2900, "R", model.SCAN_PROGRESS, 0, 0),
     (3000, "W", model.CTRL, model.SCAN, 0x1),
+    (3040, "R", model.SCAN_PROGRESS, 0, 0),
+    (4000, "R", model.SCAN_PROGRESS, 0, 0),
     (5000, "R", model.STATUS, 0, 0),
     (5040, "R", model.ERRORS, 0, 0),
     (5080, "W", model.ERRORS, 0x3F, 0x1),
@@ -77,24 +90,34 @@ SCHEDULE = [
     (5200, "W", model.OP_SELECT, 0xE4E4E4E4, 0xF),
     (5300, "W", model.CTRL, model.FLIP, 0x1),
     (5301, "W", model.CTRL, model.FLIP, 0x1),
+    (5340, "R", model.SCAN_PROGRESS, 0, 0),
     (5360, "W", model.CTRL, model.SCAN, 0x1),
+    (5600, "R", model.SCAN_PROGRESS, 0, 0),
+    (6000, "R", model.SCAN_PROGRESS, 0, 0),
     (6300, "R", model.STATUS, 0, 0),
     (6400, "W", model.CTRL, model.ABORT, 0x1),
+    (6420, "R", model.SCAN_PROGRESS, 0, 0),
     (6460, "R", model.STATUS, 0, 0),
+    (6500, "R", model.SCAN_PROGRESS, 0, 0),
     (6520, "W", model.CTRL, model.FLIP, 0x1),
     (6560, "W", model.CTRL, model.SCAN, 0x1),
+    (6620, "R", model.SCAN_PROGRESS, 0, 0),
     (6700, "R", model.ERRORS, 0, 0),
     (6740, "W", model.CTRL, model.FLIP, 0x1),
     (6741, "W", model.CTRL, model.SCAN, 0x1),
     (6800, "W", model.OP_SELECT, 0x0000FF00, 0x2),
+    (7000, "R", model.SCAN_PROGRESS, 0, 0),
     (8000, "W", model.OP_SELECT, 0x0000AA00, 0x2),
+    (8500, "R", model.SCAN_PROGRESS, 0, 0),
     (9000, "W", model.CTRL, model.ABORT, 0x1),
+    (9060, "R", model.SCAN_PROGRESS, 0, 0),
     (9100, "R", model.ERRORS, 0, 0),
     (9120, "R", model.EPOCH, 0, 0),
     (9140, "R", model.STATUS, 0, 0),
     (9160, "R", model.OP_SELECT, 0, 0),
     (9180, "R", model.CONFIG, 0, 0),
-    (9200, "W", 0x18, 0x1, 0xF),
+    (9200, "W", model.SCAN_PROGRESS, 0x1, 0xF),
+    (9240, "R", model.SCAN_PROGRESS, 0, 0),
 ]
 
 # Stretches with backpressure or long idle runs: first cycle, end cycle.
@@ -537,12 +560,19 @@ def compare(trace_path, observed, ready):
         if write.expected is not None and write.expected != write.observed:
             differences.append(f"write: offset {write.address:#04x} data {write.data:#x} strobe {write.strobe:#x} at edge {write.response_edge} expected response {write.expected}, seen {write.observed}")
     partial = 0
+    progress = Counter()
     for read in reads:
         data, response = read.seen
         if read.mask != model.MASK32:
             partial += 1
-        if response != read.response or (data ^ read.expected) & read.mask:
-            differences.append(f"read: offset {read.address:#04x} accepted at edge {read.accept_edge} expected {read.expected:#010x} (mask {read.mask:#010x}) response {read.response}, seen {data:#010x} response {response}")
+        outside = [f"byte {pipe} in {low} to {high}" for pipe, low, high in read.bounds if not low <= data >> 8 * pipe & 0xFF <= high]
+        if response != read.response or (data ^ read.expected) & read.mask or outside:
+            bounds = f", {', '.join(outside)}" if outside else ""
+            differences.append(f"read: offset {read.address:#04x} accepted at edge {read.accept_edge} expected {read.expected:#010x} (mask {read.mask:#010x}{bounds}) response {read.response}, seen {data:#010x} response {response}")
+        if read.address & 0xFC == model.SCAN_PROGRESS:
+            progress["reads"] += 1
+            progress["bounded"] += len(read.bounds)
+            progress["exact"] += model.PIPES - len(read.bounds)
 
     # compare snapshot packets
     sent = [packet for packet in prediction.packets if packet.sent]
@@ -572,7 +602,7 @@ def compare(trace_path, observed, ready):
 
     return differences, prediction, dict(
         responses=len(observed.responses), writes=len(writes), reads=len(reads), partial=partial,
-        packets=len(packets), beats=beats, snapshot=snapshot_cycles)
+        packets=len(packets), beats=beats, snapshot=snapshot_cycles, progress=progress)
 
 
 def coverage(cycles, prediction):
@@ -652,6 +682,8 @@ def main():
     for text in prediction.free_outcomes:
         say(f"free outcome: {text}")
     say(f"snapshot cycles with snap_tready high: {counts['snapshot'] or 'none measured'}")
+    progress = counts["progress"]
+    say(f"SCAN_PROGRESS: {progress['reads']} reads, {progress['exact']} bytes exact, {progress['bounded']} bytes within bounds")
     verdict = "PASS" if not differences else "FAIL"
     say(f"{verdict}: {counts['responses']} responses, {counts['writes']} writes, {counts['reads']} reads ({counts['partial']} partly judged), "
         f"{counts['packets']} packets, {counts['beats']} beats, {len(prediction.free_outcomes)} free outcomes, "
