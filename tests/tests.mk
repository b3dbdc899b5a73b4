# ------------------------------------------------------------------------------
# tests.mk  bench, model and script tests for continuous integration
# ------------------------------------------------------------------------------

.PHONY: test-scripts bench-signoff

# Reference model and the own checks' bad inputs
test-scripts:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests

# Lock, design, bench, coverage and mutants by the sign-off command. The
# mutants take most of the time, and their results do not depend on the
# number of jobs, so these take every core but one.
BENCH_JOBS ?= $(shell echo $$(( $$(nproc) > 2 ? $$(nproc) - 1 : 1 )))

bench-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(BENCH_JOBS)
