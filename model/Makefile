BUILD ?= $(abspath ../build/model)
LIMIT ?= 300
CHECK = ./check.sh $(BUILD)

# MODELS AND THEIR VARIANTS
# Each variant breaks one rule of the design and must fail on the check
# that guards it.
RUNS = messages \
       messages_one_line \
       messages_first_holder \
       messages_keep_tags \
       messages_reload_credits \
       return_store \
       return_store_uncounted_input \
       return_store_no_reservation \
       return_store_credits_per_tile \
       return_store_reset_keeps_beats \
       return_store_reset_keeps_credits \
       port_schedule \
       port_schedule_no_empty_slot \
       port_schedule_early_release \
       port_schedule_idle_fills

.NOTPARALLEL:
.PHONY: all stalls $(RUNS)

all: $(RUNS)

messages:
	$(CHECK) $@ messages.m $(LIMIT) pass

messages_one_line:
	$(CHECK) $@ messages.m $(LIMIT) deadlock LANDING_BEATS=1

messages_first_holder:
	$(CHECK) $@ messages.m $(LIMIT) 'invariant "ownership" failed' FREE_ON_YOUNGEST=false

messages_keep_tags:
	$(CHECK) $@ messages.m $(LIMIT) 'invariant "ownership" failed' CLEAR_AT_FRAME=false

messages_reload_credits:
	$(CHECK) $@ messages.m $(LIMIT) 'invariant "credits" failed' CREDITS_AT_FRAME=true

return_store:
	$(CHECK) $@ return_store.m $(LIMIT) pass

return_store_uncounted_input:
	$(CHECK) $@ return_store.m $(LIMIT) 'beat lost: the store is full' COUNT_INPUT=false

return_store_no_reservation:
	$(CHECK) $@ return_store.m $(LIMIT) 'invariant "vector cap" failed' VECTOR_RESERVE=false

return_store_credits_per_tile:
	$(CHECK) $@ return_store.m $(LIMIT) 'invariant "credits" failed' CREDITS_PER_BEAT=false

return_store_reset_keeps_beats:
	$(CHECK) $@ return_store.m $(LIMIT) 'tile beat with no request' RESET_EMPTIES=false

return_store_reset_keeps_credits:
	$(CHECK) $@ return_store.m $(LIMIT) 'invariant "credits" failed' RESET_CREDITS=false

port_schedule:
	$(CHECK) $@ port_schedule.m $(LIMIT) pass

port_schedule_no_empty_slot:
	$(CHECK) $@ port_schedule.m $(LIMIT) 'first fetch and refetch meet' EMPTY_SLOT=false

port_schedule_early_release:
	$(CHECK) $@ port_schedule.m $(LIMIT) 'region released before its last refetch' RELEASE=8

port_schedule_idle_fills:
	$(CHECK) $@ port_schedule.m $(LIMIT) 'half fill starved' FILL_BESIDE_READ=false

# Output credit stalls grow the schedule model past the five minutes of the
# runs above, so they run on their own.
stalls:
	$(CHECK) port_schedule_stalls port_schedule.m 900 pass STALLS=true FILL_BOUND=26
