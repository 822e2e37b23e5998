import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
OPENROAD_PY = ["openroad", "-no_init", "-no_splash", "-python", "-exit"]


def run(command, env=None, timeout=120):
    # A missing tool fails the test, because a check that cannot run must never pass.
    assert shutil.which(command[0]), f"{command[0]} is not on the PATH"
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                          env=None if env is None else {**os.environ, **env})


def assert_fails(result, line):
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert line in output, output


def assert_passes(result):
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert "FAIL" not in output, output


# SCAN SHIFT
def scan_shift(tmp_path, netlist, chains):
    return run([sys.executable, str(SCRIPTS / "scan_shift.py"), "--netlist", str(netlist), "--chains", str(chains),
                "--work", str(tmp_path / "scan"), "--pattern", "32"])


def test_scan_shift_passes_intact_chains(tmp_path):
    result = scan_shift(tmp_path, CASES / "scan_engine.v", CASES / "scan_chains.rpt")
    assert_passes(result)
    assert "scan shift: 8 of 8 chains pass" in result.stdout


def test_scan_shift_fails_crossed_chain(tmp_path):
    text = (CASES / "scan_engine.v").read_text()
    assert ".SI(chain6_2)" in text
    netlist = tmp_path / "crossed.v"
    netlist.write_text(text.replace(".SI(chain6_2)", ".SI(chain5_2)"))
    assert_fails(scan_shift(tmp_path, netlist, CASES / "scan_chains.rpt"), "chain 6: 7 flops, inverting, FAIL")


def test_scan_shift_fails_short_chain_report(tmp_path):
    chains = tmp_path / "chains.rpt"
    chains.write_text("".join((CASES / "scan_chains.rpt").read_text().splitlines(keepends=True)[:-1]))
    assert_fails(scan_shift(tmp_path, CASES / "scan_engine.v", chains), "FAIL scan shift: chain report lists chains")


def test_scan_shift_fails_missing_netlist(tmp_path):
    assert_fails(scan_shift(tmp_path, tmp_path / "absent.v", CASES / "scan_chains.rpt"), "FAIL scan shift: missing")


def top_scan_shift(tmp_path, netlist=CASES / "scan_top.v", engine_chains=CASES / "scan_chains.rpt"):
    return run([sys.executable, str(SCRIPTS / "scan_shift.py"), "--top", "chalet_zc", "--netlist", str(netlist),
                "--chains", str(CASES / "scan_top_chains.rpt"), "--engine-netlist", str(CASES / "scan_engine.v"),
                "--engine-chains", str(engine_chains), "--work", str(tmp_path / "scan"), "--pattern", "32"])


def test_top_scan_shift_passes_every_chain(tmp_path):
    result = top_scan_shift(tmp_path)
    assert_passes(result)
    assert "scan shift: 36 of 36 chains pass" in result.stdout
    assert "chain 13: u_engine1 chain 5, 6 flops, 2 cells in and 2 out with 1 inverter, inverting, pass" in result.stdout


