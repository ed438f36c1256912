# Coswig-DSP synthesis settings

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = coswig
export DESIGN_NICKNAME = coswig

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/coswig_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros from the kit's SRAM library
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

# Pad cells and bond pads
IO_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(IO_DIR)/lef/sg13g2_io.lef \
                         $(IO_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds) \
                        $(IO_DIR)/gds/sg13g2_io.gds \
                        $(IO_DIR)/gds/bondpad_70x70.gds

# Corners
# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
# ABC uses pads as buffers unless they are barred.
export DONT_USE_CELLS += sg13g2_IOPad*
export ABC_AREA = 1

# The interpolator and twiddle tables are constant arrays of up to 16 kbit
# that synthesis maps to logic, above the stock flow's memory limit.
export SYNTH_MEMORY_MAX_BITS = 16384
export SYNTH_HIERARCHICAL = 0

# Register names
# The logic check pairs each flip-flop with its RTL register. FSM recoding
# would rename state registers, and the hook keeps each word of a register
# array under its own name.
export SYNTH_ARGS = -nofsm
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_registers.tcl

# Stages after synthesis
# The project's own scripts take over at the floorplan. ABC's buffers are
# removed there, which is what REMOVE_ABC_BUFFERS did in the stock flow.
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_SITE = CoreSite
