BUILD ?= ../../build/murphi
THREADS ?= 4
LIMIT ?= 300
BROKEN_LIMIT ?= 600

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --pack-state off
MODELS = ptc_messages ptc_pipeline

# BROKEN RULES AND THE CHECK EACH MUST TRIP
BROKEN = \
  ptc_messages.CLEAR_AT_RESET \
  ptc_messages.MERGE_INTO_STALE \
  ptc_messages.LATE_STALE_MARK \
  ptc_messages.BYPASS_ANY_HIT \
  ptc_messages.ABANDON_WITHOUT_COMMIT \
  ptc_messages.ACK_AFTER_RELEASE \
  ptc_pipeline.FREE_ROWS_AT_COMMIT \
  ptc_pipeline.AXI_CLEARS_AT_RESET \
  ptc_pipeline.RESET_WAITS_FOR_RETIRE

EXPECT.CLEAR_AT_RESET = result from another block
EXPECT.MERGE_INTO_STALE = result older than an invalidate before it
EXPECT.LATE_STALE_MARK = result older than an invalidate before it
EXPECT.BYPASS_ANY_HIT = result out of order on the lane
EXPECT.ABANDON_WITHOUT_COMMIT = FILL_ALLOC while an install is open
EXPECT.ACK_AFTER_RELEASE = deadlock
EXPECT.FREE_ROWS_AT_COMMIT = result from another block
EXPECT.AXI_CLEARS_AT_RESET = result from another block
EXPECT.RESET_WAITS_FOR_RETIRE = the AXI reset handshake completes

.PHONY: all broken clean
.SECONDARY:

all: $(MODELS:%=check-%)

$(BUILD) $(BUILD)/broken:
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any error, and timeout exits 124, so a run
# that stops early never reads as a pass.
check-%: $(BUILD)/%.bin
	@echo "model $*: running, limit $(LIMIT) s"
	@start=$$(date +%s); \
	if ! timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; then \
	  tail -n 60 $(BUILD)/$*.log; \
	  echo "model $*: FAIL (error, crash or time-out), log in $(BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	grep -q "No error found" $(BUILD)/$*.log || { echo "model $*: FAIL (no verdict)"; exit 1; }; \
	echo "model $*: PASS, $$(grep -E '^[[:space:]]+[0-9]+ states' $(BUILD)/$*.log | sed 's/^[[:space:]]*//; s/\.$$//'), wall $$(( $$(date +%s) - start )) s"

# Every broken rule must stop its model with the expected message.
broken: $(BROKEN:%=broken-%)

broken-%: | $(BUILD)/broken
	@model=$(basename $*); switch=$(subst .,,$(suffix $*)); \
	variant=$(BUILD)/broken/$${model}_$${switch}; \
	sed "s/^\(  $${switch}: \)false;/\1true;/" $${model}.m > $${variant}.m; \
	grep -q "^  $${switch}: true;" $${variant}.m || { echo "$*: switch not found"; exit 1; }; \
	rumur $(RUMUR_FLAGS) --output $${variant}.c $${variant}.m > /dev/null && \
	cc -O2 -mcx16 -o $${variant}.bin $${variant}.c -lpthread || exit 1; \
	timeout $(BROKEN_LIMIT) $${variant}.bin > $${variant}.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, the broken rule was not caught (exit $$status)"; exit 1; \
	fi; \
	grep -q "$(EXPECT.$(subst .,,$(suffix $*)))" $${variant}.log || \
	  { echo "$*: FAIL, stopped for another reason, log in $${variant}.log"; exit 1; }; \
	echo "$*: caught, $(EXPECT.$(subst .,,$(suffix $*))), $$(grep -E '^[[:space:]]+[0-9]+ states' $${variant}.log | sed 's/^[[:space:]]*//; s/\.$$//')"

clean:
	rm -rf $(BUILD)
