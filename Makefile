export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CONFIG = signoff/meilen_bd.toml
SIGNOFF_THREADS ?= 8

.PHONY: all model model-test bench mutants coverage own-tests own-tests-bad ci

all: ci

# reference model and generated cases
model:
	$(MAKE) --no-print-directory -f tests/Makefile model

model-test:
	$(MAKE) --no-print-directory -f tests/Makefile model-test

# sign-off checks on the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only coverage --out build/signoff/coverage

# own checks, each also shown failing on a bad input
own-tests:
	$(MAKE) --no-print-directory -f tests/Makefile latency bist-fault xprop

own-tests-bad:
	! $(MAKE) --no-print-directory -f tests/Makefile latency-bad
	! $(MAKE) --no-print-directory -f tests/Makefile bist-fault-bad
	! $(MAKE) --no-print-directory -f tests/Makefile xprop-bad

include flow/flow.mk
include scripts/checks.mk

CI_TARGETS = bench coverage mutants model-test own-tests own-tests-bad ci-flow flow-checks-bad check-floorplan-bad

ci:
	bash scripts/run_checks.sh $(CI_TARGETS)
