# Functional ECOs on the routed database, included by the top Makefile after synth.mk and layout.mk.
# Each ECO patches a copy of the sources, synthesizes it with the project's script (gatesyn), finds the
# changed cones, and edits the routed database of the revision before it in laypnr: ECO-1 starts from
# the base layout, ECO-2 from ECO-1's.

ECO_THREADS ?= 8
ECO1_PATCHES ?= eco/eco1.patch
ECO2_PATCHES ?= $(ECO1_PATCHES) eco/eco2.patch
ECO_PYTHON ?= python3
ECO_PNR ?= $(LAYOUT_PNR)
ECO_MAX_CELLS ?= 300
ECO_MAX_MOVED_PCT ?= 2

# What each ECO starts from: the synthesized netlist and choices of the revision before it, and its
# routed database
ECO1_FROM_SYNTH := $(SYNTH_NETLIST)
ECO1_FROM_CHOICES := build/eco1/from/choices.txt
ECO1_FROM_LAYOUT := $(LAYOUT_DIR)
ECO2_FROM_SYNTH := build/eco1/synth/ibisbill_act.v
ECO2_FROM_CHOICES := build/eco1/synth/choices.txt
ECO2_FROM_LAYOUT := build/eco1/layout
# The cone is built again on its own (tools/eco_cone.tcl). ECO-1's bias adder runs from the product
# register back into it, and as the patched synthesis built it (23 gates deep) it missed setup at SS by
# 56 ps after repair on layout K, so ECO-1's cone is built for speed against 300 ps. ECO-2's cone is
# built for area, which took it from 277 to 269 gates, under the 300 cells that an ECO may add.
ECO1_CONE_GOAL := speed
ECO1_CONE_PERIOD := 300
ECO2_CONE_GOAL := area
ECO2_CONE_PERIOD := 500
# ECO-1's cone for the routed database is built against the arrival of each start net and the required
# time of each pin that it drives, at SS on the start database's extracted wires (flow/eco_cone_timing.tcl),
# less ECO_CONE_MARGIN_PS for the new wires. Against a flat 300 ps the multiplier's late result entered the
# bias mux through two gates (80 ps), where the product register missed setup at SS.
ECO1_CONE_TIMED := yes
ECO1_TIMED_PERIOD := 667
ECO_CONE_MARGIN_PS := 40
# The logic that each start database holds, for the ECO's own netlist
ECO1_FROM_NETLIST := $(SYNTH_NETLIST)
ECO2_FROM_NETLIST := build/eco1/netlist/ibisbill_act.v

# The base synthesis is run once more, unchanged, to write its choices, and must give the same netlist.
$(ECO1_FROM_CHOICES): $(SYNTH_NETLIST) tools/eco_synth.tcl tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	nice gatesyn --run-record $(@D)/run.json tools/eco_synth.tcl $@.new - - flat $(@D) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cmp $(@D)/ibisbill_act.v $(SYNTH_NETLIST)
	mv $@.new $@

# $(call eco_cone_module,FOLDER): the cone of FOLDER/cone.txt as a module of its own
eco_cone_module = mkdir -p $(1)/cone && $(ECO_PYTHON) scripts/eco_cone.py module $(1)/cone.txt $(1)/cone/cone.v $(1)/cone/ports.txt \
  $(SYNTH_LIBS)

# $(call eco_cone_build,GOAL,PERIOD,FOLDER,PREFIX,TIMING): that module built again by synthesis, with the
# port delays of TIMING (- for none), and merged back
eco_cone_build = gatesyn --run-record $(3)/cone/run.json tools/eco_cone.tcl $(1) $(2) $(3)/cone $(3)/cone/cone.v $(5) \
  > $(3)/cone/synth.log 2>&1 || { tail -20 $(3)/cone/synth.log; exit 1; }; \
  $(ECO_PYTHON) scripts/eco_cone.py merge $(3)/cone.txt $(3)/cone/cone_mapped.v $(3)/cone/ports.txt $(4) $(3)/cone_built.txt $(SYNTH_LIBS)

eco_cone = $(call eco_cone_module,$(3)) && $(call eco_cone_build,$(1),$(2),$(3),$(4),-)

eco_pnr = cd $(1) && mkdir -p reports logs && STAGE_INPUT=$(abspath $(2)) RESULTS_DIR=$(abspath $(1)) REPORTS_DIR=$(abspath $(1))/reports \
  $(3) nice /usr/bin/time -v -o logs/$(4).time $(ECO_PNR) -threads $(ECO_THREADS) -no_splash -exit -log logs/$(4).log $(FLOW_DIR)/$(5)

