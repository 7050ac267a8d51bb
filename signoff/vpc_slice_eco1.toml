# revision 0x02, laid out from its patched sources (make eco1-src, make eco1-layout). from [[mode]] on, this
# file is signoff/vpc_slice.toml's; above that it names the patched sources, their synthesis and their layout
include = "signoff/vpc_slice_eco1.limits.toml"
design = "designs/vpc_slice_eco1.json"
patience = 4

[vars]
routed = "build/flow/eco1/final.odb"

# build/flow/orfs/.../eco1 is the patched RTL (build/eco1/src) synthesized by release 1.2's synthesis settings
# (the same config.mk, scripts and Liberty, only the source files differ), and build/flow/eco1 its layout
[files]
synth = "build/flow/orfs/results/sky130hd/vpc_slice/eco1/1_2_yosys.v"
odb = "$routed"
gds = "build/flow/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpc_slice.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the kit's behaviour with a check that no word is read and written in one cycle
model = ["tb/vpc_sram_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the plain flops after synthesis and are stitched into eight chains after placement"

[[timing.macro_pin]]
name = ["u_lane*/u_ram_*.u_sram/addr0*", "u_lane*/u_ram_*.u_sram/addr1*", "u_lane*/u_ram_*.u_sram/wmask0*"]
reason = "the memory's typical view limits these inputs to a 0.04 ns transition, at the edge of its own tables and met by no cell at any corner; sign-off holds them to the SDC's 1.5 ns, and the flow repairs them to the view's default_max_transition of 0.5 ns through its run-time copy of the view"

# clock-domain crossings, as the plan's crossing table draws them
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "core reset port, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.stage1", "u_fab_reset_sync.stage2"]
modes = ["func"]
reason = "fabric reset port, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_ack", "u_cdc.cfg_req", "u_cdc.cmd_ack", "u_cdc.cmd_req", "u_cdc.status_ack", "u_cdc.status_req"]
reason = "four-phase request and acknowledge levels of the configuration, command and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2", "u_fab_reset_sync.stage2"]
reason = "each domain's synchronized reset, carried into the other domain as a level"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_hold"]
to = ["u_cdc.cfg_precode_en", "u_cdc.cfg_step", "u_cdc.cfg_tone_base", "u_cdc.cfg_tone_count", "u_cdc.cfg_update_en"]
reason = "configuration payload held from request to acknowledge, copied under the clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cmd_hold"]
to = ["u_cdc.cmd_k", "u_cdc.cmd_lane", "u_cdc.cmd_op", "u_cdc.cmd_tone", "u_cdc.cmd_wdata"]
reason = "command payload held from request to acknowledge, copied under the clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
to = ["u_cdc.drop_counter", "u_cdc.tone_counter", "u_cdc.update_counter"]
reason = "counter snapshot held from request to acknowledge, copied under the clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.read_data"]
to = ["u_regs.coef_data"]
reason = "indirect read data held from the command's acknowledge until the next command, loaded into COEF_DATA on the edge at which cmd_busy clears after the synchronized acknowledge has arrived"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "err_data[31]"]
reason = "not decoded, as the Interface specification states: burst type and protection mean nothing to this slave, a transfer is taken when ahb_htrans[1] is 1, and err_data bit 31 is reserved"

