# functional ECOs on the released layout
# Each ECO's RTL, model and test changes are eco/NAME.patch, applied to a copy of the sources under build/eco/NAME/src.
# The copy is refreshed by content, so that an unchanged patch leaves its files' dates, and the stages after it, alone.
ECO_NAME ?= skip_empty
ECO_PATCH ?= eco/$(ECO_NAME).patch
ECO_SRC = build/eco/$(ECO_NAME)/src
ECO_STAGING = build/eco/$(ECO_NAME)/staging

# cases that only the patched generator writes
ECO_CASES ?= skip_*

.PHONY: eco-src eco-src-copy eco-src-bad

# Release builds that run side by side in one checkout share the patched copies, so each copy is made under one lock
# (build/eco/.copy.lock), and no build clears a staging folder that another is still patching or copying from.
eco-src:
	mkdir -p build/eco
	flock build/eco/.copy.lock $(MAKE) --no-print-directory eco-src-copy

# The patched generator writes every case again. The cases of the release before must come out byte for byte as
# committed, which shows that the patched model still gives release 1.1 with the new bit at 0.
eco-src-copy:
	rm -rf $(ECO_STAGING)
	mkdir -p $(ECO_STAGING)/tests $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_STAGING)/
	cp -r tests/cases $(ECO_STAGING)/tests/
	patch -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_STAGING) < $(ECO_PATCH)
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_STAGING)/model/gen_cases.py --out $(ECO_STAGING)/tests/cases \
		> build/eco/$(ECO_NAME)/gen_cases.log
	diff -r $(foreach pattern,$(ECO_CASES),-x '$(pattern)') tests/cases $(ECO_STAGING)/tests/cases
	python3 scripts/eco_design.py $(ECO_STAGING)/design.json $(ECO_SRC) > $(ECO_STAGING)/design.json.moved
	mv $(ECO_STAGING)/design.json.moved $(ECO_STAGING)/design.json
	rsync -r --checksum --delete $(ECO_STAGING)/ $(ECO_SRC)/

# a patch with a hunk that no longer applies must stop the copy before anything is generated or moved
eco-src-bad:
	mkdir -p build/eco
	! $(MAKE) --no-print-directory eco-src ECO_NAME=bad ECO_PATCH=tests/cases/eco_bad.patch > build/eco/bad.log 2>&1
	cat build/eco/bad.log
	grep -q 'FAILED' build/eco/bad.log
	test ! -e build/eco/bad/src/design.json

# the patched RTL, synthesized as the base flow does, into the ECO's own variant
ECO_RESULTS_DIR = $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/$(ECO_NAME)
ECO_RTL = $(CURDIR)/$(ECO_SRC)/rtl
ECO_SYNTH_FILES = VERILOG_FILES="$(ECO_RTL)/meilen_bd.sv $(filter-out %/meilen_bd.sv,$(wildcard $(ECO_RTL)/*.sv))"

.PHONY: eco-synth

eco-synth: eco-src sram-views
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) $(ECO_SYNTH_FILES) synth

# the ECO on release 1.1's final layout, written as 6_1_fill.odb of the variant, and its report and GDS steps
ECO_START_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/eco
ECO_LAYOUT_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/meilen_bd/$(ECO_NAME)/5_5_$(ECO_NAME).log
ECO_LAYOUT_DRC = $(FLOW_WORK)/reports/ihp-sg13g2/meilen_bd/$(ECO_NAME)/5_5_$(ECO_NAME)_drc.rpt

.PHONY: eco-layout

eco-layout: $(ECO_RESULTS_DIR)/6_final.gds

$(ECO_RESULTS_DIR)/6_final.gds: $(ECO_START_RESULTS)/6_final.odb eco/$(ECO_NAME).tcl | sram-views
	rm -f $(ECO_LAYOUT_LOG) $(ECO_LAYOUT_DRC)
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME).tcl RUN_LOG_NAME_STEM=5_5_$(ECO_NAME) \
		ECO_START=$(ECO_START_RESULTS)/6_final.odb ECO_SDC=$(ECO_START_RESULTS)/6_final.sdc \
		ECO_SCAN_LOG=$(FLOW_WORK)/logs/ihp-sg13g2/meilen_bd/base/4_1_cts.log
	grep -q "^eco done" $(ECO_LAYOUT_LOG)
	$(call ECO_CLEAN,$(ECO_LAYOUT_DRC))
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_report do-gds

