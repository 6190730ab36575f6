# Mokpo-XIC final revision sources

XIC_FINAL_BUILD ?= build/final
xic_final_src := $(XIC_FINAL_BUILD)/src
xic_final_patches := eco/rtl.patch eco/model.patch eco/bench.patch

.PHONY: final-sources final-function

# Copy the base sources and apply the final drop's patches
# The copy is made afresh every time, so each patch meets the frozen base
# and nothing of an earlier copy survives. The patched testbench runs from
# the checkout's root like the base one, so it must read its cases from
# $(xic_final_src)/tests/cases. The design file is written before the cases,
# so that signoff can still read the copy when the case generator reports
# a miss.
final-sources:
	@echo "final-sources: copying rtl, tb, model, tests and design.json to $(xic_final_src)"
	@rm -rf $(xic_final_src)
	@mkdir -p $(xic_final_src)
	@cp -r rtl tb model tests design.json $(xic_final_src)/
	@for patch in $(xic_final_patches); do \
	    if [ ! -f $$patch ]; then echo "final-sources: $$patch is absent, the base file stays"; continue; fi; \
	    echo "final-sources: applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(xic_final_src) < $$patch \
	        || { echo "final-sources: FAILED, $$patch does not apply to the base"; exit 1; }; \
	done
	@$(PYTHON) eco/final_design.py $(xic_final_src)/design.json $(xic_final_src) $(XIC_FINAL_BUILD)/design.json
	@echo "final-sources: regenerating the cases with the copy's model, log in $(XIC_FINAL_BUILD)/make_cases.log"
	@rm -rf $(xic_final_src)/tests/cases
	@set -o pipefail; $(PYTHON) $(xic_final_src)/model/make_cases.py 2>&1 | tee $(XIC_FINAL_BUILD)/make_cases.log \
	    || { echo "final-sources: FAILED, the case generator of the copy reports a miss"; exit 1; }

# Run the final revision's function checks on the copy
final-function:
	signoff run signoff/xic_final.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/final_function
