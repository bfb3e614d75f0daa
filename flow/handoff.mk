# Hand-off set of the hard macro

HANDOFF ?= $(dir $(FLOW))handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS ?= 4
HANDOFF_FILES := $(HANDOFF)/mds.gds $(HANDOFF)/mds.lef $(HANDOFF)/mds.v $(HANDOFF)/mds_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mds_$(corner).lib $(HANDOFF)/mds_$(corner)_early.lib $(HANDOFF)/mds_$(corner).spef) \
	$(HANDOFF)/mds_func.sdc $(HANDOFF)/mds_shift.sdc $(HANDOFF)/mds_pins.csv $(HANDOFF)/cells/approved.txt

.PHONY: handoff check-handoff check-handoff-fault

handoff: $(HANDOFF)/MANIFEST

# Manifest with the commit and a checksum of each file
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest.sh
	scripts/handoff_manifest.sh $(HANDOFF)

# Layout, abstract and netlist
$(HANDOFF)/mds.gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mds.lef: $(VIEW_DIR)/mds.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mds.v: $(FLOW)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mds_pg.v: $(FLOW)/final_pg.v
	@mkdir -p $(@D)
	cp $< $@

# Timing models, late and early, from one session per corner
$(foreach corner,$(HANDOFF_CORNERS),$(VIEW_DIR)/mds_$(corner).lib): flow/port_arcs.tcl

$(HANDOFF)/mds_%.lib: $(VIEW_DIR)/mds_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mds_%_early.lib: $(VIEW_DIR)/mds_%.lib
	@mkdir -p $(@D)
	cp $(VIEW_DIR)/mds_$*_early.lib $@

# Parasitics of each corner, extracted again from the final database
$(HANDOFF)/mds_%.spef: $(FLOW)/final.odb flow/handoff.tcl
	$(call run_step,handoff_spef_$*,HANDOFF_STEP=spef HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_THREADS=$(HANDOFF_THREADS) $(OPENROAD) flow/handoff.tcl)
	@grep -h '^handoff:' $(LOGS)/handoff_spef_$*.log

# Constraints of both modes
$(HANDOFF)/mds_%.sdc: constraints/mds_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Pin table from the final database
$(HANDOFF)/mds_pins.csv: $(FLOW)/final.odb flow/handoff.tcl constraints/mds_func.sdc signoff/mds.limits.toml $(LIBS)
	$(call run_step,handoff_pins,HANDOFF_STEP=pins HANDOFF_DIR=$(HANDOFF) HANDOFF_THREADS=$(HANDOFF_THREADS) $(OPENROAD) flow/handoff.tcl)
	@grep -h '^handoff:' $(LOGS)/handoff_pins.log

# Approved cell list
$(HANDOFF)/cells/approved.txt: $(FLOW)/cells/dont_use.txt
	@mkdir -p $(@D)
	cp $(FLOW)/cells/* $(@D)/

# Read the hand-off back, and time each model against the flat block
# Each corner is timed in a session of its own.
check-handoff: handoff
	@status=0; \
	CHECK_VIEWS_DIR=$(HANDOFF) $(OPENROAD) scripts/check_views.tcl || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_VIEWS_DIR=$(HANDOFF) CHECK_THREADS=$(HANDOFF_THREADS) $(OPENROAD) scripts/check_view_timing.tcl || status=1; \
	done; \
	exit $$status

# The timing check must fail on a copy with one port's arcs removed
HANDOFF_FAULT := $(dir $(FLOW))check_handoff_fault
HANDOFF_FAULT_PORT := fctx_valid
check-handoff-fault: handoff
	FAULT_SOURCE=$(HANDOFF) FAULT_TARGET=$(HANDOFF_FAULT) FAULT_PORT=$(HANDOFF_FAULT_PORT) tclsh tests/faults/views_drop_arcs.tcl
	@if CHECK_CORNER=SS CHECK_VIEWS_DIR=$(HANDOFF_FAULT) CHECK_SPEF=$(HANDOFF)/mds_SS.spef CHECK_THREADS=$(HANDOFF_THREADS) \
	    $(OPENROAD) scripts/check_view_timing.tcl > $(HANDOFF_FAULT)/check.log 2>&1; then \
	  grep '^views:' $(HANDOFF_FAULT)/check.log; \
	  echo "check-handoff: the faulty copy passed"; exit 1; \
	elif grep '^views: FAIL' $(HANDOFF_FAULT)/check.log | grep -qF '$(HANDOFF_FAULT_PORT) '; then \
	  grep '^views: FAIL' $(HANDOFF_FAULT)/check.log; \
	  echo "check-handoff: the faulty copy fails as it must"; \
	else \
	  tail -20 $(HANDOFF_FAULT)/check.log; \
	  echo "check-handoff: the faulty copy failed, but not on $(HANDOFF_FAULT_PORT)"; exit 1; \
	fi
