--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -35,6 +35,10 @@
 ACK_AFTER_OUTPUT = 2      # core edges from a setting's first output word to the edge that raises its acknowledge
 REQUEST_FALL = 2          # ring edges from the first edge of a ring reset to the edge that clears the request
 RACE_SPAN = 3             # core cycles after the request falls in which a start may still take the setting
+ARM_EDGES = 9             # core edges from the ring_update edge to the start bank switch, beyond the B table cycles
+DRAINED_ACK = 2           # core edges from an application on a drained slice to the edge that raises the acknowledge
+REQUEST_SYNC = 2          # core edges from the ring edge that clears the request to the first cycle that drops it
+DRAINED_AFTER = 2         # cycles after E from the last valid word to the first drained cycle, as the RTL has it
 GRID = 12                 # constellation unit, odd multiples of it on each axis
 SHAPING = 0.0003          # Maxwell-Boltzmann weight exp(-SHAPING * a^2) per axis
 INFINITY = float("inf")
@@ -137,6 +141,19 @@
     return math.floor((time - RING_FIRST_EDGE + RING_PERIOD / 2) / RING_PERIOD) + 1
 
 
+def ring_edge_after(position):
+    """First ring rising edge after core position `position`."""
+    return math.floor((CORE_PERIOD * (position + 0.5) - RING_FIRST_EDGE) / RING_PERIOD) + 1
+
+
+def request_close(acknowledge):
+    """Core positions of the ring edge that clears the request, earliest and latest, from the earliest and latest
+    acknowledge. The ring's synchronizer takes the acknowledge on the first ring edge after it, or on the next if
+    it resolves late, and the request falls two edges later."""
+    return (ring_edge_position(ring_edge_after(acknowledge[0]) + 2),
+            ring_edge_position(ring_edge_after(acknowledge[1]) + 3))
+
+
 def ring_edges_between(low, high):
     """True if a ring rising edge falls after core position `low` and before `high`."""
     edge = first_ring_edge_after(CORE_PERIOD * low) - 1
@@ -374,8 +391,8 @@
         self.lines[command.line] = "ru"
         return command
 
-    def ring_capture(self, pending=False):
-        command = self.ring("rc")
+    def ring_capture(self, pending=False, exact=False):
+        command = self.ring("rc", exact=exact)
         command.pending = pending
         return command
 
@@ -389,6 +406,18 @@
         self.ring_reset(2, 3)
         self.idle(12)
 
+    def issue_on(self, edge):
+        """First core cycle from now at which a ring command queued on an idle ring starts exactly on ring edge
+        `edge`."""
+        issue = self.cycle
+        while True:
+            queued = CORE_PERIOD * (issue - 1)
+            if {first_ring_edge_after(queued - 0.1), first_ring_edge_after(queued + 0.1)} == {edge}:
+                return issue
+            if first_ring_edge_after(queued) > edge:
+                raise AssertionError(f"{self.name}: ring edge {edge} is past at cycle {self.cycle}")
+            issue += 1
+
     def write_after(self, cycle):
         """First core cycle from now at which a ring write, on an idle ring, has its update after `cycle`."""
         issue = self.cycle
@@ -440,6 +469,37 @@
             return possible, certain, last + 1
         raise AssertionError(f"{self.name}: no drain after {begin[0]:.0f}")
 
+    def armed_drain(self, armed, latency):
+        """Earliest and latest cycle at which a setting in the start bank from the cycles `armed` (earliest and
+        latest) finds the slice drained with no start at the ports. A core reset drains the slice at once."""
+        earliest = latest = INFINITY
+        for first, last in self.idle_runs():
+            possible = first + latency - DRAIN_EARLY
+            certain = first + latency + DRAIN_LATE
+            for reset_start, reset_end in self.resets:
+                if first <= reset_start <= last:
+                    possible = min(possible, reset_end)
+                    certain = min(certain, reset_end + 1)
+            if earliest == INFINITY and max(possible, armed[0]) <= last:
+                earliest = max(possible, armed[0])
+            if max(certain, armed[1]) <= last:
+                latest = max(certain, armed[1])
+                break
+        return earliest, latest
+
+    def start_bank_application(self, current, staged, begin, window):
+        """Where a setting that becomes the start bank is applied, from the cycles `begin` at which the core may
+        take it: (earliest and latest cycle of the application, earliest and latest acknowledge, and whether a
+        start or the drained slice applies it)."""
+        armed = (begin[0], begin[1] + self.test_phase_count + ARM_EDGES)
+        drained = self.armed_drain(armed, current.latency)
+        starts = (self.first_start_from(window[0]), self.first_start_from(window[1]))
+        applied = tuple(model.application(current, staged, drained[n], starts[n]) for n in (0, 1))
+        reached = (applied[0] + (DRAINED_ACK if applied[0] < starts[0] else staged.latency - MARGIN),
+                   applied[1] + (DRAINED_ACK + 1 if applied[1] < starts[1] else staged.latency + 8))
+        way = ("at a start", "either way", "on a drained slice")[(applied[0] < starts[0]) + (applied[1] < starts[1])]
+        return applied, reached, way
+
     def first_start_from(self, cycle):
         for block in self.blocks:
             if block.start >= cycle:
