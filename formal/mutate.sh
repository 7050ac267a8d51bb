#!/usr/bin/env bash
# mutated copies of rtl modules for the miters, written to the folder in $2
# FORMAL_RTL names another source folder, such as revision 0x02's build/eco1/src/rtl
set -euo pipefail

mutant=$1
out=$2
rtl=${FORMAL_RTL:-$(dirname "$0")/../rtl}
mkdir -p "$out"

# each edit must find its line, so a changed rtl stops the proof instead of proving the original against itself
replace() {
  local file=$1 old=$2 new=$3
  grep -qxF -- "$old" "$file" || { echo "mutate.sh: no line '$old' in $file"; exit 1; }
  OLD=$old NEW=$new awk '$0 == ENVIRON["OLD"] {print ENVIRON["NEW"]; next} {print}' "$file" > "$file.tmp"
  mv "$file.tmp" "$file"
}

remove() {
  local file=$1 old=$2
  grep -qxF -- "$old" "$file" || { echo "mutate.sh: no line '$old' in $file"; exit 1; }
  OLD=$old awk '$0 != ENVIRON["OLD"]' "$file" > "$file.tmp"
  mv "$file.tmp" "$file"
}

# a request register of vpc_update moved into its own flop without reset
update_no_reset() {
  local file=$out/vpc_update_mutant.sv register=$1 value=$2
  remove "$file" "      $register <= 1'b0;"
  remove "$file" "      $register <= $value;"
  replace "$file" "  logic op_clear;" "  logic op_clear;

  always_ff @(posedge clk) begin
    if (start) begin
      $register <= $value;
    end
  end"
}

case $mutant in
  op_read | op_read_lms)
    cp "$rtl/vpc_update.sv" "$out/vpc_update_mutant.sv"
    replace "$out/vpc_update_mutant.sv" "module vpc_update (" "module vpc_update_mutant ("
    update_no_reset op_read "take_cmd & cmd_read"
    if [ "$mutant" = op_read_lms ]; then
      update_no_reset op_lms take_beat
    fi
    ;;

  cfg_req_stage1)
    cp "$rtl/vpc_sync.sv" "$out/vpc_sync_mutant.sv"
    replace "$out/vpc_sync_mutant.sv" "module vpc_sync #(" "module vpc_sync_mutant #("
    remove "$out/vpc_sync_mutant.sv" "      stage1 <= '0;"
    remove "$out/vpc_sync_mutant.sv" "      stage1 <= async_in;"
    replace "$out/vpc_sync_mutant.sv" "  logic [WIDTH-1:0] stage2;" "  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_in;
  end"
    cp "$rtl/vpc_cdc.sv" "$out/vpc_cdc_mutant.sv"
    replace "$out/vpc_cdc_mutant.sv" "module vpc_cdc (" "module vpc_cdc_mutant ("
    replace "$out/vpc_cdc_mutant.sv" "  vpc_sync u_cfg_req_sync (" "  vpc_sync_mutant u_cfg_req_sync ("
    ;;

  core_running)
    cp "$rtl/vpc_cdc.sv" "$out/vpc_cdc_mutant.sv"
    replace "$out/vpc_cdc_mutant.sv" "module vpc_cdc (" "module vpc_cdc_mutant ("
    replace "$out/vpc_cdc_mutant.sv" \
      "  assign status_start = !status_loaded & !status_req & !status_ack_core & fab_alive & core_running;" \
      "  assign status_start = !status_loaded & !status_req & !status_ack_core & fab_alive & 1'b1;"
    ;;

  capture_valid)
    cp "$rtl/vpc_update.sv" "$out/vpc_update_mutant.sv"
    replace "$out/vpc_update_mutant.sv" "module vpc_update (" "module vpc_update_mutant ("
    replace "$out/vpc_update_mutant.sv" "      capture_valid <= 3'b000;" "      capture_valid <= 3'b001;"
    ;;

  busy_clearing)
    cp "$rtl/vpc_cdc.sv" "$out/vpc_cdc_mutant.sv"
    replace "$out/vpc_cdc_mutant.sv" "module vpc_cdc (" "module vpc_cdc_mutant ("
    replace "$out/vpc_cdc_mutant.sv" \
      "  assign busy_clearing = command_busy & !command_start & (!core_alive | (!cmd_loaded & !cmd_req & !cmd_ack_fab));" \
      "  assign busy_clearing = command_busy & !command_start & (!core_alive | (!1'b0 & !cmd_req & !cmd_ack_fab));"
    ;;

  read_active)
    cp "$rtl/kit/ihp/vpc_coef_ram.sv" "$out/vpc_coef_ram_mutant.sv"
    replace "$out/vpc_coef_ram_mutant.sv" "module vpc_coef_ram (" "module vpc_coef_ram_mutant ("
    replace "$out/vpc_coef_ram_mutant.sv" \
      "  assign read_active = read_enable & ~scan_en;" \
      "  assign read_active = read_enable & 1'b1;"
    ;;

  *)
    echo "mutate.sh: unknown mutant $mutant"
    exit 1
    ;;
esac
