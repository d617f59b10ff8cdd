# ============================================================================
# test_check_reset_reach.py : reset-reach check on small designs and the top
# ============================================================================

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_reset_reach.py"
CASES = ROOT / "tests" / "cases" / "reset_reach"
WRAPPERS = ("--synchronizer", "sync_reset", "--synchronizer", "sync_level")
UNRELATED = ("--clocks", "clk", "--clocks", "other_clk")


def check(tmp_path, *options, sources=1, files=CASES / "files.f", clocks=UNRELATED, wrappers=WRAPPERS):
    return subprocess.run([sys.executable, str(SCRIPT), "--files", str(files), "--top", "handshake",
                           "--expect-sources", str(sources), *clocks, *wrappers, "--work", str(tmp_path / "work"),
                           *options],
                          capture_output=True, text=True, check=False, cwd=ROOT)


def defines(*names):
    return [option for name in names for option in ("--define", name)]


# ----------------------------------------------------------------------------
# Small cases
# ----------------------------------------------------------------------------
def test_reset_through_a_wrapper_passes(tmp_path):
    result = check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clock domains: clk 3, other_clk 7" in result.stdout
    assert "synchronizer sync_level: 2 register bits" in result.stdout
    assert "wrapper    u_sync.stage_q (D) in sync_level" in result.stdout
    assert "CROSSING" not in result.stdout
    assert "NOT RESET" not in result.stdout
    assert result.stdout.rstrip().endswith("samples an unrelated clock")


def test_inline_synchronizer_fails(tmp_path):
    result = check(tmp_path, *defines("INLINE_SYNC"), wrappers=("--synchronizer", "sync_reset"))
    assert result.returncode == 1, result.stdout
    assert "CROSSING   seen_q (D) on other_clk, asserted on clk" in result.stdout
    assert "CROSSING   seen_q (D) on other_clk samples clk" in result.stdout
    assert "up_q" not in result.stdout
    assert "FAIL handshake: 1 register words or block pins take an asynchronous reset assertion" in result.stdout


def test_inline_synchronizer_fails_on_related_clocks_too(tmp_path):
    result = check(tmp_path, *defines("INLINE_SYNC"), clocks=("--clocks", "clk,other_clk"),
                   wrappers=("--synchronizer", "sync_reset"))
    assert result.returncode == 1, result.stdout
    assert "CROSSING   seen_q (D) on other_clk, asserted on clk" in result.stdout
    assert "registers of unrelated clocks: 0 register words" in result.stdout


def test_wrapper_not_named_fails(tmp_path):
    result = check(tmp_path, wrappers=("--synchronizer", "sync_reset"))
    assert result.returncode == 1, result.stdout
    assert "CROSSING   u_sync.stage_q (D) on other_clk, asserted on clk" in result.stdout


def test_named_wrapper_without_registers_fails(tmp_path):
    result = check(tmp_path, wrappers=WRAPPERS + ("--synchronizer", "no_such_module"))
    assert result.returncode == 1, result.stdout
    assert "FAIL handshake: synchronizer no_such_module has no register in the design" in result.stdout


def test_raw_reset_in_a_ready_fails_on_the_held_flag(tmp_path):
    result = check(tmp_path, *defines("RAW_RESET"))
    assert result.returncode == 1, result.stdout
    assert "output     ready" in result.stdout
    assert "CROSSING   held_q (D) on other_clk, asserted on clk" in result.stdout
    assert "word_q" not in result.stdout


def test_raw_reset_on_its_own_clock_fails_as_not_reset(tmp_path):
    result = check(tmp_path, *defines("RAW_RESET", "ONE_CLOCK"), clocks=("--clocks", "clk"))
    assert result.returncode == 1, result.stdout
    assert "clock domains: clk 10" in result.stdout
    assert "NOT RESET  held_q (D)" in result.stdout
    assert "CROSSING" not in result.stdout
    assert "FAIL handshake: 1 register words" in result.stdout


def test_payload_loaded_on_the_ready_fails_too(tmp_path):
    result = check(tmp_path, *defines("RAW_RESET", "ONE_CLOCK", "PAYLOAD_ON_READY"), clocks=("--clocks", "clk"))
    assert result.returncode == 1, result.stdout
    assert "NOT RESET  word_q (D) x4" in result.stdout
    assert "FAIL handshake: 2 register words" in result.stdout


