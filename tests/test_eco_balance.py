# ============================================================================
# test_eco_balance.py : OR chains of a change list rebuilt as trees
# ============================================================================

import itertools
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import eco_balance  # noqa: E402


def chain(length):
    lines = []
    previous = "_00001_"
    for index in range(length):
        net = "eco1_out" if index == length - 1 else f"eco1_n{index}"
        lines += [["cell", f"eco1_u{index}", "OR3x1_ASAP7_75t_SL"],
                  ["pin", f"eco1_u{index}", "A", previous],
                  ["pin", f"eco1_u{index}", "B", f"_1{index:04d}_"],
                  ["pin", f"eco1_u{index}", "C", f"_2{index:04d}_"],
                  ["pin", f"eco1_u{index}", "Y", net]]
        previous = net
    lines.append(["pin", "_09999_", "A", "eco1_out"])
    return lines


def evaluate(lines, values):
    gates = {fields[1]: {} for fields in lines if fields[0] == "cell"}
    for fields in lines:
        if fields[0] == "pin" and fields[1] in gates:
            gates[fields[1]][fields[2]] = fields[3]
    nets = dict(values)
    while "eco1_out" not in nets:
        for pins in gates.values():
            inputs = [net for pin, net in pins.items() if pin != "Y"]
            if pins["Y"] not in nets and all(net in nets for net in inputs):
                nets[pins["Y"]] = any(nets[net] for net in inputs)
    return nets["eco1_out"]


def depth(lines, net="eco1_out"):
    for fields in lines:
        if fields[0] == "pin" and fields[2] == "Y" and fields[3] == net:
            inputs = [other[3] for other in lines
                      if other[0] == "pin" and other[1] == fields[1] and other[2] != "Y"]
            return 1 + max(depth(lines, name) for name in inputs)
    return 0


def test_chain_becomes_shallow_tree_with_same_function():
    before = chain(6)
    after = eco_balance.balance(before, "eco1")
    assert depth(before) == 6
    assert depth(after) == 2
    leaves = sorted({fields[3] for fields in before if fields[0] == "pin" and fields[3].startswith("_")
                     and fields[1].startswith("eco1")})
    for bits in itertools.product([False, True], repeat=len(leaves)):
        if sum(bits) > 1:
            continue
        values = dict(zip(leaves, bits))
        assert evaluate(before, values) == evaluate(after, values)


def test_tapped_net_keeps_a_driver_of_the_same_function():
    before = chain(6)
    before.append(["pin", "_08888_", "A", "eco1_n1"])
    after = eco_balance.balance(before, "eco1")
    drivers = [fields[1] for fields in after if fields[0] == "pin" and fields[2:] == ["Y", "eco1_n1"]]
    assert len(drivers) == 1 and not drivers[0].startswith("eco1_u")
    assert depth(after) <= 3
    leaves = sorted({fields[3] for fields in before if fields[0] == "pin" and fields[3].startswith("_")
                     and fields[1].startswith("eco1")})
    for one in leaves:
        values = {leaf: leaf == one for leaf in leaves}
        assert evaluate(before, values) == evaluate(after, values)


def test_unreadable_line_fails(tmp_path):
    path = tmp_path / "change.txt"
    path.write_text("cell\teco1_u0\n")
    assert eco_balance.main([str(path)]) == 1
