# ============================================================================
# test_handoff_timing.py  Model check and skew schedule report on small cases
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODEL = ROOT / "tests/cases/checks_model"
SCHEDULE = ROOT / "tests/cases/checks_schedule"
ZERO_GROUPS = ["--zero-group", "descriptor:u_qm/u_desc_ram/u_ram", "--zero-group", "payload:u_buf/u_pay_bank*/u_ram"]


def run(script, *arguments):
    command = [sys.executable, str(ROOT / script)] + [str(argument) for argument in arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


# ============================================================================
# Timing model
# ============================================================================

def model_views(folder: Path, liberty="rseq_func_slow.lib", model_ports="ports_func_slow_model.tsv") -> Path:
    """A views folder of the slow functional model, with one input swapped if asked."""
    (folder / "model").mkdir(parents=True)
    shutil.copy(MODEL / liberty, folder / "rseq_func_slow.lib")
    shutil.copy(MODEL / "arcs_func_slow.tsv", folder / "model/arcs_func_slow.tsv")
    shutil.copy(MODEL / "ports_func_slow_flat.tsv", folder / "model/ports_func_slow_flat.tsv")
    shutil.copy(MODEL / model_ports, folder / "model/ports_func_slow_model.tsv")
    return folder


def check_model(views: Path):
    return run("scripts/check_model.py", "--views", views, "--modes", "func", "--corners", "slow")


def test_model_passes(tmp_path):
    code, output = check_model(model_views(tmp_path))
    assert code == 0, output
    assert "check_model: PASS" in output


def test_model_without_a_hold_arc_fails(tmp_path):
    code, output = check_model(model_views(tmp_path, liberty="rseq_func_slow_no_hold.lib"))
    assert code == 1, output
    assert "fab0_data[0] is timed early in the layout but has no hold arc" in output


def test_model_of_the_wrong_corner_fails(tmp_path):
    code, output = check_model(model_views(tmp_path, liberty="rseq_func_fast.lib"))
    assert code == 1, output
    assert "library is rseq_func_fast" in output and "0.77 V" in output


def test_model_slack_apart_fails(tmp_path):
    code, output = check_model(model_views(tmp_path, model_ports="ports_func_slow_model_apart.tsv"))
    assert code == 1, output
    assert "fab0_credit setup: model 334.90 ps against flat 343.90 ps" in output


def test_model_path_missing_fails(tmp_path):
    code, output = check_model(model_views(tmp_path, model_ports="ports_func_slow_model_open.tsv"))
    assert code == 1, output
    assert "fab0_data[0] hold: no path in the model run" in output


def test_model_timed_constant_port_fails(tmp_path):
    code, output = run("scripts/check_model.py", "--views", model_views(tmp_path), "--modes", "func",
                       "--corners", "slow", "--constant", "func:fab0_credit")
    assert code == 1, output
    assert "fab0_credit setup: held constant in this mode, but timed" in output


def test_model_constant_port_missing_fails(tmp_path):
    code, output = run("scripts/check_model.py", "--views", model_views(tmp_path), "--modes", "func",
                       "--corners", "slow", "--constant", "func:scan_out[99]")
    assert code == 1, output
    assert "scan_out[99]: held constant in this mode, but missing from both tables" in output


def test_model_missing_table_fails(tmp_path):
    views = model_views(tmp_path)
    (views / "model/ports_func_slow_flat.tsv").unlink()
    code, output = check_model(views)
    assert code == 2, output


def capture_views(folder: Path, liberty="rseq_capture_slow.lib") -> Path:
    """A views folder of the slow capture model, with its Liberty swapped if asked."""
    (folder / "model").mkdir(parents=True)
    shutil.copy(MODEL / liberty, folder / "rseq_capture_slow.lib")
    for table in ("arcs_capture_slow.tsv", "ports_capture_slow_flat.tsv", "ports_capture_slow_model.tsv"):
        shutil.copy(MODEL / table, folder / "model" / table)
    return folder


def check_capture(views: Path):
    return run("scripts/check_model.py", "--views", views, "--modes", "capture", "--corners", "slow")


def test_capture_model_passes(tmp_path):
    code, output = check_capture(capture_views(tmp_path))
    assert code == 0, output
    assert "check_model: PASS" in output


def test_functional_model_as_capture_model_fails(tmp_path):
    code, output = check_capture(capture_views(tmp_path, liberty="rseq_func_slow.lib"))
    assert code == 1, output
    assert "library is rseq_func_slow, expected rseq_capture_slow" in output
    assert "port scan_clk has no pin" in output


def test_capture_model_with_scan_clk_not_a_clock_fails(tmp_path):
    views = capture_views(tmp_path)
    liberty = views / "rseq_capture_slow.lib"
    liberty.write_text(liberty.read_text().replace("clock : true;", "clock : false;"))
    code, output = check_capture(views)
    assert code == 1, output
    assert "clock scan_clk is not marked as a clock" in output


def test_missing_capture_model_fails_by_default(tmp_path):
    views = model_views(tmp_path)
    shutil.copy(views / "rseq_func_slow.lib", views / "rseq_shift_slow.lib")
    for table in ("arcs_func_slow.tsv", "ports_func_slow_flat.tsv", "ports_func_slow_model.tsv"):
        shutil.copy(views / "model" / table, views / "model" / table.replace("func", "shift"))
    code, output = run("scripts/check_model.py", "--views", views, "--corners", "slow")
    assert code == 2, output
    assert "missing table" in output and "arcs_capture_slow.tsv" in output


# ============================================================================
# Skew schedule
# ============================================================================

def schedule_work(folder: Path, **swapped) -> Path:
    """The three corners' tables, with a corner's arrivals swapped for a bad case."""
    for path in SCHEDULE.glob("*_*.tsv"):
        if path.stem.count("_") == 1:
            shutil.copy(path, folder / path.name)
    for corner, name in swapped.items():
        shutil.copy(SCHEDULE / name, folder / f"arrivals_{corner}.tsv")
    return folder


def schedule_report(work: Path, out: Path):
    return run("scripts/skew_schedule_report.py", "--schedule", SCHEDULE / "schedule.tsv", *ZERO_GROUPS,
               "--work", work, "--out", out)


def test_schedule_passes(tmp_path):
    code, output = schedule_report(schedule_work(tmp_path), tmp_path / "schedule.rpt")
    assert code == 0, output
    assert "-47.5" in output and "skew schedule: PASS" in (tmp_path / "schedule.rpt").read_text()


def test_schedule_off_intent_fails(tmp_path):
    code, output = schedule_report(schedule_work(tmp_path, slow="arrivals_slow_late.tsv"), tmp_path / "schedule.rpt")
    assert code == 1, output
    assert "22.5 ps from its intent -50.0 ps" in output


def test_schedule_offset_beyond_limit_fails(tmp_path):
    code, output = schedule_report(schedule_work(tmp_path, fast="arrivals_fast_far.tsv"), tmp_path / "schedule.rpt")
    assert code == 1, output
    assert "payload: offset 160.0 ps at fast is beyond 150 ps" in output


def test_schedule_gated_registers_late_fails(tmp_path):
    code, output = schedule_report(schedule_work(tmp_path, fast="arrivals_fast_gated.tsv"), tmp_path / "schedule.rpt")
    assert code == 1, output
    assert "gated registers 15.0 ps from the free ones at fast" in output


def test_schedule_missing_corner_fails(tmp_path):
    work = schedule_work(tmp_path)
    (work / "paths_typical.tsv").unlink()
    code, output = schedule_report(work, tmp_path / "schedule.rpt")
    assert code == 2, output
