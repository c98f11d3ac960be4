# release 2.0: release 1.2's function with clock gates, laid out afresh in the low_power variant
# The variant synthesizes the copy that make lp-src writes, and flow/config.mk splits and balances its clock gates by
# tap zone. The timing ECO and the seal ring follow as for release 1.1, into low_power_eco.
LP_VARIANT = low_power
LP_ECO_VARIANT = low_power_eco
LP_FLOW = FLOW_VARIANT=$(LP_VARIANT)
LP_ECO = ECO_FROM=$(LP_VARIANT) ECO_VARIANT=$(LP_ECO_VARIANT)
LP_PLACE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/$(LP_VARIANT)
LP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/$(LP_ECO_VARIANT)
LP_CONFIG = signoff/meilen_bd_low_power.toml
LP_SIGNOFF_OUT = build/signoff/low_power
LP_CHECK_WORK = build/checks/low_power

.PHONY: low-power-place low-power-route low-power-chip low-power-signoff low-power-checks lp-signoff-run lp-bench \
	lp-ci-flow clock-tree-gate-bad clock-tree-parasitics-bad clock-tree-unloaded-bad scan-shift-gate-bad

low-power-place: lp-src
	$(MAKE) --no-print-directory place $(LP_FLOW)

low-power-route: lp-src
	$(MAKE) --no-print-directory route $(LP_FLOW)

low-power-chip: low-power-route
	$(MAKE) --no-print-directory eco $(LP_ECO)
	$(MAKE) --no-print-directory chip FLOW_VARIANT=$(LP_ECO_VARIANT) $(LP_ECO)

# whole build of release 2.0 and its checks, in the manner of make signoff
LP_CHECKS = pin-list lp-signoff-run scan-shift scan-shift-gate-bad bist-netlist xprop-netlist clock-tree \
	clock-tree-gate-bad clock-tree-parasitics-bad clock-tree-unloaded-bad macro-pins current-density lp-corner-fast \
	lp-corner-slow lp-corner-power lp-corner-power-bad lp-peak-typ lp-peak-fast lp-peak-power lp-peak-power-bad \
	latency check-floorplan views top-metal2 checkout-unchanged
