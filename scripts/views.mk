VIEWS_WORK ?= build/views
# checks.mk defaults FINAL_ODB to the base variant, so only a FINAL_ODB that is given replaces the ECO's layout here
VIEWS_ODB = $(if $(filter command line environment,$(origin FINAL_ODB)),$(FINAL_ODB),$(FINAL_RESULTS)/6_final.odb)
VIEWS_CHIP_GDS = $(dir $(VIEWS_ODB))meilen_bd_chip.gds
VIEWS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEWS_MODES = func scan_shift mbist
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
VIEWS_SDC_FILES = $(wildcard constraints/*.sdc)
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
VIEWS_BONDPAD = bondpad_70x70

VIEWS = $(addprefix $(VIEWS_WORK)/meilen_bd,.gds .lef .v _pg.v $(foreach corner,$(CLOCK_CORNERS),_$(corner).spef _$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

.PHONY: views views-bad

# every view, then each read back by its consumer
views: $(VIEWS)
	$(VIEWS_READ_ENV) VIEWS_DIR=$(VIEWS_WORK) VIEWS_READ_WORK=$(VIEWS_WORK)/read tclsh scripts/read_views.tcl

# sign-off GDS, with seal ring and fill
$(VIEWS_WORK)/meilen_bd.gds: $(VIEWS_CHIP_GDS) $(VIEWS_ODB)
	test $(VIEWS_CHIP_GDS) -nt $(VIEWS_ODB) || { echo "FAIL: $(VIEWS_CHIP_GDS) is older than $(VIEWS_ODB)"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

# abstract and netlists
$(VIEWS_WORK)/meilen_bd.lef $(VIEWS_WORK)/meilen_bd.v $(VIEWS_WORK)/meilen_bd_pg.v &: $(VIEWS_ODB) scripts/write_views.tcl
	VIEWS_STEP=layout VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_WORK)/meilen_bd $(VIEWS_OPENROAD) scripts/write_views.tcl

# parasitics of the sign-off run, which extracts with the kit's rules scaled for each corner
# Sign-off rewrites the extractor's divider to |, and a reader that takes | as its path divider then misses the clock
# buffers whose names hold an escaped slash. The copy gets the extractor's / back, which matches the names as written.
$(VIEWS_WORK)/meilen_bd_%.spef: $(VIEWS_SPEF_DIR)/%.spef $(VIEWS_ODB)
	test $< -nt $(VIEWS_ODB) || { echo "FAIL: $< is older than $(VIEWS_ODB), run make signoff-run"; exit 1; }
	mkdir -p $(@D)
	sed '1,20s/^\*DIVIDER |$$/*DIVIDER \//' $< > $@
	grep -q '^\*DIVIDER /$$' $@

$(VIEWS_SPEF_DIR)/%.spef:
	@echo "FAIL: $@ is missing, the SPEF views are taken from a sign-off run on $(VIEWS_ODB) (make signoff-run)"
	@exit 1

# timing models in functional mode, one corner a session
$(VIEWS_WORK)/meilen_bd_%.lib: $(VIEWS_WORK)/meilen_bd_%.spef $(VIEWS_ODB) $(VIEWS_SDC_FILES) scripts/write_views.tcl | sram-views
	$(CLOCK_ENV) VIEWS_STEP=timing VIEWS_CORNER=$* VIEWS_SDC=constraints/func.sdc VIEWS_ODB=$(VIEWS_ODB) \
		VIEWS_SPEF=$< VIEWS_OUT=$@ $(VIEWS_OPENROAD) scripts/write_views.tcl

# constraints of each mode as read on the routed layout, with propagated clocks
VIEWS_SDC_CORNER = $(firstword $(CLOCK_CORNERS))

$(VIEWS_WORK)/meilen_bd_%.sdc: constraints/%.sdc $(VIEWS_WORK)/meilen_bd_$(VIEWS_SDC_CORNER).spef $(VIEWS_ODB) $(VIEWS_SDC_FILES) \
		scripts/write_views.tcl | sram-views
	$(CLOCK_ENV) VIEWS_STEP=sdc VIEWS_CORNER=$(VIEWS_SDC_CORNER) VIEWS_SDC=$< VIEWS_ODB=$(VIEWS_ODB) \
		VIEWS_SPEF=$(VIEWS_WORK)/meilen_bd_$(VIEWS_SDC_CORNER).spef VIEWS_OUT=$@ $(VIEWS_OPENROAD) scripts/write_views.tcl

# read-back
# More than VIEWS_UNANNOTATED loaded drivers without parasitics fail it. Ports' bond pad wires are not counted.
VIEWS_UNANNOTATED ?= 0
VIEWS_GDS_LAYERS ?= 40
VIEWS_READ_ENV = $(CLOCK_ENV) VIEWS_CORNERS="$(CLOCK_CORNERS)" VIEWS_MODES="$(VIEWS_MODES)" \
	VIEWS_LEFS="$(addprefix $(PLATFORM_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef $(VIEWS_BONDPAD).lef \
		RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef)" \
	VIEWS_BONDPAD=$(VIEWS_BONDPAD) VIEWS_UNANNOTATED=$(VIEWS_UNANNOTATED) VIEWS_GDS_LAYERS=$(VIEWS_GDS_LAYERS) \
	PYTHON_EXE=$(PYTHON_EXE)

# The bad copy links the built views and replaces three: the abstract cut off halfway, the fast model by the slow one,
# and the slow SPEF by sign-off's own with the divider |.
VIEWS_BAD = build/views_bad
VIEWS_FAST = $(lastword $(CLOCK_CORNERS))
VIEWS_SLOW = $(firstword $(CLOCK_CORNERS))

views-bad: $(VIEWS)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	ln $(VIEWS) $(VIEWS_BAD)/
	rm $(VIEWS_BAD)/meilen_bd.lef $(VIEWS_BAD)/meilen_bd_$(VIEWS_FAST).lib $(VIEWS_BAD)/meilen_bd_$(VIEWS_SLOW).spef
	head -n $$(( $$(wc -l < $(VIEWS_WORK)/meilen_bd.lef) / 2 )) $(VIEWS_WORK)/meilen_bd.lef > $(VIEWS_BAD)/meilen_bd.lef
	sed 's/meilen_bd_$(VIEWS_SLOW)/meilen_bd_$(VIEWS_FAST)/' $(VIEWS_WORK)/meilen_bd_$(VIEWS_SLOW).lib \
		> $(VIEWS_BAD)/meilen_bd_$(VIEWS_FAST).lib
	cp $(VIEWS_SPEF_DIR)/$(VIEWS_SLOW).spef $(VIEWS_BAD)/meilen_bd_$(VIEWS_SLOW).spef
	! $(VIEWS_READ_ENV) VIEWS_ONLY="lef model_* timing_$(VIEWS_SLOW)" VIEWS_DIR=$(VIEWS_BAD) VIEWS_READ_WORK=$(VIEWS_BAD)/read \
		tclsh scripts/read_views.tcl > $(VIEWS_BAD)/read.log 2>&1
	cat $(VIEWS_BAD)/read.log
	grep -q "^FAIL: lef: " $(VIEWS_BAD)/read.log
	grep -q "^FAIL: the $(VIEWS_FAST) model's latest output" $(VIEWS_BAD)/read.log
	grep -q "^FAIL: timing_$(VIEWS_SLOW): [0-9]* loaded drivers have no parasitics" $(VIEWS_BAD)/read.log
