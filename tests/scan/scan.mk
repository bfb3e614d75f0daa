# Scan shift simulation

SCAN_DATABASE ?= $(FLOW)/placed.odb
SCAN_REFERENCE ?= $(FLOW)/stitched.odb
SCAN_OUT := build/scan_shift
SCAN_FAULT_OUT := build/scan_shift_fault

.PHONY: scan-shift scan-shift-fault

# Shift through every chain of the placed netlist, or of SCAN_DATABASE (an .odb or a netlist)
scan-shift: $(SCAN_DATABASE) $(SCAN_REFERENCE) $(LIBS)
	SCAN_LIB_DIR=$(FLOW)/lib tests/scan/scan_shift.sh $(SCAN_DATABASE) $(SCAN_REFERENCE) $(SCAN_OUT)

# The check must fail on a copy with one flop of chain 3 bypassed
scan-shift-fault: $(SCAN_DATABASE) $(SCAN_REFERENCE) $(LIBS)
	rm -rf $(SCAN_FAULT_OUT)
	mkdir -p $(SCAN_FAULT_OUT)
	FAULT_SOURCE=$(SCAN_DATABASE) FAULT_TARGET=$(SCAN_FAULT_OUT)/faulty.odb \
	  $(OPENROAD) tests/faults/scan_chain_skip.tcl | grep '^fault:'
	@if SCAN_LIB_DIR=$(FLOW)/lib tests/scan/scan_shift.sh $(SCAN_FAULT_OUT)/faulty.odb $(SCAN_REFERENCE) $(SCAN_FAULT_OUT); then \
	  echo "scan-shift: the faulty copy passed, so the check is blind"; exit 1; \
	elif ! grep -q '^scan-shift: chain 3 FAIL' $(SCAN_FAULT_OUT)/shift.log; then \
	  echo "scan-shift: the faulty copy failed, but not on chain 3"; exit 1; \
	else \
	  echo "scan-shift: the faulty copy fails on chain 3 as it must"; \
	fi
