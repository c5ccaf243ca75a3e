# Ostrich-MFIB build: RTL checks, the flow of both levels, sign-off and hand-off views

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all test ci cases model bench signoff clean

all: test

# Test command of the repository, run by CI
test:
	bash scripts/ci.sh

# Bench vectors from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Bench and design checks alone
bench:
	signoff run signoff/mfib.toml --only lock,design,bench

include flow/flow.mk
include flow/top.mk
