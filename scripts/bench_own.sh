#!/usr/bin/env bash
# ============================================================================
# bench_own.sh : runs one own bench build and judges each log
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# build directory, plusargs for every run, then the runs (test=reset_cfg,seed=4)
build=$1
extra=$2
shift 2

binary=$build/obj/bench
failed=0

for run in "$@"; do
  log=$build/$run.log
  start=$EPOCHREALTIME
  # shellcheck disable=SC2086
  "$binary" +verilator+seed+1 +${run//,/ +} $extra +period_ns=1 >"$log" 2>&1
  code=$?
  seconds=$(awk "BEGIN { print $EPOCHREALTIME - $start }")
  label="$(basename "$build") $run"

  # exit 0, a BENCH PASS line and no error line
  if ((code == 0)) && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|^ERROR" "$log"; then
    printf "PASS  %-40s %6.1f s\n" "$label" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-40s %6.1f s, exit %d, log %s\n" "$label" "$seconds" "$code" "$log"
    grep -m 8 "ERROR\|%Error\|BENCH FAIL" "$log" | sed "s/^/      /"
  fi
done

((failed == 0))
