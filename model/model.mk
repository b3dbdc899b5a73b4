# ============================================================================
# model.mk : protocol model checking
# ============================================================================

MODEL_SOURCE   := model
MODEL_BUILD    := build/model
MODEL_THREADS  := 2
MODEL_TIMEOUT  := 300
MODEL_CC       := cc -O2 -mcx16

# Lanes of the sweep run under lasting traffic, and so of its group. Any other
# count than two adds that run with that count (MODEL_LANES=4 for the block's
# group), which needs far more time and memory than the limit above.
MODEL_LANES    := 2
MODEL_RUNS     := rseq_messages rseq_pipeline rseq_pipeline_classes rseq_pipeline_sweep
MODEL_RUNS     += $(if $(filter-out 2,$(MODEL_LANES)),rseq_pipeline_sweep_lanes$(MODEL_LANES))

# The pipeline ends every run in an idle state that only repeats itself, so
# only a state without any enabled rule counts as a deadlock there.
rseq_messages_OPTIONS         :=
rseq_pipeline_OPTIONS         := --deadlock-detection stuck
rseq_pipeline_classes_OPTIONS := --deadlock-detection stuck
rseq_pipeline_sweep_OPTIONS   := --deadlock-detection stuck
rseq_pipeline_sweep_lanes$(MODEL_LANES)_OPTIONS := --deadlock-detection stuck

.PHONY: model model-broken

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

# ============================================================================
# Checkers
# ============================================================================

# Four planes run with in-order arrivals only. Three planes carry every
# arrival class, which four planes cannot do within the time limit, and the
# wait bounds are left to the other two runs.
$(MODEL_BUILD)/rseq_pipeline_classes.m: $(MODEL_SOURCE)/rseq_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  PLANES        : 4;/  PLANES        : 3;/' \
	    -e 's/^  LAST_CHOICE   : 0;/  LAST_CHOICE   : 3;/' \
	    -e 's/^  BOUNDS        : true;/  BOUNDS        : false;/' \
	    -e '/^cover "decision in the eighth cycle"/,/;$$/d' \
	    -e '/^cover "four headers of one lane waiting"/,/;$$/d' \
	    -e '/^cover "due sweep visit held off"/,/;$$/d' \
	    -e '/^cover "due group open"/,/;$$/d' \
	    -e '/^cover "parked timeout held"/,/;$$/d' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 15

# Four planes send without end, each a header every nine cycles, and the
# tables stay as they start, so the sweep's waits are checked under lasting
# traffic. Three contexts keep two of lane 0 beside the waiting one's group.
# The waits must reach their largest values.
$(MODEL_BUILD)/rseq_pipeline_sweep.m: $(MODEL_SOURCE)/rseq_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  CONTEXTS      : 5;/  CONTEXTS      : 3;/' \
	    -e 's/^  HEADER_BUDGET : 1;/  HEADER_BUDGET : 0;/' \
	    -e 's/^  TIMING_ONLY   : false;/  TIMING_ONLY   : true;/' \
	    -e 's/^  SWEEP_HELD    : 3;/  SWEEP_HELD    : 14;/' \
	    -e 's/^  PARK_HELD     : 1;/  PARK_HELD     : 11;/' \
	    -e 's/^  GROUP_HELD    : 3;/  GROUP_HELD    : 17;/' \
	    -e '/^startstate "initialized"/,/^end;$$/d' \
	    -e '/^cover "sweep releases a timed out run"/,/;$$/d' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 16

# The same run with one context in each of four lanes and one more in lane 0,
# against the specification's group bound for four lanes. The group must stay
# open for 20 cycles, the longest that this run reaches.
MODEL_GROUP_CYCLES_4 := 26
MODEL_GROUP_HELD_4   := 20

