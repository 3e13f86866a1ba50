# Protocol model checks with rumur (Debian package rumur); run from the top with make model

BUILD := ../build/model
THREADS ?= 4
RUMUR := rumur
DEADLOCK := off
RUMUR_FLAGS = --deadlock-detection $(DEADLOCK) --threads $(THREADS)
CC := cc
CFLAGS := -O2 -mcx16

# Entry names in a messages trace are stable only with SCHEDULES=on, which costs about a third more time
SCHEDULES ?= off

.PHONY: all messages messages_small messages_ties messages_lowest_slot messages_near messages_rest \
  messages_churn messages_unclaimed messages_stall messages_kept_claim pipeline engine engine_1_2 \
  engine_liveness engine_liveness_4 engine_1_3_liveness engine_park_liveness_4 clean
.SECONDARY:

all: messages messages_small messages_ties messages_lowest_slot messages_near messages_rest \
  messages_churn messages_unclaimed messages_stall messages_kept_claim pipeline engine engine_1_2 \
  engine_liveness engine_liveness_4 engine_1_3_liveness engine_park_liveness_4

messages: $(BUILD)/messages.log
messages_small: $(BUILD)/messages_small.log
messages_rest: $(BUILD)/messages_rest.log
messages_stall: $(BUILD)/messages_stall.log
pipeline: $(BUILD)/pipeline.log
engine: $(BUILD)/engine.log
engine_1_2: $(BUILD)/engine_1_2.trace

# The liveness runs free a spill's table slot at its close, since rumur's final liveness pass
# runs on one thread. The design passes at three counters, and at four counters, where the run
# leaves out spills and the property of the waiting refill requests to stay within five minutes.
# Release 1.3 fails at three counters on the first known limit of the specification
# (counterexample 21 of the model notes), and the park design at four counters on the park's
# limit (counterexample 25); those two targets pass only while their trace is found.
engine_liveness: $(BUILD)/engine_liveness.log
engine_liveness_4: $(BUILD)/engine_liveness_4.log
engine_1_3_liveness: $(BUILD)/engine_1_3_liveness.trace
engine_park_liveness_4: $(BUILD)/engine_park_liveness_4.trace

# A host that merges every spill behind equal thresholds releases out of order (counterexample 22
# of the model notes), a replay of unsent spills by lowest table slot loses an operation
# (counterexample 23), and a small store that holds only operations within the watermark takes no
# more posts (counterexample 24). Each target passes only while its error is found. Since a
# refill asks for room only with no spill in flight, the first of them is no longer found at
# this size and messages_ties fails, which is open.
messages_ties: $(BUILD)/messages_ties.trace
messages_lowest_slot: $(BUILD)/messages_lowest_slot.trace
messages_near: $(BUILD)/messages_near.trace

# With the old rule for lists within the watermark, a starved refill spills any victim, and the
# block swaps the same lists in and out for good (counterexample 26). Without the room claim the
# victim's own refill can take the room that its spill made (counterexample 27). Each target
# passes only while the rest check finds its churn.
messages_churn: $(BUILD)/messages_churn.trace
messages_unclaimed: $(BUILD)/messages_unclaimed.trace

# With three counters a claim that is kept while no victim can serve it holds a due refill back
# behind the claimed one (counterexample 28). That target passes only while the stall is found.
messages_kept_claim: $(BUILD)/messages_kept_claim.trace

$(BUILD)/messages.c $(BUILD)/messages_small.c $(BUILD)/messages_ties.c $(BUILD)/messages_lowest_slot.c \
  $(BUILD)/messages_near.c $(BUILD)/messages_rest.c $(BUILD)/messages_churn.c \
  $(BUILD)/messages_unclaimed.c $(BUILD)/messages_stall.c $(BUILD)/messages_kept_claim.c: \
  RUMUR_FLAGS += --scalarset-schedules $(SCHEDULES)

# The stall check needs rumur's deadlock detection
$(BUILD)/messages_rest.c $(BUILD)/messages_stall.c $(BUILD)/messages_kept_claim.c: DEADLOCK := stuck

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# Variants of the engine model, set by a few constants each. OLDER gives the designs before the
# refill port, which have no refill return either.
OLDER := -e 's/^  REFILL_PORT: true;/  REFILL_PORT: false;/; s/^  REFILL_RETURN: true;/  REFILL_RETURN: false;/'

