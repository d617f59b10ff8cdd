# ============================================================================
# test_eco_murphi.py : patched message model fails on a broken commit_done
# ============================================================================

import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TREE = ROOT / "build" / "eco" / "tree"
BROKEN = ROOT / "tests" / "cases" / "eco_murphi_soft_done.patch"
INVARIANT = 'invariant "commit_done only for a sequence with a commit_req among its starters" failed'


def make_tree():
    """Apply the patches to a fresh copy when the tree is missing or older."""
    model = TREE / "murphi" / "messages.m"
    patch = ROOT / "eco" / "murphi.patch"
    if model.exists() and model.stat().st_mtime >= patch.stat().st_mtime:
        return
    result = subprocess.run(["make", "-s", "-f", "eco/eco.mk", "eco-tree"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert model.exists()


def run(command, folder, timeout=120):
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def test_commit_done_on_software_sequence_fails_the_invariant(tmp_path):
    make_tree()
    assert shutil.which("rumur"), "rumur is not installed (make -f murphi/model.mk model-tools)"
    shutil.copytree(TREE / "murphi", tmp_path / "murphi")
    status, output = run(["patch", "-p1", "--no-backup-if-mismatch", "-i", str(BROKEN)], tmp_path)
    assert status == 0, output
    assert "sequence_done := host > 0 | soft;" in (tmp_path / "murphi" / "messages.m").read_text()

    # One thread: the breadth-first search meets the failure within seconds
    status, output = run(["rumur", "--threads", "1", "--deadlock-detection", "stuck",
                          "--output", "messages.c", "murphi/messages.m"], tmp_path)
    assert status == 0, output
    status, output = run(["cc", "-O2", "-mcx16", "-pthread", "-o", "messages", "messages.c"],
                         tmp_path)
    assert status == 0, output
    status, output = run(["./messages"], tmp_path)
    assert status != 0
    assert INVARIANT in output
    assert "No error found" not in output
