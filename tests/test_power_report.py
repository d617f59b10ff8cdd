# ============================================================================
# test_power_report.py : power script on a tiny gated netlist
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "power"
SCRIPT = ROOT / "scripts" / "power_report.py"
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBS = [LIB_DIR / "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
        LIB_DIR / "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
        LIB_DIR / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"]

sys.path.insert(0, str(ROOT / "scripts"))
import power_report  # noqa: E402

PERIOD = 714
BENCH_CODES = {"clk": "K", "rst_n": "R"}
NETS = ["clk", "rst_n", "scan_en", "a", "y", "en", "gclk", "gclk_buf", "q1", "n1", "d2", "q2"]


# ----------------------------------------------------------------------------
# Value dump of the tiny case
# ----------------------------------------------------------------------------
def write_vcd(path, cycles=30, idle_from=21, drop=(), extra_line=None, top=False, stretch=None, request=None,
              high=()):
    """Bench and netlist values in the order the slice bench gives them: the
    bench acts at each falling edge, the flops at each rising edge. Input a
    toggles every cycle until idle_from and then stays high, so the clock
    gate closes. Nets in drop are left out of the dump. With top, the dump is
    that of tiny_top, whose two tiny instances follow a alike, and the bench
    raises idle_stretch in the cycles of stretch and req in cycle request.
    Nets in high are added to the slice's dump, held at 1."""
    if top:
        scopes = [("dut", {"clk": "clk", "rst_n": "rst_n", "scan_en": "scan_en", "a": "a", "a_buf": "a",
                           "req": "req", "busy": "req", "y0": "y", "y1": "y"}),
                  ("u_tiny0", dict({name: name for name in NETS}, a="a")),
                  ("u_tiny1", {name: name for name in NETS})]
        bench, running = "top_tb", "ready_rose"
    else:
        scopes = [("dut", dict({name: name for name in NETS}, **{name: "one" for name in high}))]
        bench, running = "slice_tb", "first_credit_seen"
    codes = {}
    lines = ["$timescale 1 ps $end", f"$scope module {bench} $end", "$var reg 1 K clk $end",
             "$var reg 1 R rst_n $end"]
    for depth, (scope, nets) in enumerate(scopes):
        lines.append(f"$scope module {scope} $end")
        for name, source in nets.items():
            if name not in drop:
                code = f"n{sum(len(listed) for listed in codes.values())}"
                codes.setdefault(source, []).append(code)
                lines.append(f"$var wire 1 {code} {name} $end")
        if depth == 0 and len(scopes) == 1:
            lines.append("$upscope $end")
        elif depth > 0:
            lines.append("$upscope $end")
    if len(scopes) > 1:
        lines.append("$upscope $end")
    lines += ["$var reg 64 C cycle [63:0] $end", f"$var reg 1 F {running} $end",
              "$var integer 32 Q sram_calm_cycles [31:0] $end"]
    if stretch:
        lines.append("$var reg 1 S idle_stretch $end")
    lines += ["$upscope $end", "$enddefinitions $end"]

    values = {name: "x" for name in NETS + ["req"]}
    values.update(clk="0", rst_n="0", scan_en="0", a="0", req="0", one="1")
    lines += ["#0", "$dumpvars", "0K", "0R"]
    lines += [f"{value}{code}" for name, value in values.items() for code in codes.get(name, [])]
    lines += ["b0 C", "0F", "b0 Q"] + (["0S"] if stretch else []) + ["$end"]
    invert = {"0": "1", "1": "0", "x": "x"}

    def change(name, value):
        if values[name] != value:
            values[name] = value
            lines.extend(f"{value}{code}" for code in codes.get(name, []))
            if name in BENCH_CODES:
                lines.append(f"{value}{BENCH_CODES[name]}")

    def settle():
        q1, reset = values["q1"], values["rst_n"]
        change("n1", invert[q1])
        change("d2", invert[q1])
        change("en", "1" if q1 == reset == "1" else ("0" if "0" in (q1, reset) else "x"))
        change("y", values["q2"])

    for cycle in range(1, cycles + 1):
        # rising edge: the gate passes the enable it held while the clock was low
        lines.append(f"#{cycle * PERIOD - PERIOD // 2}")
        gate, d2, a = values["en"] == "1", values["d2"], values["a"]
        change("clk", "1")
        change("gclk", "1" if gate else "0")
        change("gclk_buf", values["gclk"])
        change("q1", invert[a])
        if gate:
            change("q2", invert[d2])
        settle()

        # falling edge: bench step
        lines.append(f"#{cycle * PERIOD}")
        calm = max(0, cycle - idle_from + 12) if cycle >= 10 else 0
        lines += [f"b{cycle:b} C", f"{1 if cycle >= 6 else 0}F", f"b{calm:b} Q"]
        if stretch:
            lines.append(f"{1 if stretch[0] <= cycle <= stretch[1] else 0}S")
        change("clk", "0")
        change("gclk", "0")
        change("gclk_buf", "0")
        change("rst_n", "1" if cycle >= 4 else "0")
        change("a", str(cycle % 2) if cycle < idle_from else "1")
        change("req", "1" if cycle == request else "0")
        settle()
        if extra_line and cycle == 8:
            lines.append(extra_line)
    Path(path).write_text("\n".join(lines) + "\n")


def run(tmp_path, vcd, *extra, netlist=CASE / "tiny.v", spef=CASE / "tiny.spef"):
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--spef", str(spef),
               "--sdc", str(CASE / "tiny.sdc"), "--vcd", str(vcd), "--out", str(tmp_path / "out"),
               "--threads", "1", "--timeout", "60"]
    for lib in LIBS:
        command += ["--lib", str(lib)]
    return subprocess.run(command + list(extra), capture_output=True, text=True, timeout=120)


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
def test_windows_and_toggles(tmp_path):
    write_vcd(tmp_path / "tiny.vcd")
    dump = power_report.Dump(tmp_path / "tiny.vcd", "slice_tb", "slice_tb.dut", 12)
    dump.read()
    workload, idle = dump.windows
    assert (workload.cycles, workload.first_cycle, workload.last_cycle) == (24, 6, 29)
    assert (idle.cycles, idle.first_cycle, idle.last_cycle, idle.stretches) == (9, 21, 29, 1)
    assert workload.elapsed == 24 * PERIOD and idle.elapsed == 9 * PERIOD

    def toggles(net, window):
        return dump.toggles[window][dump.net_slot[net]]

    assert toggles("clk", 0) == 48 and toggles("clk", 1) == 18
    assert dump.high[0][dump.net_slot["clk"]] == 24 * PERIOD // 2
    assert toggles("a", 0) == 16 and toggles("a", 1) == 1
    assert toggles("gclk", 1) == 2 and toggles("gclk", 0) >= 14


