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

# Sign-off of both levels from a clean checkout
# Both flows run to GDS; the timing ECO of each level on its routed database
# gives the frozen shard and the frozen top. The kit update then runs as an ECO on the frozen shard and on
# the frozen top. The sign-off command judges all four builds, and the
# project's own checks run on the frozen and on the kit build. Every step runs
# even after a failure, and the target fails if any of them did.
# With make -j3 signoff, a level's sign-off runs beside the builds that do not
# need it (SIGNOFF_JOBS cores each). make signoff-release then applies the
# release bars to the same four builds, in runs of their own, since a release
# run compares its figures with the record that make signoff wrote.
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= $(NUM_CORES)
OWN_CHECKS = check-scan-shard check-scan-top check-xstate check-flat-timing check-clocks check-slvt check-ir-sum
KIT_CHECKS = CHECK_BUILD=$(abspath build/own_sta_kit) SIM_BUILD=$(abspath build/own_sim_kit) \
	CHECK_SHARD_VARIANT=kit CHECK_TOP_VARIANT=$(TOP_KIT) CHECK_TOP_VIEWS=$(abspath build/flow_top/shard_kit) \
	CHECK_SHARD_SIGNOFF=$(abspath $(SIGNOFF_OUT)/mfib_shard_kit) CHECK_TOP_SIGNOFF=$(abspath $(SIGNOFF_OUT)/mfib_kit)

.PHONY: own-checks own-checks-kit signoff-levels signoff-mfib_shard signoff-mfib signoff-mfib_shard_kit \
	signoff-mfib_kit built-top built-shard-kit built-top-kit signoff-release
signoff:
	$(MAKE) -j1 shard-eco
	status=0; \
	$(MAKE) -k signoff-levels || status=1; \
	$(MAKE) -k own-checks CHECK_SHARD_SIGNOFF=$(abspath $(SIGNOFF_OUT)/mfib_shard) \
		CHECK_TOP_SIGNOFF=$(abspath $(SIGNOFF_OUT)/mfib) || status=1; \
	$(MAKE) -k own-checks-kit || status=1; \
	exit $$status

# The builds run one at a time inside, so -j only sets them beside each other.
# The top reads the frozen shard's views and the kit top both kit views.
signoff-levels: signoff-mfib_shard signoff-mfib signoff-mfib_shard_kit signoff-mfib_kit

built-top:
	$(MAKE) -j1 top-eco

built-shard-kit:
	$(MAKE) -j1 shard-kit-eco

built-top-kit: built-top built-shard-kit
	$(MAKE) -j1 top-kit-eco

signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1) --record

signoff-mfib_shard:
	$(MAKE) -j1 handoff-pins-shard
	$(call signoff_run,mfib_shard)

signoff-mfib: built-top
	$(MAKE) -j1 handoff-pins-top
	$(call signoff_run,mfib)

signoff-mfib_shard_kit: built-shard-kit
	$(MAKE) -j1 handoff-pins-shard-kit
	$(call signoff_run,mfib_shard_kit)

signoff-mfib_kit: built-top-kit
	$(MAKE) -j1 handoff-pins-top-kit
	$(call signoff_run,mfib_kit)

signoff-release:
	status=0; \
	for config in mfib_shard mfib mfib_shard_kit mfib_kit; do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release/$$config --release || status=1; \
	done; \
	exit $$status

own-checks-kit:
	status=0; \
	$(MAKE) -k own-checks $(KIT_CHECKS) || status=1; \
	$(MAKE) check-banned $(KIT_CHECKS) CHECK_BANNED_LEVEL=shard || status=1; \
	$(MAKE) check-banned $(KIT_CHECKS) CHECK_BANNED_LEVEL=top || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

include flow/flow.mk
include flow/top.mk
include flow/checks_sim.mk
include flow/checks_sta.mk
include flow/handoff.mk
include flow/kit.mk
