FLOW_DESIGN_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DESIGN_DIR)))

export DESIGN_NAME = meilen_bd
export DESIGN_NICKNAME = meilen_bd
export PLATFORM = ihp-sg13g2

# sources
CORE_RTL ?= $(filter-out %/meilen_bd.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(PROJECT_DIR)/rtl/meilen_bd.sv $(CORE_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# macros and pads, with a view at every corner
# The SRAM Liberty is read from a run-time copy (SRAM_VIEWS, made by flow.mk) whose A_DOUT max_capacitance of 6.4e-14 pF is
# corrected to 0.064 pF. The kit's value stops repair_design (RSZ-0169).
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_VIEWS ?= $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast

# release 2.0
# The low_power variants build the copy of the sources with clock gates, and the tree's hook splits each gate by tap
# zone and balances it with the taps.
ifneq ($(filter low_power%,$(FLOW_VARIANT)),)
LOW_POWER_RTL = $(PROJECT_DIR)/build/low_power/src/rtl
export VERILOG_FILES = $(LOW_POWER_RTL)/meilen_bd.sv $(filter-out %/meilen_bd.sv,$(wildcard $(LOW_POWER_RTL)/*.sv))
export CLOCK_GATE_ZONES = 1
export CLOCK_TREE_BUFFERS ?= sg13g2_buf_4 sg13g2_buf_8
export CLOCK_TREE_DUMMY_LOADS ?= 0
export ECO_SLEW_ROUNDS ?= 1
endif

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 7272
export ABC_AREA = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
export DIE_AREA = 0 0 1948 2812
export CORE_AREA = 359.52 362.88 1587.36 2449.44
export MAKE_TRACKS = $(FLOW_DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DESIGN_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_DESIGN_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DESIGN_DIR)/scan.tcl
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DESIGN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DESIGN_DIR)/regions.tcl
export TAPCELL_TCL = $(FLOW_DESIGN_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DESIGN_DIR)/pdn.tcl

# release 1.1 grid
# At sustained 100 Msps the Metal1 rails beside the vertical straps carry the most current. The straps stand 54.57 um
# apart on each net (23 VSS and 22 VDD), against 75.6 um, and end 13.6 um from both core edges. Their via stacks
# took enough of the sample history channel's tracks that global routing overflowed there after repair, so that
# channel has 24 rows, as in release 3.0. Release 2.0 keeps the grid and macro places of its layout.
ifeq ($(filter low_power%,$(FLOW_VARIANT)),)
export PDN_PITCH_VERTICAL = 54.57
export PDN_PITCH_HORIZONTAL = 75.6
export MACRO_WIDE_CHANNEL = u_shist1 24
# The post-route ECO sizes the drivers of pins over their slew limit (u_shist0's A_MEN at 0.677 ns against 0.595 ns in
# run 29) and gives the reset synchronizers a delay cell for removal in scan shift.
export ECO_SLEW_ROUNDS = 1
export ECO_RESET_REMOVAL = 1
endif

# release 3.0 outline
# The compact variants take one of the floorplan study's outlines (COMPACT_OUTLINE, c for release 3.0), with the west
# pads spread over the whole side and a correlator region shaped to the field below the macro stack. Core edges sit on
# the site and row grid, about 360 um inside the die on every side.
ifneq ($(filter low_power_compact%,$(FLOW_VARIANT)),)
COMPACT_OUTLINE ?= c
ifeq ($(COMPACT_OUTLINE),a)
export DIE_AREA = 0 0 1780 2612
export CORE_AREA = 359.52 362.88 1419.36 2249.10
export CORRELATOR_SITES = 1167
export CORRELATOR_ROWS = 190
endif
ifeq ($(COMPACT_OUTLINE),b)
export DIE_AREA = 0 0 1852 2510
export CORE_AREA = 359.52 362.88 1491.36 2147.04
export CORRELATOR_SITES = 1334
export CORRELATOR_ROWS = 172
endif
ifeq ($(COMPACT_OUTLINE),c)
export DIE_AREA = 0 0 1916 2426
export CORE_AREA = 359.52 362.88 1555.20 2063.88
export CORRELATOR_SITES = 1542
export CORRELATOR_ROWS = 148
export PDN_PITCH_VERTICAL = 68.73
export PDN_PITCH_HORIZONTAL = 76.08
export MACRO_WIDE_CHANNEL = u_shist1 24
endif
export PAD_WEST_SPREAD = 1
export SPARE_CELLS ?= 1
export ECO_SCAN_EN_HOLD = 1
export ECO_DIODE_PULL = 1
export ECO_CLOCK_FANOUT = 1
export ECO_CHAIN_NET_KEEP = 1
export SCAN_HOLD_MARGIN = 0.15
endif

# placement
export PLACE_DENSITY = 0.62
export PRE_DETAIL_PLACE_TCL = $(FLOW_DESIGN_DIR)/region_members.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DESIGN_DIR)/place_repair.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_REPORT_METRICS = 1

# scan chains and clock tree
# The stock repair after the tree is skipped, because the hook times the built tree against the constraints read
# again (FLOW_SDC). IHP's fanout limit of 8 holds on clock nets too.
export PRE_CTS_TCL = $(FLOW_DESIGN_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DESIGN_DIR)/cts_post.tcl
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.08
# Sign-off's extraction read setup up to 0.5 ns worse, and slew and load up to three times the limit on long Metal5
# nets, than the estimates that repair works from.
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# Release 3.0's gate copies and delay buffers take names without slashes, so that the parasitics find every one, and
# tree buffers that the macro clock pin join leaves without a load are removed. Earlier releases keep their layouts.
ifneq ($(filter low_power_compact%,$(FLOW_VARIANT)),)
export CLOCK_FLAT_NAMES = 1
export CLOCK_PRUNE_UNLOADED = 1
export CLOCK_PULL_BUFFERS = 1
endif

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DESIGN_DIR)/route_pre.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
