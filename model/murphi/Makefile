MODELS := store_protocol dcache_pipeline
BUILD ?= $(abspath $(CURDIR)/../../build/model/murphi)
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS)
CFLAGS := -O2 -mcx16

# each rule switch of a model, turned off, must give a counterexample
STORE_PROTOCOL_RULES := VOTER_REJECTS_AFTER_MISMATCH POINTER_PARITY EXCLUSION_CLEARS_QUEUE \
  REPLAY_ONLY_AFTER_VERDICT REPLAY_DROPPED_ON_ACCEPT REPLAY_KEPT_OVER_MODE_CHANGE \
  REPLAY_OTHER_ADDRESS_WAITS
DCACHE_PIPELINE_RULES := BASE_INTERLOCK LOAD_USE_INTERLOCK STORE_INTERLOCK \
  GROUP_STORE_MISS_INVALIDATES RESET_SWEEP

.PHONY: model counterexamples rumur clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.result)

counterexamples: $(STORE_PROTOCOL_RULES:%=$(BUILD)/without/store_protocol.%.trace) \
  $(DCACHE_PIPELINE_RULES:%=$(BUILD)/without/dcache_pipeline.%.trace)

rumur:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(BUILD)/%.c: %.m | rumur
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	gcc $(CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on an error or a deadlock, and timeout gives 124
$(BUILD)/%.result: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -m1 -A2 "error trace for" $(BUILD)/$*.log; echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: passed in $$seconds s, $$(grep -E 'states, [0-9]+ rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')" | tee $@

$(BUILD)/without/store_protocol.%.m: store_protocol.m
	mkdir -p $(BUILD)/without
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/without/dcache_pipeline.%.m: dcache_pipeline.m
	mkdir -p $(BUILD)/without
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/without/%.c: $(BUILD)/without/%.m | rumur
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/without/%: $(BUILD)/without/%.c
	gcc $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/without/%.trace: $(BUILD)/without/%
	@timeout $(TIME_LIMIT) $< > $@.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$*: no counterexample"; exit 1; fi; \
	grep -E "error trace for|Assertion failed|deadlock|^Startstate|^Rule" $@.log > $@; \
	echo "$*: $$(grep -m1 -E 'Assertion failed|deadlock' $@ | sed 's/.*: //; s/^[[:space:]]*//')"

clean:
	rm -rf $(BUILD)
