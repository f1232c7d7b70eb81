# Unit testbenches, built and run in Verilator
ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/units
THREADS ?= 2
SEED    ?= 1
VFLAGS  := --binary --timing --timescale 1ps/1ps --x-assign unique --x-initial unique -Wall -Wno-fatal -j $(THREADS)

RTL    := $(ROOT)/rtl
MODELS := $(wildcard $(ROOT)/tb/models/*.sv)

BENCHES := wrappers lift_forward lift_inverse quantizer dequantizer rate sse decision register_side \
           quantizer_pairs dequantizer_pairs rate_pairs sse_pairs

wrappers_FILES      := $(RTL)/act_sram_256x32.sv $(RTL)/act_sram_256x34.sv $(RTL)/act_sram_256x64.sv \
                       $(RTL)/act_clock_gate.sv $(RTL)/act_sync2.sv $(RTL)/act_reset_sync.sv $(MODELS)
lift_forward_FILES  := $(RTL)/act_lift_forward.sv
lift_inverse_FILES  := $(RTL)/act_lift_inverse.sv
quantizer_FILES     := $(RTL)/act_quantizer.sv
dequantizer_FILES   := $(RTL)/act_dequantizer.sv
rate_FILES          := $(RTL)/act_rate.sv
sse_FILES           := $(RTL)/act_sse.sv
decision_FILES      := $(RTL)/act_decision.sv
register_side_FILES := $(RTL)/act_apb_slave.sv $(RTL)/act_regfile.sv $(RTL)/act_sync2.sv \
                       $(RTL)/act_reset_sync.sv

# The same units at two lanes
$(foreach unit,quantizer dequantizer rate sse,\
  $(eval $(unit)_pairs_FILES := $($(unit)_FILES))\
  $(eval $(unit)_pairs_TOP := $(unit))\
  $(eval $(unit)_pairs_PARAMS := -GLANES=2))

.PHONY: all $(BENCHES)

all: $(BENCHES)

$(BENCHES):
	mkdir -p $(BUILD)/$@
	cd $(BUILD)/$@ && verilator $(VFLAGS) --top-module tb_act_$(or $($@_TOP),$@) $($@_PARAMS) $(CURDIR)/tb_act_$(or $($@_TOP),$@).sv $($@_FILES) > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }
	cd $(BUILD)/$@ && ./obj_dir/Vtb_act_$(or $($@_TOP),$@) +verilator+seed+$(SEED) +verilator+rand+reset+2 | tee run.log | grep -E "checked|PASS|FAIL|Error"
	grep -q "^PASS tb_act_$(or $($@_TOP),$@)" $(BUILD)/$@/run.log
