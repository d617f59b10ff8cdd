# ============================================================================
# test_top_chains.py : the top scan chain check on small netlists
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "top_chains"
CHECK = ROOT / "flow" / "top" / "check_chains.py"


def run(name):
    return subprocess.run([sys.executable, str(CHECK), str(CASES / name)],
                          capture_output=True, text=True, check=False)


def test_good_chains_pass():
    result = run("good.v")
    assert result.returncode == 0, result.stdout
    assert "chain 19 2 flops" in result.stdout


def test_bad_chains_fail():
    result = run("bad.v")
    assert result.returncode == 1
    for miss in ("chain 17: c17_a is clocked by csr_clk, not clk",
                 "chain 18: 2 scan inputs after q_c18_a",
                 "chain 19: does not reach scan_out[19]",
                 "c19_orphan: on no chain"):
        assert miss in result.stdout
