# Psephite-MDS build

FLOW := build/flow
LOGS = $(FLOW)/logs
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OPENROAD := openroad -no_init -exit
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# abc writes its scratch files to TMPDIR
export TMPDIR := /tmp
export FLOW_DIR = $(FLOW)
PLACE_TIMING_DRIVEN ?= 1
export PLACE_TIMING_DRIVEN

# Run a flow step into its log, show its summary lines and time, and the log's end if it fails
define run_step
	@mkdir -p $(LOGS)
	@echo "flow: $(1)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; echo "flow: $(1) failed, log in $(LOGS)/$(1).log"; exit 1; }; \
	  grep -hE '^(cells|synth|floorplan|scan|pdn|placed|constraints|bumps):' $(LOGS)/$(1).log; \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: cells synth floorplan pdn power-sources place ci-flow check-flow flow-picture clean-flow

# Liberty views unpacked for the tools
LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF, \
	$(FLOW)/lib/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
	$(FLOW)/lib/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
	$(FLOW)/lib/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
	$(FLOW)/lib/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
	$(FLOW)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLOW)/lib/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(@D)
	@zcat $< > $@

$(FLOW)/lib/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(@D)
	@cp $< $@

# Approved cell list
cells: $(FLOW)/cells/dont_use.txt

$(FLOW)/cells/dont_use.txt: flow/cells.tcl
	$(call run_step,cells,tclsh flow/cells.tcl $(FLOW)/cells)

# Sources with the changes in eco/ applied
include eco/sources.mk

# Synthesis of the patched copy
synth: $(FLOW)/synth/mds.v

$(FLOW)/synth/mds.v: $(ECO_SRC)/design.json $(FLOW)/cells/dont_use.txt $(LIBS)
	$(call run_step,synth,(cd $(ECO_SRC) && FLOW_DIR=$(abspath $(FLOW)) yosys -c flow/synth.tcl))

# Floorplan, scan flops and power grid
floorplan: $(FLOW)/floorplan.odb

$(FLOW)/floorplan.odb: $(FLOW)/synth/mds.v flow/floorplan.tcl flow/pin_order.tcl constraints/mds_func.sdc constraints/mds_flow.sdc
	$(call run_step,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW)/scan.odb: $(FLOW)/floorplan.odb flow/scan_swap.tcl
	$(call run_step,scan_swap,$(OPENROAD) flow/scan_swap.tcl)

pdn: $(FLOW)/pdn.odb

$(FLOW)/pdn.odb: $(FLOW)/scan.odb flow/pdn.tcl
	$(call run_step,pdn,$(OPENROAD) flow/pdn.tcl)

# Sign-off supply sources under the bumps, committed with the configuration
power-sources: $(FLOW)/pdn.odb
	$(call run_step,bumps,$(OPENROAD) flow/bumps.tcl)

# Placement and scan chains
$(FLOW)/global.odb: $(FLOW)/pdn.odb flow/place_global.tcl
	$(call run_step,place_global,$(OPENROAD) flow/place_global.tcl)