@@ -470,6 +530,8 @@
                 self.status[bit].append(Change(reset_start, reset_end + MARGIN, 0))
         requests = []              # each as the window in which it closes on the ring side
         self.request_spans = []    # each as (open, earliest close, latest close)
+        self.acknowledges = []     # each as (earliest, latest)
+        self.start_bank_applications = []
         settled = (-INFINITY, -INFINITY)
         fell = False               # the last applied request fell before its setting reached every unit
         shift = 0
@@ -527,9 +589,9 @@
                 continue
             if not model.needs_drain(current, staged):
                 window = reach
-                applied = (self.first_start_from(window[0]), self.first_start_from(window[1]))
-                reached = (applied[0] + staged.latency - MARGIN, applied[1] + staged.latency + 8)
+                applied, reached, way = self.start_bank_application(current, staged, begin, window)
             else:
+                way = None
                 possible, certain, switch = self.drain_point(begin, current.latency)
                 window = (switch, switch)
                 applied = (possible, certain)
@@ -547,7 +609,9 @@
             if dropped <= applied[1] + MARGIN and not race:
                 raise AssertionError(f"{self.name}: ring reset may meet the application of a setting")
             fell = dropped <= reached[1]
-            self.check_resets(begin[0], reached[1])
+            self.check_resets(begin[0], request_close(reached)[1])
+            if way:
+                self.start_bank_applications.append(way)
             if any(change.low < window[1] and window[0] < change.high for change in self.transitions):
                 raise AssertionError(f"{self.name}: update at line {command.line} overlaps another window")
             self.transitions.append(Change(window[0], window[1], staged))
@@ -558,35 +622,41 @@
                 # released, so an update right after the release is taken.
                 release = next(c for c in self.commands if c.kind == "rr" and c.edge()[0] == dropped)
                 requests.append(Change(dropped, release.edge(release.args[0])[1], None))
+                self.request_spans.append((update_low, requests[-1].low, requests[-1].high))
             else:
                 requests.append(Change(reached[0], reached[1] + ACK_RING_CYCLES * RING_IN_CORE, None))
-            self.request_spans.append((update_low, requests[-1].low, requests[-1].high))
+                self.request_spans.append((update_low, *request_close(reached)))
             settled = reached
+            self.acknowledges.append(reached)
 
         # A core reset right after an acknowledge leaves the defaults in the first outcome. In the second the
         # ring has not seen the acknowledge, and the core takes the open request again after the hold-off.
         for reset_start, reset_end in self.race_resets:
             if any(c.update[1] > reset_start for c in self.commands if c.kind in ("rw", "ru")):
                 raise AssertionError(f"{self.name}: update after the core reset at {reset_start}")
+            acknowledge = max((span for span in self.acknowledges if span[0] < reset_start), default=(0, 0))
+            if acknowledge[1] < reset_start:
+                raise AssertionError(f"{self.name}: the core reset at {reset_start} comes after the acknowledge, by "
+                                     f"{acknowledge[1]:.0f} at the latest, so the race is not run")
             if self.outcome == 0:
                 continue
             staged = self.applied_setting(reset_start - 1, reset_start - 1)
-            window = self.reach((reset_end, reset_end), reset_end + HOLD_OFF)
-            applied = (self.first_start_from(window[0]), self.first_start_from(window[1]))
-            if applied[0] != applied[1]:
+            begin = (reset_end + HOLD_OFF, reset_end + HOLD_OFF)
+            window = self.reach(begin, begin[0])
+            if self.first_start_from(window[0]) < window[1]:
                 raise AssertionError(f"{self.name}: block starts while the request is taken again after {reset_end}")
