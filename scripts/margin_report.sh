#!/usr/bin/env bash
# scripts/margin_report.sh, with MARGIN_DB, SPEF_DIR, PLATFORM, SDC and REPORT_DIR set
set -u

# each corner in its own session
status=0
mkdir -p "$REPORT_DIR"
root=$(cd "$(dirname "$0")/.." && pwd)
scale=$(awk '$2 == "::margin_cap_scale" { print $3 }' "$root/flow/sky130/margins.tcl")
python3 "$root/scripts/margin_liberty.py" "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
  "$REPORT_DIR/ss_100C_1v60_margin.lib" "$scale" || exit 1
for corner in slow fast; do
  case $corner in
    slow) spef=$SPEF_DIR/ss_100C_1v60.spef ;;
    fast) spef=$SPEF_DIR/ff_n40C_1v95.spef ;;
  esac
  log=$REPORT_DIR/margin_$corner.log
  CORNER=$corner SPEF=$spef MARGIN_LIB=$REPORT_DIR/ss_100C_1v60_margin.lib \
    openroad -no_init -no_splash -threads 4 -exit "$root/scripts/margin_report.tcl" > "$log" 2>&1
  result=$?
  grep -E "^(FAIL|margin|  data net|Error)" "$log"
  if [ $result -ne 0 ]; then
    grep -q "^margin_report:" "$log" || echo "margin_report: stopped at $corner with status $result, see $log"
    status=1
  elif ! grep -q "^margin_report: 0 failures" "$log"; then
    echo "margin_report: no verdict at $corner, see $log"
    status=1
  fi
done
exit $status
