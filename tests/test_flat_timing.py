import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"


def flat_timing(tmp_path, mode="func", corner="ss", **inputs):
    # A missing tool fails the test, because a check that cannot run must never pass.
    assert shutil.which("sta"), "sta is not on the PATH"
    env = {**os.environ, "MODE": mode, "CORNER": corner, "FLAT_WORK": str(tmp_path / "flat"),
           "FLAT_ENGINE_NETLIST": str(CASES / "flat_engine.v"), "FLAT_TOP_NETLIST": str(CASES / "flat_top.v"),
           "FLAT_ENGINE_SDC": str(CASES / "flat_engine.sdc"), "FLAT_SDC": str(CASES / "flat_top.sdc"),
           "FLAT_ENGINE_SPEF": str(CASES / "flat_engine.spef"), "FLAT_TOP_SPEF": str(CASES / "flat_top.spef"),
           "FLAT_TAP_NETS": "1", "FLAT_SPINE_TAPS": "8"}
    env.update({name: str(value) for name, value in inputs.items()})
    result = subprocess.run(["sta", "-no_init", "-exit", str(SCRIPT)], cwd=ROOT, env=env,
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def taps(output, tag):
    return {name: float(value) for name, value in re.findall(rf"^NOTE {tag} tap (\S+) ([\d.]+) ps at ", output, re.M)}


# CLEAN DESIGN
@pytest.mark.parametrize("mode, corner", [("func", "ss"), ("shift", "ff")])
def test_passes_clean_design(tmp_path, mode, corner):
    code, output = flat_timing(tmp_path, mode, corner)
    tag = f"{mode}_{corner}"
    assert code == 0, output
    assert "FAIL" not in output, output
    assert f"PASS {tag} parasitic annotation: 0 drivers with a load unannotated, 0 partly annotated" in output
    assert f"PASS {tag} tap arrival spread" in output
    assert "tap u_engine0 " in output and "at u_engine0/clk (read at u_engine0/" in output


def test_engine_taps_include_the_top_wire(tmp_path):
    # The engines' clk pins hang on the same net as the spine's registers, which are its other taps.
    # Without the top's wire the engines' loads would read the clock port's own arrival.
    code, output = flat_timing(tmp_path)
    arrivals = taps(output, "func_ss")
    spine = [f"{kind}_reg{index}" for kind in ("in", "out") for index in range(4)]
    assert sorted(arrivals) == sorted(spine + [f"u_engine{index}" for index in range(4)]), output
    assert all(arrivals[f"u_engine{index}"] >= arrivals[name] for index in range(4) for name in spine), output


# H-TREE CASE
# A small top with the H-tree's shape: a root, a column buffer for each side, a leaf buffer in
# front of every engine pin, and a tap buffer and a gate branch root beside the leaves. Every net
# is a star of 20 ohm branches, and the netlist and SPEF are written into the test's folder.
def tree_case(tmp_path, extra_leaf=False, east_gates=True):
    cells = []
    nets = {}

    def cell(name, master, pins):
        cells.append((name, master, pins))
        for pin, (net, direction) in pins.items():
            nets.setdefault(net, []).append((f"{name}:{pin}", direction, master))

    nets["clk"] = [("clk", "port_in", None)]
    cell("htree_root", "BUFx24_ASAP7_75t_L", {"A": ("clk", "I"), "Y": ("htree_bar", "O")})
    for side, engines in (("west", (0, 2)), ("east", (1, 3))):
        column = f"htree_column_{side}"
        cell(column, "BUFx24_ASAP7_75t_L", {"A": ("htree_bar", "I"), "Y": (column, "O")})
        for index in engines:
            leaf = f"htree_leaf_u_engine{index}"
            cell(leaf, "BUFx24_ASAP7_75t_L", {"A": (column, "I"), "Y": (leaf, "O")})
            pin_net = leaf
            if extra_leaf and index == 0:
                cell("hold_leaf", "BUFx4_ASAP7_75t_L", {"A": (leaf, "I"), "Y": ("hold_leaf_net", "O")})
                pin_net = "hold_leaf_net"
            cell(f"u_engine{index}", "czc_engine", {"clk": (pin_net, "I"), "tile_valid": (f"tile_valid[{index}]", "I"),
                                                   "sector_valid": (f"sector_valid[{index}]", "O")})
        spine = f"htree_spine_{side}"
        cell(spine, "BUFx24_ASAP7_75t_L", {"A": (column, "I"), "Y": (spine, "O")})
        gates = spine
        if east_gates or side == "west":
            gates = f"htree_spine_{side}_gates"
            cell(f"{gates}_root", "BUFx12_ASAP7_75t_L", {"A": (column, "I"), "Y": (gates, "O")})
        for index in engines:
            nets.setdefault(f"in_valid[{index}]", []).append((f"in_valid[{index}]", "port_in", None))
            nets.setdefault(f"out_valid[{index}]", []).append((f"out_valid[{index}]", "port_out", None))
            cell(f"in_reg{index}", "DFFHQNx1_ASAP7_75t_R", {"CLK": (spine, "I"), "D": (f"in_valid[{index}]", "I"),
                                                            "QN": (f"tile_valid[{index}]", "O")})
            cell(f"out_reg{index}", "DFFHQNx1_ASAP7_75t_R", {"CLK": (gates, "I"), "D": (f"sector_valid[{index}]", "I"),
                                                             "QN": (f"out_valid[{index}]", "O")})

    verilog = ["module chalet_zc (clk, in_valid, out_valid);", "  input clk;", "  input [3:0] in_valid;",
               "  output [3:0] out_valid;"]
    verilog += [f"  wire {net};" if "[" not in net else "" for net in sorted(nets) if net != "clk"
                and not net.startswith(("in_valid", "out_valid", "tile_valid", "sector_valid"))]
    verilog += ["  wire [3:0] tile_valid;", "  wire [3:0] sector_valid;"]
    for name, master, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, (net, _) in pins.items())
        verilog.append(f"  {master} {name} ({connections});")
    verilog.append("endmodule")
    (tmp_path / "tree_top.v").write_text("\n".join(line for line in verilog if line) + "\n")

    spef = ['*SPEF "ieee 1481-1999"', '*DESIGN "chalet_zc"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
            '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
            "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS", "clk I"]
    spef += [f"in_valid[{index}] I" for index in range(4)] + [f"out_valid[{index}] O" for index in range(4)]
    for net, members in nets.items():
        spef += ["", f"*D_NET {net} {0.002 * len(members):.3f}", "*CONN"]
        for node, direction, master in members:
            if master is None:
                spef.append(f"*P {node} {'I' if direction == 'port_in' else 'O'}")
            elif master == "czc_engine":
                spef.append(f"*I {node} {direction}")
            else:
                spef.append(f"*I {node} {direction} *D {master}")
        spef += ["*CAP", f"1 {net}:1 {0.002 * len(members):.3f}", "*RES"]
        spef += [f"{number} {net}:1 {node} 20" for number, (node, _, _) in enumerate(members, 1)]
        spef.append("*END")
    (tmp_path / "tree_top.spef").write_text("\n".join(spef) + "\n")
    return {"FLAT_TOP_NETLIST": tmp_path / "tree_top.v", "FLAT_TOP_SPEF": tmp_path / "tree_top.spef",
            "FLAT_TAP_NETS": 2, "FLAT_SPINE_TAPS": 4}


