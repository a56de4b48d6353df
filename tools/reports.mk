# reports on the routed chip: bus plan, separation of the routed cells, picture by unit

# These read the layout folder as it stands and rerun no stage, so they also serve a copied layout.
BUS_PLAN_DIR ?= $(BUILD)/busplan
BUS_PLAN_SPEF ?= $(LAYOUT_DIR)
BUS_PLAN_DEF ?= $(LAYOUT_DIR)/final.def
# written into the build folder; the sign-off compares it with the committed chapter
BUS_PLAN_OUT ?= $(BUS_PLAN_DIR)/bus_plan.rst
BUS_PLAN_CORNERS := slow:9_final_slow fast:9_final_fast
BUS_PLAN_SPEF_FILES = $(foreach corner,$(BUS_PLAN_CORNERS),$(BUS_PLAN_SPEF)/$(lastword $(subst :, ,$(corner))).spef)
UNIT_PICTURE ?= doc/layout_units.png
UNIT_PICTURE_SMALL ?= doc/layout_units_small.png
REPORT_ENV := PLATFORM_DIR=$(LAYOUT_PLATFORM) SRAM_DIR=$(LAYOUT_SRAM)

.PHONY: bus-plan separation-routed picture-units

# one timing session a corner on the routed database's extraction, the sign-off's own
bus-plan:
	@mkdir -p $(BUS_PLAN_DIR)
	@for file in $(LAYOUT_DIR)/9_final.odb $(BUS_PLAN_DEF) $(BUS_PLAN_SPEF_FILES); do \
	  test -f $$file || { echo "bus-plan: $$file is missing"; exit 1; }; \
	done
	$(REPORT_ENV) $(LAYOUT_PYTHON) scripts/bus_plan.py stages --def $(BUS_PLAN_DEF) --out $(BUS_PLAN_DIR)/stages.txt \
	  --chains $(BUS_PLAN_DIR)/chains.txt
	@for corner in $(BUS_PLAN_CORNERS); do \
	  name=$${corner%%:*}; \
	  echo "bus-plan: stage timing at the $$name corner"; \
	  CORNER=$$name SPEF=$(abspath $(BUS_PLAN_SPEF))/$${corner#*:}.spef STAGES=$(abspath $(BUS_PLAN_DIR))/stages.txt \
	    CHAINS=$(abspath $(BUS_PLAN_DIR))/chains.txt \
	    OUT=$(abspath $(BUS_PLAN_DIR))/timing_$$name.txt $(LAYOUT_ENV) $(LAYPNR) flow/bus_timing.tcl \
	    > $(BUS_PLAN_DIR)/bus_timing_$$name.log 2>&1 || { tail -20 $(BUS_PLAN_DIR)/bus_timing_$$name.log; exit 1; }; \
	  ! grep -E '^\[ERROR|^Error' $(BUS_PLAN_DIR)/bus_timing_$$name.log || exit 1; \
	done
	$(REPORT_ENV) $(LAYOUT_PYTHON) scripts/bus_plan.py report --def $(BUS_PLAN_DEF) \
	  --timing $(BUS_PLAN_DIR)/timing_slow.txt $(BUS_PLAN_DIR)/timing_fast.txt --out $(BUS_PLAN_OUT)

separation-routed:
	$(REPORT_ENV) $(LAYOUT_PYTHON) scripts/separation.py --def $(LAYOUT_DIR)/final.def --routed

picture-units:
	$(REPORT_ENV) $(LAYOUT_PYTHON) scripts/unit_picture.py --def $(LAYOUT_DIR)/final.def \
	  --out $(UNIT_PICTURE) --small $(UNIT_PICTURE_SMALL)

# the flow's timing of the routed layout beside a sign-off run's on the same layout, with the
# router's own extraction (before) and the sign-off's (after)
CORRELATION_RUN ?= $(BUILD)/signoff/kunming
CORRELATION_DIR ?= $(BUILD)/correlation

.PHONY: correlation
correlation:
	@mkdir -p $(CORRELATION_DIR)
	$(LAYOUT_PYTHON) scripts/correlation.py endpoints --run $(CORRELATION_RUN) --out $(CORRELATION_DIR)
	@for way in router spef; do \
	  for corner in slow fast typ; do \
	    endpoints=$(abspath $(CORRELATION_DIR))/endpoints_$$corner.txt; \
	    test $$corner = typ && endpoints=/dev/null; \
	    PARASITICS=$$way STAGE=9_final CORNER=$$corner ENDPOINTS=$$endpoints \
	      OUT=$(abspath $(CORRELATION_DIR))/$${way}_$$corner.tsv $(LAYOUT_ENV) $(LAYPNR) flow/correlation.tcl \
	      > $(CORRELATION_DIR)/$${way}_$$corner.log 2>&1 || { tail -20 $(CORRELATION_DIR)/$${way}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(LAYOUT_PYTHON) scripts/correlation.py table --run $(CORRELATION_RUN) --out $(CORRELATION_DIR) \
	  --way "router=flow before" --way "spef=flow after"