# The tree builder hung u_rfifo's A_CLK and A_BIST_CLK on two leaf buffers of tap channel_0_1, and the balance step
# joined A_BIST_CLK to A_CLK's net, which left the other leaf buffer with no load. Release 2.0's layout keeps it, so its
# targets alone let this one cell pass the clock-tree check's unloaded cell test.
LP_UNLOADED_KNOWN = clkbuf_1_0__f_clock_tap_channel_0_1_out
# The floorplan check reads the variant's placed database, as for release 1.1.
LP_ENV = FLOW_VARIANT=$(LP_VARIANT) FINAL_RESULTS=$(LP_RESULTS) FINAL_ODB=$(LP_RESULTS)/6_final.odb \
	CTS_ODB=$(LP_RESULTS)/6_final.odb FLOORPLAN_REGION_ODB=$(LP_PLACE_RESULTS)/3_place.odb \
	SIGNOFF_OUT=$(LP_SIGNOFF_OUT) CLOCK_SPEF_DIR=$(CURDIR)/$(LP_SIGNOFF_OUT)/parasitics \
	MACRO_SPEF=$(CURDIR)/$(LP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef IR_DIR=$(LP_SIGNOFF_OUT)/ir \
	DENSITY_PICTURES=build/pictures/$(LP_VARIANT) NETLIST=$(LP_RESULTS)/6_final.v \
	SCAN_LOG=$(FLOW_WORK)/logs/ihp-sg13g2/meilen_bd/$(LP_VARIANT)/4_1_cts.log CHECK_WORK=$(LP_CHECK_WORK) \
	VIEWS_WORK=build/views/$(LP_VARIANT) TB_BUILD=$(CURDIR)/build/tb/$(LP_VARIANT) DESIGN_JSON=$(LP_SRC)/design.json \
	CLOCK_UNLOADED_KNOWN=$(LP_UNLOADED_KNOWN)

low-power-signoff:
	$(MAKE) --no-print-directory checkout-status CHECK_WORK=$(LP_CHECK_WORK)
	$(MAKE) --no-print-directory low-power-chip
	$(MAKE) --no-print-directory low-power-checks

low-power-checks:
	$(LP_ENV) bash scripts/run_checks.sh $(LP_CHECKS)

lp-signoff-run:
	signoff run $(LP_CONFIG) -j $(SIGNOFF_THREADS) --out $(LP_SIGNOFF_OUT) $(SIGNOFF_RECORD)

# the sources alone, and the variant through global placement, as CI runs them
lp-bench: lp-src
	signoff run $(LP_CONFIG) --only lock,design,bench --out build/signoff/low_power_bench

lp-ci-flow: low-power-place
	$(MAKE) --no-print-directory flow-checks check-floorplan $(LP_FLOW)
	signoff run $(LP_CONFIG) --early $(LP_PLACE_RESULTS)/3_place.odb --out build/signoff/low_power_early

scan-shift-gate-bad:
	$(MAKE) --no-print-directory -f tests/Makefile $@

# a clock gate whose registers sit behind four delay cells must break the insertion limit
clock-tree-gate-bad: sram-views
	mkdir -p $(LP_CHECK_WORK)
	! $(CLOCK_ENV) CLOCK_ODB=$(LP_RESULTS)/6_final.odb CLOCK_WORK=$(LP_CHECK_WORK)/clock_tree_bad \
		CLOCK_SPEF_DIR=$(CURDIR)/$(LP_SIGNOFF_OUT)/parasitics CLOCK_CASE=tests/cases/clock_tree_late_gate.tcl \
		tclsh scripts/check_clock_tree.tcl > $(LP_CHECK_WORK)/clock_tree_bad.log 2>&1
	cat $(LP_CHECK_WORK)/clock_tree_bad.log
	grep -q "^FAIL: slow_1p08V_125C insertion delay" $(LP_CHECK_WORK)/clock_tree_bad.log

# a tree net renamed after extraction must leave a net without parasitics
clock-tree-parasitics-bad: sram-views
	mkdir -p $(LP_CHECK_WORK)
	! $(CLOCK_ENV) CLOCK_ODB=$(LP_RESULTS)/6_final.odb CLOCK_WORK=$(LP_CHECK_WORK)/clock_tree_parasitics_bad \
		CLOCK_SPEF_DIR=$(CURDIR)/$(LP_SIGNOFF_OUT)/parasitics CLOCK_UNLOADED_KNOWN=$(LP_UNLOADED_KNOWN) \
		CLOCK_CASE=tests/cases/clock_tree_renamed_net.tcl \
		tclsh scripts/check_clock_tree.tcl > $(LP_CHECK_WORK)/clock_tree_parasitics_bad.log 2>&1
	cat $(LP_CHECK_WORK)/clock_tree_parasitics_bad.log
	grep -q "^FAIL: slow_1p08V_125C nets with a load and no parasitics: 1, among them case_renamed_net" \
		$(LP_CHECK_WORK)/clock_tree_parasitics_bad.log

# a buffer with no load hung on the tree must fail beside release 2.0's known one
clock-tree-unloaded-bad: sram-views
	mkdir -p $(LP_CHECK_WORK)
	! $(CLOCK_ENV) CLOCK_ODB=$(LP_RESULTS)/6_final.odb CLOCK_WORK=$(LP_CHECK_WORK)/clock_tree_unloaded_bad \
		CLOCK_SPEF_DIR= CLOCK_UNLOADED_KNOWN=$(LP_UNLOADED_KNOWN) CLOCK_CASE=tests/cases/clock_tree_unloaded_buffer.tcl \
		tclsh scripts/check_clock_tree.tcl > $(LP_CHECK_WORK)/clock_tree_unloaded_bad.log 2>&1
	cat $(LP_CHECK_WORK)/clock_tree_unloaded_bad.log
	grep -q "^FAIL: slow_1p08V_125C case_unloaded_buffer is on a clock network and drives no load" \
		$(LP_CHECK_WORK)/clock_tree_unloaded_bad.log

# power at the fast and slow corners, with IR drop and current density at each corner's own power
# The current density check scales each corner's currents by 1.25 as at the typical corner.
LP_CORNER = signoff run signoff/meilen_bd_low_power_corner.toml -j 4 --only power,ir -D power_corner=$(1) \
	--out build/signoff/low_power_$(1)
LP_CORNER_DENSITY = $(DENSITY_ENV) DENSITY_IR=build/signoff/low_power_$(1)/ir DENSITY_ODB=$(LP_RESULTS)/6_final.odb \
	DENSITY_SUPPLY_VOLTS=$(2) DENSITY_PICTURES=build/pictures/$(LP_VARIANT)/$(1) $(DENSITY)

.PHONY: lp-corner-fast lp-corner-slow lp-corner-power lp-corner-power-bad

lp-corner-fast:
	$(call LP_CORNER,fast_1p32V_m40C)
	$(call LP_CORNER_DENSITY,fast_1p32V_m40C,1.32)

lp-corner-slow:
	$(call LP_CORNER,slow_1p08V_125C)
	$(call LP_CORNER_DENSITY,slow_1p08V_125C,1.08)

# IR drop and current density run at both corners, so a corner above 1.25 times the typical power is covered too
lp-corner-power:
	python3 scripts/corner_power.py $(LP_SIGNOFF_OUT)/report.json build/signoff/low_power_fast_1p32V_m40C/report.json \
		build/signoff/low_power_slow_1p08V_125C/report.json

lp-corner-power-bad:
	! python3 scripts/corner_power.py $(LP_SIGNOFF_OUT)/report.json tests/cases/corner_power_missing.json

# power of a placed or tree database at the workload, from release 1.2's sign-off activity
# The duties are those of the power breakdown of release 1.2, for the enables that its activity does not name.
ESTIMATE_ODB ?= $(LP_PLACE_RESULTS)/4_cts.odb
ESTIMATE_SDC ?= $(LP_PLACE_RESULTS)/4_cts.sdc
ESTIMATE_ACTIVITY ?= build/signoff/skip_empty/activity/activity.tcl
ESTIMATE_LOG ?= $(LP_CHECK_WORK)/power_estimate.log
ESTIMATE_DUTIES = *u_line_gate* 0.411 *u_group_gate* 0.411 *u_block_gate* 0.411 *u_fold_gate* 0.411 \
	*u_square_gate* 0.411 *u_mag_gate* 0.411 *u_capture_gate* 0 *u_config_gate* 0.0019 *u_read_gate* 0.0019 \
	*u_count_gate* 0.0075
ESTIMATE_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(call SRAM_VIEW,typ_1p20V_25C)

.PHONY: power-estimate

power-estimate: sram-views
	mkdir -p $(dir $(ESTIMATE_LOG))
	ESTIMATE_LIBS="$(ESTIMATE_LIBS)" ESTIMATE_ODB=$(ESTIMATE_ODB) ESTIMATE_SDC=$(ESTIMATE_SDC) \
		ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) ESTIMATE_DUTIES="$(ESTIMATE_DUTIES)" \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_init -no_splash -threads 1 -exit \
		scripts/power_estimate.tcl > $(ESTIMATE_LOG) 2>&1 || { tail $(ESTIMATE_LOG); exit 1; }
	grep "^estimate group\|^estimate total" $(ESTIMATE_LOG)
