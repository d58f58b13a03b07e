# ============================================================================
# Makefile
# Build and check the protocol models with rumur
# ============================================================================

BUILD       := ../build/model
THREADS     := 4
TIME_LIMIT  := 300
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --set-capacity 2147483648
CFLAGS      := -O2 -mcx16

MODELS      := messages pipeline pipeline_returns
FAULTS      := messages_no_drain pipeline_no_forward pipeline_no_hazard pipeline_no_priority

.PHONY: all $(MODELS) faults $(FAULTS) clean

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Variants, each one setting of a constant
# ----------------------------------------------------------------------------

# four tags with reads and 8-byte writes of one line
$(BUILD)/pipeline_returns.m: pipeline.m | $(BUILD)
	sed -e 's/^  TAGS       : 2;/  TAGS       : 4;/' \
	    -e 's/^  SLOTS      : 2;/  SLOTS      : 4;/' \
	    -e 's/^  RETURN_RUN : false;/  RETURN_RUN : true; /' $< > $@
	test $$(grep -c '^  TAGS       : 4;\|^  SLOTS      : 4;\|^  RETURN_RUN : true;' $@) = 3

$(BUILD)/messages_no_drain.m: messages.m | $(BUILD)
	sed 's/^  DRAIN     : true; /  DRAIN     : false;/' $< > $@
	grep -q '^  DRAIN     : false;' $@

$(BUILD)/pipeline_no_forward.m: pipeline.m | $(BUILD)
	sed 's/^  FORWARD    : true; /  FORWARD    : false;/' $< > $@
	grep -q '^  FORWARD    : false;' $@

$(BUILD)/pipeline_no_hazard.m: pipeline.m | $(BUILD)
	sed 's/^  HAZARD     : true; /  HAZARD     : false;/' $< > $@
	grep -q '^  HAZARD     : false;' $@

$(BUILD)/pipeline_no_priority.m: $(BUILD)/pipeline_returns.m
	sed 's/^  PRIORITY   : true; /  PRIORITY   : false;/' $< > $@
	grep -q '^  PRIORITY   : false;' $@

# ----------------------------------------------------------------------------
# Generate and compile the verifiers
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run, failing on any error, an unreached cover or the time limit
# ----------------------------------------------------------------------------

$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 \
	  || { grep -v '^	 thread' $(BUILD)/$@.log | tail -n 60; echo "$@: FAILED"; exit 1; }
	@grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -n 1
	@echo "$@: no error found"

# ----------------------------------------------------------------------------
# Variants with one rule removed, each of which must fail on its check
# ----------------------------------------------------------------------------

faults: $(FAULTS)

messages_no_drain:    EXPECT := read data is not the latest write
pipeline_no_forward:  EXPECT := stale pointer row\|lookup differs from reference
pipeline_no_hazard:   EXPECT := stale bitmap row\|stale pointer row\|lookup differs from reference
pipeline_no_priority: EXPECT := read return lost

$(FAULTS): %: $(BUILD)/%
	@echo "checking $@"
	@if timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; then \
	  echo "$@: no error found, expected one"; exit 1; fi
	@grep -q '$(EXPECT)' $(BUILD)/$@.log \
	  || { grep -v '^	 thread' $(BUILD)/$@.log | tail -n 20; echo "$@: wrong failure"; exit 1; }
	@grep -v '^	 thread' $(BUILD)/$@.log | grep -m 1 '$(EXPECT)'
	@echo "$@: counterexample found as expected"

clean:
	rm -f $(BUILD)/*.c $(BUILD)/*.log $(BUILD)/*.m \
	  $(addprefix $(BUILD)/,$(MODELS) $(FAULTS))
