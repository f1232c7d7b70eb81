# Hand-off views: laypnr writes the abstract, netlists, SDC, Liberty models and SPEF of a routed database,
# one session per mode and per corner. The including Makefile sets the revisions in HANDOFF_REVISIONS and,
# for each, HANDOFF_DB_<revision> (the routed database) and HANDOFF_GDS_<revision>.

HANDOFF_ROOT ?= build/handoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift

handoff_run = mkdir -p $(2)/logs && cd $(2) && STAGE_INPUT=$(abspath $(1)) HANDOFF_DIR=$(abspath $(2)) $(3) \
  nice $(LAYOUT_PNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log logs/$(4).log $(FLOW_DIR)/handoff.tcl > /dev/null \
  || { tail -20 $(2)/logs/$(4).log; exit 1; }

# $(call handoff_views,REVISION)
define handoff_views
$(HANDOFF_ROOT)/$(1)/$(DESIGN_NAME).lef $(HANDOFF_ROOT)/$(1)/$(DESIGN_NAME).v $(HANDOFF_ROOT)/$(1)/$(DESIGN_NAME).pg.v &: \
  $(HANDOFF_DB_$(1)) flow/handoff.tcl $(LAYOUT_SETTINGS)
	$$(call handoff_run,$(HANDOFF_DB_$(1)),$(HANDOFF_ROOT)/$(1),HANDOFF_VIEW=abstract,abstract)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_ROOT)/$(1)/$(DESIGN_NAME).$(mode).sdc: $(HANDOFF_DB_$(1)) flow/handoff.tcl $(LAYOUT_SETTINGS)
	$$(call handoff_run,$(HANDOFF_DB_$(1)),$(HANDOFF_ROOT)/$(1),HANDOFF_VIEW=constraints HANDOFF_MODE=$(mode) SDC_FILE=$(abspath constraints/$(mode).sdc),sdc_$(mode))
)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_ROOT)/$(1)/$(DESIGN_NAME).$(corner).lib $(HANDOFF_ROOT)/$(1)/$(DESIGN_NAME).$(corner).spef &: \
  $(HANDOFF_DB_$(1)) flow/handoff.tcl $(LAYOUT_SETTINGS)
	$$(call handoff_run,$(HANDOFF_DB_$(1)),$(HANDOFF_ROOT)/$(1),HANDOFF_VIEW=corner HANDOFF_CORNER=$(corner),corner_$(corner))
)

$(HANDOFF_ROOT)/$(1)/$(DESIGN_NAME).gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

handoff-$(1): $(addprefix $(HANDOFF_ROOT)/$(1)/$(DESIGN_NAME).,lef v pg.v gds $(addsuffix .sdc,$(HANDOFF_MODES)) \
  $(addsuffix .lib,$(HANDOFF_CORNERS)) $(addsuffix .spef,$(HANDOFF_CORNERS)))
.PHONY: handoff-$(1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_views,$(revision))))
