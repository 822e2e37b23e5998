import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "port_budget"
SCRIPT = ROOT / "scripts" / "port_budget.py"


def run(command, env=None):
    # A missing tool fails the test, because a check that cannot run must never pass.
    assert shutil.which(command[0]), f"{command[0]} is not on the PATH"
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120,
                          env=None if env is None else {**os.environ, **env})


def judge(budgets=CASES / "budgets.toml", clock=CASES / "clock.rpt", figures=CASES):
    return run([sys.executable, str(SCRIPT), "--budgets", str(budgets), "--clock-report", str(clock),
                "--figures", str(figures)])


def assert_fails(result, line):
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert line in output, output


def copy_figures(tmp_path):
    folder = tmp_path / "figures"
    shutil.copytree(CASES, folder)
    return folder


# CASES WITHIN BUDGET
def test_passes_within_budget():
    result = judge()
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert "FAIL" not in output, output
    assert "PASS func SS u_engine3 input (*): at most 180 ps, worst 150.0 ps at rst_n (2 pins)" in output
    assert "NOTE shift SS u_engine0 output (*): at most 220 ps: no path reaches 1 pin in this mode" in output


# BUDGETS
def test_fails_on_budget_made_too_small(tmp_path):
    text = (CASES / "budgets.toml").read_text()
    assert "input_ns = [0.04, 0.18]" in text
    budgets = tmp_path / "budgets.toml"
    budgets.write_text(text.replace("input_ns = [0.04, 0.18]", "input_ns = [0.04, 0.14]"))
    assert_fails(judge(budgets=budgets),
                 "FAIL func SS u_engine0 input (*): at most 140 ps, worst 150.0 ps at rst_n; 1 of 2 pins outside (rst_n 1)")


def test_fails_on_hold_budget_made_too_small(tmp_path):
    text = (CASES / "budgets.toml").read_text()
    budgets = tmp_path / "budgets.toml"
    budgets.write_text(text.replace("output_ns = [0.0, 0.22]", "output_ns = [0.01, 0.22]"))
    assert_fails(judge(budgets=budgets), "FAIL func FF u_engine0 output (*): at least 10 ps, worst 5.0 ps at tile_credit[0]")


def test_fails_on_missing_budgets(tmp_path):
    assert_fails(judge(budgets=tmp_path / "absent.toml"), "FAIL budgets: cannot read")


def test_fails_on_port_without_budget(tmp_path):
    budgets = tmp_path / "budgets.toml"
    budgets.write_text((CASES / "budgets.toml").read_text().replace('name = ["*"]', 'name = ["tile_*"]'))
    assert_fails(judge(budgets=budgets), "FAIL func SS: no budget for input u_engine0/rst_n")


# ENGINE CLOCK
def test_fails_on_missing_clock_report(tmp_path):
    assert_fails(judge(clock=tmp_path / "absent.rpt"), "FAIL engine clock: cannot read")


def test_fails_on_unparsed_mean(tmp_path):
    clock = tmp_path / "clock.rpt"
    clock.write_text((CASES / "clock.rpt").read_text().replace("ff registers: mean 150.0", "ff registers: mean n/a"))
    assert_fails(judge(clock=clock), "FAIL engine clock: line not understood")


# FIGURES
def test_fails_on_missing_figures(tmp_path):
    figures = copy_figures(tmp_path)
    (figures / "shift_ff.txt").unlink()
    assert_fails(judge(figures=figures), "FAIL shift FF: cannot read")


def test_fails_on_unparsed_figure(tmp_path):
    figures = copy_figures(tmp_path)
    path = figures / "func_ss.txt"
    path.write_text(path.read_text().replace("input u_engine2/rst_n 620.00", "input u_engine2/rst_n 62O.00", 1))
    assert_fails(judge(figures=figures), "line 21 not understood: input u_engine2/rst_n 62O.00")


def test_fails_on_unfinished_figures(tmp_path):
    figures = copy_figures(tmp_path)
    path = figures / "func_ff.txt"
    path.write_text("".join(path.read_text().splitlines(keepends=True)[:-3]))
    assert_fails(judge(figures=figures), "func_ff.txt is incomplete (26 pins, end line None)")


def test_fails_on_pin_without_path_in_func(tmp_path):
    figures = copy_figures(tmp_path)
    path = figures / "func_ss.txt"
    path.write_text(path.read_text().replace("output u_engine1/sector_data[0] 1200.00", "output u_engine1/sector_data[0] none"))
    assert_fails(judge(figures=figures), "FAIL func SS u_engine1 output (*): at most 220 ps, worst 109.0 ps at "
                                         "tile_credit[0]; no path reaches 1 pin (sector_data[0])")


def test_fails_on_missing_engine(tmp_path):
    figures = copy_figures(tmp_path)
    path = figures / "func_ss.txt"
    kept = [line for line in path.read_text().splitlines() if "u_engine3" not in line]
    kept[-1] = f"end {sum(1 for line in kept if line.split()[0] in ('input', 'output', 'constant'))}"
    path.write_text("\n".join(kept) + "\n")
    assert_fails(judge(figures=figures), "FAIL func SS: clock taps of u_engine0, u_engine1, u_engine2")


# TIMING SESSION
def test_session_fails_on_missing_netlist(tmp_path):
    result = run(["sta", "-no_init", "-exit", str(ROOT / "scripts" / "port_budget.tcl")],
                 env={"MODE": "func", "CORNER": "ss", "BUDGET_NETLIST": str(tmp_path / "absent.v"),
                      "BUDGET_FIGURES": str(tmp_path / "func_ss.txt")})
    assert result.returncode != 0, result.stdout + result.stderr
    assert "port_budget: " + str(tmp_path / "absent.v") + " missing" in result.stdout, result.stdout + result.stderr
    assert not (tmp_path / "func_ss.txt").exists()
