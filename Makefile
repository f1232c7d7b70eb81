# Ibisbill-ACT build: synthesis, equivalence, layout and sign-off runs
# The tools that run each step are named in tools/ (tools/README.rst).

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

SIGNOFF_CONFIG := signoff/ibisbill_act.toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
# The routed layout's checks: slack at every corner; constraints that match and no unconstrained
# endpoint; legal macros and connected supplies; routing with no open, short or rule violation.
# They run as four sign-off runs side by side, because the wire check's tiles and the constraint
# audits each run one after another and would otherwise wait for the timing sessions.
SIGNOFF_ROUTED_TIMING ?= slack
SIGNOFF_ROUTED_CONSTRAINTS ?= sdc,constrained,exceptions
SIGNOFF_ROUTED_LAYOUT ?= macros,grid
SIGNOFF_ROUTED_WIRES ?= routing
SIGNOFF_ARGS ?= -j 4
SIGNOFF_TIMING_ARGS ?= $(SIGNOFF_ARGS)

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
include eco/eco.mk
include tools/eco.mk

# The placement stage writes its DEF and netlist beside the database, and the
# global placement stage the scan chain report.
$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/6_placed.odb ;
$(LAYOUT_DIR)/reports/scan_chains.txt: $(LAYOUT_DIR)/6_placed.odb ;

# Hand-off views of each revision, built and never committed. The ECO revision's views come from
# ECO-2's routed database, so make handoff runs both ECO stages first; make handoff-base builds the base's
# alone.
HANDOFF_REVISIONS := base eco
HANDOFF_DB_base := $(LAYOUT_DIR)/10_final.odb
HANDOFF_GDS_base := $(FINAL_GDS)
HANDOFF_DB_eco := build/eco2/layout/10_final.odb
HANDOFF_GDS_eco := build/eco2/layout/10_final.gds
include tools/handoff.mk
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Scan shift and four-state simulations, on the routed netlist
SIM_DIR := build/sim
SCAN_NETLIST := $(FINAL_NETLIST)
include tools/simulation.mk

# The project's own checks: floorplan and scan targets of the placed and routed
# design, clock tree and SLVT share, the scan shift and the four-state runs,
# each with the bad case that it must fail on, and the RTL copies with short
# units that the output buffers' assertions must catch
own-checks: layout-check layout-check-route scan-shift scan-shift-bad-case fourstate fourstate-netlist \
  fourstate-bad-case fourstate-netlist-bad-case gate-random gate-random-bad-case bench-fourstate bench-random \
  unit-length-bad-case unit-commit

# The unit bench of a settings commit that meets a unit's first beat, and its bad case, the
# register file with the bank of the unit_enter cycle counted instead of the first beat's
unit-commit:
	$(MAKE) -C tb/unit commit_entry commit_entry_bad_case BUILD=$(abspath build/units)

# Sign-off runs
signoff-function:
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function

signoff-routed: signoff-routed-timing signoff-routed-constraints signoff-routed-layout signoff-routed-wires

signoff-routed-timing: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_TIMING_ARGS) $(SIGNOFF_CONFIG) --only $(SIGNOFF_ROUTED_TIMING) --out build/signoff/routed_timing

signoff-routed-constraints: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --only $(SIGNOFF_ROUTED_CONSTRAINTS) --out build/signoff/routed_constraints

signoff-routed-layout: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --only $(SIGNOFF_ROUTED_LAYOUT) --out build/signoff/routed_layout

signoff-routed-wires: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --only $(SIGNOFF_ROUTED_WIRES) --out build/signoff/routed_wires

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

signoff-early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST)

# The whole run, from a clean checkout: every stage of the base to GDS, the own checks and every
# sign-off check, then the ECO revision's stages, counts, proofs, own layout checks, sign-off and the
# hand-off views of both revisions. The base takes about an hour and most of the machine's memory.
# Each revision's workload power by cell group goes to build/power.
signoff: signoff-base signoff-eco

signoff-base: $(FINAL_DEF) $(FINAL_GDS) equiv-final own-checks
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG)
	mkdir -p build/power
	python3 scripts/power_groups.py build/signoff/ibisbill_act/power/instances.tsv > build/power/ibisbill_act.txt

