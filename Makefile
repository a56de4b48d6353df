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
.PHONY: all ci cases cases-check model bench synth place eqcheck early check-floorplan separation signoff-fast signoff clean pad-list pad-list-check top-layer port-nets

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

# Whole sign-off of the release and of its engineering change, with the project's own checks of
# each chip. The bus plans are written into the build folder, where the sign-off compares them with
# the committed chapters, so that a run leaves the checkout as it was.
signoff: gds scan-flush xcheck check-floorplan separation separation-routed top-layer port-nets
	$(MAKE) bus-plan
	$(MAKE) eco1-gds eco1-checks eco1-bus-plan
	signoff run signoff/kunming.toml -j $(THREADS); status=$$?; \
	  signoff run signoff/kunming-eco1.toml -j $(THREADS) || status=1; exit $$status

# what ci runs on every landing
ci: cases-check signoff-fast eco1-signoff-fast place eqcheck early check-floorplan separation scan-flush xcheck

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/eqcheck $(BUILD)/signoff $(BUILD)/bench

include tools/synth.mk
include tools/layout.mk
include tools/handoff.mk
include tools/reports.mk
include tools/eqcheck.mk
include tools/sim.mk
include tools/eco.mk

# These rules name layout files, so they follow the includes that set LAYOUT_DIR.
# The sign-off counts the bond pads' TopMetal2 port pins as signal wiring above Metal5. This lists
# every signal shape above Metal5 in the routed DEF and fails on any that is not a port pin.
top-layer: $(LAYOUT_DIR)/final.def
	python3 scripts/top_layer.py --def $(LAYOUT_DIR)/final.def > $(BUILD)/top_layer.txt || { tail -5 $(BUILD)/top_layer.txt; exit 1; }
	@tail -1 $(BUILD)/top_layer.txt

# the bond pads meet their pad cells without a wire, so the load of every port is the board's alone
port-nets: $(LAYOUT_DIR)/final.def
	python3 scripts/port_nets.py --def $(LAYOUT_DIR)/final.def

# pad list from the floorplan, checked against the pin table of the interface chapter
PAD_LIST_ARGS = --def $(LAYOUT_DIR)/1_floorplan.def --lef $(LAYOUT_PLATFORM)/lef/sg13g2_io.lef \
  --lef $(LAYOUT_PLATFORM)/lef/bondpad_70x70.lef --pins doc/interface.rst

pad-list: $(LAYOUT_DIR)/1_floorplan.odb
	python3 scripts/pad_list.py $(PAD_LIST_ARGS) --out doc/pad_list.rst

pad-list-check: $(LAYOUT_DIR)/1_floorplan.odb
	@mkdir -p $(BUILD)/handoff
	python3 scripts/pad_list.py $(PAD_LIST_ARGS) --out $(BUILD)/handoff/pad_list.rst --compare doc/pad_list.rst