def test_good_case(tmp_path):
    write_vcd(tmp_path / "tiny.vcd")
    result = run(tmp_path, tmp_path / "tiny.vcd")
    assert result.returncode == 0, result.stderr + result.stdout
    assert "idle share 37.5%" in result.stdout
    counts = dict(re.findall(r"^(SRAMs|flops|clock gates|clock tree|hold buffers|other logic) +(\d+) ",
                             result.stdout, re.M))
    assert counts == {"SRAMs": "0", "flops": "2", "clock gates": "1", "clock tree": "1",
                      "hold buffers": "1", "other logic": "3"}

    # The gated branch must lose its power while the gate is closed.
    power = {}
    for window in ("workload", "idle"):
        table = power_report.read_instances(tmp_path / "out" / window / "instances.tsv")
        power[window] = {name: figures[3] for name, (_, _, _, figures) in table.items()}
    assert power["idle"]["clkbuf_0"] < 0.5 * power["workload"]["clkbuf_0"]
    assert power["idle"]["flop_2"] < power["workload"]["flop_2"]


def test_missing_input_fails(tmp_path):
    write_vcd(tmp_path / "tiny.vcd")
    result = run(tmp_path, tmp_path / "tiny.vcd", spef=tmp_path / "none.spef")
    assert result.returncode == 1
    assert "no such file" in result.stderr


def test_unparsed_line_fails(tmp_path):
    write_vcd(tmp_path / "tiny.vcd", extra_line="this is no value change")
    result = run(tmp_path, tmp_path / "tiny.vcd")
    assert result.returncode == 1
    assert "cannot read 'this is no value change'" in result.stderr


def test_empty_idle_window_fails(tmp_path):
    write_vcd(tmp_path / "tiny.vcd", idle_from=40)
    result = run(tmp_path, tmp_path / "tiny.vcd")
    assert result.returncode == 1
    assert "the idle window is empty" in result.stderr


def test_nets_without_activity_fail(tmp_path):
    write_vcd(tmp_path / "tiny.vcd", drop=("n1",))
    result = run(tmp_path, tmp_path / "tiny.vcd")
    assert result.returncode == 1
    assert "driven nets" in result.stderr and "have no activity" in result.stderr


def test_instance_without_power_fails(tmp_path):
    netlist = (CASE / "tiny.v").read_text().replace(
        "endmodule", " fakeram_256x128 u_macro ();\nendmodule")
    (tmp_path / "tiny.v").write_text(netlist)
    write_vcd(tmp_path / "tiny.vcd")
    result = run(tmp_path, tmp_path / "tiny.vcd", netlist=tmp_path / "tiny.v")
    assert result.returncode == 1
    assert "instance u_macro (fakeram_256x128) has no power figure" in result.stderr


