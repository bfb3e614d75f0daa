# Murphi models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT := build/model
MODEL_CC := cc -O2 -mcx16

# Runs of the slot ring
# Tiles of 12 columns deadlock, so that run must fail with a deadlock.
MODEL_LEGAL := 1 2 3 4 5 6 7 8 9 10 11
MODEL_WIDE := 12
MODEL_RINGS := $(MODEL_LEGAL:%=slot_ring_w%) slot_ring_w$(MODEL_WIDE)

# Runs expected to fail
# update_pipe_req_first gives the commit in req priority over the pending
# write in the capture mux, which returns a stale word.
MODEL_DEADLOCK_RUN := slot_ring_w$(MODEL_WIDE)
MODEL_STALE_RUN := update_pipe_req_first
MODEL_DEADLOCK_LOG := $(MODEL_OUT)/$(MODEL_DEADLOCK_RUN).log
MODEL_STALE_LOG := $(MODEL_OUT)/$(MODEL_STALE_RUN).log

MODEL_CLEAN := $(MODEL_LEGAL:%=slot_ring_w%) update_pipe
MODEL_RUNS := $(MODEL_CLEAN) $(MODEL_DEADLOCK_RUN) $(MODEL_STALE_RUN)

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_OUT)/%)
	@for run in $(MODEL_CLEAN); do \
	  echo "model: checking $$run"; \
	  if ! $(MODEL_OUT)/$$run > $(MODEL_OUT)/$$run.log 2>&1; then \
	    tail -n 40 $(MODEL_OUT)/$$run.log; \
	    echo "model: $$run FAILED, see $(MODEL_OUT)/$$run.log"; \
	    exit 1; \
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
	@echo "model: checking $(MODEL_STALE_RUN), which must read a stale word"
	@if $(MODEL_OUT)/$(MODEL_STALE_RUN) > $(MODEL_STALE_LOG) 2>&1; then \
	  echo "model: $(MODEL_STALE_RUN) found no stale word"; exit 1; \
	fi
	@grep -q 'adapt input is stale' $(MODEL_STALE_LOG) || \
	  { echo "model: $(MODEL_STALE_RUN) failed otherwise"; exit 1; }
	@echo "model: stale word found, trace in $(MODEL_STALE_LOG)"
	@echo "model: all runs as expected"

$(MODEL_OUT):
	mkdir -p $@

# Set the tile width
$(MODEL_RINGS:%=$(MODEL_OUT)/%.m): $(MODEL_OUT)/slot_ring_w%.m: \
    $(MODEL_DIR)/slot_ring.m | $(MODEL_OUT)
	sed 's/^  WIDTH : [0-9]*;/  WIDTH : $*;/' $< > $@
	grep -q '^  WIDTH : $*;' $@

# Give req priority in the capture mux
$(MODEL_OUT)/$(MODEL_STALE_RUN).m: $(MODEL_DIR)/update_pipe.m | $(MODEL_OUT)
	sed 's/^  PENDING_FIRST : true;/  PENDING_FIRST : false;/' $< > $@
	grep -q '^  PENDING_FIRST : false;' $@

$(MODEL_OUT)/update_pipe.m: $(MODEL_DIR)/update_pipe.m | $(MODEL_OUT)
	cp $< $@

# Generate the verifiers
# Runs that must fail use one thread, so that the trace is a shortest one.
MODEL_THREADS = 4
MODEL_TRACE = diff
MODEL_DEADLOCK = stuck
$(MODEL_OUT)/update_pipe.c: MODEL_DEADLOCK = off
$(MODEL_OUT)/$(MODEL_STALE_RUN).c: MODEL_DEADLOCK = off
$(MODEL_OUT)/$(MODEL_DEADLOCK_RUN).c $(MODEL_OUT)/$(MODEL_STALE_RUN).c: \
    MODEL_THREADS = 1
$(MODEL_OUT)/$(MODEL_DEADLOCK_RUN).c $(MODEL_OUT)/$(MODEL_STALE_RUN).c: \
    MODEL_TRACE = full

$(MODEL_RUNS:%=$(MODEL_OUT)/%.c): $(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --quiet --threads $(MODEL_THREADS) \
	  --deadlock-detection $(MODEL_DEADLOCK) \
	  --counterexample-trace $(MODEL_TRACE) --output $@ $<

$(MODEL_RUNS:%=$(MODEL_OUT)/%): $(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread
