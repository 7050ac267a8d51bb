#!/usr/bin/env bash
# the reset assertions of revision 0x02 must fire when registers that they guard take the asynchronous reset
# again, as in revision 0x01: the bench's reset runs are run through the sign-off command on such a copy, in a
# project folder of links beside the real one. three copies: the engine's armed register and the lanes' slot
# registers, the core side of the command and configuration handshakes, and the lanes' engine fetch flags
set -euo pipefail
cd "$(dirname "$0")/../.."
test -s build/eco1/src/rtl/vpc_update.sv || { echo "reset_check_bad: no patched copy in build/eco1/src, run make eco1-src first"; exit 1; }

copy() {
  work=build/bad_cases/$1
  rm -rf "$work"
  mkdir -p "$work/root/build/eco1"
  for item in designs signoff constraints doc flow tb; do
    ln -s "$PWD/$item" "$work/root/$item"
  done
  cp -a build/eco1/src "$work/root/build/eco1/src"
  rtl=$work/root/build/eco1/src/rtl
}

# put the asynchronous reset back on one register block or synchronizer, found by its text
revert() {
  local file=$1 old=$2 new=$3
  python3 - "$file" "$old" "$new" <<'PYTHON'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("reset_check_bad: no single '%s' in %s" % (old.strip().splitlines()[-1], path))
open(path, "w").write(text.replace(old, new))
PYTHON
  local last=${old##*$'\n'}
  echo "reset_check_bad: '${last#"${last%%[! ]*}"}' in $(basename "$file") takes the asynchronous reset"
}
revert_block() {
  local file=$1 clock=$2 reset=$3 stop=$4 first=$5
  revert "$file" "  always_ff @(posedge $clock) begin"$'\n'"    if ($stop) begin"$'\n'"      $first" \
    "  always_ff @(posedge $clock or negedge $reset) begin"$'\n'"    if (!$reset) begin"$'\n'"      $first"
}

# the bench's reset runs must each fail on one of the named assertions
expect_fail() {
  local files=$1 run pattern
  local log=$work/check.log
  if (cd "$work/root" && signoff run signoff/vpc_slice_eco1.toml -j 4 --only design,bench --out ../out) > "$log" 2>&1; then
    echo "reset_check_bad: the bench passed the copy in $work"
    exit 1
  fi
  grep -E "^(PASS|FAIL)|fail run" "$log"
  for run in test=core_reset test=both_resets test=reset_sweep; do
    pattern="fail run/$run: .*\($files\):[0-9]*: Assertion failed"
    grep -q "$pattern" "$log" || { echo "reset_check_bad: run $run did not fail on an assertion in $files"; exit 1; }
  done
  echo "reset_check_bad: assertions in $files fire in core_reset, both_resets and reset_sweep"
}

copy reset_check
revert_block "$rtl/vpc_update.sv" clk rst_n stop "armed <= 1'b0;"
revert_block "$rtl/vpc_lane.sv" clk rst_n stop "slot_symbol <= 1'b0;"
expect_fail 'vpc_update.sv\|vpc_lane.sv'

copy reset_check_handshake
revert_block "$rtl/vpc_cdc.sv" core_clk core_rst_n core_stop "cmd_valid <= 1'b0;"
revert_block "$rtl/vpc_cdc.sv" core_clk core_rst_n core_stop "cfg_ack <= 1'b0;"
for request in cfg_req cmd_req; do
  revert "$rtl/vpc_cdc.sv" "    .rst_n    (1'b1),"$'\n'"    .async_in ($request)," "    .rst_n    (core_rst_n),"$'\n'"    .async_in ($request),"
done
expect_fail 'vpc_cdc.sv\|vpc_update.sv'

copy reset_check_fetch
revert_block "$rtl/vpc_lane.sv" clk rst_n stop "slot_engine <= 1'b0;"
expect_fail 'vpc_lane.sv'