$(MODEL_BUILD)/rseq_pipeline_sweep_lanes%.m: $(MODEL_BUILD)/rseq_pipeline_sweep.m
	test -n "$(MODEL_GROUP_CYCLES_$*)"
	sed -e 's/^  LANES         : 2;/  LANES         : $*;/' \
	    -e "s/^  CONTEXTS      : 3;/  CONTEXTS      : $$(($*+1));/" \
	    -e 's/^  GROUP_CYCLES  : 18;/  GROUP_CYCLES  : $(MODEL_GROUP_CYCLES_$*);/' \
	    -e 's/^  GROUP_HELD    : 17;/  GROUP_HELD    : $(MODEL_GROUP_HELD_$*);/' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 4

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) $($*_OPTIONS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) $($*_OPTIONS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run passes only on exit status 0 with the checker's own closing line,
# so a time-out or a crash fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	/usr/bin/time -f 'wall %e s, peak %M kB' timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1
	grep -q 'No error found' $@.tmp
	grep -E 'states,|wall' $@.tmp
	mv $@.tmp $@

# ============================================================================
# Broken variants
# ============================================================================

# Each variant is one edit to a build copy of a model. The checker must stop
# on the named property, or the variant counts as not caught.

MODEL_BROKEN += slide_keeps_run
slide_keeps_run_SOURCE            := $(MODEL_SOURCE)/rseq_messages.m
slide_keeps_run_EDIT              := /cover "slide releases the run/{n;d;}
slide_keeps_run_EXPECT            := expected number is never present

MODEL_BROKEN += read_unwritten
read_unwritten_SOURCE             := $(MODEL_SOURCE)/rseq_messages.m
read_unwritten_EDIT               := s/& cell\[class_queue\[q\]\.item\[0\]\]\.state != FILLING/\& true/
read_unwritten_EXPECT             := queue head is not a written cell

MODEL_BROKEN += no_timeout
no_timeout_SOURCE                 := $(MODEL_SOURCE)/rseq_messages.m
no_timeout_EDIT                   := s/^    entry\[c\]\.synced & exists i: offset_t do entry\[c\]\.bitmap\[i\] end$$/    false/
no_timeout_EXPECT                 := deadlock

# The same fault with deadlock detection off, so that the drain property
# itself must catch it. The timeout cover goes too, because an unhit cover
# would end the run before the liveness check.
MODEL_BROKEN += no_timeout_drain
no_timeout_drain_SOURCE           := $(MODEL_SOURCE)/rseq_messages.m
no_timeout_drain_EDIT             := $(no_timeout_EDIT);/cover "timeout" true;/d
no_timeout_drain_EXPECT           := liveness property .buffer drains without arrivals. violated
no_timeout_drain_OPTIONS          := --deadlock-detection off

MODEL_BROKEN += no_half_space
no_half_space_SOURCE              := $(MODEL_SOURCE)/rseq_messages.m
no_half_space_EDIT                := s/^  if d >= HALF then$$/  if false then/
no_half_space_EXPECT              := queues in sequence order

MODEL_BROKEN += sweep_not_cancelled
sweep_not_cancelled_SOURCE        := $(MODEL_BUILD)/rseq_pipeline_sweep.m
sweep_not_cancelled_EDIT          := s/^    next_compare\.cancelled := follows_timeout();/    next_compare.cancelled := false;/
sweep_not_cancelled_EXPECT        := second timeout parked
sweep_not_cancelled_OPTIONS       := --deadlock-detection stuck

# The sweep rule before the parked timeout: no visit while a header of its
# lane is on the pins, in an input register or waiting.
MODEL_BROKEN += sweep_held_by_lane
sweep_held_by_lane_SOURCE         := $(MODEL_BUILD)/rseq_pipeline_sweep.m
sweep_held_by_lane_EDIT           := s/^  return !lane_written(lane_of(c)) & !sweep_paused();$$/  return !lane_written(lane_of(c)) \& !sweep_paused() \& !(exists p: plane_t do pin[p].valid \& lane_of(pin[p].context) = lane_of(c) | input_reg[p].valid \& lane_of(input_reg[p].context) = lane_of(c) | waiting[p].valid \& lane_of(waiting[p].context) = lane_of(c) end);/
sweep_held_by_lane_EXPECT         := due sweep visit within its wait bound
sweep_held_by_lane_OPTIONS        := --deadlock-detection stuck

# A timeout written in its fixed write-back slot, as a header is
MODEL_BROKEN += timeout_fixed_slot
timeout_fixed_slot_SOURCE         := $(MODEL_SOURCE)/rseq_pipeline.m
timeout_fixed_slot_EDIT           := s/^  return write_back\.valid & !write_back\.sweep & write_back\.result\.changed$$/  return write_back.valid \& write_back.result.changed/
timeout_fixed_slot_EXPECT         := decision after the plane's next header
timeout_fixed_slot_OPTIONS        := --deadlock-detection stuck

MODEL_BROKEN += park_no_bypass
park_no_bypass_SOURCE             := $(MODEL_SOURCE)/rseq_pipeline.m
park_no_bypass_EDIT               := s/^  elsif parked\.valid & parked\.context = o\.context then$$/  elsif false then/
park_no_bypass_EXPECT             := pipeline outcome differs from the atomic model
park_no_bypass_OPTIONS            := --deadlock-detection stuck

MODEL_BROKEN += park_not_replaced
park_not_replaced_SOURCE          := $(MODEL_SOURCE)/rseq_pipeline.m
park_not_replaced_EDIT            := s/^      if parked\.valid & parked\.context = write_back\.context then$$/      if false then/
park_not_replaced_EXPECT          := idle contexts match the atomic model
park_not_replaced_OPTIONS         := --deadlock-detection stuck

MODEL_BROKEN += sweep_no_bypass
sweep_no_bypass_SOURCE            := $(MODEL_BUILD)/rseq_pipeline_classes.m
sweep_no_bypass_EDIT              := s/^  if in_compare(o\.context) then$$/  if !o.sweep \& in_compare(o.context) then/
sweep_no_bypass_EXPECT            := pipeline outcome differs from the atomic model
sweep_no_bypass_OPTIONS           := --deadlock-detection stuck

MODEL_BROKEN += write_back_read
write_back_read_SOURCE            := $(MODEL_SOURCE)/rseq_pipeline.m
write_back_read_EDIT              := s/^  elsif in_write_back(o\.context) then$$/  elsif false then/
write_back_read_EXPECT            := bank read and written in one cycle
write_back_read_OPTIONS           := --deadlock-detection stuck

model-broken: $(MODEL_BROKEN:%=$(MODEL_BUILD)/broken/%.log)

.SECONDEXPANSION:

$(MODEL_BUILD)/broken/%.m: $$($$*_SOURCE)
	mkdir -p $(@D)
	sed -e '$($*_EDIT)' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/broken/%.c: $(MODEL_BUILD)/broken/%.m
	rumur --threads $(MODEL_THREADS) $($*_OPTIONS) --output $@ $<

$(MODEL_BUILD)/broken/%.log: $(MODEL_BUILD)/broken/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1; test $$? -eq 1
	grep -q "$($*_EXPECT)" $@.tmp
	grep -E 'states,' $@.tmp
	mv $@.tmp $@
