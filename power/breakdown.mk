PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CHECK_WORK ?= build/checks

# power at the workload by group, by unit and for the clock gating candidates, from sign-off's power check inputs
POWER_SIGNOFF_OUT ?= build/signoff/skip_empty
POWER_WORK = $(CHECK_WORK)/power_breakdown/$(notdir $(patsubst %/,%,$(POWER_SIGNOFF_OUT)))
POWER_CORNER = typ_1p20V_25C
POWER_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(POWER_SIGNOFF_OUT)/power/macro0.lib $(POWER_SIGNOFF_OUT)/power/macro1.lib
POWER_NETS = u_core/shift
POWER_ENV = POWER_SIGNOFF_OUT=$(POWER_SIGNOFF_OUT) POWER_CORNER=$(POWER_CORNER) POWER_LIBS="$(POWER_LIBS)" \
	POWER_NETS="$(POWER_NETS)"
POWER_OPENROAD = timeout 1200 openroad -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl
POWER_SUMMARY = timeout 600 python3 scripts/power_breakdown.py

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	mkdir -p $(POWER_WORK)
	$(POWER_ENV) POWER_WORK=$(POWER_WORK) $(POWER_OPENROAD) > $(POWER_WORK)/openroad.log 2>&1 || \
		{ grep -v '^\[INFO' $(POWER_WORK)/openroad.log; exit 1; }
	grep -q "^power tables written" $(POWER_WORK)/openroad.log
	$(POWER_ENV) POWER_WORK=$(POWER_WORK) $(POWER_SUMMARY) > $(POWER_WORK)/summary.txt 2>&1 || \
		{ cat $(POWER_WORK)/summary.txt; exit 1; }
	cat $(POWER_WORK)/summary.txt
	grep -q "^POWER BREAKDOWN PASSED" $(POWER_WORK)/summary.txt

# The case slows clock_root's pins to half the core clock, so its power no longer matches sign-off's table.
power-breakdown-bad:
	mkdir -p $(POWER_WORK)_bad
	$(POWER_ENV) POWER_WORK=$(POWER_WORK)_bad POWER_CASE=tests/cases/power_breakdown_root_slow.tcl $(POWER_OPENROAD) \
		> $(POWER_WORK)_bad/openroad.log 2>&1
	grep -q "^applying case" $(POWER_WORK)_bad/openroad.log
	! $(POWER_ENV) POWER_WORK=$(POWER_WORK)_bad $(POWER_SUMMARY) > $(POWER_WORK)_bad/summary.txt 2>&1
	cat $(POWER_WORK)_bad/summary.txt
	grep -q "^FAIL: clock_root total" $(POWER_WORK)_bad/summary.txt
