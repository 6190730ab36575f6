# Mokpo-XIC own sign-off checks

XIC_CHECKS_BUILD ?= build/checks
XIC_SIGNOFF_OUT ?= build/signoff/xic
XIC_FINAL_ODB ?= $(XIC_FLOW_BUILD)/results/6_final.odb
XIC_FINAL_GDS ?= $(XIC_FLOW_BUILD)/results/6_final.gds
XIC_SPEF_SLOW ?= $(XIC_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
XIC_SPEF_FAST ?= $(XIC_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
XIC_XCHECK_NETLIST ?= $(XIC_FLOW_BUILD)/results/ihp-sg13g2/xic/base/1_2_yosys.v
XIC_SCAN_ODB ?= $(XIC_FLOW_BUILD)/2_scan.odb
# base or final: the utilization targets of scripts/utilization.tcl and
# the slot-cycle reserve
XIC_REVISION ?= base

xic_own_checks := check-skew-slow check-skew-fast check-sram-order-slow check-sram-order-fast check-clock-slew \
	check-slot-cycles check-top-metal2 check-outline check-floorplan-final check-trunk-route check-clock-nets xcheck-rtl xcheck-netlist

.PHONY: own-checks $(xic_own_checks)

# Run a check with its log in the checks folder
# $(1) check name, $(2) command
define xic_check
	@mkdir -p $(XIC_CHECKS_BUILD)
	@echo "$(1): running, log in $(XIC_CHECKS_BUILD)/$(1).log"
	@set -o pipefail; $(2) 2>&1 | tee $(XIC_CHECKS_BUILD)/$(1).log | { grep --line-buffered -v '^\[INFO' || true; }
endef

# Clock skew, one session per corner
check-skew-slow:
	$(call xic_check,$@,XIC_CHECK_ODB=$(XIC_FINAL_ODB) XIC_CHECK_CORNER=slow XIC_CHECK_SPEF=$(XIC_SPEF_SLOW) \
		$(FLOW_OPENROAD) -exit scripts/clock_skew.tcl)

check-skew-fast:
	$(call xic_check,$@,XIC_CHECK_ODB=$(XIC_FINAL_ODB) XIC_CHECK_CORNER=fast XIC_CHECK_SPEF=$(XIC_SPEF_FAST) \
		$(FLOW_OPENROAD) -exit scripts/clock_skew.tcl)

# SRAM clock order, one session per corner
check-sram-order-slow:
	$(call xic_check,$@,XIC_CHECK_ODB=$(XIC_FINAL_ODB) XIC_CHECK_CORNER=slow XIC_CHECK_SPEF=$(XIC_SPEF_SLOW) \
		$(FLOW_OPENROAD) -exit scripts/sram_clock_order.tcl)

check-sram-order-fast:
	$(call xic_check,$@,XIC_CHECK_ODB=$(XIC_FINAL_ODB) XIC_CHECK_CORNER=fast XIC_CHECK_SPEF=$(XIC_SPEF_FAST) \
		$(FLOW_OPENROAD) -exit scripts/sram_clock_order.tcl)

# Clock tree slew, one session per corner and mode
xic_slew_sessions := slow:func slow:shift slow:capture fast:func fast:shift fast:capture

.PHONY: check-clock-slew-selftest

check-clock-slew:
	@mkdir -p $(XIC_CHECKS_BUILD)
	@failed=0; \
	for session in $(xic_slew_sessions); do \
	    IFS=: read corner mode <<< "$$session"; \
	    spef=$(XIC_SPEF_SLOW); \
	    if [ $$corner = fast ]; then spef=$(XIC_SPEF_FAST); fi; \
	    log=$(XIC_CHECKS_BUILD)/$@_$${corner}_$$mode.log; \
	    echo "$@: $$corner corner, $$mode mode, log in $$log"; \
	    XIC_CHECK_ODB=$(XIC_FINAL_ODB) XIC_CHECK_CORNER=$$corner XIC_CHECK_MODE=$$mode XIC_CHECK_SPEF=$$spef \
	        $(FLOW_OPENROAD) -exit scripts/clock_slew.tcl > $$log 2>&1 || failed=$$((failed+1)); \
	    grep -E '^(PASS|FAIL)  |^    over|^(Error|\[ERROR)' $$log || tail -n 3 $$log; \
	done; \
	echo "$@: $$failed of 6 sessions failed"; \
	test $$failed -eq 0

# The clock slew check on a lowered and a raised limit and on a downsized
# clock buffer, in one session at the slow corner
check-clock-slew-selftest:
	$(call xic_check,$@,XIC_CHECK_ODB=$(XIC_FINAL_ODB) XIC_CHECK_CORNER=slow XIC_CHECK_MODE=func XIC_CHECK_SPEF=$(XIC_SPEF_SLOW) \
		$(FLOW_OPENROAD) -exit scripts/clock_slew_bad_inputs.tcl)

# Reserve of slot cycles 6 and 7, 1.5 ns in the base and 0 ns in the final revision
check-slot-cycles:
	$(call xic_check,$@,XIC_CHECK_ODB=$(XIC_FINAL_ODB) XIC_CHECK_SPEF=$(XIC_SPEF_SLOW) XIC_REVISION=$(XIC_REVISION) \
		$(FLOW_OPENROAD) -exit scripts/slot_cycles.tcl)

# TopMetal2 in the GDS
check-top-metal2:
	$(call xic_check,$@,XIC_CHECK_GDS=$(XIC_FINAL_GDS) $(PYTHON_EXE) scripts/check_top_metal2.py)

# Outline and utilization
check-outline:
	$(call xic_check,$@,XIC_CHECK_ODB=$(XIC_FINAL_ODB) XIC_CHECK_SCAN_ODB=$(XIC_SCAN_ODB) XIC_REVISION=$(XIC_REVISION) \
		$(FLOW_OPENROAD) -exit scripts/check_outline.tcl)

# Floorplan targets on the final database
check-floorplan-final:
	$(call xic_check,$@,XIC_CHECK_ODB=$(XIC_FINAL_ODB) XIC_REVISION=$(XIC_REVISION) $(FLOW_OPENROAD) -exit scripts/check_floorplan.tcl)

# The flow's trunk route check on the layout and on two damaged copies
check-trunk-route:
	$(call xic_check,$@,XIC_CHECK_ODB=$(XIC_FINAL_ODB) $(FLOW_OPENROAD) -exit scripts/trunk_bad_inputs.tcl)

# Clock-net typing on the clock tree's database and on the final one, the
# final one also with a register output typed CLOCK and a tree net typed
# SIGNAL, each of which must fail
XIC_CTS_ODB ?= $(XIC_FLOW_BUILD)/4_cts.odb

check-clock-nets:
	$(call xic_check,$@-cts,XIC_CHECK_ODB=$(XIC_CTS_ODB) $(FLOW_OPENROAD) -exit scripts/clock_nets.tcl)
	$(call xic_check,$@-final,XIC_CHECK_ODB=$(XIC_FINAL_ODB) XIC_CHECK_SELFTEST=1 $(FLOW_OPENROAD) -exit scripts/clock_nets.tcl)

# Frozen outline, pins, macros and grid against the base revision
XIC_FROZEN_BASE ?= $(XIC_FLOW_BUILD)/results/6_final.odb
XIC_FROZEN_FINAL ?= build/final/flow/results/6_final.odb
xic_frozen_bad := $(XIC_CHECKS_BUILD)/frozen_bad

.PHONY: check-frozen check-frozen-selftest

check-frozen:
	$(call xic_check,$@,XIC_FROZEN_BASE=$(XIC_FROZEN_BASE) XIC_FROZEN_FINAL=$(XIC_FROZEN_FINAL) \
		$(FLOW_OPENROAD) -exit scripts/compare_frozen.tcl)

# Compare the base with itself and with three damaged copies
# Each damaged copy must fail in its own class and pass in the other three,
# so that a comparison failing for an unrelated reason is not counted.
xic_frozen_cases := base:$(XIC_FROZEN_BASE):none macro_moved:$(xic_frozen_bad)/macro_moved.odb:macros \
	pin_moved:$(xic_frozen_bad)/pin_moved.odb:pins strap_removed:$(xic_frozen_bad)/strap_removed.odb:grid

check-frozen-selftest:
	$(call xic_check,frozen-bad-inputs,XIC_FROZEN_BASE=$(XIC_FROZEN_BASE) XIC_FROZEN_BAD=$(xic_frozen_bad) \
		$(FLOW_OPENROAD) -exit scripts/frozen_bad_inputs.tcl)
	@expected=0; \
	for case in $(xic_frozen_cases); do \
	    IFS=: read name final damaged <<< "$$case"; \
	    log=$(XIC_CHECKS_BUILD)/frozen_selftest_$$name.log; \
	    echo "$@: $$name, log in $$log"; \
	    start=$$(date +%s); \
	    XIC_FROZEN_BASE=$(XIC_FROZEN_BASE) XIC_FROZEN_FINAL=$$final $(FLOW_OPENROAD) -exit scripts/compare_frozen.tcl > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    grep -E '^(PASS|FAIL)  ' $$log | sed 's/^/    /'; \
	    passed=$$(grep -c '^PASS  ' $$log); \
	    failed=$$(grep '^FAIL  ' $$log | awk '{print $$2}' | paste -sd ' '); \
	    outcome=UNEXPECTED; \
	    if [ "$$damaged" = none ]; then \
	        [ $$status -eq 0 ] && [ -z "$$failed" ] && [ $$passed -eq 4 ] && outcome="PASS as expected"; \
	    else \
	        [ $$status -ne 0 ] && [ "$$failed" = "$$damaged" ] && [ $$passed -eq 3 ] && outcome="FAIL in $$damaged as expected"; \
	    fi; \
	    [ "$$outcome" = UNEXPECTED ] || expected=$$((expected+1)); \
	    echo "$@: $$name $$outcome, exit $$status, failed classes: $${failed:-none}, $$seconds s"; \
	done; \
	echo "$@: $$expected of 4 cases as expected"; \
	test $$expected -eq 4

# Four-state simulation
# Icarus rejects the specify blocks of the kit's cell models, and with zero
# delays a flip-flop behind more clock buffers samples the new Q of one
# behind fewer. The run-time copy drops the specify blocks, ties the
# cells' delayed pins to their ports and gives every flip-flop and latch
# output 0.1 ns, which is longer than any zero-delay clock tree.
xic_cell_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
xic_sram_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
xic_xcheck_cells := $(XIC_CHECKS_BUILD)/sg13g2_stdcell_xcheck.v
xic_xcheck_models := $(xic_xcheck_cells) $(xic_cell_dir)/sg13g2_udp.v \
	$(xic_sram_dir)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(xic_sram_dir)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(xic_sram_dir)/RM_IHPSG13_1P_64x64_c2_bm_bist.v

$(xic_xcheck_cells): $(xic_cell_dir)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' \
		-e 's/^\(\s*ihp_\(dff\|latch\)[a-z0-9_]*\) (int_fwire_IQ,/\1 #0.1 (int_fwire_IQ,/' $< > $@
	@test $$(grep -c '#0.1 (int_fwire_IQ' $@) -ge 14 || { echo "xcheck: Q delays missing in $@"; rm -f $@; exit 1; }

# $(1) check name, $(2) design files
define xic_xcheck
	@mkdir -p $(XIC_CHECKS_BUILD)
	@echo "$(1): compiling"
	iverilog -g2012 -DFUNCTIONAL -s xic_xcheck_tb -o $(XIC_CHECKS_BUILD)/$(1).vvp tb/xic_xcheck_tb.v $(2) $(xic_xcheck_models)
	$(call xic_check,$(1),vvp -n $(XIC_CHECKS_BUILD)/$(1).vvp)
	@grep -q '^XCHECK PASS' $(XIC_CHECKS_BUILD)/$(1).log || { echo "$(1): no XCHECK PASS"; exit 1; }
	@! grep -E '^(ERROR|FATAL)' $(XIC_CHECKS_BUILD)/$(1).log
endef

xcheck-rtl: $(xic_xcheck_cells)
	$(call xic_xcheck,$@,$(xic_sources))

xcheck-netlist: $(xic_xcheck_cells)
	@test -f $(XIC_XCHECK_NETLIST) || { echo "$@: netlist $(XIC_XCHECK_NETLIST) not found"; exit 1; }
	$(call xic_xcheck,$@,$(XIC_XCHECK_NETLIST))

# Every own check, continuing past a failure
own-checks:
	@passed=0; failed=0; \
	for check in $(xic_own_checks); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "own-checks: $$check FAILED"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
