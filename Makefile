SHELL := /bin/bash
BUILD := build
SQ_DEPTH ?= 2
THREADS ?= 8

RTL_FILES := $(shell python3 scripts/design_files.py rtl)
BENCH_FILES := $(shell python3 scripts/design_files.py bench)

# A stage is redone when the content of its inputs changes, not their dates: each stage depends on a
# stamp holding a hash of its inputs, and the stamp is rewritten only when the hash differs.
define stamp
	@mkdir -p $(@D)
	@{ cat $(1) | sha256sum; echo $(2); } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

.PHONY: FORCE
.PHONY: all ci cases cases-check model bench synth place eqcheck early check-floorplan separation signoff-fast signoff clean

all: place

# test programs and their expected results
cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	python3 model/gen_cases.py --check --out tests/cases
	python3 model/selftest.py

# model checking of the store protocol and the d-cache pipeline, outside ci
model:
	$(MAKE) -C model/murphi model

# sign-off checks that need only the sources
signoff-fast:
	signoff run signoff/kunming.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/fast

# constraints and taps of the placed design
early: $(BUILD)/layout/placed.def
	signoff run signoff/kunming.toml --early $(BUILD)/layout/placed.def --out $(BUILD)/signoff/early

# whole sign-off on the routed chip, and the project's own checks
signoff: gds scan-flush xcheck separation
	signoff run signoff/kunming.toml -j $(THREADS)

# what ci runs on every landing
ci: cases-check signoff-fast place eqcheck early check-floorplan separation scan-flush xcheck

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/eqcheck $(BUILD)/signoff $(BUILD)/bench

include tools/synth.mk
include tools/layout.mk
include tools/eqcheck.mk
include tools/sim.mk
