# Unit testbenches of the core's stores and queues, built and run in Verilator
ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/core/unit
THREADS ?= 2
SEED    ?= 1
VFLAGS  := --binary --timing --timescale 1ps/1ps --assert -Wall -Wno-fatal -j $(THREADS)

RTL    := $(ROOT)/rtl
MODELS := $(wildcard $(ROOT)/tb/models/*.sv)

BENCHES := level_store select_queue recon_store level_store_pairs output_recon

level_store_FILES  := $(RTL)/act_level_store.sv $(RTL)/act_sram_256x64.sv $(MODELS)
level_store_pairs_FILES := $(level_store_FILES)
select_queue_FILES := $(RTL)/act_select_queue.sv
recon_store_FILES  := $(RTL)/act_recon_store.sv $(RTL)/act_sram_256x34.sv $(RTL)/act_clock_gate.sv $(MODELS)
output_recon_FILES := $(RTL)/act_output_recon.sv $(RTL)/act_fifo.sv $(RTL)/act_clock_gate.sv $(MODELS)

.PHONY: all $(BENCHES) output_recon_overfill

all: $(BENCHES) output_recon_overfill

# level_store_pairs is the level store of two lanes, with one write slot
level_store_pairs_TOP    := level_store
level_store_pairs_PARAMS := -GLANES=2

# Each bench also runs once with +break, which spoils its expected values; that run must fail.
$(BENCHES):
	mkdir -p $(BUILD)/$@
	cd $(BUILD)/$@ && verilator $(VFLAGS) --top-module tb_act_$(or $($@_TOP),$@) $($@_PARAMS) $(CURDIR)/tb_act_$(or $($@_TOP),$@).sv $($@_FILES) > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }
	cd $(BUILD)/$@ && ./obj_dir/Vtb_act_$(or $($@_TOP),$@) +verilator+seed+$(SEED) | tee run.log | grep -E "PASS|FAIL"
	grep -q "^PASS tb_act_$(or $($@_TOP),$@)" $(BUILD)/$@/run.log
	cd $(BUILD)/$@ && ./obj_dir/Vtb_act_$(or $($@_TOP),$@) +verilator+seed+$(SEED) +break > break.log; \
	  grep -q "^FAIL tb_act_$(or $($@_TOP),$@)" break.log && echo "$@ fails with +break, as it must"

# Beats pushed without room must trip the output buffer's overflow assertion
output_recon_overfill: output_recon
	cd $(BUILD)/output_recon && ! ./obj_dir/Vtb_act_output_recon +verilator+seed+$(SEED) +overfill > overfill.log 2>&1
	grep -q "Assertion failed in tb_act_output_recon.dut.overflow" $(BUILD)/output_recon/overfill.log \
	  && echo "output_recon trips its overflow assertion with +overfill, as it must"
