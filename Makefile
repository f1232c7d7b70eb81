# Ibisbill-ACT build: synthesis, equivalence, layout and sign-off runs
# The tools that run each step are named in tools/ (tools/README.rst).

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

SIGNOFF_CONFIG := signoff/ibisbill_act.toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants
SIGNOFF_ARGS ?= -j 4

# Sources
# Packages are read first, as one compilation unit.
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
RTL_FILES := $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
CONSTRAINT_FILES := $(sort $(wildcard constraints/*.sdc))

# Content stamps
# $(call content_stamp,FILES,COMMAND) keeps the sha256 of FILES, and the
# output of COMMAND, in the target, and rewrites it only when they change.
# A stage that depends on the stamp is then redone on content, not on dates.
content_stamp = mkdir -p $(@D) && { $(if $(2),$(2);) sha256sum $(1); } > $@.new \
  && { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

# Stages
LAYOUT_DIR := build/layout
PLACED_DEF := $(LAYOUT_DIR)/6_placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/6_placed.v
include tools/synth.mk
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_SDC := constraints/func.sdc
include tools/layout.mk

# The placement stage writes its DEF and netlist beside the database, and the
# global placement stage the scan chain report.
$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/6_placed.odb ;
$(LAYOUT_DIR)/reports/scan_chains.txt: $(LAYOUT_DIR)/6_placed.odb ;

# Scan shift and four-state simulations
SIM_DIR := build/sim
include tools/simulation.mk

# Sign-off runs
signoff-function:
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS)

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

signoff-early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST)

signoff:
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG)

# Continuous integration
ci: signoff-function synth equiv layout-place layout-check signoff-early equiv-placed

help:
	@echo "synth                netlist of the func constraints ($(SYNTH_NETLIST))"
	@echo "synth-units          cell count by unit ($(SYNTH_UNITS_DIR)/cells_by_unit.txt)"
	@echo "equiv                the synthesized netlist proved equal to the RTL"
	@echo "equiv-placed         the placed netlist, with scan, proved equal to the RTL"
	@echo "layout-floorplan     floorplan, macros and pins"
	@echo "layout-grid          power grid"
	@echo "layout-grid-drop     static drop of the grid on the floorplan"
	@echo "layout-place         scan, placement and repair ($(LAYOUT_DIR)/6_placed.odb)"
	@echo "layout-check         the placed design against the floorplan and scan targets"
	@echo "signoff-function     sign-off checks $(SIGNOFF_FUNCTION_CHECKS)"
	@echo "signoff-early        constraints and taps of the placed DEF"
	@echo "signoff-early-synth  constraints of the synthesized netlist"
	@echo "signoff              every sign-off check"
	@echo "ci                   what .ci/run runs"

.PHONY: FORCE help ci signoff signoff-function signoff-early signoff-early-synth
FORCE:
