# Mokpo-XIC scan shift simulation

XIC_FLOW_BUILD ?= build/flow
XIC_THREADS ?= 8
PYTHON ?= python3
SCAN_SHIFT_ODB ?= $(XIC_FLOW_BUILD)/results/6_final.odb
SCAN_SHIFT_CHAINS ?= $(XIC_FLOW_BUILD)/reports/scan_chains.txt
SCAN_SHIFT_BUILD ?= build/scan_shift

# A netlist given in SCAN_SHIFT_NETLIST is simulated in place of the database
scan_shift_source = $(if $(SCAN_SHIFT_NETLIST),--netlist $(SCAN_SHIFT_NETLIST),--odb $(SCAN_SHIFT_ODB))

.PHONY: scan-shift

# Shift a pattern through every chain
scan-shift:
	$(PYTHON) scripts/scan_shift/scan_shift.py $(scan_shift_source) --chains $(SCAN_SHIFT_CHAINS) \
	    --build $(SCAN_SHIFT_BUILD) --threads $(XIC_THREADS)
