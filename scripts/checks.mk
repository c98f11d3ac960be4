CHECK_WORK ?= build/checks
CHECK_RESULTS ?= $(FLOW_RESULTS)
CTS_ODB ?= $(CHECK_RESULTS)/4_cts.odb
FINAL_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: clock-tree clock-tree-bad macro-pins macro-pins-bad current-density current-density-bad pin-list pin-list-bad \
	pin-list-update

# clock tree at every corner
# The SRAM views have no fast corner at -40 C, so the -55 C views stand in for it.
CLOCK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_VIEW = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(FLOW_WORK)/views/$(macro)_$(1).lib)
CLOCK_ENV = CLOCK_CORNERS="$(CLOCK_CORNERS)" CLOCK_SDC=constraints/func.sdc CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	CLOCK_UNLOADED_KNOWN="$(CLOCK_UNLOADED_KNOWN)" \
	CLOCK_LIBS_slow_1p08V_125C="$(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(call SRAM_VIEW,slow_1p08V_125C)" \
	CLOCK_LIBS_typ_1p20V_25C="$(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(call SRAM_VIEW,typ_1p20V_25C)" \
	CLOCK_LIBS_fast_1p32V_m40C="$(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(call SRAM_VIEW,fast_1p32V_m55C)"
# signoff's parasitics/CORNER.spef, when there is a run to take them from
CLOCK_SPEF_DIR ?=
# unloaded clock cells that a release's target lets pass, each with its reason where it is set
CLOCK_UNLOADED_KNOWN ?=

clock-tree: sram-views
	$(CLOCK_ENV) CLOCK_ODB=$(CTS_ODB) CLOCK_WORK=$(CHECK_WORK)/clock_tree tclsh scripts/check_clock_tree.tcl

clock-tree-bad: sram-views
	mkdir -p $(CHECK_WORK)
	! $(CLOCK_ENV) CLOCK_ODB=$(CTS_ODB) CLOCK_WORK=$(CHECK_WORK)/clock_tree_bad CLOCK_CASE=tests/cases/clock_tree_late_macro.tcl \
		tclsh scripts/check_clock_tree.tcl > $(CHECK_WORK)/clock_tree_bad.log 2>&1
	cat $(CHECK_WORK)/clock_tree_bad.log
	grep -q "^FAIL: slow_1p08V_125C macro clock .* (u_core/u_rfifo/u_macro/A_CLK against" $(CHECK_WORK)/clock_tree_bad.log

# macro clock, delay select and read data pins
MACRO_ENV = MACRO_SDC=constraints/func.sdc MACRO_SPEF=$(MACRO_SPEF) \
	MACRO_LIBS="$(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(call SRAM_VIEW,slow_1p08V_125C)"
MACRO_SPEF ?=

macro-pins: sram-views
	$(MACRO_ENV) MACRO_ODB=$(FINAL_ODB) $(CHECK_OPENROAD) scripts/check_macro_pins.tcl

macro-pins-bad: sram-views
	mkdir -p $(CHECK_WORK)
	! $(MACRO_ENV) MACRO_ODB=$(PLACED_ODB) MACRO_CASE=tests/cases/macro_pins_delay_open.tcl \
		$(CHECK_OPENROAD) scripts/check_macro_pins.tcl > $(CHECK_WORK)/macro_pins_bad.log 2>&1
	grep -v "INFO ODB" $(CHECK_WORK)/macro_pins_bad.log
	grep -q "^FAIL: u_core/u_cand0/u_macro A_DLY is not tied high" $(CHECK_WORK)/macro_pins_bad.log

# supply current density on signoff's own IR solution
IR_DIR ?= build/signoff/full/ir
DENSITY_PICTURES ?= build/pictures
DENSITY_ENV = DENSITY_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
DENSITY = openroad -python -no_splash -exit scripts/check_current_density.py

current-density:
	$(DENSITY_ENV) DENSITY_IR=$(IR_DIR) DENSITY_ODB=$(FINAL_ODB) DENSITY_PICTURES=$(DENSITY_PICTURES) $(DENSITY)

# The hand-made segments lie on the placed grid. The first set must pass, the second has one via stack over its bar, and
# the third a slanted segment along the west pad ring's supply bus over its bar at the bus's 18 um width.
current-density-bad:
	mkdir -p $(CHECK_WORK)
	$(DENSITY_ENV) DENSITY_IR=tests/cases/current_density_ok DENSITY_ODB=$(PLACED_ODB) $(DENSITY)
	! $(DENSITY_ENV) DENSITY_IR=tests/cases/current_density_over DENSITY_ODB=$(PLACED_ODB) $(DENSITY) \
		> $(CHECK_WORK)/current_density_bad.log 2>&1
	cat $(CHECK_WORK)/current_density_bad.log
	grep -q "^FAIL: VDD via stack on Via1 carries" $(CHECK_WORK)/current_density_bad.log
	! $(DENSITY_ENV) DENSITY_IR=tests/cases/current_density_slanted_over DENSITY_ODB=$(PLACED_ODB) $(DENSITY) \
		> $(CHECK_WORK)/current_density_slanted.log 2>&1
	cat $(CHECK_WORK)/current_density_slanted.log
	grep -q "^FAIL: VDD pad connection on TopMetal1 carries .* 18 um wide$$" $(CHECK_WORK)/current_density_slanted.log

