IHP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = vpc_slice
export DESIGN_NICKNAME = vpc_slice_ihp
export NUM_CORES = 4

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(IHP_PROJECT)/rtl/*.sv)) \
                        $(sort $(wildcard $(IHP_PROJECT)/rtl/kit/ihp/*.sv))
export SDC_FILE = $(IHP_PROJECT)/constraints/vpc_slice_ihp.func.sdc

# coefficient memory
IHP_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(IHP_SRAM_DIR)/lef/$(IHP_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(IHP_SRAM_DIR)/lib/$(IHP_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(IHP_SRAM_DIR)/lib/$(IHP_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(IHP_SRAM_DIR)/lib/$(IHP_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# synthesis
# map against the slow corner, where the 75 MHz target is judged, not the platform's typical one
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 13333
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(IHP_PROJECT)/flow/ihp/keep_lanes.tcl
# every module but the lanes is flattened
export SYNTH_MINIMUM_KEEP_SIZE = 1000000

# floorplan
export REMOVE_ABC_BUFFERS = 1