$(FLOW)/stitched.odb: $(FLOW)/global.odb flow/scan_stitch.tcl
	$(call run_step,scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

place: $(FLOW)/placed.odb

$(FLOW)/placed.odb: $(FLOW)/stitched.odb flow/place_detail.tcl
	$(call run_step,place_detail,$(OPENROAD) flow/place_detail.tcl)

# Floorplan and scan targets on a placed database
check-flow: $(FLOW)/stitched.odb
	CHECK_DATABASE=$(FLOW)/stitched.odb $(OPENROAD) flow/check_floorplan.tcl

# The flow's share of CI, in a folder of its own and with global placement for
# wirelength: through scan stitching, the floorplan and scan targets, then the early
# sign-off of the constraints and taps
CI_FLOW := build/ci
ci-flow:
	$(MAKE) FLOW=$(CI_FLOW) PLACE_TIMING_DRIVEN=0 $(CI_FLOW)/stitched.odb
	CHECK_DATABASE=$(CI_FLOW)/stitched.odb FLOW_DIR=$(CI_FLOW) $(OPENROAD) flow/check_floorplan.tcl
	signoff run signoff/mds.toml --early $(CI_FLOW)/stitched.odb --out build/signoff/mds.early

# Picture of the placed design
flow-picture: $(FLOW)/placed.odb
	$(call run_step,picture_def,$(OPENROAD) flow/write_def.tcl)
	$(PYTHON_EXE) flow/picture.py $(FLOW)/placed.def runs/placed.png

clean-flow:
	rm -rf $(FLOW)

# Protocol models, scan shift, and the stages after placement
include model/murphi/model.mk
include tests/scan/scan.mk
-include flow/route.mk
-include flow/handoff.mk

# Scan-enable slack on the flow's constraints, which no sign-off mode times
.PHONY: report-scan-enable
report-scan-enable: $(FLOW)/final.odb $(HANDOFF)/mds_SS.spef $(HANDOFF)/mds_FF.spef
	@for corner in SS FF; do \
	  SCAN_CORNER=$$corner SCAN_SPEF=$(HANDOFF)/mds_$$corner.spef $(OPENROAD) scripts/report_scan_enable.tcl > $(LOGS)/scan_enable_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/scan_enable_$$corner.log; exit 1; }; \
	  grep '^scan enable:' $(LOGS)/scan_enable_$$corner.log; \
	done

# Approved cells and SLVT share on a placed database
CHECK_CELLS_DATABASE ?= $(FLOW)/placed.odb
.PHONY: check-cells check-cells-fault ci ci-function
check-cells: $(CHECK_CELLS_DATABASE) $(FLOW)/cells/dont_use.txt
	CHECK_DATABASE=$(CHECK_CELLS_DATABASE) CHECK_CELL_LISTS=$(FLOW)/cells $(OPENROAD) scripts/check_cells.tcl

# The check must fail on a copy with one banned inverter
check-cells-fault: $(CHECK_CELLS_DATABASE) $(FLOW)/cells/dont_use.txt
	@mkdir -p build/check_cells_fault
	FAULT_SOURCE=$(CHECK_CELLS_DATABASE) FAULT_TARGET=build/check_cells_fault/banned.odb $(OPENROAD) tests/faults/banned_cell.tcl
	@if CHECK_DATABASE=build/check_cells_fault/banned.odb CHECK_CELL_LISTS=$(FLOW)/cells $(OPENROAD) scripts/check_cells.tcl; then \
	  echo "check-cells: the faulty copy passed"; exit 1; \
	else \
	  echo "check-cells: the faulty copy fails as it must"; \
	fi

# Cell count by class and unit, and where the hold buffers sit
COUNT_DATABASE ?= $(FLOW)/final.odb
COUNT_FAULT_DATABASE ?= $(FLOW)/placed.odb
COUNT_FAULT_DIR ?= build/count_cells_fault
.PHONY: count-cells count-cells-fault
count-cells: $(COUNT_DATABASE) $(FLOW)/cells/dont_use.txt $(LIBS)
	CHECK_DATABASE=$(COUNT_DATABASE) $(OPENROAD) scripts/count_cells.tcl

# The count must fail on a copy with one instance of a master outside every class
count-cells-fault: $(COUNT_FAULT_DATABASE) $(FLOW)/cells/dont_use.txt $(LIBS)
	@mkdir -p $(COUNT_FAULT_DIR)
	FAULT_SOURCE=$(COUNT_FAULT_DATABASE) FAULT_TARGET=$(COUNT_FAULT_DIR)/unclassified.odb $(OPENROAD) tests/faults/count_cells_unclassified.tcl
	@if CHECK_DATABASE=$(COUNT_FAULT_DIR)/unclassified.odb $(OPENROAD) scripts/count_cells.tcl; then \
	  echo "count-cells: the faulty copy passed"; exit 1; \
	else \
	  echo "count-cells: the faulty copy fails as it must"; \
	fi