def test_tree_taps_are_the_buffers_on_the_column_nets(tmp_path):
    code, output = flat_timing(tmp_path, **tree_case(tmp_path))
    assert "PASS func_ss H-tree taps: 4 spine taps on 2 tap nets" in output, output
    arrivals = taps(output, "func_ss")
    assert sorted(arrivals) == sorted(["htree_spine_east", "htree_spine_east_gates_root", "htree_spine_west",
                                       "htree_spine_west_gates_root"] + [f"u_engine{index}" for index in range(4)]), output
    assert "tap htree_spine_west " in output and "at htree_spine_west/Y" in output, output


def test_tree_taps_found_past_a_buffer_on_a_leaf_net(tmp_path):
    code, output = flat_timing(tmp_path, **tree_case(tmp_path, extra_leaf=True))
    assert "PASS func_ss H-tree taps: 4 spine taps on 2 tap nets" in output, output


def test_fails_on_a_missing_spine_tap(tmp_path):
    code, output = flat_timing(tmp_path, **tree_case(tmp_path, east_gates=False))
    assert code != 0, output
    assert "FAIL func_ss H-tree taps: 3 spine taps on 2 tap nets" in output, output


def test_port_delays_count_from_a_spine_register(tmp_path):
    # Half of the registers are the engines' and arrive later, so a mean over all of them picks an
    # engine register. The top's sign-off sees the spine's alone.
    code, output = flat_timing(tmp_path)
    report = (tmp_path / "flat" / "func_ss_port_reference.rpt").read_text()
    launch = report.split("input external delay")[0]
    clock_pins = [line.split()[-2] for line in launch.splitlines() if re.search(r"/CLK \(", line)]
    assert clock_pins, report
    assert not clock_pins[-1].startswith("u_engine"), report


# BAD PARASITICS
def test_fails_truncated_engine_spef(tmp_path):
    text = (CASES / "flat_engine.spef").read_text()
    spef = tmp_path / "truncated.spef"
    spef.write_text(text[:text.index("*D_NET tile_valid")])
    code, output = flat_timing(tmp_path, FLAT_ENGINE_SPEF=spef)
    assert code != 0, output
    assert "FAIL func_ss parasitic annotation: 4 drivers with a load unannotated, 8 partly annotated" in output


def test_fails_engine_spef_cut_inside_a_net(tmp_path):
    lines = (CASES / "flat_engine.spef").read_text().splitlines(keepends=True)
    spef = tmp_path / "cut.spef"
    spef.write_text("".join(lines[:-5]))
    code, output = flat_timing(tmp_path, FLAT_ENGINE_SPEF=spef)
    assert code != 0, output
    assert f"FAIL func_ss parasitics not read: {spef} under u_engine0 (" in output


def test_fails_top_spef_read_as_engine_spef(tmp_path):
    code, output = flat_timing(tmp_path, FLAT_ENGINE_SPEF=CASES / "flat_top.spef")
    assert code != 0, output
    assert "under u_engine0 (not a SPEF of czc_engine)" in output


def test_fails_missing_top_spef(tmp_path):
    code, output = flat_timing(tmp_path, FLAT_TOP_SPEF=tmp_path / "absent.spef")
    assert code != 0, output
    assert f"FAIL func_ss parasitics not read: {tmp_path / 'absent.spef'} (missing)" in output
