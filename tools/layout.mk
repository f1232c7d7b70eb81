# Layout stages: laypnr runs the flow's scripts, openroad draws the pictures and runs the floorplan check.
# The including Makefile may set LAYOUT_NETLIST, LAYOUT_SDC and LAYOUT_DIR before this file.

include flow/config.mk

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/ibisbill_act.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_THREADS ?= 4
LAYOUT_PNR ?= laypnr
LAYOUT_OPENROAD ?= openroad

export FLOW_DIR := $(abspath flow)
export SCRIPTS_DIR := $(abspath scripts)
export RESULTS_DIR := $(abspath $(LAYOUT_DIR))
export REPORTS_DIR := $(abspath $(LAYOUT_DIR))/reports
export NETLIST := $(abspath $(LAYOUT_NETLIST))
export SDC_FILE := $(abspath $(LAYOUT_SDC))

# Every stage reads the constraints again, and func.sdc sources its neighbours.
LAYOUT_SETTINGS := flow/config.mk tools/layout.mk flow/libraries.tcl flow/database.tcl $(sort $(wildcard $(dir $(LAYOUT_SDC))*.sdc))
layout_run = cd $(LAYOUT_DIR) && mkdir -p reports logs && \
  STAGE_INPUT=$(1) nice $(LAYOUT_PNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log logs/$(2).log $(FLOW_DIR)/$(3)

# Content stamps
# A stage is redone when the sum of its inputs changes, so a rebuilt input with the same content costs nothing.
define layout_stamp
$(LAYOUT_DIR)/$(1).sha256: $(2) FORCE
	@mkdir -p $(LAYOUT_DIR)
	@sha256sum $(2) $(LAYOUT_SETTINGS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call layout_stamp,1_floorplan,$(LAYOUT_NETLIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl))
$(eval $(call layout_stamp,2_grid,$(LAYOUT_DIR)/1_floorplan.odb flow/grid.tcl))
$(eval $(call layout_stamp,2_grid_drop,$(LAYOUT_DIR)/2_grid.odb flow/grid_drop.tcl))
$(eval $(call layout_stamp,3_scan,$(LAYOUT_DIR)/2_grid.odb flow/scan_swap.tcl))
$(eval $(call layout_stamp,4_global,$(LAYOUT_DIR)/3_scan.odb flow/global_place.tcl flow/scan_stitch.tcl))
$(eval $(call layout_stamp,5_repair,$(LAYOUT_DIR)/4_global.odb flow/repair.tcl))
$(eval $(call layout_stamp,6_placed,$(LAYOUT_DIR)/5_repair.odb flow/detail_place.tcl flow/report_place.tcl))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call layout_run,,1_floorplan,floorplan.tcl)

$(LAYOUT_DIR)/2_grid.odb: $(LAYOUT_DIR)/2_grid.sha256
	$(call layout_run,1_floorplan.odb,2_grid,grid.tcl)

$(LAYOUT_DIR)/reports/grid_drop.txt: $(LAYOUT_DIR)/2_grid_drop.sha256
	$(call layout_run,2_grid.odb,2_grid_drop,grid_drop.tcl)

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.sha256
	$(call layout_run,2_grid.odb,3_scan,scan_swap.tcl)

$(LAYOUT_DIR)/4_global.odb: $(LAYOUT_DIR)/4_global.sha256
	$(call layout_run,3_scan.odb,4_global,global_place.tcl)

$(LAYOUT_DIR)/5_repair.odb: $(LAYOUT_DIR)/5_repair.sha256
	$(call layout_run,4_global.odb,5_repair,repair.tcl)

$(LAYOUT_DIR)/6_placed.odb: $(LAYOUT_DIR)/6_placed.sha256
	$(call layout_run,5_repair.odb,6_placed,detail_place.tcl)

# Floorplan check
# The bad case must fail on the spacing of its abutted macros and on the macro that faces the core edge,
# which shows that these two items can fail.
$(LAYOUT_DIR)/reports/check_floorplan.txt: $(LAYOUT_DIR)/6_placed.odb scripts/check_floorplan.tcl
	cd $(LAYOUT_DIR) && CHECK_DEF=$(RESULTS_DIR)/6_placed.def $(LAYOUT_OPENROAD) -no_splash -exit $(SCRIPTS_DIR)/check_floorplan.tcl \
	  > reports/check_floorplan.log 2>&1; status=$$?; cat reports/check_floorplan.log; \
	  test $$status -eq 0 && grep -q '^check_floorplan: [0-9]* passed, 0 failed$$' reports/check_floorplan.log
	cp $(LAYOUT_DIR)/reports/check_floorplan.log $@

layout-check-bad-case: scripts/check_floorplan.tcl tests/cases/abutted_macros.def
	@mkdir -p $(LAYOUT_DIR)/reports
	cd $(LAYOUT_DIR) && CHECK_DEF=$(abspath tests/cases/abutted_macros.def) $(LAYOUT_OPENROAD) -no_splash -exit \
	  $(SCRIPTS_DIR)/check_floorplan.tcl > reports/check_bad_case.log 2>&1; status=$$?; \
	  grep '^FAIL macro_\|^check_floorplan:' reports/check_bad_case.log; \
	  test $$status -ne 0 && grep -q '^FAIL macro_spacing: 1 pairs' reports/check_bad_case.log \
	  && grep -q '^FAIL macro_orientation: 1 of 3' reports/check_bad_case.log

# Pictures
# openroad draws them, because laypnr has no picture commands.
layout_image = cd $(LAYOUT_DIR) && mkdir -p images && IMAGE_DEF=$(RESULTS_DIR)/$(1).def IMAGE_FILE=$(RESULTS_DIR)/images/$(1).png \
  $(2) QT_QPA_PLATFORM=offscreen $(LAYOUT_OPENROAD) -no_splash -exit $(FLOW_DIR)/image.tcl > logs/image_$(1).log 2>&1

$(LAYOUT_DIR)/images/1_floorplan.png: $(LAYOUT_DIR)/1_floorplan.odb flow/image.tcl
	$(call layout_image,1_floorplan,IMAGE_WIDTH=800)

$(LAYOUT_DIR)/images/6_placed.png: $(LAYOUT_DIR)/6_placed.odb flow/image.tcl
	$(call layout_image,6_placed,IMAGE_WIDTH=1600 CONGESTION_WIDTH=800 CONGESTION_FILE=$(RESULTS_DIR)/images/6_placed_congestion.png)

.PHONY: FORCE layout-floorplan layout-grid layout-grid-drop layout-place layout-check layout-check-bad-case layout-images
FORCE:

layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-grid: $(LAYOUT_DIR)/2_grid.odb
layout-grid-drop: $(LAYOUT_DIR)/reports/grid_drop.txt
layout-place: $(LAYOUT_DIR)/6_placed.odb
layout-check: $(LAYOUT_DIR)/reports/check_floorplan.txt layout-check-bad-case
layout-images: $(LAYOUT_DIR)/images/1_floorplan.png $(LAYOUT_DIR)/images/6_placed.png
