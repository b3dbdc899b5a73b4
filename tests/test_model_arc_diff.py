# ============================================================================
# test_model_arc_diff.py  Port arc comparison of two timing models
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/model_arc_diff"


def run(*args):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/model_arc_diff.py"), *map(str, args)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_changes_by_port_group():
    code, output = run(CASES / "old.lib", CASES / "new.lib")
    assert code == 0, output
    assert "d_in[*]            clk        setup_rising   rise_constraint      52.0      50.0     -2.0" in output
    assert "q_out              clk        rising_edge    cell_rise           300.0     312.5    +12.5" in output


def test_arc_missing_from_one_model_fails():
    code, output = run(CASES / "old.lib", CASES / "missing.lib")
    assert code == 1, output
    assert "only in the old model: q_out clk rising_edge cell_rise" in output


def test_file_without_arcs_fails(tmp_path):
    empty = tmp_path / "empty.lib"
    empty.write_text("library(empty) {\n}\n")
    code, output = run(empty, CASES / "new.lib")
    assert code != 0
    assert "no timing arc" in output
