# Mokpo-XIC flow through placement

XIC_FLOW_BUILD ?= build/flow
XIC_DESIGN_JSON ?= design.json

# Threads of every stage
# The router and placer give the same result only at the same thread count,
# so it is fixed. make signoff runs the base and the final revision side by
# side, so each takes 7 of the machine's 15 cores.
XIC_THREADS ?= 7
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= python3

xic_flow_build := $(abspath $(XIC_FLOW_BUILD))
xic_sources := $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(XIC_DESIGN_JSON))
xic_constraints := $(wildcard constraints/*.sdc) constraints/xic_common.tcl
xic_synth_odb := $(xic_flow_build)/results/ihp-sg13g2/xic/base/1_synth.odb

# Lines of a stage's log that show its progress
xic_progress = ^(\[ERROR|Error|reading|writing|die|scan|rows|Metal5|unconnected|placed|soft|dmd|dcd|u_|slow|fast|slot|Design area|region|global placement|detailed placement|rebuffer)

# Run a stage when the hash of its inputs differs from the last run
# Each log line carries the time of day, so that steps can be timed.
# $(1) stage name, $(2) command, $(3) input files
define xic_stage
	@mkdir -p $(xic_flow_build)/logs
	@stamp=$(xic_flow_build)/$(1).sha256; \
	sum=$$( { echo "$(XIC_THREADS) $(2)"; for input in $(3); do echo $$input; cat $$input; done; } | sha256sum | cut -c1-64 ); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $$stamp; \
	    echo "$(1): running, log in $(xic_flow_build)/logs/$(1).log"; \
	    start=$$(date +%s); \
	    set -o pipefail; \
	    if ! $(2) 2>&1 | perl -MPOSIX -ne '$$| = 1; print strftime("%H:%M:%S ", localtime), $$_' | tee $(xic_flow_build)/logs/$(1).log \
	        | { sed -u 's/^[0-9:]* //' | grep --line-buffered -E '$(xic_progress)' || true; }; then \
	        echo "$(1): FAILED"; exit 1; \
	    fi; \
	    if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(xic_flow_build)/logs/$(1).log; then \
	        echo "$(1): FAILED, a constraint matches nothing"; exit 1; \
	    fi; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$sum > $$stamp; \
	fi
endef

xic_openroad = $(FLOW_OPENROAD) -exit
xic_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	XIC_FLOW_BUILD=$(xic_flow_build) XIC_DESIGN_JSON=$(abspath $(XIC_DESIGN_JSON)) NUM_CORES=$(XIC_THREADS)

.PHONY: synth floorplan scan macros pins pdn blockages place flow

# Used by the checks that read the placed design
FLOW_OPENROAD = XIC_FLOW_BUILD=$(xic_flow_build) XIC_THREADS=$(XIC_THREADS) $(OPENROAD) -no_init -no_splash -threads $(XIC_THREADS)
PLACED_ODB = $(XIC_FLOW_BUILD)/3_place.odb

synth:
	$(call xic_stage,1_synth,bash -c '$(xic_orfs) clean_synth >/dev/null && $(xic_orfs) synth',$(xic_sources) flow/config.mk)

floorplan: synth
	$(call xic_stage,2_floorplan,$(xic_openroad) flow/floorplan.tcl,$(xic_synth_odb) flow/common.tcl flow/floorplan.tcl)

scan: floorplan
	$(call xic_stage,2_scan,$(xic_openroad) flow/scan.tcl,$(xic_flow_build)/2_floorplan.odb flow/common.tcl flow/scan.tcl)

macros: scan
	$(call xic_stage,2_macros,$(xic_openroad) flow/macros.tcl,$(xic_flow_build)/2_scan.odb flow/common.tcl flow/macros.tcl)

pins: macros
	$(call xic_stage,2_pins,$(xic_openroad) flow/pins.tcl,$(xic_flow_build)/2_macros.odb flow/common.tcl flow/pins.tcl)

pdn: pins
	$(call xic_stage,2_pdn,$(xic_openroad) flow/pdn.tcl,$(xic_flow_build)/2_pins.odb flow/common.tcl flow/pdn.tcl)

blockages: pdn
	$(call xic_stage,2_blockages,$(xic_openroad) flow/blockages.tcl,$(xic_flow_build)/2_pdn.odb flow/common.tcl flow/blockages.tcl)

place: blockages
	$(call xic_stage,3_place,$(xic_openroad) flow/place.tcl,$(xic_flow_build)/2_blockages.odb flow/common.tcl flow/place.tcl flow/regions.tcl flow/rebuffer_chains.tcl flow/scan_chains.tcl $(xic_constraints))
	$(call xic_stage,3_place_image,$(PYTHON_EXE) flow/image.py $(xic_flow_build)/3_place.def $(xic_flow_build)/3_place.png,$(xic_flow_build)/3_place.def flow/image.py)

flow: place

# Clock tree, routing, GDS and hand-off views
xic_progress := $(xic_progress)|^(clock|clk_core|route:|repair:|eco|5_3_repair|extracting|finish:|peak memory|Total |.*Number of violations|cells used|vias:|shapes on|merging)
xic_timed = /usr/bin/time -f 'peak memory %M kB' env
xic_views = $(xic_flow_build)/views

.PHONY: cts global_route route repair finish gds views

cts: place
	$(call xic_stage,4_cts,$(xic_timed) $(xic_openroad) flow/cts.tcl,$(xic_flow_build)/3_place.odb flow/common.tcl flow/cts.tcl flow/clock_balance.tcl flow/rebuffer_chains.tcl $(xic_constraints))
	$(call xic_stage,4_cts_image,$(PYTHON_EXE) flow/image.py $(xic_flow_build)/4_cts.def $(xic_flow_build)/4_cts.png,$(xic_flow_build)/4_cts.def flow/image.py)

global_route: cts
	$(call xic_stage,5_1_grt,$(xic_timed) $(xic_openroad) flow/global_route.tcl,$(xic_flow_build)/4_cts.odb flow/common.tcl flow/global_route.tcl flow/trunk_route.tcl flow/clock_balance.tcl $(xic_constraints))

route: global_route
	$(call xic_stage,5_2_route,$(xic_timed) $(xic_openroad) flow/route.tcl,$(xic_flow_build)/5_1_grt.odb flow/common.tcl flow/route.tcl flow/trunk_route.tcl $(xic_constraints))

repair: route
	$(call xic_stage,5_3_repair,$(xic_timed) $(xic_openroad) flow/repair.tcl,$(xic_flow_build)/5_2_route.odb flow/common.tcl flow/repair.tcl flow/repair_common.tcl flow/eco.tcl flow/trunk_route.tcl $(xic_constraints))

finish: repair
	$(call xic_stage,6_final,$(xic_timed) $(xic_openroad) flow/finish.tcl,$(xic_flow_build)/5_3_repair.odb flow/common.tcl flow/finish.tcl $(xic_constraints))

gds: finish
	$(call xic_stage,6_gds,$(xic_timed) $(PYTHON_EXE) flow/gds.py $(xic_flow_build)/results/6_final.def $(xic_flow_build)/results/6_final.gds,$(xic_flow_build)/results/6_final.def flow/gds.py)

views: gds
	$(call xic_stage,7_views_slow,$(xic_timed) XIC_VIEW_CORNER=slow $(xic_openroad) flow/views.tcl,$(xic_flow_build)/results/6_final.odb flow/views.tcl $(xic_constraints))
	$(call xic_stage,7_views_typ,$(xic_timed) XIC_VIEW_CORNER=typ $(xic_openroad) flow/views.tcl,$(xic_flow_build)/results/6_final.odb flow/views.tcl $(xic_constraints))
	$(call xic_stage,7_views_fast,$(xic_timed) XIC_VIEW_CORNER=fast $(xic_openroad) flow/views.tcl,$(xic_flow_build)/results/6_final.odb flow/views.tcl $(xic_constraints))
	@cp $(xic_flow_build)/results/6_final.gds $(xic_views)/xic.gds
	@echo "views: $$(ls $(xic_views) | tr '\n' ' ')"