def test_zero_figure_taken_only_where_nets_hold_still(tmp_path):
    netlist = (CASE / "tiny.v").read_text().replace(
        "endmodule", " wire held;\n INVx1_ASAP7_75t_R still_inv (.A(scan_en), .Y(held));\nendmodule")
    (tmp_path / "tiny.v").write_text(netlist)
    write_vcd(tmp_path / "tiny.vcd", high=("held",))
    dump = power_report.Dump(tmp_path / "tiny.vcd", "slice_tb", "slice_tb.dut", 12)
    dump.read()
    design = power_report.reader.read_verilog(str(tmp_path / "tiny.v"))
    zero = [0.0, 0.0, 0.0, 0.0]
    rows = {"still_inv": ("INVx1_ASAP7_75t_R", False, False, zero),
            "inv_1": ("INVx1_ASAP7_75t_R", False, False, zero),
            "flop_2": ("DFFHQNx1_ASAP7_75t_R", True, False, [1e-6, 0.0, 1e-10, 1e-6])}
    assert power_report.still_instances(design, dump, 0, rows) == {"still_inv"}


# ----------------------------------------------------------------------------
# Top with partitions and an idle stretch
# ----------------------------------------------------------------------------
TOP_ARGUMENTS = ["--block", f"{CASE / 'tiny.v'}={CASE / 'tiny.spef'}", "--bench-scope", "top_tb",
                 "--dut-scope", "top_tb.dut", "--running", "ready_rose", "--idle-signal", "idle_stretch",
                 "--idle-low", "req"]


def run_top(tmp_path, *extra, **vcd):
    write_vcd(tmp_path / "top.vcd", top=True, **vcd)
    return run(tmp_path, tmp_path / "top.vcd", *TOP_ARGUMENTS, *extra, netlist=CASE / "tiny_top.v",
               spef=CASE / "tiny_top.spef")


def test_top_stretch_and_levels(tmp_path):
    result = run_top(tmp_path, "--min-idle-cycles", "9", stretch=(21, 30))
    assert result.returncode == 0, result.stderr + result.stdout
    windows = dict(re.findall(r"^(workload|idle) +(\d+ +\d+ +\d+ +\d+ +\d+) ", result.stdout, re.M))
    assert windows["workload"].split() == ["15", "6", "20", "1", "15"]
    assert windows["idle"].split() == ["9", "21", "29", "1", "9"]
    levels = dict(re.findall(r"^(own cells|u_tiny0|u_tiny1) +(\d+) ", result.stdout, re.M))
    assert levels == {"own cells": "2", "u_tiny0": "8", "u_tiny1": "8"}
    counts = dict(re.findall(r"^(flops|clock gates|clock tree|hold buffers|other logic) +(\d+) ", result.stdout, re.M))
    assert counts == {"flops": "4", "clock gates": "2", "clock tree": "2", "hold buffers": "2", "other logic": "8"}

    # Each partition's gated branch loses its power in the stretch.
    power = {}
    for window in ("workload", "idle"):
        table = power_report.read_instances(tmp_path / "out" / window / "instances.tsv")
        power[window] = {name: figures[3] for name, (_, _, _, figures) in table.items()}
    for instance in ("u_tiny0", "u_tiny1"):
        assert power["idle"][f"{instance}/clkbuf_0"] < 0.5 * power["workload"][f"{instance}/clkbuf_0"]
        assert power["idle"][f"{instance}/flop_1"] < power["workload"][f"{instance}/flop_1"]


def test_top_short_stretch_fails(tmp_path):
    result = run_top(tmp_path, "--min-idle-cycles", "10", stretch=(24, 30))
    assert result.returncode == 1
    assert "the longest idle stretch holds 6 cycles; at least 10 must" in result.stderr


def test_top_request_in_stretch_fails(tmp_path):
    result = run_top(tmp_path, stretch=(21, 30), request=25)
    assert result.returncode == 1
    assert "req is not 0 all through the idle window" in result.stderr


def test_top_partition_nets_without_activity_fail(tmp_path):
    result = run_top(tmp_path, stretch=(21, 30), drop=("gclk_buf",))
    assert result.returncode == 1
    assert "have no activity, such as u_tiny" in result.stderr


# ----------------------------------------------------------------------------
# Comparison with the reference
# ----------------------------------------------------------------------------
def write_summary(path, workload, idle):
    path.write_text(f"workload total {workload} mW (timer's own total {workload} mW)\n"
                    f"idle total {idle} mW (timer's own total {idle} mW)\n")
    return str(path)


def test_compare_passes_half_idle(tmp_path):
    import power_compare
    reference = write_summary(tmp_path / "ref.txt", 67.0, 66.9)
    summary = write_summary(tmp_path / "new.txt", 55.0, 30.0)
    assert power_compare.main(["--reference", reference, "--summary", summary, "--workload-max", "60.3"]) == 0


def test_compare_fails_idle_above_half(tmp_path):
    import power_compare
    reference = write_summary(tmp_path / "ref.txt", 67.0, 66.9)
    summary = write_summary(tmp_path / "new.txt", 55.0, 34.0)
    assert power_compare.main(["--reference", reference, "--summary", summary]) == 1


def test_compare_fails_on_missing_total(tmp_path):
    import power_compare
    reference = write_summary(tmp_path / "ref.txt", 67.0, 66.9)
    broken = tmp_path / "broken.txt"
    broken.write_text("workload total 55.0 mW\n")
    assert power_compare.main(["--reference", reference, "--summary", str(broken)]) == 1
