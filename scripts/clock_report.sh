#!/usr/bin/env bash
# scripts/clock_report.sh, with CLOCK_DB, PLATFORM, SDC, REPORT_DIR and the targets set as for clock_report.tcl
set -u

# each corner in its own session, because with both corners loaded some figures mix
status=0
mkdir -p "$REPORT_DIR"
for corner in ${CORNERS:-slow fast}; do
  log=$REPORT_DIR/clock_$corner.log
  CORNER=$corner openroad -no_init -no_splash -threads 4 -exit "$(dirname "$0")/clock_report.tcl" > "$log" 2>&1
  result=$?
  grep -E "^(FAIL|clock|Error)" "$log"
  if [ $result -ne 0 ]; then
    grep -q "^clock_report:" "$log" || echo "clock_report: stopped at $corner with status $result, see $log"
    status=1
  fi
done
exit $status