def test_top_scan_shift_fails_crossed_engine_nets(tmp_path):
    result = run([sys.executable, str(SCRIPTS / "scan_shift_crossed.py"), "--netlist", str(CASES / "scan_top.v"),
                  "--chains", str(CASES / "scan_top_chains.rpt"), "--engine-netlist", str(CASES / "scan_engine.v"),
                  "--engine-chains", str(CASES / "scan_chains.rpt"), "--work", str(tmp_path / "crossed"),
                  "--pattern", "32"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_in[3] reaches u_engine0 scan_in[4], not u_engine0 scan_in[3]" in result.stdout
    assert "scan shift: 34 of 36 chains pass" in result.stdout


def test_top_scan_shift_fails_open_repeater(tmp_path):
    text = (CASES / "scan_top.v").read_text()
    assert ".A(net117)" in text
    netlist = tmp_path / "open.v"
    netlist.write_text(text.replace(".A(net117)", ".A()"))
    result = top_scan_shift(tmp_path, netlist)
    assert_fails(result, "chain 17: u_engine2 chain 1, 2 flops, 1 cells in and 2 out, upright, FAIL")
    assert "X or Z" in result.stdout


def test_top_scan_shift_fails_wrong_engine_length(tmp_path):
    chains = tmp_path / "chains.rpt"
    chains.write_text((CASES / "scan_chains.rpt").read_text().replace("    6      7        70       yes",
                                                                       "    6      9        70       yes"))
    result = top_scan_shift(tmp_path, engine_chains=chains)
    assert_fails(result, "scan shift: 32 of 36 chains pass")
    for bit in (6, 14, 22, 30):
        assert f"chain {bit}: u_engine{bit // 8} chain 6, 9 flops" in result.stdout


def test_top_scan_shift_fails_missing_engine_netlist(tmp_path):
    result = run([sys.executable, str(SCRIPTS / "scan_shift.py"), "--top", "chalet_zc",
                  "--netlist", str(CASES / "scan_top.v"), "--chains", str(CASES / "scan_top_chains.rpt"),
                  "--engine-netlist", str(tmp_path / "absent.v"), "--engine-chains", str(CASES / "scan_chains.rpt"),
                  "--work", str(tmp_path / "scan")])
    assert_fails(result, "FAIL scan shift: missing")


# FOUR-STATE RESET
def reset_fourstate(tmp_path, engine):
    return run([sys.executable, str(SCRIPTS / "reset_fourstate.py"), "--top-netlist", str(CASES / "reset_top.v"),
                "--engine-netlist", str(engine), "--work", str(tmp_path / "reset")])


def test_reset_passes_known_controls(tmp_path):
    result = reset_fourstate(tmp_path, CASES / "reset_engine.v")
    assert_passes(result)
    assert "13 of 13 checks" in result.stdout


def test_reset_fails_unknown_sector_valid(tmp_path):
    result = reset_fourstate(tmp_path, CASES / "reset_engine_unknown.v")
    assert_fails(result, "FAIL idle u_engineN.sector_valid: X or Z")


def test_reset_fails_missing_netlist(tmp_path):
    assert_fails(reset_fourstate(tmp_path, tmp_path / "absent.v"), "FAIL netlist")


# DATABASES
# The layouts are hand-written DEF on the kit's LEF, turned into databases once per session.
BUILD_DATABASES = """
import sys
import odb

kit, block = sys.argv[1:3]
for source, target in zip(sys.argv[3::2], sys.argv[4::2]):
    database = odb.dbDatabase.create()
    odb.read_lef(database, kit + "/asap7_tech_1x_201209.lef")
    for flavour in ("R", "L", "SL"):
        odb.read_lef(database, kit + f"/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    odb.read_lef(database, block)
    odb.read_def(database.getTech(), source)
    odb.write_db(database, target)
"""


@pytest.fixture(scope="module")
def databases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("databases")
    script = folder / "build_databases.py"
    script.write_text(BUILD_DATABASES)
    names = ["floorplan_engine_square", "cell_mix_engine", "cell_mix_engine_slvt", "cell_mix_top"]
    pairs = []
    for name in names:
        pairs += [str(CASES / f"{name}.def"), str(folder / f"{name}.odb")]
    result = run(OPENROAD_PY + [str(script), str(LEF), str(CASES / "cell_mix_engine.lef")] + pairs)
    assert result.returncode == 0, result.stdout + result.stderr
    for name in names:
        assert (folder / f"{name}.odb").is_file(), result.stdout + result.stderr
    return folder


# FLOORPLAN
def check_floorplan(level, database, settings):
    return run(OPENROAD_PY + [str(SCRIPTS / "check_floorplan.py"), level, str(database), "--settings"]
               + [str(path) for path in settings])


ENGINE_SETTINGS = [ROOT / "flow/czc_engine/config.mk", ROOT / "flow/common/settings.mk"]


def test_floorplan_fails_square_engine(databases):
    result = check_floorplan("czc_engine", databases / "floorplan_engine_square.odb", ENGINE_SETTINGS)
    assert_fails(result, "FAIL aspect: 20.00 x 20.00 um, 1.00:1")
    assert "FAIL pin_side" in result.stdout
    assert "FAIL metadata_place" in result.stdout


def test_floorplan_fails_top_without_engines(databases):
    result = check_floorplan("chalet_zc", databases / "floorplan_engine_square.odb",
                             [ROOT / "flow/chalet_zc/top.mk", ROOT / "flow/common/settings.mk"])
    assert_fails(result, "FAIL engine_count")
    assert "FAIL channels: needs all four engines" in result.stdout
    assert "FAIL pin_layers: west and east pins on []" in result.stdout


def test_floorplan_fails_missing_database(tmp_path):
    result = check_floorplan("czc_engine", tmp_path / "absent.odb", ENGINE_SETTINGS)
    assert_fails(result, "FAIL inputs: missing")


def test_floorplan_fails_missing_settings(databases, tmp_path):
    result = check_floorplan("czc_engine", databases / "floorplan_engine_square.odb", [tmp_path / "absent.mk"])
    assert_fails(result, "FAIL inputs: missing")


# CELL MIX
def cell_mix(engine, top):
    return run(OPENROAD_PY + [str(SCRIPTS / "cell_mix.py"), "--engine", str(engine), "--top", str(top)])


def test_cell_mix_passes_lvt_engine(databases):
    result = cell_mix(databases / "cell_mix_engine.odb", databases / "cell_mix_top.odb")
    assert_passes(result)
    assert "PASS SLVT cells 4 of 54" in result.stdout


def test_cell_mix_fails_slvt_engine(databases):
    result = cell_mix(databases / "cell_mix_engine_slvt.odb", databases / "cell_mix_top.odb")
    assert_fails(result, "FAIL SLVT cells 28 of 46")
    assert "FAIL hold buffer area" in result.stdout


def test_cell_mix_fails_missing_database(databases, tmp_path):
    result = cell_mix(tmp_path / "absent.odb", databases / "cell_mix_top.odb")
    assert_fails(result, "FAIL database")


# IR TOTAL
def ir_total(tmp_path, engine, top):
    paths = []
    for name, report in (("engine", engine), ("top", top)):
        path = tmp_path / f"{name}.json"
        if report is not None:
            path.write_text(json.dumps(report))
        paths.append(str(path))
    return run([sys.executable, str(SCRIPTS / "ir_total.py"), "--engine-report", paths[0], "--top-report", paths[1]])


def report(drop, status="pass"):
    return {"verdict": "PASS", "figures": {},
            "checks": {"ir": {"status": status, "figures": {"ir_drop_pct": {"value": drop}}}}}


def test_ir_total_passes_within_budget(tmp_path):
    assert_passes(ir_total(tmp_path, {"verdict": "PASS", "figures": {"ir_drop_pct": 0.23}}, report(2.5)))


def test_ir_total_fails_over_budget(tmp_path):
    result = ir_total(tmp_path, report(0.5), report(2.6))
    assert_fails(result, "FAIL engine 0.500% plus top 2.600% = 3.100% (limit 3.0%)")


def test_ir_total_fails_without_figure(tmp_path):
    result = ir_total(tmp_path, report(0.5), {"verdict": "PARTIAL", "figures": {}, "checks": {}})
    assert_fails(result, "FAIL chalet_zc: no ir_drop_pct")


def test_ir_total_fails_on_unfinished_check(tmp_path):
    result = ir_total(tmp_path, report(0.5), report(1.0, status="error"))
    assert_fails(result, "did not run to the end")


def test_ir_total_fails_on_zero_drop(tmp_path):
    assert_fails(ir_total(tmp_path, report(0.0), report(1.0)), "FAIL czc_engine: ir_drop_pct is 0")


def test_ir_total_fails_missing_report(tmp_path):
    assert_fails(ir_total(tmp_path, report(0.5), None), "FAIL chalet_zc: cannot read")


# FLAT TIMING
# Run as make flat-timing runs it, one mode and corner, with every input pointed away from build/.
def flat_timing(tmp_path, **inputs):
    env = {"MODE": "func", "CORNER": "ss", "FLAT_WORK": str(tmp_path / "flat"),
           "FLAT_ENGINE_NETLIST": str(CASES / "flat_engine.v"), "FLAT_TOP_NETLIST": str(CASES / "flat_top.v"),
           "FLAT_ENGINE_SDC": str(CASES / "flat_engine.sdc"), "FLAT_SDC": str(CASES / "flat_engine.sdc"),
           "FLAT_ENGINE_SPEF": str(tmp_path / "absent.spef"), "FLAT_TOP_SPEF": str(tmp_path / "absent.spef")}
    env.update({name: str(value) for name, value in inputs.items()})
    return run(["sta", "-no_init", "-exit", str(SCRIPTS / "flat_timing.tcl")], env=env)


def test_flat_timing_fails_missing_netlist(tmp_path):
    result = flat_timing(tmp_path, FLAT_TOP_NETLIST=tmp_path / "absent.v")
    assert_fails(result, "FAIL func_ss input")


def test_flat_timing_fails_without_clock(tmp_path):
    # The engine SDC holds no clock, so used as the top SDC it leaves every path unconstrained.
    result = flat_timing(tmp_path)
    assert_fails(result, "FAIL func_ss setup WNS: no constrained path")
    assert "FAIL func_ss clock arrivals: 16 of 16 flop clock pins reach no clock" in result.stdout
    assert "PASS func_ss clock insertion" not in result.stdout


# H-TREE LAYERS
@pytest.fixture(scope="module")
def tree_databases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("htree")
    text = (CASES / "htree_top.def").read_text()
    bar = "NEW M6 ( 10200 20300 ) ( 40100 * ) ;"
    assert bar in text
    variants = {"intact": text,
                "low_bar": text.replace(bar, bar[:-2] + "\n    NEW M4 ( 20000 20300 ) ( 30000 * ) ;"),
                "renamed_leaf": text.replace("htree_leaf_east_net", "leaf_east_net")}
    pairs = []
    for name, variant in variants.items():
        (folder / f"{name}.def").write_text(variant)
        pairs += [str(folder / f"{name}.def"), str(folder / f"{name}.odb")]
    script = folder / "build_databases.py"
    script.write_text(BUILD_DATABASES)
    result = run(OPENROAD_PY + [str(script), str(LEF), str(CASES / "cell_mix_engine.lef")] + pairs)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder


def htree_layers(database):
    return run(OPENROAD_PY + [str(SCRIPTS / "htree_layers.py"), "--odb", str(database)])


def test_htree_layers_passes_tree_on_m6_m7(tree_databases):
    result = htree_layers(tree_databases / "intact.odb")
    assert_passes(result)
    assert "PASS layers: 0 shape(s) below M6 away from a pin" in result.stdout


def test_htree_layers_fails_bar_on_m4(tree_databases):
    assert_fails(htree_layers(tree_databases / "low_bar.odb"), "FAIL layers: 1 shape(s) below M6 away from a pin, 10.0 um")


def test_htree_layers_fails_without_leaf_nets(tree_databases):
    assert_fails(htree_layers(tree_databases / "renamed_leaf.odb"), "FAIL nets: 0 leaf net(s)")


def test_htree_layers_fails_missing_database(tmp_path):
    assert_fails(htree_layers(tmp_path / "absent.odb"), "FAIL inputs:")
