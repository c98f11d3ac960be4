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
	$(MAKE) --no-print-directory -f tests/Makefile latency bist-fault macro-model xprop

own-tests-bad:
	! $(MAKE) --no-print-directory -f tests/Makefile latency-bad
	! $(MAKE) --no-print-directory -f tests/Makefile bist-fault-bad
	! $(MAKE) --no-print-directory -f tests/Makefile bist-faults-bad
	! $(MAKE) --no-print-directory -f tests/Makefile macro-model-bad
	! $(MAKE) --no-print-directory -f tests/Makefile xprop-bad
	! $(MAKE) --no-print-directory -f tests/Makefile q-delay-models-bad

include flow/flow.mk
include scripts/checks.mk

CI_TARGETS = checkout-status bench coverage mutants model-test own-tests own-tests-bad ci-flow flow-checks-bad current-density-bad \
	check-floorplan-bad pin-list-bad eco-src-bad eco-bench lp-src-bad lp-bench lp-ci-flow compact-pin-list \
	compact-pin-list-bad cp-bench cp-ci-flow check-floorplan-compact-bad cp-ci-spares checkout-unchanged-bad top-metal2-bad \
	checkout-unchanged

ci:
	bash scripts/run_checks.sh $(CI_TARGETS)

# whole build from a clean checkout, then sign-off and the own checks on the final layout
# The base flow runs to detailed routing, the ECO stage repairs the routed database into the eco variant, and chip
# adds the seal ring and fill to its GDS. Every check runs even after a failure, and the target fails if any does.
# The pin list goes first, since sign-off compares the list that it writes with the committed one.
FINAL_VARIANT = eco
FINAL_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/$(FINAL_VARIANT)
SIGNOFF_OUT ?= build/signoff/full
FINAL_CHECKS = pin-list signoff-run scan-shift bist-netlist xprop-netlist clock-tree macro-pins current-density latency \
	check-floorplan views peak top-metal2 checkout-unchanged
# Releases 1.1 and 1.2 keep the leaf buffer that the balance step left without a load when it joined u_rfifo's BIST
# clock pin to its functional one, so their targets let that one cell pass the clock-tree check.
UNLOADED_KNOWN = clkbuf_1_0__f_clock_tap_channel_0_1_out
FINAL_ENV = FINAL_ODB=$(FINAL_RESULTS)/6_final.odb CTS_ODB=$(FINAL_RESULTS)/6_final.odb \
	CLOCK_SPEF_DIR=$(CURDIR)/$(SIGNOFF_OUT)/parasitics MACRO_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	IR_DIR=$(SIGNOFF_OUT)/ir DENSITY_PICTURES=$(PICTURES) NETLIST=$(FINAL_RESULTS)/6_final.v \
	SCAN_LOG=$(FLOW_LOGS)/4_1_cts.log CLOCK_UNLOADED_KNOWN=$(UNLOADED_KNOWN)

.PHONY: signoff signoff-run scan-shift bist-netlist xprop-netlist latency

signoff:
	$(MAKE) --no-print-directory checkout-status
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory chip FLOW_VARIANT=$(FINAL_VARIANT)
	$(FINAL_ENV) bash scripts/run_checks.sh $(FINAL_CHECKS)

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, for the run whose figures are committed.
SIGNOFF_RECORD ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D results=$(FINAL_RESULTS) \
		-D synthesis=$(FLOW_RESULTS) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD)

# gate-level simulations on the final netlist
scan-shift bist-netlist xprop-netlist latency:
	$(MAKE) --no-print-directory -f tests/Makefile $@

include scripts/views.mk
include eco/eco.mk
include power/power.mk
include power/low_power.mk
include power/breakdown.mk
include power/peak.mk
include power/compact.mk
include scripts/spares.mk
