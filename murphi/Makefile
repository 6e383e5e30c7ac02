# make -C murphi           check both models; fails on an error or a run past five minutes
# make -C murphi mutants   check that the models find every deliberate fault

BUILD ?= ../build/murphi
THREADS := 3
LIMIT := 300
CFLAGS := -std=c11 -O2 -mcx16
RUMUR := rumur --threads $(THREADS)

set = -e 's/^  $(1): [^;]*;/  $(1): $(2);/'

# checked configurations
message_script1_MODEL := message
message_script1_EDITS :=
message_reset_MODEL := message
message_reset_EDITS := $(call set,SCRIPT,2) $(call set,MAX_RESETS,1)
dispatch_MODEL := dispatch
dispatch_EDITS :=
dispatch_window2_MODEL := dispatch
dispatch_window2_EDITS := $(call set,WINDOW,2) $(call set,PARK_ENTRIES,2) $(call set,OUTSIDE_READS,true) \
  $(call set,FAR_WAITS,false) $(call set,INTAKE_HOLDS,false)
dispatch_others_MODEL := dispatch
dispatch_others_EDITS := $(dispatch_window2_EDITS) $(call set,MAX_ARRIVALS,2) $(call set,OTHER_PARKS,true) \
  $(call set,OTHER_VICTIMS,2) $(call set,PARK_ENTRIES,4)
dispatch_others_window1_MODEL := dispatch
dispatch_others_window1_EDITS := $(call set,MAX_ARRIVALS,2) $(call set,OUTSIDE_READS,true) $(call set,OTHER_PARKS,true) \
  $(call set,OTHER_VICTIMS,0) $(call set,PARK_ENTRIES,2) $(call set,DUE_BOUND,8)
dispatch_ahead_MODEL := dispatch
dispatch_ahead_EDITS := $(call set,READ_AHEAD,true) $(call set,FAR_WAITS,false) $(call set,INTAKE_HOLDS,false)
dispatch_ahead_window2_MODEL := dispatch
dispatch_ahead_window2_EDITS := $(dispatch_window2_EDITS) $(call set,READ_AHEAD,true) $(call set,NMIN_WRITES,false)
CONFIGS := message_script1 message_reset dispatch dispatch_window2 dispatch_others dispatch_others_window1 dispatch_ahead \
  dispatch_ahead_window2

