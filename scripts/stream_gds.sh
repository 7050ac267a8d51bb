#!/usr/bin/env bash
# streams a routed DEF and the kit's cell and sram layouts into one GDS
set -euo pipefail

def=${1:?routed DEF}
gds=${2:?output GDS}
platform=${3:?platform folder made by make_platform.sh}

tech=$(dirname "$gds")/klayout.lyt
kit_gds=$PDK_ROOT/sky130A/libs.ref
# the LEF paths in a .lyt count from the DEF's folder, so they are written relative to it
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sky130hd/sky130hd.lyt" \
  --output "$tech" \
  --lef-files "$platform/sky130hd/lef/sky130_fd_sc_hd.tlef" "$platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef" \
    "$platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
  --reference-dir "$(dirname "$def")"

# cells come from the kit's own library rather than the flow's copy
klayout -zz -rd design_name=vpc_slice \
  -rd in_def="$def" \
  -rd in_files="$kit_gds/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $kit_gds/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds" \
  -rd seal_file="" \
  -rd out_file="$gds" \
  -rd tech_file="$tech" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$gds"
