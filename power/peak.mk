# power at sustained 100 Msps, over the workload run's saturated interval, on release 2.0's final layout
# Another release sets PEAK_RELEASE, PEAK_DESIGN, PEAK_RESULTS, PEAK_SYNTHESIS and PEAK_WORKLOAD_OUT (peak and eco-peak
# below for releases 1.1 and 1.2, cp-peak for release 3.0).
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

# releases 1.1 and 1.2 at sustained 100 Msps, with IR drop and current density at the fast corner's figure
BASE_PEAK = PEAK_RELEASE=base PEAK_DESIGN=design.json PEAK_RESULTS=$(FINAL_RESULTS) \
	PEAK_SYNTHESIS=$(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/base PEAK_WORKLOAD_OUT=$(SIGNOFF_OUT)
SKIP_EMPTY_PEAK = PEAK_RELEASE=$(ECO_NAME) PEAK_DESIGN=$(ECO_SRC)/design.json PEAK_RESULTS=$(ECO_RESULTS_DIR) \
	PEAK_SYNTHESIS=$(ECO_RESULTS_DIR) PEAK_WORKLOAD_OUT=$(ECO_SIGNOFF_OUT)

.PHONY: peak eco-peak

peak:
	$(MAKE) --no-print-directory lp-peak-typ lp-peak-fast lp-peak-power $(BASE_PEAK)

eco-peak:
	$(MAKE) --no-print-directory lp-peak-typ lp-peak-fast lp-peak-power $(SKIP_EMPTY_PEAK)

# a trial of a core grid on a placed, tree or final database (scripts/grid_trial.tcl): PDN_PITCH_VERTICAL,
# PDN_PITCH_HORIZONTAL and PDN_WIDTH_VERTICAL give the trial's grid (TRIAL_KEEP_GRID=1 in the environment keeps the
# database's), TRIAL_POWER a sign-off power/instances.tsv and TRIAL_VOLTS that corner's supply. The current density
# check reads the solution; its verdict is printed, not taken, since a trial is no sign-off.
TRIAL_ODB ?= $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/base/4_1_cts.odb
TRIAL_SDC ?= $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/base/4_cts.sdc
TRIAL_OUT ?= build/checks/grid_trial
TRIAL_ACTIVITY ?= 0.2
TRIAL_POWER ?=
TRIAL_VOLTS ?=

.PHONY: grid-trial

grid-trial: sram-views
	mkdir -p $(TRIAL_OUT)
	TRIAL_LIBS="$(ESTIMATE_LIBS)" TRIAL_ODB=$(TRIAL_ODB) TRIAL_SDC=$(TRIAL_SDC) TRIAL_OUT=$(TRIAL_OUT) \
		TRIAL_ACTIVITY=$(TRIAL_ACTIVITY) TRIAL_POWER=$(TRIAL_POWER) TRIAL_VOLTS=$(TRIAL_VOLTS) \
		TRIAL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef PDN_TCL=$(CURDIR)/flow/pdn.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		openroad -no_init -no_splash -threads 4 -exit scripts/grid_trial.tcl > $(TRIAL_OUT)/grid_trial.log 2>&1 \
		|| { tail $(TRIAL_OUT)/grid_trial.log; exit 1; }
	grep "^trial:" $(TRIAL_OUT)/grid_trial.log
	-$(DENSITY_ENV) DENSITY_IR=$(TRIAL_OUT) DENSITY_ODB=$(TRIAL_OUT)/grid.odb \
		$(if $(TRIAL_VOLTS),DENSITY_SUPPLY_VOLTS=$(TRIAL_VOLTS)) $(DENSITY) > $(TRIAL_OUT)/density.log 2>&1
	grep "^worst \|PASSED\|FAILED" $(TRIAL_OUT)/density.log
	grep -q "^worst strap" $(TRIAL_OUT)/density.log
