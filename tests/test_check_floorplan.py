# ============================================================================
# test_check_floorplan.py : the slice floorplan check on small slices
# ============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "slice_floorplan"
CHECK = ROOT / "scripts" / "check_floorplan.py"

SRAM_WIDTH, SRAM_HEIGHT = 5.32, 11.2
COLUMN, HALO = 4.0, 0.5
ROW, FLOP_WIDTH = 0.27, 1.35
WIDTH, HEIGHT = 30.0, 33.48
CHAINS, BITS = 16, 576
CHANNEL_FLOPS = 240


def units(value):
    return round(value * 1000)


def slice_def(path, column_flops, extra=()):
    """Eight SRAMs in facing pairs, scan flops in the four columns and the
    channel, every flop on one of the 16 chains. column_flops gives the flops
    of the columns of ways 4 and 5, 6 and 7, 0 and 1, 2 and 3."""
    components = []
    flops = []

    # SRAMs and column flops
    columns = [(0.0, 0, 4), (0.0, 1, 6), (HEIGHT - SRAM_HEIGHT, 0, 0), (HEIGHT - SRAM_HEIGHT, 1, 2)]
    for (bottom, pair, way), count in zip(columns, column_flops):
        west = pair * (2 * SRAM_WIDTH + COLUMN)
        east = west + SRAM_WIDTH + COLUMN
        components.append((f"g_way[{way}].u_way/u_sram.u_macro", "fakeram_64x20", west, bottom, "FN"))
        components.append((f"g_way[{way + 1}].u_way/u_sram.u_macro", "fakeram_64x20", east, bottom, "N"))
        for index in range(count):
            x = west + SRAM_WIDTH + HALO + (index % 2) * FLOP_WIDTH
            flops.append((x, bottom + (index // 2) * ROW))

    # Channel flops, clear of the halos
    per_row = int(WIDTH // FLOP_WIDTH)
    for index in range(CHANNEL_FLOPS):
        flops.append(((index % per_row) * FLOP_WIDTH, 11.88 + (index // per_row) * ROW))
    for index, (x, y) in enumerate(flops):
        components.append((f"flop{index}", "SDFHx1_ASAP7_75t_R", x, y, "N"))
    components.extend(extra)

    # Pins
    pins = []
    for bit in range(BITS):
        x = 1.0 + 0.05 * bit
        pins.append((f"pt_in[{bit}]", "M5", x, HEIGHT))
        pins.append((f"pt_out[{bit}]", "M5", x, 0.0))
    for chain in range(CHAINS):
        pins.append((f"scan_in[{chain}]", "M4", WIDTH, 12.0 + 0.3 * chain))
        pins.append((f"scan_out[{chain}]", "M4", WIDTH, 12.1 + 0.3 * chain))
    pins += [("clk", "M4", WIDTH, 17.0), ("rst_n", "M4", WIDTH, 17.5), ("media_valid", "M4", 0.0, 17.0)]

    # Scan chains
    nets = []
    for chain in range(CHAINS):
        members = list(range(chain, len(flops), CHAINS))
        nets.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (f"flop{members[0]}", "SI")]))
        for here, following in zip(members, members[1:]):
            nets.append((f"chain{chain}_{here}", [(f"flop{here}", "QN"), (f"flop{following}", "SI")]))
        nets.append((f"scan_out[{chain}]", [(f"flop{members[-1]}", "QN"), ("PIN", f"scan_out[{chain}]")]))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN bonaire_slice ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {units(WIDTH)} {units(HEIGHT)} ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"- {name} {master} + PLACED ( {units(x)} {units(y)} ) {orient} ;"
              for name, master, x, y, orient in components]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    lines += [f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n  + LAYER {layer} ( -12 0 ) ( 12 100 )\n"
              f"  + PLACED ( {units(x)} {units(y)} ) N ;" for name, layer, x, y in pins]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"- {name} " + " ".join(f"( {inst} {term} )" for inst, term in terms) + " ;" for name, terms in nets]
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(path):
    return subprocess.run([sys.executable, str(CHECK), str(path), "--config", str(CASES / "config.mk"),
                           "--lef", str(CASES / "cells.lef")], capture_output=True, text=True, check=False)


def test_columns_under_the_limit_pass(tmp_path):
    result = run(slice_def(tmp_path / "slice.def", [40, 40, 40, 40]))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ok    way-unit columns             4 found" in result.stdout
    for ways in ("4 and 5", "6 and 7", "0 and 1", "2 and 3"):
        assert (f"ok    column ways {ways}          43.4% of 3.00 x 11.20 um less halos (14.6 um2 of cells), "
                "at most 63%") in result.stdout
    assert "PASSED: 24 checks" in result.stdout


def test_an_over_full_column_fails(tmp_path):
    result = run(slice_def(tmp_path / "slice.def", [40, 40, 80, 40]))
    assert result.returncode == 1
    assert ("FAIL  column ways 0 and 1          86.8% of 3.00 x 11.20 um less halos (29.2 um2 of cells), "
            "at most 63%") in result.stdout
    assert "ok    column ways 2 and 3          43.4%" in result.stdout
    assert "FAILED: 1 of 24 checks" in result.stdout


@pytest.mark.parametrize("count, verdict, density", [(58, "ok   ", "62.9%"), (60, "FAIL ", "65.1%")])
def test_the_limit_lies_between_58_and_60_flops(tmp_path, count, verdict, density):
    result = run(slice_def(tmp_path / "slice.def", [40, count, 40, 40]))
    assert f"{verdict} column ways 6 and 7          {density}" in result.stdout
    assert result.returncode == (0 if verdict == "ok   " else 1)


def test_a_flop_across_the_halo_edge_fails_and_counts_in_part(tmp_path):
    # 0.95 of its 1.35 um lie in the column's free area
    across = ("stray", "SDFHx1_ASAP7_75t_R", SRAM_WIDTH + 0.1, 5.0, "N")
    result = run(slice_def(tmp_path / "slice.def", [40, 40, 40, 40], [across]))
    assert result.returncode == 1
    assert "FAIL  macro keep-outs              1 cells inside a halo" in result.stdout
    assert "ok    column ways 4 and 5          44.2% of 3.00 x 11.20 um less halos (14.8 um2" in result.stdout


def test_a_cell_with_no_size_stops_the_check(tmp_path):
    unknown = ("spare", "BUFx2_ASAP7_75t_R", 20.0, 15.0, "N")
    result = run(slice_def(tmp_path / "slice.def", [40, 40, 40, 40], [unknown]))
    assert result.returncode == 1
    assert "no LEF size for BUFx2_ASAP7_75t_R" in result.stderr
    assert "PASSED" not in result.stdout
