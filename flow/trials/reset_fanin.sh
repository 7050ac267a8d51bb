#!/usr/bin/env bash
# fan-in trace of revision 0x02: registers on the asynchronous core reset within N register stages of a memory
# pin. usage: flow/trials/reset_fanin.sh [stages] [source folder], default 3 and build/eco1/src (make eco1-src)
set -euo pipefail
cd "$(dirname "$0")/../.."
stages=${1:-3}
src=${2:-build/eco1/src}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the kit cells are black boxes here
cat > "$work/cells.sv" <<'VERILOG'
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule
(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0,
  input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1);
endmodule
(* blackbox *)
module sky130_fd_sc_hd__conb_1 (output HI, output LO);
endmodule
VERILOG

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/vpc_slice_eco1.json'))['files']))")
files=${files//build\/eco1\/src/$src}
yosys -q -p "read_slang $work/cells.sv $files --top vpc_slice; proc; flatten; opt_clean; write_json $work/netlist.json"
python3 flow/trials/reset_fanin.py "$work/netlist.json" "$stages"