# rules as first written and deliberate faults; each must give an error trace
receive_by_slot_MODEL := message
receive_by_slot_EDITS := $(call set,RECEIVE_BY_STREAM,false)
no_reserve_retry_MODEL := message
no_reserve_retry_EDITS := $(message_reset_EDITS) $(call set,RESERVE_RETRY,false)
slot_reuse_unguarded_MODEL := message
slot_reuse_unguarded_EDITS := $(call set,GENERATIONS,1) $(call set,SLOT_REUSE_GUARD,false)
stale_ack_MODEL := message
stale_ack_EDITS := $(call set,MUTANT,1)
grants_on_channel0_MODEL := message
grants_on_channel0_EDITS := $(call set,MUTANT,2)
no_lifetime_window_MODEL := message
no_lifetime_window_EDITS := $(message_reset_EDITS) $(call set,MUTANT,3)
replay_without_tag_MODEL := message
replay_without_tag_EDITS := $(call set,MUTANT,4)
no_wakeup_MODEL := dispatch
no_wakeup_EDITS := $(call set,MUTANT,1)
tail_forward_by_destination_MODEL := dispatch
tail_forward_by_destination_EDITS := $(call set,MUTANT,2)
replay_before_write_MODEL := dispatch
replay_before_write_EDITS := $(call set,MUTANT,3)
grant_not_merged_MODEL := dispatch
grant_not_merged_EDITS := $(call set,MUTANT,4)
victim_at_issue_MODEL := dispatch
victim_at_issue_EDITS := $(call set,MUTANT,5)
park_during_grant_MODEL := dispatch
park_during_grant_EDITS := $(call set,MUTANT,6)
no_claim_order_MODEL := dispatch
no_claim_order_EDITS := $(call set,MUTANT,7)
rtl_victims_MODEL := dispatch
rtl_victims_EDITS := $(call set,RTL_VICTIMS,true)
no_park_hold_MODEL := dispatch
no_park_hold_EDITS := $(dispatch_window2_EDITS) $(call set,MUTANT,8)
pick_not_moved_MODEL := dispatch
pick_not_moved_EDITS := $(call set,MUTANT,9)
victims_always_park_MODEL := dispatch
victims_always_park_EDITS := $(dispatch_window2_EDITS) $(call set,MUTANT,10)
no_moved_reserve_MODEL := dispatch
no_moved_reserve_EDITS := $(dispatch_window2_EDITS) $(call set,PARK_ENTRIES,1)
no_leave_hold_MODEL := dispatch
no_leave_hold_EDITS := $(dispatch_others_EDITS) $(call set,MUTANT,13)
room_without_park_MODEL := dispatch
room_without_park_EDITS := $(dispatch_others_window1_EDITS) $(call set,MUTANT,14)
reinsert_free_only_MODEL := dispatch
reinsert_free_only_EDITS := $(call set,MUTANT,15)
ahead_kept_on_write_MODEL := dispatch
ahead_kept_on_write_EDITS := $(dispatch_ahead_EDITS) $(call set,MUTANT,16)
ahead_never_stale_MODEL := dispatch
ahead_never_stale_EDITS := $(dispatch_ahead_EDITS) $(call set,MUTANT,17)
no_pick_hold_MODEL := dispatch
no_pick_hold_EDITS := $(dispatch_others_window1_EDITS) $(call set,MAX_ARRIVALS,3) $(call set,FAR_WAITS,false) \
  $(call set,INTAKE_HOLDS,false) $(call set,MUTANT,12)
MUTANTS := receive_by_slot no_reserve_retry slot_reuse_unguarded stale_ack grants_on_channel0 \
  no_lifetime_window replay_without_tag no_wakeup tail_forward_by_destination replay_before_write \
  grant_not_merged victim_at_issue park_during_grant no_claim_order rtl_victims \
  no_park_hold pick_not_moved victims_always_park no_moved_reserve no_leave_hold room_without_park no_pick_hold \
  reinsert_free_only ahead_kept_on_write ahead_never_stale

# the message model has a final state with nothing to fire; the cycle model always has an idle cycle
message_DEADLOCK := stuck
dispatch_DEADLOCK := stuttering

.PHONY: all mutants clean
.SECONDARY:

all: $(CONFIGS:%=$(BUILD)/%.pass)

mutants: $(MUTANTS:%=$(BUILD)/%.found)

$(BUILD):
	mkdir -p $@

.SECONDEXPANSION:
$(BUILD)/%.log: $$($$*_MODEL).m Makefile | $(BUILD)
	sed -e 's/^//' $($*_EDITS) $($*_MODEL).m > $(BUILD)/$*.m
	$(RUMUR) --deadlock-detection $($($*_MODEL)_DEADLOCK) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $@.part 2>&1; echo "exit $$?" >> $@.part
	mv $@.part $@

$(BUILD)/%.pass: $(BUILD)/%.log
	@grep -q 'No error found' $< && grep -q '^exit 0' $< || { tail -30 $<; echo "$*: error or no result"; exit 1; }
	@echo "$*: `grep 'states,' $< | tail -1`"
	@touch $@

$(BUILD)/%.found: $(BUILD)/%.log
	@grep -q 'error(s) found' $< || { tail -30 $<; echo "$*: fault not found"; exit 1; }
	@echo "$*: `grep -A2 'error trace for' $< | sed -n 3p | tr -d '\t'`"
	@touch $@

clean:
	rm -rf $(BUILD)
