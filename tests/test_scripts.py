# ============================================================================
# test_scripts.py : the project's own measurement scripts on small cases
# ============================================================================

import glob
import hashlib
import os
import pathlib
import shutil
import re
import subprocess
import pytest
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

sys.path.insert(0, str(SCRIPTS))
import clock_report  # noqa: E402
import handoff  # noqa: E402


def run(script, *arguments, environment=None):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                          capture_output=True, text=True, check=False, cwd=ROOT,
                          env=dict(os.environ, **(environment or {})))


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
def test_slvt_share_counts_both_copies_and_fails_over_the_limit():
    result = run("check_slvt_share.py", CASES / "check_slvt_share_good.v", CASES / "check_slvt_share_bad.v")
    assert result.returncode == 1
    assert "ok    level: SLVT 22.2% (2 of 9 cells, LVT 2, RVT 5)" in result.stdout
    assert "1 tap and fill cells, 1 fakeram_64x20" in result.stdout
    assert "FAIL  level: SLVT 66.7% (2 of 3 cells" in result.stdout
    assert result.stdout.rstrip().endswith("1 passed, 1 failed")


def test_slvt_share_fails_on_a_file_that_is_no_netlist():
    result = run("check_slvt_share.py", CASES / "check_pass_through_block.lib")
    assert result.returncode == 1
    assert "neither a DEF nor a Verilog netlist" in result.stdout
    assert "0 passed, 1 failed" in result.stdout


# ----------------------------------------------------------------------------
# Pass-through registers
# ----------------------------------------------------------------------------
def pass_through(name):
    return run("check_pass_through.py", "--bits", 2, "--lib", CASES / "check_pass_through_block.lib",
               CASES / f"check_pass_through_{name}.v")


def test_pass_through_slice_with_one_register_per_bit_passes():
    result = pass_through("slice_good")
    assert result.returncode == 0, result.stdout
    assert "ok    bonaire_slice pt_in[0] -> pass0 -> pt_out[0]" in result.stdout
    assert "ok    bonaire_slice pt_in[1] -> pass1 -> pt_out[1], also scan_out[0]" in result.stdout
    assert "2 passed, 0 failed" in result.stdout


def test_pass_through_slice_with_two_registers_or_none_fails():
    result = pass_through("slice_bad")
    assert result.returncode == 1
    assert "FAIL  bonaire_slice stage0: output reaches ['stage1/D']" in result.stdout
    assert "FAIL  bonaire_slice pt_in[1]: no register D pin through buffers" in result.stdout
    assert "0 passed, 2 failed" in result.stdout


def test_pass_through_top_columns_pass():
    result = pass_through("top_good")
    assert result.returncode == 0, result.stdout
    assert ("ok    bonaire_top pt_west_in[1] -> west_station1 -> u_slice0 -> u_slice1 -> u_slice2 -> u_slice3 "
            "-> pt_west_out[1]") in result.stdout
    assert "4 passed, 0 failed" in result.stdout


def test_pass_through_top_with_an_extra_register_or_a_missing_slice_fails():
    result = pass_through("top_bad")
    assert result.returncode == 1
    assert "after u_slice1: reaches west_between/D" in result.stdout
    assert "u_slice4 -> u_slice6 -> u_slice7 -> pt_east_out[0]: crosses 3 slices" in result.stdout
    assert "1 passed, 3 failed" in result.stdout


# ----------------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------------
def utilization(floorplan, placed, top):
    return run("check_utilization.py", "--floorplan", CASES / floorplan, "--placed", CASES / placed,
               "--top", CASES / top, "--slice-lef", CASES / "check_utilization_slice.lef")


def test_utilization_at_the_start_and_channels_of_10_um_pass():
    result = utilization("check_utilization_floorplan.def", "check_utilization_floorplan_bad.def",
                         "check_utilization_top_good.def")
    assert "ok    slice floorplan utilization 62.8% (20 cells of 7.3 um2 and 59.6 um2 of macros" in result.stdout
    assert "ok    channel u_slice6 to u_slice7: 10.000 um" in result.stdout
    assert "FAIL  slice placed utilization 88.0%" in result.stdout
    assert "7 cells unplaced" in result.stdout
    assert result.returncode == 1


def test_low_utilization_and_wide_or_overlapping_channels_fail():
    result = utilization("check_utilization_floorplan_bad.def", "check_utilization_floorplan.def",
                         "check_utilization_top_bad.def")
    assert result.returncode == 1
    assert "FAIL  slice floorplan utilization 88.0%" in result.stdout
    assert "FAIL  channel u_slice0 to u_slice1: 20.000 um" in result.stdout
    assert "FAIL  channel u_slice5 to u_slice6: -5.000 um" in result.stdout
    assert "3 passed, 5 failed" in result.stdout


# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
def test_clock_report_fails_while_a_database_is_missing():
    result = run("clock_report.py", "--slice-def", CASES / "clock_report_no_tree.def",
                 "--top-def", CASES / "clock_report_top_missing.def", "--views", CASES)
    assert result.returncode == 1
    assert "FAIL  missing top database with a clock tree" in result.stdout
    assert "clock_report_top_missing.def" in result.stdout


