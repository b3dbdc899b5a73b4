# ============================================================================
# test_view_checks.py  Hand-off view checks on small good and bad inputs
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/checks_views"
LAYOUT_PYTHON = os.environ.get("PYTHON_EXE") or sys.executable


def run(*arguments, python=sys.executable):
    command = [python, str(ROOT / "scripts/check_views.py")] + [str(argument) for argument in arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


# ============================================================================
# Abstract against the DEF
# ============================================================================

def test_lef_matches_def():
    code, output = run("lef", "--lef", CASES / "tiny.lef", "--def", CASES / "tiny.def")
    assert code == 0, output


def test_lef_of_another_height_fails():
    code, output = run("lef", "--lef", CASES / "tall.lef", "--def", CASES / "tiny.def")
    assert code == 1, output
    assert "13.500" in output and "FAIL" in output


def test_lef_with_a_moved_pin_fails():
    code, output = run("lef", "--lef", CASES / "moved_pin.lef", "--def", CASES / "tiny.def")
    assert code == 1, output
    assert "shapes differ: q[0]" in output


# ============================================================================
# Liberty against the netlist
# ============================================================================

def test_liberty_matches_netlist():
    code, output = run("liberty", "--lib", CASES / "tiny.lib", "--netlist", CASES / "tiny.v")
    assert code == 0, output


def test_liberty_without_an_output_fails():
    code, output = run("liberty", "--lib", CASES / "tiny.lib", "--lib", CASES / "missing_pin.lib",
                       "--netlist", CASES / "tiny.v")
    assert code == 1, output
    assert "missing_pin.lib: no pin: q[0]" in output


def test_liberty_with_a_turned_pin_fails():
    code, output = run("liberty", "--lib", CASES / "turned_pin.lib", "--netlist", CASES / "tiny.v")
    assert code == 1, output
    assert "direction: q[0]" in output


# ============================================================================
# GDS against the abstract
# ============================================================================

def test_gds_matches_lef():
    code, output = run("gds", "--gds", CASES / "tiny_layout.txt", "--lef", CASES / "tiny.lef",
                       python=LAYOUT_PYTHON)
    assert code == 0, output


def test_gds_short_of_the_outline_fails():
    code, output = run("gds", "--gds", CASES / "short_layout.txt", "--lef", CASES / "tiny.lef",
                       python=LAYOUT_PYTHON)
    assert code == 1, output
    assert "12.000" in output


def test_gds_of_another_top_cell_fails():
    code, output = run("gds", "--gds", CASES / "renamed_layout.txt", "--lef", CASES / "tiny.lef",
                       python=LAYOUT_PYTHON)
    assert code == 1, output
    assert "other" in output


# ============================================================================
# Netlists against the DEF
# ============================================================================

def test_netlists_match_def():
    code, output = run("netlist", "--def", CASES / "tiny.def", "--netlist", CASES / "tiny_physical.v",
                       "--logical", CASES / "tiny.v")
    assert code == 0, output


def test_logical_netlist_with_a_tap_fails():
    code, output = run("netlist", "--def", CASES / "tiny.def", "--logical", CASES / "with_tap.v")
    assert code == 1, output
    assert "extra: TAP_0_1" in output


def test_physical_netlist_without_a_flop_fails():
    code, output = run("netlist", "--def", CASES / "tiny.def", "--netlist", CASES / "missing_flop.v")
    assert code == 1, output
    assert "missing: u_flop[0]" in output


# ============================================================================
# Outline
# ============================================================================

def test_outline_at_the_goal_passes():
    code, output = run("outline", "--def", CASES / "tiny.def")
    assert code == 0, output
    assert "1.3000" in output


def test_square_outline_fails():
    code, output = run("outline", "--def", CASES / "square.def")
    assert code == 1, output
    assert "1.0000" in output


# ============================================================================
# Inputs that cannot be read
# ============================================================================

@pytest.mark.parametrize("arguments", [
    ("lef", "--lef", CASES / "none.lef", "--def", CASES / "tiny.def"),
    ("lef", "--lef", CASES / "tiny.lef", "--def", CASES / "none.def"),
    ("liberty", "--lib", CASES / "none.lib", "--netlist", CASES / "tiny.v"),
    ("liberty", "--lib", CASES / "tiny.lib", "--netlist", CASES / "none.v"),
    ("gds", "--gds", CASES / "none.gds", "--lef", CASES / "tiny.lef"),
    ("netlist", "--def", CASES / "tiny.def", "--netlist", CASES / "none.v"),
    ("netlist", "--def", CASES / "none.def", "--logical", CASES / "tiny.v"),
    ("outline", "--def", CASES / "none.def"),
])
def test_missing_input_fails(arguments):
    python = LAYOUT_PYTHON if arguments[0] == "gds" else sys.executable
    code, output = run(*arguments, python=python)
    assert code == 2, output


def test_unreadable_liberty_fails(tmp_path):
    broken = tmp_path / "broken.lib"
    broken.write_text((CASES / "tiny.lib").read_text().rsplit("}", 1)[0])
    code, output = run("liberty", "--lib", broken, "--netlist", CASES / "tiny.v")
    assert code == 2, output
    assert "not closed" in output


# ============================================================================
# Scan chain description
# ============================================================================

SCAN_CASES = ROOT / "tests/cases/checks_scan"
CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"


def describe_chains(stitch, out, netlist=SCAN_CASES / "tiny_scan.v"):
    command = [sys.executable, str(ROOT / "flow/scan_chains.py"), "--chains", str(stitch),
               "--netlist", str(netlist), "--out", str(out)]
    for vt in ("R", "L", "SL"):
        command += ["--lef", str(CELL_LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_scan_description_follows_the_netlist(tmp_path):
    code, output = describe_chains(SCAN_CASES / "chains.txt", tmp_path / "chains.txt")
    assert code == 0, output
    text = (tmp_path / "chains.txt").read_text()
    assert "1      scan_in[1]   scan_out[1]        2       1      1  inverted" in text
    assert "1             1  scan_joint_1" in text


def test_scan_description_fails_on_a_swapped_list(tmp_path):
    code, output = describe_chains(SCAN_CASES / "swapped.txt", tmp_path / "chains.txt")
    assert code == 1, output
    assert "the stitch list says scan_in[0]" in output
    assert not (tmp_path / "chains.txt").exists()


def test_scan_description_passes_the_scan_mode_gate(tmp_path):
    code, output = describe_chains(SCAN_CASES / "chains.txt", tmp_path / "chains.txt",
                                   netlist=SCAN_CASES / "tiny_scan_gated.v")
    assert code == 0, output
    assert "inverted  scan_out_gate_0" in (tmp_path / "chains.txt").read_text()


def test_scan_description_fails_on_a_gate_not_held_by_scan_mode(tmp_path):
    code, output = describe_chains(SCAN_CASES / "chains.txt", tmp_path / "chains.txt",
                                   netlist=SCAN_CASES / "tiny_scan_gated_bad.v")
    assert code == 1, output
    assert "scan_out_gate_0 (AND2x2_ASAP7_75t_R) drives the chain" in output
