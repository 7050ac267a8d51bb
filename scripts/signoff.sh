#!/usr/bin/env bash
# the whole sign-off from a clean build: both layouts, the sign-off command on both kits and the project's own
# checks. VARIANTS picks the layouts: base is release 1.2 (rtl/), eco1 is revision 0x02 (build/eco1/src).
#
# the two layouts run side by side, and after each layout its own lane runs the sign-off and the own checks:
#   - release 1.2's sign-off without --record, so its record check holds the figures to runs/signoff.csv
#   - revision 0x02's sign-off with --record, then with --release; only this lane writes runs/signoff.csv
#   - the own checks that read only the database and netlist, beside the sign-off, and those that read the
#     sign-off's extraction once it is written
# no more than two sign-offs run at once, since a third ran the machine out of memory
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"
variants=${VARIANTS:-base eco1}
results=()

run() {
  local name=$1
  shift
  echo "$(date +%T) $name"
  if "$@" >"$logs/$name.log" 2>&1; then
    results+=("PASS $name")
  else
    results+=("FAIL $name: see $logs/$name.log")
  fi
  tail -3 "$logs/$name.log"
}

# a lane runs its steps in order in the background, prints to build/signoff_logs/NAME.out and leaves its
# results in NAME.results; collect waits for it and adds its results to this run's
declare -A lane_jobs
lane() {
  local name=$1
  shift
  ( results=(); "$@"; printf '%s\n' "${results[@]}" > "$logs/$name.results" ) > "$logs/$name.out" 2>&1 &
  lane_jobs[$name]=$!
}
collect() {
  local name
  for name in "$@"; do
    wait "${lane_jobs[$name]}"
    cat "$logs/$name.out"
    mapfile -t -O "${#results[@]}" results < <(cat "$logs/$name.results" 2>/dev/null || echo "FAIL $name: no results")
  done
}
passed() {
  grep -qx "PASS $1" "$logs"/*.results 2>/dev/null || printf '%s\n' "${results[@]}" | grep -qx "PASS $1"
}
wanted() {
  [[ " $variants " == *" $1 "* ]]
}

# make's settings for the own checks of one layout
declare -A config rtl ihp_netlist
config[base]=vpc_slice
config[eco1]=vpc_slice_eco1
rtl[base]=rtl
rtl[eco1]=build/eco1/src/rtl
ihp_netlist[base]=build/ihp/results/1_synth.v
ihp_netlist[eco1]=build/ihp/results/1_synth_eco1.v
settings() {
  local variant=$1
  local spef=build/signoff/${config[$variant]}/parasitics
  echo FLOW_VARIANT="$variant" CHECK_DB="build/flow/$variant/final.odb" CHECK_SPEF_DIR="$spef" \
    CHECK_LOGS="build/own_checks/$variant" BAD_SOURCE="build/flow/$variant/final.v" BAD_WORK="build/bad_cases/$variant" \
    SPARE_RECORD="build/flow/$variant/reports/spares.tsv" SPARE_RTL="${rtl[$variant]}/vpc_regs.sv" \
    MACRO_SPEF="$spef/ss_100C_1v60.spef" VIEWS_SPEF_DIR="$spef" views_ihp_netlist="${ihp_netlist[$variant]}"
}

# revision 0x02's patched sources, made once before anything reads them, and the platform, which both
# layouts would otherwise start to build
run eco1_src make eco1-src
run platform make platform

# beside the layouts, on their own cores: the proofs, which read only the RTL, first, since their covers have
# a time-out that a loaded machine can reach; then the ihp references (ihp-timing runs make ihp-synth first,
# which writes the netlist and database that the ihp runs read)
ihp() {
  run prove make prove
  run prove_bad make prove-bad
  if wanted base; then
    run ihp_timing make ihp-timing
    run signoff_ihp signoff run signoff/vpc_slice_ihp.toml -j 4 --only lock,function,logic,goals --out build/signoff/vpc_slice_ihp.prelayout
    run signoff_ihp_early signoff run signoff/vpc_slice_ihp.toml -j 4 --early build/ihp/results/1_synth.v --out build/signoff/vpc_slice_ihp.early
  fi
  if wanted eco1; then
    run ihp_eco1_timing make IHP_VARIANT=eco1 ihp-timing
    run signoff_ihp_eco1 signoff run signoff/vpc_slice_ihp_eco1.toml -j 4 --only lock,function,logic,goals --out build/signoff/vpc_slice_ihp_eco1.prelayout
    run signoff_ihp_eco1_early signoff run signoff/vpc_slice_ihp_eco1.toml -j 4 --early build/ihp/results/1_synth_eco1.v --out build/signoff/vpc_slice_ihp_eco1.early
  fi
}
lane ihp ihp

# own checks that read only the database and netlist
static_checks() {
  local variant=$1
  local stages=build/flow/$variant
  # shellcheck disable=SC2046
  set -- $(settings "$variant")
  run "${variant}_scan_shift" env SCAN_SHIFT_WORK="build/own_checks/$variant/scan_shift" scripts/scan_shift.sh "$stages/final.v"
  run "${variant}_reset_x" env RESET_X_WORK="build/own_checks/$variant/reset_x" scripts/reset_x.sh "$stages/final.v"
  run "${variant}_floorplan" make check-floorplan "$@"
  run "${variant}_spares" make spare-report "$@"
}

# own checks on the sign-off's extraction
spef_checks() {
  local variant=$1
  # shellcheck disable=SC2046
  set -- $(settings "$variant")
  local spef=build/signoff/${config[$variant]}/parasitics
  run "${variant}_clock_report" env SPEF_slow="$spef/ss_100C_1v60.spef" SPEF_fast="$spef/ff_n40C_1v95.spef" \
    make clock-report "$@"
  run "${variant}_macro_pins" make macro-pins "$@"
  run "${variant}_clock_power" make clock-power "$@"
  run "${variant}_read_data" make read-data "$@"
  run "${variant}_margins" make margin-report "$@"
  # the views copy the ihp netlist and timing report of the same sources, which the ihp lane writes
  until [ -e "$logs/ihp.results" ]; do sleep 10; done
  run "${variant}_views" make views "$@"
}

# every bad case, once, on the first layout of the run, after its own checks; views-bad writes the views again
bad_cases() {
  local variant=$1
  # shellcheck disable=SC2046
  set -- $(settings "$variant")
  run scan_shift_bad make scan-shift-bad "$@"
  run reset_x_bad make reset-x-bad "$@"
  run floorplan_bad make check-floorplan-bad "$@"
  run clock_report_bad make clock-report-bad "$@"
  run spares_bad make spare-report-bad "$@"
  run spares_used_bad make spare-report-used-bad "$@"
  run margins_bad make margin-report-bad "$@"
  run margins_touched_bad make margin-report-touched-bad "$@"
  run views_bad make views-bad "$@"
  run macro_pins_bad make macro-pins-bad "$@"
  run read_data_bad make read-data-bad "$@"
  run reset_check_bad make reset-check-bad
}

# one layout and everything that reads it; a sign-off of a stale or missing layout would be judged as this
# run's, so the lane stops when its layout fails
layout_lane() {
  local variant=$1
  if [ "$variant" = base ]; then
    run base_layout make gds
  else
    run eco1_layout make eco1-layout
  fi
  passed "${variant}_layout" || return
  lane "${variant}_static" static_checks "$variant"
  if [ "$variant" = base ]; then
    run signoff_sky130 signoff run signoff/vpc_slice.toml -j 6
  else
    run signoff_eco1 signoff run signoff/vpc_slice_eco1.toml -j 6 --record
    lane eco1_release run signoff_eco1_release signoff run signoff/vpc_slice_eco1.toml -j 6 --release \
      --out build/signoff/vpc_slice_eco1.release
  fi
  lane "${variant}_spef" spef_checks "$variant"
  collect "${variant}_static"
  [ "$variant" = eco1 ] && collect eco1_release
  collect "${variant}_spef"
  [ "$variant" = "$first" ] && bad_cases "$variant"
}

first=${variants%% *}
for variant in $variants; do
  lane "$variant" layout_lane "$variant"
done
for variant in $variants; do
  collect "$variant"
done
collect ihp

printf '%s\n' "${results[@]}"
! printf '%s\n' "${results[@]}" | grep -q "^FAIL"
