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

# ==============================================================================
# Port register units against release 1.1
# ==============================================================================

.PHONY: equiv-ports equiv-ports-test

EQUIV_PORTS_REFERENCE = ef5f968
EQUIV_PORTS_DIR       = build/equiv_ports

# Sequential equivalence of the receiver and egress units with those of the
# reference commit, from reset, with every input free
equiv-ports:
	bash scripts/equiv_ports/run.sh $(EQUIV_PORTS_REFERENCE)

# The same proof must fail on an egress unit that ends a cell one beat early.
equiv-ports-test:
	mkdir -p $(EQUIV_PORTS_DIR)
	sed 's/eop_next\[ready\]  = head_eop \&\& beat;/eop_next[ready]  = head_eop \&\& !beat;/' rtl/rseq_egress.sv \
	    > $(EQUIV_PORTS_DIR)/egress_broken.sv
	! cmp -s rtl/rseq_egress.sv $(EQUIV_PORTS_DIR)/egress_broken.sv
	if EGRESS_RTL=$(EQUIV_PORTS_DIR)/egress_broken.sv bash scripts/equiv_ports/run.sh $(EQUIV_PORTS_REFERENCE); then \
	    echo "equiv-ports-test: the broken egress unit passed"; exit 1; \
	else \
	    echo "equiv-ports-test: the broken egress unit was found"; \
	fi
