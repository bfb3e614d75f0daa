# Release 1.2 ECO: patched sources, the ECO on release 1.1's database, and its checks

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_LOGS := $(ECO_FLOW)/logs
ECO_PATCHES := eco/slot_full_rtl.patch eco/slot_full_tb.patch
ECO_SIGNOFF_OUT := build/signoff/mds_eco
ECO_OWN_OUT := build/own_checks_eco

# Make on the ECO's database through the frozen rules
# The frozen rule for eco.odb would rebuild it from a routed database that the
# ECO's folder does not have, so make takes eco.odb as old and never remakes it.
# The later files keep their dates, so the views and the hand-off set follow the
# ECO's final database.
ECO_MAKE = $(MAKE) --no-print-directory FLOW=$(ECO_FLOW) -o $(ECO_FLOW)/eco.odb

# Run an ECO step into its log, as run_step does for the flow
define run_eco_step
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1)"
	@start=$$(date +%s); $(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -40 $(ECO_LOGS)/$(1).log; echo "eco: $(1) failed, log in $(ECO_LOGS)/$(1).log"; exit 1; }; \
	  grep -hE '^(eco|eco route|synth|finish|gds|picture|clock wires):' $(ECO_LOGS)/$(1).log || true; \
	  echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: eco-copy eco-synth eco-route eco-gds eco-bench eco-four-state eco-unit-checks eco-check-lef eco-check-lef-fault \
	eco-check-clock-wires eco-check-clock-wires-fault eco-views eco-own-checks eco-signoff

# The ECO's own rules stay out of a make run on its database, where the
# frozen stage rules see FLOW as the ECO's folder
ifneq ($(FLOW),$(ECO_FLOW))

