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
# Receivers and egress against release 1.1, with the unit gates modelled
# ==============================================================================

.PHONY: equiv-gated equiv-gated-test

EQUIV_GATED_REFERENCE = ef5f968
EQUIV_GATED_DIR       = build/equiv_gated

# Sequential equivalence of the receiver and egress units with those of the
# reference commit, from reset, with every input free and each clock gate
# modelled as a latch, so that the cycles with a receiver's gate closed are
# covered. The equivalence tool's own job (make equiv-ports) holds the
# receivers' clocks on one root and ended without an answer with the gate in
# place (tools/equiv/README.rst, section 5.3).
equiv-gated:
	bash scripts/equiv_ports/run.sh $(EQUIV_GATED_REFERENCE)

# The same proof must fail on a receiver whose gate misses the cycle after a
# beat arrives.
equiv-gated-test:
	mkdir -p $(EQUIV_GATED_DIR)
	sed '/^  assign clk_en = ~rst_n$$/{n;/^ *| inq_valid$$/d}' rtl/rseq_plane_rx.sv > $(EQUIV_GATED_DIR)/plane_rx_broken.sv
	! cmp -s rtl/rseq_plane_rx.sv $(EQUIV_GATED_DIR)/plane_rx_broken.sv
	if RECEIVER_RTL=$(EQUIV_GATED_DIR)/plane_rx_broken.sv bash scripts/equiv_ports/run.sh $(EQUIV_GATED_REFERENCE); then \
	    echo "equiv-gated-test: the broken receiver passed"; exit 1; \
	else \
	    echo "equiv-gated-test: the broken receiver was found"; \
	fi