def test_clock_report_fails_on_a_layout_without_a_tree():
    assert shutil.which("openroad"), "openroad is not installed"
    libraries = sorted(glob.glob(str(PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    environment = dict(os.environ, FLOW_HOME=str(PLATFORM.parent.parent),
                       CLOCK_DEF=str(CASES / "clock_report_no_tree.def"),
                       CLOCK_LEFS=f"{PLATFORM}/lef/asap7_tech_1x_201209.lef {PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
                       CLOCK_LIBS=" ".join(libraries), CLOCK_SDC=str(CASES / "clock_report.sdc"),
                       CLOCK_OUT="/dev/null")
    result = subprocess.run(["openroad", "-no_splash", "-exit", str(SCRIPTS / "clock_report.tcl")],
                            capture_output=True, text=True, check=False, env=environment, timeout=300)
    assert result.returncode == 1
    assert "CLOCK_REPORT_ERROR no clock tree" in result.stdout
    assert "clk drives 10 clock pins directly" in result.stdout


def test_clock_report_judges_port_registers_insertion_and_skew(capsys):
    tally = clock_report.Tally()
    top = clock_report.read_table(CASES / "clock_report_top.tsv")
    block = clock_report.read_table(CASES / "clock_report_slice.tsv")
    clock_report.judge("func", "slow", top, block, tally)
    output = capsys.readouterr().out
    assert "FAIL  func slow slice port registers: 2 within 32.5 ps of the mean 257.5 ps (worst port_late/CLK)" in output
    assert "ok    func slow top registers: 560.0 to 575.0 ps (2 registers)" in output
    assert "ok    func slow u_slice0: clock pin 330.0 ps, registers 560.0 to 620.0 ps" in output
    assert "FAIL  func slow u_slice7: clock pin 380.0 ps, registers 610.0 to 670.0 ps" in output
    assert "FAIL  func slow slice clock pins: 330.0 (u_slice0) to 380.0 ps (u_slice7), spread 50.0 ps" in output
    assert "ok    func slow skew across both levels: 110.0 ps" in output
    assert (tally.passed, tally.failed) == (9, 3)


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
def test_flat_timing_fails_without_sign_off_outputs():
    result = run("flat_timing.py", "--top-signoff", CASES / "flat_timing" / "top",
                 "--slice-signoff", CASES / "flat_timing" / "missing", "--corners", "slow")
    assert result.returncode == 1
    assert "FAIL  missing " in result.stdout
    assert "flat_timing/missing/layout/final.v, which needs a sign-off run of a routed level" in result.stdout


def test_flat_timing_reports_negative_setup_at_each_slice(tmp_path):
    assert shutil.which("sta"), "sta is not installed"
    result = run("flat_timing.py", "--top-signoff", CASES / "flat_timing" / "top",
                 "--slice-signoff", CASES / "flat_timing" / "slice", "--sdc", CASES / "flat_timing" / "top.sdc",
                 "--slice-sdc", CASES / "flat_timing" / "slice.sdc", "--corners", "slow", "--out", tmp_path)
    assert result.returncode == 1, result.stdout
    for index in range(8):
        assert f"FAIL  slow u_slice{index}: setup -138.9 ps at d_in, hold +62.6 ps at q_out (2 ports" in result.stdout
    table = (tmp_path / "flat_slack.tsv").read_text().splitlines()
    assert table[1] == "context\tport\tdirection\tsetup_slow_ps\thold_slow_ps"
    assert "u_slice3\tq_out\toutput\t-50.7\t62.6" in table
    alone = (tmp_path / "alone_slow.tsv").read_text().splitlines()
    assert alone[0] == "port\tdirection\tsetup_ps\thold_ps"
    assert [row.split("\t")[:2] for row in alone[1:]] == [["d_in", "input"], ["q_out", "output"]]
    assert float(alone[1].split("\t")[2]) < -100


# ----------------------------------------------------------------------------
# SRAM power
# ----------------------------------------------------------------------------
def test_sram_power_under_the_assumption_or_zero_fails():
    result = run("sram_power.py", CASES / "sram_power_instances.tsv")
    assert result.returncode == 1
    assert any(line.startswith("FAIL") and "g_way[0].u_way/u_sram.u_macro (fakeram_256x128): 2.530 mW" in line
               for line in result.stdout.splitlines())
    assert any(line.startswith("ok") and "g_way[1].u_way/u_sram.u_macro (fakeram_256x128): 3.930 mW" in line
               for line in result.stdout.splitlines())
    assert "g_way[2].u_way/u_sram.u_macro (fakeram_256x128): 0.000 mW" in result.stdout
    assert "SDFHx1" not in result.stdout
    assert "1 passed, 2 failed" in result.stdout


def test_sram_power_fails_on_an_unknown_table_or_a_missing_run():
    result = run("sram_power.py", CASES / "sram_power_bad_columns.tsv", "no_such_level")
    assert result.returncode == 1
    assert "does not start with the columns" in result.stdout
    assert "FAIL  no_such_level: no power report" in result.stdout
    assert "0 passed, 2 failed" in result.stdout


# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
def test_scan_shift_passes_good_chains_and_fails_broken_ones(tmp_path):
    good = run("scan_shift.py", "--netlist", CASES / "scan_shift_good.v", "--top", "scan_toy",
               "--build", tmp_path / "good")
    assert good.returncode == 0
    assert "2 passed, 0 failed" in good.stdout
    bad = run("scan_shift.py", "--netlist", CASES / "scan_shift_bad.v", "--top", "scan_toy",
              "--build", tmp_path / "bad")
    assert bad.returncode == 1
    assert "FAIL" in bad.stdout


def test_scan_shift_takes_a_build_folder_relative_to_the_caller(tmp_path):
    folder = os.path.relpath(tmp_path / "relative", ROOT)
    result = run("scan_shift.py", "--netlist", CASES / "scan_shift_good.v", "--top", "scan_toy",
                 "--build", folder, "--cpus", "0")
    assert result.returncode == 0, result.stdout
    assert "chain  1 ok      4 flops parity 1" in result.stdout
    assert (tmp_path / "relative" / "scan_toy" / "sim.log").is_file()


def test_scan_shift_fails_on_flops_off_the_chosen_chains(tmp_path):
    chosen = ("--netlist", CASES / "scan_shift_good.v", "--top", "scan_toy", "--chains", "0", "--cpus", "0")
    result = run("scan_shift.py", *chosen, "--build", tmp_path / "some")
    assert result.returncode == 0, result.stdout
    result = run("scan_shift.py", *chosen, "--all-on-chains", "--build", tmp_path / "all")
    assert result.returncode == 1
    assert "FAIL 4 scan flops on no chain" in result.stdout


# ----------------------------------------------------------------------------
# Router violations and final slack
# ----------------------------------------------------------------------------
def routed_level(folder, level, violations, setup, hold, hold_end="u_core/data_q/D"):
    reports = folder / "reports/asap7" / level / "base"
    logs = folder / "logs/asap7" / level / "base"
    reports.mkdir(parents=True)
    logs.mkdir(parents=True)
    marker = "violation type: Short\n\tsrcs: net:a net:b\n"
    (reports / "5_route_drc.rpt").write_text(marker * violations)
    (logs / "6_report.json").write_text(
        f'{{"finish__timing__setup__ws": {setup}, "finish__timing__hold__ws": {hold}}}')
    rule = "=" * 74 + "\n"

    def section(header, paths):
        text = rule + f"finish {header}\n" + "-" * 74 + "\n"
        for endpoint, slack in paths:
            state = "MET" if slack >= 0 else "VIOLATED"
            text += (f"Startpoint: u_core/start_q\nEndpoint: {endpoint}\n"
                     f"                                {slack:8.2f}   slack ({state})\n\n")
        return text

    (reports / "6_finish.rpt").write_text(
        section("report_worst_slack", []) +
        section("report_checks -path_delay min", [("u_other/q_reg/D", hold + 20.0), (hold_end, hold)]) +
        section("report_checks -path_delay max", [("u_core/sum_q/D", setup)]) +
        section("report_checks -unconstrained", []))


def test_route_check_fails_on_violations_and_negative_slack_unless_listed(tmp_path):
    routed_level(tmp_path / "slice", "bonaire_slice", 0, 5.0, 3.0)
    routed_level(tmp_path / "top", "bonaire_top", 2, -4.0, 1.0)
    works = ("--work", f"bonaire_slice={tmp_path / 'slice'}", "--work", f"bonaire_top={tmp_path / 'top'}")
    empty = tmp_path / "pending"
    empty.write_text("")
    result = run("check_route.py", "--pending", empty, *works)
    assert result.returncode == 1
    assert "FAIL  bonaire_top: 2 router violations" in result.stdout
    assert "FAIL  bonaire_top: final setup slack -4.0 ps at u_core/sum_q/D" in result.stdout
    assert "ok    bonaire_slice: final hold slack +3.0 ps at u_core/data_q/D" in result.stdout
    assert "4 passed, 2 failed" in result.stdout
    listed = tmp_path / "listed"
    listed.write_text("route_drc_bonaire_top    2     -           two shorts\n"
                      "route_setup_bonaire_top  -4.0  u_core/*_q/D  4 ps\n")
    result = run("check_route.py", "--pending", listed, *works)
    assert result.returncode == 0, result.stdout
    assert "open  bonaire_top: 2 router violations (listed as route_drc_bonaire_top at 2)" in result.stdout
    assert "open  bonaire_top: final setup slack -4.0 ps at u_core/sum_q/D" in result.stdout


def test_route_check_holds_a_listed_miss_to_its_figure_and_endpoint(tmp_path):
    routed_level(tmp_path / "eco", "bonaire_top", 0, 3.0, -9.5, hold_end="u_slice1/media_credit")
    work = ("--only", f"bonaire_top_eco=bonaire_top:{tmp_path / 'eco'}")
    pending = tmp_path / "pending"

    pending.write_text("route_hold_bonaire_top_eco  -9.5  u_slice*/media_credit  flow's view\n")
    result = run("check_route.py", "--pending", pending, *work)
    assert result.returncode == 0, result.stdout
    assert "open  bonaire_top_eco: final hold slack -9.5 ps at u_slice1/media_credit" in result.stdout

    pending.write_text("route_hold_bonaire_top_eco  -9.4  u_slice*/media_credit  flow's view\n")
    result = run("check_route.py", "--pending", pending, *work)
    assert result.returncode == 1
    assert "worse than the -9.4 listed as route_hold_bonaire_top_eco" in result.stdout

    pending.write_text("route_hold_bonaire_top_eco  -9.5  u_slice*/media_cmd*  flow's view\n")
    result = run("check_route.py", "--pending", pending, *work)
    assert result.returncode == 1
    assert "ending at u_slice1/media_credit, not at u_slice*/media_cmd*" in result.stdout

    pending.write_text("route_hold_bonaire_top  -9.5  u_slice*/media_credit  the other top's row\n")
    result = run("check_route.py", "--pending", pending, *work)
    assert result.returncode == 1
    assert "FAIL  bonaire_top_eco: final hold slack -9.5 ps" in result.stdout


def test_route_check_fails_on_a_met_item_still_listed_and_on_a_bad_row(tmp_path):
    routed_level(tmp_path / "top", "bonaire_top", 0, 3.0, 1.0)
    work = ("--only", f"bonaire_top={tmp_path / 'top'}")
    pending = tmp_path / "pending"
    pending.write_text("route_hold_bonaire_top  -2.0  u_core/*  old miss\n")
    result = run("check_route.py", "--pending", pending, *work)
    assert result.returncode == 1
    assert "the item is met and its row must go" in result.stdout
    pending.write_text("route_hold_bonaire_top  the reason alone\n")
    result = run("check_route.py", "--pending", pending, *work)
    assert result.returncode != 0
    assert "passed" not in result.stdout


def test_route_check_fails_without_the_final_report(tmp_path):
    routed_level(tmp_path / "top", "bonaire_top", 0, 3.0, 1.0)
    (tmp_path / "top/reports/asap7/bonaire_top/base/6_finish.rpt").unlink()
    empty = tmp_path / "pending"
    empty.write_text("")
    result = run("check_route.py", "--pending", empty, "--only", f"bonaire_top={tmp_path / 'top'}")
    assert result.returncode == 1
    assert "no routed layout (6_finish.rpt missing" in result.stdout


# ----------------------------------------------------------------------------
# Budget record
# ----------------------------------------------------------------------------
def budget_record(tmp_path, sdc, *folders):
    return run("budget_record.py", "--version", "9", "--sdc", CASES / "budget_record" / sdc, "--commit", "abc1234",
               *[argument for mode, folder in folders for argument in ("--flat", f"{mode}={CASES / 'budget_record' / folder}")],
               "--out", tmp_path / "budget")


def test_budget_record_writes_the_table_and_the_worst_per_group(tmp_path):
    result = budget_record(tmp_path, "budget.sdc", ("func", "good"))
    assert result.returncode == 0, result.stdout
    assert "ok    func hold at FF: worst +5.0 ps over 64 timed ports" in result.stdout
    rst = (tmp_path / "budget.rst").read_text()
    assert "pt_in         pass-through inputs   365       0         pass-through input reason" in rst
    assert "pt_out        pass-through outputs  340       0         n/a" in rst
    assert "scan enable           n/a     n/a" in rst
    assert "pt_in         365  362   pt_in[7]      slice0   355    +14.0  0    -38       slice0   +50.0" in rst
    rows = (tmp_path / "budget.tsv").read_text().splitlines()
    assert rows[0].startswith("# written by scripts/budget_record.py: budget version 9 at commit abc1234")
    assert "func\tu_slice2\tpt_out[7]\toutput\t20.0\t13.0\t20.0\t13.0" in rows


def test_budget_record_takes_a_budget_of_each_bus(tmp_path):
    result = budget_record(tmp_path, "budget_by_bus.sdc", ("func", "good"))
    assert result.returncode == 0, result.stdout
    rst = (tmp_path / "budget.rst").read_text()
    assert "pt_out        pass-through outputs  440       25        south end reason" in rst
    assert "pt_in         pass-through inputs   365       0         pass-through input reason" in rst
    assert "pt_out        440  438   pt_out[7]     slice0   431    +16.0  25   -12       slice0   +50.0" in rst


def test_budget_record_fails_on_negative_slack(tmp_path):
    result = budget_record(tmp_path, "budget.sdc", ("func", "negative"))
    assert result.returncode == 1
    assert "FAIL  func hold at FF: 1 ports negative, worst -3.5 ps at u_slice5/pt_in[7]" in result.stdout
    assert "FAIL  func hold at SS: 1 ports negative" in result.stdout


def test_budget_record_fails_on_bad_inputs(tmp_path):
    result = budget_record(tmp_path, "budget.sdc", ("func", "bad_header"))
    assert result.returncode == 1
    assert "FAIL  func: " in result.stdout and "header" in result.stdout
    result = budget_record(tmp_path, "no_pass_out.sdc", ("func", "good"))
    assert result.returncode == 1
    assert "no 'set pass_out' and no 'pt_out_*' for pt_out of the pass-through outputs" in result.stdout
    result = budget_record(tmp_path, "budget.sdc", ("func", "missing"))
    assert result.returncode == 1
    assert "No such file" in result.stdout
    result = budget_record(tmp_path, "budget.sdc", ("func", "no_alone"))
    assert result.returncode == 1
    assert "alone_slow.tsv" in result.stdout


def budget_check(*checks, extra=()):
    return run("budget_check.py", *[argument for mode, folder in checks for argument in
                                    ("--check", f"{mode}={CASES / 'budget_check' / folder}={CASES / 'budget_check' / 'budget.sdc'}")],
               *extra)


def test_budget_check_passes_a_top_within_the_budget():
    result = budget_check(("func", "held"), extra=["--margin"])
    assert result.returncode == 0, result.stdout
    assert "ok    func pt_out max at SS: u_slice0 pt_out[7] uses 338.0 ps against 340, 2.0 ps left" in result.stdout
    assert "ok    func: 16 of 16 port limits held over 128 bit limits in 8 contexts" in result.stdout


def test_budget_check_fails_above_the_maximum_and_below_the_minimum():
    result = budget_check(("func", "over"))
    assert result.returncode == 1
    assert "FAIL  func pt_out max at SS: u_slice3 pt_out[7] uses 352.0 ps against 340, 12.0 ps over the budget" in result.stdout
    assert "FAIL  func media_credit min at FF: u_slice7 uses -3.0 ps against 0, 3.0 ps over the budget" in result.stdout


def test_budget_check_leaves_ports_joined_to_top_ports_to_func_mode():
    result = budget_check(("func", "held"), ("shift", "over"), extra=["--func-only-max", "shift"])
    assert result.returncode == 1
    assert "ok    shift: maximum of 18 bits joined to top I/O ports left to func mode" in result.stdout
    assert "pt_out max" not in result.stdout
    assert "FAIL  shift media_credit min at FF: u_slice7" in result.stdout


# ----------------------------------------------------------------------------
# Room between setup and hold on the budget views
# ----------------------------------------------------------------------------
WINDOW = CASES / "budget_window"


def budget_window(tmp_path, spread, calibration="calibration.tsv", gaps="gaps.tsv"):
    return run("budget_window.py", "judge", "--sdc", CASES / "budget_check" / "budget.sdc",
               "--corrections", WINDOW / calibration, "--adjust", WINDOW / "adjust.tsv",
               "--guard", "slow=4", "--guard", "fast=2", "--repair-margin", "slow=10", "--repair-margin", "fast=10",
               "--spread", WINDOW / spread, "--gaps", WINDOW / gaps, "--out", tmp_path / "window.tsv")


def test_budget_spread_takes_the_best_placement_of_each_bit(tmp_path):
    result = run("budget_window.py", "spread", "--flat", CASES / "budget_check" / "held",
                 "--sdc", CASES / "budget_check" / "budget.sdc", "--source", "a test", "--out", tmp_path / "spread.tsv")
    assert result.returncode == 0, result.stdout
    rows = [line.split("\t") for line in (tmp_path / "spread.tsv").read_text().splitlines() if not line.startswith("#")]
    assert rows[0] == ["port", "spread_ps", "bit", "context"]
    # media_credit at u_slice7: 400 + 10 - 22 used at SS, 0 + 10 - 1 at FF
    assert ["media_credit", "379.0", "media_credit", "u_slice7"] in rows
    assert not any(row[0].startswith(("scan", "pt_in")) for row in rows)


def test_budget_spread_fails_without_flat_timing(tmp_path):
    result = run("budget_window.py", "spread", "--flat", tmp_path, "--sdc", CASES / "budget_check" / "budget.sdc",
                 "--source", "a test", "--out", tmp_path / "spread.tsv")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_budget_window_takes_the_hold_margin_back_where_the_calibration_covers_the_flow(tmp_path):
    result = budget_window(tmp_path, "spread.tsv")
    assert result.returncode == 0, result.stdout
    assert ("ok    media_credit: budget 400.0 ps, views and margins take 26.0, the top spends 379.0 "
            "(media_credit at u_slice7), +5.0 ps left; the calibration lay +1.0 ps or more above the flow's "
            "hold error, so the hold margin of 10 ps is taken back") in result.stdout
    assert ("ok    sreq_credit: budget 200.0 ps, views and margins take 26.0, the top spends 160.0 (sreq_credit at "
            "u_slice7), +14.0 ps left; the calibration lay -3.0 ps or more above the flow's hold error, "
            "so the hold margin stays") in result.stdout
    back = {line.split("\t")[0]: line.split("\t")[5] for line in (tmp_path / "window.tsv").read_text().splitlines()[2:]}
    assert back == {"media_cmd": "10.0", "media_credit": "10.0", "pt_out": "10.0", "rst_n": "0.0", "sreq_credit": "0.0"}


def test_budget_window_fails_without_room_or_on_bad_tables(tmp_path):
    result = budget_window(tmp_path, "spread_too_wide.tsv")
    assert result.returncode == 1
    assert "FAIL  media_credit: budget 400.0 ps, views and margins take 26.0, the top spends 395.0" in result.stdout
    result = budget_window(tmp_path, "spread_rst_n_wide.tsv")
    assert result.returncode == 1
    assert "FAIL  rst_n: budget 200.0 ps, views and margins take 16.0, the top spends 190.0 (rst_n at u_slice7), -6.0 ps left" in result.stdout
    result = budget_window(tmp_path, "spread_missing.tsv")
    assert result.returncode == 1
    assert "no spread for sreq_credit" in result.stdout
    result = budget_window(tmp_path, "spread_bad.tsv")
    assert result.returncode == 1
    assert "line 3 is not PORT SPREAD BIT CONTEXT" in result.stdout
    result = budget_window(tmp_path, "spread.tsv", gaps="gaps_bad.tsv")
    assert result.returncode == 1
    assert "line 3 is not PORT CORNER and a gap per placement" in result.stdout


def test_budget_view_refuses_a_bad_window_table(tmp_path):
    import budget_view
    table = tmp_path / "window.tsv"
    table.write_text("port\tbudget_ps\ttaken_ps\tspread_ps\troom_ps\thold_back_ps\nmedia_credit\t400\t26\t379\t-5\n")
    with pytest.raises(ValueError, match="line 2"):
        budget_view.read_window(table)
    table.write_text("port\tbudget_ps\ttaken_ps\tspread_ps\troom_ps\thold_back_ps\nmedia_credit\t400\t26\t379\t-5\t10\n")
    assert budget_view.read_window(table) == {"media_credit": 10.0}


def test_budget_check_writes_the_margins_against_another_top(tmp_path):
    table = tmp_path / "margins.txt"
    result = budget_check(("func", "over"), extra=["--against", f"func={CASES / 'budget_check' / 'held'}",
                                                  "--against-name", "b8", "--margins", table])
    assert result.returncode == 1
    assert "16 port limits, least change -14.0 ps at func pt_out max" in result.stdout
    rows = [line.split() for line in table.read_text().splitlines()[3:]]
    assert rows[0][:2] == ["mode", "port"] and rows[0][5] == "b8"
    assert ["func", "pt_out", "max", "SS", "-12.0", "2.0", "-14.0", "u_slice3", "pt_out[7]", "u_slice0",
            "pt_out[7]"] in rows
    assert len(rows) == 17


def test_budget_check_fails_without_the_other_top(tmp_path):
    table = tmp_path / "margins.txt"
    result = budget_check(("func", "held"), extra=["--against", f"func={CASES / 'budget_check' / 'missing'}",
                                                  "--margins", table])
    assert result.returncode == 1
    assert "FAIL  func reference:" in result.stdout and "No such file" in result.stdout
    assert not table.exists()
    result = budget_check(("func", "held"), extra=["--margins", table])
    assert result.returncode == 1
    assert "it goes with --margins" in result.stdout


def test_budget_check_fails_on_missing_inputs():
    result = budget_check(("func", "missing"))
    assert result.returncode == 1
    assert "No such file" in result.stdout
    result = run("budget_check.py", "--check", "func=only")
    assert result.returncode == 1
    assert "not MODE=FOLDER=SDC" in result.stdout


def test_hold_buffers_counts_by_source():
    result = run("hold_buffers.py", CASES / "hold_buffers" / "good.v")
    assert result.returncode == 0, result.stdout
    assert "5 hold buffers among 9 instances" in result.stdout
    assert re.search(r"input port req\*_data\s+3\s+60\.0%", result.stdout)
    assert re.search(r"input port media\*_credit\s+1\s+20\.0%", result.stdout)
    assert re.search(r"register output\s+1\s+20\.0%", result.stdout)


def test_hold_buffers_fails_without_a_source_or_a_buffer():
    result = run("hold_buffers.py", CASES / "hold_buffers" / "undriven.v")
    assert result.returncode == 1
    assert "FAIL  hold3: net n8 has 0 drivers" in result.stdout
    result = run("hold_buffers.py", CASES / "hold_buffers" / "none.v")
    assert result.returncode == 1
    assert "no hold buffers found" in result.stdout


# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
HANDOFF = CASES / "handoff"


def write_gds(path, level, slice_shapes=True):
    """A slice cell with a wire and one flop, and for the top two of them side by side."""
    import klayout.db as db
    layout = db.Layout()
    metal = layout.layer(19, 0)
    block = layout.create_cell("bonaire_slice")
    if slice_shapes:
        flop = layout.create_cell("DFFHQNx1_ASAP7_75t_R")
        flop.shapes(metal).insert(db.Box(0, 0, 200, 50))
        flop.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1080, 270))
        block.insert(db.CellInstArray(flop.cell_index(), db.Trans(1000, 1000)))
        block.shapes(metal).insert(db.Box(0, 5000, 10000, 5100))
    if level == "bonaire_top":
        top = layout.create_cell("bonaire_top")
        top.shapes(metal).insert(db.Box(0, 0, 22000, 100))
        for index in range(2):
            top.insert(db.CellInstArray(block.cell_index(), db.Trans(index * 12000, 1000)))
    layout.write(str(path))


def git(root, *arguments):
    return subprocess.run(["git", "-C", str(root), "-c", "user.name=tests", "-c", "user.email=tests@localhost",
                           *arguments], capture_output=True, text=True, check=True).stdout.strip()


def handoff_tree(root):
    """Every view of the hand-off table under root, committed in a repository of its own."""
    for view in handoff.VIEWS:
        path = root / view.source
        path.parent.mkdir(parents=True, exist_ok=True)
        if path.suffix == ".gds":
            write_gds(path, view.level)
        elif view.source.startswith("runs/"):
            shutil.copyfile(HANDOFF / f"budget{path.suffix}", path)
        else:
            shutil.copyfile(HANDOFF / f"{view.level}{path.suffix}", path)
    git(root, "init", "-q")
    git(root, "add", ".")
    git(root, "commit", "-q", "-m", "Hand-off case")
    return root


def manifest_rows(path):
    """Rows of the manifest's table, by its column titles."""
    lines = path.read_text().splitlines()
    rules = [number for number, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    assert len(rules) == 3, lines
    starts = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        return [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]

    header = cells(lines[rules[0] + 1])
    return [dict(zip(header, cells(line))) for line in lines[rules[1] + 1:rules[2]]]


def test_handoff_copies_every_view_and_writes_the_manifest(tmp_path):
    root = handoff_tree(tmp_path / "tree")
    out = tmp_path / "handoff"
    result = run("handoff.py", "--root", root, "--out", out)
    assert result.returncode == 0, result.stdout
    commit = git(root, "rev-parse", "--short", "HEAD")
    assert f"ok    commit {commit}, clean" in result.stdout
    assert re.search(r"ok    bonaire_top GDS: build/eco/final/bonaire_top.gds, \d+ bytes, "
                     r"cell bonaire_slice holds 3 shapes in 2 cells", result.stdout)
    assert "ok    bonaire_top SPEF FF: build/signoff/bonaire_top_eco/parasitics/FF.spef" in result.stdout
    assert result.stdout.rstrip().endswith("23 passed, 0 failed")

    text = (out / "MANIFEST.rst").read_text()
    assert f"Built from commit {commit}, in a clean working tree." in text
    assert "All 22 views are present and pass their checks." in text
    rows = manifest_rows(out / "MANIFEST.rst")
    assert [row["Source"] for row in rows] == [view.source for view in handoff.VIEWS]
    assert all(row["Status"] == "ok" for row in rows)

    spef = (HANDOFF / "bonaire_slice.spef").read_bytes()
    row = rows[[row["Source"] for row in rows].index("build/signoff/bonaire_slice/parasitics/SS.spef")]
    assert row == {"File": "bonaire_slice/spef/bonaire_slice_SS.spef", "What": "parasitics extracted by the sign-off run",
                   "Level": "bonaire_slice", "Corner/mode": "SS", "Bytes": str(len(spef)),
                   "sha256": hashlib.sha256(spef).hexdigest(),
                   "Source": "build/signoff/bonaire_slice/parasitics/SS.spef", "Status": "ok"}
    assert (out / row["File"]).read_bytes() == spef

    layout = (root / "build/eco/final/bonaire_top.gds").read_bytes()
    row = next(row for row in rows if row["Source"] == "build/eco/final/bonaire_top.gds")
    assert (row["File"], row["Level"], row["Corner/mode"]) == ("bonaire_top/gds/bonaire_top.gds", "bonaire_top", "n/a")
    assert row["sha256"] == hashlib.sha256(layout).hexdigest()
    assert (out / row["File"]).read_bytes() == layout

    row = next(row for row in rows if row["Source"] == "constraints/bonaire_top.shift.sdc")
    assert (row["File"], row["Corner/mode"]) == ("bonaire_top/sdc/bonaire_top.shift.sdc", "shift")

    budget = (HANDOFF / "budget.tsv").read_bytes()
    row = next(row for row in rows if row["Source"] == "runs/budget_v2.tsv")
    assert (row["File"], row["Bytes"], row["sha256"]) == ("(not copied)", str(len(budget)),
                                                          hashlib.sha256(budget).hexdigest())
    assert not list(out.rglob("budget_v*"))


def test_handoff_fails_on_a_missing_or_an_empty_view_and_drops_its_old_copy(tmp_path):
    root = handoff_tree(tmp_path / "tree")
    out = tmp_path / "handoff"
    assert run("handoff.py", "--root", root, "--out", out).returncode == 0
    assert (out / "bonaire_slice/lib/bonaire_slice_fast.lib").exists()

    (root / "runs/budget_v2.tsv").unlink()
    (root / "build/slice/views/bonaire_slice_fast.lib").write_text("")
    result = run("handoff.py", "--root", root, "--out", out)
    assert result.returncode == 1
    assert "ok    commit " in result.stdout and ", with uncommitted changes" in result.stdout
    assert "FAIL  bonaire_slice budget v2 table: runs/budget_v2.tsv is missing" in result.stdout
    assert "FAIL  bonaire_slice Liberty FF: build/slice/views/bonaire_slice_fast.lib is empty" in result.stdout
    assert result.stdout.rstrip().endswith("21 passed, 2 failed")
    assert not (out / "bonaire_slice/lib/bonaire_slice_fast.lib").exists()

    text = (out / "MANIFEST.rst").read_text()
    assert ", with uncommitted changes." in text
    assert "Incomplete: 2 of 22 views are missing or fail their checks." in text
    rows = {row["Source"]: row for row in manifest_rows(out / "MANIFEST.rst")}
    assert (rows["runs/budget_v2.tsv"]["Bytes"], rows["runs/budget_v2.tsv"]["Status"]) == ("missing", "missing")
    assert rows["build/slice/views/bonaire_slice_fast.lib"]["Status"] == "empty"


def test_handoff_fails_on_a_spef_that_names_another_design(tmp_path):
    root = handoff_tree(tmp_path / "tree")
    shutil.copyfile(HANDOFF / "bonaire_top.spef", root / "build/signoff/bonaire_slice/parasitics/TT.spef")
    unnamed = root / "build/signoff/bonaire_top_eco/parasitics/FF.spef"
    unnamed.write_text("".join(line for line in unnamed.read_text().splitlines(keepends=True)
                               if not line.startswith("*DESIGN")))
    result = run("handoff.py", "--root", root, "--out", tmp_path / "handoff")
    assert result.returncode == 1
    assert ("FAIL  bonaire_slice SPEF TT: build/signoff/bonaire_slice/parasitics/TT.spef "
            "names *DESIGN bonaire_top, not bonaire_slice") in result.stdout
    assert ("FAIL  bonaire_top SPEF FF: build/signoff/bonaire_top_eco/parasitics/FF.spef "
            "has no *DESIGN line, not bonaire_top") in result.stdout
    assert "ok    bonaire_slice SPEF SS:" in result.stdout
    assert result.stdout.rstrip().endswith("21 passed, 2 failed")


def test_handoff_fails_on_a_top_layout_whose_slice_cell_is_empty(tmp_path):
    root = handoff_tree(tmp_path / "tree")
    write_gds(root / "build/eco/final/bonaire_top.gds", "bonaire_top", slice_shapes=False)
    result = run("handoff.py", "--root", root, "--out", tmp_path / "handoff")
    assert result.returncode == 1
    assert ("FAIL  bonaire_top GDS: build/eco/final/bonaire_top.gds: cell bonaire_slice holds no shapes"
            in result.stdout)
    assert "ok    bonaire_slice GDS: build/slice/final/bonaire_slice.gds" in result.stdout
    assert result.stdout.rstrip().endswith("22 passed, 1 failed")
    rows = {row["Source"]: row for row in manifest_rows(tmp_path / "handoff" / "MANIFEST.rst")}
    assert rows["build/eco/final/bonaire_top.gds"]["Status"] == "cell bonaire_slice holds no shapes"


def test_budget_record_sets_each_mode_against_its_own_sdc(tmp_path):
    result = run("budget_record.py", "--version", "9", "--sdc", CASES / "budget_record" / "budget.sdc",
                 "--mode-sdc", f"shift={CASES / 'budget_record' / 'shift.sdc'}", "--commit", "abc1234",
                 "--flat", f"func={CASES / 'budget_record' / 'good'}", "--flat", f"shift={CASES / 'budget_record' / 'good'}",
                 "--scan-only", "shift", "--out", tmp_path / "budget")
    assert result.returncode == 0, result.stdout
    rst = (tmp_path / "budget.rst").read_text()
    assert "scan_in, shift   scan inputs           3000      0         shift reason" in rst
    assert "scan_in   3000  2993  scan_in[0]   slice0   2986" in rst
    result = run("budget_record.py", "--version", "9", "--sdc", CASES / "budget_record" / "budget.sdc",
                 "--mode-sdc", "test=other.sdc", "--commit", "abc1234",
                 "--flat", f"func={CASES / 'budget_record' / 'good'}", "--out", tmp_path / "budget")
    assert result.returncode == 1
    assert "--mode-sdc test=other.sdc: not MODE=SDC of a mode given by --flat" in result.stdout


def test_route_check_names_the_pin_of_a_block_endpoint(tmp_path):
    routed_level(tmp_path / "top", "bonaire_top", 0, 3.0, 1.0)
    report = tmp_path / "top/reports/asap7/bonaire_top/base/6_finish.rpt"
    block = ("Startpoint: media6_credit (input port clocked by clk)\n"
             "Endpoint: u_slice6 (rising edge-triggered flip-flop clocked by clk)\n"
             "                 37.34    0.56  965.05 v u_slice6/media_credit (bonaire_slice)\n"
             "                                965.05   data arrival time\n"
             "                 47.17    8.31 1005.21 ^ u_slice6/clk (bonaire_slice)\n"
             "                                -14.15   slack (VIOLATED)\n\n")
    text = report.read_text().replace("finish report_checks -path_delay max\n" + "-" * 74 + "\n",
                                      "finish report_checks -path_delay max\n" + "-" * 74 + "\n" + block)
    report.write_text(text)
    (tmp_path / "top/logs/asap7/bonaire_top/base/6_report.json").write_text(
        '{"finish__timing__setup__ws": -14.15, "finish__timing__hold__ws": 1.0}')
    pending = tmp_path / "pending"
    pending.write_text("route_setup_bonaire_top  -14.2  u_slice6/media_credit  the flow's view\n")
    result = run("check_route.py", "--pending", pending, "--only", f"bonaire_top={tmp_path / 'top'}")
    assert result.returncode == 0, result.stdout
    assert "open  bonaire_top: final setup slack -14.2 ps at u_slice6/media_credit" in result.stdout