# pin list against the specification's pin table and the committed list
PIN_LIST ?= $(CHECK_WORK)/meilen_bd_pins.csv
PIN_LIST_COMMITTED ?= doc/meilen_bd_pins.csv
PINS_ENV = PINS_SPEC=doc/specification.rst

pin-list:
	$(PINS_ENV) PINS_ODB=$(FINAL_ODB) PINS_OUT=$(PIN_LIST) PINS_COMMITTED=$(PIN_LIST_COMMITTED) \
		$(CHECK_OPENROAD) scripts/check_pin_list.tcl

# The committed list is written only from a layout that passes the other tests of the check.
pin-list-update:
	$(PINS_ENV) PINS_ODB=$(FINAL_ODB) PINS_OUT=$(PIN_LIST) $(CHECK_OPENROAD) scripts/check_pin_list.tcl
	cp $(PIN_LIST) $(PIN_LIST_COMMITTED)

pin-list-bad:
	mkdir -p $(CHECK_WORK)
	! $(PINS_ENV) PINS_ODB=$(PLACED_ODB) PINS_OUT=$(CHECK_WORK)/pin_list_bad.csv PINS_CASE=tests/cases/pin_list_clk_swapped.tcl \
		$(CHECK_OPENROAD) scripts/check_pin_list.tcl > $(CHECK_WORK)/pin_list_bad.log 2>&1
	grep -v "INFO ODB" $(CHECK_WORK)/pin_list_bad.log
	grep -q "^FAIL: clk is not the east end pad of the south side" $(CHECK_WORK)/pin_list_bad.log
	! $(PINS_ENV) PINS_ODB=$(PLACED_ODB) PINS_OUT=$(CHECK_WORK)/pin_list_changed.csv PINS_COMMITTED=tests/cases/pin_list_miso_drive.csv \
		$(CHECK_OPENROAD) scripts/check_pin_list.tcl > $(CHECK_WORK)/pin_list_changed.log 2>&1
	grep -v "INFO ODB" $(CHECK_WORK)/pin_list_changed.log
	grep -q "^FAIL: u_pad_spi_miso differs from the committed list" $(CHECK_WORK)/pin_list_changed.log

# a build leaves the checkout as it found it, apart from the record that SIGNOFF_RECORD asks for
CHECKOUT_BEFORE ?= $(CHECK_WORK)/checkout_before.txt
CHECKOUT_STATUS = git status --porcelain --untracked-files=all | grep -v -x -F -e ' M $(if $(SIGNOFF_RECORD),runs/signoff.csv,-)' | sort

.PHONY: checkout-status checkout-unchanged checkout-unchanged-bad

checkout-status:
	mkdir -p $(CHECK_WORK)
	$(CHECKOUT_STATUS) > $(CHECK_WORK)/checkout_before.txt

checkout-unchanged:
	test -f $(CHECKOUT_BEFORE)
	$(CHECKOUT_STATUS) > $(CHECK_WORK)/checkout_after.txt
	diff $(CHECKOUT_BEFORE) $(CHECK_WORK)/checkout_after.txt

checkout-unchanged-bad:
	! $(MAKE) --no-print-directory checkout-unchanged CHECKOUT_BEFORE=tests/cases/checkout_status_other.txt

# TopMetal2 space beside a wide line (the kit's TM2.bR) on the streamed chip, which sign-off's decks do not report
TOP_METAL2_GDS ?= $(FINAL_RESULTS)/meilen_bd_chip.gds

.PHONY: top-metal2 top-metal2-bad

top-metal2:
	python3 scripts/check_top_metal2.py $(TOP_METAL2_GDS) meilen_bd $(CHECK_WORK)/top_metal2

# The case has two places that break the rule and three pairs that keep it (tests/cases/top_metal2_case.py).
top-metal2-bad:
	mkdir -p $(CHECK_WORK)
	klayout -b -r tests/cases/top_metal2_case.py -rd output=$(CHECK_WORK)/top_metal2_case.gds
	! python3 scripts/check_top_metal2.py $(CHECK_WORK)/top_metal2_case.gds top_metal2_case $(CHECK_WORK)/top_metal2_bad \
		> $(CHECK_WORK)/top_metal2_bad.log 2>&1
	cat $(CHECK_WORK)/top_metal2_bad.log
	grep -q "^TM2.bR place: centre (50.00, 11.50) um" $(CHECK_WORK)/top_metal2_bad.log
	grep -q "^TM2.bR place: centre (850.00, 11.50) um" $(CHECK_WORK)/top_metal2_bad.log
	grep -q "^FAIL: TM2.bR at 2 places in top_metal2_case$$" $(CHECK_WORK)/top_metal2_bad.log
