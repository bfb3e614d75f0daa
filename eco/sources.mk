# Patched sources: the frozen RTL and testbench with every change in eco/

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_RTL_PATCHES := eco/slot_full_rtl.patch eco/adapt_rate_rtl.patch eco/one_column_rtl.patch eco/earlier_rows_rtl.patch
ECO_TB_PATCHES := eco/slot_full_tb.patch eco/adapt_rate_tb.patch eco/tile_boundary_tb.patch eco/block_interval_tb.patch eco/one_column_tb.patch eco/earlier_rows_tb.patch
ECO_PATCHES := $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES)

.PHONY: eco-copy eco-bench eco-four-state eco-unit-checks

# Copy the sources and apply the patches in order
eco-copy: $(ECO)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json $(RTL) $(wildcard tb/*.sv tb/*.sh tb/models/*.sv) flow/synth.tcl flow/platform.tcl
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb flow $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@echo "eco: $(ECO_SRC) holds the sources with $(ECO_PATCHES)"

# Write a design file for sign-off that points into the copy
$(ECO)/design.json: $(ECO_SRC)/design.json
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + path for path in design["files"]]; \
	  design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(ECO_SRC) $@

# Testbench, four-state check and unit checks of the copy
eco-bench: $(ECO)/design.json
	signoff run signoff/mds.toml --only lock,design,bench -j 4 --out build/signoff/eco-bench

eco-four-state: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && tb/four_state.sh rtl $(abspath $(ECO))/four_state

eco-unit-checks: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && tb/unit_checks.sh rtl $(abspath $(ECO))/unit_checks