$(BUILD)/engine_1_2.m: engine.m | $(BUILD)
	sed $(OLDER) -e 's/^  RELEASE_1_3: true;/  RELEASE_1_3: false;/; s/^  PARK: true;/  PARK: false;/' $< > $@
	grep -q '^  REFILL_PORT: false;' $@ && grep -q '^  REFILL_RETURN: false;' $@
	grep -q '^  RELEASE_1_3: false;' $@
	grep -q '^  PARK: false;' $@

$(BUILD)/engine_liveness.m: engine.m | $(BUILD)
	sed 's/^  CHECK_LIVENESS: false;/  CHECK_LIVENESS: true;/; s/^  HELD_SPILLS: true;/  HELD_SPILLS: false;/' $< > $@
	grep -q '^  CHECK_LIVENESS: true;' $@
	grep -q '^  HELD_SPILLS: false;' $@

FOUR_COUNTERS := -e 's/^  Counter: scalarset(3);/  Counter: scalarset(4);/'

$(BUILD)/engine_liveness_4.m: $(BUILD)/engine_liveness.m
	sed $(FOUR_COUNTERS) -e 's/^  SPILLS: true;/  SPILLS: false;/; s/^  REQUEST_LIVENESS: true;/  REQUEST_LIVENESS: false;/' $< > $@
	grep -q '^  Counter: scalarset(4);' $@
	grep -q '^  SPILLS: false;' $@
	grep -q '^  REQUEST_LIVENESS: false;' $@

$(BUILD)/engine_1_3_liveness.m: $(BUILD)/engine_liveness.m
	sed $(OLDER) -e 's/^  PARK: true;/  PARK: false;/' $< > $@
	grep -q '^  REFILL_PORT: false;' $@ && grep -q '^  REFILL_RETURN: false;' $@
	grep -q '^  PARK: false;' $@

$(BUILD)/engine_park_liveness_4.m: $(BUILD)/engine_liveness.m
	sed $(OLDER) $(FOUR_COUNTERS) $< > $@
	grep -q '^  REFILL_PORT: false;' $@ && grep -q '^  REFILL_RETURN: false;' $@
	grep -q '^  Counter: scalarset(4);' $@

ENGINE_VARIANTS := engine_1_2 engine_liveness engine_liveness_4 engine_1_3_liveness engine_park_liveness_4

# Variants of the messages model. The small store has one entry outside the refill pool for two
# counters; its cover points other than the one it is run for need a larger store and are taken
# out.
# At the main size a refill is short of room only while a spill waits for its SPILL_ACK, so with
# ONE_SPILL no list within the watermark is spilled for a refill there. The main run leaves that
# cover point to the rest run, which reaches it, and the tie variant, whose counterexample 22
# needs such a spill, runs without ONE_SPILL.
NEAR_SPILL_COVER := list within the watermark spilled for a nearer refill

$(BUILD)/messages.m: messages.m | $(BUILD)
	sed '/^ *cover "$(NEAR_SPILL_COVER)"/d' $< > $@
	grep -q '^  ONE_SPILL: true;' $@ && ! grep -q '$(NEAR_SPILL_COVER)' $@

$(BUILD)/messages_ties.m: messages.m | $(BUILD)
	sed -e 's/^  PREFIX_IN_FRONT: true;/  PREFIX_IN_FRONT: false;/' -e 's/^  ONE_SPILL: true;/  ONE_SPILL: false;/' $< > $@
	grep -q '^  PREFIX_IN_FRONT: false;' $@ && grep -q '^  ONE_SPILL: false;' $@

$(BUILD)/messages_lowest_slot.m: messages.m | $(BUILD)
	sed 's/^  OLDEST_FIRST: true;/  OLDEST_FIRST: false;/' $< > $@
	grep -q '^  OLDEST_FIRST: false;' $@

SMALL_STORE := -e 's/^  ENTRIES: 5;/  ENTRIES: 3;/' -e '/^ *cover "/{/every counter holds a spilled part/!d;}'

$(BUILD)/messages_small.m: messages.m | $(BUILD)
	sed $(SMALL_STORE) -e 's/^  WATERMARK: 1;/  WATERMARK: 0;/' $< > $@
	grep -q '^  ENTRIES: 3;' $@ && grep -q '^  WATERMARK: 0;' $@ && grep -q 'every counter holds a spilled part' $@

