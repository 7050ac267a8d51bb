#!/usr/bin/env bash
# the whole sign-off from a clean build: layout, the sign-off command on both kits and the project's own checks
#
# after the layout, independent steps run side by side in lanes, each a background job that writes its results
# to build/signoff_logs/NAME.results:
#   - release 1.2's sign-off, judged against runs/signoff.csv (its record check), while revision 0x02's ECO is
#     built from release 1.2's final database and signed off with --record, then --release; only the
#     revision's run writes runs/signoff.csv, so no two runs write it at once
#   - the own checks that read only the databases and netlists, beside the sign-offs
#   - the own checks that read a sign-off's extraction, once that sign-off has written it
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"
stages=$(make -s print-stages)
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

# revision 0x02's patched sources, made once before anything reads them, and the platform, which the
# revision's synthesis in the background and the layout would otherwise both start to build
run eco1_src make eco1-src
run platform make platform

# beside the layout, on their own cores: the revision's sky130 synthesis, which its ECO needs; the ihp
# references (ihp-timing runs make ihp-synth first, which writes the netlist and database that the ihp runs
# read); the proofs, which read only the RTL
lane eco1_synth run eco1_synth make eco1-synth
ihp() {
  # the proofs first, while the layout is in synthesis: their covers have a time-out, which a loaded machine
  # can reach
  run prove make prove
  run prove_bad make prove-bad
  run ihp_timing make ihp-timing
  run signoff_ihp signoff run signoff/vpc_slice_ihp.toml -j 4 --only lock,function,logic,goals --out build/signoff/vpc_slice_ihp.prelayout
  run signoff_ihp_early signoff run signoff/vpc_slice_ihp.toml -j 4 --early build/ihp/results/1_synth.v --out build/signoff/vpc_slice_ihp.early
  run ihp_eco1_timing make IHP_VARIANT=eco1 ihp-timing
  run signoff_ihp_eco1 signoff run signoff/vpc_slice_ihp_eco1.toml -j 4 --only lock,function,logic,goals --out build/signoff/vpc_slice_ihp_eco1.prelayout
  run signoff_ihp_eco1_early signoff run signoff/vpc_slice_ihp_eco1.toml -j 4 --early build/ihp/results/1_synth_eco1.v --out build/signoff/vpc_slice_ihp_eco1.early
}
lane ihp ihp

run layout make gds
# a sign-off of a stale or missing layout would be judged as this run's, so it stops here
if [ "${results[-1]}" != "PASS layout" ]; then
  collect eco1_synth ihp
  printf '%s\n' "${results[@]}"
  exit 1
fi
# the ECO needs the revision's netlist
collect eco1_synth

# revision 0x02: the metal-only ECO on a copy of the base's final database, its own checks on the databases
# and netlist beside its sign-off, then those on the sign-off's extraction beside the release run, which
# follows the run that records. no more than two sign-offs run at once: a third ran the machine out of memory
eco1() {
  run eco1_layout make eco1-layout
  passed eco1_layout || return
  run eco1_connections_bad make eco1-connections-bad
  lane eco1_static eco1_static
  run signoff_eco1 signoff run signoff/vpc_slice_eco1.toml -j 6 --record
  lane eco1_release run signoff_eco1_release signoff run signoff/vpc_slice_eco1.toml -j 6 --release \
    --out build/signoff/vpc_slice_eco1.release
  run eco1_clock_report make eco1-clock-report
  run eco1_macro_pins make eco1-macro-pins
  run eco1_margins make eco1-margin-report
  # the views copy the ihp netlist and timing report of the revision, which the ihp lane writes
  until [ -e "$logs/ihp.results" ]; do sleep 10; done
  run eco1_views make eco1-views
  collect eco1_static eco1_release
}
eco1_static() {
  run eco1_scan_shift make eco1-scan-shift
  run eco1_reset_x make eco1-reset-x
  run eco1_spares make eco1-spare-report
  run eco1_connections make eco1-connections
  run eco1_li1 make eco1-li1
}
lane eco1 eco1

# the base's own checks and bad cases that read only its databases and netlist, beside the sign-offs
base_static() {
  run scan_shift scripts/scan_shift.sh "$stages/final.v"
  run reset_x scripts/reset_x.sh "$stages/final.v"
  run floorplan make check-floorplan
  run spares make spare-report
  run scan_shift_bad make scan-shift-bad
  run reset_x_bad make reset-x-bad
  run floorplan_bad make check-floorplan-bad
  run clock_report_bad make clock-report-bad
  run spares_bad make spare-report-bad
  run spares_used_bad make spare-report-used-bad
  run eco1_li1_bad make eco1-li1-bad
}
lane base_static base_static

# release 1.2's sign-off; without --record its record check holds the figures to runs/signoff.csv
run signoff_sky130 signoff run signoff/vpc_slice.toml -j 6

# the base's checks on the sign-off's extraction, in two lanes; views-bad writes the views again, so views,
# its bad cases and the revision's LEF comparison stay in one lane
base_spef() {
  run clock_report env SPEF_slow="$(ls build/signoff/vpc_slice/parasitics/*ss_100C_1v60*.spef 2>/dev/null | head -1)" \
    SPEF_fast="$(ls build/signoff/vpc_slice/parasitics/*ff_n40C_1v95*.spef 2>/dev/null | head -1)" \
    make clock-report CLOCK_DB="$stages/final.odb"
  run macro_pins make macro-pins
  run clock_power make clock-power
  run read_data make read-data
  run margins make margin-report
  run margins_bad make margin-report-bad
  run margins_touched_bad make margin-report-touched-bad
}
lane base_spef base_spef
# the views copy the ihp netlist and timing report, which the ihp lane writes
collect ihp
run views make views
run views_bad make views-bad
run macro_pins_bad make macro-pins-bad
run read_data_bad make read-data-bad

collect base_spef base_static eco1
# the revision's abstract against release 1.2's, once both views are written and views-bad has ended
if passed views_bad && passed eco1_views; then
  run eco1_lef make eco1-lef
else
  results+=("FAIL eco1_lef: the views of both databases were not written")
fi

printf '%s\n' "${results[@]}"
! printf '%s\n' "${results[@]}" | grep -q "^FAIL"
