# ------------------------------------------------------------------------------
# test_eco_scripts.py  patch helper scripts of the functional ECO
# ------------------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_scripts"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, arguments)],
                          capture_output=True, text=True)


def test_frozen_list_matches(tmp_path):
    result = run("eco_frozen.py", "--patch", CASES / "patch.json", "--config", CASES / "frozen_good.toml")
    assert result.returncode == 0, result.stdout


def test_frozen_list_missing_name_fails():
    result = run("eco_frozen.py", "--patch", CASES / "patch.json", "--config", CASES / "frozen_missing.toml")
    assert result.returncode == 1
    assert "does not list _000102_" in result.stdout


def test_chain_plan_follows_sibling(tmp_path):
    result = run("eco_chains.py", "--patch", CASES / "patch.json", "--chains", CASES / "chains.txt",
                 "--plan", tmp_path / "plan.json", "--out", tmp_path / "chains.txt")
    assert result.returncode == 0, result.stderr
    plan = json.loads((tmp_path / "plan.json").read_text())
    assert [item["sibling"] for item in plan] == ["u_a.count[1]$_SDFF_PP0_", "u_a.count[2]$_SDFF_PP0_"]
    chain = (tmp_path / "chains.txt").read_text().splitlines()[-1].split()
    assert chain[1] == "5"
    assert chain[4:] == ["u_a.count[0]$_SDFF_PP0_", "u_a.count[1]$_SDFF_PP0_", "u_a.count[2]$_SDFF_PP0_",
                         "u_a.count[3]$_SDFF_PP0_", "u_a.flag$_SDFF_PP0_"]


def test_chain_plan_sibling_at_chain_end_fails(tmp_path):
    result = run("eco_chains.py", "--patch", CASES / "patch.json", "--chains", CASES / "chains_end.txt",
                 "--plan", tmp_path / "plan.json", "--out", tmp_path / "chains.txt")
    assert result.returncode != 0
    assert "ends its chain" in result.stderr


def test_tcl_data_refuses_braces(tmp_path):
    source = tmp_path / "bad.json"
    source.write_text(json.dumps({"name": "a{b"}))
    result = run("tcl_data.py", source, tmp_path / "bad.tcl")
    assert result.returncode != 0


def test_worst_excerpts_missing_run_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "worst_excerpts.py"),
                             "--run", f"rseq={tmp_path / 'none'}=X", "--title", "T", "--out", tmp_path / "w.rst"],
                            capture_output=True, text=True)
    assert result.returncode != 0
