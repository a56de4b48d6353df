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
.PHONY: all ci cases cases-check model bench synth place eqcheck early check-floorplan separation signoff-fast signoff clean pad-list pad-list-check top-layer port-nets \
  metal-revision check-floorplan-routed spare-trial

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

# Whole sign-off of the routed chip, with the project's own checks. The bus plan is written into the
# build folder, where the sign-off compares it with the committed chapter, so that a run leaves the
# checkout as it was. The memory in use is sampled while the sign-off runs.
signoff: gds scan-flush xcheck check-floorplan check-floorplan-routed separation separation-routed top-layer port-nets \
  metal-revision revision-gatesim saturation
	$(MAKE) spare-access spare-trial
	$(MAKE) bus-plan
	@mkdir -p $(BUILD)/signoff
	@start=$$(date +%s); status=0; \
	signoff run signoff/kunming.toml -j $(THREADS) > $(BUILD)/signoff/kunming.log 2>&1 & release=$$!; \
	while kill -0 $$release 2>/dev/null; do \
	  free -m | awk '/^Mem:/ { print $$3 }' >> $(BUILD)/signoff/memory_mb.txt; sleep 20; \
	done; \
	wait $$release || status=1; \
	tail -40 $(BUILD)/signoff/kunming.log; \
	echo "signoff: run in $$(( $$(date +%s) - start )) s, peak memory in use $$(sort -n $(BUILD)/signoff/memory_mb.txt | tail -1) MB"; \
	exit $$status

# what ci runs on every landing
ci: cases-check signoff-fast place eqcheck early check-floorplan separation scan-flush xcheck spare-trial pad-list-check
	$(MAKE) metal-revision REVISION_DEF=$(BUILD)/layout/5_place.def REVISION_VERILOG=$(BUILD)/layout/placed.v
	$(MAKE) revision-gatesim REVISION_NETLIST=$(BUILD)/layout/placed.v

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

# each revision bit on one cell of an abutting tie pair whose partner's output is open
REVISION_DEF ?= $(LAYOUT_DIR)/final.def
REVISION_VERILOG ?= $(LAYOUT_DIR)/final.v
REVISION_EXPECT ?= 1
metal-revision: $(REVISION_DEF) $(REVISION_VERILOG)
	python3 scripts/metal_revision.py --def $(REVISION_DEF) --netlist $(REVISION_VERILOG) --expect $(REVISION_EXPECT)

# the floorplan, scan and spare-cell checks again on the routed chip
check-floorplan-routed: $(LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/final.def --flow flow --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --netlist $(LAYOUT_NETLIST)

# change 2's logic bound as a trial onto this layout's u_spi spares; the result is never an input of
# the metal-only stage
SPARE_TRIAL_LOGIC ?= tests/spare_trial/change2_logic.txt
SPARE_TRIAL_DEF ?= $(LAYOUT_DIR)/5_place.def
spare-trial: $(SPARE_TRIAL_DEF)
	@mkdir -p $(BUILD)/spare_trial
	python3 scripts/spare_binding.py --trial --logic $(SPARE_TRIAL_LOGIC) --def $(SPARE_TRIAL_DEF) \
	  --flow flow --unit u_spi --prefix eco2 --out $(BUILD)/spare_trial/binding.csv \
	  > $(BUILD)/spare_trial/table.txt || { cat $(BUILD)/spare_trial/table.txt; exit 1; }
	@cat $(BUILD)/spare_trial/table.txt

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
