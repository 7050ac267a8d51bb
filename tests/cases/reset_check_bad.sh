#!/usr/bin/env bash
# the reset assertions of revision 0x02 must fire when the engine's armed register and the lanes' slot
# registers take the asynchronous reset again, as in revision 0x01: the bench's reset runs are run through
# the sign-off command on such a copy, in a project folder of links beside the real one
set -euo pipefail
cd "$(dirname "$0")/../.."
work=build/bad_cases/reset_check
test -s build/eco1/src/rtl/vpc_update.sv || { echo "reset_check_bad: no patched copy in build/eco1/src, run make eco1-src first"; exit 1; }
rm -rf "$work"
mkdir -p "$work/root/build/eco1"
for item in designs signoff constraints doc flow tb; do
  ln -s "$PWD/$item" "$work/root/$item"
done
cp -a build/eco1/src "$work/root/build/eco1/src"
rtl=$work/root/build/eco1/src/rtl

# put the asynchronous reset back on one register block, found by its first assignment
revert() {
  local file=$1 first=$2
  python3 - "$file" "$first" <<'PYTHON'
import sys
path, first = sys.argv[1], sys.argv[2]
text = open(path).read()
old = "  always_ff @(posedge clk) begin\n    if (stop) begin\n      " + first
new = "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      " + first
if text.count(old) != 1:
    sys.exit("reset_check_bad: no synchronous clear of '%s' in %s" % (first, path))
open(path, "w").write(text.replace(old, new))
PYTHON
  echo "reset_check_bad: $first in $(basename "$file") takes the asynchronous reset"
}
revert "$rtl/vpc_update.sv" "armed <= 1'b0;"
revert "$rtl/vpc_lane.sv" "slot_symbol <= 1'b0;"

tests="+test=core_reset +test=both_resets +test=reset_sweep"
log=$work/check.log
if (cd "$work/root" && signoff run signoff/vpc_slice_eco1.toml -j 4 --only design,bench --out ../out) > "$log" 2>&1; then
  echo "reset_check_bad: the bench passed a copy whose memory ports see the asynchronous reset"
  exit 1
fi
grep -E "^(PASS|FAIL)|fail run" "$log"
for test in $tests; do
  run=${test#+}
  grep -q "fail run/$run: .*vpc_update.sv:[0-9]*: Assertion failed\|fail run/$run: .*vpc_lane.sv:[0-9]*: Assertion failed" "$log" \
    || { echo "reset_check_bad: run $run did not fail on a reset assertion"; exit 1; }
done
echo "reset_check_bad: the reset assertions fire in core_reset, both_resets and reset_sweep"
