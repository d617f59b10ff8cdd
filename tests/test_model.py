# ============================================================================
# test_model.py : hand cases for the reference model and trace checker
# ============================================================================

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import check_trace
from bonaire_model import (Config, InitialValue, Marker, Media, Request, Slice, Spine,
                           make_address, reference_run, request_word)

CASES = sorted((ROOT / "tests" / "cases").glob("model_*.txt"))


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_case(path):
    header, lines = {}, path.read_text().splitlines()
    for line in lines:
        if line.startswith("# ") and ":" in line:
            key, _, value = line[2:].partition(":")
            if key in ("expect", "level", "ways", "reference", "walk"):
                header[key] = value.strip()
    return header, lines


def stimulus(lines):
    items = []
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "TRACE":
            continue
        kind = fields[1]
        if kind == "CFG":
            items.append(("CFG", Config(fields[2] == "1", int(fields[3]), int(fields[4], 16))))
        elif kind == "REQ":
            items.append(("REQ", int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif kind == "MARK":
            items.append(("MARK", int(fields[2]), int(fields[3])))
        elif kind in ("COMMIT", "RESET"):
            items.append((kind, int(fields[2])))
    return items


def streams(events, level):
    """Per-slice command streams; DONE keeps its place only in a slice trace."""
    result = {}
    for event in events:
        if event[0] == "CMD":
            result.setdefault(event[1], []).append(event[2])
        elif event[0] == "DONE":
            key = event[1] if level == "slice" else "done"
            result.setdefault(key, []).append("DONE")
        elif event[0] == "EARLY":
            result.setdefault(("early", event[1]), []).append("EARLY")
    return result


def trace_events(lines, level):
    events, slice_index = [], None
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "TRACE":
            continue
        if fields[1] in ("REQ", "MARK", "CMD", "EARLY"):
            slice_index = int(fields[3])
        if fields[1] == "CMD":
            events.append(("CMD", int(fields[3]), int(fields[4], 16)))
        elif fields[1] == "DONE":
            events.append(("DONE", slice_index if level == "slice" else None))
        elif fields[1] == "EARLY":
            events.append(("EARLY", int(fields[3])))
    return events


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case_checks(path):
    header, lines = read_case(path)
    ways = int(header.get("ways", 8))
    expect = header["expect"]
    if expect == "pass":
        checker = check_trace.check(lines, header.get("level", "auto"), ways)
        assert checker.commands > 0
        return
    assert expect.startswith("fail ")
    with pytest.raises(check_trace.TraceError) as failure:
        check_trace.check(lines, header.get("level", "auto"), ways)
    assert expect[5:] in str(failure.value)


REFERENCE_CASES = [path for path in CASES if read_case(path)[0].get("reference") == "exact"]


@pytest.mark.parametrize("path", REFERENCE_CASES, ids=[path.stem for path in REFERENCE_CASES])
def test_case_matches_reference(path):
    header, lines = read_case(path)
    level = header["level"]
    eager = {"eager": True, "lazy": False}.get(header.get("walk"))
    events = reference_run(stimulus(lines), level, int(header["ways"]), eager)
    assert streams(events, level) == streams(trace_events(lines, level), level)


# ----------------------------------------------------------------------------
# Data at the end of the hand cases
# ----------------------------------------------------------------------------

def final_checker(name):
    header, lines = read_case(ROOT / "tests" / "cases" / name)
    return check_trace.check(lines, header["level"], int(header["ways"]))


def test_swap_moves_data_through_page_map():
    media = final_checker("model_swap_read.txt").medias[0]
    assert media.frame(0x511) == 0x40011
    assert media.frame(0x40011) == 0x511
    assert media.read(0x511, 0).tag == 0x701
    assert media.read(0x511, 1).tag == 0x702
    assert media.read(0x511, 10) == InitialValue(0x511, 10)


def test_reset_keeps_committed_data_only():
    media = final_checker("model_core_reset.txt").medias[3]
    assert media.read(0xa30, 0).tag == 0x801
    assert media.read(0xa30, 1) == InitialValue(0xa30, 1)
    assert media.read(0x40030, 0).tag == 0x802


def test_full_set_allocates_lowest_free_way():
    slice_model = Slice(0, ways=8, config=Config(True, 32, 0x40000))
    for way in range(8):
        word = request_word(way, True, make_address(0x100 * (way + 1) + 9, 0))
        slice_model.receive(Request(word, serial=way))
    events = slice_model.run()
    pages = [event[2] >> 39 & 0x7fffffff for event in events]
    assert pages == [0x40009 + 256 * way for way in range(8)]

    word = request_word(8, True, make_address(0x909, 0))
    slice_model.receive(Request(word, serial=8))
    events = slice_model.run()
    assert events[0] == ("EARLY", 0)
    assert [event[0] for event in events[1:]] == ["CMD", "CMD"]
    assert events[2][2] >> 39 & 0x7fffffff == 0x40009
    assert slice_model.early_count == 1


def test_spine_selects_slice_by_address():
    assert Spine.slice_of(make_address(0x123, 5, 6)) == 6
    assert Spine.slice_of(0x7000) == 7


def test_shadow_base_applies_to_new_entries_only():
    slice_model = Slice(0, ways=8, config=Config(True, 32, 0x1000))
    slice_model.receive(Request(request_word(1, True, make_address(0x204, 0)), serial=0))
    slice_model.run()
    slice_model.config = Config(True, 32, 0x2000)
    slice_model.receive(Request(request_word(2, True, make_address(0x204, 1)), serial=1))
    slice_model.receive(Request(request_word(3, True, make_address(0x305, 1)), serial=2))
    events = slice_model.run()
    assert [event[2] >> 39 & 0x7fffffff for event in events] == [0x1004, 0x2005]


def test_enable_off_writes_home_except_set_lines():
    slice_model = Slice(0, ways=8, config=Config(True, 32, 0x1000))
    slice_model.receive(Request(request_word(1, True, make_address(0x204, 0)), serial=0))
    slice_model.run()
    slice_model.config = Config(False, 32, 0x1000)
    for serial, (page, line) in enumerate(((0x204, 0), (0x204, 1), (0x305, 0)), 1):
        slice_model.receive(Request(request_word(serial, True, make_address(page, line)),
                                    serial=serial))
    events = slice_model.run()
    assert [event[2] >> 39 & 0x7fffffff for event in events] == [0x1004, 0x204, 0x305]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def run_cli(path):
    return subprocess.run([sys.executable, str(ROOT / "model" / "check_trace.py"), str(path)],
                          capture_output=True, text=True)


def test_cli_passes_good_trace():
    result = run_cli(ROOT / "tests" / "cases" / "model_same_line.txt")
    assert result.returncode == 0
    assert result.stdout.strip() == "check_trace: 8 requests, 10 commands, 1 commits checked"


def test_cli_fails_bad_trace():
    result = run_cli(ROOT / "tests" / "cases" / "model_bad_stale_read.txt")
    assert result.returncode == 1
    assert "stale data" in result.stdout


def test_unparsed_trace_line_fails():
    with pytest.raises(check_trace.TraceError, match="unparsed"):
        check_trace.check(["TRACE CFG 1 32 0", "TRACE FOO 3"])
    with pytest.raises(check_trace.TraceError, match="20 hex digits"):
        check_trace.check(["TRACE REQ 1 0 1234"])
    with pytest.raises(check_trace.TraceError, match="nothing was checked"):
        check_trace.check(["bench started", "bench ended"])


def test_request_without_command_fails():
    word = request_word(5, False, make_address(0x10, 0))
    with pytest.raises(check_trace.TraceError, match="gave no command"):
        check_trace.check([f"TRACE REQ 1 0 {word:020x}"], "slice")


# ----------------------------------------------------------------------------
# Seeded runs of the model against the checker
# ----------------------------------------------------------------------------

def seeded_trace(seed, level, ways=2, count=60):
    """Trace of a seeded run of the model whose walker moves at random points."""
    chooser = random.Random(seed)
    walker = random.Random(seed * 7 + 1)
    pages = [chooser.randrange(1 << 12) for _ in range(6)]
    pages += [(page & ~0xff) | (pages[0] & 0xff) for page in (0x100, 0x200, 0x300)]
    config = Config(True, chooser.choice([0, 1, 2, 32, 64]), chooser.randrange(1 << 20))
    lines = [f"TRACE CFG 1 {config.threshold} {config.base:x}"]
    cycle = 0
    if level == "slice":
        model = Slice(0, ways, config, Media(), False, walker)
    else:
        model = Spine(ways, eager=False, random=walker)
        model.configure(config)

    def emit(events):
        nonlocal cycle
        for event in events:
            cycle += 1
            if event[0] == "CMD":
                lines.append(f"TRACE CMD {cycle} {event[1]} {event[2]:020x}")
            elif event[0] == "DONE":
                lines.append(f"TRACE DONE {cycle}")
            else:
                lines.append(f"TRACE EARLY {cycle} {event[1]}")

    for serial in range(count):
        cycle += 1
        if chooser.random() < 0.08:
            if level == "slice":
                lines.append(f"TRACE MARK {cycle} 0")
                model.receive(Marker(cycle))
                emit(model.run())
            else:
                lines.append(f"TRACE COMMIT {cycle}")
                model.commit()
                emit(model.take())
            continue
        slice_index = 0 if level == "slice" else chooser.randrange(2)
        address = make_address(chooser.choice(pages), chooser.randrange(4), slice_index)
        word = request_word(chooser.randrange(1 << 32), chooser.random() < 0.6, address)
        lines.append(f"TRACE REQ {cycle} {slice_index} {word:020x}")
        if level == "slice":
            model.receive(Request(word, cycle, 0, serial))
            emit(model.run())
        else:
            model.accept(word, cycle)
            emit(model.take())
    emit(model.drain())
    return lines


@pytest.mark.parametrize("level", ["slice", "top"])
def test_seeded_runs_pass(level):
    for seed in range(40):
        check_trace.check(seeded_trace(seed, level), level, 2)


@pytest.mark.parametrize("level", ["slice", "top"])
def test_seeded_runs_with_a_wrong_page_fail(level):
    for seed in range(40):
        lines = seeded_trace(seed, level)
        chooser = random.Random(seed)
        commands = [index for index, line in enumerate(lines) if line.startswith("TRACE CMD")]
        index = chooser.choice(commands)
        fields = lines[index].split()
        fields[4] = f"{int(fields[4], 16) ^ 1 << 40:020x}"
        lines[index] = " ".join(fields)
        with pytest.raises(check_trace.TraceError):
            check_trace.check(lines, level, 2)
