# Penstemon-RFE build

SHELL := /bin/bash
.DEFAULT_GOAL := all

export TMPDIR := /tmp
SIGNOFF_CONFIG := signoff/rfe.toml
SIGNOFF_CORES ?= 8

# physical flow stages
include flow/flow.mk
include flow/route.mk
include flow/views.mk
include flow/bank_paths.mk
include flow/checks.mk
include flow/signoff.mk

.PHONY: all model cases model-test bench mutants early early-only ci clean

all: place

# protocol model check, outside CI
model:
	bash formal/run_models.sh

# expected results of the bench, from the reference model
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q model

# sign-off groups run while working
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

early: place-ci early-only

early-only:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_CI_ODB) --out build/signoff/early

# the test command of the README
ci:
	bash .ci/tests.sh

clean:
	rm -rf build/flow build/signoff