# Patched copy of the sources, and a design file for sign-off that points into it
eco-copy: $(ECO)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json $(RTL) $(wildcard tb/*.sv tb/*.sh tb/models/*.sv) flow/synth.tcl flow/platform.tcl
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb flow $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@echo "eco: $(ECO_SRC) holds the sources with $(ECO_PATCHES)"

$(ECO)/design.json: $(ECO_SRC)/design.json
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + path for path in design["files"]]; \
	  design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(ECO_SRC) $@

# Synthesis of the copy with the frozen script, the equivalence reference
eco-synth: $(ECO_FLOW)/synth/mds.v

$(ECO_FLOW)/synth/mds.v: $(ECO_SRC)/design.json $(FLOW)/cells/dont_use.txt $(LIBS)
	@mkdir -p $(ECO_FLOW)
	ln -sfn $(abspath $(FLOW))/cells $(ECO_FLOW)/cells
	ln -sfn $(abspath $(FLOW))/lib $(ECO_FLOW)/lib
	$(call run_eco_step,synth,(cd $(ECO_SRC) && FLOW_DIR=$(abspath $(ECO_FLOW)) yosys -c flow/synth.tcl))

# The change on release 1.1's final database, then its route
$(ECO_FLOW)/eco_placed.odb: $(FLOW)/final.odb eco/slot_full.tcl
	@mkdir -p $(ECO_FLOW)
	ln -sfn $(abspath $(FLOW))/cells $(ECO_FLOW)/cells
	ln -sfn $(abspath $(FLOW))/lib $(ECO_FLOW)/lib
	$(call run_eco_step,eco_edit,FLOW_DIR=$(ECO_FLOW) ECO_START_DIR=$(FLOW) $(OPENROAD) eco/slot_full.tcl)

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco_placed.odb eco/slot_full_route.tcl
	$(call run_eco_step,eco_route,FLOW_DIR=$(ECO_FLOW) $(OPENROAD) eco/slot_full_route.tcl)

# Fill, final database, netlist and parasitics with the frozen finish stage
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/eco.odb flow/finish.tcl
	$(call run_eco_step,finish,FLOW_DIR=$(ECO_FLOW) $(OPENROAD) flow/finish.tcl)

$(ECO_FLOW)/final.spef: $(ECO_FLOW)/final.odb ;

eco-route: $(ECO_FLOW)/final.odb $(ECO_FLOW)/new_paths.txt

# Timing of the new paths on the final parasitics
$(ECO_FLOW)/new_paths.txt: $(ECO_FLOW)/final.odb eco/report_new_paths.tcl
	$(call run_eco_step,new_paths,FLOW_DIR=$(ECO_FLOW) $(OPENROAD) eco/report_new_paths.tcl)
	grep '^eco:' $(ECO_LOGS)/new_paths.log > $@

# GDS and pictures
$(ECO_FLOW)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(ECO_FLOW)

eco-gds: $(ECO_FLOW)/final.gds $(ECO_FLOW)/new_paths.txt

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb $(ECO_FLOW)/klayout.lyt flow/stream_gds.py
	$(call run_eco_step,gds,$(PYTHON_EXE) flow/stream_gds.py $(ECO_FLOW)/klayout.lyt $(ECO_FLOW)/final.def $@ $(CELL_GDS))
	$(call run_eco_step,picture,$(PYTHON_EXE) flow/layout_picture.py $@ $(ASAP7)/KLayout/asap7.lyp runs/routed_eco.png)
	$(call run_eco_step,picture_small,$(PYTHON_EXE) flow/layout_picture.py $@ $(ASAP7)/KLayout/asap7.lyp runs/routed_eco_small.png 480)

# Testbench, four-state and unit checks of the patched copy
eco-bench: $(ECO)/design.json
	signoff run signoff/mds_eco.toml --only lock,design,bench -j 4 --out build/signoff/eco-bench

eco-four-state: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && tb/four_state.sh rtl $(abspath $(ECO))/four_state

eco-unit-checks: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && tb/unit_checks.sh rtl $(abspath $(ECO))/unit_checks

# The abstract must equal release 1.1's
eco-check-lef: $(ECO_FLOW)/final.odb
	$(ECO_MAKE) $(ECO_FLOW)/views/mds.lef
	@if diff -q $(FLOW)/views/mds.lef $(ECO_FLOW)/views/mds.lef; then \
	  echo "eco-check-lef: PASS, the abstract equals release 1.1's"; \
	else \
	  echo "eco-check-lef: FAIL, the abstract differs from release 1.1's"; exit 1; \
	fi

# The comparison must fail on a copy of the abstract with one pin moved
eco-check-lef-fault: $(ECO_FLOW)/final.odb
	$(ECO_MAKE) $(ECO_FLOW)/views/mds.lef
	@mkdir -p $(ECO)/check_lef_fault
	python3 tests/faults/lef_move_pin.py $(ECO_FLOW)/views/mds.lef $(ECO)/check_lef_fault/mds.lef
	@if diff -q $(FLOW)/views/mds.lef $(ECO)/check_lef_fault/mds.lef; then \
	  echo "eco-check-lef: the faulty abstract passed"; exit 1; \
	else \
	  echo "eco-check-lef: the faulty abstract fails as it must"; \
	fi

# The clock nets must keep release 1.1's wires
eco-check-clock-wires: $(ECO_FLOW)/final.odb
	python3 scripts/compare_clock_wires.py $(FLOW)/final.def $(ECO_FLOW)/final.def

# The comparison must fail on a copy with one clock wire moved
eco-check-clock-wires-fault: $(ECO_FLOW)/final.odb
	@mkdir -p $(ECO)/clock_wires_fault
	python3 tests/faults/def_move_clock_wire.py $(ECO_FLOW)/final.def $(ECO)/clock_wires_fault/final.def
	@if python3 scripts/compare_clock_wires.py $(FLOW)/final.def $(ECO)/clock_wires_fault/final.def; then \
	  echo "eco-check-clock-wires: the faulty copy passed"; exit 1; \
	else \
	  echo "eco-check-clock-wires: the faulty copy fails as it must"; \
	fi

# Hand-off views and set of the ECO'd block
eco-views: $(ECO_FLOW)/final.gds
	$(ECO_MAKE) -j 3 VIEW_THREADS=4 HANDOFF_THREADS=4 views handoff

endif
