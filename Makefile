# Ibisbill-ACT build: synthesis, equivalence, layout and sign-off runs
# The tools that run each step are named in tools/ (tools/README.rst).

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

SIGNOFF_CONFIG := signoff/ibisbill_act.toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
# What CI holds the routed layout to: constraints that match, no unconstrained endpoint, legal macros,
# connected supplies, routing with no open, short or rule violation, and slack at every corner
SIGNOFF_ROUTED_CHECKS ?= sdc,constrained,exceptions,macros,grid,routing,slack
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
FINAL_DEF := $(LAYOUT_DIR)/10_final.def
FINAL_NETLIST := $(LAYOUT_DIR)/10_final.v
FINAL_GDS := $(LAYOUT_DIR)/10_final.gds
include tools/synth.mk
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_SDC := constraints/func.sdc
include tools/layout.mk
include tools/eco.mk

# The placement stage writes its DEF and netlist beside the database, and the
# global placement stage the scan chain report.
$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/6_placed.odb ;
$(LAYOUT_DIR)/reports/scan_chains.txt: $(LAYOUT_DIR)/6_placed.odb ;

# Scan shift and four-state simulations, on the routed netlist
SIM_DIR := build/sim
SCAN_NETLIST := $(FINAL_NETLIST)
include tools/simulation.mk

# The project's own checks: floorplan and scan targets of the placed and routed
# design, clock tree and SLVT share, the scan shift and the four-state runs,
# each with the bad case that it must fail on
own-checks: layout-check layout-check-route scan-shift scan-shift-bad-case fourstate fourstate-netlist \
  fourstate-bad-case bench-fourstate bench-random

# Sign-off runs
signoff-function:
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function

signoff-routed: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --only $(SIGNOFF_ROUTED_CHECKS) --out build/signoff/routed

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

signoff-early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST)

# The whole run, from a clean checkout: every stage to GDS, the own checks, then
# every sign-off check. It takes about an hour and most of the machine's memory.
signoff: $(FINAL_DEF) $(FINAL_GDS) equiv-final own-checks
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG)

# Continuous integration
# Two branches run side by side: sign-off's function checks, and the flow
# through detailed routing with its checks.
ci:
	$(MAKE) -j 2 signoff-function ci-layout

ci-layout: synth equiv layout-final layout-gds equiv-final layout-check layout-check-route signoff-early \
  signoff-routed scan-shift scan-shift-bad-case fourstate fourstate-netlist fourstate-bad-case

help:
	@echo "synth                netlist of the func constraints ($(SYNTH_NETLIST))"
	@echo "synth-units          cell count by unit ($(SYNTH_UNITS_DIR)/cells_by_unit.txt)"
	@echo "equiv                the synthesized netlist proved equal to the RTL"
	@echo "equiv-final          the routed netlist, with scan, proved equal to the RTL"
	@echo "layout-floorplan     floorplan, macros and pins"
	@echo "layout-grid          power grid"
	@echo "layout-grid-drop     static drop of the grid on the floorplan"
	@echo "layout-place         scan, placement and repair ($(LAYOUT_DIR)/6_placed.odb)"
	@echo "layout-check         the placed design against the floorplan and scan targets"
	@echo "layout-cts           clock trees"
	@echo "layout-global-route  global route and repair"
	@echo "layout-route         detailed route"
	@echo "layout-final         fill and the final database, DEF, netlist and picture"
	@echo "layout-gds           the GDS ($(FINAL_GDS))"
	@echo "layout-check-route   clock tree, SLVT share and outline of the routed design"
	@echo "scan-shift           a pattern through every scan chain of the routed netlist"
	@echo "fourstate            no control output unknown after reset, all flops unknown at start"
	@echo "own-checks           every own check with its bad case"
	@echo "signoff-function     sign-off checks $(SIGNOFF_FUNCTION_CHECKS)"
	@echo "signoff-routed       sign-off's $(SIGNOFF_ROUTED_CHECKS) on the routed layout"
	@echo "signoff-early        constraints and taps of the placed DEF"
	@echo "signoff-early-synth  constraints of the synthesized netlist"
	@echo "signoff              every sign-off check"
	@echo "ci                   what .ci/run runs"

.PHONY: FORCE help ci ci-layout own-checks signoff signoff-function signoff-routed signoff-early signoff-early-synth
FORCE:
