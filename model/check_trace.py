#!/usr/bin/env python3
# ============================================================================
# check_trace.py : replays a bench trace through the reference model
# ============================================================================

import argparse
import bisect
import math
import sys
from collections import deque, namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bonaire_model import (KIND_NAMES, PAGE_MASK, READ, RESET_CONFIG, SLICES, SWAP,
                           WAYS, WRITE, Config, Golden, Marker, Media, ModelError, Request,
                           Slice, StoreValue, describe_command, split_command)

# A configuration write reaches the slices within eight cycles of its response, and
# a request can sit in the pipeline for a few more, so either setting is accepted
# for this long after a change.
SETTLE = 16

HYPOTHESES_LIMIT = 256

RANKS = {"REQ": 0, "MARK": 0, "EARLY": 1, "COMMIT": 2, "CMD": 3, "DONE": 4, "RESET": 5}


class TraceError(Exception):
    pass


class Dead(Exception):
    """One reading of the trace is ruled out."""


Event = namedtuple("Event", "kind cycle slice word config number")
Token = namedtuple("Token", "cycle host forced seen")


# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------

def parse_number(text, base, limit, what, number):
    try:
        value = int(text, base)
    except ValueError:
        raise TraceError(f"line {number}: bad {what} '{text}'") from None
    if value < 0 or value > limit:
        raise TraceError(f"line {number}: {what} {text} out of range")
    return value


def parse_word(text, number):
    if len(text) != 20:
        raise TraceError(f"line {number}: word '{text}' is not 20 hex digits")
    return parse_number(text, 16, (1 << 80) - 1, "word", number)


def parse_line(text, number):
    fields = text.split()
    if fields[0] != "TRACE" or len(fields) < 2:
        raise TraceError(f"line {number}: unparsed trace line '{text.strip()}'")
    kind, rest = fields[1], fields[2:]
    shapes = {"CFG": 3, "REQ": 3, "MARK": 2, "COMMIT": 1, "CMD": 3, "DONE": 1, "EARLY": 2,
              "RESET": 1}
    if kind not in shapes or len(rest) != shapes[kind]:
        raise TraceError(f"line {number}: unparsed trace line '{text.strip()}'")
    if kind == "CFG":
        enable = parse_number(rest[0], 10, 1, "enable", number)
        threshold = parse_number(rest[1], 10, 127, "threshold", number)
        base = parse_number(rest[2], 16, PAGE_MASK, "shadow base", number)
        return Event(kind, None, None, None, Config(bool(enable), threshold, base), number)
    cycle = parse_number(rest[0], 10, 1 << 62, "cycle", number)
    slice_index = word = None
    if kind in ("REQ", "MARK", "CMD", "EARLY"):
        slice_index = parse_number(rest[1], 10, SLICES - 1, "slice", number)
    if kind in ("REQ", "CMD"):
        word = parse_word(rest[2], number)
    return Event(kind, cycle, slice_index, word, None, number)


def read_events(lines):
    """Parse TRACE lines and order the lines of one cycle by their meaning."""
    events, group, last_cycle = [], [], -1

    def flush():
        group.sort(key=lambda event: RANKS[event.kind])
        events.extend(group)
        group.clear()

    for number, text in enumerate(lines, 1):
        if not text.startswith("TRACE"):
            continue
        event = parse_line(text, number)
        if event.kind == "CFG":
            flush()
            events.append(event._replace(cycle=max(last_cycle, 0)))
            continue
        if event.cycle < last_cycle:
            raise TraceError(f"line {number}: cycle {event.cycle} is before cycle {last_cycle}")
        if event.cycle != last_cycle:
            flush()
        last_cycle = event.cycle
        group.append(event)
    flush()
    return events


