# synthesis with gatesyn
SYNTH_SDC := constraints/func.sdc

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl,SQ_DEPTH=$(SQ_DEPTH))

$(BUILD)/synth/kunming.v: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/stages
	gatesyn tools/synth.tcl $(BUILD)/synth $(SQ_DEPTH) $(SYNTH_SDC) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || { tail -40 $(BUILD)/synth/synth.log; exit 1; }
	grep -E "^(area|wns|tns)" $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/kunming.v
