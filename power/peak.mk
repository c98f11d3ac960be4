# power at sustained 100 Msps, over the workload run's saturated interval, on release 2.0's final layout
# Another release sets PEAK_RELEASE, PEAK_DESIGN, PEAK_RESULTS, PEAK_SYNTHESIS and PEAK_WORKLOAD_OUT.
PEAK_CONFIG = signoff/meilen_bd_low_power_peak.toml
PEAK_THREADS ?= 3
PEAK_RELEASE ?= $(LP_VARIANT)
PEAK_DESIGN ?= $(LP_SRC)/design.json
PEAK_RESULTS ?= $(LP_RESULTS)
PEAK_SYNTHESIS ?= $(LP_PLACE_RESULTS)
PEAK_WORKLOAD_OUT ?= $(LP_SIGNOFF_OUT)
PEAK_OUT = build/signoff/$(PEAK_RELEASE)_peak_$(1)
PEAK_WORK = build/checks/$(PEAK_RELEASE)_peak
PEAK_RUN = signoff run $(PEAK_CONFIG) -j $(PEAK_THREADS) --only power,ir -D release=$(PEAK_RELEASE) \
	-D power_corner=$(2) -D design=$(PEAK_DESIGN) -D results=$(PEAK_RESULTS) -D synthesis=$(PEAK_SYNTHESIS) \
	--out $(call PEAK_OUT,$(1))
PEAK_POWER = python3 scripts/peak_power.py $(PEAK_WORKLOAD_OUT)/report.json

.PHONY: lp-peak-typ lp-peak-fast lp-peak-power lp-peak-power-bad

lp-peak-typ:
	$(call PEAK_RUN,typ,typ_1p20V_25C)

# current density at 1.25 times the fast corner's sustained power, as lp-corner-fast does at the workload
lp-peak-fast:
	$(call PEAK_RUN,fast,fast_1p32V_m40C)
	$(DENSITY_ENV) DENSITY_IR=$(call PEAK_OUT,fast)/ir DENSITY_ODB=$(PEAK_RESULTS)/6_final.odb \
		DENSITY_SUPPLY_VOLTS=1.32 DENSITY_PICTURES=build/pictures/$(PEAK_RELEASE)/peak_fast $(DENSITY)

lp-peak-power:
	$(PEAK_POWER) $(call PEAK_OUT,typ)/report.json $(call PEAK_OUT,fast)/report.json

# The first report has no power figure, and the second is the workload's own, which has no window.
lp-peak-power-bad:
	mkdir -p $(PEAK_WORK)
	! $(PEAK_POWER) tests/cases/corner_power_missing.json > $(PEAK_WORK)/peak_power_bad.log 2>&1
	cat $(PEAK_WORK)/peak_power_bad.log
	grep -q "^FAIL: tests/cases/corner_power_missing.json has no power_mw" $(PEAK_WORK)/peak_power_bad.log
	! $(PEAK_POWER) $(PEAK_WORKLOAD_OUT)/report.json > $(PEAK_WORK)/peak_window_bad.log 2>&1
	cat $(PEAK_WORK)/peak_window_bad.log
	grep -q "^FAIL: $(PEAK_WORKLOAD_OUT)/report.json covers the whole run" $(PEAK_WORK)/peak_window_bad.log
