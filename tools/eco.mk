# a functional change as a patch of the routed release, synthesized with gatesyn and placed by
# laypnr, named by ECO_NAME (make eco-patch ECO_NAME=eco2)

ECO_NAME ?=
ECO_PATCH_DIR ?= eco/$(ECO_NAME)
ECO_CONFIG ?= signoff/kunming-$(ECO_NAME).toml
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_RELEASE_SOURCES = $(shell find rtl tb model tests -type f | sort) design.json
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_ENV := FLOW_DIR=$(CURDIR)/flow LAYOUT_DIR=$(CURDIR)/$(ECO_LAYOUT) SDC=$(abspath $(LAYOUT_SDC)) \
  SHIFT_SDC=$(abspath $(LAYOUT_SHIFT_SDC)) TOOL_HOOKS=$(CURDIR)/tools/hooks PLATFORM_DIR=$(LAYOUT_PLATFORM) \
  SRAM_DIR=$(LAYOUT_SRAM)

# Stop an eco target without ECO_NAME, which would otherwise share build/eco between changes.
ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_NAME)),)
$(error ECO_NAME names the change, its patches in eco/<name>/ and its results in $(BUILD)/eco/<name>)
endif
endif

.PHONY: eco-source eco-synth eco-cone eco-patch eco-gds eco-checks eco-signoff eco-signoff-fast eco-bus-plan eco-picture

# patched sources
$(ECO_DIR)/source.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_RELEASE_SOURCES) scripts/eco_design.py tools/eco.mk,$(ECO_NAME))

$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --out $@

eco-source: $(ECO_DIR)/design.json

# synthesis with the release's script and settings
$(ECO_DIR)/synth/inputs.sha: $(ECO_DIR)/design.json FORCE
	$(call stamp,$(ECO_DIR)/design.json $(shell find $(ECO_SRC)/rtl -type f 2>/dev/null | sort) $(SYNTH_SDC) tools/synth.tcl,SQ_DEPTH=$(SQ_DEPTH))

$(ECO_DIR)/synth/kunming.v: $(ECO_DIR)/synth/inputs.sha
	rm -rf $(ECO_DIR)/synth/stages
	gatesyn tools/synth.tcl $(ECO_DIR)/synth $(SQ_DEPTH) $(SYNTH_SDC) \
	  $$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO_DIR)/design.json) \
	  > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -40 $(ECO_DIR)/synth/synth.log; exit 1; }
	grep -E "^(area|wns|tns)" $(ECO_DIR)/synth/synth.log

eco-synth: $(ECO_DIR)/synth/kunming.v

# A change with a spare logic file is made in the metal layers alone, on spare cells; any other
# change copies its register cones into the routed database.
ECO_METAL := $(wildcard $(ECO_PATCH_DIR)/spare_logic.txt)
ECO_LEFS := --lef $(ECO_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --lef $(ECO_KIT)/sg13g2_io/lef/sg13g2_io.lef \
	  --lef $(ECO_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	  --lef $(ECO_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	  --liberty $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# timing and clock reports of the patched chip on the sign-off's extraction
define eco_reports
	DEF=$(CURDIR)/$(ECO_LAYOUT)/final.def SPEF=$(CURDIR)/$(ECO_LAYOUT)/9_final_typ.spef $(ECO_ENV) \
	  openroad -no_init -threads 4 -exit flow/extract.tcl > $(ECO_LAYOUT)/9_final_extract.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/9_final_extract.log; exit 1; }
	for corner in slow fast; do \
	  $(LAYOUT_PYTHON) scripts/spef_scale.py --spef $(ECO_LAYOUT)/9_final_typ.spef --corner $$corner \
	    --out $(ECO_LAYOUT)/9_final_$$corner.spef || exit 1; \
	done
	for corner in slow fast; do \
	  STAGE=9_final CORNER=$$corner $(ECO_ENV) $(LAYPNR) flow/report.tcl > $(ECO_LAYOUT)/report_9_final_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/report_9_final_$$corner.log; exit 1; }; \
	done
	@paste $(ECO_LAYOUT)/9_final_slow.rpt $(ECO_LAYOUT)/9_final_fast.rpt
	for corner in slow typ fast; do \
	  STAGE=9_final CORNER=$$corner $(ECO_ENV) $(LAYPNR) flow/clock_report.tcl > $(ECO_LAYOUT)/clock_9_final_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/clock_9_final_$$corner.log; exit 1; }; \
	  tail -1 $(ECO_LAYOUT)/clock_9_final_$$corner.rpt; \
	done
