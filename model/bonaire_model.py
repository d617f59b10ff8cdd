# ============================================================================
# bonaire_model.py : transaction-level reference model of Bonaire-SRE
# ============================================================================

import bisect
import re
from collections import deque, namedtuple
from pathlib import Path

# ----------------------------------------------------------------------------
# Sizes and fields
# ----------------------------------------------------------------------------

SLICES          = 8
SETS            = 256
LINES           = 64
EPOCHS          = 256
ADDRESS_MASK    = (1 << 46) - 1
PAGE_MASK       = (1 << 31) - 1
TAG_MASK        = (1 << 32) - 1
THRESHOLD_RESET = 32

READ, WRITE, COPY, SWAP = 1, 2, 3, 4
KIND_NAMES = {READ: "READ", WRITE: "WRITE", COPY: "COPY", SWAP: "SWAP"}

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bonaire_pkg.sv"


def package_ways(path=PACKAGE):
    try:
        text = Path(path).read_text()
    except OSError:
        return 8
    found = re.search(r"localparam\s+int\s+WAYS\s*=\s*(\d+)\s*;", text)
    return int(found.group(1)) if found else 8


WAYS = package_ways()


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Request and command words
# ----------------------------------------------------------------------------

def request_word(tag, store, address, marker=False):
    return (tag & TAG_MASK) << 48 | int(marker) << 47 | int(store) << 46 | address & ADDRESS_MASK


def make_address(page, line, slice_index=0):
    return (page & PAGE_MASK) << 15 | (slice_index & 7) << 12 | (line & 63) << 6


class Request:
    __slots__ = ("word", "tag", "marker", "store", "address", "page", "set", "home_tag", "line",
                 "cycle", "slice", "serial", "index", "expected")

    def __init__(self, word, cycle=0, slice_index=None, serial=0):
        self.word = word
        self.tag = word >> 48 & TAG_MASK
        self.marker = bool(word >> 47 & 1)
        self.store = bool(word >> 46 & 1)
        self.address = word & ADDRESS_MASK
        self.page = self.address >> 15
        self.set = self.page & (SETS - 1)
        self.home_tag = self.page >> 8
        self.line = self.address >> 6 & 63
        self.cycle = cycle
        self.slice = Spine.slice_of(self.address) if slice_index is None else slice_index
        self.serial = serial
        self.index = None
        self.expected = None

    def describe(self):
        kind = "store" if self.store else "read"
        return (f"{kind} #{self.serial} (cycle {self.cycle}, tag {self.tag:x}, "
                f"page {self.page:x} line {self.line})")


class Marker:
    """Commit marker in a slice's request stream."""
    __slots__ = ("cycle", "index")

    def __init__(self, cycle=0):
        self.cycle = cycle
        self.index = None


def command_word(kind, line, page, second):
    return kind << 76 | (line & 63) << 70 | (page & PAGE_MASK) << 39 | second & TAG_MASK


def split_command(word):
    return (word >> 76 & 15, word >> 70 & 63, word >> 39 & PAGE_MASK, word >> 32 & 127,
            word & TAG_MASK)


def describe_command(word):
    kind, line, page, zero, second = split_command(word)
    name = KIND_NAMES.get(kind, f"kind {kind}")
    if kind in (READ, WRITE):
        text = f"{name} page {page:x} line {line} tag {second:x}"
    elif kind == COPY:
        text = f"COPY line {line} page {page:x} to page {second & PAGE_MASK:x}"
    elif kind == SWAP:
        text = f"SWAP page {page:x} with page {second & PAGE_MASK:x}"
    else:
        text = name
    if zero or (kind in (COPY, SWAP) and second >> 31):
        text += " (reserved bits set)"
    return text


# ----------------------------------------------------------------------------
# Configuration and entries
# ----------------------------------------------------------------------------

Config = namedtuple("Config", "enable threshold base")
RESET_CONFIG = Config(False, THRESHOLD_RESET, 0)

Entry = namedtuple("Entry", "epoch tag shadow lines")


def line_list(lines):
    return [line for line in range(LINES) if lines >> line & 1]


# ----------------------------------------------------------------------------
# Media controller
# ----------------------------------------------------------------------------

class InitialValue(namedtuple("InitialValue", "frame line")):
    def __repr__(self):
        return f"initial contents of frame {self.frame:x} line {self.line}"


