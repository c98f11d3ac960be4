ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TB_BUILD ?= $(ROOT)/build/tb
BUILD := $(TB_BUILD)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(ROOT)/tests/models/pad_models.sv
ICARUS_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v
SRAMS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
         $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
         $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
# the macro models of the sign-off bench, which plant the stuck-at cells of a +faults list
FAULT_SRAMS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(ROOT)/tb/sram_fault_models.sv
DESIGN_JSON ?= design.json
RTL = $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j 4
TESTS := single slots workload limits_alpha limits_bank spi resets bist long bist_faults
FAULT_LIST := tests/cases/bist_march_faults.hex
PERIOD_NS := 7.272

export TMPDIR := /tmp

.PHONY: all model model-test bench bist-faults-bad latency latency-bad bist-fault bist-fault-bad macro-model \
        macro-model-bad xprop xprop-bad scan-shift scan-shift-bad scan-shift-gate-bad q-delay-models-bad bist-netlist \
        bist-netlist-bad xprop-netlist xprop-netlist-bad

all: model-test bench latency bist-fault macro-model xprop

model:
	cd $(ROOT) && python3 model/gen_cases.py

model-test:
	cd $(ROOT) && python3 -m unittest discover -s tests/model

# top-level testbench, every run
$(BUILD)/bench/bench: $(addprefix $(ROOT)/,$(RTL)) $(ROOT)/tb/spi_host.sv $(ROOT)/tb/meilen_bd_tb.sv \
                      $(ROOT)/tb/sram_fault_models.sv $(ROOT)/tests/models/pad_models.sv
	mkdir -p $(BUILD)/bench
	cd $(ROOT) && $(VERILATOR) --Mdir $(BUILD)/bench --top-module meilen_bd_tb -o bench \
	  $(CELLS) $(FAULT_SRAMS) $(RTL) tb/spi_host.sv tb/meilen_bd_tb.sv > $(BUILD)/bench/build.log 2>&1

bench: $(BUILD)/bench/bench
	cd $(ROOT) && failed=""; for test in $(TESTS); do \
	  faults=""; if [ $$test = bist_faults ]; then faults=+faults=$(FAULT_LIST); fi; \
	  $< +test=$$test $$faults +period_ns=$(PERIOD_NS) > $(BUILD)/bench/$$test.log 2>&1; \
	  if grep -v '^- ' $(BUILD)/bench/$$test.log | tail -1 | grep -qx 'BENCH PASS'; then echo "$$test: BENCH PASS"; \
	  else echo "$$test: $$(grep -m1 'BENCH FAIL\|%Error' $(BUILD)/bench/$$test.log)"; failed="$$failed $$test"; fi; \
	done; test -z "$$failed"

# the fault planted in u_chist_even, expected in u_chist_odd
bist-faults-bad: $(BUILD)/bench/bench
	cd $(ROOT) && $< +test=bist_faults +faults=tests/cases/bist_march_faults_bad.hex +period_ns=$(PERIOD_NS) \
	  > $(BUILD)/bench/bist_faults_bad.log 2>&1; cat $(BUILD)/bench/bist_faults_bad.log
	grep -v '^- ' $(BUILD)/bench/bist_faults_bad.log | tail -1 | grep -qx 'BENCH PASS'

# FIFO output to threshold decision
$(BUILD)/latency/latency: $(ROOT)/tests/latency/latency_tb.sv $(ROOT)/tb/spi_host.sv
	mkdir -p $(BUILD)/latency
	cd $(ROOT) && $(VERILATOR) --Mdir $(BUILD)/latency --top-module latency_tb -o latency \
	  $(CELLS) $(SRAMS) $(RTL) tests/latency/latency_tb.sv > $(BUILD)/latency/build.log 2>&1

latency: $(BUILD)/latency/latency
	cd $(ROOT) && $< +limit=tests/cases/latency_limit.hex | tee $(BUILD)/latency/run.log
	grep -q 'LATENCY PASS' $(BUILD)/latency/run.log

latency-bad: $(BUILD)/latency/latency
	cd $(ROOT) && $< +limit=tests/cases/latency_limit_bad.hex | tee $(BUILD)/latency/bad.log
	grep -q 'LATENCY PASS' $(BUILD)/latency/bad.log