# feed points at the west and east ends of the met5 straps, printed by scripts/power_sources.tcl from the grid stage's database
[power]
sources.VDD = [["met5", 0.8, 1969.28], ["met5", 2969.2, 1969.28], ["met5", 0.8, 1942.08], ["met5", 2969.2, 1942.08], ["met5", 0.8, 1914.88], ["met5", 2969.2, 1914.88], ["met5", 0.8, 1887.68], ["met5", 2969.2, 1887.68], ["met5", 0.8, 1860.48], ["met5", 2969.2, 1860.48], ["met5", 0.8, 1833.28], ["met5", 2969.2, 1833.28], ["met5", 0.8, 1806.08], ["met5", 2969.2, 1806.08], ["met5", 0.8, 1778.88], ["met5", 2969.2, 1778.88], ["met5", 0.8, 1751.68], ["met5", 2969.2, 1751.68], ["met5", 0.8, 1724.48], ["met5", 2969.2, 1724.48], ["met5", 0.8, 1697.28], ["met5", 2969.2, 1697.28], ["met5", 0.8, 1670.08], ["met5", 2969.2, 1670.08], ["met5", 0.8, 1642.88], ["met5", 2969.2, 1642.88], ["met5", 0.8, 1615.68], ["met5", 2969.2, 1615.68], ["met5", 0.8, 1588.48], ["met5", 2969.2, 1588.48], ["met5", 0.8, 1561.28], ["met5", 2969.2, 1561.28], ["met5", 0.8, 1534.08], ["met5", 2969.2, 1534.08], ["met5", 0.8, 1506.88], ["met5", 2969.2, 1506.88], ["met5", 0.8, 1479.68], ["met5", 2969.2, 1479.68], ["met5", 0.8, 1452.48], ["met5", 2969.2, 1452.48], ["met5", 0.8, 1425.28], ["met5", 2969.2, 1425.28], ["met5", 0.8, 1398.08], ["met5", 2969.2, 1398.08], ["met5", 0.8, 1370.88], ["met5", 2969.2, 1370.88], ["met5", 0.8, 1343.68], ["met5", 2969.2, 1343.68], ["met5", 0.8, 1316.48], ["met5", 2969.2, 1316.48], ["met5", 0.8, 1289.28], ["met5", 2969.2, 1289.28], ["met5", 0.8, 1262.08], ["met5", 2969.2, 1262.08], ["met5", 0.8, 1234.88], ["met5", 2969.2, 1234.88], ["met5", 0.8, 1207.68], ["met5", 2969.2, 1207.68], ["met5", 0.8, 1180.48], ["met5", 2969.2, 1180.48], ["met5", 0.8, 1153.28], ["met5", 2969.2, 1153.28], ["met5", 0.8, 1126.08], ["met5", 2969.2, 1126.08], ["met5", 0.8, 1098.88], ["met5", 2969.2, 1098.88], ["met5", 0.8, 1071.68], ["met5", 2969.2, 1071.68], ["met5", 0.8, 1044.48], ["met5", 2969.2, 1044.48], ["met5", 0.8, 1017.28], ["met5", 2969.2, 1017.28], ["met5", 0.8, 990.08], ["met5", 2969.2, 990.08], ["met5", 0.8, 962.88], ["met5", 2969.2, 962.88], ["met5", 0.8, 935.68], ["met5", 2969.2, 935.68], ["met5", 0.8, 908.48], ["met5", 2969.2, 908.48], ["met5", 0.8, 881.28], ["met5", 2969.2, 881.28], ["met5", 0.8, 854.08], ["met5", 2969.2, 854.08], ["met5", 0.8, 826.88], ["met5", 2969.2, 826.88], ["met5", 0.8, 799.68], ["met5", 2969.2, 799.68], ["met5", 0.8, 772.48], ["met5", 2969.2, 772.48], ["met5", 0.8, 745.28], ["met5", 2969.2, 745.28], ["met5", 0.8, 718.08], ["met5", 2969.2, 718.08], ["met5", 0.8, 690.88], ["met5", 2969.2, 690.88], ["met5", 0.8, 663.68], ["met5", 2969.2, 663.68], ["met5", 0.8, 636.48], ["met5", 2969.2, 636.48], ["met5", 0.8, 609.28], ["met5", 2969.2, 609.28], ["met5", 0.8, 582.08], ["met5", 2969.2, 582.08], ["met5", 0.8, 554.88], ["met5", 2969.2, 554.88], ["met5", 0.8, 527.68], ["met5", 2969.2, 527.68], ["met5", 0.8, 500.48], ["met5", 2969.2, 500.48], ["met5", 0.8, 473.28], ["met5", 2969.2, 473.28], ["met5", 0.8, 446.08], ["met5", 2969.2, 446.08], ["met5", 0.8, 418.88], ["met5", 2969.2, 418.88], ["met5", 0.8, 391.68], ["met5", 2969.2, 391.68], ["met5", 0.8, 364.48], ["met5", 2969.2, 364.48], ["met5", 0.8, 337.28], ["met5", 2969.2, 337.28], ["met5", 0.8, 310.08], ["met5", 2969.2, 310.08], ["met5", 0.8, 282.88], ["met5", 2969.2, 282.88], ["met5", 0.8, 255.68], ["met5", 2969.2, 255.68], ["met5", 0.8, 228.48], ["met5", 2969.2, 228.48], ["met5", 0.8, 201.28], ["met5", 2969.2, 201.28], ["met5", 0.8, 174.08], ["met5", 2969.2, 174.08], ["met5", 0.8, 146.88], ["met5", 2969.2, 146.88], ["met5", 0.8, 119.68], ["met5", 2969.2, 119.68], ["met5", 0.8, 92.48], ["met5", 2969.2, 92.48], ["met5", 0.8, 65.28], ["met5", 2969.2, 65.28], ["met5", 0.8, 38.08], ["met5", 2969.2, 38.08]]
sources.VSS = [["met5", 0.8, 1955.68], ["met5", 2969.2, 1955.68], ["met5", 0.8, 1928.48], ["met5", 2969.2, 1928.48], ["met5", 0.8, 1901.28], ["met5", 2969.2, 1901.28], ["met5", 0.8, 1874.08], ["met5", 2969.2, 1874.08], ["met5", 0.8, 1846.88], ["met5", 2969.2, 1846.88], ["met5", 0.8, 1819.68], ["met5", 2969.2, 1819.68], ["met5", 0.8, 1792.48], ["met5", 2969.2, 1792.48], ["met5", 0.8, 1765.28], ["met5", 2969.2, 1765.28], ["met5", 0.8, 1738.08], ["met5", 2969.2, 1738.08], ["met5", 0.8, 1710.88], ["met5", 2969.2, 1710.88], ["met5", 0.8, 1683.68], ["met5", 2969.2, 1683.68], ["met5", 0.8, 1656.48], ["met5", 2969.2, 1656.48], ["met5", 0.8, 1629.28], ["met5", 2969.2, 1629.28], ["met5", 0.8, 1602.08], ["met5", 2969.2, 1602.08], ["met5", 0.8, 1574.88], ["met5", 2969.2, 1574.88], ["met5", 0.8, 1547.68], ["met5", 2969.2, 1547.68], ["met5", 0.8, 1520.48], ["met5", 2969.2, 1520.48], ["met5", 0.8, 1493.28], ["met5", 2969.2, 1493.28], ["met5", 0.8, 1466.08], ["met5", 2969.2, 1466.08], ["met5", 0.8, 1438.88], ["met5", 2969.2, 1438.88], ["met5", 0.8, 1411.68], ["met5", 2969.2, 1411.68], ["met5", 0.8, 1384.48], ["met5", 2969.2, 1384.48], ["met5", 0.8, 1357.28], ["met5", 2969.2, 1357.28], ["met5", 0.8, 1330.08], ["met5", 2969.2, 1330.08], ["met5", 0.8, 1302.88], ["met5", 2969.2, 1302.88], ["met5", 0.8, 1275.68], ["met5", 2969.2, 1275.68], ["met5", 0.8, 1248.48], ["met5", 2969.2, 1248.48], ["met5", 0.8, 1221.28], ["met5", 2969.2, 1221.28], ["met5", 0.8, 1194.08], ["met5", 2969.2, 1194.08], ["met5", 0.8, 1166.88], ["met5", 2969.2, 1166.88], ["met5", 0.8, 1139.68], ["met5", 2969.2, 1139.68], ["met5", 0.8, 1112.48], ["met5", 2969.2, 1112.48], ["met5", 0.8, 1085.28], ["met5", 2969.2, 1085.28], ["met5", 0.8, 1058.08], ["met5", 2969.2, 1058.08], ["met5", 0.8, 1030.88], ["met5", 2969.2, 1030.88], ["met5", 0.8, 1003.68], ["met5", 2969.2, 1003.68], ["met5", 0.8, 976.48], ["met5", 2969.2, 976.48], ["met5", 0.8, 949.28], ["met5", 2969.2, 949.28], ["met5", 0.8, 922.08], ["met5", 2969.2, 922.08], ["met5", 0.8, 894.88], ["met5", 2969.2, 894.88], ["met5", 0.8, 867.68], ["met5", 2969.2, 867.68], ["met5", 0.8, 840.48], ["met5", 2969.2, 840.48], ["met5", 0.8, 813.28], ["met5", 2969.2, 813.28], ["met5", 0.8, 786.08], ["met5", 2969.2, 786.08], ["met5", 0.8, 758.88], ["met5", 2969.2, 758.88], ["met5", 0.8, 731.68], ["met5", 2969.2, 731.68], ["met5", 0.8, 704.48], ["met5", 2969.2, 704.48], ["met5", 0.8, 677.28], ["met5", 2969.2, 677.28], ["met5", 0.8, 650.08], ["met5", 2969.2, 650.08], ["met5", 0.8, 622.88], ["met5", 2969.2, 622.88], ["met5", 0.8, 595.68], ["met5", 2969.2, 595.68], ["met5", 0.8, 568.48], ["met5", 2969.2, 568.48], ["met5", 0.8, 541.28], ["met5", 2969.2, 541.28], ["met5", 0.8, 514.08], ["met5", 2969.2, 514.08], ["met5", 0.8, 486.88], ["met5", 2969.2, 486.88], ["met5", 0.8, 459.68], ["met5", 2969.2, 459.68], ["met5", 0.8, 432.48], ["met5", 2969.2, 432.48], ["met5", 0.8, 405.28], ["met5", 2969.2, 405.28], ["met5", 0.8, 378.08], ["met5", 2969.2, 378.08], ["met5", 0.8, 350.88], ["met5", 2969.2, 350.88], ["met5", 0.8, 323.68], ["met5", 2969.2, 323.68], ["met5", 0.8, 296.48], ["met5", 2969.2, 296.48], ["met5", 0.8, 269.28], ["met5", 2969.2, 269.28], ["met5", 0.8, 242.08], ["met5", 2969.2, 242.08], ["met5", 0.8, 214.88], ["met5", 2969.2, 214.88], ["met5", 0.8, 187.68], ["met5", 2969.2, 187.68], ["met5", 0.8, 160.48], ["met5", 2969.2, 160.48], ["met5", 0.8, 133.28], ["met5", 2969.2, 133.28], ["met5", 0.8, 106.08], ["met5", 2969.2, 106.08], ["met5", 0.8, 78.88], ["met5", 2969.2, 78.88], ["met5", 0.8, 51.68], ["met5", 2969.2, 51.68], ["met5", 0.8, 24.48], ["met5", 2969.2, 24.48]]
