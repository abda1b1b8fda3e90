RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300

MODEL_DIR := $(CURDIR)
BUILD := $(abspath $(CURDIR)/../build/model)

PASS := messages refcount_bank refcount_bank_room refcount_bank_room_short
FAIL := messages_decrement_at_load refcount_bank_no_history refcount_bank_no_issued_op

.PHONY: all clean $(PASS) $(FAIL)
.SECONDARY:

all: $(PASS) $(FAIL)

$(BUILD):
	mkdir -p $@

# model variants, each set by one constant
$(BUILD)/messages.m: $(MODEL_DIR)/mro_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_decrement_at_load.m: $(MODEL_DIR)/mro_messages.m | $(BUILD)
	sed 's/^  DECREMENT_AT_LOAD: false;/  DECREMENT_AT_LOAD: true;/' $< > $@
	grep -q '^  DECREMENT_AT_LOAD: true;' $@

$(BUILD)/refcount_bank.m: $(MODEL_DIR)/mro_refcount_bank.m | $(BUILD)
	cp $< $@

# the room rule at a depth that lets r0 issue back to back
$(BUILD)/refcount_bank_room.m: $(MODEL_DIR)/mro_refcount_bank.m | $(BUILD)
	sed 's/^  DEFERRED_FREE: true;/  DEFERRED_FREE: false;/; s/^  FREE_Q_DEPTH: 1;/  FREE_Q_DEPTH: 5;/' $< > $@
	grep -q '^  FREE_Q_DEPTH: 5;' $@

# the room rule where two handles can overflow the free queue
$(BUILD)/refcount_bank_room_short.m: $(MODEL_DIR)/mro_refcount_bank.m | $(BUILD)
	sed 's/^  DEFERRED_FREE: true;/  DEFERRED_FREE: false;/; s/^  BACK_TO_BACK: true;/  BACK_TO_BACK: false;/' $< > $@
	grep -q '^  BACK_TO_BACK: false;' $@

$(BUILD)/refcount_bank_no_history.m: $(MODEL_DIR)/mro_refcount_bank.m | $(BUILD)
	sed 's/^  WITH_HISTORY: true;/  WITH_HISTORY: false;/' $< > $@
	grep -q '^  WITH_HISTORY: false;' $@

$(BUILD)/refcount_bank_no_issued_op.m: $(MODEL_DIR)/mro_refcount_bank.m | $(BUILD)
	sed 's/^  DEFERRED_FREE: true;/  DEFERRED_FREE: false;/; s/^  BACK_TO_BACK: true;/  BACK_TO_BACK: false;/; s/^  COUNT_ISSUED_OP: true;/  COUNT_ISSUED_OP: false;/' $< > $@
	grep -q '^  COUNT_ISSUED_OP: false;' $@

# murphi to c to verifier
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# runs that must pass
$(PASS): %: $(BUILD)/%.verifier
	@echo "running $@"
	@/usr/bin/time -f '%e s' -o $(BUILD)/$@.time timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 \
	  || { grep -A4 'error trace for' $(BUILD)/$@.log; echo "$@: FAILED (log in $(BUILD)/$@.log)"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$@.log
	@echo "$@: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$@.log), $$(cat $(BUILD)/$@.time)"

# runs that must find their counterexample
messages_decrement_at_load: EXPECT := handle freed before the release of its last replica
refcount_bank_no_history: EXPECT := count differs from its initialisation less the decrements applied
refcount_bank_no_issued_op: EXPECT := free queue full when a count reaches zero

$(FAIL): %: $(BUILD)/%.verifier
	@echo "running $@"
	@if timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; then echo "$@: FAILED, no counterexample"; exit 1; fi
	@grep -q '$(EXPECT)' $(BUILD)/$@.log \
	  || { grep -A4 'error trace for' $(BUILD)/$@.log; echo "$@: FAILED, another error"; exit 1; }
	@echo "$@: counterexample found as expected ($(EXPECT))"

clean:
	rm -rf $(BUILD)
