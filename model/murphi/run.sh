#!/usr/bin/env bash
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
build=$model_dir/../../build/murphi
mkdir -p "$build"
threads=4
failures=0

# check NAME SOURCE EXPECT: EXPECT is "pass" or a line the verifier must print
check() {
  local name=$1 source=$2 expect=$3 status=fail
  rumur --quiet --threads "$threads" --deadlock-detection off "$source" -o "$build/$name.c"
  cc -std=c11 -O2 -mcx16 "$build/$name.c" -o "$build/$name" -lpthread
  local start=$SECONDS
  if timeout 300 "$build/$name" > "$build/$name.log" 2>&1; then
    status=pass
  fi
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states' "$build/$name.log" | tail -1 || true)

  if [ "$expect" = pass ]; then
    if [ "$status" = pass ]; then
      printf '%-22s pass    %-16s %4d s\n' "$name" "$states" "$seconds"
      return
    fi
  elif [ "$status" = fail ] && grep -qF "$expect" "$build/$name.log"; then
    printf '%-22s fails   %-16s %4d s  %s\n' "$name" "$states" "$seconds" "$expect"
    return
  fi
  printf '%-22s WRONG   %-16s %4d s  expected: %s\n' "$name" "$states" "$seconds" "$expect"
  failures=$((failures + 1))
}

# variant NAME SOURCE PATTERN REPLACEMENT: a broken copy under the build directory
variant() {
  local name=$1 source=$2 pattern=$3 replacement=$4
  sed "s/^  $pattern;/  $replacement;/" "$source" > "$build/$name.m"
  if cmp -s "$source" "$build/$name.m"; then
    echo "$name: '$pattern' not found in $source" >&2
    exit 1
  fi
}

pipe=$model_dir/vpc_update_pipe.m
crossing=$model_dir/vpc_crossing.m

check update_pipe "$pipe" pass
check crossing "$crossing" pass

# every property must be seen to fail, and one thread keeps the first error found the same
threads=1
pipe_faults=(
  "write to a tone while a symbol reads it from memory"
  "read and write of one word in one cycle"
  "symbol used a mix of coefficient sets"
  "read and write of one word in one cycle"
  "request served out of arrival order"
  "symbol used an older coefficient set than an earlier symbol of its tone"
  "request not finished within the free-cycle bound"
  "memory after an lms burst differs from the reference"
  'liveness property "engine drains" violated'
)
for index in "${!pipe_faults[@]}"; do
  fault=$((index + 1))
  variant "update_pipe_fault$fault" "$pipe" "fault: 0" "fault: $fault"
  check "update_pipe_fault$fault" "$build/update_pipe_fault$fault.m" "${pipe_faults[$index]}"
done

crossing_faults=(
  "command executed with another command's payload"
  "command request withdrawn before the core acknowledged it"
  "command executed twice"
  "command executed with another command's payload"
  "core sampled the configuration while it changed"
  "core sampled the configuration while it changed"
  "command ended without an acknowledge and without cmd_error"
  "cfg_pending cleared before the last write landed"
  'liveness property "crossings settle after the last reset" violated'
  "core still holds a configuration at the end of a fabric reset"
)
for index in "${!crossing_faults[@]}"; do
  fault=$((index + 1))
  variant "crossing_fault$fault" "$crossing" "fault: 0" "fault: $fault"
  check "crossing_fault$fault" "$build/crossing_fault$fault.m" "${crossing_faults[$index]}"
done

variant crossing_short_reset "$crossing" "reset_edges: 3" "reset_edges: 2"
check crossing_short_reset "$build/crossing_short_reset.m" "core still holds a configuration at the end of a fabric reset"

if [ "$failures" -ne 0 ]; then
  echo "$failures model runs did not give the expected result"
  exit 1
fi
echo "all model runs gave the expected result"
