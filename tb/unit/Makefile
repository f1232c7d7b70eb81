# Unit testbenches, built and run in Verilator
ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/units
THREADS ?= 2
SEED    ?= 1
VFLAGS  := --binary --timing --timescale 1ps/1ps --x-assign unique --x-initial unique -Wall -Wno-fatal -j $(THREADS)

RTL    := $(ROOT)/rtl
MODELS := $(wildcard $(ROOT)/tb/models/*.sv)

BENCHES := wrappers lift_forward lift_inverse quantizer dequantizer rate sse decision register_side \
           quantizer_pairs dequantizer_pairs rate_pairs sse_pairs commit_entry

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
commit_entry_PACKAGES := $(RTL)/act_core_pkg.sv
commit_entry_FILES  := $(RTL)/act_input_packer.sv $(RTL)/act_regfile.sv $(RTL)/act_sync2.sv

# Verilator stops at the first $error unless told otherwise, and this bench
# reports every check that fails before it prints its verdict.
commit_entry_ARGS   := +verilator+error+limit+10000

# The same units at two lanes
$(foreach unit,quantizer dequantizer rate sse,\
  $(eval $(unit)_pairs_FILES := $($(unit)_FILES))\
  $(eval $(unit)_pairs_TOP := $(unit))\
  $(eval $(unit)_pairs_PARAMS := -GLANES=2))

.PHONY: all $(BENCHES) commit_entry_bad_case

all: $(BENCHES) commit_entry_bad_case

$(BENCHES):
	mkdir -p $(BUILD)/$@
	cd $(BUILD)/$@ && verilator $(VFLAGS) --top-module tb_act_$(or $($@_TOP),$@) $($@_PARAMS) $($@_PACKAGES) $(CURDIR)/tb_act_$(or $($@_TOP),$@).sv $($@_FILES) > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }
	cd $(BUILD)/$@ && ./obj_dir/Vtb_act_$(or $($@_TOP),$@) +verilator+seed+$(SEED) +verilator+rand+reset+2 $($@_ARGS) | tee run.log | grep -E "checked|PASS|FAIL|Error"
	grep -q "^PASS tb_act_$(or $($@_TOP),$@)" $(BUILD)/$@/run.log

# The register file as it was before commit c063bc1, which counts a unit in the
# bank of its unit_enter cycle, must fail the commit bench on its own checks.
BAD_REGFILE := $(BUILD)/commit_entry_bad_case/act_regfile.sv

commit_entry_bad_case:
	rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@
	sed -f $(ROOT)/tests/cases/regfile_late_bank.sed $(RTL)/act_regfile.sv > $(BAD_REGFILE)
	! cmp -s $(RTL)/act_regfile.sv $(BAD_REGFILE)
	! grep -q "entered_bank ==\|!enter_bank" $(BAD_REGFILE)
	cd $(BUILD)/$@ && verilator $(VFLAGS) --top-module tb_act_commit_entry $(commit_entry_PACKAGES) $(CURDIR)/tb_act_commit_entry.sv \
	  $(filter-out $(RTL)/act_regfile.sv,$(commit_entry_FILES)) $(BAD_REGFILE) > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }
	cd $(BUILD)/$@ && ./obj_dir/Vtb_act_commit_entry +verilator+seed+$(SEED) +verilator+rand+reset+2 $(commit_entry_ARGS) \
	  > run.log 2>&1; grep -E "^FAIL|^PASS" run.log
	grep -q "^FAIL tb_act_commit_entry" $(BUILD)/$@/run.log && ! grep -q "^PASS\|: bench failed" $(BUILD)/$@/run.log \
	  && grep -q ": idle commit failed" $(BUILD)/$@/run.log \
	  && grep -q ": tables of a unit in flight failed" $(BUILD)/$@/run.log \
	  && echo "commit_entry fails on the register file without the mend, as it must"
