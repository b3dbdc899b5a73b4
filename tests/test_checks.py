# ============================================================================
# test_checks.py       Sign-off scripts on small good and bad inputs
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
CELL_LEF = [LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]


def run(script, *arguments):
    command = [sys.executable, str(ROOT / script)] + [str(argument) for argument in arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def lef_options():
    options = []
    for path in CELL_LEF:
        options += ["--lef", path]
    return options


# ============================================================================
# SLVT share
# ============================================================================

def test_vt_share_passes_below_limit():
    code, output = run("scripts/check_vt_share.py", CASES / "checks_vt_share/slvt_light.def")
    assert code == 0, output
    assert "20.0" in output


def test_vt_share_fails_above_limit():
    code, output = run("scripts/check_vt_share.py", CASES / "checks_vt_share/slvt_heavy.def")
    assert code == 1, output
    assert "60.0" in output and "FAIL" in output


def test_vt_share_counts_hierarchical_netlist():
    code, output = run("scripts/check_vt_share.py", CASES / "checks_vt_share/slvt_heavy.v")
    assert code == 1, output
    assert "75.0" in output


def test_vt_share_fails_on_unknown_master():
    code, output = run("scripts/check_vt_share.py", CASES / "checks_vt_share/unknown_master.def")
    assert code == 2, output


def test_vt_share_fails_on_missing_input(tmp_path):
    code, output = run("scripts/check_vt_share.py", tmp_path / "none.def")
    assert code == 2, output


# ============================================================================
# Hold buffers
# ============================================================================

def test_hold_buffers_pass_within_budget():
    code, output = run("scripts/check_hold_buffers.py", CASES / "checks_hold_buffers/within.def",
                       *lef_options())
    assert code == 0, output
    assert "5.56" in output


def test_hold_buffers_fail_over_budget():
    code, output = run("scripts/check_hold_buffers.py", CASES / "checks_hold_buffers/too_many.def",
                       *lef_options())
    assert code == 1, output
    assert "17.07" in output


def test_hold_buffers_fail_on_short_components():
    code, output = run("scripts/check_hold_buffers.py", CASES / "checks_hold_buffers/truncated.def",
                       *lef_options())
    assert code == 2, output


def test_hold_buffers_fail_without_lef():
    code, output = run("scripts/check_hold_buffers.py", CASES / "checks_hold_buffers/within.def",
                       "--lef", CASES / "checks_hold_buffers/none.lef")
    assert code == 2, output


# ============================================================================
# Synchronizer placement
# ============================================================================

def sync_check(case):
    return run("scripts/check_sync_adjacent.py", CASES / f"checks_sync/{case}.def", *lef_options(),
               "--rtl", ROOT / "rtl", "--rtl", CASES / "checks_sync", "--top", "checks_sync_top")


def test_sync_adjacent_passes():
    code, output = sync_check("adjacent")
    assert code == 0, output


def test_sync_three_rows_apart_fails():
    code, output = sync_check("far")
    assert code == 1, output
    assert "1.08 um, 3" in output


def test_sync_missing_stage_fails():
    code, output = sync_check("missing")
    assert code == 1, output
    assert "missing" in output


# ============================================================================
# Four-state simulation
# ============================================================================

def test_fourstate_rtl_passes(tmp_path):
    code, output = run("tools/sim/fourstate.py", "--build", tmp_path)
    assert code == 0, output


def test_fourstate_fails_without_output_reset(tmp_path):
    copy = tmp_path / "design"
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    shutil.copytree(ROOT / "macros", copy / "macros")
    regfile = copy / "rtl/rseq_regfile.sv"
    text = regfile.read_text()
    line = "      apb_pslverr <= 1'b0;\n"
    assert line in text
    regfile.write_text(text.replace(line, "", 1))
    code, output = run("tools/sim/fourstate.py", "--root", copy, "--rtl-list", copy / "rtl/files.f",
                       "--build", tmp_path / "build")
    assert code == 1, output
    assert "apb_pslverr x" in output


@pytest.mark.parametrize("script", ["scripts/check_vt_share.py", "scripts/check_sync_adjacent.py"])
def test_scripts_need_an_input(script):
    code, _ = run(script)
    assert code != 0


# ============================================================================
# Clock tree and offsets
# ============================================================================

CLOCK = CASES / "checks_clock"
KIT = LEF.parent


def clock_tables(arrivals, period="800"):
    return run("scripts/check_clock_tree.py", "--arrivals", CLOCK / arrivals, "--period", period,
               "--port-registers", CLOCK / "port_registers.tsv", "--schedule", CLOCK / "schedule.tsv")


def test_clock_tree_tables_pass():
    code, output = clock_tables("arrivals_good.tsv")
    assert code == 0, output


def test_clock_tree_skew_fails():
    code, output = clock_tables("arrivals_skewed.tsv")
    assert code == 1, output
    assert "102.0" in output


def test_clock_tree_port_limit_follows_period():
    code, output = clock_tables("arrivals_good.tsv", period="200")
    assert code == 1, output
    assert re.search(r"port registers from mean arrival \(ps\) +12.0 +10.00 +FAIL", output)


def test_clock_tree_without_period_fails():
    code, output = run("scripts/check_clock_tree.py", "--arrivals", CLOCK / "arrivals_good.tsv",
                       "--port-registers", CLOCK / "port_registers.tsv", "--schedule", CLOCK / "schedule.tsv")
    assert code != 0, output


def test_clock_tree_sink_without_arrival_fails():
    code, output = clock_tables("arrivals_open.tsv")
    assert code == 1, output
    assert "no arrival    u_y/flag$_DFF_P_/CLK" in output


def test_clock_tree_from_tiny_layout(tmp_path):
    views = ["--lef", KIT / "lef/asap7_tech_1x_201209.lef", "--lef", KIT / "lef/asap7sc7p5t_28_R_1x_220121a.lef",
             "--lef", KIT / "lef/fakeram7_256x32.lef",
             "--lib", KIT / "lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             "--lib", KIT / "lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
             "--lib", KIT / "lib/NLDM/fakeram7_256x32.lib"]
    code, output = run("scripts/check_clock_tree.py", "--layout", CLOCK / "tiny.def", "--sdc", CLOCK / "tiny.sdc",
                       "--schedule", CLOCK / "schedule.tsv", "--period", "800", "--out", tmp_path, *views)
    assert code == 1, output
    assert re.search(r"port registers from mean arrival \(ps\) +47.8", output)
    ports = (tmp_path / "port_registers.tsv").read_text()
    assert "u_in.stage$_DFF_P_\td_in\tinput\t0" in ports


def test_offsets_pass():
    code, output = run("scripts/check_offsets.py", "--arrivals", CLOCK / "arrivals_good.tsv",
                       "--schedule", CLOCK / "schedule.tsv")
    assert code == 0, output
    assert "-75.0" in output


def test_offsets_fail_when_late():
    code, output = run("scripts/check_offsets.py", "--arrivals", CLOCK / "arrivals_late.tsv",
                       "--schedule", CLOCK / "schedule.tsv")
    assert code == 1, output
    assert "-40.0" in output


def test_offsets_fail_without_schedule(tmp_path):
    code, output = run("scripts/check_offsets.py", "--arrivals", CLOCK / "arrivals_good.tsv",
                       "--schedule", tmp_path / "none.tsv")
    assert code == 2, output


# ============================================================================
# Scan shift
# ============================================================================

SCAN = CASES / "checks_scan"


@pytest.mark.parametrize("chains", ["chains.txt", "chains.tsv"])
def test_scan_shift_passes(tmp_path, chains):
    code, output = run("scripts/scan_shift_sim.py", "--netlist", SCAN / "tiny_scan.v", "--chains", SCAN / chains,
                       "--build", tmp_path)
    assert code == 0, output


def test_scan_shift_fails_on_swapped_list(tmp_path):
    code, output = run("scripts/scan_shift_sim.py", "--netlist", SCAN / "tiny_scan.v",
                       "--chains", SCAN / "swapped.txt", "--build", tmp_path)
    assert code == 1, output
    assert "part at position 0" in output
    assert "flop 0 of the list" in output


# ============================================================================
# Timing excerpt of a sign-off run
# ============================================================================

def test_timing_excerpt_classifies_paths():
    code, output = run("scripts/timing_excerpt.py", CASES / "timing_excerpt/good", "--modes", "func")
    assert code == 0, output
    assert re.search(r"\+16\.1\s+u_ctx\.u_ctx_bank0\.u_ram/rd_out\[38\]\s+u_ctx\.wb_expected\[3\]/D\s+context loop", output)
    assert re.search(r"fab0_credit\s+port", output)


def test_timing_excerpt_classifies_capture_paths():
    code, output = run("scripts/timing_excerpt.py", CASES / "timing_excerpt/good", "--modes", "capture")
    assert code == 0, output
    assert re.search(r"u_regfile\.cfg_uc_weight\[0\]/QN\s+u_csr\.uc_weight\[0\]/D\s+crossing to core", output)
    assert re.search(r"u_csr\.count_ack/QN\s+u_regfile\.u_count_ack_sync\.meta/D\s+crossing to APB", output)
    assert re.search(r"u_gate_csr\.u_icg/ENA\s+clock gate", output)


def test_timing_excerpt_fails_on_unparsed_line():
    code, output = run("scripts/timing_excerpt.py", CASES / "timing_excerpt/bad", "--modes", "func")
    assert code == 1, output
    assert "unparsed slack line" in output


def test_timing_excerpt_fails_on_missing_mode():
    code, output = run("scripts/timing_excerpt.py", CASES / "timing_excerpt/good", "--modes", "func", "shift")
    assert code == 1, output
    assert "missing" in output


def test_scan_shift_passes_through_scan_mode_gate(tmp_path):
    code, output = run("scripts/scan_shift_sim.py", "--netlist", SCAN / "tiny_scan_gated.v",
                       "--chains", SCAN / "chains.txt", "--build", tmp_path)
    assert code == 0, output


def test_scan_shift_fails_on_gate_not_held_by_scan_mode(tmp_path):
    code, output = run("scripts/scan_shift_sim.py", "--netlist", SCAN / "tiny_scan_gated_bad.v",
                       "--chains", SCAN / "chains.txt", "--build", tmp_path)
    assert code == 2, output
    assert "scan_out_gate_0 (AND2x2_ASAP7_75t_R) drives the chain" in output