endef

ifeq ($(ECO_METAL),)

# registers whose next state changed, and their cones from the patched netlist
$(ECO_DIR)/patch.tcl $(ECO_DIR)/cone.rst &: $(BUILD)/synth/kunming.v $(ECO_DIR)/synth/kunming.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --release $(BUILD)/synth/kunming.v --patched $(ECO_DIR)/synth/kunming.v $(ECO_LEFS) \
	  --prefix $(ECO_NAME) --patch $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/cone.rst

eco-cone: $(ECO_DIR)/patch.tcl

# patch stage on the release's final database, at the layout's pinned thread count
$(ECO_LAYOUT)/9_final.md5: $(LAYOUT_DIR)/9_final.odb $(ECO_DIR)/patch.tcl FORCE_LAYOUT
	$(call layout_stamp,$(LAYOUT_DIR)/9_final.odb $(ECO_DIR)/patch.tcl $(LAYOUT_ROUTE_COMMON) flow/patch.tcl flow/fill.tcl \
	  tools/hooks/wiring_check.tcl tools/hooks/repair_scope.tcl flow/clock_report.tcl)

$(ECO_LAYOUT)/9_final.odb: $(ECO_LAYOUT)/9_final.md5
	START_DB=$(CURDIR)/$(LAYOUT_DIR)/9_final.odb PATCH=$(CURDIR)/$(ECO_DIR)/patch.tcl $(ECO_ENV) $(LAYPNR) flow/patch.tcl \
	  > $(ECO_LAYOUT)/patch.log 2>&1 || { tail -20 $(ECO_LAYOUT)/patch.log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(ECO_LAYOUT)/patch.log
	@cat $(ECO_LAYOUT)/patch_summary.rpt
	$(call eco_reports)

else

# registers whose next state changed, and the new ones, by the cone compare
$(ECO_DIR)/cone.rst: $(BUILD)/synth/kunming.v $(ECO_DIR)/synth/kunming.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --release $(BUILD)/synth/kunming.v --patched $(ECO_DIR)/synth/kunming.v $(ECO_LEFS) \
	  --prefix $(ECO_NAME) --new-registers --report $@

eco-cone: $(ECO_DIR)/cone.rst

# The binding is committed; make checks that the generator, run again on the release's routed DEF
# and the cone compare, writes it unchanged, and eco-binding-update writes it anew.
ECO_BINDING := $(ECO_PATCH_DIR)/binding.csv
ECO_BINDING_ARGS = --logic $(ECO_PATCH_DIR)/spare_logic.txt --def $(LAYOUT_DIR)/final.def --flow flow --unit u_spi \
	  --prefix $(ECO_NAME) --cones $(ECO_DIR)/cone.rst

$(ECO_DIR)/binding.csv: $(ECO_PATCH_DIR)/spare_logic.txt $(LAYOUT_DIR)/final.def $(ECO_DIR)/cone.rst scripts/spare_binding.py
	$(LAYOUT_PYTHON) scripts/spare_binding.py $(ECO_BINDING_ARGS) --out $@
	@cmp -s $@ $(ECO_BINDING) || { echo "$(ECO_BINDING) differs from the generator's output $@"; exit 1; }

.PHONY: eco-binding eco-binding-update eco-repeat
eco-binding: $(ECO_DIR)/binding.csv

eco-binding-update: $(ECO_DIR)/cone.rst $(LAYOUT_DIR)/final.def
	$(LAYOUT_PYTHON) scripts/spare_binding.py $(ECO_BINDING_ARGS) --out $(ECO_BINDING)

# Metal-only patch of the release's final database: the binding's pins move and the changed nets
# lose their wires; the changed nets are routed in a session of their own, with every other net held
# as special wiring, and their wires are spliced into the patched DEF.
ECO_METAL_STAGE := $(ECO_BINDING) flow/config.tcl flow/binding.tcl flow/held_wiring.tcl flow/metal_patch.tcl flow/metal_route.tcl flow/metal_final.tcl \
  flow/metal_report.tcl scripts/splice_def.py tools/eco.mk

define eco_metal_stage
	@mkdir -p $(1)
	@date +%s > $(1)/stage_start.txt
	START_DB=$(CURDIR)/$(LAYOUT_DIR)/9_final.odb BINDING=$(CURDIR)/$(ECO_BINDING) $(ECO_ENV) LAYOUT_DIR=$(CURDIR)/$(1) \
	  $(LAYPNR) flow/metal_patch.tcl > $(1)/metal_patch.log 2>&1 || { tail -20 $(1)/metal_patch.log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(1)/metal_patch.log
	$(ECO_ENV) LAYOUT_DIR=$(CURDIR)/$(1) $(LAYPNR) flow/metal_route.tcl > $(1)/metal_route.log 2>&1 \
	  || { tail -20 $(1)/metal_route.log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(1)/metal_route.log
	$(LAYOUT_PYTHON) scripts/splice_def.py --start $(LAYOUT_DIR)/final.def --patched $(1)/9_1_patched.def \
	  --routed $(1)/9_2_routed.def --nets $(1)/changed_nets.txt --out $(1)/final.def
	cp $(1)/9_1_patched.v $(1)/final.v
	cp $(1)/9_1_patched_supplies.v $(1)/final_supplies.v
	BINDING=$(CURDIR)/$(ECO_BINDING) $(ECO_ENV) LAYOUT_DIR=$(CURDIR)/$(1) $(LAYPNR) flow/metal_final.tcl \
	  > $(1)/metal_final.log 2>&1 || { tail -20 $(1)/metal_final.log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(1)/metal_final.log
	@echo "stage $$(( $$(date +%s) - $$(cat $(1)/stage_start.txt) )) s at 4 threads" > $(1)/stage_time.txt
	@grep -h "^metal \(patch\|route\|final\):\|^splice:" $(1)/metal_patch.log $(1)/metal_route.log $(1)/metal_final.log
	@cat $(1)/metal_summary.rpt
	@awk '$$2 != 0 { bad = 1 } END { exit bad }' $(1)/metal_summary.rpt
	@cat $(1)/stage_time.txt
endef

$(ECO_LAYOUT)/9_final.md5: $(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/final.def FORCE_LAYOUT
	$(call layout_stamp,$(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/final.def $(ECO_METAL_STAGE) $(LAYOUT_ROUTE_COMMON) flow/clock_report.tcl)

$(ECO_LAYOUT)/9_final.odb: $(ECO_LAYOUT)/9_final.md5
	$(call eco_metal_stage,$(ECO_LAYOUT))
	$(call eco_reports)
	for corner in slow fast; do \
	  STAGE=9_final CORNER=$$corner BINDING=$(CURDIR)/$(ECO_BINDING) $(ECO_ENV) $(LAYPNR) flow/metal_report.tcl \
	    > $(ECO_LAYOUT)/metal_report_$$corner.log 2>&1 || { tail -20 $(ECO_LAYOUT)/metal_report_$$corner.log; exit 1; }; \
	done
	@paste $(ECO_LAYOUT)/metal_paths_slow.rpt $(ECO_LAYOUT)/metal_paths_fast.rpt | awk '{ print $$1, "slow", $$3, $$5, "fast", $$8, $$10 }'

# the stage once more in a folder of its own, which must give the same DEF and netlist byte for byte
eco-repeat: $(ECO_LAYOUT)/9_final.odb
	rm -rf $(ECO_DIR)/repeat
	$(call eco_metal_stage,$(ECO_DIR)/repeat)
	cmp $(ECO_LAYOUT)/final.def $(ECO_DIR)/repeat/final.def
	cmp $(ECO_LAYOUT)/final.v $(ECO_DIR)/repeat/final.v
	@echo "eco-repeat: final.def and final.v equal; $$(cat $(ECO_LAYOUT)/stage_time.txt), repeat $$(cat $(ECO_DIR)/repeat/stage_time.txt)"

endif

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/9_final.odb

eco-patch: $(ECO_LAYOUT)/9_final.odb

# GDS as the release's: the same seal ring and merge. A metal-only change keeps the release's fill
# and fills again only around its changed wires.
ECO_FILL_START := $(if $(ECO_METAL),--start $(LAYOUT_DIR)/final.gds)

$(ECO_LAYOUT)/gds.md5: $(ECO_LAYOUT)/final.def $(LAYOUT_DIR)/sealring.gds $(if $(ECO_METAL),$(LAYOUT_DIR)/final.gds) FORCE_LAYOUT
	$(call layout_stamp,$(ECO_LAYOUT)/final.def $(LAYOUT_DIR)/sealring.gds $(if $(ECO_METAL),$(LAYOUT_DIR)/final.gds) \
	  scripts/gds_merge.py scripts/gds_fill.py tools/eco.mk)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/gds.md5
	$(LAYOUT_PYTHON) scripts/gds_merge.py --def $(ECO_LAYOUT)/final.def --platform $(LAYOUT_PLATFORM) \
	  --sram $(LAYOUT_SRAM) --seal $(LAYOUT_DIR)/sealring.gds --out $(ECO_LAYOUT)/merged.gds
	$(LAYOUT_PYTHON) scripts/gds_fill.py --gds $(ECO_LAYOUT)/merged.gds $(ECO_FILL_START) --out $@ \
	  --report $(ECO_LAYOUT)/density.rpt || { cat $(ECO_LAYOUT)/density.rpt; rm -f $@; exit 1; }
	cat $(ECO_LAYOUT)/density.rpt

eco-gds: $(ECO_LAYOUT)/final.gds

# The project's own checks of the patched chip, whose chains are the release's. A metal-only change
# is also held to its binding and to its metal revision, which the gate-level run reads over SPI
# from the netlist as the layout wrote it.
ECO_REVISION ?= 9
ECO_ID ?= 4B4D0209

eco-checks: $(ECO_LAYOUT)/final.gds
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.txt SIM_DIR=$(ECO_DIR)/scan
	$(MAKE) xcheck XCHECK_NETLIST=$(ECO_LAYOUT)/final.v SIM_DIR=$(ECO_DIR)/scan
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(ECO_LAYOUT)/final.def --flow flow --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --netlist $(LAYOUT_NETLIST) \
	  $(if $(ECO_METAL),--binding $(ECO_BINDING))
	$(LAYOUT_PYTHON) scripts/separation.py --def $(ECO_LAYOUT)/final.def
	$(REPORT_ENV) $(LAYOUT_PYTHON) scripts/separation.py --def $(ECO_LAYOUT)/final.def --routed
	python3 scripts/top_layer.py --def $(ECO_LAYOUT)/final.def > $(ECO_DIR)/top_layer.txt || { tail -5 $(ECO_DIR)/top_layer.txt; exit 1; }
	@tail -1 $(ECO_DIR)/top_layer.txt
	python3 scripts/port_nets.py --def $(ECO_LAYOUT)/final.def
ifneq ($(ECO_METAL),)
	python3 scripts/metal_revision.py --def $(ECO_LAYOUT)/final.def --netlist $(ECO_LAYOUT)/final.v --expect $(ECO_REVISION)
	$(MAKE) revision-gatesim REVISION_NETLIST=$(ECO_LAYOUT)/final.v REVISION_DIR=$(ECO_DIR)/revision REVISION_RUNS=none:$(ECO_ID)
endif

# sign-off of the patched chip under the change's own configuration
eco-signoff: $(ECO_DIR)/synth/kunming.v $(ECO_LAYOUT)/final.gds
	signoff run $(ECO_CONFIG) -j $(THREADS)

eco-signoff-fast: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(ECO_DIR)/signoff-fast

# what ci runs on the patched sources: the patches apply, the model's self-test and cases hold, and
# the lock, design and bench checks pass on the patched copy
.PHONY: eco-ci
eco-ci: $(ECO_DIR)/design.json
	python3 $(ECO_SRC)/model/selftest.py
	python3 $(ECO_SRC)/model/gen_cases.py --check --out $(ECO_SRC)/tests/cases
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO_DIR)/signoff-ci

eco-bus-plan:
	$(MAKE) bus-plan LAYOUT_DIR=$(ECO_LAYOUT) BUS_PLAN_DIR=$(ECO_DIR)/busplan

# picture of the patched chip: the stage's new, resized and removed cells, or for a metal-only
# change its bound spares and changed wires
eco-picture: $(ECO_LAYOUT)/9_final.odb
	$(REPORT_ENV) $(LAYOUT_PYTHON) scripts/eco_picture.py --def $(ECO_LAYOUT)/final.def --start $(LAYOUT_DIR)/final.def \
	  $(if $(ECO_METAL),--binding $(ECO_BINDING),--cells $(ECO_LAYOUT)/patch_cells.rpt) \
	  --out doc/$(ECO_NAME)_cells.png --zoom doc/$(ECO_NAME)_cells_zoom.png
