#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh               Landing checks, counted and summarized
# ============================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
OUT=build/ci
mkdir -p "$OUT"
rm -f "$OUT"/*.status "$OUT"/*.report "$OUT/checks.list"
REPORT=/dev/stdout

# Each check runs to the end, so that one failure does not hide the next. Its
# name is listed before it starts and its result is a file of its own, so a
# check that is stopped before it writes a result counts as failed.
check() {
  local name=$1
  shift
  local started=$SECONDS
  echo "$name" >> "$OUT/checks.list"
  {
    echo "=== $name: $*"
    if "$@" >"$OUT/$name.log" 2>&1; then
      echo passed > "$OUT/$name.status"
      echo "--- $name passed ($((SECONDS - started)) s)"
    else
      echo failed > "$OUT/$name.status"
      echo "--- $name FAILED ($((SECONDS - started)) s), last lines:"
      tail -n 25 "$OUT/$name.log"
    fi
  } >> "$REPORT"
}

# ---------------------------------------------------------------- quick checks
# The SRAM power view is written here, before the two groups that read it.
check lock        signoff lock
check model       python3 -m unittest discover -s model -v
check four_state  make four-state
check four_state_bad make four-state-bad
check eco_count   make eco-count
check sram_view   make sram-view
check sram_view_bad make sram-view-bad

# ---------------------------------------------------------------- two groups side by side
# The simulations and the layout stages share no build folder, so they run
# at the same time, each with THREADS jobs or threads. Each group writes its
# lines to a report of its own, printed after both have ended.
(
  REPORT=$OUT/benches.report
  check eco_bench   make eco-bench THREADS="$THREADS"
  check top_bench   signoff run signoff/lre_top.toml  --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_bench  -j "$THREADS"
  check head_bench  signoff run signoff/lre_head.toml --only lock,design,bench         --out build/signoff/ci_head_bench -j "$THREADS"
) &
benches=$!
(
  REPORT=$OUT/layout.report
  # partition flow
  check head_place  make head-place THREADS="$THREADS"
  check head_early  signoff run signoff/lre_head.toml --early build/lre_head/placed.odb --out build/signoff/ci_head_early -j "$THREADS"
  check floorplan   make floorplan-check
  check floorplan_bad make floorplan-check-bad
  check outline_bad make floorplan-check-outline-bad
  # top constraints and placement
  check top_synth   make top-synth THREADS="$THREADS"
  check top_early   signoff run signoff/lre_top.toml --early build/lre_top/synth/lre_top.v --out build/signoff/ci_top_early -j "$THREADS"
  check top_place   make top-place THREADS="$THREADS"
  check floorplan_top make floorplan-check-top
  check floorplan_top_bad make floorplan-check-top-bad
) &
layout=$!
wait "$benches" "$layout"
cat "$OUT/benches.report" "$OUT/layout.report"

# ---------------------------------------------------------------- count
passed=0
failed=0
failures=()
while read -r name; do
  if [ "$(cat "$OUT/$name.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done < "$OUT/checks.list"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
# Twenty checks are listed above: fewer names mean that a group stopped
# before it reached the rest, and those count as failed.
expected=20
missing=$((expected - passed - failed))
if [ "$missing" -gt 0 ]; then
  echo "$missing checks did not start"
  failed=$((failed + missing))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
