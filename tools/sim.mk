# scan flush and four-state reset check of the placed netlist, on the simulator Poppy

SIM_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/layout/placed.v
SCAN_CHAINS ?= $(BUILD)/layout/scan_chains.txt
XCHECK_NETLIST ?= $(BUILD)/layout/placed.v
XCHECK_MODES ?= 0 1 2 3
XCHECK_ARGS ?=

KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_CELLS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_CELLS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_CELLS)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_CELLS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT_CELLS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_CELLS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# zero-delay cells, every register and SRAM word starting at X, two threads
POPPY_NETLIST := poppy sim --seed 1 --threads 2 --build-threads 2 -nospecify -DFUNCTIONAL \
	--timescale 1ns/1ps $(addprefix -v ,$(SIM_MODELS)) tests/scan/bondpad_70x70.v

.PHONY: scan-flush xcheck

# the inputs are copied first, since the layout may be rewritten while the simulation runs
scan-flush: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/scan_flush_tb.sv tests/scan/bondpad_70x70.v scripts/scan_flush.py tools/sim.mk
	@mkdir -p $(SIM_DIR)
	cp $(SCAN_NETLIST) $(SIM_DIR)/scan_netlist.v
	cp $(SCAN_CHAINS) $(SIM_DIR)/scan_chains.txt
	python3 scripts/scan_flush.py --netlist $(SIM_DIR)/scan_netlist.v --chains $(SIM_DIR)/scan_chains.txt \
	  --args $(SIM_DIR)/scan_flush.args
	$(POPPY_NETLIST) --top scan_flush_tb $(SIM_DIR)/scan_netlist.v tests/scan/scan_flush_tb.sv \
	  -f $(SIM_DIR)/scan_flush.args > $(SIM_DIR)/scan_flush.log 2>&1 || { tail -20 $(SIM_DIR)/scan_flush.log; exit 1; }
	@sed -n '/^chain/,/^scan flush:/p' $(SIM_DIR)/scan_flush.log
	@grep -q '^scan flush: 8 passed, 0 failed' $(SIM_DIR)/scan_flush.log

# one run for each mode_sel setting, since the mode is taken at reset
xcheck: $(XCHECK_NETLIST) tests/scan/xcheck_tb.sv tests/scan/bondpad_70x70.v tools/sim.mk
	@mkdir -p $(SIM_DIR)
	cp $(XCHECK_NETLIST) $(SIM_DIR)/xcheck_netlist.v
	@status=0; for mode in $(XCHECK_MODES); do \
	  log=$(SIM_DIR)/xcheck_mode$$mode.log; \
	  $(POPPY_NETLIST) --top xcheck_tb $(SIM_DIR)/xcheck_netlist.v tests/scan/xcheck_tb.sv \
	    +mode_sel=$$mode $(XCHECK_ARGS) > $$log 2>&1; \
	  sed -n '/^xcheck: mode/,/^xcheck: [0-9]/p' $$log; \
	  grep -q '^xcheck: 10 passed, 0 failed' $$log || { grep -E 'ERROR|error' $$log | head -5; status=1; }; \
	done; exit $$status