$(BUILD)/messages_near.m: messages.m | $(BUILD)
	sed $(SMALL_STORE) $< > $@
	grep -q '^  ENTRIES: 3;' $@ && grep -q '^  WATERMARK: 1;' $@

# The rest check counts spills once events and posts stop. Near lists fill the store only when it
# is small, so it runs with the small store, watermark 1, a chunk of one entry and two posts. Both
# liveness properties are taken out, since that store fails them on counterexample 24, and so is
# every cover point but the near list spilled for a refill, which only this size reaches.
REST := -e 's/^  ENTRIES: 5;/  ENTRIES: 3;/' -e 's/^  CHUNK: 2;/  CHUNK: 1;/' -e 's/^  POSTS: 3;/  POSTS: 2;/' \
  -e '/^ *cover "/{/$(NEAR_SPILL_COVER)/!d;}' -e '/^liveness "/,+1d' -e 's/^  CHECK_REST: false;/  CHECK_REST: true;/'
REST_CHECKS = grep -q '^  ENTRIES: 3;' $@ && grep -q '^  CHUNK: 1;' $@ && grep -q '^  POSTS: 2;' $@ \
  && grep -q '^  CHECK_REST: true;' $@ && grep -q '^  ONE_SPILL: true;' $@ \
  && ! grep -q -E '^liveness "' $@ && [ "$$(grep -c -E '^ *cover "' $@)" = 1 ]

STALL := -e 's/^  CHECK_STALL: false;/  CHECK_STALL: true;/'

$(BUILD)/messages_rest.m: messages.m | $(BUILD)
	sed $(REST) $(STALL) $< > $@
	$(REST_CHECKS) && grep -q '^  NEAR_FARTHER: true;' $@ && grep -q '^  ROOM_CLAIM: true;' $@ \
	  && grep -q '^  CLAIM_DROP: true;' $@ && grep -q '^  CHECK_STALL: true;' $@

$(BUILD)/messages_churn.m: messages.m | $(BUILD)
	sed $(REST) -e 's/^  NEAR_FARTHER: true;/  NEAR_FARTHER: false;/' $< > $@
	$(REST_CHECKS) && grep -q '^  NEAR_FARTHER: false;' $@ && grep -q '^  ROOM_CLAIM: true;' $@ \
	  && grep -q '^  CLAIM_DROP: true;' $@

$(BUILD)/messages_unclaimed.m: messages.m | $(BUILD)
	sed $(REST) -e 's/^  ROOM_CLAIM: true;/  ROOM_CLAIM: false;/' $< > $@
	$(REST_CHECKS) && grep -q '^  NEAR_FARTHER: true;' $@ && grep -q '^  ROOM_CLAIM: false;' $@

# The stall needs a third counter. The resets are left out and the streams hold one message each,
# so that the design's run ends within five minutes.
THREE_COUNTERS := -e 's/^  COUNTERS: 2;/  COUNTERS: 3;/' -e 's/^  ENTRIES: 5;/  ENTRIES: 3;/' \
  -e 's/^  CHUNK: 2;/  CHUNK: 1;/' -e 's/^  POSTS: 3;/  POSTS: 4;/' -e 's/^  DEPTH: 2;/  DEPTH: 1;/' \
  -e '/^ *cover "/d' -e '/^liveness "/,+1d' $(STALL) -e 's/^  RESETS: true;/  RESETS: false;/'
THREE_CHECKS = grep -q '^  COUNTERS: 3;' $@ && grep -q '^  ENTRIES: 3;' $@ && grep -q '^  CHUNK: 1;' $@ \
  && grep -q '^  POSTS: 4;' $@ && grep -q '^  DEPTH: 1;' $@ && grep -q '^  CHECK_STALL: true;' $@ \
  && grep -q '^  RESETS: false;' $@ \
  && grep -q '^  ROOM_CLAIM: true;' $@ && grep -q '^  ONE_SPILL: true;' $@ \
  && ! grep -q -E '^ *(cover|liveness) "' $@

$(BUILD)/messages_stall.m: messages.m | $(BUILD)
	sed $(THREE_COUNTERS) -e 's/^  CHECK_REST: false;/  CHECK_REST: true;/' $< > $@
	$(THREE_CHECKS) && grep -q '^  CLAIM_DROP: true;' $@ && grep -q '^  CHECK_REST: true;' $@

$(BUILD)/messages_kept_claim.m: messages.m | $(BUILD)
	sed $(THREE_COUNTERS) -e 's/^  CLAIM_DROP: true;/  CLAIM_DROP: false;/' $< > $@
	$(THREE_CHECKS) && grep -q '^  CLAIM_DROP: false;' $@ && grep -q '^  CHECK_REST: false;' $@

MESSAGES_VARIANTS := messages messages_small messages_ties messages_lowest_slot messages_near messages_rest \
  messages_churn messages_unclaimed messages_stall messages_kept_claim

$(ENGINE_VARIANTS:%=$(BUILD)/%.c) $(MESSAGES_VARIANTS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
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

# Release 1.2 must stop on its bank command that never gets room. A run that finds no error,
# or another one, fails the target.
STUCK := invariant "a waiting bank command always gets room" failed

$(BUILD)/engine_1_2.trace: $(BUILD)/engine_1_2.verifier
	@if $< > $@.partial 2>&1; then \
	  echo "engine_1_2: FAILED, no error found where release 1.2 must hang, log in $@.partial"; \
	  exit 1; \
	elif grep -q '$(STUCK)' $@.partial && grep -q '^End of the error trace' $@.partial; then \
	  mv $@.partial $@; \
	  echo "engine_1_2: hangs as expected, $$(grep -m1 'states,' $@ | sed 's/^[[:space:]]*//; s/\.$$//'), trace in $@"; \
	else \
	  grep -m1 -A2 -E 'error trace|violated|not hit' $@.partial; \
	  echo "engine_1_2: FAILED, not the expected error, log in $@.partial"; \
	  exit 1; \
	fi

LIMIT := liveness property "a refill slot waiting on its bank gets its command" violated

$(BUILD)/engine_1_3_liveness.trace $(BUILD)/engine_park_liveness_4.trace: $(BUILD)/%.trace: $(BUILD)/%.verifier
	@if $< > $@.partial 2>&1; then \
	  echo "$*: FAILED, no error found where its known limit must show, log in $@.partial"; \
	  exit 1; \
	elif grep -q '$(LIMIT)' $@.partial; then \
	  mv $@.partial $@; \
	  echo "$*: the known limit shows as expected, $$(grep -m1 'states,' $@ | sed 's/^[[:space:]]*//; s/\.$$//'), trace in $@"; \
	else \
	  grep -m1 -A2 -E 'error trace|violated|failed|not hit' $@.partial; \
	  echo "$*: FAILED, not the expected error, log in $@.partial"; \
	  exit 1; \
	fi

EXPECT_messages_ties := operation released ahead of an earlier one
EXPECT_messages_lowest_slot := invariant "every operation is on chip, in host memory or released, exactly once" failed|operation released ahead of an earlier one
EXPECT_messages_near := liveness property "a host with posts left gets a credit" violated
EXPECT_messages_churn := invariant "the block comes to rest once events and posts stop" failed
EXPECT_messages_unclaimed := $(EXPECT_messages_churn)
EXPECT_messages_kept_claim := ^[[:space:]]*deadlock$$

$(BUILD)/messages_ties.trace $(BUILD)/messages_lowest_slot.trace $(BUILD)/messages_near.trace \
  $(BUILD)/messages_churn.trace $(BUILD)/messages_unclaimed.trace $(BUILD)/messages_kept_claim.trace: \
  $(BUILD)/%.trace: $(BUILD)/%.verifier
	@if $< > $@.partial 2>&1; then \
	  echo "$*: FAILED, no error found where one must be, log in $@.partial"; \
	  exit 1; \
	elif grep -q -E '$(EXPECT_$*)' $@.partial; then \
	  mv $@.partial $@; \
	  echo "$*: fails as expected, $$(grep -m1 'states,' $@ | sed 's/^[[:space:]]*//; s/\.$$//'), trace in $@"; \
	else \
	  grep -m1 -A2 -E 'error trace|violated|failed|not hit' $@.partial; \
	  echo "$*: FAILED, not the expected error, log in $@.partial"; \
	  exit 1; \
	fi

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/messages.* $(BUILD)/messages_*.* $(BUILD)/pipeline.* $(BUILD)/engine.* \
	  $(ENGINE_VARIANTS:%=$(BUILD)/%.*)
