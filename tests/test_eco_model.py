# ============================================================================
# test_eco_model.py : software commit in the patched reference model
# ============================================================================

import importlib
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
TREE = ROOT / "build" / "eco" / "tree"
PATCHED = TREE / "model"
CASES = sorted((ROOT / "tests" / "cases").glob("eco_model_*.txt"))
MODULES = ("bonaire_model", "check_trace")

SLICE = 1
HOME = 0xD20
SHADOW = 0x40020


# ----------------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------------

def make_tree():
    """Apply the patches to a fresh copy when the tree is missing or older."""
    checker = PATCHED / "check_trace.py"
    patch = ROOT / "eco" / "model.patch"
    if checker.exists() and checker.stat().st_mtime >= patch.stat().st_mtime:
        return
    result = subprocess.run(["make", "-s", "-f", "eco/eco.mk", "eco-tree"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert checker.exists()


@pytest.fixture(scope="module")
def eco():
    """The patched modules, imported in place of the main tree's for this file."""
    make_tree()
    saved = {name: sys.modules.pop(name) for name in MODULES if name in sys.modules}
    sys.path.insert(0, str(PATCHED))
    try:
        model = importlib.import_module("bonaire_model")
        checker = importlib.import_module("check_trace")
        assert Path(model.__file__).parent == PATCHED
        assert Path(checker.__file__).parent == PATCHED
        yield model, checker
    finally:
        sys.path.remove(str(PATCHED))
        for name in MODULES:
            sys.modules.pop(name, None)
        sys.modules.update(saved)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_case(path):
    header, lines = {}, path.read_text().splitlines()
    for line in lines:
        if line.startswith("# ") and ":" in line:
            key, _, value = line[2:].partition(":")
            if key in ("expect", "level", "ways", "reference"):
                header[key] = value.strip()
    return header, lines


def test_cases_are_present():
    names = [path.stem for path in CASES]
    assert any("bad" in name for name in names)
    assert any("bad" not in name for name in names)


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case_checks(eco, path):
    _, check_trace = eco
    header, lines = read_case(path)
    expect = header["expect"]
    if expect == "pass":
        checker = check_trace.check(lines, header["level"], int(header["ways"]))
        assert checker.commands > 0
        assert checker.soft_commits > 0
        return
    assert expect.startswith("fail ")
    with pytest.raises(check_trace.TraceError) as failure:
        check_trace.check(lines, header["level"], int(header["ways"]))
    assert expect[5:] in str(failure.value)


def stimulus(model, lines):
    items = []
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "TRACE":
            continue
        kind = fields[1]
        if kind == "CFG":
            items.append(("CFG", model.Config(fields[2] == "1", int(fields[3]),
                                               int(fields[4], 16))))
        elif kind == "REQ":
            items.append(("REQ", int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif kind == "SOFT":
            items.append(("SOFT", int(fields[2]), int(fields[3])))
        elif kind in ("COMMIT", "RESET"):
            items.append((kind, int(fields[2])))
    return items


def streams(events):
    result = {}
    for event in events:
        if event[0] == "CMD":
            result.setdefault(event[1], []).append(event[2])
        elif event[0] == "DONE":
            result.setdefault("done", []).append("DONE")
    return result


REFERENCE_CASES = [path for path in CASES if read_case(path)[0].get("reference") == "exact"]


@pytest.mark.parametrize("path", REFERENCE_CASES, ids=[path.stem for path in REFERENCE_CASES])
def test_case_matches_reference(eco, path):
    model, _ = eco
    header, lines = read_case(path)
    events = model.reference_run(stimulus(model, lines), "top", int(header["ways"]))
    traced = []
    for line in lines:
        fields = line.split()
        if fields[:2] == ["TRACE", "CMD"]:
            traced.append(("CMD", int(fields[3]), int(fields[4], 16)))
        elif fields[:2] == ["TRACE", "DONE"]:
            traced.append(("DONE", None))
    assert streams(events) == streams(traced)


def test_cli_counts_software_commits():
    make_tree()
    case = ROOT / "tests" / "cases" / "eco_model_soft_stores.txt"
    result = subprocess.run([sys.executable, str(PATCHED / "check_trace.py"), str(case)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert result.stdout.strip() == ("check_trace: 3 requests, 5 commands, 0 commits, "
                                     "1 software commits checked")


def test_soft_line_needs_ordered_cycles(eco):
    _, check_trace = eco
    with pytest.raises(check_trace.TraceError, match="before the write was taken"):
        check_trace.check(["TRACE SOFT 20 16"])
    with pytest.raises(check_trace.TraceError, match="unparsed"):
        check_trace.check(["TRACE SOFT 20"])
    with pytest.raises(check_trace.TraceError, match="SOFT in a slice trace"):
        check_trace.check(["TRACE REQ 1 0 00000401400006900000", "TRACE SOFT 2 4"], "slice")


# ----------------------------------------------------------------------------
# Sequencing rules of the spine
# ----------------------------------------------------------------------------

def loaded_spine(model, lines=1):
    """A spine whose slice 1 holds one entry, so a sequence keeps running."""
    spine = model.Spine(ways=8, eager=False)
    spine.configure(model.Config(True, 32, 0x40000))
    for line in range(lines):
        word = model.request_word(0x401 + line, True, model.make_address(HOME, line, SLICE))
        spine.accept(word)
    return spine


def dones(events):
    return sum(1 for event in events if event[0] == "DONE")


def test_software_commit_alone_gives_no_done(eco):
    model, _ = eco
    spine = loaded_spine(model)
    spine.write_commit()
    assert spine.running
    events = spine.take() + spine.drain()
    assert dones(events) == 0
    assert (spine.commit_count, spine.early_sequences) == (1, 0)
    assert spine.medias[SLICE].read(HOME, 0).tag == 0x401


def test_software_and_host_in_one_cycle_start_one_sequence(eco):
    model, _ = eco
    spine = loaded_spine(model)
    spine.request({"host", "soft"})
    events = spine.take() + spine.drain()
    assert dones(events) == 1
    assert spine.commit_count == 1


def test_held_requests_start_one_sequence_together(eco):
    model, _ = eco
    spine = loaded_spine(model)
    spine.commit()
    spine.soft_commit()
    spine.request({"early"})
    assert spine.held == {"soft", "early"}
    events = spine.take() + spine.drain()
    assert dones(events) == 1
    assert (spine.commit_count, spine.early_sequences) == (2, 0)


def test_held_host_request_gives_done_after_software_sequence(eco):
    model, _ = eco
    spine = loaded_spine(model)
    spine.soft_commit()
    spine.commit()
    assert spine.held == {"host"}
    events = spine.take() + spine.drain()
    assert dones(events) == 1
    assert spine.commit_count == 2


def test_early_count_takes_only_early_alone(eco):
    model, _ = eco
    spine = loaded_spine(model)
    spine.request({"early"})
    spine.drain()
    spine.request({"early", "soft"})
    spine.drain()
    assert (spine.commit_count, spine.early_sequences) == (2, 1)


def test_write_without_start_or_byte_zero_has_no_effect(eco):
    model, _ = eco
    spine = loaded_spine(model)
    spine.write_commit(0xFFFFFFFE)
    spine.write_commit(1, strobe=0b1110)
    assert not spine.running and spine.commit_count == 0
    spine.write_commit(0xFFFFFFFF)
    spine.drain()
    assert spine.commit_count == 1


def test_core_reset_drops_software_requests_and_keeps_sent_commands(eco):
    model, _ = eco
    spine = loaded_spine(model, lines=2)
    spine.write_commit()
    spine.slices[SLICE]._walk_step()
    spine.soft_commit()
    assert spine.held == {"soft"}
    sent = spine.take()
    assert [event[2] >> 76 for event in sent] == [model.WRITE, model.WRITE, model.COPY]

    spine.reset()
    assert not spine.running and not spine.held
    assert spine.drain() == []
    assert spine.commit_count == 0
    media = spine.medias[SLICE]
    assert media.read(HOME, 0).tag == 0x401
    assert media.read(HOME, 1) == model.InitialValue(HOME, 1)


def test_unanswered_write_is_made_again_after_core_reset(eco):
    model, _ = eco
    spine = loaded_spine(model)
    spine.take_commit_write(1)
    spine.make_commit_write()
    assert spine.running
    spine.reset()
    assert not spine.running
    spine.answer_commit_write()
    spine.drain()
    assert spine.commit_count == 1

    # A write answered before the reset loses its request
    spine = loaded_spine(model)
    spine.write_commit()
    spine.reset()
    spine.drain()
    assert spine.commit_count == 0


def test_csr_reset_cancels_only_a_write_not_yet_made(eco):
    model, _ = eco
    spine = loaded_spine(model)
    spine.take_commit_write(1)
    spine.csr_reset()
    spine.answer_commit_write()
    assert not spine.running

    spine.take_commit_write(1)
    spine.make_commit_write()
    spine.csr_reset()
    spine.drain()
    assert spine.commit_count == 1


# ----------------------------------------------------------------------------
# Seeded runs with software commits
# ----------------------------------------------------------------------------

def seeded_trace(model, seed, ways=2, count=60):
    """Top trace of a seeded run whose walker moves at random points. A COMMIT
    write is made at a random cycle between its taking and its response, and a
    core reset may fall in that span."""
    chooser = random.Random(seed)
    walker = random.Random(seed * 7 + 1)
    pages = [chooser.randrange(1 << 12) for _ in range(6)]
    pages += [(page & ~0xff) | (pages[0] & 0xff) for page in (0x100, 0x200, 0x300)]
    config = model.Config(True, chooser.choice([0, 1, 2, 32, 64]), chooser.randrange(1 << 20))
    configured = f"TRACE CFG 1 {config.threshold} {config.base:x}"
    lines = [configured]
    spine = model.Spine(ways, eager=False, random=walker)
    spine.configure(config)
    cycle = 0
    write = None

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

    for step in range(count):
        cycle += 1

        # Open COMMIT write
        if write is not None and write["make"] <= step:
            spine.make_commit_write()
        if write is not None and write["answer"] == step:
            spine.answer_commit_write()
            lines.append(f"TRACE SOFT {write['taken']} {cycle}")
            write = None
            emit(spine.take())
            continue

        choice = chooser.random()
        if choice < 0.06:
            lines.append(f"TRACE COMMIT {cycle}")
            spine.commit()
        elif choice < 0.14 and write is None:
            span = chooser.randrange(5)
            write = {"taken": cycle, "make": step + chooser.randrange(span + 1),
                     "answer": step + span}
            spine.take_commit_write(1)
            if span == 0:
                spine.answer_commit_write()
                lines.append(f"TRACE SOFT {cycle} {cycle}")
                write = None
        elif choice < 0.16:
            lines.append(f"TRACE RESET {cycle}")
            spine.reset()
            spine.configure(config)
            lines += ["TRACE CFG 0 32 0", configured]
        else:
            slice_index = chooser.randrange(2)
            address = model.make_address(chooser.choice(pages), chooser.randrange(4), slice_index)
            word = model.request_word(chooser.randrange(1 << 32), chooser.random() < 0.6, address)
            lines.append(f"TRACE REQ {cycle} {slice_index} {word:020x}")
            spine.accept(word, cycle)
        emit(spine.take())
    if write is not None:
        spine.answer_commit_write()
        cycle += 1
        lines.append(f"TRACE SOFT {write['taken']} {cycle}")
    emit(spine.drain())
    return lines


def test_seeded_runs_with_software_commits_pass(eco):
    model, check_trace = eco
    softs = 0
    for seed in range(40):
        lines = seeded_trace(model, seed)
        softs += check_trace.check(lines, "top", 2).soft_commits

        # The top bench prints no EARLY lines, so the checker infers them
        plain = [line for line in lines if not line.startswith("TRACE EARLY")]
        check_trace.check(plain, "top", 2)
    assert softs > 40


def test_seeded_runs_with_a_wrong_page_fail(eco):
    model, check_trace = eco
    for seed in range(40):
        lines = seeded_trace(model, seed)
        chooser = random.Random(seed)
        commands = [index for index, line in enumerate(lines) if line.startswith("TRACE CMD")]
        index = chooser.choice(commands)
        fields = lines[index].split()
        fields[4] = f"{int(fields[4], 16) ^ 1 << 40:020x}"
        lines[index] = " ".join(fields)
        with pytest.raises(check_trace.TraceError):
            check_trace.check(lines, "top", 2)


def test_seeded_runs_with_done_after_software_commit_fail(eco):
    model, check_trace = eco
    failed = 0
    for seed in range(40):
        lines = seeded_trace(model, seed)
        soft = next((index for index, line in enumerate(lines)
                     if line.startswith("TRACE SOFT")), None)
        if soft is None or any(line.startswith(("TRACE COMMIT", "TRACE DONE")) for line in lines):
            continue
        cycle = int(lines[-1].split()[2]) + 1
        lines.append(f"TRACE DONE {cycle}")
        with pytest.raises(check_trace.TraceError, match="no commit request outstanding"):
            check_trace.check(lines, "top", 2)
        failed += 1
    assert failed > 0


# ----------------------------------------------------------------------------
# Bench trace script with the patched checker
# ----------------------------------------------------------------------------

def test_bench_traces_with_patched_checker(tmp_path):
    make_tree()
    folder = tmp_path / "commit" / "bench"
    folder.mkdir(parents=True)
    case = ROOT / "tests" / "cases" / "eco_model_soft_stores.txt"
    (folder / "run.commit.log").write_text(case.read_text())
    script = ROOT / "scripts" / "check_bench_traces.py"

    result = subprocess.run([sys.executable, str(script), str(folder)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "unparsed trace line 'TRACE SOFT 12 16'" in result.stdout

    result = subprocess.run([sys.executable, str(script), "--checker",
                             str(PATCHED / "check_trace.py"), str(folder)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "1 passed, 0 failed"

    result = subprocess.run([sys.executable, str(script), "--checker",
                             str(tmp_path / "missing.py"), str(folder)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "no checker" in result.stdout