-            reached = (applied[0] + staged.latency - MARGIN, applied[1] + staged.latency + 8)
+            applied, reached, _ = self.start_bank_application(DEFAULT_SETTING, staged, begin, window)
             self.transitions.append(Change(window[0], window[1], staged))
             self.applications.append(Change(applied[0], applied[1], staged))
             self.status[model.STATUS_DEFAULTS].append(Change(applied[0], applied[1], 0))
-            self.request_spans.append((reset_start, reached[0], reached[1] + ACK_RING_CYCLES * RING_IN_CORE))
+            self.request_spans.append((reset_start, *request_close(reached)))
 
         self.transitions.sort(key=lambda change: change.low)
 
     def check_resets(self, low, high):
         for reset in self.resets:
             if low - 8 <= reset[0] <= high and reset not in self.race_resets:
-                raise AssertionError(f"{self.name}: core reset while a setting is staged")
+                raise AssertionError(f"{self.name}: core reset while a setting is staged or its request is open")
 
     def settings_at(self, cycle):
         """Settings that a block starting at `cycle` may use, the old one first."""
@@ -751,6 +821,10 @@
             self.expect_captures()
             outcomes.append(([(block.kind, block.settings) for block in self.blocks],
                              [(command.expect, command.mask) for command in self.commands]))
+            if outcome == 0 and self.start_bank_applications:
+                ways = self.start_bank_applications
+                self.notes.append("same-k settings applied " + ", ".join(
+                    f"{way} {ways.count(way)}" for way in ("at a start", "on a drained slice", "either way")))
         self.merge_outcomes(*outcomes)
         for command in self.commands:
             if command.kind == "rc":
@@ -959,8 +1033,18 @@
     return run
 
 
-def update(test_phase_count):
-    run = Run("update", test_phase_count, seed=15)
+def check_distinct(run, blocks, settings):
+    """Each block must come out differently under each of the settings, so that a wrong one shows."""
+    for block in blocks:
+        rows = [model.process_block(block.full, setting, run.test_phase_count) for setting in settings]
+        for first in range(len(rows)):
+            for second in range(first + 1, len(rows)):
+                assert rows[first] != rows[second], \
+                    f"{run.name}: block at {block.start} is the same under two settings"
+
+
+def update_eco2(test_phase_count):
+    run = Run("update_eco2", test_phase_count, seed=15)
     run.start()
     first = Setting(window_code=3, step=6, offset=8, prior_12=1, prior_36=3, prior_60=8, prior_84=16)
     write = run.ring_write(first)
@@ -1010,11 +1094,107 @@
     run.idle(20)
     run.ring_capture()
     run.idle(20)
