# Mokpo-XIC synthesis settings

# Design
XIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
XIC_DESIGN_JSON ?= $(XIC_ROOT)/design.json
XIC_FLOW_BUILD ?= $(XIC_ROOT)/build/flow

export DESIGN_NAME = xic
export DESIGN_NICKNAME = xic
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(XIC_FLOW_BUILD)

# Read the source list from the design description, so that it is kept in one place
export VERILOG_FILES = $(addprefix $(XIC_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(XIC_DESIGN_JSON)))
export SDC_FILE = $(XIC_ROOT)/constraints/xic_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros, black boxes in synthesis
XIC_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
XIC_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(XIC_SRAMS),$(XIC_SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(XIC_SRAMS),$(XIC_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(XIC_SRAMS),$(XIC_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(XIC_SRAMS),$(XIC_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Map against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7520

# Floorplan
# The project's own floorplan stage runs remove_buffers itself, which is
# what this setting does in the stock floorplan.
export REMOVE_ABC_BUFFERS = 1