class StoreValue:
    """Value written by one store, unique even when host tags repeat."""
    __slots__ = ("serial", "tag", "page", "line", "cycle")

    def __init__(self, request):
        self.serial = request.serial
        self.tag = request.tag
        self.page = request.page
        self.line = request.line
        self.cycle = request.cycle

    def __eq__(self, other):
        return isinstance(other, StoreValue) and other.serial == self.serial

    def __hash__(self):
        return hash(self.serial)

    def __repr__(self):
        return f"tag {self.tag:x} of store #{self.serial} (cycle {self.cycle})"


class Media:
    """Frames of per-line values behind a persistent page map."""

    def __init__(self):
        self.page_map = {}
        self.values = {}

    def frame(self, page):
        return self.page_map.get(page, page)

    def read(self, page, line):
        frame = self.frame(page)
        return self.values.get((frame, line), InitialValue(frame, line))

    def write(self, page, line, value):
        self.values[(self.frame(page), line)] = value

    def copy(self, line, source, destination):
        self.write(destination, line, self.read(source, line))

    def swap(self, first, second):
        first_frame, second_frame = self.frame(first), self.frame(second)
        self.page_map[first] = second_frame
        self.page_map[second] = first_frame

    def execute(self, word, value=None):
        kind, line, page, _, second = split_command(word)
        if kind == READ:
            return self.read(page, line)
        if kind == WRITE:
            self.write(page, line, second if value is None else value)
        elif kind == COPY:
            self.copy(line, page, second & PAGE_MASK)
        elif kind == SWAP:
            self.swap(page, second & PAGE_MASK)
        else:
            raise ModelError(f"unknown command kind {kind}")
        return None

    def snapshot(self):
        copy = Media()
        copy.page_map = dict(self.page_map)
        copy.values = dict(self.values)
        return copy


# ----------------------------------------------------------------------------
# Stored data of one slice
# ----------------------------------------------------------------------------

class Golden:
    """Stores per address in stream order, over the media seen at the last reset."""

    def __init__(self, media):
        self.baseline = media.snapshot()
        self.history = {}

    def expected(self, page, line):
        stores = self.history.get((page, line))
        if stores:
            return stores[1][-1]
        return self.baseline.read(page, line)

    def store(self, page, line, index, value):
        stores = self.history.setdefault((page, line), ([], []))
        stores[0].append(index)
        stores[1].append(value)

    def check_home(self, media, position):
        """First line stored before stream position `position` whose home is older."""
        for (page, line), (indices, values) in self.history.items():
            count = bisect.bisect_left(indices, position)
            if count == 0:
                continue
            needed = values[count - 1]
            found = media.read(page, line)
            newer = (isinstance(found, StoreValue) and found.page == page
                     and found.line == line and found.serial >= needed.serial)
            if not newer:
                return (f"home page {page:x} line {line} holds {found!r}, "
                        f"expected {needed!r} or a later store")
        return None


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

StoreDecision = namedtuple("StoreDecision", "action page key entry")


