# Mokpo-XIC build
SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: all ci cases function early check-floorplan signoff clean

all: place

include flow/flow.mk
include scripts/scan_shift/scan_shift.mk
include scripts/checks.mk
include eco/final.mk

# Regenerate the testbench cases from the model
cases:
	$(PYTHON) model/make_cases.py

# Run the bench with coverage and mutants
function:
	signoff run signoff/xic.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Hold the placed design's constraints to the limits
early: place
	signoff run signoff/xic.toml -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

# Hold the placed design to the floorplan
check-floorplan: place
	$(FLOW_OPENROAD) -exit scripts/check_floorplan.tcl

# Rebuild every result from the checkout and sign it off
# The command's SPEF feeds the own timing checks, so they run after it.
signoff: views
	@failed=0; \
	signoff run signoff/xic.toml -j $(SIGNOFF_CORES) --out build/signoff/xic || failed=$$((failed+1)); \
	$(MAKE) --no-print-directory scan-shift || failed=$$((failed+1)); \
	$(MAKE) --no-print-directory own-checks || failed=$$((failed+1)); \
	echo "signoff: $$failed of 3 parts failed"; \
	test $$failed -eq 0

# Continuous integration
# The function checks run beside the flow, which leaves most cores idle
# in its repair steps, and their log is printed when they end.
ci:
	@passed=0; failed=0; \
	mkdir -p build; \
	echo "ci: function, log in build/ci_function.log"; \
	$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 & function_pid=$$!; \
	for step in place early check-floorplan; do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "ci: $$step FAILED"; fi; \
	done; \
	if wait $$function_pid; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "ci: function FAILED"; fi; \
	cat build/ci_function.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/flow build/signoff
