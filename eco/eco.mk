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
