# ============================================================================
# test_eco_targets.py : ECO targets derived from small change lists
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_targets.py"

GOOD = """# Netlist change of the ECO
cell\teco1_u0\tAND2x2_ASAP7_75t_R
cell\teco1_u1\tINVx1_ASAP7_75t_R
cell\tu_top.flag_q$_DFF_P_\tDFFHQNx1_ASAP7_75t_R
remove\t_100_
pin\teco1_u0\tA\t_200_
pin\teco1_u0\tB\tflag
pin\teco1_u0\tY\teco1_n1
pin\teco1_u1\tA\teco1_n1
pin\teco1_u1\tY\t_201_
pin\tu_top.flag_q$_DFF_P_\tD\teco1_n1
pin\tu_top.flag_q$_DFF_P_\tQN\tflag
pin\t_100_\tA\t_200_
"""


def run(tmp_path, text, *options):
    changes = tmp_path / "change.txt"
    changes.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(changes), *options],
                          capture_output=True, text=True, check=False)


def goals(tmp_path, values):
    path = tmp_path / "eco.toml"
    path.write_text("".join(f'[[goal]]\nfigure = "{figure}"\nmax = {value}\n\n' for figure, value in values.items()))
    return path


# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------
def test_targets_follow_the_change_list_and_the_repair_allowance(tmp_path):
    result = run(tmp_path, GOOD, "--buffers", "4", "--resized", "2")
    assert result.returncode == 0, result.stderr
    assert "3 cells added (1 registers), 1 removed, 8 pins on 4 nets" in result.stdout
    # 4 nets, 4 of the register, 2 of the removed cell; 8 + 4 for the repair; 10% on 22
    assert "nets: 10 changed, 12 for the repair, 10% for the router" in result.stdout
    lines = dict(line.split() for line in result.stdout.splitlines()[2:])
    assert lines == {"cells_added": "7", "cells_removed": "1", "cells_resized": "2",
                     "cells_moved": "0", "nets_rerouted": "25"}


def test_goals_that_match_pass_and_others_fail(tmp_path):
    derived = {"cells_added": 7, "cells_removed": 1, "cells_resized": 2, "cells_moved": 0, "nets_rerouted": 25}
    result = run(tmp_path, GOOD, "--buffers", "4", "--resized", "2", "--check", goals(tmp_path, derived))
    assert result.returncode == 0, result.stderr
    assert "match" in result.stdout

    derived["cells_moved"] = 450
    result = run(tmp_path, GOOD, "--buffers", "4", "--resized", "2", "--check", goals(tmp_path, derived))
    assert result.returncode == 1
    assert "cells_moved 450 for 0" in result.stderr


# ----------------------------------------------------------------------------
# Bad change lists
# ----------------------------------------------------------------------------
def test_an_unknown_record_fails(tmp_path):
    result = run(tmp_path, GOOD + "move\teco1_u0\t10\t20\n")
    assert result.returncode == 1
    assert "cannot read 'move\\teco1_u0\\t10\\t20'" in result.stderr
    assert "cells_added" not in result.stdout


def test_a_short_pin_line_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("pin\teco1_u1\tA\teco1_n1", "pin\teco1_u1\teco1_n1"))
    assert result.returncode == 1
    assert "change.txt:9: cannot read" in result.stderr


def test_a_cell_added_twice_or_added_and_removed_fails(tmp_path):
    result = run(tmp_path, GOOD + "cell\teco1_u1\tINVx2_ASAP7_75t_R\n")
    assert result.returncode == 1
    assert "added twice" in result.stderr

    result = run(tmp_path, GOOD + "remove\teco1_u1\n")
    assert result.returncode == 1
    assert "both added and removed" in result.stderr


def test_a_new_cell_without_pins_fails(tmp_path):
    result = run(tmp_path, GOOD + "cell\teco1_u2\tBUFx2_ASAP7_75t_R\n")
    assert result.returncode == 1
    assert "eco1_u2 has no pin connected" in result.stderr


def test_an_empty_or_missing_change_list_fails(tmp_path):
    result = run(tmp_path, "# Netlist change of the ECO\n\n")
    assert result.returncode == 1
    assert "no cell added or removed" in result.stderr

    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.txt")],
                            capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "No such file" in result.stderr