# $(call eco_rules,N) gives the stages of ECO-N. Each stage depends on a content stamp of its inputs in
# build/ecoN/stamps (content_stamp of the top Makefile), so a stage is redone when what it reads
# changes, not when a file is only written again, such as the patched copy after a commit that leaves
# it alone.
define eco_rules
ECO$(1)_RTL := $$(addprefix build/eco$(1)/src/,$$(RTL_FILES))
ECO$(1)_SYNTH := build/eco$(1)/synth
ECO$(1)_LAYOUT := build/eco$(1)/layout
ECO$(1)_EQUIV = $$(shell mkdir -p build/eco$(1)/synth && realpath build/eco$(1)/synth)/equiv
ECO$(1)_EQUIV_FINAL = $$(shell mkdir -p build/eco$(1)/synth && realpath build/eco$(1)/synth)/equiv_final
ECO$(1)_EQUIV_NETLIST = $$(shell mkdir -p build/eco$(1)/synth && realpath build/eco$(1)/synth)/equiv_netlist

# Patched sources
# eco/eco.mk, where it stands, makes the copy with the committed patches. Without it the copy is made
# here from rtl, model, tb and tests and the patches that ECO$(1)_PATCHES names, so that a trial patch can
# run before the committed one lands.
ifeq ($$(wildcard eco/eco.mk),)
build/eco$(1)/src/patches.sha256: $$(ECO$(1)_PATCHES) FORCE
	@$$(call content_stamp,$$(ECO$(1)_PATCHES) $$(RTL_FILES))

build/eco$(1)/src/.applied: build/eco$(1)/src/patches.sha256
	rm -rf build/eco$(1)/src/rtl build/eco$(1)/src/model build/eco$(1)/src/tb build/eco$(1)/src/tests
	cp -r rtl model tb tests build/eco$(1)/src/
	for patch in $$(ECO$(1)_PATCHES); do patch -d build/eco$(1)/src -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$@
endif

# Synthesis of the patched RTL, built like the revision before it
build/eco$(1)/stamps/synth.sha256: build/eco$(1)/src/.applied $$(ECO$(1)_FROM_CHOICES) $$(ECO$(1)_FROM_SYNTH) FORCE
	@$$(call content_stamp,$$(ECO$(1)_RTL) $$(ECO$(1)_FROM_CHOICES) $$(ECO$(1)_FROM_SYNTH) tools/eco_synth.tcl tools/synth.tcl,$$(SYNTH_TOOL_VERSIONS))

