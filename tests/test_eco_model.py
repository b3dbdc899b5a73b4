# ============================================================================
# test_eco_model.py: age wrap in the models of release 1.2 and rseq_eco1
# ============================================================================

import importlib.util
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
REFERENCE = ROOT / "model" / "rseq_ref.py"
MODEL_PATCH = ROOT / "eco" / "model.patch"
TREE_MODEL = ROOT / "build" / "eco1" / "tree" / "model" / "rseq_ref.py"
CASE_DIR = ROOT / "tests" / "cases"

# Sweep round of the specification, from the age reaching TIMEOUT to the
# release FIFO, and the visit made again after an overdue visit
SWEEP_BOUND_CYCLES = 3357
REVISIT_CYCLES = 120

WAITING_CTX = 181
TIMEOUT = 511


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def patched(path):
    result = subprocess.run(["patch", "-R", "--dry-run", "--force", "-s", str(path),
                             "-i", str(MODEL_PATCH)], capture_output=True, text=True)
    return result.returncode == 0


@pytest.fixture(scope="module")
def release_model():
    return load("rseq_ref_release", REFERENCE)


# The copy in the ECO tree is taken once it carries the patch.
@pytest.fixture(scope="module")
def eco_model(tmp_path_factory):
    if TREE_MODEL.is_file() and patched(TREE_MODEL):
        return load("rseq_ref_eco1", TREE_MODEL)
    copy = tmp_path_factory.mktemp("eco1") / "rseq_ref.py"
    shutil.copy(REFERENCE, copy)
    result = subprocess.run(["patch", "--forward", "--no-backup-if-mismatch", "-s", str(copy),
                             "-i", str(MODEL_PATCH)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return load("rseq_ref_eco1", copy)


# ----------------------------------------------------------------------------
# Wrap scenarios
# ----------------------------------------------------------------------------

def waiting_model(module):
    """One context waits on a lost number with TIMEOUT at 511."""
    model = module.Resequencer()
    model.write("TIMEOUT", TIMEOUT)
    model.arrive(module.Cell(plane=0, ctx=WAITING_CTX, seq=100), 0)
    model.arrive(module.Cell(plane=0, ctx=WAITING_CTX, seq=102), 9)
    model.egress()
    return model


def held_sweep(module):
    """The sweep starts only once the true age has passed 1024 ticks by two.
    Returns the model, the cycle the sweep starts and the release cycle."""
    model = waiting_model(module)
    start = (1024 + 2) * module.TICK_CYCLES
    model.run_sweep(start, start + 30000)
    model.egress()
    released = model.aged[WAITING_CTX] + model.timeout_delay(WAITING_CTX)
    return model, start, released


def written_stamp(module, ranges):
    """The stamp is set back by whole age ranges and two ticks, as a write
    into the context bank does. Only the model's own stamp width is kept."""
    model = waiting_model(module)
    start = 40 * module.TICK_CYCLES
    state = model.context(WAITING_CTX)
    state.stamp = (model.tick(start) - ranges * 1024 - 2) % module.TICK_MOD
    model.run_sweep(start, start + 30000)
    model.egress()
    released = model.aged[WAITING_CTX] + model.timeout_delay(WAITING_CTX)
    return model, start, released


def test_release_1_2_times_out_one_age_range_late(release_model):
    model, start, released = held_sweep(release_model)
    late = model.timeout_delay(WAITING_CTX)
    assert 16384 <= late <= 16384 + 512 + 16
    assert released - start > SWEEP_BOUND_CYCLES + REVISIT_CYCLES
    assert model.counters()["timeout"] == 1


def test_eco1_times_out_in_bound_after_the_wrap(eco_model):
    model, start, released = held_sweep(eco_model)
    assert released - start <= SWEEP_BOUND_CYCLES + REVISIT_CYCLES
    assert [ctx for ctx, _ in model.overdue] == [WAITING_CTX]
    overdue_cycle = model.overdue[0][1]
    timeout_cycle = model.timeouts[0][1]
    assert 0 < timeout_cycle - overdue_cycle <= REVISIT_CYCLES
    assert model.counters()["timeout"] == 1
    assert [cell.seq for cell in model.delivered] == [100, 102]


@pytest.mark.parametrize("ranges", [1, 2, 3])
def test_written_stamp(release_model, eco_model, ranges):
    _, start, released = written_stamp(release_model, ranges)
    assert released - start > SWEEP_BOUND_CYCLES + REVISIT_CYCLES
    model, start, released = written_stamp(eco_model, ranges)
    assert released - start <= SWEEP_BOUND_CYCLES + REVISIT_CYCLES
    assert len(model.overdue) == 1


def test_overdue_stamp_expires_at_every_timeout(eco_model):
    for timeout in (40, 64, 511):
        model = waiting_model(eco_model)
        model.write("TIMEOUT", timeout)
        state = model.context(WAITING_CTX)
        state.stamp = (model.tick(640) - 1024 - 2) % eco_model.TICK_MOD
        assert model.sweep(WAITING_CTX, 640) == 0
        assert model.overdue == [(WAITING_CTX, 640)]
        for later in (641, 640 + 511 * eco_model.TICK_CYCLES):
            assert model.age(WAITING_CTX, later) % eco_model.COMPARE_MOD >= timeout
        assert model.sweep(WAITING_CTX, 641) == 1


# ----------------------------------------------------------------------------
# Directed cases without a wrap
# ----------------------------------------------------------------------------

def outcome(module, case, variant):
    model, outcomes = module.run_case(case, variant)
    return (outcomes, model.delivered_by_context(), model.counters(), model.credits, model.timeouts)


def test_directed_cases_unchanged(release_model, eco_model):
    paths = sorted(CASE_DIR.glob("*.json"))
    assert paths
    for path in paths:
        case = release_model.load_case(path)
        for variant in release_model.case_variants(case):
            assert outcome(eco_model, case, variant) == outcome(release_model, case, variant), \
                f"{path.stem}:{variant['name']}"
