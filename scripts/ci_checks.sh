#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh               Landing checks, counted and summarized
# ============================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Each check runs to the end, so that one failure does not hide the next.
check() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - started)) s), last lines:"
    tail -n 25 "$OUT/$name.log"
  fi
}

# ---------------------------------------------------------------- sources
check lock        signoff lock
check model       python3 -m unittest discover -s model -v
check four_state  make four-state
check four_state_bad make four-state-bad
check eco_count   make eco-count
check eco_bench   make eco-bench THREADS="$THREADS"
check top_bench   signoff run signoff/lre_top.toml  --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_bench  -j "$THREADS"
check sram_view   make sram-view
check sram_view_bad make sram-view-bad
check head_bench  signoff run signoff/lre_head.toml --only lock,design,bench         --out build/signoff/ci_head_bench -j "$THREADS"

# ---------------------------------------------------------------- partition flow
check head_place  make head-place THREADS="$THREADS"
check head_early  signoff run signoff/lre_head.toml --early build/lre_head/placed.odb --out build/signoff/ci_head_early -j "$THREADS"
check floorplan   make floorplan-check
check floorplan_bad make floorplan-check-bad
check outline_bad make floorplan-check-outline-bad

# ---------------------------------------------------------------- top constraints
check top_synth   make top-synth THREADS="$THREADS"
check top_early   signoff run signoff/lre_top.toml --early build/lre_top/synth/lre_top.v --out build/signoff/ci_top_early -j "$THREADS"
check top_place   make top-place THREADS="$THREADS"
check floorplan_top make floorplan-check-top
check floorplan_top_bad make floorplan-check-top-bad

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
