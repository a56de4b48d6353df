# equivalence of the flow's last netlist with the RTL, by eqcheck
EQ_NETLIST ?= $(BUILD)/layout/placed.v
EQ_DIR := $(BUILD)/eqcheck
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
EQ_PADS := sg13g2_IOPadInOut30mA sg13g2_IOPadInOut16mA sg13g2_IOPadOut30mA sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss

# The output and inout pads are compared as boxes at their pins, so the top's inout pins, which only
# the pad boxes drive, are read as outputs in both designs; input pads pass their pin through. The
# bond pads are drawing only and leave the candidate. eqcheck refuses a path through a symbolic link and
# inputs in its working folder, so it runs in the real build folder with its inputs one folder below.
$(EQ_DIR)/verdict.txt: $(EQ_NETLIST) $(BUILD)/synth/kunming.v tools/eqcheck.mk tools/eqcheck_job.py tools/pad_stubs.py
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	python3 tools/pad_stubs.py boxes > $(EQ_DIR)/pad_stubs.v
	python3 tools/pad_stubs.py models > $(EQ_DIR)/pad_models.v
	sed -E 's/^(\s*)inout(\s)/\1output\2/' rtl/kunming.sv > $(EQ_DIR)/kunming_pins_out.sv
	gatesyn ref --top kunming $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(EQ_PADS)) -G SQ_DEPTH=$(SQ_DEPTH) \
	  -o $(EQ_DIR)/in/ref.v $(EQ_DIR)/pad_stubs.v $(EQ_DIR)/pad_models.v $(filter-out rtl/kunming.sv,$(RTL_FILES)) $(EQ_DIR)/kunming_pins_out.sv \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cat $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/ref.v.boxes > $(EQ_DIR)/in/golden.v
	sed -E -e 's/^(\s*)inout(\s)/\1output\2/' -e '/^\s*bondpad_70x70 /d' $(EQ_NETLIST) | cat - $(EQ_DIR)/in/ref.v.boxes $(EQ_DIR)/pad_models.v > $(EQ_DIR)/in/candidate.v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	python3 tools/eqcheck_job.py $(EQ_LIBS) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -E "Verdict" eqcheck.log | tail -1; echo "exit $$status" > verdict.txt; exit $$status

eqcheck: $(EQ_DIR)/verdict.txt
