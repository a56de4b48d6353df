# layout through global placement, on the place-and-route tool laypnr

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout

LAYOUT_NETLIST ?= $(BUILD)/synth/kunming.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYOUT_PYTHON ?= python3

# four threads, whatever the machine has
LAYPNR := laypnr -threads 4 -exit
LAYOUT_ENV := FLOW_DIR=$(CURDIR)/flow LAYOUT_DIR=$(CURDIR)/$(LAYOUT_DIR) NETLIST=$(abspath $(LAYOUT_NETLIST)) \
  SDC=$(abspath $(LAYOUT_SDC)) PLATFORM_DIR=$(LAYOUT_PLATFORM) SRAM_DIR=$(LAYOUT_SRAM)

# a stage reruns when the content of its inputs changes, not their dates
define layout_stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run one stage and stop on the messages that the flow must not pass
define layout_stage
	$(LAYOUT_ENV) $(LAYPNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(LAYOUT_DIR)/$(1).log
endef

LAYOUT_COMMON := flow/config.tcl flow/ownership.tcl tools/layout.mk

.PHONY: floorplan place check-floorplan separation layout_clean FORCE_LAYOUT
FORCE_LAYOUT:

$(LAYOUT_DIR)/1_floorplan.md5: $(LAYOUT_NETLIST) FORCE_LAYOUT
	$(call layout_stamp,$(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/pads.tcl flow/pad_ring.txt flow/macros.tcl flow/regions.tcl)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.md5
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_scan_swap.md5: $(LAYOUT_DIR)/1_floorplan.odb FORCE_LAYOUT
	$(call layout_stamp,$< $(LAYOUT_COMMON) flow/scan_swap.tcl)

$(LAYOUT_DIR)/2_scan_swap.odb: $(LAYOUT_DIR)/2_scan_swap.md5
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/3_pdn.md5: $(LAYOUT_DIR)/2_scan_swap.odb FORCE_LAYOUT
	$(call layout_stamp,$< $(LAYOUT_COMMON) flow/pdn.tcl)

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/3_pdn.md5
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/4_scan_stitch.md5: $(LAYOUT_DIR)/3_pdn.odb FORCE_LAYOUT
	$(call layout_stamp,$< $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/scan_stitch.tcl)

$(LAYOUT_DIR)/4_scan_stitch.odb: $(LAYOUT_DIR)/4_scan_stitch.md5
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/5_place.md5: $(LAYOUT_DIR)/4_scan_stitch.odb FORCE_LAYOUT
	$(call layout_stamp,$< $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/place.tcl flow/place_report.tcl flow/picture.tcl)

# an sdc line that matches nothing is only a warning in the tool (STA-0337 and its kin), so it is made fatal here
$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/5_place.md5
	$(call layout_stage,place)
	@! grep -E 'STA-03(37|38|39|40|41|42|46|49|50|51|52|53|54|55|56)' $(LAYOUT_DIR)/place.log
	$(call layout_stage,place_report)
	cat $(LAYOUT_DIR)/place_timing.rpt
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) openroad -no_init -exit $(CURDIR)/flow/picture.tcl > picture.log 2>&1

$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/5_place.odb

floorplan: $(LAYOUT_DIR)/3_pdn.odb

place: $(LAYOUT_DIR)/5_place.odb

check-floorplan: $(LAYOUT_DIR)/5_place.odb
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/5_place.def --flow flow --chains $(LAYOUT_DIR)/scan_chains.txt

separation: $(LAYOUT_DIR)/5_place.odb
	$(LAYOUT_PYTHON) scripts/separation.py --def $(LAYOUT_DIR)/5_place.def

layout_clean:
	rm -f $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.md5 $(LAYOUT_DIR)/*.log $(LAYOUT_DIR)/*.rpt $(LAYOUT_DIR)/*.png $(LAYOUT_DIR)/scan_chains.txt
