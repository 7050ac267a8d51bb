# a fast timing model written with the slow corner loaded beside it, which scripts/check_views.py must
# reject because its clock-to-output delays are the slow corner's
set_thread_count 4
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(VPC_PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set spefs $::env(VIEWS_SPEF_DIR)

define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram_lib
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spefs/ss_100C_1v60.spef] 1]
read_spef -corner slow $spefs/ss_100C_1v60.spef
read_spef -corner fast $spefs/ff_n40C_1v95.spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -scene fast -library_name vpc_slice_ff_n40C_1v95 -cell_name vpc_slice $::env(BAD_LIB)