# memory BIST against stuck-at cells in an own macro model
$(BUILD)/bist_fault/bist_fault: $(wildcard $(ROOT)/tests/bist_fault/*.sv) $(ROOT)/tb/spi_host.sv
	mkdir -p $(BUILD)/bist_fault
	cd $(ROOT) && $(VERILATOR) --Mdir $(BUILD)/bist_fault --top-module bist_fault_tb -o bist_fault \
	  $(CELLS) tests/bist_fault/fault_sram.sv tests/bist_fault/sram_256x64_model.sv \
	  tests/bist_fault/sram_256x48_model.sv $(RTL) tb/spi_host.sv tests/bist_fault/bist_fault_tb.sv \
	  > $(BUILD)/bist_fault/build.log 2>&1

bist-fault: $(BUILD)/bist_fault/bist_fault
	cd $(ROOT) && $< +faults=tests/cases/bist_faults.hex | tee $(BUILD)/bist_fault/run.log
	grep -q 'BIST FAULT PASS' $(BUILD)/bist_fault/run.log

bist-fault-bad: $(BUILD)/bist_fault/bist_fault
	cd $(ROOT) && $< +faults=tests/cases/bist_faults_bad.hex | tee $(BUILD)/bist_fault/bad.log
	grep -q 'BIST FAULT PASS' $(BUILD)/bist_fault/bad.log

# the fault models against the kit's, cycle by cycle on random accesses
$(BUILD)/macro_model/kit.vvp: $(ROOT)/tests/macro_model/model_compare_tb.sv
	mkdir -p $(BUILD)/macro_model
	iverilog -g2012 -DFUNCTIONAL -o $@ $(SRAMS) $<

$(BUILD)/macro_model/faults.vvp: $(ROOT)/tests/macro_model/model_compare_tb.sv $(ROOT)/tb/sram_fault_models.sv
	mkdir -p $(BUILD)/macro_model
	iverilog -g2012 -DFUNCTIONAL -o $@ $(FAULT_SRAMS) $<

macro-model: $(BUILD)/macro_model/kit.vvp $(BUILD)/macro_model/faults.vvp
	cd $(ROOT) && vvp -n $(BUILD)/macro_model/kit.vvp > $(BUILD)/macro_model/kit.log
	cd $(ROOT) && vvp -n $(BUILD)/macro_model/faults.vvp > $(BUILD)/macro_model/faults.log
	grep -q 'MODEL TRACE END' $(BUILD)/macro_model/kit.log
	cmp $(BUILD)/macro_model/kit.log $(BUILD)/macro_model/faults.log
	@echo 'MACRO MODEL PASS'

# the same comparison with the bench's fault list planted
macro-model-bad: $(BUILD)/macro_model/kit.vvp $(BUILD)/macro_model/faults.vvp
	cd $(ROOT) && vvp -n $(BUILD)/macro_model/kit.vvp > $(BUILD)/macro_model/kit.log
	cd $(ROOT) && vvp -n $(BUILD)/macro_model/faults.vvp +faults=$(FAULT_LIST) | grep -v 'WARNING\|stuck at' \
	  > $(BUILD)/macro_model/bad.log
	grep -q 'MODEL TRACE END' $(BUILD)/macro_model/kit.log
	cmp $(BUILD)/macro_model/kit.log $(BUILD)/macro_model/bad.log

# four-state simulation on a plain-Verilog copy of the RTL
$(BUILD)/xprop/meilen_bd.v: $(addprefix $(ROOT)/,$(RTL)) $(ROOT)/tests/xprop/cell_ports.v
	mkdir -p $(BUILD)/xprop
	cd $(ROOT) && yosys -q -l $(BUILD)/xprop/yosys.log \
	  -p 'read_slang --ignore-assertions tests/xprop/cell_ports.v $(RTL); hierarchy -top meilen_bd; proc; bwmuxmap; write_verilog -noattr $@'

$(BUILD)/xprop/%.vvp: $(BUILD)/xprop/meilen_bd.v $(ROOT)/tests/xprop/xprop_tb.v $(ROOT)/tests/cases/%.hex
	cd $(ROOT) && iverilog -g2012 -DFUNCTIONAL -DXPROP_SETTING='"tests/cases/$*.hex"' -o $@ \
	  $(ICARUS_CELLS) $(SRAMS) $(BUILD)/xprop/meilen_bd.v tests/xprop/xprop_tb.v

xprop: $(BUILD)/xprop/xprop_reset.vvp
	cd $(ROOT) && vvp -n $< | tee $(BUILD)/xprop/run.log
	grep -q 'XPROP PASS' $(BUILD)/xprop/run.log

xprop-bad: $(BUILD)/xprop/xprop_no_reset.vvp
	cd $(ROOT) && vvp -n $< | tee $(BUILD)/xprop/bad.log
	grep -q 'XPROP PASS' $(BUILD)/xprop/bad.log

# gate-level runs on the final netlist
# Every target builds from scratch, because NETLIST may name a different layout from one call to the next.
NETLIST ?= $(ROOT)/build/flow/results/ihp-sg13g2/meilen_bd/base/6_final.v
SCAN_LOG ?= $(subst /results/,/logs/,$(dir $(NETLIST)))4_1_cts.log
GATE := $(BUILD)/netlist
GATE_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
# The kit's cell models have no delay: a register clocked through fewer tree buffers than the next one in a
# chain updates before that one samples. Each gate-level run compiles a copy with 0.1 ns of clock-to-Q in its
# own folder (tests/netlist/q_delay_models.py); hold on the layout is judged by static timing.
GATE_Q_MODEL = cd $(ROOT) && python3 tests/netlist/q_delay_models.py --model $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               --out $(1)/sg13g2_stdcell_q.v
GATE_ICARUS = $(call GATE_Q_MODEL,$(1)) && cd $(ROOT) && iverilog -g2012 -DFUNCTIONAL \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(1)/sg13g2_stdcell_q.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(SRAMS)
GATE_VVP = cd $(ROOT) && timeout 900 vvp -n
NEED = test -s $(1) || { echo "missing $(1)"; exit 1; }
TRACE_CHAINS = cd $(ROOT) && python3 tests/netlist/scan_chains.py --netlist $(NETLIST) --log $(SCAN_LOG) \
               --cells $(GATE_MODELS)

# scan shift through all eight chains, lengths traced from the netlist
scan-shift:
	$(call NEED,$(NETLIST))
	rm -rf $(GATE)/scan && mkdir -p $(GATE)/scan
	$(TRACE_CHAINS) --lengths $(GATE)/scan/chains.hex | tee $(GATE)/scan/chains.log
	grep -q 'SCAN CHAINS PASS' $(GATE)/scan/chains.log
	$(call GATE_ICARUS,$(GATE)/scan) -o $(GATE)/scan/scan.vvp $(NETLIST) tests/netlist/scan_shift_tb.sv > $(GATE)/scan/build.log 2>&1
	$(GATE_VVP) $(GATE)/scan/scan.vvp +chains=$(GATE)/scan/chains.hex | tee $(GATE)/scan/run.log
	grep -q 'SCAN SHIFT PASS' $(GATE)/scan/run.log

# the same lengths against a copy with one flop left out of chain 3
scan-shift-bad:
	$(call NEED,$(NETLIST))
	rm -rf $(GATE)/scan_bad && mkdir -p $(GATE)/scan_bad
	$(TRACE_CHAINS) --lengths $(GATE)/scan_bad/chains.hex --broken-copy $(GATE)/scan_bad/broken.v \
	  | tee $(GATE)/scan_bad/chains.log
	grep -q 'SCAN CHAINS PASS' $(GATE)/scan_bad/chains.log
	$(call GATE_ICARUS,$(GATE)/scan_bad) -o $(GATE)/scan_bad/scan.vvp $(GATE)/scan_bad/broken.v tests/netlist/scan_shift_tb.sv \
	  > $(GATE)/scan_bad/build.log 2>&1
	$(GATE_VVP) $(GATE)/scan_bad/scan.vvp +chains=$(GATE)/scan_bad/chains.hex | tee $(GATE)/scan_bad/run.log
	grep -q 'SCAN SHIFT PASS' $(GATE)/scan_bad/run.log

# a clock gate whose test enable is tied low must stop the chain trace
scan-shift-gate-bad:
	$(call NEED,$(NETLIST))
	rm -rf $(GATE)/scan_gate_bad && mkdir -p $(GATE)/scan_gate_bad
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r'(sg13g2_slgcp_1 [^;]*?\.SCE\()[^)]*', r\"\g<1>1'b0 \", text, count=1), end='')" \
	  $(NETLIST) > $(GATE)/scan_gate_bad/netlist.v
	cd $(ROOT) && ! python3 tests/netlist/scan_chains.py --netlist $(GATE)/scan_gate_bad/netlist.v --log $(SCAN_LOG) \
	  --cells $(GATE_MODELS) --lengths $(GATE)/scan_gate_bad/chains.hex > $(GATE)/scan_gate_bad/chains.log 2>&1
	cat $(GATE)/scan_gate_bad/chains.log
	grep -q 'SCAN CHAINS FAIL: clock gate .* is not opened by scan_en' $(GATE)/scan_gate_bad/chains.log

# the model copy must fail on a register model without the kit's output primitive
q-delay-models-bad:
	rm -rf $(GATE)/q_delay_bad && mkdir -p $(GATE)/q_delay_bad
	cd $(ROOT) && python3 tests/netlist/q_delay_models.py --model tests/cases/q_delay_bad_model.v \
	  --out $(GATE)/q_delay_bad/cells.v

# memory BIST through the SPI port, with the kit's macro models
bist-netlist:
	$(call NEED,$(NETLIST))
	rm -rf $(GATE)/bist && mkdir -p $(GATE)/bist
	$(call GATE_ICARUS,$(GATE)/bist) -o $(GATE)/bist/bist.vvp $(NETLIST) tb/spi_host.sv tests/netlist/bist_netlist_tb.sv \
	  > $(GATE)/bist/build.log 2>&1
	$(GATE_VVP) $(GATE)/bist/bist.vvp | tee $(GATE)/bist/run.log
	grep -q 'BIST NETLIST PASS' $(GATE)/bist/run.log

# read data bit 9 of u_chist_odd (BIST_FAIL bit 3) stuck at 0
BIST_STUCK := 3

bist-netlist-bad:
	$(call NEED,$(NETLIST))
	rm -rf $(GATE)/bist_bad && mkdir -p $(GATE)/bist_bad
	$(call GATE_ICARUS,$(GATE)/bist_bad) -o $(GATE)/bist_bad/bist.vvp $(NETLIST) tb/spi_host.sv tests/netlist/bist_netlist_tb.sv \
	  > $(GATE)/bist_bad/build.log 2>&1
	$(GATE_VVP) $(GATE)/bist_bad/bist.vvp +stuck=$(BIST_STUCK) | tee $(GATE)/bist_bad/run.log
	grep -q 'BIST NETLIST PASS' $(GATE)/bist_bad/run.log

# four-state reset, with the settings of the RTL run
xprop-netlist:
	$(call NEED,$(NETLIST))
	rm -rf $(GATE)/xprop && mkdir -p $(GATE)/xprop
	$(call GATE_ICARUS,$(GATE)/xprop) -DXPROP_SETTING='"tests/cases/xprop_reset.hex"' -o $(GATE)/xprop/xprop.vvp $(NETLIST) \
	  tests/xprop/xprop_tb.v > $(GATE)/xprop/build.log 2>&1
	$(GATE_VVP) $(GATE)/xprop/xprop.vvp | tee $(GATE)/xprop/run.log
	grep -q 'XPROP PASS' $(GATE)/xprop/run.log

xprop-netlist-bad:
	$(call NEED,$(NETLIST))
	rm -rf $(GATE)/xprop_bad && mkdir -p $(GATE)/xprop_bad
	$(call GATE_ICARUS,$(GATE)/xprop_bad) -DXPROP_SETTING='"tests/cases/xprop_no_reset.hex"' -o $(GATE)/xprop_bad/xprop.vvp $(NETLIST) \
	  tests/xprop/xprop_tb.v > $(GATE)/xprop_bad/build.log 2>&1
	$(GATE_VVP) $(GATE)/xprop_bad/xprop.vvp | tee $(GATE)/xprop_bad/run.log
	grep -q 'XPROP PASS' $(GATE)/xprop_bad/run.log