def detect_level(events):
    kinds = {event.kind for event in events}
    if "MARK" in kinds and "COMMIT" in kinds:
        raise TraceError("trace holds both MARK and COMMIT lines")
    if "MARK" in kinds:
        return "slice"
    if "COMMIT" in kinds:
        return "top"
    slices = {event.slice for event in events if event.slice is not None}
    return "top" if len(slices) > 1 else "slice"


# ----------------------------------------------------------------------------
# One reading of one slice
# ----------------------------------------------------------------------------

class Track(Slice):
    """Slice state under one placement of the markers that the trace does not show."""

    def __init__(self, index, ways):
        self.index = index
        self.ways = ways
        self.entries = {}
        self.walk_keys = set()
        self.current = 0
        self.committing = None
        self.walk_current = None
        self.walk_kind = None
        self.walk_last = None
        self.walk_id = 0
        self.walk_from = 0
        self.walk_position = None
        self.covered = -1
        self.done_waiting = ()
        self.markers_done = 0
        self.next_token = 0
        self.early_applied = 0
        self.early_store = None
        self.cleared = {}

    def copy(self):
        other = Track.__new__(Track)
        other.__dict__.update(self.__dict__)
        other.entries = dict(self.entries)
        other.walk_keys = set(self.walk_keys)
        other.cleared = dict(self.cleared)
        return other

    def coverage(self):
        """Stream position up to which a finished marker walk has committed."""
        if self.walk_position is not None and not self.walking():
            return max(self.covered, self.walk_position)
        return self.covered

    def signature(self):
        # Epoch numbers and walk counts are left out, so readings that differ only
        # in how often an empty slice changed its epoch merge
        entries = tuple(sorted((key, entry[1:]) for key, entry in self.entries.items()))
        waiting = tuple((position, walk_id == self.walk_id)
                        for position, walk_id in self.done_waiting)
        running = self.walk_position if self.walking() else None
        return (entries, frozenset(self.walk_keys), self.walk_current, self.walk_last,
                self.walk_kind, self.walk_from, self.coverage(), running, waiting,
                self.markers_done, self.next_token, self.early_applied,
                tuple(sorted(self.cleared.items())))

    def start_walk(self, kind, arrival):
        if self.walking():
            raise Dead(f"slice {self.index}: epoch change while {len(self.walk_keys)} "
                       f"committing entries are left")
        self.covered = self.coverage()
        self.change_epoch()
        self.walk_id += 1
        self.walk_last = None
        self.walk_kind = kind
        self.walk_from = arrival
        self.walk_position = None
        self.cleared = {}

    def take_marker(self, position, arrival, reported):
        self.start_walk("marker", arrival)
        self.walk_position = position
        if reported:
            self.done_waiting = self.done_waiting + ((position, self.walk_id),)


# ----------------------------------------------------------------------------
# All readings of one slice
# ----------------------------------------------------------------------------

class SliceTrace:

    def __init__(self, index, ways, media):
        self.index = index
        self.media = media
        self.golden = Golden(media)
        self.unexecuted = deque()
        self.exact = []
        self.cycles = []
        self.received = 0
        self.tracks = [Track(index, ways)]
        self.early_seen = 0
        self.early_known = set()

    def first_store(self):
        for request in self.unexecuted:
            if request.store:
                return request
        return None


# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

