#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# each step runs in the background and leaves its exit code beside its log
step() {
  local name=$1
  shift
  ( "$@" >"$logs/$name.log" 2>&1; echo $? >"$logs/$name.rc" ) &
}

# the outline goal is measured on the placed database, and the goals need the bench's figures beside it
flow_then_checks() {
  make ci-place || return 1
  make check-floorplan-bad || return 1
  signoff run signoff/vpc_slice.toml --early "$(make -s print-placed-odb)" || return 1
  signoff run signoff/vpc_slice.toml -j 4 --only lock,design,bench,placement,goals \
    -D routed="$(make -s print-placed-odb)" --out build/signoff/vpc_slice.goals
}

ihp_then_early() {
  make ihp-synth || return 1
  signoff run signoff/vpc_slice_ihp.toml --early "$(make -s print-ihp-netlist)"
}

# revision 0x02's patched sources, made once before the steps that read them
make eco1-src > "$logs/eco1_src.log" 2>&1
echo $? > "$logs/eco1_src.rc"

step bench_sky130 signoff run signoff/vpc_slice.toml -j 4 --only lock,design,bench,coverage,mutants
step bench_eco1 signoff run signoff/vpc_slice_eco1.toml -j 4 --only lock,design,bench,coverage,mutants \
  --out build/signoff/vpc_slice_eco1.bench
step reset_check_bad make reset-check-bad
step bench_ihp_eco1 signoff run signoff/vpc_slice_ihp_eco1.toml -j 2 --only lock,design,bench,goals \
  --out build/signoff/vpc_slice_ihp_eco1.bench
step bench_ihp signoff run signoff/vpc_slice_ihp.toml -j 2 --only lock,design,bench,goals --out build/signoff/vpc_slice_ihp.bench
step flow_sky130 flow_then_checks
step flow_ihp ihp_then_early
step proofs make prove prove-bad
wait

passed=0
failed=0
for rc_file in "$logs"/*.rc; do
  name=$(basename "$rc_file" .rc)
  if [ "$(cat "$rc_file")" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name: $(tail -1 "$logs/$name.log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -60 "$logs/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
