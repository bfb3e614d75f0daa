# Murphi models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT := build/model
MODEL_CC := cc -O2 -mcx16

# Remove a half-made file, since a failed grep after sed leaves one behind
.DELETE_ON_ERROR:

# Runs of the slot ring
# The wN runs keep every tile N wide. Tiles of 12 columns deadlock, so that
# run must fail with a deadlock. The other runs set the constants listed for
# them. slot_ring_mixed covers one boundary between any two legal widths.
MODEL_LEGAL := 1 2 3 4 5 6 7 8 9 10 11
MODEL_WIDE := 12
MODEL_RINGS := $(MODEL_LEGAL:%=slot_ring_w%) slot_ring_w$(MODEL_WIDE)
MODEL_MIXED := slot_ring_mixed slot_ring_narrow
MODEL_SET_slot_ring_mixed := WIDTH:8 NARROW:8 TILES:2
MODEL_SET_slot_ring_narrow := WIDTH:2 NARROW:2 TILES:4

# slot_ring_tile_gap runs three tiles, 8 or 1 wide, so that a one-column
# tile of one or two rows leaves rows of the tile before it running on units
# that the next tile's first row does not follow.
MODEL_MIXED += slot_ring_tile_gap
MODEL_SET_slot_ring_tile_gap := WIDTH:8 NARROW:1 TILES:3

# Slot ring run expected to fail an assertion
# slot_ring_hold_off publishes a column-0 set into a full slot.
MODEL_FAULT_RINGS := slot_ring_hold_off
MODEL_SET_slot_ring_hold_off := WIDTH:8 NARROW:8 TILES:2 HOLD_PUBLISH:false
MODEL_EXPECT_slot_ring_hold_off := publish of a column-0 set waits for its slot
# slot_ring_previous_only lets a first row trail the row before it alone.
MODEL_FAULT_RINGS += slot_ring_previous_only
MODEL_SET_slot_ring_previous_only := WIDTH:8 NARROW:1 TILES:3 TRAIL_EARLIER_ROWS:false
MODEL_EXPECT_slot_ring_previous_only := above context

# Runs expected to fail
# Each fault run of the update pipeline turns off the switches listed for it
# and must then return a stale word. req_first forwards from req ahead of
# pending, which shows only once the drain may also fire on a coalescing edge.
MODEL_DEADLOCK_RUN := slot_ring_w$(MODEL_WIDE)
MODEL_DEADLOCK_LOG := $(MODEL_OUT)/$(MODEL_DEADLOCK_RUN).log
MODEL_FAULTS := req_first skip_unheld busy_drain no_bypass pending_bypass \
  no_pending_forward no_request_forward
MODEL_OFF_req_first := PENDING_FIRST DRAIN_WAITS_FOR_WRITE
MODEL_OFF_skip_unheld := SKIP_NEEDS_HELD
MODEL_OFF_busy_drain := DRAIN_WAITS_FOR_OPS
MODEL_OFF_no_bypass := HELD_BYPASS
MODEL_OFF_pending_bypass := BYPASS_FROM_ADAPT
MODEL_OFF_no_pending_forward := FORWARD_PENDING
MODEL_OFF_no_request_forward := FORWARD_REQUEST
MODEL_STALE_RUNS := $(MODEL_FAULTS:%=update_pipe_%)

MODEL_CLEAN := $(MODEL_LEGAL:%=slot_ring_w%) $(MODEL_MIXED) update_pipe
MODEL_RUNS := $(MODEL_CLEAN) $(MODEL_DEADLOCK_RUN) $(MODEL_STALE_RUNS) \
  $(MODEL_FAULT_RINGS)

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_OUT)/%)
	@rm -f $(MODEL_OUT)/failed.txt
	@for run in $(MODEL_CLEAN); do \
	  echo "model: checking $$run"; \
	  if ! $(MODEL_OUT)/$$run > $(MODEL_OUT)/$$run.log 2>&1; then \
	    grep -E 'Assertion failed|deadlock|Invariant' $(MODEL_OUT)/$$run.log | head -n 3; \
	    echo "model: $$run FAILED, see $(MODEL_OUT)/$$run.log"; \
	    echo $$run >> $(MODEL_OUT)/failed.txt; \
	    continue; \
	  fi; \
	  grep -E 'cover|states, [0-9]+ rules fired' $(MODEL_OUT)/$$run.log; \
	done
	@echo "model: checking $(MODEL_DEADLOCK_RUN), which must deadlock"
	@if $(MODEL_OUT)/$(MODEL_DEADLOCK_RUN) > $(MODEL_DEADLOCK_LOG) 2>&1; then \
	  echo "model: $(MODEL_DEADLOCK_RUN) found no deadlock"; exit 1; \
	fi
	@grep -qx '[[:space:]]*deadlock' $(MODEL_DEADLOCK_LOG) || \
	  { echo "model: $(MODEL_DEADLOCK_RUN) failed otherwise"; exit 1; }
	@echo "model: deadlock found, trace in $(MODEL_DEADLOCK_LOG)"
	@for run in $(MODEL_STALE_RUNS); do \
	  echo "model: checking $$run, which must return a stale word"; \
	  if $(MODEL_OUT)/$$run > $(MODEL_OUT)/$$run.log 2>&1; then \
	    echo "model: $$run found no stale word"; exit 1; \
	  fi; \
	  grep -q 'Assertion failed: .*stale' $(MODEL_OUT)/$$run.log || \
	    { echo "model: $$run failed otherwise"; exit 1; }; \
	  echo "model: stale word found, trace in $(MODEL_OUT)/$$run.log"; \
	done
	@$(foreach run,$(MODEL_FAULT_RINGS), \
	  echo "model: checking $(run), which must fail: $(MODEL_EXPECT_$(run))"; \
	  if $(MODEL_OUT)/$(run) > $(MODEL_OUT)/$(run).log 2>&1; then \
	    echo "model: $(run) found no fault"; exit 1; \
	  fi; \
	  grep -q 'Assertion failed: .*$(MODEL_EXPECT_$(run))' \
	    $(MODEL_OUT)/$(run).log || \
	    { echo "model: $(run) failed otherwise"; exit 1; }; \
	  grep 'Assertion failed' $(MODEL_OUT)/$(run).log; \
	  echo "model: fault found, trace in $(MODEL_OUT)/$(run).log";)
	@if [ -s $(MODEL_OUT)/failed.txt ]; then \
	  echo "model: FAILED runs: $$(tr '\n' ' ' < $(MODEL_OUT)/failed.txt)"; exit 1; \
	fi
	@echo "model: all runs as expected"

