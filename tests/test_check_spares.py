# ============================================================================
# test_check_spares.py : spare-cell check on small layouts
# ============================================================================

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_spares.py"
SPARES = ROOT / "tests" / "cases" / "spares"


def check(final, reference=SPARES / "placed.def", mix=SPARES / "mix.tsv", *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--mix", str(mix), "--clusters", "2",
                           "--def", str(final), "--reference", str(reference), *map(str, options)],
                          capture_output=True, text=True, check=False, cwd=ROOT, env=dict(os.environ))


def edited(tmp_path, old, new, source=SPARES / "good.def"):
    text = source.read_text()
    assert old in text
    path = tmp_path / source.name
    path.write_text(text.replace(old, new))
    return path


# ----------------------------------------------------------------------------
# Good layout
# ----------------------------------------------------------------------------
def test_spares_in_their_clusters_tied_open_and_unmoved_pass():
    result = check(SPARES / "good.def")
    assert result.returncode == 0, result.stdout
    for line in ("ok    spare_block cluster 0: 4 cells of a mix of 4 (1 flops), 1 tie cells",
                 "ok    spare_block cluster 1: 4 cells of a mix of 4 (1 flops), 1 tie cells",
                 "ok    spare_block 16 spare inputs on tie nets of their own cluster",
                 "ok    spare_block 2 tie nets with 1 to 16 loads (most 8)",
                 "ok    spare_block 2 spare clock pins on the tree of clk (2 at 1 tree cells from port clk)",
                 "ok    spare_block 8 spare outputs open",
                 "ok    spare_block no spare pin but the clock shares a net with another cell or a port",
                 "ok    spare_block 10 spares and ties keep master, place and orientation"):
        assert line in result.stdout
    assert result.stdout.rstrip().endswith("11 passed, 0 failed")


# ----------------------------------------------------------------------------
# One fault each
# ----------------------------------------------------------------------------
def test_a_removed_spare_fails_its_cluster_and_the_comparison():
    result = check(SPARES / "bad_removed.def")
    assert result.returncode == 1
    assert ("FAIL  spare_block cluster 1: 3 cells of a mix of 4 (1 flops), 1 tie cells: 1 wrong: "
            "1 NAND2x1_ASAP7_75t_R, 2 listed") in result.stdout
    assert "spare_c1_2 in the reference, gone" in result.stdout
    assert result.stdout.rstrip().endswith("9 passed, 2 failed")


def test_a_connected_spare_output_fails():
    result = check(SPARES / "bad_output.def")
    assert result.returncode == 1
    assert "FAIL  spare_block 8 spare outputs open: 1 wrong: spare_c0_3/Y on spare_use with reg1/D" in result.stdout
    assert "spare_c0_3/Y on spare_use reaches reg1/D" in result.stdout
    assert result.stdout.rstrip().endswith("9 passed, 2 failed")


def test_a_moved_or_flipped_spare_fails():
    result = check(SPARES / "bad_moved.def")
    assert result.returncode == 1
    assert "spare_c0_0 moved from (4.320, 2.700) N to (4.860, 2.700) N" in result.stdout
    assert "spare_c1_3 moved from (14.040, 8.370) FS to (14.040, 8.370) N" in result.stdout
    assert result.stdout.rstrip().endswith("10 passed, 1 failed")


def test_a_spare_flop_on_the_scan_chain_fails():
    result = check(SPARES / "bad_chain.def")
    assert result.returncode == 1
    assert "spare_c1_0/SI on chain_0, no spare tie net" in result.stdout
    assert "spare_c1_0/SI on chain_0 reaches reg0/QN, reg1/SI" in result.stdout
    assert result.stdout.rstrip().endswith("9 passed, 2 failed")


def test_a_resized_spare_fails(tmp_path):
    final = edited(tmp_path, "spare_c0_1 NAND2x1_ASAP7_75t_R", "spare_c0_1 NAND2x2_ASAP7_75t_R")
    result = check(final)
    assert result.returncode == 1
    assert "1 NAND2x1_ASAP7_75t_R, 2 listed; 1 NAND2x2_ASAP7_75t_R, 0 listed" in result.stdout
    assert "spare_c0_1 NAND2x1_ASAP7_75t_R became NAND2x2_ASAP7_75t_R" in result.stdout


def test_a_spare_clock_off_the_tree_fails(tmp_path):
    final = edited(tmp_path, "( spare_c0_0 D )", "( spare_c0_0 D ) ( spare_c0_0 CLK )")
    final = edited(tmp_path, "( spare_c0_0 CLK )\n      ( spare_c1_0 CLK )", "( spare_c1_0 CLK )", final)
    result = check(final)
    assert result.returncode == 1
    assert "FAIL  spare_block 2 spare clock pins on the tree of clk" in result.stdout
    assert "spare_c0_0/CLK: spare_c0_lo0 driven by spare_c0_tie0/L (TIELOx1_ASAP7_75t_R), no tree cell" \
        in result.stdout
    other = edited(tmp_path, "- clk ( PIN clk ) ( clkbuf_0 A )", "- clk ( PIN din ) ( clkbuf_0 A )")
    other = edited(tmp_path, "- din ( PIN din ) ( reg0 D )", "- din ( reg0 D )", other)
    result = check(other)
    assert result.returncode == 1
    assert "spare_c0_0/CLK: clk driven by port din, not clk" in result.stdout


def test_a_tie_over_its_fanout_fails():
    result = check(SPARES / "good.def", SPARES / "placed.def", SPARES / "mix.tsv", "--tie-fanout", 4)
    assert result.returncode == 1
    assert "1 tie cells for 8 inputs, 2 wanted" in result.stdout
    assert "FAIL  spare_block 2 tie nets with 1 to 4 loads (most 8): 2 wrong: spare_c0_lo0 has 8 loads" \
        in result.stdout


# ----------------------------------------------------------------------------
# Inputs that cannot be judged
# ----------------------------------------------------------------------------
def test_missing_files_an_unread_line_or_no_spares_fail(tmp_path):
    result = check(tmp_path / "none.def")
    assert result.returncode == 1
    assert "none.def: no such file" in result.stdout
    assert result.stdout.rstrip().endswith("0 passed, 1 failed")

    garbled = edited(tmp_path, "    - din ( PIN din )", "    din ( PIN din )")
    result = check(garbled)
    assert result.returncode == 1
    assert "cannot read 'din ( PIN din ) ( reg0 D ) + USE SIGNAL ;' in NETS" in result.stdout

    short = edited(tmp_path, "NETS 11 ;", "NETS 12 ;")
    result = check(short)
    assert result.returncode == 1
    assert "NETS declares 12, 11 read" in result.stdout

    result = check(ROOT / "tests" / "cases" / "clock_report_no_tree.def")
    assert result.returncode == 1
    assert "no spare cell in" in result.stdout

    result = check(SPARES / "good.def", ROOT / "tests" / "cases" / "clock_report_no_tree.def")
    assert result.returncode == 1
    assert "FAIL  spare_block no spare in" in result.stdout


def test_a_bad_mix_table_fails(tmp_path):
    mix = tmp_path / "mix.tsv"
    mix.write_text((SPARES / "mix.tsv").read_text().replace("\t2\t", "\ttwo\t"))
    result = check(SPARES / "good.def", SPARES / "placed.def", mix)
    assert result.returncode == 1
    assert "cannot read 'NAND2x1_ASAP7_75t_R\\ttwo\\tany function'" in result.stdout
    assert result.stdout.rstrip().endswith("0 passed, 1 failed")


# ----------------------------------------------------------------------------
# Cluster count and reach
# ----------------------------------------------------------------------------
def test_fewer_clusters_than_asked_fail():
    result = subprocess.run([sys.executable, str(SCRIPT), "--mix", str(SPARES / "mix.tsv"), "--clusters", "3",
                             "--def", str(SPARES / "good.def"), "--reference", str(SPARES / "placed.def")],
                            capture_output=True, text=True, check=False, cwd=ROOT)
    assert result.returncode == 1
    assert "FAIL  spare_block 2 clusters placed, at least 3 asked, numbered 0 to 1" in result.stdout


def test_a_register_beyond_reach_fails():
    near = check(SPARES / "good.def", SPARES / "placed.def", SPARES / "mix.tsv", "--reach", "1000")
    assert near.returncode == 0, near.stdout
    assert "ok    spare_block every one of" in near.stdout
    far = check(SPARES / "good.def", SPARES / "placed.def", SPARES / "mix.tsv", "--reach", "0.001")
    assert far.returncode == 1
    assert "FAIL  spare_block every one of" in far.stdout
