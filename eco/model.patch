diff -ruN a/model/bonaire_model.py b/model/bonaire_model.py
--- a/model/bonaire_model.py
+++ b/model/bonaire_model.py
@@ -495,6 +495,7 @@
         self.random = random
         self.medias = medias if medias is not None else [Media() for _ in range(SLICES)]
         self.config = RESET_CONFIG
+        self.commit_write = None
         self.reset()
 
     @staticmethod
@@ -502,20 +503,24 @@
         return address >> 12 & 7
 
     def reset(self):
+        """Core reset: media commands already sent stay done, all else restarts."""
         self.slices = [Slice(index, self.ways, self.config, self.medias[index], self.eager,
                              self.random) for index in range(SLICES)]
         self.config = RESET_CONFIG
         self.configure(RESET_CONFIG)
         self.running = False
         self.sequence_host = False
-        self.held_host = False
-        self.held_early = False
+        self.held = set()
         self.waiting = set()
         self.serial = 0
         self.output = []
         self.commit_count = 0
         self.early_sequences = 0
 
+        # The slave keeps an unanswered write through the reset and makes it again
+        if self.commit_write is not None:
+            self.commit_write["made"] = False
+
     def configure(self, config):
         self.config = config
         for slice_model in self.slices:
@@ -529,16 +534,27 @@
         self._settle()
         return request
 
+    # Commit requests
+
     def commit(self):
+        self.request({"host"})
+
+    def soft_commit(self):
+        self.request({"soft"})
+
+    def request(self, sources):
+        """Commit requests of one cycle, from "host", "early" or "soft"."""
         if self.running:
-            self.held_host = True
+            self.held |= set(sources)
         else:
-            self._start(host=True)
+            self._start(set(sources))
         self._settle()
 
-    def _start(self, host):
+    def _start(self, starters):
         self.running = True
-        self.sequence_host = host
+        self.sequence_host = "host" in starters
+        if starters == {"early"}:
+            self.early_sequences += 1
         self.waiting = set(range(SLICES))
         for slice_model in self.slices:
             slice_model.receive(Marker())
@@ -548,12 +564,35 @@
         self.commit_count += 1
         if self.sequence_host:
             self.output.append(("DONE", None))
-        else:
-            self.early_sequences += 1
-        if self.held_host or self.held_early:
-            host = self.held_host
-            self.held_host = self.held_early = False
-            self._start(host)
+        starters, self.held = self.held, set()
+        if starters:
+            self._start(starters)
+
+    # COMMIT register writes
+
+    def take_commit_write(self, data, strobe=0xF):
+        """The slave has taken the write's address and data."""
+        self.commit_write = {"data": data, "strobe": strobe, "made": False}
+
+    def make_commit_write(self):
+        write = self.commit_write
+        if write is None or write["made"]:
+            return
+        write["made"] = True
+        if write["strobe"] & 1 and write["data"] & 1:
+            self.soft_commit()
+
+    def answer_commit_write(self):
+        self.make_commit_write()
+        self.commit_write = None
+
+    def write_commit(self, data=1, strobe=0xF):
+        self.take_commit_write(data, strobe)
+        self.answer_commit_write()
+
+    def csr_reset(self):
+        """A write not yet passed to the register file is lost, a passed one stands."""
+        self.commit_write = None
 
     def _settle(self, drain=False):
         busy = True
@@ -568,9 +607,9 @@
                     elif event[0] == "EARLY":
                         self.output.append(event)
                         if self.running:
-                            self.held_early = True
+                            self.held.add("early")
                         else:
-                            self._start(host=False)
+                            self._start({"early"})
                     elif event[0] == "DONE":
                         self.waiting.discard(slice_model.index)
                         if self.running and not self.waiting:
