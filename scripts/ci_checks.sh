#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=()

# One named step; its log goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), log $out/$name.log"
    tail -20 "$out/$name.log"
  fi
}

# A signoff run passes on PARTIAL or OPEN (exit 0) and fails on FAIL or ERROR
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "$out/so_$name"
  grep -h "^SIGNOFF" "$out/$name.log" || true
}

TILE_RESULTS=build/flow/results/asap7/pcu_tile/base
TOP_RESULTS=build/flow/results/asap7/pcu_top/base

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants (mutants in the background)
# ----------------------------------------------------------------------------
step lock signoff lock
signoff_step top_function signoff/pcu_top.toml --only lock,design,bench,coverage
signoff_step tile_design signoff/pcu_tile.toml --only lock,design,coverage

signoff run signoff/pcu_top.toml --only mutants --out "$out/so_top_mutants" >"$out/top_mutants.log" 2>&1 &
top_mutants_pid=$!
signoff run signoff/pcu_tile.toml --only mutants --out "$out/so_tile_mutants" >"$out/tile_mutants.log" 2>&1 &
tile_mutants_pid=$!

step model_check make model-check

# Own bench builds at TILE_ROWS = 3 and 4, with the checks inside the design
step bench_own make bench-own
grep -h "^FAIL  " "$out/bench_own.log" || true

# ----------------------------------------------------------------------------
# Flow of the tile through placement, then the top's synthesis
# ----------------------------------------------------------------------------
# The flow's own checks stop the run on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
step tile_place make tile-place
step tile_views make tile-views TILE_VIEW_SOURCE=4_cts
step top_synth make top-synth

# Every register of both levels has a clock in both modes under the
# constraints as written (OpenSTA, synthesized netlists)
step clocked_registers make clocked-registers CLOCKED_DIR="$PWD/$out/clocked" \
    CLOCKED_TILE_NETLIST="$TILE_RESULTS/1_2_yosys.v" CLOCKED_TOP_NETLIST="$TOP_RESULTS/1_2_yosys.v"

# ----------------------------------------------------------------------------
# Early sign-off on each level, floorplan and scan targets
# ----------------------------------------------------------------------------
signoff_step tile_early signoff/pcu_tile.toml --early "$TILE_RESULTS/3_place.odb"
signoff_step top_early signoff/pcu_top.toml --early "$TOP_RESULTS/1_2_yosys.v"
step tile_floorplan make tile-check CHECK_STAGE=3_place

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
for level in top tile; do
  pid_name=${level}_mutants_pid
  if wait "${!pid_name}"; then
    passed=$((passed + 1))
    echo "PASS  ${level}_mutants"
  else
    failed=$((failed + 1))
    failures+=("${level}_mutants")
    echo "FAIL  ${level}_mutants, log $out/${level}_mutants.log"
    tail -20 "$out/${level}_mutants.log"
  fi
  grep -h "^SIGNOFF\|mutants" "$out/${level}_mutants.log" || true
done

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
