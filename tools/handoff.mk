# hand-off views of the routed chip, written by the place-and-route tool laypnr

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
HANDOFF_LAYOUT_DIR ?= $(BUILD)/layout
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RUN ?=
# the binding of a metal-only change made on the chip, whose spares the list marks as used
HANDOFF_BINDING ?=
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_PYTHON ?= python3

HANDOFF_LAYPNR := laypnr -threads 4 -exit
HANDOFF_ENV := FLOW_DIR=$(CURDIR)/flow LAYOUT_DIR=$(abspath $(HANDOFF_LAYOUT_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  SDC=$(abspath constraints/func.sdc) PLATFORM_DIR=$(HANDOFF_PLATFORM) SRAM_DIR=$(HANDOFF_SRAM)

# The flow's own folder is brought up to date first. Any other folder, such as a kept copy of a run,
# is taken as it stands, so that make never writes into it.
ifeq ($(abspath $(HANDOFF_LAYOUT_DIR)),$(abspath $(BUILD)/layout))
HANDOFF_LAYOUT := $(HANDOFF_LAYOUT_DIR)/9_final.odb $(HANDOFF_LAYOUT_DIR)/final.gds
endif

define handoff_session
	$(2) $(HANDOFF_ENV) $(HANDOFF_LAYPNR) flow/$(1).tcl > $(HANDOFF_DIR)/$(1)$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)$(3).log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(HANDOFF_DIR)/$(1)$(3).log
endef

.PHONY: handoff handoff_clean FORCE_HANDOFF
FORCE_HANDOFF:

# the routed database and GDS by content, so that a new run or another folder redoes the views
$(HANDOFF_DIR)/layout.md5: $(HANDOFF_LAYOUT) FORCE_HANDOFF
	@mkdir -p $(@D)
	@md5sum $(abspath $(HANDOFF_LAYOUT_DIR))/9_final.odb $(abspath $(HANDOFF_LAYOUT_DIR))/final.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/kunming.gds: $(HANDOFF_DIR)/layout.md5
	cp $(HANDOFF_LAYOUT_DIR)/final.gds $@

$(HANDOFF_DIR)/kunming.lef $(HANDOFF_DIR)/kunming.v $(HANDOFF_DIR)/kunming_supplies.v &: $(HANDOFF_DIR)/layout.md5 \
  flow/handoff_layout.tcl flow/config.tcl
	$(call handoff_session,handoff_layout)

# the layout flow's extraction of the routed chip, the sign-off's own, at each corner
$(HANDOFF_DIR)/kunming_%.spef: $(HANDOFF_DIR)/layout.md5
	cp $(HANDOFF_LAYOUT_DIR)/9_final_$*.spef $@

# one session a corner
$(HANDOFF_DIR)/kunming_%.lib: $(HANDOFF_DIR)/kunming_%.spef $(HANDOFF_DIR)/layout.md5 flow/handoff_timing.tcl \
  flow/config.tcl constraints/func.sdc
	$(call handoff_session,handoff_timing,CORNER=$*,_$*)

$(HANDOFF_DIR)/kunming_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# the spare cells and the metal revision's tie pairs, read from the routed DEF
$(HANDOFF_DIR)/spare_cells.csv $(HANDOFF_DIR)/metal_revision.csv &: $(HANDOFF_DIR)/layout.md5 scripts/spare_list.py \
  scripts/metal_revision.py scripts/check_floorplan.py flow/config.tcl $(HANDOFF_BINDING)
	$(HANDOFF_PYTHON) scripts/spare_list.py --def $(HANDOFF_LAYOUT_DIR)/final.def --flow flow \
	  --spares $(HANDOFF_DIR)/spare_cells.csv --revision $(HANDOFF_DIR)/metal_revision.csv \
	  $(if $(HANDOFF_BINDING),--binding $(HANDOFF_BINDING))

# the pad list from the chip's floorplan, which must equal the committed chapter
$(HANDOFF_DIR)/pad_list.rst: $(HANDOFF_DIR)/layout.md5 scripts/pad_list.py doc/interface.rst doc/pad_list.rst
	$(HANDOFF_PYTHON) scripts/pad_list.py --def $(HANDOFF_LAYOUT_DIR)/1_floorplan.def \
	  --lef $(HANDOFF_PLATFORM)/lef/sg13g2_io.lef --lef $(HANDOFF_PLATFORM)/lef/bondpad_70x70.lef \
	  --pins doc/interface.rst --out $@ --compare doc/pad_list.rst

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,kunming.gds kunming.lef kunming.v kunming_supplies.v \
  kunming_slow.lib kunming_typ.lib kunming_fast.lib kunming_slow.spef kunming_typ.spef kunming_fast.spef \
  kunming_func.sdc kunming_shift.sdc spare_cells.csv metal_revision.csv pad_list.rst)

$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE_HANDOFF
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --layout $(HANDOFF_LAYOUT_DIR) --run "$(HANDOFF_RUN)" --out $@

handoff: $(HANDOFF_DIR)/manifest.csv

handoff_clean:
	rm -rf $(HANDOFF_DIR)
