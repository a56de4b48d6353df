# layout through global placement, on the place-and-route tool laypnr

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout

LAYOUT_NETLIST ?= $(BUILD)/synth/kunming.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYOUT_PYTHON ?= python3

# four threads, whatever the machine has
LAYPNR := laypnr -threads 4 -exit
LAYOUT_ENV := FLOW_DIR=$(CURDIR)/flow LAYOUT_DIR=$(CURDIR)/$(LAYOUT_DIR) NETLIST=$(abspath $(LAYOUT_NETLIST)) \
  SDC=$(abspath $(LAYOUT_SDC)) SHIFT_SDC=$(abspath $(LAYOUT_SHIFT_SDC)) TOOL_HOOKS=$(CURDIR)/tools/hooks \
  PLATFORM_DIR=$(LAYOUT_PLATFORM) SRAM_DIR=$(LAYOUT_SRAM)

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

LAYOUT_COMMON := flow/config.tcl flow/ownership.tcl flow/wire_values.tcl tools/layout.mk

.PHONY: floorplan place check-floorplan separation layout_clean FORCE_LAYOUT
FORCE_LAYOUT:

$(LAYOUT_DIR)/1_floorplan.md5: $(LAYOUT_NETLIST) FORCE_LAYOUT
	$(call layout_stamp,$(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/pads.tcl flow/pad_ring.txt flow/macros.tcl flow/regions.tcl)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.md5
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_scan_swap.md5: $(LAYOUT_DIR)/1_floorplan.odb FORCE_LAYOUT
	$(call layout_stamp,$< $(LAYOUT_COMMON) flow/scan_swap.tcl flow/spares.tcl)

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
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/5_place.def --flow flow --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --netlist $(LAYOUT_NETLIST)

separation: $(LAYOUT_DIR)/5_place.odb
	$(LAYOUT_PYTHON) scripts/separation.py --def $(LAYOUT_DIR)/5_place.def

layout_clean:
	rm -f $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.md5 $(LAYOUT_DIR)/*.log $(LAYOUT_DIR)/*.rpt $(LAYOUT_DIR)/*.png $(LAYOUT_DIR)/scan_chains.txt

# clock tree, routing and GDS

# timing of a saved stage at each corner, one corner to a session
define layout_report
	for corner in slow fast; do \
	  STAGE=$(1) CORNER=$$corner $(LAYOUT_ENV) $(LAYPNR) flow/report.tcl > $(LAYOUT_DIR)/report_$(1)_$$corner.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/report_$(1)_$$corner.log; exit 1; }; \
	done
	@paste $(LAYOUT_DIR)/$(1)_slow.rpt $(LAYOUT_DIR)/$(1)_fast.rpt
endef

# the routed wires as sign-off extracts them, by OpenROAD, and the corners formed from them
define signoff_extraction
	DEF=$(CURDIR)/$(LAYOUT_DIR)/$(1).def SPEF=$(CURDIR)/$(LAYOUT_DIR)/$(1)_typ.spef $(LAYOUT_ENV) \
	  openroad -no_init -threads 4 -exit flow/extract.tcl > $(LAYOUT_DIR)/$(1)_extract.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1)_extract.log; exit 1; }
	for corner in slow fast; do \
	  $(LAYOUT_PYTHON) scripts/spef_scale.py --spef $(LAYOUT_DIR)/$(1)_typ.spef --corner $$corner \
	    --out $(LAYOUT_DIR)/$(1)_$$corner.spef || exit 1; \
	done
endef

# latency, skew and clock-pin slew of every branch of the clk tree, at each corner
define clock_report
	for corner in slow typ fast; do \
	  STAGE=$(1) CORNER=$$corner $(LAYOUT_ENV) $(LAYPNR) flow/clock_report.tcl > $(LAYOUT_DIR)/clock_$(1)_$$corner.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/clock_$(1)_$$corner.log; exit 1; }; \
	  tail -1 $(LAYOUT_DIR)/clock_$(1)_$$corner.rpt; \
	done
endef

LAYOUT_ROUTE_COMMON := $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_COMMON) flow/stages.tcl flow/report.tcl flow/timing_session.tcl \
  flow/extract.tcl scripts/spef_scale.py

$(LAYOUT_DIR)/6_cts.md5: $(LAYOUT_DIR)/5_place.odb FORCE_LAYOUT
	$(call layout_stamp,$< $(LAYOUT_ROUTE_COMMON) flow/cts.tcl flow/clock_report.tcl)

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/6_cts.md5
	$(call layout_stage,cts)
	$(call layout_report,6_cts)
	$(call clock_report,6_cts)

$(LAYOUT_DIR)/7_groute.md5: $(LAYOUT_DIR)/6_cts.odb FORCE_LAYOUT
	$(call layout_stamp,$< $(LAYOUT_ROUTE_COMMON) flow/groute.tcl)

# the stage stops on an overflow and on timing too far off for detailed routing
$(LAYOUT_DIR)/7_groute.odb: $(LAYOUT_DIR)/7_groute.md5
	$(call layout_stage,groute)
	$(call layout_report,7_groute)

$(LAYOUT_DIR)/8_route.md5: $(LAYOUT_DIR)/7_groute.odb FORCE_LAYOUT
	$(call layout_stamp,$< $(LAYOUT_ROUTE_COMMON) flow/route.tcl flow/fill.tcl tools/hooks/wiring_check.tcl)

$(LAYOUT_DIR)/8_route.odb: $(LAYOUT_DIR)/8_route.md5
	$(call layout_stage,route)
	@cat $(LAYOUT_DIR)/route_summary.rpt

# last repairs of slew, load and timing on the routed wires, with incremental routing
$(LAYOUT_DIR)/8_eco.md5: $(LAYOUT_DIR)/8_route.odb FORCE_LAYOUT
	$(call layout_stamp,$< $(LAYOUT_ROUTE_COMMON) flow/eco.tcl flow/fill.tcl tools/hooks/wiring_check.tcl tools/hooks/repair_scope.tcl)

$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/8_eco.md5
	$(call layout_stage,eco)
	@cat $(LAYOUT_DIR)/eco_summary.rpt

$(LAYOUT_DIR)/9_final.md5: $(LAYOUT_DIR)/8_eco.odb FORCE_LAYOUT
	$(call layout_stamp,$< $(LAYOUT_ROUTE_COMMON) flow/finish.tcl flow/route_picture.tcl flow/clock_report.tcl)

$(LAYOUT_DIR)/9_final.odb: $(LAYOUT_DIR)/9_final.md5
	$(call layout_stage,finish)
	$(call signoff_extraction,9_final)
	$(call layout_report,9_final)
	$(call clock_report,9_final)
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) openroad -no_init -exit $(CURDIR)/flow/route_picture.tcl > route_picture.log 2>&1

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/9_final.odb

# markers of the router's checker, antennas and opens fail the routed design; supply markers are listed apart
route-check: $(LAYOUT_DIR)/8_eco.odb
	@cat $(LAYOUT_DIR)/eco_summary.rpt
	@awk '$$1 != "grid_markers" && $$2 != 0 { bad = 1 } END { exit bad }' $(LAYOUT_DIR)/eco_summary.rpt

# seal ring, cells and fill
LAYOUT_KLAYOUT_PATH ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# the die size comes from the floorplan stage
$(LAYOUT_DIR)/sealring.md5: $(LAYOUT_DIR)/1_floorplan.odb FORCE_LAYOUT
	@mkdir -p $(@D)
	@echo $$(cat $(LAYOUT_DIR)/die_size.txt) $(LAYOUT_KLAYOUT_PATH) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/sealring.gds: $(LAYOUT_DIR)/sealring.md5
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(LAYOUT_KLAYOUT_PATH) klayout -n sg13g2 -zz \
	  -r $(LAYOUT_KLAYOUT_PATH)/tech/scripts/sealring.py \
	  -rd width=$$(cat $(LAYOUT_DIR)/die_size.txt) -rd height=$$(cat $(LAYOUT_DIR)/die_size.txt) \
	  -rd output=$(abspath $@) > $(LAYOUT_DIR)/sealring.log 2>&1

$(LAYOUT_DIR)/gds.md5: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/sealring.gds FORCE_LAYOUT
	$(call layout_stamp,$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/sealring.gds scripts/gds_merge.py scripts/gds_fill.py tools/layout.mk)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.md5
	$(LAYOUT_PYTHON) scripts/gds_merge.py --def $(LAYOUT_DIR)/final.def --platform $(LAYOUT_PLATFORM) \
	  --sram $(LAYOUT_SRAM) --seal $(LAYOUT_DIR)/sealring.gds --out $(LAYOUT_DIR)/merged.gds
	$(LAYOUT_PYTHON) scripts/gds_fill.py --gds $(LAYOUT_DIR)/merged.gds --out $@ --report $(LAYOUT_DIR)/density.rpt \
	  || { cat $(LAYOUT_DIR)/density.rpt; rm -f $@; exit 1; }
	cat $(LAYOUT_DIR)/density.rpt

.PHONY: cts groute route gds route-check

cts: $(LAYOUT_DIR)/6_cts.odb

groute: $(LAYOUT_DIR)/7_groute.odb

route: $(LAYOUT_DIR)/9_final.odb

gds: $(LAYOUT_DIR)/final.gds

# Pin access of every spare on the routed chip, counted and listed. The probe rounds leave the
# router's DRT-0073 errors in the log on purpose, so the report's own check decides.
$(LAYOUT_DIR)/spare_access.rpt: $(LAYOUT_DIR)/9_final.odb flow/spare_access.tcl flow/held_wiring.tcl flow/config.tcl
	rm -f $@
	START_DB=$(CURDIR)/$(LAYOUT_DIR)/9_final.odb $(LAYOUT_ENV) $(LAYPNR) flow/spare_access.tcl \
	  > $(LAYOUT_DIR)/spare_access.log 2>&1 || { tail -20 $(LAYOUT_DIR)/spare_access.log; exit 1; }

.PHONY: spare-access
spare-access: $(LAYOUT_DIR)/spare_access.rpt
	$(LAYOUT_PYTHON) scripts/spare_access.py --report $< --unit u_spi
