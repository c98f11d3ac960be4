# release 3.0: release 2.0's sources and settings on the compact outline
# The low_power_compact variants match low_power% in flow/config.mk, so the gates, the tree's hook and the slew rounds
# are release 2.0's, and the outline, pads, correlator region and spare cells come from their own block there.
CP_VARIANT = low_power_compact
CP_ECO_VARIANT = low_power_compact_eco
CP_FLOW = FLOW_VARIANT=$(CP_VARIANT)
CP_ECO = ECO_FROM=$(CP_VARIANT) ECO_VARIANT=$(CP_ECO_VARIANT)
CP_PLACE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/$(CP_VARIANT)
CP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/$(CP_ECO_VARIANT)
CP_CONFIG = signoff/meilen_bd_compact.toml
CP_SIGNOFF_OUT = build/signoff/compact
CP_CHECK_WORK = build/checks/compact
CP_PINS = doc/meilen_bd_compact_pins.csv

.PHONY: compact-place compact-route compact-chip compact-signoff compact-checks cp-signoff-run cp-bench cp-ci-flow \
	compact-pin-list compact-pin-list-bad check-floorplan-compact-bad

compact-place: lp-src
	$(MAKE) --no-print-directory place $(CP_FLOW)

compact-route: lp-src
	$(MAKE) --no-print-directory route $(CP_FLOW)

compact-chip: compact-route
	$(MAKE) --no-print-directory eco $(CP_ECO)
	$(MAKE) --no-print-directory chip FLOW_VARIANT=$(CP_ECO_VARIANT) $(CP_ECO)

# whole build of release 3.0 and its checks
CP_CHECKS = pin-list compact-pin-list cp-spare-table cp-signoff-run spare-cells spare-cells-bad scan-shift bist-netlist \
	xprop-netlist clock-tree macro-pins \
	current-density cp-corner-fast cp-corner-slow cp-corner-power cp-peak latency check-floorplan views top-metal2 checkout-unchanged
