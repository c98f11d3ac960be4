FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/meilen_bd/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/meilen_bd/$(FLOW_VARIANT)

# ORFS runs from the project root, so that the SDC sources its shared files by relative path
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	TMPDIR=/tmp
OPENROAD_BATCH = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place cts route finish chip ci-flow flow-checks check-floorplan check-floorplan-bad flow-checks-bad \
	sram-views place-image route-image unit-image record-pictures

# sram views with the output load limit in the right unit
SRAM_LIBS = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(macro)_$(corner).lib))

$(FLOW_WORK)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

sram-views: $(addprefix $(FLOW_WORK)/views/,$(SRAM_LIBS))

synth: sram-views
	$(ORFS) synth

floorplan: sram-views
	$(ORFS) floorplan

place: sram-views
	$(ORFS) place

# The scan shift hold step rewrites 4_cts.odb in a session with the scan_shift constraints, once for each new tree, and
# the report hold step after it in a session for each corner.
SCAN_HOLD_LOG = $(FLOW_LOGS)/4_2_scan_hold.log

cts: sram-views
	$(ORFS) cts
	if ! grep -q "^scan hold done" $(SCAN_HOLD_LOG) 2>/dev/null || [ $(FLOW_RESULTS)/4_1_cts.odb -nt $(SCAN_HOLD_LOG) ]; then \
		rm -f $(SCAN_HOLD_LOG); \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_hold.tcl RUN_LOG_NAME_STEM=4_2_scan_hold \
			FLOW_SCAN_SDC=$(CURDIR)/constraints/scan_shift.sdc; \
	fi
	grep -q "^scan hold done" $(SCAN_HOLD_LOG)
	previous=$(SCAN_HOLD_LOG); for corner in slow fast; do \
		log=$(FLOW_LOGS)/4_3_report_hold_$$corner.log; \
		if ! grep -q "^report hold $$corner done" $$log 2>/dev/null || [ $$previous -nt $$log ]; then \
			rm -f $$log; \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_hold_corner.tcl RUN_LOG_NAME_STEM=4_3_report_hold_$$corner \
				CORNERS=$$corner || exit 1; \
		fi; \
		grep -q "^report hold $$corner done" $$log || exit 1; \
		previous=$$log; \
	done

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# timing ECO on the routed layout of ECO_FROM, written as the variant eco
# The ECO writes 6_1_fill.odb and its SDC, and the finish steps run from there, so that the variant builds no
# earlier stage. make chip FLOW_VARIANT=eco then takes the ECO's layout.
ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_ODB ?= $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/$(ECO_FROM)/5_2_route.odb
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/$(ECO_VARIANT)
ECO_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/meilen_bd/$(ECO_VARIANT)/5_4_eco.log
ECO_DRC = $(FLOW_WORK)/reports/ihp-sg13g2/meilen_bd/$(ECO_VARIANT)/5_4_eco_drc.rpt
# The router's report has a "violation type" line for each marker, and is empty when the route is clean.
ECO_CLEAN = { test -f $(1) && ! grep -q "violation type" $(1); }

.PHONY: eco eco-bad
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_ODB) flow/eco.tcl | sram-views
	rm -f $(ECO_LOG) $(ECO_DRC)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_ODB=$(ECO_ODB)
	grep -q "^eco done" $(ECO_LOG)
	$(call ECO_CLEAN,$(ECO_DRC))
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

eco-bad:
	mkdir -p $(dir $(ECO_DRC))
	printf 'violation type: Metal Spacing\n\tsrcs: net:a net:b\n\tbbox = ( 1.0, 1.0 ) - ( 1.1, 1.2 ) on Layer Metal2\n' \
		> $(dir $(ECO_DRC))eco_bad_drc.rpt
	! $(call ECO_CLEAN,$(dir $(ECO_DRC))eco_bad_drc.rpt)
	! $(call ECO_CLEAN,$(dir $(ECO_DRC))eco_missing_drc.rpt)

# seal ring and fill
# All are drawn into the streamed layout's top cell. The seal ring script's width is the die's height, and its height
# the die's width. The kit's fill script draws the metals, and flow/metal_fill.py fills the gaps that it leaves in the
# routed core. The kit's Activ and GatPoly step does not finish on a die of this size, so flow/front_fill.py draws
# those in stripes outside the cell outlines.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
CHIP_GDS = $(FLOW_RESULTS)/meilen_bd_chip.gds

CHIP_FROM ?= $(if $(filter $(ECO_VARIANT),$(FLOW_VARIANT)),eco,finish)

