#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh             Both levels built, signed off and checked
# ============================================================================

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OUT=$BUILD/signoff_steps
mkdir -p "$OUT"
rm -f "$OUT"/*.log "$OUT/steps.txt"

# Each step is one make goal with its own thread or job count. A step runs
# even when an earlier one failed; make then stops at the first stage that
# cannot be built. Its time and result go to steps.txt.
step() {
  local name=$1
  shift
  local started result
  started=$(date +%s)
  echo "$(date -u +%H:%M:%S) start $name"
  if make --no-print-directory BUILD="$BUILD" "$@" > "$OUT/$name.log" 2>&1; then
    result=passed
  else
    result=FAILED
  fi
  printf '%-22s %-7s %6d s\n' "$name" "$result" $(($(date +%s) - started)) >> "$OUT/steps.txt"
  echo "$(date -u +%H:%M:%S) $result $name"
}

started=$(date +%s)

# ---------------------------------------------------------------- partition
# The partition uses 8 threads; the RTL simulations and the top's synthesis
# run beside it on the remaining cores.
step head-final          head-final head-views THREADS=8 &
(
  step four-state        four-state THREADS=2
  step four-state-bad    four-state-bad THREADS=2
  step top-synth         top-synth THREADS=2
) &
wait

# ---------------------------------------------------------------- both levels side by side
# The top (8 threads) is built from the partition's views while the
# partition is signed off and its revision B is made (4 jobs). Once the top
# is routed, its sign-off (6 jobs) runs beside its revision B (4 threads,
# then 4 jobs), so that at most 14 of the 15 cores are busy.
(
  step top-final         top-final THREADS=8
  step top-signoff       top-signoff SIGNOFF_JOBS=6 &
  (
    step top-revb        top-revb THREADS=4
    step top-revb-signoff top-revb-signoff SIGNOFF_JOBS=4
  ) &
  wait
) &
(
  step head-signoff      head-signoff SIGNOFF_JOBS=4
  step head-revb         head-revb THREADS=4
  step head-revb-signoff head-revb-signoff SIGNOFF_JOBS=4
  for check in scan-shift-final scan-shift-final-bad scan-shift-revb scan-shift-revb-bad \
               floorplan-check floorplan-check-bad floorplan-check-outline-bad; do
    step "$check"        "$check" THREADS=4
  done
) &
wait

# ---------------------------------------------------------------- checks across both levels
for check in scan-shift-top-final scan-shift-top-final-bad scan-shift-top-revb scan-shift-top-revb-bad \
             flat-timing flat-timing-bad \
             floorplan-check-top floorplan-check-top-bad spare-map spare-map-bad \
             layer-compare layer-compare-bad ir-budget ir-budget-bad; do
  step "$check"          "$check" THREADS=8
done

# ---------------------------------------------------------------- summary
printf '%-22s %-7s %6d s\n' total - $(($(date +%s) - started)) >> "$OUT/steps.txt"
cat "$OUT/steps.txt"
failed=$(awk '$2 == "FAILED" { printf " %s", $1 }' "$OUT/steps.txt")
expected=32
count=$(awk '$1 != "total"' "$OUT/steps.txt" | wc -l)
if [ "$count" -ne "$expected" ]; then
  echo "signoff: $count steps ended, $expected expected"
  exit 1
fi
if [ -n "$failed" ]; then
  echo "signoff: failed:$failed"
  exit 1
fi
echo "signoff: every step passed"