$(MODEL_OUT):
	mkdir -p $@

# Set the tile width
$(MODEL_RINGS:%=$(MODEL_OUT)/%.m): $(MODEL_OUT)/slot_ring_w%.m: \
    $(MODEL_DIR)/slot_ring.m | $(MODEL_OUT)
	sed -e 's/^  WIDTH : [0-9]*;/  WIDTH : $*;/' \
	  -e 's/^  NARROW : [0-9]*;/  NARROW : 0;/' $< > $@
	grep -q '^  WIDTH : $*;' $@ && grep -q '^  NARROW : 0;' $@

# Set the constants of the other slot ring runs
MODEL_CONST = $(subst :, : ,$(set))
MODEL_SET = $(foreach set,$(MODEL_SET_$*), \
  -e 's/^  $(word 1,$(MODEL_CONST)) : [a-z0-9]*;/  $(MODEL_CONST);/')
MODEL_SET_CHECK = $(foreach set,$(MODEL_SET_$*), \
  grep -q '^  $(MODEL_CONST);' $@ &&) true
$(MODEL_MIXED:%=$(MODEL_OUT)/%.m) $(MODEL_FAULT_RINGS:%=$(MODEL_OUT)/%.m): \
    $(MODEL_OUT)/%.m: $(MODEL_DIR)/slot_ring.m | $(MODEL_OUT)
	sed $(MODEL_SET) $< > $@
	$(MODEL_SET_CHECK)

# Turn off the switches of each fault run
MODEL_SWITCH_OFF = $(foreach switch,$(MODEL_OFF_$*), \
  -e 's/^  $(switch) : true;/  $(switch) : false;/')
MODEL_SWITCH_CHECK = $(foreach switch,$(MODEL_OFF_$*), \
  grep -q '^  $(switch) : false;' $@ &&) true
$(MODEL_STALE_RUNS:%=$(MODEL_OUT)/%.m): $(MODEL_OUT)/update_pipe_%.m: \
    $(MODEL_DIR)/update_pipe.m | $(MODEL_OUT)
	sed $(MODEL_SWITCH_OFF) $< > $@
	$(MODEL_SWITCH_CHECK)

$(MODEL_OUT)/update_pipe.m: $(MODEL_DIR)/update_pipe.m | $(MODEL_OUT)
	cp $< $@

# Generate the verifiers
# Runs that must fail use one thread, so that the trace is a shortest one.
MODEL_THREADS = 4
MODEL_TRACE = diff
MODEL_DEADLOCK = stuck
$(MODEL_OUT)/update_pipe.c: MODEL_DEADLOCK = off
$(MODEL_STALE_RUNS:%=$(MODEL_OUT)/%.c): MODEL_DEADLOCK = off
MODEL_MUST_FAIL := $(MODEL_DEADLOCK_RUN) $(MODEL_STALE_RUNS) \
  $(MODEL_FAULT_RINGS)
$(MODEL_MUST_FAIL:%=$(MODEL_OUT)/%.c): MODEL_THREADS = 1
$(MODEL_MUST_FAIL:%=$(MODEL_OUT)/%.c): MODEL_TRACE = full

$(MODEL_RUNS:%=$(MODEL_OUT)/%.c): $(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --quiet --threads $(MODEL_THREADS) \
	  --deadlock-detection $(MODEL_DEADLOCK) \
	  --counterexample-trace $(MODEL_TRACE) --output $@ $<

$(MODEL_RUNS:%=$(MODEL_OUT)/%): $(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread
