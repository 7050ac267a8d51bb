#!/bin/bash
# Trial, run by hand, not by any make target: why the IHP reference of revision 0x02 has 409 more cells than
# release 1.2's, almost all in the four lanes, whose RTL eco/rev02.patch does not touch.
# It synthesizes three copies of rtl/ with release 1.2's IHP settings (make ihp-synth IHP_VARIANT=...):
#   trial_id    only the revision value of eco/rev02.patch (rtl/vpc_regs.sv)
#   trial_rule  only the new rule of eco/rev02.patch (rtl/vpc_update.sv)
#   trial_dead  release 1.2's RTL with one term in rtl/vpc_update.sv that nothing reads, which synthesis removes
# and prints the cells of each module in each netlist beside release 1.2's and revision 0x02's.
# Use: flow/trials/ihp_eco1_cell_count.sh, in a checkout whose build/ holds build/ihp/results/1_synth.v and
# 1_synth_eco1.v (make ihp-synth, and make eco1-src then make ihp-synth IHP_VARIANT=eco1). About 10 minutes.
# Result: runs/r33_eco1_run.rst, "IHP cell count".
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
results=build/ihp/results
for file in $results/1_synth.v $results/1_synth_eco1.v; do
  test -s $file || { echo "ihp_eco1_cell_count: $file is missing" >&2; exit 1; }
done

patched=$(mktemp -d)
trap 'rm -rf "$patched"' EXIT
cp -r rtl model tests "$patched"/
(cd "$patched" && patch -p1 -s < "$root"/eco/rev02.patch)
for file in vpc_regs.sv vpc_update.sv; do
  cmp -s rtl/$file "$patched"/rtl/$file && { echo "ihp_eco1_cell_count: the patch does not change rtl/$file" >&2; exit 1; }
done

for variant in trial_id trial_rule trial_dead; do
  rm -rf build/$variant
  mkdir -p build/$variant/src
  cp -r rtl build/$variant/src/
done
cp "$patched"/rtl/vpc_regs.sv build/trial_id/src/rtl/
cp "$patched"/rtl/vpc_update.sv build/trial_rule/src/rtl/
dead='  logic trial_unused;\n  assign trial_unused = cfg_update_en \& (beat[30:27] != 4'"'"'b0000);'
sed -i "/^  assign beat_applied =/i\\$dead" build/trial_dead/src/rtl/vpc_update.sv
grep -q "assign trial_unused" build/trial_dead/src/rtl/vpc_update.sv \
  || { echo "ihp_eco1_cell_count: the unread term was not inserted" >&2; exit 1; }

pids=()
for variant in trial_id trial_rule trial_dead; do
  make --no-print-directory ihp-synth IHP_VARIANT=$variant > build/$variant/synth.log 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait $pid || { echo "ihp_eco1_cell_count: a synthesis failed, see build/trial_*/synth.log" >&2; exit 1; }
done

python3 - $results/1_synth.v $results/1_synth_trial_id.v $results/1_synth_trial_rule.v \
  $results/1_synth_trial_dead.v $results/1_synth_eco1.v <<'EOF'
import re, sys
for path in sys.argv[1:]:
    counts, module = {}, None
    for line in open(path):
        match = re.match(r'module (\S+?)[ (]', line)
        if match:
            module = match.group(1).replace('\\vpc_lane$vpc_slice.', '')
            counts[module] = 0
        elif re.match(r'\s*sg13g2_\w+\s+\S+', line):
            if module is None:
                sys.exit(f'ihp_eco1_cell_count: a cell outside any module in {path}')
            counts[module] += 1
    if not counts or not sum(counts.values()):
        sys.exit(f'ihp_eco1_cell_count: no cells read from {path}')
    print(f'{path.split("/")[-1]:24} {sum(counts.values()):6}  ' + '  '.join(f'{m} {n}' for m, n in counts.items()))
EOF
