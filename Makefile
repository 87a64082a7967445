SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/lle.toml
export TMPDIR := /tmp

.PHONY: all test ci bench bench-faults mutants reference four-state formal clean

all: test

test: ci

# CI
ci:
	bash scripts/ci.sh

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Each fault patch under tests/faults built into its own copy of the bench, which must fail
bench-faults:
	BENCH_FAULTS_WORK=$(CURDIR)/build/bench_faults bash tests/faults/bench_faults.sh

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

reference:
	$(PYTHON) -m pytest -q model/reference
	$(PYTHON) model/reference/make_vectors.py --check

four-state:
	bash scripts/four_state_sim.sh

formal:
	bash formal/run_elastic_buffer_gray.sh $(CURDIR)/build/formal/elastic_buffer_gray

-include model/model.mk
-include flow/flow.mk
-include flow/own_checks.mk

clean:
	rm -rf build/*
