# ECO-1 and ECO-2 sources: copies of the committed sources with the patches of eco/ applied

ECO_SOURCES := rtl model tb tests design.json signoff constraints doc flow
ECO_CHECKS ?= lock,design,bench,mutants,coverage
ECO_JOBS ?= 2

# design.json names the specification and the flow settings, so doc/ and flow/ come along.
# Each revision's copy is rebuilt from the committed tree whenever the committed content of those
# folders, this file or a patch changes (git ls-tree gives each file's content hash), so a commit
# that touches none of them leaves the copy and every stage after it alone.
# patch runs with --forward and no fuzz, so a hunk that does not apply exactly stops make.
ECO_TREE := $(shell git ls-tree -r HEAD -- $(ECO_SOURCES) 2>/dev/null | sha256sum | cut -c1-64)

build/eco1/src/.applied: eco/eco1.patch FORCE
	@set -e; stamp="$(ECO_TREE) $$(cat eco/eco.mk eco/eco1.patch | sha256sum)"; \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$stamp" ]; then exit 0; fi; \
	rm -rf $(@D); mkdir -p $(@D); \
	git archive --format=tar HEAD $(ECO_SOURCES) | tar -x -C $(@D); \
	patch -d $(@D) -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < eco/eco1.patch; \
	echo "$$stamp" > $@

build/eco2/src/.applied: eco/eco1.patch eco/eco2.patch FORCE
	@set -e; stamp="$(ECO_TREE) $$(cat eco/eco.mk eco/eco1.patch eco/eco2.patch | sha256sum)"; \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$stamp" ]; then exit 0; fi; \
	rm -rf $(@D); mkdir -p $(@D); \
	git archive --format=tar HEAD $(ECO_SOURCES) | tar -x -C $(@D); \
	patch -d $(@D) -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < eco/eco1.patch; \
	patch -d $(@D) -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < eco/eco2.patch; \
	echo "$$stamp" > $@

eco1-src: build/eco1/src/.applied
eco2-src: build/eco2/src/.applied

# Sign-off's function checks on each copy, run from inside it, so that the configuration's
# paths resolve to the patched files
eco1-bench: build/eco1/src/.applied
	cd build/eco1/src && signoff run -j $(ECO_JOBS) signoff/ibisbill_act.toml --only $(ECO_CHECKS) \
	  --out $(abspath build/eco1/function)

eco2-bench: build/eco2/src/.applied
	cd build/eco2/src && signoff run -j $(ECO_JOBS) signoff/ibisbill_act.toml --only $(ECO_CHECKS) \
	  --out $(abspath build/eco2/function)

# ECO-2's overflow flags against the level they stand for, proved with z3. The same proof
# with a bias that may reach bit 28 must find a counterexample, so a solver that answers
# sat to everything is caught.
eco2-detection: tests/cases/eco2_detection.smt2
	z3 $< | tee build/eco2_detection.txt | grep -qx unsat
	sed 's/(bvult bias #x10000000)/(bvult bias #x20000000)/' $< | z3 -in | grep -qx sat
	@echo "eco2-detection: flags equal to the level's bounds; the wider bias is caught"

.PHONY: FORCE eco1-src eco2-src eco1-bench eco2-bench eco2-detection
FORCE:

# Macros and supply wiring of each ECO's layout against the base routed layout: every SRAM's master,
# status, place and orientation, and every special wire and via of VDD and VSS with the via rules that
# they use. The bad case is the base layout with one SRAM a site over and one VDD wire longer, which
# must fail on both.
$(foreach n,1 2,$(eval eco$(n)-frozen: build/eco$(n)/layout/reports/check_frozen.txt))

build/eco%/layout/reports/check_frozen.txt: build/eco%/layout/10_final.def $(LAYOUT_DIR)/10_final.def scripts/check_frozen.py | eco-frozen-bad-case
	mkdir -p $(@D)
	python3 scripts/check_frozen.py $(LAYOUT_DIR)/10_final.def build/eco$*/layout/10_final.def > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

eco-frozen-bad-case: $(LAYOUT_DIR)/10_final.def scripts/check_frozen.py tests/cases/frozen_bad.py
	mkdir -p build/eco_frozen_bad
	python3 tests/cases/frozen_bad.py $(LAYOUT_DIR)/10_final.def build/eco_frozen_bad/bad.def
	python3 scripts/check_frozen.py $(LAYOUT_DIR)/10_final.def build/eco_frozen_bad/bad.def > build/eco_frozen_bad/check.log; \
	  status=$$?; cat build/eco_frozen_bad/check.log; test $$status -ne 0 \
	  && grep -q '^FAIL macro .*fakeram' build/eco_frozen_bad/check.log && grep -q '^FAIL supply net VDD wiring differs' build/eco_frozen_bad/check.log
	rm -f build/eco_frozen_bad/bad.def
	@echo "eco-frozen-bad-case: a moved SRAM and a changed VDD wire both fail, as they must"

.PHONY: eco1-frozen eco2-frozen eco-frozen-bad-case
