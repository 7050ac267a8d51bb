project_root := $(abspath $(dir $(DESIGN_CONFIG))/../..)
flow_build ?= $(project_root)/build/flow

export DESIGN_NAME = vpc_slice
export PLATFORM = sky130hd
export PLATFORM_DIR = $(flow_build)/platform/sky130hd
export NUM_CORES = 4

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(project_root)/rtl/*.sv)) \
                        $(sort $(wildcard $(project_root)/rtl/kit/sky130/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(project_root)/constraints/vpc_slice.func.sdc

# sram views, run-time copies made by scripts/make_platform.sh
sram = $(flow_build)/platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(sram).lef
export ADDITIONAL_LIBS = $(sram)_TT_1p8V_25C.lib

# corners
cell_libs = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(cell_libs)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(cell_libs)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# each lane keeps its own hierarchy, so its copies of the address and operand registers are not merged across the die;
# the update engine, registers and crossings keep theirs too, and every other module is flattened
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(project_root)/flow/sky130/keep_modules.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
export ABC_CLOCK_PERIOD_IN_PS = 13333
# ABC's area script maps for delay, and without the stock adder map the adders are mapped by ABC too
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
