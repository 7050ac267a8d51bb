# revision 0x02 of the ihp reference: signoff/vpc_slice_ihp.toml with the patched sources (make eco1-src)
# and their own synthesis results (make IHP_VARIANT=eco1 ihp-synth); the rest is the same
include = "signoff/vpc_slice_ihp_eco1.limits.toml"
design = "designs/vpc_slice_ihp_eco1.json"
patience = 4

# the reference is not laid out, so odb names the synthesis stage's database (the same netlist, unplaced),
# which only the function, logic and early checks read
[files]
synth = "build/ihp/results/1_synth_eco1.v"
odb = "build/ihp/results/ihp-sg13g2/vpc_slice_ihp/eco1/1_synth.odb"

[[mode]]
name = "func"
sdc = ["constraints/vpc_slice_ihp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpc_slice_ihp.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# the kit's behaviour with a check that no word is written on one port and read on the other at one edge
model = ["tb/vpc_sram_model_ihp.sv"]

# clock-domain crossings, the same as in the sky130 layout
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

# structure
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "err_data[31]"]
reason = "not decoded, as the Interface specification states: burst type and protection mean nothing to this slave, a transfer is taken when ahb_htrans[1] is 1, and err_data bit 31 is reserved"

[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "the reference is not laid out and its chains are never stitched, so the scan inputs reach no flop"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the RTL ties the scan outputs to 0 until the chains are stitched, which only a layout does"