signoff-eco: | signoff-base
	$(MAKE) eco-diff-bad-case eco-diff-reuse-case eco-diff-complement-case eco1-count eco1-equiv eco1-scan-shift \
	  eco1-frozen eco2-count eco2-equiv eco2-scan-shift eco2-frozen eco2-detection eco2-layout-checks eco-signoff handoff
	mkdir -p build/power
	python3 scripts/power_groups.py build/signoff/eco/power/instances.tsv > build/power/ibisbill_act_eco.txt

.PHONY: signoff signoff-base signoff-eco

# The README's picture, the overview of the routed layout
doc/images/overview.png: $(LAYOUT_DIR)/images/10_final_overview.png
	cp $< $@

# Continuous integration
# Sign-off's function checks run beside the flow, and every check of the placed
# and routed layout starts as soon as its input exists. The timing run gets four
# jobs for its six mode and corner sessions, the other sign-off runs two jobs
# each, and the layout its pinned thread count. A timing or audit session takes
# 3.5 to 5 GB, so this keeps the whole within the machine's 47 GB.
CI_JOBS ?= 8
ci:
	$(MAKE) -j $(CI_JOBS) SIGNOFF_ARGS="-j 2" SIGNOFF_TIMING_ARGS="-j 4" signoff-function ci-layout

# The constraint, constrained and exceptions checks run on the placed DEF in the early run. On the routed
# layout their audits took 50 minutes on top of the timing sessions, so CI leaves them to the whole run.
ci-layout: unit-commit synth equiv layout-final layout-gds equiv-final layout-check layout-check-route signoff-early \
  signoff-routed-timing signoff-routed-layout signoff-routed-wires scan-shift scan-shift-bad-case fourstate fourstate-netlist fourstate-bad-case \
  fourstate-netlist-bad-case gate-random gate-random-bad-case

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
	@echo "layout-overview      the routed layout's macros, cells and pins ($(LAYOUT_DIR)/images/10_final_overview.png)"
	@echo "doc/images/overview.png  that picture, copied for the README"
	@echo "layout-check-route   clock tree, SLVT share and outline of the routed design"
	@echo "scan-shift           a pattern through every scan chain of the routed netlist"
	@echo "fourstate            no control output unknown after reset, all flops unknown at start"
	@echo "gate-random          the routed netlist from random starts, both resets and each alone"
	@echo "unit-commit          the unit bench of a commit at a unit's first beat, with its bad case"
	@echo "own-checks           every own check with its bad case"
	@echo "signoff-function     sign-off checks $(SIGNOFF_FUNCTION_CHECKS)"
	@echo "signoff-routed       sign-off's $(SIGNOFF_ROUTED_TIMING),$(SIGNOFF_ROUTED_CONSTRAINTS),$(SIGNOFF_ROUTED_LAYOUT),$(SIGNOFF_ROUTED_WIRES) on the routed layout"
	@echo "signoff-early        constraints and taps of the placed DEF"
	@echo "signoff-early-synth  constraints of the synthesized netlist"
	@echo "signoff              signoff-base, then signoff-eco"
	@echo "signoff-base         the base revision to GDS, the own checks and every sign-off check"
	@echo "signoff-eco          ECO-1 and ECO-2 stages, counts and proofs, ECO-2's layout checks, the ECO revision's sign-off and both hand-offs"
	@echo "ecoN-layout          ECO-N (1 or 2) on the routed database before it, to GDS (build/ecoN/layout)"
	@echo "ecoN-count           cells added and instances moved by ECO-N, with the count's bad case"
	@echo "ecoN-equiv           ECO-N's routed netlist proved equal to its patched RTL, in three links"
	@echo "ecoN-scan-shift      the scan shift through every chain of ECO-N's routed netlist"
	@echo "ecoN-layout-checks   the routed-layout own checks on ECO-N's layout"
	@echo "ecoN-frozen          ECO-N's SRAM places and supply wiring against the base layout, with the bad case"
	@echo "ecoN-bench           sign-off's function checks on the patched copy of ECO-N"
	@echo "eco-signoff          the ECO revision's whole sign-off run, on ECO-2's layout"
	@echo "handoff              GDS, LEF, netlists, SDC, Liberty and SPEF of each revision (build/handoff)"
	@echo "handoff-base         the same views of the base revision alone"
	@echo "ci                   what .ci/run runs"

.PHONY: FORCE help handoff ci ci-layout own-checks unit-commit signoff signoff-function signoff-routed signoff-routed-timing signoff-routed-constraints signoff-routed-layout \
  signoff-routed-wires signoff-early signoff-early-synth
FORCE:
