# Protocol model checks with rumur (Debian package rumur); run from the top with make model

BUILD := ../build/model
THREADS ?= 4
RUMUR := rumur
RUMUR_FLAGS := --deadlock-detection off --threads $(THREADS)
CC := cc
CFLAGS := -O2 -mcx16

# Entry names in a messages trace are stable only with SCHEDULES=on, which costs about a third more time
SCHEDULES ?= off

.PHONY: all messages pipeline clean
.SECONDARY:

all: messages pipeline

messages: $(BUILD)/messages.log
pipeline: $(BUILD)/pipeline.log

$(BUILD)/messages.c: RUMUR_FLAGS += --scalarset-schedules $(SCHEDULES)

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The log is kept only when the check passes
$(BUILD)/%.log: $(BUILD)/%.verifier
	@if $< > $@.partial 2>&1 && grep -q 'No error found' $@.partial; then \
	  mv $@.partial $@; \
	  echo "$*: $$(grep -m1 'states,' $@ | sed 's/^[[:space:]]*//')"; \
	else \
	  grep -m1 -A2 -E 'error trace|violated|not hit' $@.partial; \
	  echo "$*: FAILED, trace in $@.partial"; \
	  exit 1; \
	fi

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/messages.* $(BUILD)/pipeline.*