+
+    # A same-k setting that arms in a gap shorter than E - 4 at k = 191 finds words in the buffer, so it waits
+    # for the next start as before. The capture comes after the drained-slice bound and shows it pending.
+    waiting = replace(base, offset=60, step=6, window_code=1, prior_36=2, prior_60=5, prior_84=11)
+    assert model.accepted(waiting, test_phase_count) and not model.needs_drain(last, waiting)
+    write = run.ring_write(waiting)
+    run.traffic(write.update[0] - MARGIN - base.spacing - 1, 256, pilots=(1,))
+    gap_start = run.cycle
+    run.idle_until(ring_edge_position(ring_edge_after(write.update[1]) + 6))
+    run.ring_capture(pending=True)
+    run.idle_until(run.update_window(write)[1] + 300)
+    assert run.cycle - gap_start < last.latency - DRAIN_EARLY - MARGIN
+    begin = len(run.blocks)
+    run.traffic(run.cycle + 3 * (base.spacing + 1), 256, pilots=(1,))
+
+    # A same-k setting that arms while words wait, in a gap that drains the slice, is applied there. The
+    # capture in the gap shows it applied, and the blocks after the gap take it as before.
+    gapped = replace(base, offset=180, step=3, window_code=6, prior_12=1, prior_36=2, prior_60=6, prior_84=13)
+    assert model.accepted(gapped, test_phase_count) and not model.needs_drain(waiting, gapped)
+    write = run.ring_write(gapped)
+    run.traffic(write.update[0] - 2 * UPDATE_REACH, 256, pilots=(1,))
+    gap_start = run.cycle
+    assert gap_start + waiting.latency - DRAIN_EARLY > write.update[1] + test_phase_count + ARM_EDGES
+    run.idle_until(gap_start + waiting.latency + DRAIN_LATE + 2 * UPDATE_REACH)
+    run.ring_capture(pending=True)
+    run.idle(20)
+    run.traffic(run.cycle + 3 * (base.spacing + 1), 256, pilots=(1,))
+    check_distinct(run, run.blocks[begin:], (last, waiting, gapped))
+
+    # k = 8 again, applied after a drain
+    home = Setting(window_code=4, step=7, prior_12=1, prior_36=3, prior_60=6, prior_84=12)
+    assert model.needs_drain(gapped, home)
+    write = run.ring_write(home)
+    run.traffic(write.update[1] + UPDATE_REACH + 100, 256, pilots=(1,))
+    run.idle(gapped.latency + 40)
+    begin = len(run.blocks)
+    run.traffic(run.cycle + 200, 16)
+    run.idle(home.latency + 40)
+
+    # A ring reset after an application on an idle slice keeps the setting, and clears the ring's own
+    # refused bit of the first update of the run.
+    kept = replace(home, offset=8, step=6, window_code=3, prior_12=1, prior_36=1, prior_60=5, prior_84=13)
+    assert model.accepted(kept, test_phase_count) and not model.needs_drain(home, kept)
+    write = run.ring_write(kept)
+    run.idle_until(ring_edge_position(ring_edge_after(write.update[1]) + 6))
+    reset = run.ring_reset(2, 3)
+    run.ring_capture()
+    run.idle_until(reset.edge(REQUEST_FALL)[1] + RACE_SPAN + 20)
+    run.traffic(run.cycle + 300, 16)
+    run.idle(kept.latency + 40)
+
+    # A same-k setting written on an idle slice is applied at once. The update edge is exact, and the
+    # capture on the sixth ring edge after it finds the request closed. The next update is accepted.
+    first = replace(home, offset=-20, step=5, window_code=2, prior_12=0, prior_36=2, prior_60=5, prior_84=11)
+    second = replace(home, offset=12, step=8, window_code=6, prior_12=2, prior_36=3, prior_60=7, prior_84=14)
+    assert all(model.accepted(setting, test_phase_count) for setting in (first, second))
+    assert not model.needs_drain(kept, first) and not model.needs_drain(first, second)
+    run.idle_until(run.issue_on(max(ring_edge_after(run.cycle) + 2, run.commands[-1].first[1] + 72)))
+    write = run.ring_write(first, exact=True)
+    run.idle_until(run.issue_on(write.first[0] + 69 + 6))
+    run.ring_capture(pending=True, exact=True)
+    follow = run.ring_write(second)
+    run.ring_capture()
+    run.idle_until(run.update_window(follow)[1] + 20)
+    run.traffic(run.cycle + 300, 16)
+    check_distinct(run, run.blocks[begin:], (home, kept, first, second))
+    run.idle(20)
+    capture = run.ring_capture(pending=True)
+    run.idle_until(capture.edge()[1] + 20)
+
+    # A ring reset drops the request of a same-k setting in the start bank in the very cycle in which the
+    # slice drains. The setting is dropped there, or applied if the drain comes first, and the defaults bit,
+    # set by a core reset before, must agree with the blocks after. The last word is placed for that cycle
+    # by the RTL's own drain timing, and the setting probe checks that the two meet.
+    run.core_reset(4)
+    late = Setting(window_code=1, step=9, offset=4, prior_12=1, prior_36=2, prior_60=5, prior_84=11)
+    assert model.accepted(late, test_phase_count) and not model.needs_drain(DEFAULT_SETTING, late)
+    run.idle(HOLD_OFF)
+    run.idle_until(run.issue_on(max(ring_edge_after(run.cycle) + 2, run.commands[-1].first[1] + 72)))
+    write = run.ring_write(late, exact=True)
+    edge = write.first[0] + 72
+    drop = math.ceil(ring_edge_position(edge + REQUEST_FALL)) + REQUEST_SYNC
+    last = drop - DEFAULT_SETTING.latency - DRAINED_AFTER
+    run.traffic(last - 150, 16)
+    run.idle_until(last - 32)
+    assert run.cycle < run.update_window(write)[0]
+    run.block(33, 16)
+    run.idle_until(run.issue_on(edge))
+    reset = run.ring_reset(2, 3, race=True)
+    run.idle_until(max(run.update_window(write)[1], reset.edge(REQUEST_FALL)[1] + RACE_SPAN) + 20)
+    begin = len(run.blocks)
+    run.traffic(run.cycle + 300, 16)
+    check_distinct(run, run.blocks[begin:], (DEFAULT_SETTING, late))
+    run.idle(20)
+    run.ring_capture(pending=True)
+    run.idle(20)
     return run
 
 
