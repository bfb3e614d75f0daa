# Hand-off set of the hard macro

HANDOFF ?= $(dir $(FLOW))handoff
HANDOFF_CHECK ?= $(dir $(FLOW))check_handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mds_$(mode)_$(corner).sdc))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mds_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mds_$(corner).lib $(HANDOFF)/mds_$(corner)_early.lib)
HANDOFF_FILES := $(HANDOFF)/mds.gds $(HANDOFF)/mds.lef $(HANDOFF)/mds.v $(HANDOFF)/mds_pg.v \
	$(HANDOFF_MODELS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF)/mds_pins.csv $(HANDOFF)/cells/approved.txt

.PHONY: handoff check-handoff check-handoff-fault check-handoff-sdc check-handoff-sdc-fault check-handoff-models

handoff: $(HANDOFF)/MANIFEST

# Manifest with the commit and a checksum of each file
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest.sh
	scripts/handoff_manifest.sh $(HANDOFF) $(HANDOFF_FILES)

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
$(foreach corner,$(HANDOFF_CORNERS),$(VIEW_DIR)/mds_$(corner).lib): flow/port_arcs.tcl flow/model_drivers.tcl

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

# Sequential cells with the clock gates' open-gate condition dropped, as sign-off times them
HANDOFF_SEQ_LIBS := $(patsubst $(FLOW)/lib/%,$(VIEW_DIR)/lib/%,$(foreach lib,$(LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))))
$(VIEW_DIR)/lib/%.lib: $(FLOW)/lib/%.lib flow/handoff_libs.tcl
	@tclsh flow/handoff_libs.tcl $< $@

# Constraints of each mode and corner, with the budgets resolved on the final tree
$(HANDOFF)/mds_func_%.sdc: $(FLOW)/final.odb $(HANDOFF)/mds_%.spef flow/handoff_sdc.tcl flow/port_arcs.tcl constraints/mds_func.sdc $(LIBS) $(HANDOFF_SEQ_LIBS)
	$(call run_step,handoff_sdc_func_$*,HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_THREADS=$(HANDOFF_THREADS) $(OPENROAD) flow/handoff_sdc.tcl)
	@grep -h '^handoff:' $(LOGS)/handoff_sdc_func_$*.log

$(HANDOFF)/mds_shift_%.sdc: $(FLOW)/final.odb $(HANDOFF)/mds_%.spef flow/handoff_sdc.tcl flow/port_arcs.tcl constraints/mds_shift.sdc $(LIBS) $(HANDOFF_SEQ_LIBS)
	$(call run_step,handoff_sdc_shift_$*,HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_THREADS=$(HANDOFF_THREADS) $(OPENROAD) flow/handoff_sdc.tcl)
	@grep -h '^handoff:' $(LOGS)/handoff_sdc_shift_$*.log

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
	  CHECK_CORNER=$$corner CHECK_VIEWS_DIR=$(HANDOFF) CHECK_WORK_DIR=$(HANDOFF_CHECK) CHECK_THREADS=$(HANDOFF_THREADS) \
	    $(OPENROAD) scripts/check_view_timing.tcl || status=1; \
	done; \
	exit $$status

# The timing check must fail on a copy with one port's arcs removed
HANDOFF_FAULT := $(dir $(FLOW))check_handoff_fault
HANDOFF_FAULT_PORT := fctx_valid
check-handoff-fault: handoff
	FAULT_SOURCE=$(HANDOFF) FAULT_TARGET=$(HANDOFF_FAULT) FAULT_PORT=$(HANDOFF_FAULT_PORT) tclsh tests/faults/views_drop_arcs.tcl
	@if CHECK_CORNER=SS CHECK_VIEWS_DIR=$(HANDOFF_FAULT) CHECK_SPEF=$(HANDOFF)/mds_SS.spef CHECK_WORK_DIR=$(HANDOFF_FAULT) CHECK_THREADS=$(HANDOFF_THREADS) \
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

# Read-back of the hand-off against the sign-off command's timing report
# Each mode and corner is timed in an OpenSTA session of its own. SIGNOFF_OUT
# names the report's folder.
HANDOFF_STA := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_sessions = @mkdir -p $(HANDOFF_CHECK); status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_HANDOFF_DIR=$(HANDOFF) CHECK_SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    CHECK_WORK_DIR=$(HANDOFF_CHECK) $(HANDOFF_STA) $(1) || status=1; \
	done; done; exit $$status

# The constraints alone, with the netlist and parasitics, against sign-off's port slacks
check-handoff-sdc: $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF)/mds.v $(LIBS) $(HANDOFF_SEQ_LIBS)
	$(call handoff_sessions,scripts/check_handoff_sdc.tcl)

# The models in a wrapper, with the constraints' budgets, against sign-off's port slacks
check-handoff-models: $(HANDOFF_SDC) $(HANDOFF_MODELS) $(HANDOFF)/mds_pins.csv $(LIBS) $(HANDOFF_SEQ_LIBS)
	$(call handoff_sessions,scripts/check_handoff_models.tcl)

# The constraints check must fail on a copy with one budget moved
HANDOFF_SDC_FAULT ?= $(dir $(FLOW))check_handoff_sdc_fault
HANDOFF_SDC_FAULT_PORTS := fctx_*
check-handoff-sdc-fault: $(HANDOFF)/mds_func_SS.sdc $(HANDOFF)/mds_SS.spef $(HANDOFF)/mds.v $(LIBS) $(HANDOFF_SEQ_LIBS)
	FAULT_SOURCE=$(HANDOFF)/mds_func_SS.sdc FAULT_TARGET=$(HANDOFF_SDC_FAULT)/mds_func_SS.sdc FAULT_PORTS='$(HANDOFF_SDC_FAULT_PORTS)' \
	  tclsh tests/faults/handoff_sdc_budget.tcl
	@if CHECK_MODE=func CHECK_CORNER=SS CHECK_HANDOFF_DIR=$(HANDOFF) CHECK_SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    CHECK_WORK_DIR=$(HANDOFF_SDC_FAULT) CHECK_SDC=$(HANDOFF_SDC_FAULT)/mds_func_SS.sdc $(HANDOFF_STA) scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC_FAULT)/check.log 2>&1; then \
	  grep '^check-handoff:' $(HANDOFF_SDC_FAULT)/check.log; \
	  echo "check-handoff: the faulty constraints passed"; exit 1; \
	elif grep '^check-handoff: FAIL' $(HANDOFF_SDC_FAULT)/check.log | grep -q ' $(subst *,,$(HANDOFF_SDC_FAULT_PORTS))'; then \
	  grep '^check-handoff: FAIL' $(HANDOFF_SDC_FAULT)/check.log | head -5; \
	  echo "check-handoff: the faulty constraints fail as they must"; \
	else \
	  tail -20 $(HANDOFF_SDC_FAULT)/check.log; \
	  echo "check-handoff: the faulty constraints failed, but not on $(HANDOFF_SDC_FAULT_PORTS)"; exit 1; \
	fi
