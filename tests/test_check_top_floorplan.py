# ============================================================================
# test_check_top_floorplan.py : the top floorplan check on small cases
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "top_floorplan"
CHECK = ROOT / "scripts" / "check_top_floorplan.py"


def run(def_name, config_name):
    return subprocess.run(
        [sys.executable, str(CHECK), str(CASES / def_name), str(CASES / "slice.lef"), str(CASES / config_name)],
        capture_output=True, text=True, check=False)


def test_good_floorplan_passes():
    result = run("good.def", "routing_good.mk")
    assert result.returncode == 0, result.stdout
    assert "channels 11.952 11.952 12.000" in result.stdout


def test_bad_floorplan_fails():
    result = run("bad.def", "routing_good.mk")
    assert result.returncode == 1
    for miss in ("u_slice5: orientation N, wanted MY",
                 "channel under u_slice1: 19.952 um",
                 "commit_req: not at the north end",
                 "media7_valid: not on the east edge"):
        assert miss in result.stdout


def test_routing_above_m7_fails():
    result = run("good.def", "routing_bad.mk")
    assert result.returncode == 1
    assert "MAX_ROUTING_LAYER is M8" in result.stdout