build/eco$(1)/synth/ibisbill_act.v: build/eco$(1)/stamps/synth.sha256
	rm -rf $$(ECO$(1)_SYNTH) && mkdir -p $$(ECO$(1)_SYNTH)
	nice gatesyn --run-record $$(ECO$(1)_SYNTH)/run.json tools/eco_synth.tcl $$(ECO$(1)_SYNTH)/choices.txt \
	  $$(ECO$(1)_FROM_CHOICES) $$(ECO$(1)_FROM_SYNTH) flat $$(ECO$(1)_SYNTH) $$(SYNTH_SDC) $$(ECO$(1)_RTL) \
	  > $$(ECO$(1)_SYNTH)/synth.log 2>&1 || { tail -30 $$(ECO$(1)_SYNTH)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-063|SEQ-014' $$(ECO$(1)_SYNTH)/synth.log

build/eco$(1)/synth/choices.txt: build/eco$(1)/synth/ibisbill_act.v ;

# Equivalence of the patched netlist with the patched RTL
build/eco$(1)/stamps/equiv.sha256: build/eco$(1)/synth/ibisbill_act.v FORCE
	@$$(call content_stamp,build/eco$(1)/synth/ibisbill_act.v $$(ECO$(1)_RTL) tools/eqcheck_job.sh,$$(SYNTH_TOOL_VERSIONS))

build/eco$(1)/synth/equiv.pass: build/eco$(1)/stamps/equiv.sha256
	rm -f $$@
	rm -rf $$(ECO$(1)_EQUIV) && mkdir -p $$(ECO$(1)_EQUIV)/in
	gatesyn ref --top ibisbill_act $$(addprefix --lib ,$$(SYNTH_LIBS)) -o $$(ECO$(1)_EQUIV)/in/ref.v \
	  --findings $$(ECO$(1)_EQUIV)/in/findings.txt $$(ECO$(1)_RTL) > $$(ECO$(1)_EQUIV)/ref.log 2>&1 \
	  || { tail -30 $$(ECO$(1)_EQUIV)/ref.log; exit 1; }
	cp $$(ECO$(1)_SYNTH)/ibisbill_act.v $$(ECO$(1)_EQUIV)/in/net.v
	cp -r $$(ECO$(1)_SYNTH)/stages $$(ECO$(1)_EQUIV)/in/stages
	tools/eqcheck_job.sh in/ref.v in/net.v in/stages $$(EQUIV_WALL_S) $$(ECO_THREADS) $$(SYNTH_LIBS) > $$(ECO$(1)_EQUIV)/job.yaml
	cd $$(ECO$(1)_EQUIV) && nice eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  grep -E 'Verdict' $$(ECO$(1)_EQUIV)/eqcheck.out || tail -20 $$(ECO$(1)_EQUIV)/eqcheck.out; \
	  test $$$$status -eq 0
	touch $$@

# Netlist difference and the cone to insert
build/eco$(1)/stamps/diff.sha256: build/eco$(1)/synth/ibisbill_act.v $$(ECO$(1)_FROM_SYNTH) $$(ECO$(1)_FROM_LAYOUT)/10_final.v FORCE
	@$$(call content_stamp,build/eco$(1)/synth/ibisbill_act.v $$(ECO$(1)_FROM_SYNTH) $$(ECO$(1)_FROM_LAYOUT)/10_final.v scripts/eco_diff.py)

build/eco$(1)/diff/cone.txt: build/eco$(1)/stamps/diff.sha256
	mkdir -p $$(@D)
	$$(ECO_PYTHON) scripts/eco_diff.py $$(ECO$(1)_FROM_SYNTH) build/eco$(1)/synth/ibisbill_act.v $$(ECO$(1)_FROM_LAYOUT)/10_final.v \
	  eco$(1)_ $$(@D) $$(SYNTH_LIBS)

build/eco$(1)/stamps/cone.sha256: build/eco$(1)/diff/cone.txt $$(ECO$(1)_FROM_LAYOUT)/10_final.odb FORCE
	@$$(call content_stamp,build/eco$(1)/diff/cone.txt scripts/eco_cone.py tools/eco_cone.tcl \
	  $$(if $$(ECO$(1)_CONE_TIMED),$$(ECO$(1)_FROM_LAYOUT)/10_final.odb $$(ECO$(1)_FROM_LAYOUT)/10_final.spef flow/eco_cone_timing.tcl $$(LAYOUT_SETTINGS)),\
	  echo "cone $$(ECO$(1)_CONE_GOAL) $$(ECO$(1)_CONE_PERIOD) $$(ECO$(1)_CONE_TIMED) $$(ECO$(1)_TIMED_PERIOD) $$(ECO_CONE_MARGIN_PS)")

build/eco$(1)/diff/cone_built.txt: build/eco$(1)/stamps/cone.sha256
	$$(call eco_cone_module,build/eco$(1)/diff)
ifneq ($$(ECO$(1)_CONE_TIMED),)
	$$(call eco_pnr,build/eco$(1)/diff/cone,$$(ECO$(1)_FROM_LAYOUT)/10_final.odb,PATHS_SPEF=$$(abspath $$(ECO$(1)_FROM_LAYOUT)/10_final.spef) \
	  ECO_CONE_TXT=$$(abspath build/eco$(1)/diff/cone.txt) ECO_CONE_PORTS=$$(abspath build/eco$(1)/diff/cone/ports.txt) \
	  ECO_CONE_TIMING=$$(abspath build/eco$(1)/diff/cone/timing.sdc) ECO_CONE_PERIOD=$$(ECO$(1)_TIMED_PERIOD) \
	  ECO_CONE_MARGIN_PS=$$(ECO_CONE_MARGIN_PS),cone_timing,eco_cone_timing.tcl)
	tail -1 build/eco$(1)/diff/cone/logs/cone_timing.log
	$$(call eco_cone_build,$$(ECO$(1)_CONE_GOAL),$$(ECO$(1)_TIMED_PERIOD),build/eco$(1)/diff,eco$(1)_,$$(abspath build/eco$(1)/diff/cone/timing.sdc))
else
	$$(call eco_cone_build,$$(ECO$(1)_CONE_GOAL),$$(ECO$(1)_CONE_PERIOD),build/eco$(1)/diff,eco$(1)_,-)
endif

# Database edit, placement, repair and detailed route, then fill and the final views as the base
build/eco$(1)/stamps/edit.sha256: build/eco$(1)/diff/cone_built.txt $$(ECO$(1)_FROM_LAYOUT)/10_final.odb FORCE
	@$$(call content_stamp,build/eco$(1)/diff/cone_built.txt $$(ECO$(1)_FROM_LAYOUT)/10_final.odb $$(ECO$(1)_FROM_LAYOUT)/10_final.spef \
	  $$(ECO$(1)_FROM_LAYOUT)/reports/scan_chains.txt flow/eco_edit.tcl $$(LAYOUT_SETTINGS))

build/eco$(1)/layout/9_detail_route.odb: build/eco$(1)/stamps/edit.sha256
	mkdir -p $$(ECO$(1)_LAYOUT)
	$$(call eco_pnr,$$(ECO$(1)_LAYOUT),$$(ECO$(1)_FROM_LAYOUT)/10_final.odb,ECO_PREFIX=eco$(1)_ ECO_CONE=$$(abspath build/eco$(1)/diff/cone_built.txt) ECO_START_SPEF=$$(abspath $$(ECO$(1)_FROM_LAYOUT)/10_final.spef) \
	  ECO_START_CHAINS=$$(abspath $$(ECO$(1)_FROM_LAYOUT)/reports/scan_chains.txt),9_eco_edit,eco_edit.tcl)

build/eco$(1)/stamps/final.sha256: build/eco$(1)/layout/9_detail_route.odb FORCE
	@$$(call content_stamp,build/eco$(1)/layout/9_detail_route.odb flow/final.tcl flow/report_stage.tcl flow/eco_paths.tcl $$(LAYOUT_SETTINGS))

build/eco$(1)/layout/10_final.odb: build/eco$(1)/stamps/final.sha256
	$$(call eco_pnr,$$(ECO$(1)_LAYOUT),$$(ECO$(1)_LAYOUT)/9_detail_route.odb,,10_final,final.tcl)
	$$(call eco_pnr,$$(ECO$(1)_LAYOUT),$$(ECO$(1)_LAYOUT)/10_final.odb,PATHS_SPEF=10_final.spef,eco_paths,eco_paths.tcl)

build/eco$(1)/layout/10_final.def build/eco$(1)/layout/10_final.v: build/eco$(1)/layout/10_final.odb ;

build/eco$(1)/stamps/gds.sha256: build/eco$(1)/layout/10_final.def FORCE
	@$$(call content_stamp,build/eco$(1)/layout/10_final.def flow/merge_gds.py)

build/eco$(1)/layout/10_final.gds: build/eco$(1)/stamps/gds.sha256
	cd $$(ECO$(1)_LAYOUT) && nice /usr/bin/time -v -o logs/11_gds.time $$(LAYOUT_PYTHON) $$(FLOW_DIR)/merge_gds.py \
	  --def 10_final.def --out 10_final.gds > logs/11_gds.log 2>&1 || { tail -20 logs/11_gds.log; exit 1; }
	tail -3 $$(ECO$(1)_LAYOUT)/logs/11_gds.log

# Cells added and instances moved against the start database
build/eco$(1)/stamps/count.sha256: $$(ECO$(1)_FROM_LAYOUT)/10_final.def build/eco$(1)/layout/10_final.def FORCE
	@$$(call content_stamp,$$(ECO$(1)_FROM_LAYOUT)/10_final.def build/eco$(1)/layout/10_final.def scripts/eco_count.py)

build/eco$(1)/layout/reports/eco_count.txt: build/eco$(1)/stamps/count.sha256
	$$(ECO_PYTHON) scripts/eco_count.py $$(ECO$(1)_FROM_LAYOUT)/10_final.def build/eco$(1)/layout/10_final.def \
	  $$(ECO_MAX_CELLS) $$(ECO_MAX_MOVED_PCT) $$@.new > $$(@D)/eco_count.log; status=$$$$?; cat $$(@D)/eco_count.log; \
	  test $$$$status -eq 0
	mv $$@.new $$@

# The ECO's netlist: the logic of the start database with the same cone applied, made against the
# netlist of the revision before it. It keeps that netlist's registers, where the patched netlist has
# a few more that the base synthesis had dropped as unread, so a paired proof of the routed netlist
# against the patched netlist stays open (exit 2) on them, and the routed netlist is proved against
# the ECO's netlist instead.
build/eco$(1)/stamps/netlist_diff.sha256: build/eco$(1)/synth/ibisbill_act.v $$(ECO$(1)_FROM_SYNTH) $$(ECO$(1)_FROM_NETLIST) FORCE
	@$$(call content_stamp,build/eco$(1)/synth/ibisbill_act.v $$(ECO$(1)_FROM_SYNTH) $$(ECO$(1)_FROM_NETLIST) scripts/eco_diff.py)

build/eco$(1)/netlist/cone.txt: build/eco$(1)/stamps/netlist_diff.sha256
	mkdir -p $$(@D)
	$$(ECO_PYTHON) scripts/eco_diff.py $$(ECO$(1)_FROM_SYNTH) build/eco$(1)/synth/ibisbill_act.v $$(ECO$(1)_FROM_NETLIST) \
	  eco$(1)_ $$(@D) $$(SYNTH_LIBS)

build/eco$(1)/netlist/cone_built.txt: build/eco$(1)/netlist/cone.txt scripts/eco_cone.py tools/eco_cone.tcl
	$$(call eco_cone,$$(ECO$(1)_CONE_GOAL),$$(ECO$(1)_CONE_PERIOD),build/eco$(1)/netlist,eco$(1)_)

build/eco$(1)/stamps/netlist.sha256: build/eco$(1)/netlist/cone_built.txt $$(ECO$(1)_FROM_NETLIST) FORCE
	@$$(call content_stamp,build/eco$(1)/netlist/cone_built.txt $$(ECO$(1)_FROM_NETLIST) scripts/eco_netlist.py)

build/eco$(1)/netlist/ibisbill_act.v: build/eco$(1)/stamps/netlist.sha256
	$$(ECO_PYTHON) scripts/eco_netlist.py $$(ECO$(1)_FROM_NETLIST) build/eco$(1)/netlist/cone_built.txt $$@ $$(SYNTH_LIBS)

# The ECO's netlist against the patched netlist, which the first proof ties to the patched RTL. The
# patched netlist's extra registers have no partner, so the registers are left free: eqcheck matches
# them itself from the reset and lets the golden's extra ones power up as it needs, as in the proof
# against the RTL. A direct proof of the ECO's netlist against the patched RTL, with the base
# synthesis's stages as hints, ran out of 30 minutes, where this one takes about a minute.
build/eco$(1)/stamps/equiv_netlist.sha256: build/eco$(1)/netlist/ibisbill_act.v build/eco$(1)/synth/ibisbill_act.v FORCE
	@$$(call content_stamp,build/eco$(1)/netlist/ibisbill_act.v build/eco$(1)/synth/ibisbill_act.v tools/eqcheck_job.sh,$$(SYNTH_TOOL_VERSIONS))

build/eco$(1)/synth/equiv_netlist.pass: build/eco$(1)/stamps/equiv_netlist.sha256 | build/eco$(1)/synth/equiv.pass
	rm -f $$@
	rm -rf $$(ECO$(1)_EQUIV_NETLIST) && mkdir -p $$(ECO$(1)_EQUIV_NETLIST)/in
	cp $$(ECO$(1)_SYNTH)/ibisbill_act.v $$(ECO$(1)_EQUIV_NETLIST)/in/golden.v
	cp build/eco$(1)/netlist/ibisbill_act.v $$(ECO$(1)_EQUIV_NETLIST)/in/net.v
	tools/eqcheck_job.sh --replace in/golden.v in/net.v - $$(EQUIV_WALL_S) $$(ECO_THREADS) $$(SYNTH_LIBS) > $$(ECO$(1)_EQUIV_NETLIST)/job.yaml
	cd $$(ECO$(1)_EQUIV_NETLIST) && nice eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  grep -E 'Verdict' $$(ECO$(1)_EQUIV_NETLIST)/eqcheck.out || tail -20 $$(ECO$(1)_EQUIV_NETLIST)/eqcheck.out; \
	  test $$$$status -eq 0
	touch $$@

# The routed netlist against the ECO's netlist, register by register, as for the base. With the two
# proofs above this shows the ECO's routed netlist equal to its patched RTL. scan_out is taken off
# copies of both, since the ECO's netlist has no chains.
build/eco$(1)/stamps/equiv_final.sha256: build/eco$(1)/layout/10_final.v build/eco$(1)/netlist/ibisbill_act.v FORCE
	@$$(call content_stamp,build/eco$(1)/layout/10_final.v build/eco$(1)/netlist/ibisbill_act.v tools/eqcheck_job.sh tools/remove_output.py,$$(SYNTH_TOOL_VERSIONS))

build/eco$(1)/synth/equiv_final.pass: build/eco$(1)/stamps/equiv_final.sha256 | build/eco$(1)/synth/equiv_netlist.pass
	rm -f $$@
	rm -rf $$(ECO$(1)_EQUIV_FINAL) && mkdir -p $$(ECO$(1)_EQUIV_FINAL)/in
	tools/remove_output.py scan_out ibisbill_act build/eco$(1)/netlist/ibisbill_act.v $$(ECO$(1)_EQUIV_FINAL)/in/golden.v
	tools/remove_output.py scan_out ibisbill_act $$(ECO$(1)_LAYOUT)/10_final.v $$(ECO$(1)_EQUIV_FINAL)/in/net.v
	tools/eqcheck_job.sh --paired in/golden.v in/net.v - $$(EQUIV_WALL_S) $$(ECO_THREADS) $$(SYNTH_LIBS) > $$(ECO$(1)_EQUIV_FINAL)/job.yaml
	cd $$(ECO$(1)_EQUIV_FINAL) && nice eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  grep -E 'Verdict' $$(ECO$(1)_EQUIV_FINAL)/eqcheck.out || tail -20 $$(ECO$(1)_EQUIV_FINAL)/eqcheck.out; \
	  test $$$$status -eq 0
	touch $$@

# Design description of the revision, for its sign-off configuration
build/eco$(1)/stamps/design.sha256: build/eco$(1)/src/.applied FORCE
	@$$(call content_stamp,$$(shell find build/eco$(1)/src -type f ! -name .applied 2>/dev/null | sort) design.json scripts/eco_design.py)

build/eco$(1)/design.json: build/eco$(1)/stamps/design.sha256
	$$(ECO_PYTHON) scripts/eco_design.py design.json build/eco$(1)/src $$@

# Scan shift through every chain of the routed ECO netlist, the chain with the new flops included
eco$(1)-scan-shift: build/eco$(1)/layout/10_final.odb
	$$(MAKE) SIM_DIR=build/eco$(1)/sim SCAN_NETLIST=build/eco$(1)/layout/10_final.v \
	  SCAN_CHAIN_REPORT=build/eco$(1)/layout/reports/scan_chains.txt scan-shift

# The base's own checks of the routed layout (clock tree, SLVT share, outline and scan, decision margin)
# on the ECO's layout. -o keeps the base rules from remaking the ECO's database.
eco$(1)-layout-checks: build/eco$(1)/layout/10_final.odb
	$$(MAKE) -o build/eco$(1)/layout/10_final.odb LAYOUT_DIR=build/eco$(1)/layout \
	  $$(addprefix build/eco$(1)/layout/reports/,check_clock_tree.txt check_vt_share.txt check_floorplan_final.txt check_decision_margin.txt)

.PHONY: eco$(1)-synth eco$(1)-synth-equiv eco$(1)-diff eco$(1)-layout eco$(1)-count eco$(1)-equiv eco$(1)-design eco$(1)-scan-shift \
  eco$(1)-layout-checks
eco$(1)-synth: build/eco$(1)/synth/ibisbill_act.v
eco$(1)-synth-equiv: build/eco$(1)/synth/equiv.pass
eco$(1)-diff: build/eco$(1)/diff/cone.txt eco-diff-bad-case eco-diff-reuse-case eco-diff-complement-case
eco$(1)-layout: build/eco$(1)/layout/10_final.odb build/eco$(1)/layout/10_final.gds
eco$(1)-count: build/eco$(1)/layout/reports/eco_count.txt eco-count-bad-case
eco$(1)-equiv: build/eco$(1)/synth/equiv.pass build/eco$(1)/synth/equiv_netlist.pass build/eco$(1)/synth/equiv_final.pass
eco$(1)-design: build/eco$(1)/design.json
endef

$(eval $(call eco_rules,1))
$(eval $(call eco_rules,2))

# Bad case of the count: the base DEF with 3% of its instances one site over and 301 cells more must
# fail on both limits.
eco-count-bad-case: $(LAYOUT_DIR)/10_final.def scripts/eco_count.py tests/cases/eco_count_bad.py
	mkdir -p build/eco_count_bad
	$(ECO_PYTHON) tests/cases/eco_count_bad.py $(LAYOUT_DIR)/10_final.def build/eco_count_bad/bad.def
	$(ECO_PYTHON) scripts/eco_count.py $(LAYOUT_DIR)/10_final.def build/eco_count_bad/bad.def $(ECO_MAX_CELLS) $(ECO_MAX_MOVED_PCT) \
	  build/eco_count_bad/eco_count.txt > build/eco_count_bad/eco_count.log; status=$$?; cat build/eco_count_bad/eco_count.log; \
	  test $$status -ne 0 && grep -q '^FAIL cells_added: 301 cells added' build/eco_count_bad/eco_count.log \
	  && grep -q '^FAIL instances_moved' build/eco_count_bad/eco_count.log && grep -qx 'eco_count: 0 passed, 2 failed' build/eco_count_bad/eco_count.log
	rm -f build/eco_count_bad/bad.def

# Bad case of the netlist difference: a register file's read decode whose change shows on one
# address in one handshake state, which random patterns alone miss. Both reads and the new flag must
# be found, and the start netlist with the cone applied must equal the patched one.
ECO_DIFF_CASE := tests/cases/eco_diff_decode
eco-diff-bad-case: scripts/eco_diff.py scripts/eco_netlist.py tests/cases/eco_diff_decode.py $(ECO_DIFF_CASE)/base.v $(ECO_DIFF_CASE)/patched.v
	rm -rf build/eco_diff_bad && mkdir -p build/eco_diff_bad/case build/eco_diff_bad/diff build/eco_diff_bad/check
	$(ECO_PYTHON) tests/cases/eco_diff_decode.py build/eco_diff_bad/case
	cmp build/eco_diff_bad/case/base.v $(ECO_DIFF_CASE)/base.v && cmp build/eco_diff_bad/case/patched.v $(ECO_DIFF_CASE)/patched.v
	$(ECO_PYTHON) scripts/eco_diff.py $(ECO_DIFF_CASE)/base.v $(ECO_DIFF_CASE)/patched.v $(ECO_DIFF_CASE)/base.v bad_ \
	  build/eco_diff_bad/diff $(SYNTH_LIBS)
	grep -qx 'changed response\[0\]/D' build/eco_diff_bad/diff/diff.txt && grep -qx 'changed response\[1\]/D' build/eco_diff_bad/diff/diff.txt \
	  && grep -qx 'new_register flag' build/eco_diff_bad/diff/diff.txt
	$(ECO_PYTHON) scripts/eco_netlist.py $(ECO_DIFF_CASE)/base.v build/eco_diff_bad/diff/cone.txt build/eco_diff_bad/eco.v $(SYNTH_LIBS)
	$(ECO_PYTHON) scripts/eco_diff.py build/eco_diff_bad/eco.v $(ECO_DIFF_CASE)/patched.v build/eco_diff_bad/eco.v check_ \
	  build/eco_diff_bad/check $(SYNTH_LIBS)
	grep -qx 'endpoints_changed 0' build/eco_diff_bad/check/diff.txt && grep -qx 'registers_new 0' build/eco_diff_bad/check/diff.txt

# Bad case of the reuse of start nets and of the rewiring: a start net that differs from a net of the new
# cone on two addresses only must not stand in for it, nor may an old gate that is rewired. An old
# gate whose new form has its inputs in another order keeps its place. The cone must hold exactly the
# 4 cells that this needs, and the start netlist with it applied must equal the patched one. The case
# runs twice, the second time with every pair sent to the miter proof, which otherwise sees only the
# large arithmetic cones that z3 leaves open.
ECO_REUSE_CASE := tests/cases/eco_diff_reuse
eco-diff-reuse-case: scripts/eco_diff.py scripts/eco_netlist.py tests/cases/eco_diff_reuse.py $(ECO_REUSE_CASE)/base.v $(ECO_REUSE_CASE)/patched.v
	rm -rf build/eco_diff_reuse && mkdir -p build/eco_diff_reuse/case build/eco_diff_reuse/diff build/eco_diff_reuse/check
	$(ECO_PYTHON) tests/cases/eco_diff_reuse.py build/eco_diff_reuse/case
	cmp build/eco_diff_reuse/case/base.v $(ECO_REUSE_CASE)/base.v && cmp build/eco_diff_reuse/case/patched.v $(ECO_REUSE_CASE)/patched.v
	$(ECO_PYTHON) scripts/eco_diff.py $(ECO_REUSE_CASE)/base.v $(ECO_REUSE_CASE)/patched.v $(ECO_REUSE_CASE)/base.v reuse_ \
	  build/eco_diff_reuse/diff $(SYNTH_LIBS)
	for endpoint in kept twin near legs; do grep -qx "changed $$endpoint/D" build/eco_diff_reuse/diff/diff.txt || exit 1; done
	grep -qx 'cone_cells_new 4' build/eco_diff_reuse/diff/diff.txt
	$(ECO_PYTHON) scripts/eco_netlist.py $(ECO_REUSE_CASE)/base.v build/eco_diff_reuse/diff/cone.txt build/eco_diff_reuse/eco.v $(SYNTH_LIBS)
	$(ECO_PYTHON) scripts/eco_diff.py build/eco_diff_reuse/eco.v $(ECO_REUSE_CASE)/patched.v build/eco_diff_reuse/eco.v check_ \
	  build/eco_diff_reuse/check $(SYNTH_LIBS)
	grep -qx 'endpoints_changed 0' build/eco_diff_reuse/check/diff.txt && grep -qx 'registers_new 0' build/eco_diff_reuse/check/diff.txt
	mkdir -p build/eco_diff_reuse/miter build/eco_diff_reuse/miter_check
	ECO_DIFF_PAIR_PROOF_GATES=0 $(ECO_PYTHON) scripts/eco_diff.py $(ECO_REUSE_CASE)/base.v $(ECO_REUSE_CASE)/patched.v $(ECO_REUSE_CASE)/base.v reuse_ \
	  build/eco_diff_reuse/miter $(SYNTH_LIBS)
	grep -qx 'cone_cells_new 4' build/eco_diff_reuse/miter/diff.txt && ! grep -qx 'pairs_proved_by_fraiging 0' build/eco_diff_reuse/miter/diff.txt
	$(ECO_PYTHON) scripts/eco_netlist.py $(ECO_REUSE_CASE)/base.v build/eco_diff_reuse/miter/cone.txt build/eco_diff_reuse/miter.v $(SYNTH_LIBS)
	$(ECO_PYTHON) scripts/eco_diff.py build/eco_diff_reuse/miter.v $(ECO_REUSE_CASE)/patched.v build/eco_diff_reuse/miter.v check_ \
	  build/eco_diff_reuse/miter_check $(SYNTH_LIBS)
	grep -qx 'endpoints_changed 0' build/eco_diff_reuse/miter_check/diff.txt && grep -qx 'registers_new 0' build/eco_diff_reuse/miter_check/diff.txt

# Bad case of complementary start nets: a start net proved the complement of a net of the new cone is
# taken through one new inverter, and one that is the complement on the random patterns only must not
# be. The cone must hold that inverter and the 3 gates of the near register, and the start netlist with
# it applied must equal the patched one. It runs a second time with every pair sent to the miter proof.
ECO_COMPLEMENT_CASE := tests/cases/eco_diff_complement
eco-diff-complement-case: scripts/eco_diff.py scripts/eco_netlist.py tests/cases/eco_diff_complement.py \
  $(ECO_COMPLEMENT_CASE)/base.v $(ECO_COMPLEMENT_CASE)/patched.v
	rm -rf build/eco_diff_complement && mkdir -p build/eco_diff_complement/case
	$(ECO_PYTHON) tests/cases/eco_diff_complement.py build/eco_diff_complement/case
	cmp build/eco_diff_complement/case/base.v $(ECO_COMPLEMENT_CASE)/base.v
	cmp build/eco_diff_complement/case/patched.v $(ECO_COMPLEMENT_CASE)/patched.v
	for proof in z3 miter; do \
	  folder=build/eco_diff_complement/$$proof; mkdir -p $$folder/diff $$folder/check; \
	  gates=$$([ $$proof = miter ] && echo 0 || echo 100); \
	  ECO_DIFF_PAIR_PROOF_GATES=$$gates $(ECO_PYTHON) scripts/eco_diff.py $(ECO_COMPLEMENT_CASE)/base.v $(ECO_COMPLEMENT_CASE)/patched.v \
	    $(ECO_COMPLEMENT_CASE)/base.v complement_ $$folder/diff $(SYNTH_LIBS) || exit 1; \
	  grep -qx 'changed flip/D' $$folder/diff/diff.txt && grep -qx 'changed near/D' $$folder/diff/diff.txt \
	    && grep -qx 'cone_cells_new 4' $$folder/diff/diff.txt && grep -qx 'cone_inverters_on_start_nets 1' $$folder/diff/diff.txt || exit 1; \
	  $(ECO_PYTHON) scripts/eco_netlist.py $(ECO_COMPLEMENT_CASE)/base.v $$folder/diff/cone.txt $$folder/eco.v $(SYNTH_LIBS) || exit 1; \
	  $(ECO_PYTHON) scripts/eco_diff.py $$folder/eco.v $(ECO_COMPLEMENT_CASE)/patched.v $$folder/eco.v check_ $$folder/check $(SYNTH_LIBS) || exit 1; \
	  grep -qx 'endpoints_changed 0' $$folder/check/diff.txt && grep -qx 'registers_new 0' $$folder/check/diff.txt || exit 1; \
	done
	! grep -qx 'pairs_proved_by_fraiging 0' build/eco_diff_complement/miter/diff/diff.txt

.PHONY: eco-count-bad-case eco-diff-bad-case eco-diff-reuse-case eco-diff-complement-case

# Sign-off of the ECO revision, on ECO-2's layout
# It waits for ECO-2's own layout checks, as the base's whole run waits for its own checks, so that
# their sessions never share the machine's memory with it.
ECO_SIGNOFF_CONFIG := signoff/ibisbill_act_eco.toml
eco-signoff: build/eco2/design.json build/eco2/netlist/ibisbill_act.v build/eco2/layout/10_final.def build/eco2/layout/10_final.gds \
  | eco2-layout-checks
	signoff run $(SIGNOFF_ARGS) $(ECO_SIGNOFF_CONFIG) --out build/signoff/eco

.PHONY: eco-signoff
