PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(PROJECT_ROOT)/build/flow/views

export DESIGN_NAME = ring_switch
export PLATFORM = sky130hd

# SOURCES
# RTL_FILES and RTL_INCLUDE_DIRS come from the Makefile, which reads them from design.json.
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(RTL_INCLUDE_DIRS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
# Read flat, so that flops keep their registers' names (flow/synth_read.tcl).
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_read.tcl

# SRAM MACROS
# Run-time copies made by flow/macro_views.tcl: Liberty without the 0.04 ns pin limit,
# LEF with gate area on the input pins.
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# CORNERS
# The SRAMs have a typical view only, so it stands in at both corners.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
# Flat, with ABC's delay-oriented area script and no adder map: the stock full-adder cells give
# ripple chains that miss 80 MHz at the slow corner.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=

# ABC maps against the typical library, where 12.5 ns at the slow corner is about 6.4 ns.
export ABC_CLOCK_PERIOD_IN_PS = 6400

export NUM_CORES ?= 8
