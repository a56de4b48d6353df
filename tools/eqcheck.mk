# equivalence of the flow's last netlist with the RTL, by eqcheck
EQ_NETLIST ?= $(BUILD)/layout/placed.v
EQ_DIR := $(BUILD)/eqcheck
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real
# build folder with its inputs one folder below
$(EQ_DIR)/verdict.txt: $(EQ_NETLIST) $(BUILD)/synth/inputs.sha tools/eqcheck.mk tools/eqcheck_job.py
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top kunming $(addprefix --lib ,$(KIT_LIBS)) --three-state -G SQ_DEPTH=$(SQ_DEPTH) -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	python3 tools/eqcheck_job.py $(KIT_LIBS) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; echo "exit $$status" > verdict.txt; exit $$status

eqcheck: $(EQ_DIR)/verdict.txt