class Slice:
    """Entries, epochs and walker of one slice.

    The steering and walk functions are shared by the reference run below and by
    the trace checker, which drives them from the observed command stream.
    """

    def __init__(self, index=0, ways=WAYS, config=RESET_CONFIG, media=None, eager=False,
                 random=None):
        self.index = index
        self.ways = ways
        self.config = config
        self.eager = eager
        self.random = random
        self.media = Media() if media is None else media
        self.reset()

    def reset(self):
        self.entries = {}
        self.walk_keys = set()
        self.current = 0
        self.committing = None
        self.walk_current = None
        self.walk_kind = None
        self.queue = deque()
        self.received = 0
        self.marker_positions = deque()
        self.golden = Golden(self.media)
        self.output = []
        self.early_count = 0

    # Entry lookup

    def match(self, set_index, tag):
        for way in range(self.ways):
            entry = self.entries.get((set_index, way))
            if entry is not None and entry.tag == tag:
                return way
        return None

    def free_way(self, set_index):
        for way in range(self.ways):
            if (set_index, way) not in self.entries:
                return way
        return None

    def shadow_page(self, set_index, way, config):
        return (config.base + SETS * way + set_index) & PAGE_MASK

    # Steering

    def steer_read(self, request):
        way = self.match(request.set, request.home_tag)
        if way is not None:
            entry = self.entries[(request.set, way)]
            if entry.lines >> request.line & 1:
                return entry.shadow, (request.set, way)
        return request.page, None

    def steer_store(self, request, config):
        set_index, bit = request.set, 1 << request.line
        way = self.match(set_index, request.home_tag)
        if way is not None:
            key = (set_index, way)
            entry = self.entries[key]
            if key in self.walk_keys:
                return StoreDecision("wait_committing", None, key, None)
            if config.enable:
                return StoreDecision("write", entry.shadow, key, entry._replace(lines=entry.lines | bit))
            if entry.lines & bit:
                return StoreDecision("write", entry.shadow, key, entry)
            return StoreDecision("write", request.page, None, None)
        if not config.enable:
            return StoreDecision("write", request.page, None, None)
        way = self.free_way(set_index)
        if way is None:
            return StoreDecision("wait_full", None, None, None)
        shadow = self.shadow_page(set_index, way, config)
        return StoreDecision("write", shadow, (set_index, way),
                             Entry(self.current, request.home_tag, shadow, bit))

    def apply_store(self, decision):
        if decision.entry is not None:
            self.entries[decision.key] = decision.entry

    # Epochs and walk

    def change_epoch(self):
        if self.walk_keys or self.walk_current is not None:
            raise ModelError(f"slice {self.index}: epoch change with {len(self.walk_keys)} "
                             f"committing entries left")
        self.committing = self.current
        self.current = (self.current + 1) % EPOCHS
        self.walk_keys = set(self.entries)

    def home_page(self, key):
        return self.entries[key].tag << 8 | key[0]

    def plan(self, key, threshold):
        entry = self.entries[key]
        home = self.home_page(key)
        set_lines = line_list(entry.lines)
        if len(set_lines) <= threshold:
            return [command_word(COPY, line, entry.shadow, home) for line in set_lines]
        unset = [line for line in range(LINES) if not entry.lines >> line & 1]
        return ([command_word(COPY, line, home, entry.shadow) for line in unset]
                + [command_word(SWAP, 0, home, entry.shadow)])

    def clear(self, key):
        del self.entries[key]
        self.walk_keys.discard(key)

    def walking(self):
        return bool(self.walk_keys) or self.walk_current is not None

    # ------------------------------------------------------------------------
    # Reference run
    # ------------------------------------------------------------------------

    def receive(self, item):
        if isinstance(item, Request):
            item.index = self.received
            self.received += 1
            if item.store:
                value = StoreValue(item)
                self.golden.store(item.page, item.line, item.index, value)
            else:
                item.expected = self.golden.expected(item.page, item.line)
        else:
            item.index = self.received
        self.queue.append(item)

    def _send(self, word, request=None):
        kind = word >> 76 & 15
        if kind == WRITE:
            self.media.execute(word, StoreValue(request))
        elif kind == READ:
            found = self.media.execute(word)
            if found != request.expected:
                raise ModelError(f"slice {self.index}: {request.describe()} returned {found!r}, "
                                 f"expected {request.expected!r}")
        else:
            self.media.execute(word)
        self.output.append(("CMD", self.index, word))

    def _walk_step(self):
        if self.walk_current is None:
            key = min(self.walk_keys)
            self.walk_current = [key, self.plan(key, self.config.threshold), 0]
        key, plan, step = self.walk_current
        self._send(plan[step])
        if step + 1 == len(plan):
            self.clear(key)
            self.walk_current = None
        else:
            self.walk_current[2] = step + 1
        self._end_walk()

    def _end_walk(self):
        if self.walk_kind is None or self.walking():
            return
        if self.walk_kind == "marker":
            position = self.marker_positions.popleft()
            problem = self.golden.check_home(self.media, position)
            if problem:
                raise ModelError(f"slice {self.index}: walk ended but {problem}")
            self.output.append(("DONE", self.index))
        self.walk_kind = None

    def _finish_walk(self):
        while self.walking():
            self._walk_step()
        self._end_walk()

    def _start_walk(self, kind):
        self.change_epoch()
        self.walk_kind = kind
        if self.eager:
            self._finish_walk()
        else:
            self._end_walk()

    def run(self):
        """Process the stream until it is empty; return the new output events."""
        while self.queue:
            item = self.queue[0]

            # A seeded run moves the walker at random points to vary the interleaving
            if self.random is not None and self.walking() and self.random.random() < 0.5:
                self._walk_step()
                continue

            if isinstance(item, Marker):
                self._finish_walk()
                self.marker_positions.append(item.index)
                self.queue.popleft()
                self._start_walk("marker")
                continue
            if not item.store:
                page, _ = self.steer_read(item)
                self.queue.popleft()
                self._send(command_word(READ, item.line, page, item.tag), item)
                continue
            decision = self.steer_store(item, self.config)
            if decision.action == "wait_committing":
                while decision.key in self.walk_keys:
                    self._walk_step()
            elif decision.action == "wait_full":
                if self.walking():
                    while self.walking() and self.free_way(item.set) is None:
                        self._walk_step()
                else:
                    self.early_count += 1
                    self.output.append(("EARLY", self.index))
                    self._start_walk("early")
                    if not self.eager:
                        while self.free_way(item.set) is None:
                            self._walk_step()
            else:
                self.apply_store(decision)
                self.queue.popleft()
                self._send(command_word(WRITE, item.line, decision.page, item.tag), item)
        events, self.output = self.output, []
        return events

    def drain(self):
        events = self.run()
        self._finish_walk()
        events += self.output
        self.output = []
        return events


# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

class Spine:
    """Request distribution and commit sequencing over eight slices."""

    def __init__(self, ways=WAYS, eager=True, medias=None, random=None):
        self.ways = ways
        self.eager = eager
        self.random = random
        self.medias = medias if medias is not None else [Media() for _ in range(SLICES)]
        self.config = RESET_CONFIG
        self.reset()

    @staticmethod
    def slice_of(address):
        return address >> 12 & 7

    def reset(self):
        self.slices = [Slice(index, self.ways, self.config, self.medias[index], self.eager,
                             self.random) for index in range(SLICES)]
        self.config = RESET_CONFIG
        self.configure(RESET_CONFIG)
        self.running = False
        self.sequence_host = False
        self.held_host = False
        self.held_early = False
        self.waiting = set()
        self.serial = 0
        self.output = []
        self.commit_count = 0
        self.early_sequences = 0

    def configure(self, config):
        self.config = config
        for slice_model in self.slices:
            slice_model.config = config

    def accept(self, word, cycle=0):
        word &= ~(1 << 47)
        request = Request(word, cycle, serial=self.serial)
        self.serial += 1
        self.slices[request.slice].receive(request)
        self._settle()
        return request

    def commit(self):
        if self.running:
            self.held_host = True
        else:
            self._start(host=True)
        self._settle()

    def _start(self, host):
        self.running = True
        self.sequence_host = host
        self.waiting = set(range(SLICES))
        for slice_model in self.slices:
            slice_model.receive(Marker())

    def _end(self):
        self.running = False
        self.commit_count += 1
        if self.sequence_host:
            self.output.append(("DONE", None))
        else:
            self.early_sequences += 1
        if self.held_host or self.held_early:
            host = self.held_host
            self.held_host = self.held_early = False
            self._start(host)

    def _settle(self, drain=False):
        busy = True
        while busy:
            busy = False
            for slice_model in self.slices:
                events = slice_model.drain() if drain else slice_model.run()
                for event in events:
                    busy = True
                    if event[0] == "CMD":
                        self.output.append(event)
                    elif event[0] == "EARLY":
                        self.output.append(event)
                        if self.running:
                            self.held_early = True
                        else:
                            self._start(host=False)
                    elif event[0] == "DONE":
                        self.waiting.discard(slice_model.index)
                        if self.running and not self.waiting:
                            self._end()

    def drain(self):
        self._settle(drain=True)
        events, self.output = self.output, []
        return events

    def take(self):
        events, self.output = self.output, []
        return events


# ----------------------------------------------------------------------------
# Reference run of a stimulus
# ----------------------------------------------------------------------------

def reference_run(stimulus, level="slice", ways=WAYS, eager=None, random=None):
    """Run ("CFG", config), ("REQ", cycle, slice, word), ("MARK", cycle, slice),
    ("COMMIT", cycle) and ("RESET", cycle) items; return the CMD, EARLY and DONE events."""
    events = []
    if level == "top":
        spine = Spine(ways, eager=True if eager is None else eager, random=random)
        for item in stimulus:
            if item[0] == "CFG":
                spine.configure(item[1])
            elif item[0] == "REQ":
                spine.accept(item[3], item[1])
            elif item[0] == "COMMIT":
                spine.commit()
            elif item[0] == "RESET":
                events += spine.take()
                spine.reset()
            events += spine.take()
        return events + spine.drain()

    slice_model = None
    serial = 0
    media = Media()
    config = RESET_CONFIG
    for item in stimulus:
        if item[0] == "CFG":
            config = item[1]
            if slice_model:
                slice_model.config = config
            continue
        if item[0] == "RESET":
            if slice_model:
                events += slice_model.output
                slice_model.reset()
                config = RESET_CONFIG
                slice_model.config = config
            continue
        if slice_model is None:
            slice_model = Slice(item[2], ways, config, media, bool(eager), random)
        if item[0] == "REQ":
            slice_model.receive(Request(item[3], item[1], item[2], serial))
            serial += 1
        elif item[0] == "MARK":
            slice_model.receive(Marker(item[1]))
        events += slice_model.run()
    if slice_model:
        events += slice_model.drain()
    return events