# release 1.2: release 1.1's layout, the ECO and its sign-off, then the own checks on the ECO's layout
# Release 1.1's stages are remade only where their inputs changed. The checks keep their work apart from release
# 1.1's, so that both parts can run in one checkout.
ECO_CONFIG = signoff/meilen_bd_$(ECO_NAME).toml
ECO_SIGNOFF_OUT = build/signoff/$(ECO_NAME)
ECO_CHECKS = pin-list eco-signoff-run scan-shift bist-netlist xprop-netlist clock-tree macro-pins current-density latency \
	check-floorplan views eco-paths eco-image eco-peak top-metal2 checkout-unchanged
ECO_ENV = FINAL_RESULTS=$(ECO_RESULTS_DIR) FINAL_ODB=$(ECO_RESULTS_DIR)/6_final.odb CTS_ODB=$(ECO_RESULTS_DIR)/6_final.odb \
	PLACED_ODB=$(ECO_RESULTS_DIR)/6_final.odb \
	FLOORPLAN_REGION_ODB=$(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/base/3_place.odb SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	CLOCK_SPEF_DIR=$(CURDIR)/$(ECO_SIGNOFF_OUT)/parasitics MACRO_SPEF=$(CURDIR)/$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	IR_DIR=$(ECO_SIGNOFF_OUT)/ir DENSITY_PICTURES=build/pictures/$(ECO_NAME) NETLIST=$(ECO_RESULTS_DIR)/6_final.v \
	SCAN_LOG=$(ECO_LAYOUT_LOG) CHECK_WORK=build/checks/$(ECO_NAME) \
	VIEWS_WORK=build/views/$(ECO_NAME) TB_BUILD=$(CURDIR)/build/tb/$(ECO_NAME) DESIGN_JSON=$(ECO_SRC)/design.json \
	CLOCK_UNLOADED_KNOWN=$(UNLOADED_KNOWN)

.PHONY: eco-signoff eco-checks eco-signoff-run eco-bench

eco-signoff:
	$(MAKE) --no-print-directory checkout-status CHECK_WORK=build/checks/$(ECO_NAME)
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory chip FLOW_VARIANT=$(ECO_NAME) CHIP_FROM=eco-layout
	$(MAKE) --no-print-directory eco-checks

eco-checks:
	$(ECO_ENV) bash scripts/run_checks.sh $(ECO_CHECKS)

eco-signoff-run:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_RECORD)

# the ECO's sources alone, as CI runs them
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(ECO_NAME)_bench

# worst paths through the new cells, on the ECO sign-off run's parasitics, for the run record
ECO_REPORT_LIBS_slow_1p08V_125C = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(call SRAM_VIEW,slow_1p08V_125C)
ECO_REPORT_LIBS_fast_1p32V_m40C = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(call SRAM_VIEW,fast_1p32V_m55C)

.PHONY: eco-paths eco-image

ECO_PATHS = REPORT_ODB=$(ECO_RESULTS_DIR)/6_final.odb REPORT_START=$(ECO_START_RESULTS)/6_final.odb \
	REPORT_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$(1).spef REPORT_LIBS="$(ECO_REPORT_LIBS_$(1))" REPORT_DELAY=$(2) \
	$(CHECK_OPENROAD) eco/report_paths.tcl > build/checks/$(ECO_NAME)/paths_$(1).log 2>&1 \
	|| { cat build/checks/$(ECO_NAME)/paths_$(1).log; exit 1; }; grep "^path \|^worst" build/checks/$(ECO_NAME)/paths_$(1).log

eco-paths:
	mkdir -p build/checks/$(ECO_NAME)
	$(call ECO_PATHS,slow_1p08V_125C,max)
	$(call ECO_PATHS,fast_1p32V_m40C,min)

eco-image:
	mkdir -p build/pictures/$(ECO_NAME)
	ECO_ODB=$(ECO_RESULTS_DIR)/6_final.odb ECO_START=$(ECO_START_RESULTS)/6_final.odb \
		PICTURE=build/pictures/$(ECO_NAME)/meilen_bd_$(ECO_NAME)_region.png \
		openroad -python -no_splash -exit eco/region_image.py