class Checker:

    def __init__(self, level, ways=WAYS, infer_early=False):
        self.level = level
        self.ways = ways
        self.infer_early = infer_early
        self.medias = [Media() for _ in range(SLICES)]
        self.requests = 0
        self.commands = 0
        self.commits = 0
        self.serial = 0
        self.trace_slice = None
        self.reset()

    def reset(self):
        self.configs = [(-math.inf, RESET_CONFIG)]
        self.slices = [SliceTrace(index, self.ways, self.medias[index]) for index in range(SLICES)]
        self.tokens = []
        self.live_from = 0
        self.open_commits = deque()
        self.maybe_answered = deque()
        self.last_done = -1

    # Configuration history

    def configs_between(self, start, end):
        cycles = [cycle for cycle, _ in self.configs]
        first = max(bisect.bisect_right(cycles, start) - 1, 0)
        found = [config for cycle, config in self.configs[first:] if cycle <= end]
        return list(reversed(found))

    # Readings

    def marker_options(self, slice_trace, track, limit_index, limit_cycle, context):
        """Readings after taking the markers that may lie ahead of the stream point."""
        options = [track]
        current = track
        if self.level == "slice":
            exact = slice_trace.exact
            index = track.markers_done
            while index < len(exact) and exact[index].index <= limit_index:
                current = current.copy()
                try:
                    current.take_marker(exact[index].index, exact[index].cycle, True)
                except Dead:
                    break
                index += 1
                current.markers_done = index
                options.append(current)
            return options
        # Markers of a sequence that started at its commit request must be taken
        position = min(limit_index, slice_trace.received)
        needed = track.next_token
        if context == "request":
            for index in range(track.next_token, len(self.tokens)):
                if self.tokens[index].forced and self.tokens[index].cycle < limit_cycle:
                    needed = index + 1
        while current.next_token < needed:
            current = current.copy()
            current.take_marker(position, self.tokens[current.next_token].cycle, False)
            current.next_token += 1

        # One more marker is worth a reading only where it changes what follows
        options = [current]
        index = current.next_token
        useful = context != "walk" or (current.entries and not current.walking())
        if useful and index < len(self.tokens) and self.tokens[index].cycle < limit_cycle:
            extra = current.copy()
            try:
                extra.take_marker(position, self.tokens[index].cycle, False)
                extra.next_token += 1
                options.append(extra)
            except Dead:
                pass
        return options

    def early_option(self, slice_trace, track):
        store = slice_trace.first_store()
        if store is None or track.walking():
            return None
        if self.level == "slice":
            exact = slice_trace.exact
            if track.markers_done < len(exact) and exact[track.markers_done].index <= store.index:
                return None
        else:
            for index in range(track.next_token, len(self.tokens)):
                if self.tokens[index].forced and self.tokens[index].cycle < store.cycle:
                    return None
        if track.match(store.set, store.home_tag) is not None:
            return None
        if track.free_way(store.set) is not None:
            return None
        option = track.copy()
        option.start_walk("early", store.cycle)
        option.early_applied += 1
        option.early_store = store
        return option

    def advance(self, slice_trace, apply, failure, ahead=None):
        """Apply one event to every reading, keeping those that survive."""
        survivors, seen, first_error = [], set(), None
        for track in slice_trace.tracks:
            try:
                options = ahead(track) if ahead else [track]
            except Dead as error:
                first_error = first_error or error
                continue
            for option in options:
                try:
                    result = apply(option)
                except Dead as error:
                    first_error = first_error or error
                    continue
                signature = result.signature()
                if signature not in seen:
                    seen.add(signature)
                    survivors.append(result)
        if not survivors:
            raise TraceError(f"{failure}: {first_error}")
        if len(survivors) > HYPOTHESES_LIMIT:
            raise TraceError(f"slice {slice_trace.index}: more than {HYPOTHESES_LIMIT} "
                             f"placements of hidden markers fit the trace, so it cannot be checked")
        slice_trace.tracks = survivors

    # Events

    def on_config(self, event):
        self.configs.append((event.cycle, event.config))

    def on_request(self, event):
        request = Request(event.word, event.cycle, event.slice, self.serial)
        self.serial += 1
        self.requests += 1
        if self.level == "top":
            if request.marker:
                request = Request(event.word & ~(1 << 47), event.cycle, event.slice, request.serial)
            if event.slice != (request.address >> 12 & 7):
                raise TraceError(f"REQ on slice {event.slice} for address {request.address:x}, "
                                 f"which belongs to slice {request.address >> 12 & 7}")
        elif request.marker:
            raise TraceError("REQ word with the marker bit set, markers are MARK lines")
        slice_trace = self.slices[event.slice]
        request.index = slice_trace.received
        slice_trace.received += 1
        slice_trace.cycles.append(event.cycle)
        if request.store:
            request.expected = StoreValue(request)
            slice_trace.golden.store(request.page, request.line, request.index, request.expected)
        else:
            request.expected = slice_trace.golden.expected(request.page, request.line)
        slice_trace.unexecuted.append(request)
        self.infer_early_sequence(slice_trace)

    def on_marker(self, event):
        slice_trace = self.slices[event.slice]
        marker = Marker(event.cycle)
        marker.index = slice_trace.received
        slice_trace.exact.append(marker)

    def on_commit(self, event):
        forced = not self.open_commits and self.live_from == len(self.tokens)
        self.tokens.append(Token(event.cycle, True, forced, True))
        self.open_commits.append(event.cycle)

    def on_early(self, event):
        self.slices[event.slice].early_seen += 1
        if self.level == "top":
            self.tokens.append(Token(event.cycle, False, False, True))

    def on_command(self, event):
        self.commands += 1
        slice_trace = self.slices[event.slice]
        kind, line, page, zero, second = split_command(event.word)
        text = describe_command(event.word)
        where = f"slice {event.slice} {text}"
        if kind not in KIND_NAMES:
            raise TraceError(f"{where}: unknown command kind {kind}")
        if zero:
            raise TraceError(f"{where}: bits 38:32 are not 0")
        if kind in (READ, WRITE):
            self.request_command(slice_trace, event, kind, line, page, second, where)
        else:
            if second >> 31:
                raise TraceError(f"{where}: bit 31 is not 0")
            if kind == SWAP and line:
                raise TraceError(f"{where}: line field of a SWAP is not 0")
            self.walk_command(slice_trace, event, where)
            slice_trace.media.execute(event.word)

    def request_command(self, slice_trace, event, kind, line, page, second, where):
        if not slice_trace.unexecuted:
            raise TraceError(f"{where}: no request is waiting for a command")
        request = slice_trace.unexecuted[0]
        wanted = WRITE if request.store else READ
        if kind != wanted:
            raise TraceError(f"{where}: {request.describe()} needs a {KIND_NAMES[wanted]}")
        if second != request.tag or line != request.line:
            raise TraceError(f"{where}: {request.describe()} is next in order")

        configs = self.configs_between(request.cycle - SETTLE, event.cycle)

        def execute(track):
            if request.store:
                return self.execute_store(track, request, page, configs)
            return self.execute_read(track, request, page)

        def ahead(track):
            if self.level == "slice":
                option = track.copy()
                exact = slice_trace.exact
                while option.markers_done < len(exact) and exact[option.markers_done].index <= request.index:
                    marker = exact[option.markers_done]
                    try:
                        option.take_marker(marker.index, marker.cycle, True)
                    except Dead as error:
                        raise Dead(f"{request.describe()} is behind a marker that must wait "
                                   f"for the walk to end ({error})") from None
                    option.markers_done += 1
                return [option]
            if not request.store:
                return [track]
            return self.marker_options(slice_trace, track, request.index, request.cycle,
                                       "request")

        self.advance(slice_trace, execute, where, ahead)
        slice_trace.unexecuted.popleft()
        self.infer_early_sequence(slice_trace)

        if request.store:
            slice_trace.media.write(page, line, request.expected)
            return
        found = slice_trace.media.read(page, line)
        if found != request.expected:
            raise TraceError(f"{where}: stale data for {request.describe()}: the media returns "
                             f"{found!r}, the latest store is {request.expected!r}")

    def execute_read(self, track, request, page):
        shadow, key = track.steer_read(request)
        allowed = {shadow}
        if key is not None and key in track.walk_keys:
            allowed.add(request.page)
        cleared = track.cleared.get((request.set, request.home_tag))
        if cleared and cleared[1] >> request.line & 1:
            allowed.add(cleared[0])
        if page not in allowed:
            pages = " or ".join(f"{value:x}" for value in sorted(allowed))
            raise Dead(f"{request.describe()} must read page {pages}")
        return track

    def execute_store(self, track, request, page, configs):
        problem = None
        for config in configs:
            decision = track.steer_store(request, config)
            if decision.action == "write" and decision.page == page:
                result = track.copy()
                result.apply_store(decision)
                return result
            if problem is None:
                problem = self.store_problem(track, request, decision)
        raise Dead(problem)

    @staticmethod
    def store_problem(track, request, decision):
        if decision.action == "wait_committing":
            set_index, way = decision.key
            return (f"{request.describe()} must wait until the walker has cleared the "
                    f"committing entry in set {set_index} way {way}")
        if decision.action == "wait_full":
            return f"{request.describe()} finds set {request.set} full and must wait"
        return f"{request.describe()} must write page {decision.page:x}"

    def walk_command(self, slice_trace, event, where):
        cycle = event.cycle

        def ahead(track):
            store = slice_trace.first_store()
            limit_index = store.index if store else math.inf
            limit_cycle = store.cycle if store else math.inf
            options = self.marker_options(slice_trace, track, limit_index, limit_cycle, "walk")
            early = [self.early_option(slice_trace, option) for option in options]
            options += [option for option in early if option is not None]
            if not track.walking():
                options = options[1:] + options[:1]
            return options

        def apply(track):
            if track.walk_current is not None:
                key, plan, step = track.walk_current
                if plan[step] != event.word:
                    raise Dead(f"the entry in set {key[0]} way {key[1]} sends "
                               f"{describe_command(plan[step])} next")
            else:
                if not track.walk_keys:
                    raise Dead("no entry is committing")
                key = min(track.walk_keys)
                configs = self.configs_between(track.walk_from - SETTLE, cycle)
                plans = [track.plan(key, config.threshold) for config in configs]
                plan = next((plan for plan in plans if plan[0] == event.word), None)
                if plan is None:
                    other = next((other for other in sorted(track.walk_keys)
                                  if any(track.plan(other, config.threshold)[0] == event.word
                                         for config in configs)), None)
                    if other is not None:
                        raise Dead(f"the walk reaches set {other[0]} way {other[1]} before "
                                   f"set {key[0]} way {key[1]}")
                    raise Dead(f"the next committing entry, set {key[0]} way {key[1]}, starts "
                               f"with {describe_command(plans[0][0])}")
                track = track.copy()
                track.walk_last = key
                step = 0
                plan = tuple(plan)
            track = track.copy()
            if step + 1 == len(plan):
                entry = track.entries[key]
                track.cleared[(key[0], entry.tag)] = (entry.shadow, entry.lines)
                track.clear(key)
                track.walk_current = None
            else:
                track.walk_current = (key, plan, step + 1)
            return track

        self.advance(slice_trace, apply, where, ahead)
        self.infer_early_sequence(slice_trace)

    def infer_early_sequence(self, slice_trace):
        """In a top trace without EARLY lines, a store that some reading finds at
        a full set with no walk running may start a sequence of markers."""
        if not self.infer_early:
            return
        stores = {track.early_store for track in slice_trace.tracks} - {None}
        store = slice_trace.first_store()
        if store is not None and any(self.early_option(slice_trace, track) is not None
                                     for track in slice_trace.tracks):
            stores.add(store)
        for store in sorted(stores, key=lambda request: request.serial):
            if store.serial not in slice_trace.early_known:
                slice_trace.early_known.add(store.serial)
                self.tokens.append(Token(store.cycle, False, False, False))

    def on_done(self, event):
        if self.level == "slice":
            self.slice_done(event)
        else:
            self.top_done(event)
        self.commits += 1

    def slice_done(self, event):
        slice_trace = self.slices[self.trace_slice if self.trace_slice is not None else 0]
        where = f"DONE of slice {slice_trace.index}"
        positions = []

        def ahead(track):
            store = slice_trace.first_store()
            limit = store.index if store else math.inf
            return self.marker_options(slice_trace, track, limit, math.inf, "done")[::-1]

        def apply(track):
            if not track.done_waiting:
                raise Dead("no marker walk is waiting for its DONE")
            position, walk_id = track.done_waiting[0]
            if walk_id == track.walk_id and track.walking():
                raise Dead(f"the walk still has {len(track.walk_keys)} committing entries")
            track = track.copy()
            track.done_waiting = track.done_waiting[1:]
            positions.append(position)
            return track

        self.advance(slice_trace, apply, where, ahead)
        problem = slice_trace.golden.check_home(slice_trace.media, positions[0])
        if problem:
            raise TraceError(f"{where}: the walk ended but {problem}")

    def top_done(self, event):
        self.open_commits.extendleft(reversed(self.maybe_answered))
        self.maybe_answered.clear()
        if not self.open_commits:
            raise TraceError("commit_done with no commit request outstanding")

        # Requests held through the previous sequence started one sequence together
        commit = self.open_commits.popleft()
        while self.open_commits and self.open_commits[0] <= self.last_done:
            commit = self.open_commits.popleft()
        previous_done, self.last_done = self.last_done, event.cycle
        where = f"commit_done for the commit request of cycle {commit}"
        for slice_trace in self.slices:
            self.require_coverage(slice_trace, commit, where)

        # Sequences that began before this one have ended. A cmt_early raised
        # since the previous commit_done may still wait behind this sequence,
        # so its markers stay possible.
        first_live = len(self.tokens)
        for index in range(self.live_from, len(self.tokens)):
            if self.tokens[index].cycle > commit:
                first_live = index
                break
        carried = [token for token in self.tokens[self.live_from:first_live]
                   if not token.host and token.cycle > previous_done]
        self.live_from = max(self.live_from, first_live)
        for slice_trace in self.slices:
            for track in slice_trace.tracks:
                track.next_token = max(track.next_token, self.live_from)
        self.tokens += carried

        # Later requests may have joined the same sequence. Each one whose requests are
        # already committed everywhere counts as answered, without choosing a reading.
        while self.open_commits:
            later = self.open_commits[0]
            for slice_trace in self.slices:
                needed = bisect.bisect_right(slice_trace.cycles, later)
                if not any(track.coverage() >= needed for track in slice_trace.tracks):
                    return
                if slice_trace.golden.check_home(slice_trace.media, needed):
                    return
            self.maybe_answered.append(self.open_commits.popleft())

    def require_coverage(self, slice_trace, cycle, where):
        """Every request accepted up to `cycle` is behind a marker whose walk has ended."""
        needed = bisect.bisect_right(slice_trace.cycles, cycle)

        def ahead(track):
            store = slice_trace.first_store()
            limit_index = store.index if store else math.inf
            limit_cycle = store.cycle if store else math.inf
            return self.marker_options(slice_trace, track, limit_index, limit_cycle, "done")

        def apply(track):
            if track.coverage() >= needed:
                return track
            if track.walk_position is not None and track.walk_position >= needed:
                raise Dead(f"slice {slice_trace.index} still has "
                           f"{len(track.walk_keys)} committing entries")
            raise Dead(f"slice {slice_trace.index} has no marker behind the requests "
                       f"accepted up to cycle {cycle}")

        self.advance(slice_trace, apply, where, ahead)
        problem = slice_trace.golden.check_home(slice_trace.media, needed)
        if problem:
            raise TraceError(f"{where}: slice {slice_trace.index} {problem}")

    def on_reset(self, event):
        self.reset()

    # Driver

    def run(self, events):
        if not events:
            raise TraceError("no TRACE lines, so nothing was checked")
        handlers = {"CFG": self.on_config, "REQ": self.on_request, "MARK": self.on_marker,
                    "COMMIT": self.on_commit, "CMD": self.on_command, "DONE": self.on_done,
                    "EARLY": self.on_early, "RESET": self.on_reset}
        for event in events:
            if self.level == "slice" and event.slice is not None:
                if self.trace_slice is None:
                    self.trace_slice = event.slice
                elif event.slice != self.trace_slice:
                    raise TraceError(f"line {event.number}: slice trace mixes slices "
                                     f"{self.trace_slice} and {event.slice}")
            if self.level == "slice" and event.kind == "COMMIT":
                raise TraceError(f"line {event.number}: COMMIT in a slice trace")
            if self.level == "top" and event.kind == "MARK":
                raise TraceError(f"line {event.number}: MARK in a top-level trace")
            try:
                handlers[event.kind](event)
            except (TraceError, ModelError) as error:
                raise TraceError(f"line {event.number} (cycle {event.cycle}): {error}") from None
        self.finish()

    def finish(self):
        for slice_trace in self.slices:
            if slice_trace.unexecuted:
                request = slice_trace.unexecuted[0]
                raise TraceError(f"end of trace: {request.describe()} on slice "
                                 f"{slice_trace.index} gave no command")
            tracks = slice_trace.tracks
            if all(track.walking() for track in tracks):
                track = tracks[0]
                key = track.walk_current[0] if track.walk_current else min(track.walk_keys)
                raise TraceError(f"end of trace: the walk of slice {slice_trace.index} never "
                                 f"finished the entry in set {key[0]} way {key[1]}")
            if self.level == "slice" and all(track.done_waiting for track in tracks):
                raise TraceError(f"end of trace: slice {slice_trace.index} has a marker "
                                 f"walk without DONE")
            if self.level == "slice" and len(slice_trace.exact) > min(
                    track.markers_done for track in tracks):
                if all(len(slice_trace.exact) > track.markers_done for track in tracks):
                    raise TraceError(f"end of trace: slice {slice_trace.index} has a marker "
                                     f"that never left its queue")
            if self.infer_early:
                continue
            if not any(track.early_applied == slice_trace.early_seen for track in tracks):
                raise TraceError(f"end of trace: slice {slice_trace.index} raised cmt_early "
                                 f"{slice_trace.early_seen} times, the model "
                                 f"{tracks[0].early_applied} times")
        if self.open_commits:
            raise TraceError(f"end of trace: the commit request of cycle "
                             f"{self.open_commits[0]} got no commit_done")

        # The sequence of the last cmt_early must have reached every slice
        seen = [token for token in self.tokens[self.live_from:] if token.seen]
        if self.level == "top" and seen:
            last = seen[-1].cycle
            for slice_trace in self.slices:
                self.require_coverage(slice_trace, last,
                                      f"end of trace: the sequence started by cmt_early at "
                                      f"cycle {last}")


def check(lines, level="auto", ways=WAYS):
    """Check trace lines; return the checker, or raise TraceError at the first mismatch."""
    events = read_events(lines)
    level = detect_level(events) if level == "auto" else level
    infer_early = level == "top" and not any(event.kind == "EARLY" for event in events)
    checker = Checker(level, ways, infer_early)
    checker.run(events)
    return checker


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a Bonaire-SRE bench trace.")
    parser.add_argument("trace", nargs="?", help="bench log (standard input when omitted)")
    parser.add_argument("--level", choices=("auto", "slice", "top"), default="auto")
    parser.add_argument("--ways", type=int, default=WAYS)
    arguments = parser.parse_args(argv)

    try:
        if arguments.trace:
            with open(arguments.trace) as stream:
                lines = stream.readlines()
        else:
            lines = sys.stdin.readlines()
        checker = check(lines, arguments.level, arguments.ways)
    except (TraceError, OSError) as error:
        print(f"check_trace: FAIL {error}")
        return 1
    print(f"check_trace: {checker.requests} requests, {checker.commands} commands, "
          f"{checker.commits} commits checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
