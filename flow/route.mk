# Clock tree, routing, finish and GDS

ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram_256x128.lef

# Show a stage's own progress lines after its run
route_summary = @grep -hE '^(cts|repaired|global route|routed|eco|finish|gds|picture):' $(LOGS)/$(1).log || true

.PHONY: cts route eco finish gds check-clocks

# Clock tree and the repair that follows it
cts: $(FLOW)/cts_repaired.odb

$(FLOW)/cts.odb: $(FLOW)/placed.odb flow/cts.tcl
	$(call run_step,cts,$(OPENROAD) flow/cts.tcl)
	$(call route_summary,cts)

# Scan chains stitched again in the order of the tree
$(FLOW)/scan_ordered.odb: $(FLOW)/cts.odb flow/scan_order.tcl
	$(call run_step,scan_order,$(OPENROAD) flow/scan_order.tcl)

$(FLOW)/cts_repaired.odb: $(FLOW)/scan_ordered.odb flow/cts_repair.tcl constraints/mds_shift_ports.sdc
	$(call run_step,cts_repair,$(OPENROAD) flow/cts_repair.tcl)
	$(call route_summary,cts_repair)

# Global and detailed routing
route: $(FLOW)/routed.odb

$(FLOW)/global_routed.odb: $(FLOW)/cts_repaired.odb flow/global_route.tcl constraints/mds_shift_ports.sdc
	$(call run_step,global_route,$(OPENROAD) flow/global_route.tcl)
	$(call route_summary,global_route)

$(FLOW)/routed.odb: $(FLOW)/global_routed.odb flow/detail_route.tcl
	$(call run_step,detail_route,$(OPENROAD) flow/detail_route.tcl)
	$(call route_summary,detail_route)

# Repair on the extracted wires, then route the block again
eco: $(FLOW)/eco.odb

$(FLOW)/eco.odb: $(FLOW)/routed.odb flow/eco.tcl constraints/mds_shift_ports.sdc
	$(call run_step,eco,$(OPENROAD) flow/eco.tcl)
	$(call route_summary,eco)

# Fill, final database, netlist and parasitics
finish: $(FLOW)/final.odb

$(FLOW)/final.odb: $(FLOW)/eco.odb flow/finish.tcl
	$(call run_step,finish,$(OPENROAD) flow/finish.tcl)
	$(call route_summary,finish)

# GDS with the platform's layer map, and a picture for runs/
gds: $(FLOW)/final.gds

$(FLOW)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(FLOW)

$(FLOW)/final.gds: $(FLOW)/final.odb $(FLOW)/klayout.lyt flow/stream_gds.py
	$(call run_step,gds,$(PYTHON_EXE) flow/stream_gds.py $(FLOW)/klayout.lyt $(FLOW)/final.def $@ $(CELL_GDS))
	$(call route_summary,gds)
	$(call run_step,picture,$(PYTHON_EXE) flow/layout_picture.py $@ $(ASAP7)/KLayout/asap7.lyp runs/routed.png)
	$(call run_step,picture_small,$(PYTHON_EXE) flow/layout_picture.py $@ $(ASAP7)/KLayout/asap7.lyp runs/routed_small.png 480)
	$(call route_summary,picture)

# Insertion delay and skew of each clock at SS, TT and FF
check-clocks: $(FLOW)/final.odb
	$(OPENROAD) scripts/check_clocks.tcl

# Hand-off views: the abstract and a timing model at SS, TT and FF
# Each view is written by an OpenROAD session of its own. With several corners in
# one session the fast model takes the slow clock-to-output arcs.
VIEW_DIR := $(FLOW)/views
view_summary = @grep -hE '^views:' $(LOGS)/$(1).log || true

.PHONY: views check-views

views: $(VIEW_DIR)/mds.lef $(VIEW_DIR)/mds_SS.lib $(VIEW_DIR)/mds_TT.lib $(VIEW_DIR)/mds_FF.lib

$(VIEW_DIR)/mds.lef: $(FLOW)/final.odb flow/views.tcl
	$(call run_step,views_abstract,VIEW=abstract $(OPENROAD) flow/views.tcl)
	$(call view_summary,views_abstract)

$(VIEW_DIR)/mds_%.lib: $(FLOW)/final.odb $(FLOW)/final.spef flow/views.tcl constraints/mds_func.sdc $(LIBS)
	$(call run_step,views_$*,VIEW=$* $(OPENROAD) flow/views.tcl)
	$(call view_summary,views_$*)

# Read every view back and check the order of the corners
check-views: views
	$(OPENROAD) scripts/check_views.tcl

# The finish stage writes the parasitics with the final database
$(FLOW)/final.spef: $(FLOW)/final.odb ;
