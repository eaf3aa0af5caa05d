# Murphi models of the host link, the lookup order and the walks, run by make model.
FORMAL_BUILD := $(BUILD)/formal
FORMAL_MODELS := host_link lookup_order walk_order
FORMAL_TIMEOUT := 300
RUMUR_CFLAGS := -std=gnu11 -O2 -mcx16
# The verifier would otherwise start a thread for every core of the machine it was generated on.
FORMAL_THREADS := 3

.PHONY: model formal formal-negative
model: formal formal-negative

# COMMITTED MODELS
$(FORMAL_BUILD)/%.c: formal/%.m
	mkdir -p $(@D)
	command -v rumur > /dev/null || { echo "rumur is not installed"; exit 1; }
	rumur --threads $(FORMAL_THREADS) --deadlock-detection stuck --output $@ $<

$(FORMAL_BUILD)/%: $(FORMAL_BUILD)/%.c
	cc $(RUMUR_CFLAGS) -o $@ $< -lpthread

formal: $(addprefix $(FORMAL_BUILD)/,$(FORMAL_MODELS))
	@failed=0; passed=0; \
	for m in $(FORMAL_MODELS); do \
	  timeout $(FORMAL_TIMEOUT) $(FORMAL_BUILD)/$$m > $(FORMAL_BUILD)/$$m.out 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q "No error found" $(FORMAL_BUILD)/$$m.out; then \
	    passed=$$((passed + 1)); echo "$$m: no error, $$(grep -A2 'State Space' $(FORMAL_BUILD)/$$m.out | tail -1)"; \
	  else \
	    failed=$$((failed + 1)); echo "$$m: FAILED (exit $$rc), see $(FORMAL_BUILD)/$$m.out"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# COPIES WITHOUT A RULE
# Each switch is turned off in a copy of its model, which must then fail on the property that
# the rule protects. A cover left unhit or a read of an undefined field does not count.
FORMAL_SWITCHES := host_link:STATUS_TIMER host_link:ACKS_WHILE_WAITING host_link:LINK_NUMBER_CHECK \
  host_link:REPEAT_ANSWERED host_link:STORED_RESPONSE host_link:RESET_WHILE_WAITING \
  lookup_order:RESET_BOTH_SIDES lookup_order:CLEAR_CONTROLLER lookup_order:ABORT_ANSWER \
  lookup_order:COMPLETE_CUT_RECORD lookup_order:HOLD_CONTEXT lookup_order:STRAY_DROP lookup_order:RETURN_SPACE \
  walk_order:ROOM_FOR_TWO_FIRST_STEPS walk_order:WALK_RECORD_LENGTH walk_order:FREE_RESERVED_LENGTH \
  walk_order:HOLD_UNTIL_OWED walk_order:FINISH_AFTER_LAST_WALK walk_order:KEEP_LOW_BOUND \
  walk_order:ABORT_ON_WALK_RECORD walk_order:ROUND_ROBIN_PICK walk_order:QUEUE_HEADS_ONLY \
  walk_order:TWO_ENTRIES_A_CONTEXT

HOST_LINK_CAUSES := "STATUS_TIMER:deadlock" "ACKS_WHILE_WAITING:job can always complete" \
  "LINK_NUMBER_CHECK:acknowledgement beyond the next result" "REPEAT_ANSWERED:job can always complete" \
  "STORED_RESPONSE:response differs from the value the read took" \
  "RESET_WHILE_WAITING:job can always complete"
LOOKUP_ORDER_CAUSES := "RESET_BOTH_SIDES:crossing entry already read" \
  "CLEAR_CONTROLLER:word of another lookup taken" "ABORT_ANSWER:record out of issue order" \
  "COMPLETE_CUT_RECORD:first flag misplaced" "HOLD_CONTEXT:record for a context that owes none" \
  "STRAY_DROP:return word without reserved space" "RETURN_SPACE:return crossing overflow"
WALK_ORDER_CAUSES := "ROOM_FOR_TWO_FIRST_STEPS:return queue over-reserved" \
  "WALK_RECORD_LENGTH:return word without reserved space" \
  "FREE_RESERVED_LENGTH:reservations differ from the records owed" \
  "HOLD_UNTIL_OWED:record for a context that owes none" \
  "FINISH_AFTER_LAST_WALK:located header without every position" \
  "KEEP_LOW_BOUND:position of another occurrence" \
  "ABORT_ON_WALK_RECORD:located position from an aborted record" \
  "ROUND_ROBIN_PICK:bank passed over twice" "QUEUE_HEADS_ONLY:lookup passed over twice in its queue" \
  "TWO_ENTRIES_A_CONTEXT:deadlock"

# A verifier with several threads reports whichever error one of them meets first, so a copy
# with two faults can stop on either. Copies run on one thread, whose breadth-first order is
# fixed, so every run stops on the same shortest counterexample.
FORMAL_COPIES := $(foreach item,$(FORMAL_SWITCHES),$(FORMAL_BUILD)/negative/$(subst :,/,$(item)))
FORMAL_ERROR := ^[[:space:]](Assertion failed: |invariant |liveness property |deadlock$$)

$(FORMAL_BUILD)/negative/%.m: $(wildcard formal/*.m)
	mkdir -p $(@D)
	sed "s/^  $(*F): true;/  $(*F): false;/" formal/$(*D).m > $@
	grep -q "^  $(*F): false;" $@ || { echo "$(*D) without $(*F): switch not found"; rm $@; exit 1; }

$(FORMAL_BUILD)/negative/%.c: $(FORMAL_BUILD)/negative/%.m
	command -v rumur > /dev/null || { echo "rumur is not installed"; exit 1; }
	rumur --threads 1 --deadlock-detection stuck --output $@ $< > $(@:.c=.log) 2>&1

$(FORMAL_BUILD)/negative/%.verdict: $(FORMAL_BUILD)/negative/%.c FORCE
	cc $(RUMUR_CFLAGS) -o $(@:.verdict=) $< -lpthread
	@timeout $(FORMAL_TIMEOUT) $(@:.verdict=) > $(@:.verdict=.out) 2>&1; rc=$$?; \
	message=; \
	for cause in $($(shell echo $(*D) | tr a-z A-Z)_CAUSES); do \
	  [ "$${cause%%:*}" = "$(*F)" ] && message=$${cause#*:}; \
	done; \
	error=$$(grep -m1 -E '$(FORMAL_ERROR)' $(@:.verdict=.out) | sed 's/^[[:space:]]*//'); \
	states=$$(grep -A2 'State Space' $(@:.verdict=.out) | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ -z "$$message" ]; then \
	  echo "FAIL $(*D) without $(*F): no protected property listed" > $@; \
	elif [ $$rc -eq 1 ] && echo "$$error" | grep -qF "$$message"; then \
	  echo "PASS $(*D) without $(*F): fails on \"$$message\", $$states" > $@; \
	else \
	  echo "FAIL $(*D) without $(*F): not failed on \"$$message\" (exit $$rc, $${error:-no error})" > $@; \
	fi

.PHONY: FORCE
FORCE:

.PRECIOUS: $(FORMAL_BUILD)/negative/%.m $(FORMAL_BUILD)/negative/%.c

formal-negative: $(addsuffix .verdict,$(FORMAL_COPIES))
	@cat $^
	@echo "$$(cat $^ | grep -c '^PASS') passed, $$(cat $^ | grep -c '^FAIL') failed"
	@! grep -q '^FAIL' $^
