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

# registers whose next state changed, and their cones from the patched netlist
$(ECO_DIR)/patch.tcl $(ECO_DIR)/cone.rst &: $(BUILD)/synth/kunming.v $(ECO_DIR)/synth/kunming.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --release $(BUILD)/synth/kunming.v --patched $(ECO_DIR)/synth/kunming.v \
	  --lef $(ECO_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --lef $(ECO_KIT)/sg13g2_io/lef/sg13g2_io.lef \
	  --lef $(ECO_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	  --lef $(ECO_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	  --liberty $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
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
	DEF=$(CURDIR)/$(ECO_LAYOUT)/9_final.def SPEF=$(CURDIR)/$(ECO_LAYOUT)/9_final_typ.spef $(ECO_ENV) \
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

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/9_final.odb

eco-patch: $(ECO_LAYOUT)/9_final.odb

# GDS as the release's: the same seal ring, merge and fill
$(ECO_LAYOUT)/gds.md5: $(ECO_LAYOUT)/final.def $(LAYOUT_DIR)/sealring.gds FORCE_LAYOUT
	$(call layout_stamp,$(ECO_LAYOUT)/final.def $(LAYOUT_DIR)/sealring.gds scripts/gds_merge.py scripts/gds_fill.py tools/eco.mk)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/gds.md5
	$(LAYOUT_PYTHON) scripts/gds_merge.py --def $(ECO_LAYOUT)/final.def --platform $(LAYOUT_PLATFORM) \
	  --sram $(LAYOUT_SRAM) --seal $(LAYOUT_DIR)/sealring.gds --out $(ECO_LAYOUT)/merged.gds
	$(LAYOUT_PYTHON) scripts/gds_fill.py --gds $(ECO_LAYOUT)/merged.gds --out $@ --report $(ECO_LAYOUT)/density.rpt \
	  || { cat $(ECO_LAYOUT)/density.rpt; rm -f $@; exit 1; }
	cat $(ECO_LAYOUT)/density.rpt

eco-gds: $(ECO_LAYOUT)/final.gds

# the project's own checks of the patched chip, whose chains are the release's
eco-checks: $(ECO_LAYOUT)/final.gds
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.txt SIM_DIR=$(ECO_DIR)/scan
	$(MAKE) xcheck XCHECK_NETLIST=$(ECO_LAYOUT)/final.v SIM_DIR=$(ECO_DIR)/scan
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(ECO_LAYOUT)/final.def --flow flow --chains $(LAYOUT_DIR)/scan_chains.txt
	$(LAYOUT_PYTHON) scripts/separation.py --def $(ECO_LAYOUT)/final.def
	$(REPORT_ENV) $(LAYOUT_PYTHON) scripts/separation.py --def $(ECO_LAYOUT)/final.def --routed
	python3 scripts/top_layer.py --def $(ECO_LAYOUT)/final.def > $(ECO_DIR)/top_layer.txt || { tail -5 $(ECO_DIR)/top_layer.txt; exit 1; }
	@tail -1 $(ECO_DIR)/top_layer.txt
	python3 scripts/port_nets.py --def $(ECO_LAYOUT)/final.def

# sign-off of the patched chip under the change's own configuration
eco-signoff: $(ECO_DIR)/synth/kunming.v $(ECO_LAYOUT)/final.gds
	signoff run $(ECO_CONFIG) -j $(THREADS)

eco-signoff-fast: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(ECO_DIR)/signoff-fast

eco-bus-plan:
	$(MAKE) bus-plan LAYOUT_DIR=$(ECO_LAYOUT) BUS_PLAN_DIR=$(ECO_DIR)/busplan

# picture of the patched chip with the stage's new, resized and removed cells
eco-picture: $(ECO_LAYOUT)/9_final.odb
	$(REPORT_ENV) $(LAYOUT_PYTHON) scripts/eco_picture.py --def $(ECO_LAYOUT)/final.def --start $(LAYOUT_DIR)/final.def \
	  --cells $(ECO_LAYOUT)/patch_cells.rpt --out doc/$(ECO_NAME)_cells.png --zoom doc/$(ECO_NAME)_cells_zoom.png