chip: $(CHIP_FROM)
	awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(FLOW_RESULTS)/6_final.def > $(FLOW_RESULTS)/die_size.txt
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$$(cut -d' ' -f2 $(FLOW_RESULTS)/die_size.txt) -rd height=$$(cut -d' ' -f1 $(FLOW_RESULTS)/die_size.txt) \
		-rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(FLOW_RESULTS)/6_sealed.gds 2>&1 | tee $(FLOW_LOGS)/7_sealring.log
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ \
		-rd output_file=$(FLOW_RESULTS)/6_metal_fill.gds $(FLOW_RESULTS)/6_sealed.gds 2>&1 | tee $(FLOW_LOGS)/7_filler.log
	klayout -b -r flow/metal_fill.py -rd input=$(FLOW_RESULTS)/6_metal_fill.gds -rd output=$(FLOW_RESULTS)/6_fine_fill.gds \
		2>&1 | tee $(FLOW_LOGS)/7_metal_fill.log
	grep -q "fine fill Metal5" $(FLOW_LOGS)/7_metal_fill.log
	klayout -b -r flow/front_fill.py -rd input=$(FLOW_RESULTS)/6_fine_fill.gds -rd output=$(CHIP_GDS) 2>&1 \
		| tee $(FLOW_LOGS)/7_front_fill.log
	grep -q "front-end fill" $(FLOW_LOGS)/7_front_fill.log

# checks on the placed design
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
CHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(filter %_slow_1p08V_125C.lib,$(addprefix $(FLOW_WORK)/views/,$(SRAM_LIBS)))
CHECK_ENV = PLACED_ODB=$(PLACED_ODB) CHECK_LIBS="$(CHECK_LIBS)"
FLOORPLAN_ENV = PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=flow/config.mk IO_SEALRING_OFFSET=70 IO_BONDPAD_SIZE=70

# A name that matches nothing is only a warning in OpenSTA, so the log is searched for it.
UNMATCHED = "STA-[0-9]+\].*(not found|no valid objects)"

flow-checks: sram-views
	mkdir -p $(FLOW_LOGS)
	$(CHECK_ENV) CHECK_SUPPLY=1 CHECK_SDC=constraints/func.sdc $(OPENROAD_BATCH) flow/ci_checks.tcl 2>&1 | tee $(FLOW_LOGS)/checks_func.log
	$(CHECK_ENV) CHECK_SUPPLY=0 CHECK_SDC=constraints/scan_shift.sdc $(OPENROAD_BATCH) flow/ci_checks.tcl 2>&1 | tee $(FLOW_LOGS)/checks_scan_shift.log
	$(CHECK_ENV) CHECK_SUPPLY=0 CHECK_SDC=constraints/mbist.sdc $(OPENROAD_BATCH) flow/ci_checks.tcl 2>&1 | tee $(FLOW_LOGS)/checks_mbist.log
	grep -q "FLOW CHECKS PASSED" $(FLOW_LOGS)/checks_func.log
	grep -q "FLOW CHECKS PASSED" $(FLOW_LOGS)/checks_scan_shift.log
	grep -q "FLOW CHECKS PASSED" $(FLOW_LOGS)/checks_mbist.log
	! grep -E $(UNMATCHED) $(FLOW_LOGS)/checks_func.log $(FLOW_LOGS)/checks_scan_shift.log $(FLOW_LOGS)/checks_mbist.log

flow-checks-bad: sram-views
	mkdir -p $(FLOW_LOGS)
	$(CHECK_ENV) CHECK_SUPPLY=0 CHECK_SDC=tests/cases/sdc_unmatched.sdc $(OPENROAD_BATCH) flow/ci_checks.tcl > $(FLOW_LOGS)/unmatched_case.log 2>&1
	grep -E $(UNMATCHED) $(FLOW_LOGS)/unmatched_case.log

check-floorplan:
	$(FLOORPLAN_ENV) $(OPENROAD_BATCH) scripts/check_floorplan.tcl

check-floorplan-bad:
	! $(FLOORPLAN_ENV) FLOORPLAN_CASE=tests/cases/floorplan_rfifo_r180.tcl $(OPENROAD_BATCH) scripts/check_floorplan.tcl

ci-flow: place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-checks check-floorplan
	signoff run signoff/meilen_bd.toml --early $(PLACED_ODB)

# pictures go to PICTURES, and make record-pictures copies them into runs/ for the run whose figures are committed
PICTURES ?= build/pictures
PICTURES_RECORD ?= runs

place-image:
	mkdir -p $(PICTURES)
	PLACED_ODB=$(PLACED_ODB) PICTURE=$(PICTURES)/meilen_bd_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD_BATCH) flow/image.tcl

route-image:
	mkdir -p $(PICTURES)
	ROUTED_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE=$(PICTURES)/meilen_bd_route.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_BATCH) flow/route_image.tcl

unit-image:
	mkdir -p $(PICTURES)
	ROUTED_ODB=$(or $(ROUTED_ODB),$(FLOW_RESULTS)/6_final.odb) UNIT_PICTURE=$(PICTURES)/meilen_bd_units.png \
		openroad -python -no_splash -exit flow/unit_image.py

record-pictures:
	ls $(PICTURES)/*.png
	mkdir -p $(PICTURES_RECORD)
	cp $(PICTURES)/*.png $(PICTURES_RECORD)/