-def core_reset(test_phase_count):
-    run = Run("core_reset", test_phase_count, seed=16)
+def core_reset_eco2(test_phase_count):
+    run = Run("core_reset_eco2", test_phase_count, seed=16)
     held = Setting(window_code=3, step=7, prior_12=1, prior_36=2, prior_60=5, prior_84=12)
     run.start()
     write = run.ring_write(held)
@@ -1101,21 +1281,56 @@
     run.ring_capture()
     run.idle(20)
 
+    # After a core reset, a same-k setting on the idle slice clears defaults at once, and the request closes.
+    # A second core reset then returns the defaults with nothing pending, and the blocks keep them.
+    run.idle(100)
+    run.core_reset(4)
+    cleared = Setting(window_code=5, step=6, offset=-12, prior_12=2, prior_36=2, prior_60=6, prior_84=13)
+    assert model.accepted(cleared, test_phase_count) and not model.needs_drain(DEFAULT_SETTING, cleared)
+    write = run.ring_write(cleared)
+    run.idle_until(ring_edge_position(ring_edge_after(write.update[1]) + 6))
+    capture = run.ring_capture(pending=True)
+    run.idle_until(capture.edge()[1] + 2)
+    run.core_reset(4)
+    run.idle(HOLD_OFF + UPDATE_REACH)
+    begin = len(run.blocks)
+    run.traffic(run.cycle + 300, 16)
+    check_distinct(run, run.blocks[begin:], (DEFAULT_SETTING, cleared))
+    run.idle(20)
+    run.ring_capture(pending=True)
+    run.idle(20)
+
     # A core reset 1.4 ns after the edge that acknowledges a same-k setting. The block is placed so that no
     # ring edge samples the acknowledge before the reset acts. Either the ring has seen the acknowledge and
     # the defaults stay, or the request is still open, shows as pending and is applied again.
     raced = Setting(window_code=2, step=5, prior_12=1, prior_36=3, prior_60=7, prior_84=15)
     assert not model.needs_drain(DEFAULT_SETTING, raced)
     write = run.ring_write(raced)
-    run.idle_until(run.update_window(write)[1])
-    acknowledge = run.cycle + raced.latency + ACK_AFTER_OUTPUT
+    low = run.update_window(write)[0]
+
+    # The slice must not drain before the racing block, or the setting is applied there and acknowledged
+    # long before it. One long block therefore runs from before the update window up to the racing block,
+    # and a capture during it shows the request still open after the drained-slice bound. The racing block
+    # comes once that capture has been shifted out, so that the capture after the reset starts when queued.
+    inside = 50               # core cycles from the reset to the capture inside the hold-off
+    wait = math.ceil(ring_edge_position(ring_edge_after(write.update[1]) + 6))
+    shifted = ring_edge_position(first_ring_edge_after(CORE_PERIOD * (wait + 1)) + 1 + 72)
+    acknowledge = math.ceil(shifted) - inside
     while ring_edges_between(acknowledge, acknowledge + 4):
         acknowledge += 1
-    run.idle_until(acknowledge - raced.latency - ACK_AFTER_OUTPUT)
+    racing = acknowledge - raced.latency - ACK_AFTER_OUTPUT
+    run.traffic(low - 100, 16)
+    length = 16 * ((racing - run.cycle - 1) // 16) + 1
+    assert run.cycle < low and racing - run.cycle - length < raced.latency - DRAIN_EARLY - MARGIN
+    run.block(length, 16, during=(wait - run.cycle - 1, lambda: run.ring_capture(pending=True)))
+    run.idle_until(racing)
     run.block(33, 16)
     run.idle_until(acknowledge + 2)
     run.core_reset(4, race=True)
-    run.idle(round(ACK_RING_CYCLES * RING_IN_CORE))
+
+    # The first capture comes after the ring has closed the request in the first outcome and before the core
+    # takes it again in the second, which on the drained slice applies it at once.
+    run.idle(inside)
     run.ring_capture(pending=True)
     run.idle(HOLD_OFF + UPDATE_REACH)
     run.traffic(run.cycle + 400, 16)
@@ -1366,8 +1581,8 @@
     return run
 
 
-RUNS = (workload, corners, envelope, short_block, update, core_reset, ring_reset, idle_reset, step, spacing, offset,
-        overflow)
+RUNS = (workload, corners, envelope, short_block, update_eco2, core_reset_eco2, ring_reset, idle_reset, step, spacing,
+        offset, overflow)
 
 
 # MODEL CHECK
