# spare cells of release 3.0, on the final layout of the compact variant
SPARES_VARIANT ?= low_power_compact_eco
SPARES_ODB ?= $(FLOW_WORK)/results/ihp-sg13g2/meilen_bd/$(SPARES_VARIANT)/6_final.odb
SPARES_TABLE = doc/meilen_bd_compact_spares.csv
SPARES_WORK ?= build/checks/spares

.PHONY: spare-cells spare-cells-bad spare-table

spare-cells:
	SPARES_ODB=$(SPARES_ODB) $(CHECK_OPENROAD) scripts/check_spares.tcl

# one spare output on a working net, and one spare input left open
spare-cells-bad:
	mkdir -p $(SPARES_WORK)
	! SPARES_ODB=$(SPARES_ODB) SPARES_CASE=tests/cases/spares_output_on_logic.tcl $(CHECK_OPENROAD) \
		scripts/check_spares.tcl > $(SPARES_WORK)/output_on_logic.log 2>&1
	grep -v "INFO ODB" $(SPARES_WORK)/output_on_logic.log
	grep -q "^FAIL: output spare_0_nand_0/Y drives net" $(SPARES_WORK)/output_on_logic.log
	! SPARES_ODB=$(SPARES_ODB) SPARES_CASE=tests/cases/spares_input_open.tcl $(CHECK_OPENROAD) \
		scripts/check_spares.tcl > $(SPARES_WORK)/input_open.log 2>&1
	grep -v "INFO ODB" $(SPARES_WORK)/input_open.log
	grep -q "^FAIL: input spare_0_flop/CLK is on no net" $(SPARES_WORK)/input_open.log

# Sign-off compares the committed table with the final layout's (make cp-spare-table).
spare-table:
	SPARES_ODB=$(SPARES_ODB) SPARES_TABLE=$(SPARES_TABLE) $(CHECK_OPENROAD) scripts/spare_table.tcl
