# ============================================================================
# test_port_cones.py   Logic depth check of late input ports
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/checks_port_cones"


def run(*arguments):
    command = [sys.executable, str(ROOT / "scripts/check_port_cones.py")] + [str(argument) for argument in arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_select_last_passes():
    code, output = run(CASES / "mux_last.v", "--port", "ready")
    assert code == 0, output


def test_enable_before_select_fails():
    code, output = run(CASES / "enable_first.v", "--port", "ready")
    assert code == 1, output
    assert "logic cells on the deepest path" in output and "FAIL" in output


def test_clock_gate_enable_fails():
    code, output = run(CASES / "enable_first.v", "--port", "ready", "--max-logic", "2")
    assert code == 1, output
    lines = [line for line in output.splitlines() if "clock gate enables" in line]
    assert lines and lines[0].endswith("FAIL"), output


def test_unknown_port_cannot_run():
    code, output = run(CASES / "mux_last.v", "--port", "eg_ready")
    assert code == 2, output


def test_missing_netlist_cannot_run(tmp_path):
    code, output = run(tmp_path / "none.v", "--port", "ready")
    assert code == 2, output


def test_clock_inverter_counts_as_inverter():
    code, output = run(CASES / "clock_inverter.v", "--port", "ready")
    assert code == 0, output
