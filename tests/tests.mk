# ------------------------------------------------------------------------------
# tests.mk  bench, model and script tests for continuous integration
# ------------------------------------------------------------------------------

.PHONY: test-scripts bench-signoff

# Reference model and the own checks' bad inputs
test-scripts:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests

# Lock, design, bench, coverage and mutants by the sign-off command, with the
# job count of make signoff. The mutant proofs' time-outs are CPU time, which
# grows with the jobs that share the memory, so more jobs can leave a
# survivor that fewer replace.
BENCH_JOBS = $(SIGNOFF_JOBS)

bench-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(BENCH_JOBS)
