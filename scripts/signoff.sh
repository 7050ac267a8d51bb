#!/usr/bin/env bash
# the whole sign-off from a clean build: layout, the sign-off command on both kits and the project's own checks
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

# the ihp reference runs beside the sky130 layout, on its own cores
# ihp-timing runs make ihp-synth first, which writes the netlist and database that the ihp runs read
ihp() {
  run ihp_timing make ihp-timing
  run signoff_ihp signoff run signoff/vpc_slice_ihp.toml -j 4 --only lock,function,logic,goals --out build/signoff/vpc_slice_ihp.prelayout
  run signoff_ihp_early signoff run signoff/vpc_slice_ihp.toml -j 4 --early build/ihp/results/1_synth.v --out build/signoff/vpc_slice_ihp.early
  printf '%s\n' "${results[@]}" > "$logs/ihp.results"
}
ihp > "$logs/ihp.out" 2>&1 &
ihp_job=$!

run layout make gds
# a sign-off of a stale or missing layout would be recorded as this run's, so it stops here
if [ "${results[-1]}" != "PASS layout" ]; then
  wait $ihp_job
  printf '%s\n' "${results[@]}"
  exit 1
fi
run signoff_sky130 signoff run signoff/vpc_slice.toml -j 8 --record
wait $ihp_job
cat "$logs/ihp.out"
mapfile -t -O "${#results[@]}" results < <(cat "$logs/ihp.results" 2>/dev/null || echo "FAIL ihp: no results")
run scan_shift scripts/scan_shift.sh "$stages/final.v"
run reset_x scripts/reset_x.sh "$stages/final.v"
run clock_report env SPEF_slow="$(ls build/signoff/vpc_slice/parasitics/*ss_100C_1v60*.spef 2>/dev/null | head -1)" \
  SPEF_fast="$(ls build/signoff/vpc_slice/parasitics/*ff_n40C_1v95*.spef 2>/dev/null | head -1)" \
  make clock-report CLOCK_DB="$stages/final.odb"
run macro_pins make macro-pins
run clock_power make clock-power
run read_data make read-data
run floorplan make check-floorplan
run views make views
run spares make spare-report
run margins make margin-report

# the own checks' bad cases and the proofs, each of which must fail or refute as its target expects
run scan_shift_bad make scan-shift-bad
run reset_x_bad make reset-x-bad
run clock_report_bad make clock-report-bad
run macro_pins_bad make macro-pins-bad
run read_data_bad make read-data-bad
run floorplan_bad make check-floorplan-bad
run views_bad make views-bad
run spares_bad make spare-report-bad
run margins_bad make margin-report-bad
run prove make prove
run prove_bad make prove-bad

printf '%s\n' "${results[@]}"
! printf '%s\n' "${results[@]}" | grep -q "^FAIL"
