# ============================================================================
# Makefile
# Build and check the protocol models with rumur
# ============================================================================

BUILD       := ../build/model
THREADS     := 4
TIME_LIMIT  := 300
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --set-capacity 2147483648
CFLAGS      := -O2 -mcx16

MODELS      := messages pipeline

.PHONY: all $(MODELS) faults clean

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Generate and compile the verifiers
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/messages_no_drain.c: $(BUILD)/messages_no_drain.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run, failing on any error or on the time limit
# ----------------------------------------------------------------------------

$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 \
	  || { grep -v '^	 thread' $(BUILD)/$@.log | tail -n 60; echo "$@: FAILED"; exit 1; }
	@grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -n 1
	@echo "$@: no error found"

# ----------------------------------------------------------------------------
# Message model without the drain, which must fail on the read data
# ----------------------------------------------------------------------------

$(BUILD)/messages_no_drain.m: messages.m | $(BUILD)
	sed 's/^  DRAIN     : true; /  DRAIN     : false;/' $< > $@
	grep -q '^  DRAIN     : false;' $@

faults: $(BUILD)/messages_no_drain
	@echo "checking messages without the drain"
	@if timeout $(TIME_LIMIT) $< > $(BUILD)/messages_no_drain.log 2>&1; then \
	  echo "messages_no_drain: no error found, expected one"; exit 1; fi
	@grep -q 'read data is not the latest write' $(BUILD)/messages_no_drain.log \
	  || { tail -n 20 $(BUILD)/messages_no_drain.log; exit 1; }
	@grep -v '^	 thread' $(BUILD)/messages_no_drain.log | grep '^Rule\|Assertion'
	@echo "messages_no_drain: counterexample found as expected"

clean:
	rm -f $(BUILD)/*.c $(BUILD)/*.log $(BUILD)/*.m $(addprefix $(BUILD)/,$(MODELS) messages_no_drain)
