# ============================================================================
# test_ref_model.py: directed cases for the reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rseq_ref  # noqa: E402

CASE_DIR = Path(__file__).resolve().parent / "cases"
CASE_FILES = sorted(CASE_DIR.glob("*.json"))


def all_variants():
    for path in CASE_FILES:
        case = rseq_ref.load_case(path)
        for variant in rseq_ref.case_variants(case):
            yield pytest.param(case, variant, id=f"{path.stem}:{variant['name']}")


def by_context(expected):
    return {int(ctx): seqs for ctx, seqs in expected.items()}


# ----------------------------------------------------------------------------
# Invariants for every run
# ----------------------------------------------------------------------------

def check_invariants(model):
    seen = set()
    last = {}
    for cell in model.delivered:
        key = (cell.ctx, cell.seq)
        assert key not in seen, f"cell {key} delivered twice"
        seen.add(key)
        if cell.ctx in last:
            step = (cell.seq - last[cell.ctx]) % rseq_ref.SEQ_MOD
            assert 0 < step < rseq_ref.HALF_SPACE, f"context {cell.ctx} out of order at {cell.seq}"
        last[cell.ctx] = cell.seq
    for credits in model.credits:
        assert 0 <= credits <= rseq_ref.CREDITS_PER_PLANE
    assert model.cells_in_use() <= 256


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("case,variant", list(all_variants()))
def test_case(case, variant):
    model, outcomes = rseq_ref.run_case(case, variant)
    expect = variant["expect"]
    check_invariants(model)

    if "outcomes" in expect:
        assert outcomes == expect["outcomes"]
    for index, outcome in expect.get("outcome_at", {}).items():
        assert outcomes[int(index)] == outcome, f"arrival {index}"
    if "delivered" in expect:
        assert model.delivered_by_context() == by_context(expect["delivered"])
    if "delivered_planes" in expect:
        planes = {}
        for cell in model.delivered:
            planes.setdefault(cell.ctx, []).append(cell.plane)
        assert planes == by_context(expect["delivered_planes"])
    if "egress_order" in expect:
        assert model.egress_order() == expect["egress_order"]
    if "counters" in expect:
        assert model.counters() == expect["counters"]
    if "credits" in expect:
        assert model.credits == expect["credits"]
    if "config" in expect:
        assert model.config() == expect["config"]
    if "timeout_bound" in expect:
        bound = expect["timeout_bound"]
        delay = model.timeout_delay(bound["ctx"])
        met = delay is not None and delay <= bound["cycles"]
        assert met == bound["met"], f"timeout {delay} cycles after the age reached TIMEOUT"
    for label, snapshot in expect.get("snapshots", {}).items():
        taken = model.snapshots[label]
        for key, value in snapshot.items():
            if key == "delivered":
                value = by_context(value)
            assert taken[key] == value, f"snapshot {label}, {key}"


def test_every_case_names_its_run():
    assert len(CASE_FILES) >= 12
    for path in CASE_FILES:
        case = rseq_ref.load_case(path)
        assert case["name"] == path.stem
        assert "test=" in case["covers"]


def test_same_cycle_orders_give_different_outcomes():
    case = rseq_ref.load_case(CASE_DIR / "same_cycle_two_planes.json")
    results = {}
    for variant in rseq_ref.case_variants(case):
        model, _ = rseq_ref.run_case(case, variant)
        results[variant["name"]] = (model.delivered_by_context(), model.counters())
    assert results["near_first"] != results["far_first"]


# ----------------------------------------------------------------------------
# Model limits
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("window", [7, 17])
def test_window_outside_range_is_refused(window):
    with pytest.raises(ValueError):
        rseq_ref.Resequencer(window=window)


def test_read_only_register_write_is_refused():
    with pytest.raises(ValueError):
        rseq_ref.Resequencer().write("DROP_COUNT", 1)


def test_counters_wrap():
    model = rseq_ref.Resequencer()
    model.dup_count = rseq_ref.COUNTER_MOD - 1
    model.arrive(rseq_ref.Cell(plane=0, ctx=1, seq=5))
    model.arrive(rseq_ref.Cell(plane=1, ctx=1, seq=5))
    assert model.counters()["dup"] == 0