def test_register_of_an_unrelated_clock_fails(tmp_path):
    result = check(tmp_path, *defines("SAMPLE_OTHER"))
    assert result.returncode == 1, result.stdout
    assert "CROSSING   sample_q (D) on clk samples other_clk" in result.stdout
    assert "FAIL handshake: 1 register words outside a synchronizer sample an unrelated clock" in result.stdout


def test_register_of_a_related_clock_passes(tmp_path):
    result = check(tmp_path, *defines("SAMPLE_OTHER"), clocks=("--clocks", "clk,other_clk"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "registers of unrelated clocks: 0 register words" in result.stdout


def test_clock_not_listed_fails(tmp_path):
    result = check(tmp_path, clocks=("--clocks", "clk"))
    assert result.returncode == 1, result.stdout
    assert "FAIL handshake: clock other_clk is not given by --clocks" in result.stdout


def test_listed_clock_without_registers_fails(tmp_path):
    result = check(tmp_path, clocks=UNRELATED + ("--clocks", "spare_clk"))
    assert result.returncode == 1, result.stdout
    assert "FAIL handshake: clock spare_clk of --clocks clocks no register" in result.stdout


def test_wrong_count_of_asserting_resets_fails(tmp_path):
    result = check(tmp_path, sources=0)
    assert result.returncode == 1, result.stdout
    assert "FAIL handshake: 1 asserting reset nets, expected 0" in result.stdout


# ----------------------------------------------------------------------------
# Inputs that cannot be read
# ----------------------------------------------------------------------------
def test_elaboration_failure_fails(tmp_path):
    result = check(tmp_path, *defines("RAW_RESET"), "--blackbox", "no_such_module", "--top", "missing_top")
    assert result.returncode != 0
    assert "PASS" not in result.stdout


def test_syntax_error_fails(tmp_path):
    result = check(tmp_path, *defines("SYNTAX_ERROR"))
    assert result.returncode != 0
    assert "elaboration of handshake failed" in result.stderr
    assert "PASS" not in result.stdout


def test_missing_source_fails(tmp_path):
    result = check(tmp_path, files=CASES / "missing.f")
    assert result.returncode != 0
    assert "no_such_file.sv of" in result.stderr and "is missing" in result.stderr
    assert "PASS" not in result.stdout


def test_missing_file_list_fails(tmp_path):
    result = check(tmp_path, files=CASES / "no_such_list.f")
    assert result.returncode != 0
    assert "file list" in result.stderr and "is missing" in result.stderr
    assert "PASS" not in result.stdout


# ----------------------------------------------------------------------------
# The top with an older AXI4-Lite slave
# ----------------------------------------------------------------------------
def check_top(tmp_path, patch=None, wrappers=("--synchronizer", "sync_reset")):
    tree = tmp_path / "tree"
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    if patch:
        applied = subprocess.run(["patch", "-p1", "-d", str(tree), "-i", str(patch)], capture_output=True,
                                 text=True, check=False)
        assert applied.returncode == 0, applied.stdout + applied.stderr
    return subprocess.run([sys.executable, str(SCRIPT), "--model", str(ROOT / "tb" / "models" / "fakeram_256x128.v"),
                           "--files", "rtl/bonaire_top.f", "--top", "bonaire_top", "--blackbox", "bonaire_slice",
                           "--expect-sources", "2", "--clocks", "clk,csr_clk", *wrappers,
                           "--work", str(tmp_path / "work")],
                          capture_output=True, text=True, check=False, cwd=tree)


def test_slave_with_its_wrapper_passes(tmp_path):
    result = check_top(tmp_path, wrappers=WRAPPERS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "wrapper    u_axil.u_core_sync.stage_q (D) in sync_level" in result.stdout
    assert "CROSSING" not in result.stdout


def test_slave_with_inline_synchronizer_fails(tmp_path):
    result = check_top(tmp_path, CASES / "inline_slave.patch")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "CROSSING   u_axil.core_seen_q (D) on csr_clk, asserted on clk" in result.stdout
    assert "reaches 42 register words that it resets, 0 that it does not, 0 in synchronizers, 1 on another clock" \
        in result.stdout


def test_slave_of_the_race_mutant_fails(tmp_path):
    result = check_top(tmp_path, ROOT / "tests" / "cases" / "race_old_slave.patch")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "CROSSING   u_axil.core_up (D) on csr_clk, asserted on clk" in result.stdout
    assert "CROSSING   u_axil.aw_held_q (D) on csr_clk, asserted on clk" in result.stdout
