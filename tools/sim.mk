# scan flush, four-state reset check and metal revision of the netlists, and the long RTL bench run,
# on the simulator Poppy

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

# Zero-delay cells, every register and SRAM word starting at X, two threads. The RTL instantiates
# pad, tie and clock cells, so the bench reads the kit's models too.
POPPY_RTL := poppy sim --seed 1 --threads 2 --build-threads 2 -nospecify -DFUNCTIONAL \
	--timescale 1ns/1ps $(addprefix -v ,$(SIM_MODELS))
POPPY_NETLIST := $(POPPY_RTL) tests/scan/bondpad_70x70.v
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

.PHONY: scan-flush xcheck revision-gatesim saturation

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

# ID read over SPI from the netlist as it is and from copies with one revision bit moved to its tie-high
# cell. A run is the moved bit (none for the netlist as it is) and the ID that it must read.
REVISION_NETLIST ?= $(BUILD)/layout/final.v
REVISION_DIR ?= $(BUILD)/revision
REVISION_RUNS ?= none:4B4D0201 1:4B4D0203 3:4B4D0209

revision-gatesim: $(REVISION_NETLIST) tests/revision/revision_tb.sv tests/scan/bondpad_70x70.v scripts/revision_move.py tools/sim.mk
	@mkdir -p $(REVISION_DIR)
	cp $(REVISION_NETLIST) $(REVISION_DIR)/revision_netlist.v
	@status=0; for run in $(REVISION_RUNS); do \
	  bit=$${run%%:*}; id=$${run#*:}; netlist=$(REVISION_DIR)/revision_netlist.v; \
	  if [ $$bit != none ]; then \
	    netlist=$(REVISION_DIR)/revision_bit$$bit.v; \
	    python3 scripts/revision_move.py --netlist $(REVISION_DIR)/revision_netlist.v --bit $$bit --out $$netlist \
	      || { status=1; continue; }; \
	  fi; \
	  log=$(REVISION_DIR)/revision_$$bit.log; \
	  $(POPPY_NETLIST) --top revision_tb $$netlist tests/revision/revision_tb.sv +expect_id=$$id > $$log 2>&1 \
	    || status=1; \
	  grep -E '^revision: ID|^REVISION' $$log || tail -5 $$log; \
	  grep -q '^REVISION PASS' $$log || status=1; \
	done; exit $$status

# Saturation of a DISAGREE counter takes 65,535 injections, about 21 million cycles, so it runs
# apart from the bench's own short form.
SATURATION_DIR ?= $(BUILD)/saturation
SATURATION_ARGS ?= +test=disagree_clear +disagree_count=65535 +limit_us=400000

saturation: $(RTL_FILES) $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(SATURATION_DIR)
	$(POPPY_RTL) --top $(BENCH_TOP) $(RTL_FILES) $(BENCH_FILES) $(SATURATION_ARGS) \
	  > $(SATURATION_DIR)/saturation.log 2>&1 || { grep -E -m 5 -A 1 '^(ERROR|FATAL)' $(SATURATION_DIR)/saturation.log; \
	  tail -5 $(SATURATION_DIR)/saturation.log; exit 1; }
	@grep -E '^DISAGREE2 counted|^disagree_clear part' $(SATURATION_DIR)/saturation.log || true
	@tail -1 $(SATURATION_DIR)/saturation.log | grep '^BENCH PASS'
