set_thread_count 4

set platform $::env(VPC_PLATFORM)
set stages $::env(VPC_STAGES)
set sram $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# corners
define_corners slow fast
# the ECO and the touch-up read a run-time copy of the slow library with its capacitance limits scaled
# to the margin, and the same timing
if {[info exists ::env(VPC_MARGIN_LIB)]} {
  read_liberty -corner slow $::env(VPC_MARGIN_LIB)
} else {
  read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
}
read_liberty -corner slow ${sram}_TT_1p8V_25C.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast ${sram}_TT_1p8V_25C.lib