@@ -592,7 +631,8 @@
 
 def reference_run(stimulus, level="slice", ways=WAYS, eager=None, random=None):
     """Run ("CFG", config), ("REQ", cycle, slice, word), ("MARK", cycle, slice),
-    ("COMMIT", cycle) and ("RESET", cycle) items; return the CMD, EARLY and DONE events."""
+    ("COMMIT", cycle), ("SOFT", taken, answered) and ("RESET", cycle) items; return
+    the CMD, EARLY and DONE events."""
     events = []
     if level == "top":
         spine = Spine(ways, eager=True if eager is None else eager, random=random)
@@ -603,6 +643,8 @@
                 spine.accept(item[3], item[1])
             elif item[0] == "COMMIT":
                 spine.commit()
+            elif item[0] == "SOFT":
+                spine.write_commit()
             elif item[0] == "RESET":
                 events += spine.take()
                 spine.reset()
diff -ruN a/model/check_trace.py b/model/check_trace.py
--- a/model/check_trace.py
+++ b/model/check_trace.py
@@ -23,7 +23,8 @@
 
 HYPOTHESES_LIMIT = 256
 
-RANKS = {"REQ": 0, "MARK": 0, "EARLY": 1, "COMMIT": 2, "CMD": 3, "DONE": 4, "RESET": 5}
+RANKS = {"REQ": 0, "MARK": 0, "EARLY": 1, "COMMIT": 2, "SOFT": 2, "CMD": 3, "DONE": 4,
+         "RESET": 5}
 
 
 class TraceError(Exception):
@@ -34,8 +35,16 @@
     """One reading of the trace is ruled out."""
 
 
-Event = namedtuple("Event", "kind cycle slice word config number")
-Token = namedtuple("Token", "cycle host forced seen")
+Event = namedtuple("Event", "kind cycle slice word config number window", defaults=(None,))
+
+# A software commit is made somewhere between the cycle in which the slave has
+# taken the write and the cycle of its response. A part may be optional only
+# where a core reset falls in that span.
+Window = namedtuple("Window", "first last optional alone")
+
+# Words accepted up to `cycle` are ahead of the markers. Those accepted after
+# `last` are behind them when the request is `forced`, that is, not held.
+Token = namedtuple("Token", "cycle host forced seen last")
 
 
 # ----------------------------------------------------------------------------
@@ -64,7 +73,7 @@
         raise TraceError(f"line {number}: unparsed trace line '{text.strip()}'")
     kind, rest = fields[1], fields[2:]
     shapes = {"CFG": 3, "REQ": 3, "MARK": 2, "COMMIT": 1, "CMD": 3, "DONE": 1, "EARLY": 2,
-              "RESET": 1}
+              "RESET": 1, "SOFT": 2}
     if kind not in shapes or len(rest) != shapes[kind]:
         raise TraceError(f"line {number}: unparsed trace line '{text.strip()}'")
     if kind == "CFG":
@@ -73,6 +82,13 @@
         base = parse_number(rest[2], 16, PAGE_MASK, "shadow base", number)
         return Event(kind, None, None, None, Config(bool(enable), threshold, base), number)
     cycle = parse_number(rest[0], 10, 1 << 62, "cycle", number)
+    if kind == "SOFT":
+        answered = parse_number(rest[1], 10, 1 << 62, "cycle", number)
+        if answered < cycle:
+            raise TraceError(f"line {number}: write response at cycle {answered} before "
+                             f"the write was taken at cycle {cycle}")
+        window = Window(cycle, answered, False, True)
+        return Event(kind, answered, None, None, None, number, window)
     slice_index = word = None
     if kind in ("REQ", "MARK", "CMD", "EARLY"):
         slice_index = parse_number(rest[1], 10, SLICES - 1, "slice", number)
@@ -105,16 +121,51 @@
         last_cycle = event.cycle
         group.append(event)
     flush()
-    return events
+    return place_software_commits(events)
+
+
+def place_software_commits(events):
+    """Move each SOFT line from its response to the cycle in which the slave took
+    the write. A write that spans a core reset is made again after it, and may
+    have been made before it as well, so it gives one part per span."""
+    placed = [event for event in events if event.kind != "SOFT"]
+    starts = [event.cycle for event in events if event.kind in ("COMMIT", "EARLY")]
+
+    def rank(event):
+        return RANKS.get(event.kind, len(RANKS))
+
+    for soft in (event for event in events if event.kind == "SOFT"):
+        taken, answered = soft.window.first, soft.window.last
+        resets = [index for index, event in enumerate(placed)
+                  if event.kind == "RESET" and taken <= event.cycle < answered]
+        parts = []
+        if not resets or taken < placed[resets[0]].cycle:
+            last = placed[resets[0]].cycle if resets else answered
+            later = (index for index, event in enumerate(placed)
+                     if (event.cycle, rank(event)) > (taken, RANKS["SOFT"]))
+            position = next(later, len(placed))
+            parts.append((position, taken, last, bool(resets)))
+        for number, index in enumerate(resets):
+            first = placed[index].cycle
+            final = number + 1 == len(resets)
+            last = answered if final else placed[resets[number + 1]].cycle
+            parts.append((index + 1, first, last, not final))
+
+        # Later positions first, so earlier ones stay valid
+        for position, first, last, optional in reversed(parts):
+            alone = not any(first <= cycle <= last for cycle in starts)
+            window = Window(first, last, optional, alone)
+            placed.insert(position, soft._replace(cycle=first, window=window))
+    return placed
 
 
 def detect_level(events):
     kinds = {event.kind for event in events}
-    if "MARK" in kinds and "COMMIT" in kinds:
-        raise TraceError("trace holds both MARK and COMMIT lines")
+    if "MARK" in kinds and kinds & {"COMMIT", "SOFT"}:
+        raise TraceError("trace holds both MARK and COMMIT or SOFT lines")
     if "MARK" in kinds:
         return "slice"
-    if "COMMIT" in kinds:
+    if kinds & {"COMMIT", "SOFT"}:
         return "top"
     slices = {event.slice for event in events if event.slice is not None}
     return "top" if len(slices) > 1 else "slice"
@@ -233,6 +284,7 @@
         self.requests = 0
         self.commands = 0
         self.commits = 0
+        self.soft_commits = 0
         self.serial = 0
         self.trace_slice = None
         self.reset()
@@ -278,7 +330,7 @@
         needed = track.next_token
         if context == "request":
             for index in range(track.next_token, len(self.tokens)):
-                if self.tokens[index].forced and self.tokens[index].cycle < limit_cycle:
+                if self.tokens[index].forced and self.tokens[index].last < limit_cycle:
                     needed = index + 1
         while current.next_token < needed:
             current = current.copy()
@@ -309,7 +361,7 @@
                 return None
         else:
             for index in range(track.next_token, len(self.tokens)):
-                if self.tokens[index].forced and self.tokens[index].cycle < store.cycle:
+                if self.tokens[index].forced and self.tokens[index].last < store.cycle:
                     return None
         if track.match(store.set, store.home_tag) is not None:
             return None
@@ -384,13 +436,23 @@
 
     def on_commit(self, event):
         forced = not self.open_commits and self.live_from == len(self.tokens)
-        self.tokens.append(Token(event.cycle, True, forced, True))
+        self.tokens.append(Token(event.cycle, True, forced, True, event.cycle))
         self.open_commits.append(event.cycle)
 
+    def on_soft(self, event):
+        """A software commit gives no commit_done and no open commit."""
+        window = event.window
+        forced = (not window.optional and window.alone and not self.open_commits
+                  and self.live_from == len(self.tokens))
+        self.tokens.append(Token(window.first - 1, False, forced, not window.optional,
+                                 window.last))
+        if not window.optional:
+            self.soft_commits += 1
+
     def on_early(self, event):
         self.slices[event.slice].early_seen += 1
         if self.level == "top":
-            self.tokens.append(Token(event.cycle, False, False, True))
+            self.tokens.append(Token(event.cycle, False, False, True, event.cycle))
 
     def on_command(self, event):
         self.commands += 1
@@ -560,7 +622,12 @@
         for store in sorted(stores, key=lambda request: request.serial):
             if store.serial not in slice_trace.early_known:
                 slice_trace.early_known.add(store.serial)
-                self.tokens.append(Token(store.cycle, False, False, False))
+
+                # A software commit made after this early sequence began was held
+                for index, token in enumerate(self.tokens):
+                    if token.forced and not token.host and token.last >= store.cycle:
+                        self.tokens[index] = token._replace(forced=False)
+                self.tokens.append(Token(store.cycle, False, False, False, store.cycle))
 
     def on_done(self, event):
         if self.level == "slice":
@@ -610,16 +677,17 @@
         for slice_trace in self.slices:
             self.require_coverage(slice_trace, commit, where)
 
-        # Sequences that began before this one have ended. A cmt_early raised
-        # since the previous commit_done may still wait behind this sequence,
-        # so its markers stay possible.
+        # Sequences that began before this one have ended. A cmt_early or a
+        # software commit made since the previous commit_done may still wait
+        # behind this sequence, so its markers stay possible. A software commit
+        # that found no sequence running began before this one.
         first_live = len(self.tokens)
         for index in range(self.live_from, len(self.tokens)):
             if self.tokens[index].cycle > commit:
                 first_live = index
                 break
         carried = [token for token in self.tokens[self.live_from:first_live]
-                   if not token.host and token.cycle > previous_done]
+                   if not token.host and not token.forced and token.last > previous_done]
         self.live_from = max(self.live_from, first_live)
         for slice_trace in self.slices:
             for track in slice_trace.tracks:
@@ -672,7 +740,7 @@
             raise TraceError("no TRACE lines, so nothing was checked")
         handlers = {"CFG": self.on_config, "REQ": self.on_request, "MARK": self.on_marker,
                     "COMMIT": self.on_commit, "CMD": self.on_command, "DONE": self.on_done,
-                    "EARLY": self.on_early, "RESET": self.on_reset}
+                    "EARLY": self.on_early, "RESET": self.on_reset, "SOFT": self.on_soft}
         for event in events:
             if self.level == "slice" and event.slice is not None:
                 if self.trace_slice is None:
@@ -680,8 +748,8 @@
                 elif event.slice != self.trace_slice:
                     raise TraceError(f"line {event.number}: slice trace mixes slices "
                                      f"{self.trace_slice} and {event.slice}")
-            if self.level == "slice" and event.kind == "COMMIT":
-                raise TraceError(f"line {event.number}: COMMIT in a slice trace")
+            if self.level == "slice" and event.kind in ("COMMIT", "SOFT"):
+                raise TraceError(f"line {event.number}: {event.kind} in a slice trace")
             if self.level == "top" and event.kind == "MARK":
                 raise TraceError(f"line {event.number}: MARK in a top-level trace")
             try:
@@ -720,14 +788,15 @@
             raise TraceError(f"end of trace: the commit request of cycle "
                              f"{self.open_commits[0]} got no commit_done")
 
-        # The sequence of the last cmt_early must have reached every slice
+        # The sequence of the last cmt_early or software commit must have reached
+        # every slice
         seen = [token for token in self.tokens[self.live_from:] if token.seen]
         if self.level == "top" and seen:
             last = seen[-1].cycle
             for slice_trace in self.slices:
                 self.require_coverage(slice_trace, last,
-                                      f"end of trace: the sequence started by cmt_early at "
-                                      f"cycle {last}")
+                                      f"end of trace: the sequence behind the words "
+                                      f"accepted up to cycle {last}")
 
 
 def check(lines, level="auto", ways=WAYS):
@@ -757,8 +826,9 @@
     except (TraceError, OSError) as error:
         print(f"check_trace: FAIL {error}")
         return 1
+    software = f", {checker.soft_commits} software commits" if checker.soft_commits else ""
     print(f"check_trace: {checker.requests} requests, {checker.commands} commands, "
-          f"{checker.commits} commits checked")
+          f"{checker.commits} commits{software} checked")
     return 0
 
 
