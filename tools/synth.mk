# Synthesis (gatesyn) and equivalence (eqcheck), included by the top Makefile.
# The including Makefile sets RTL_FILES, CONSTRAINT_FILES and content_stamp.

SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/ibisbill_act.v
SYNTH_UNITS_DIR := $(SYNTH_DIR)/units

# eqcheck refuses paths through a link (build/ is one), so its jobs run in the
# real folder, with their inputs one folder below.
EQUIV_DIR = $(shell mkdir -p $(SYNTH_DIR) && realpath $(SYNTH_DIR))/equiv
EQUIV_FINAL_DIR = $(shell mkdir -p $(SYNTH_DIR) && realpath $(SYNTH_DIR))/equiv_final
EQUIV_WALL_S ?= 3600

PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT SLVT,\
  $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach sram,fakeram7_256x32 fakeram7_256x34 fakeram_256x64,$(PLATFORM_LIBS)/$(sram).lib)

SYNTH_TOOL_VERSIONS = { gatesyn --version; eqcheck --version; } 2>&1

# Netlist
$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(call content_stamp,$(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl,$(SYNTH_TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	nice gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl flat $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells.txt

# Cell count by unit, from a build that keeps every module apart
$(SYNTH_UNITS_DIR)/cells_by_unit.txt: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(SYNTH_UNITS_DIR)
	nice gatesyn --run-record $(SYNTH_UNITS_DIR)/run.json tools/synth.tcl units $(SYNTH_UNITS_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_UNITS_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_UNITS_DIR)/synth.log; exit 1; }

# Equivalence of the synthesized netlist with the RTL
$(SYNTH_DIR)/equiv.sha256: $(SYNTH_NETLIST) FORCE
	@$(call content_stamp,$(SYNTH_NETLIST) $(RTL_FILES) tools/eqcheck_job.sh tools/synth.mk,$(SYNTH_TOOL_VERSIONS))

$(SYNTH_DIR)/equiv.pass: $(SYNTH_DIR)/equiv.sha256
	rm -f $@
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top ibisbill_act $(addprefix --lib ,$(SYNTH_LIBS)) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -30 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	tools/eqcheck_job.sh in/ref.v in/net.v in/stages $(EQUIV_WALL_S) $(SYNTH_THREADS) $(SYNTH_LIBS) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && nice eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' $(EQUIV_DIR)/eqcheck.out || tail -20 $(EQUIV_DIR)/eqcheck.out; \
	  test $$status -eq 0
	touch $@

# Equivalence of the routed netlist, with scan, with the synthesized one
# Together with the proof above this shows the routed netlist equal to the
# RTL, and it ends in seconds where a direct proof against the RTL had not
# ended after 27 minutes. The registers keep their names through the scan
# swap, so they are paired one to one. scan_out is a tied port before the
# chains are stitched, so it is taken off copies of both netlists.
$(SYNTH_DIR)/equiv_final.sha256: $(FINAL_NETLIST) $(SYNTH_NETLIST) FORCE
	@$(call content_stamp,$(FINAL_NETLIST) $(SYNTH_NETLIST) tools/eqcheck_job.sh tools/remove_output.py tools/synth.mk,$(SYNTH_TOOL_VERSIONS))

$(SYNTH_DIR)/equiv_final.pass: $(SYNTH_DIR)/equiv_final.sha256 | $(SYNTH_DIR)/equiv.pass
	rm -f $@
	rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	tools/remove_output.py scan_out ibisbill_act $(SYNTH_NETLIST) $(EQUIV_FINAL_DIR)/in/golden.v
	tools/remove_output.py scan_out ibisbill_act $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/in/net.v
	tools/eqcheck_job.sh --paired in/golden.v in/net.v - $(EQUIV_WALL_S) $(SYNTH_THREADS) $(SYNTH_LIBS) > $(EQUIV_FINAL_DIR)/job.yaml
	cd $(EQUIV_FINAL_DIR) && nice eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' $(EQUIV_FINAL_DIR)/eqcheck.out || tail -20 $(EQUIV_FINAL_DIR)/eqcheck.out; \
	  test $$status -eq 0
	touch $@

.PHONY: synth synth-units equiv equiv-final
synth: $(SYNTH_NETLIST)
synth-units: $(SYNTH_UNITS_DIR)/cells_by_unit.txt
equiv: $(SYNTH_DIR)/equiv.pass
equiv-final: $(SYNTH_DIR)/equiv_final.pass
