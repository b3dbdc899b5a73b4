# ============================================================================
# test_eco_fixes_model.py: buffer wait in the model of rseq_eco1
# ============================================================================

import importlib.util
import inspect
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
REFERENCE = ROOT / "model" / "rseq_ref.py"
AGE_PATCH = ROOT / "eco" / "model.patch"
FIX_PATCH = ROOT / "eco" / "fixes_model.patch"

WAITING_CTX = 222
CLASS0_FIRST = 0
PLANE_CELLS = 64
TIMEOUT_CYCLES = 64 * 16


def load(name, patches, folder):
    copy = folder / f"{name}.py"
    shutil.copy(REFERENCE, copy)
    for patch in patches:
        result = subprocess.run(["patch", "--forward", "--no-backup-if-mismatch", "-s", str(copy),
                                 "-i", str(patch)], capture_output=True, text=True)
        assert result.returncode == 0, result.stdout + result.stderr
    spec = importlib.util.spec_from_file_location(name, copy)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def fixed_model(tmp_path_factory):
    return load("rseq_ref_fixed", [AGE_PATCH, FIX_PATCH], tmp_path_factory.mktemp("fixed"))


@pytest.fixture(scope="module")
def unfixed_model(tmp_path_factory):
    return load("rseq_ref_unfixed", [AGE_PATCH], tmp_path_factory.mktemp("unfixed"))


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

# The model without the fix has an untimed egress.
def egress(model, cycle):
    if "cycle" in inspect.signature(model.egress).parameters:
        return model.egress(cycle=cycle)
    return model.egress()


def wait_behind_full_plane(module):
    """Number 10 of the waiting context sits at plane 0's sender behind 64
    queued class-0 cells, while 11 is held. The egress serves other queues
    for three timeouts, then plane 0 drains and 10 arrives."""
    model = module.Resequencer()
    Cell = module.Cell
    model.arrive(Cell(plane=1, ctx=WAITING_CTX, seq=9), 0)
    egress(model, 1)
    for index in range(PLANE_CELLS):
        model.arrive(Cell(plane=0, ctx=CLASS0_FIRST + index, seq=0), 10 + 9 * index)
    assert model.credits[0] == 0
    model.arrive(Cell(plane=1, ctx=WAITING_CTX, seq=11), 700)
    late = 700 + 3 * TIMEOUT_CYCLES
    model.sweep_all(late)
    egress(model, late + 1)
    outcome = model.arrive(Cell(plane=0, ctx=WAITING_CTX, seq=10), late + 10)
    egress(model, late + 11)
    return model, outcome


def planes_held_by_each_other(module):
    """Plane 0 holds numbers 1 to 15 of contexts 1 to 4 and 1 to 4 of context
    5, each waiting for 0, which plane 1's sender holds behind plane 1's own
    held cells of contexts 65 to 69; no cell is queued."""
    model = module.Resequencer()
    Cell = module.Cell
    cycle = 0
    for plane, first in ((0, 1), (1, 65)):
        for ctx in range(first, first + 5):
            model.arrive(Cell(plane=2, ctx=ctx, seq=0), cycle)
            cycle += 1
        egress(model, cycle)
        sent = 0
        for ctx in range(first, first + 5):
            for seq in range(2, 17):
                if sent < PLANE_CELLS:
                    model.arrive(Cell(plane=plane, ctx=ctx, seq=seq), cycle)
                    cycle += 1
                    sent += 1
    return model, cycle


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_wait_for_buffer_holds_ages(fixed_model):
    model, outcome = wait_behind_full_plane(fixed_model)
    assert outcome == "keep"
    assert model.counters()["timeout"] == 0
    assert model.counters()["dup"] == 0
    assert model.delivered_by_context()[WAITING_CTX] == [9, 10, 11]


def test_wait_for_buffer_times_out_without_fix(unfixed_model):
    model, outcome = wait_behind_full_plane(unfixed_model)
    assert outcome == "duplicate"
    assert model.counters()["timeout"] == 1


def test_planes_held_by_each_other_time_out(fixed_model):
    model, cycle = planes_held_by_each_other(fixed_model)
    assert model.credits[0] == 0 and model.credits[1] == 0
    assert not model.buffer_wait()
    given_up = model.sweep_all(cycle + TIMEOUT_CYCLES + 16)
    assert given_up == 10
    assert model.counters()["timeout"] == 10


def test_queued_cells_of_a_plane_with_credit_do_not_hold(fixed_model):
    model = fixed_model.Resequencer()
    Cell = fixed_model.Cell
    model.arrive(Cell(plane=0, ctx=3, seq=0), 0)
    assert model.buffer_wait() is False
    assert model.counted_cycles(5000) == 5000