# Sign-off's function checks at every landing
ci-function: $(ECO)/design.json
	signoff run signoff/mds.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# Everything that CI runs, with a count of passed and failed steps at the end
CI_STEPS := ci-function eco-four-state eco-unit-checks ci-flow ci-cells
ci-cells:
	$(MAKE) check-cells FLOW=$(CI_FLOW) CHECK_CELLS_DATABASE=$(CI_FLOW)/stitched.odb

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full sign-off from the sources: the stages to GDS, the hand-off set, the
# sign-off command in both modes at SS, TT and FF, and the own scripts on the
# final database. It takes hours.
# The hand-off views are written three corners at a time, and the own checks run
# beside the sign-off command, each with its log under build/own_checks. The
# checks in OWN_CHECKS_AFTER read the command's timing report, so they start
# when it has ended.
SIGNOFF_OUT := build/signoff/mds
OWN_OUT := build/own_checks
OWN_CHECKS := eco-four-state eco-unit-checks scan-shift check-flow check-cells count-cells check-clocks check-views \
	check-handoff check-handoff-fault check-handoff-sdc check-handoff-sdc-fault check-handoff-models
OWN_CHECKS_AFTER := check-handoff-sdc check-handoff-sdc-fault check-handoff-models
OWN_CHECK_FILES := SCAN_DATABASE=$(FLOW)/final.odb CHECK_CELLS_DATABASE=$(FLOW)/final.odb COUNT_DATABASE=$(FLOW)/final.odb \
	SIGNOFF_OUT=$(SIGNOFF_OUT)

.PHONY: signoff
signoff: $(FLOW)/final.gds $(ECO)/design.json
	$(MAKE) --no-print-directory -j 3 VIEW_THREADS=4 HANDOFF_THREADS=4 views handoff
	@rm -rf $(OWN_OUT); mkdir -p $(OWN_OUT); \
	run_checks() { \
	  for check in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check $(OWN_CHECK_FILES) > $(OWN_OUT)/$$check.log 2>&1; then result=passed; else result=FAILED; fi; \
	    echo "signoff: $$check $$result in $$(( $$(date +%s) - start )) s"; \
	  done; \
	}; \
	( run_checks $(filter-out $(OWN_CHECKS_AFTER),$(OWN_CHECKS)) > $(OWN_OUT)/beside.txt ) & own=$$!; \
	status=0; \
	signoff run signoff/mds.toml -j 8 --record --out $(SIGNOFF_OUT) | tee $(OWN_OUT)/signoff.log || status=1; \
	grep '^SIGNOFF' $(OWN_OUT)/signoff.log > $(OWN_OUT)/signoff.txt; \
	grep -q '^SIGNOFF PASS' $(OWN_OUT)/signoff.txt || status=1; \
	run_checks $(OWN_CHECKS_AFTER) > $(OWN_OUT)/after.txt; \
	wait $$own; \
	cat $(OWN_OUT)/beside.txt $(OWN_OUT)/after.txt > $(OWN_OUT)/summary.txt; \
	cat $(OWN_OUT)/summary.txt; \
	passed=$$(grep -c ' passed in ' $(OWN_OUT)/summary.txt); \
	failed=$$(( $(words $(OWN_CHECKS)) - passed )); \
	test $$failed -eq 0 || status=1; \
	echo "own checks: $$passed passed, $$failed failed" | tee -a $(OWN_OUT)/summary.txt; \
	python3 scripts/timing_summary.py $(SIGNOFF_OUT) > build/signoff/timing_summary.txt || status=1; \
	cat build/signoff/timing_summary.txt; \
	cat $(OWN_OUT)/signoff.txt; \
	if [ $$status -eq 0 ]; then echo "signoff: passed"; else echo "signoff: FAILED, see the lines above"; fi; \
	exit $$status
