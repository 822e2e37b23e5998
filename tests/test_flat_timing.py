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
           "FLAT_ENGINE_SPEF": str(CASES / "flat_engine.spef"), "FLAT_TOP_SPEF": str(CASES / "flat_top.spef")}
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
