# ============================================================================
# test_check_reset_reach.py : reset-reach check on small designs
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_reset_reach.py"
CASES = ROOT / "tests" / "cases" / "reset_reach"


def check(tmp_path, *options, sources=1):
    return subprocess.run([sys.executable, str(SCRIPT), "--files", str(CASES / "files.f"), "--top", "handshake",
                           "--expect-sources", str(sources), "--work", str(tmp_path), *options],
                          capture_output=True, text=True, check=False, cwd=ROOT)


def test_reset_through_a_synchronizer_passes(tmp_path):
    result = check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "reset      seen_q (D)" in result.stdout
    assert "NOT RESET" not in result.stdout
    assert result.stdout.rstrip().endswith("is reset by it")


def test_raw_reset_in_a_ready_fails_on_the_held_flag(tmp_path):
    result = check(tmp_path, "--define", "RAW_RESET")
    assert result.returncode == 1, result.stdout
    assert "output     ready" in result.stdout
    assert "NOT RESET  held_q (D)" in result.stdout
    assert "word_q" not in result.stdout
    assert "FAIL handshake: 1 register words" in result.stdout


def test_payload_loaded_on_the_ready_fails_too(tmp_path):
    result = check(tmp_path, "--define", "RAW_RESET", "--define", "PAYLOAD_ON_READY")
    assert result.returncode == 1, result.stdout
    assert "NOT RESET  word_q (D) x4" in result.stdout
    assert "FAIL handshake: 2 register words" in result.stdout


def test_wrong_count_of_asserting_resets_fails(tmp_path):
    result = check(tmp_path, sources=0)
    assert result.returncode == 1, result.stdout
    assert "FAIL handshake: 1 asserting reset nets, expected 0" in result.stdout


def test_elaboration_failure_fails(tmp_path):
    result = check(tmp_path, "--define", "RAW_RESET", "--blackbox", "no_such_module", "--top", "missing_top")
    assert result.returncode != 0
    assert "PASS" not in result.stdout
