#!/bin/sh
# usage: scripts/make_platform.sh OUTPUT_DIR
set -eu

out=${1:?output folder}
kit=${FLOW_HOME:?}/platforms/sky130hd
macros=${PDK_ROOT:?}/sky130A/libs.ref/sky130_sram_macros
sram=sky130_sram_2kbyte_1rw1r_32x512_8

rm -rf "$out/sky130hd" "$out/sram"
mkdir -p "$out/sky130hd" "$out/sram"

# platform: every kit file in place except config.mk
for file in "$kit"/*; do
  ln -s "$file" "$out/sky130hd/"
done
rm "$out/sky130hd/config.mk"

# met5 carries only the power grid, so signals stop at met4
sed 's/^export MAX_ROUTING_LAYER ?= met5$/export MAX_ROUTING_LAYER ?= met4/' \
  "$kit/config.mk" > "$out/sky130hd/config.mk"
if [ "$(diff "$kit/config.mk" "$out/sky130hd/config.mk" | grep -c '^[<>]')" -ne 2 ]; then
  echo "make_platform: the kit's MAX_ROUTING_LAYER line has changed" >&2
  exit 1
fi

# sram abstract: antenna gate area on every input pin, since the kit's LEF has none
awk '
  /^ *PIN / { input = 0 }
  /DIRECTION INPUT ;/ { input = 1 }
  { print }
  input && /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }
' "$macros/lef/$sram.lef" > "$out/sram/$sram.lef"

# sram timing: the 0.04 ns transition limit on the address and mask buses, far below the view's
# table range, stops slew repair at the slow corner (RSZ-0090); the flow holds those pins to the view's
# default_max_transition of 0.5 ns instead (plan, "Memory pin transitions")
awk '
  /^ *bus\((addr0|addr1|wmask0)\)/ { limited = 1 }
  /^ *(bus|pin)\(/ && !/^ *bus\((addr0|addr1|wmask0)\)/ && !/^ *pin\((addr|wmask)/ { limited = 0 }
  limited && /max_transition *: *0\.04 *;/ { sub(/0\.04/, "0.5") }
  { print }
' "$macros/lib/${sram}_TT_1p8V_25C.lib" > "$out/sram/${sram}_TT_1p8V_25C.lib"

inputs=$(grep -c 'DIRECTION INPUT ;' "$macros/lef/$sram.lef")
antennas=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$out/sram/$sram.lef")
limits=$(grep -c 'max_transition *: *0\.04' "$out/sram/${sram}_TT_1p8V_25C.lib" || true)
held=$(grep -c 'max_transition *: *0\.5 *;' "$out/sram/${sram}_TT_1p8V_25C.lib" || true)
kit_limits=$(grep -c 'max_transition *: *0\.04' "$macros/lib/${sram}_TT_1p8V_25C.lib" || true)
if [ "$inputs" -ne "$antennas" ] || [ "$limits" -ne 0 ] || [ "$held" -lt "$kit_limits" ]; then
  echo "make_platform: sram views not as expected ($inputs inputs, $antennas antenna entries, $limits limits left, $held of $kit_limits held to 0.5 ns)" >&2
  exit 1
fi
echo "make_platform: $out/sky130hd and $out/sram ready ($antennas sram input pins)"