CP_ENV = FLOW_VARIANT=$(CP_VARIANT) FINAL_RESULTS=$(CP_RESULTS) FINAL_ODB=$(CP_RESULTS)/6_final.odb \
	CTS_ODB=$(CP_RESULTS)/6_final.odb FLOORPLAN_REGION_ODB=$(CP_PLACE_RESULTS)/3_place.odb FLOORPLAN_BARS=compact \
	SIGNOFF_OUT=$(CP_SIGNOFF_OUT) CLOCK_SPEF_DIR=$(CURDIR)/$(CP_SIGNOFF_OUT)/parasitics \
	MACRO_SPEF=$(CURDIR)/$(CP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef IR_DIR=$(CP_SIGNOFF_OUT)/ir \
	DENSITY_PICTURES=build/pictures/$(CP_VARIANT) NETLIST=$(CP_RESULTS)/6_final.v \
	SCAN_LOG=$(FLOW_WORK)/logs/ihp-sg13g2/meilen_bd/$(CP_VARIANT)/4_1_cts.log CHECK_WORK=$(CP_CHECK_WORK) \
	VIEWS_WORK=build/views/$(CP_VARIANT) TB_BUILD=$(CURDIR)/build/tb/$(CP_VARIANT) DESIGN_JSON=$(LP_SRC)/design.json \
	PIN_LIST_COMMITTED=$(CP_PINS)

compact-signoff:
	$(MAKE) --no-print-directory checkout-status CHECK_WORK=$(CP_CHECK_WORK)
	$(MAKE) --no-print-directory compact-chip
	$(MAKE) --no-print-directory compact-checks

compact-checks:
	$(CP_ENV) bash scripts/run_checks.sh $(CP_CHECKS)

cp-signoff-run:
	signoff run $(CP_CONFIG) -j $(SIGNOFF_THREADS) --out $(CP_SIGNOFF_OUT) $(SIGNOFF_RECORD)

# the spare table of the final layout, which sign-off compares with the committed one
cp-spare-table:
	mkdir -p $(CP_CHECK_WORK)
	SPARES_ODB=$(CP_RESULTS)/6_final.odb SPARES_TABLE=$(CP_CHECK_WORK)/meilen_bd_compact_spares.csv $(CHECK_OPENROAD) \
		scripts/spare_table.tcl

# release 3.0's pin list equals release 1.1's but for the bond coordinates
compact-pin-list:
	python3 scripts/compare_pin_lists.py doc/meilen_bd_pins.csv $(CP_PINS)

compact-pin-list-bad:
	! python3 scripts/compare_pin_lists.py doc/meilen_bd_pins.csv tests/cases/pin_list_compact_swapped.csv

# the sources alone, and the variant through global placement, as CI runs them
cp-bench: lp-src
	signoff run $(CP_CONFIG) --only lock,design,bench --out build/signoff/compact_bench

cp-ci-flow: compact-place
	$(MAKE) --no-print-directory flow-checks $(CP_FLOW)
	FLOORPLAN_BARS=compact $(MAKE) --no-print-directory check-floorplan $(CP_FLOW)
	signoff run $(CP_CONFIG) --early $(CP_PLACE_RESULTS)/3_place.odb --out build/signoff/compact_early

# release 3.0's placed layout on a die grown past the goal must fail its own bars
check-floorplan-compact-bad:
	! FLOORPLAN_BARS=compact PLACED_ODB=$(CP_PLACE_RESULTS)/3_place.odb FLOORPLAN_CASE=tests/cases/floorplan_die_grown.tcl \
		FLOW_CONFIG=flow/config.mk IO_SEALRING_OFFSET=70 IO_BONDPAD_SIZE=70 $(OPENROAD_BATCH) scripts/check_floorplan.tcl

# power at the fast and slow corners, with IR drop and current density at each corner's own power
CP_CORNER = signoff run signoff/meilen_bd_compact_corner.toml -j 4 --only power,ir -D power_corner=$(1) \
	--out build/signoff/compact_$(1)
CP_CORNER_DENSITY = $(DENSITY_ENV) DENSITY_IR=build/signoff/compact_$(1)/ir DENSITY_ODB=$(CP_RESULTS)/6_final.odb \
	DENSITY_SUPPLY_VOLTS=$(2) DENSITY_PICTURES=build/pictures/$(CP_VARIANT)/$(1) $(DENSITY)

.PHONY: cp-corner-fast cp-corner-slow cp-corner-power

cp-corner-fast:
	$(call CP_CORNER,fast_1p32V_m40C)
	$(call CP_CORNER_DENSITY,fast_1p32V_m40C,1.32)

cp-corner-slow:
	$(call CP_CORNER,slow_1p08V_125C)
	$(call CP_CORNER_DENSITY,slow_1p08V_125C,1.08)

cp-corner-power:
	python3 scripts/corner_power.py $(CP_SIGNOFF_OUT)/report.json build/signoff/compact_fast_1p32V_m40C/report.json \
		build/signoff/compact_slow_1p08V_125C/report.json

# power at sustained 100 Msps, with IR drop and current density at the fast corner's figure
CP_PEAK = PEAK_RELEASE=$(CP_VARIANT) PEAK_RESULTS=$(CP_RESULTS) PEAK_SYNTHESIS=$(CP_PLACE_RESULTS) \
	PEAK_WORKLOAD_OUT=$(CP_SIGNOFF_OUT)

.PHONY: cp-peak

cp-peak:
	$(MAKE) --no-print-directory lp-peak-typ lp-peak-fast lp-peak-power $(CP_PEAK)

# the spare cell checks on the placed database, as CI runs them
.PHONY: cp-ci-spares

cp-ci-spares:
	$(MAKE) --no-print-directory spare-cells spare-cells-bad SPARES_ODB=$(CP_PLACE_RESULTS)/3_place.odb
