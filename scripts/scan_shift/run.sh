#!/usr/bin/env bash
# ============================================================================
# run.sh                     Scan shift simulation of a level's chains
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

out=${1:-build/checks/scan_shift}
cut_chain=${2:-}
cut_kind=${3:-flop}
level=${SHIFT_LEVEL:-lre_head}
threads=${THREADS:-4}

# The level's database defaults to its chains stage. A later database of the
# level (SHIFT_DB) is held to the order file that its chains stage wrote. At
# the top every partition is a shell whose chains have the lengths of the
# partition's order file.
case "$level" in
  lre_head)
    head_dir=${HEAD_DIR:-build/lre_head}
    database=${SHIFT_DB:-$head_dir/chains.odb}
    order=${SHIFT_ORDER:-$head_dir/chains.txt}
    head_order=""
    expected_chains=4
    head_chains=0
    bench=scripts/scan_shift/scan_shift_tb.sv
    shells=""
    ;;
  lre_top)
    top_dir=${TOP_DIR:-build/lre_top}
    database=${SHIFT_DB:-$top_dir/chains/lre_top.odb}
    order=${SHIFT_ORDER:-$top_dir/chains/chains.txt}
    head_order=${SHIFT_HEAD_ORDER:-build/lre_head/chains.txt}
    expected_chains=34
    head_chains=4
    bench=scripts/scan_shift/scan_shift_top_tb.sv
    shells="rtl/lre_pkg.sv scripts/scan_shift/lre_head_shell.sv"
    ;;
  *)
    echo "scan_shift: CANNOT RUN: unknown level $level"
    exit 2
    ;;
esac

# Status 1 is a failed check and 2 a check that could not run, so that a
# bad-input run can tell them apart.
broken() {
  echo "scan_shift: CANNOT RUN: $*"
  exit 2
}

for tool in openroad yosys verilator timeout awk; do
  command -v "$tool" > /dev/null || broken "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || broken "FLOW_HOME is not set"
[ -f "$database" ] || broken "no $database"
[ -f "$order" ] || broken "no $order, which the level's chains stage writes"
[ -z "$head_order" ] || [ -f "$head_order" ] || broken "no $head_order, which the partition's chains stage writes"
echo "scan_shift: $level, database $database"

rm -rf "$out"
mkdir -p "$out"

# ---------------------------------------------------------------- netlist and chain trace
# A defect of kind cut, invert or swap is made in the database before the
# trace, and one of kind flop or lockup in the netlist after it.
defect=""
case "$cut_kind" in
  cut|invert|swap) defect="$cut_kind $cut_chain" ;;
esac
SHIFT_DB=$database SHIFT_ORDER=$order SHIFT_OUT=$out SHIFT_HEAD_CHAINS=$head_chains SHIFT_DEFECT=$defect \
  timeout 600 openroad -no_init -no_splash -threads "$threads" -exit scripts/scan_shift/netlist.tcl \
  > "$out/netlist.log" 2>&1 || { tail -n 5 "$out/netlist.log"; broken "netlist.tcl failed, see $out/netlist.log"; }
[ -f "$out/misses.txt" ] && [ -f "$out/expected.txt" ] || broken "netlist.tcl wrote no trace, see $out/netlist.log"
grep '^scan_shift: ' "$out/netlist.log"

chains=$(awk 'NR > 1 { count++ } END { print count + 0 }' "$out/expected.txt")
[ "$chains" -eq "$expected_chains" ] || broken "$chains chains in the database, the bench drives $expected_chains"
misses=$(wc -l < "$out/misses.txt")

# Every flop inverts once, so a chain's expected inversions are its length.
# A chain through a partition adds that partition chain's length.
head_figures=""
if [ -n "$head_order" ]; then
  head_figures=$(awk 'NR > 1 { count[$1]++ } END { for (j = 0; j < '"$head_chains"'; j++) printf "%d ", count[j] + 0 }' "$head_order")
  for length in $head_figures; do
    [ "$length" -gt 0 ] || broken "a chain of $head_order is empty"
  done
fi
read -ra plusargs <<< "$(awk -v heads="$head_figures" '
  BEGIN { split(heads, head, " ") }
  NR > 1 {
    length_here = $2
    if (NF > 2) { count = split($3, passes, ","); for (p = 1; p <= count; p++) length_here += head[passes[p] + 1] }
    printf "+length%d=%d +inversions%d=%d ", $1, length_here, $1, length_here
  }
  END { for (j = 1; j in head; j++) printf "+head_length%d=%d +head_inversions%d=%d ", j - 1, head[j], j - 1, head[j] }
' "$out/expected.txt")"

# ---------------------------------------------------------------- cut chain
# For the bad-input run of kind flop or lockup, the middle flop of one chain
# takes its scan input from a constant, or the middle lockup latch of the
# chain its data input.
if [ -n "$cut_chain" ] && [ "$cut_kind" = lockup ]; then
  middle=$(awk -v chain="$cut_chain" 'NR > 1 && $1 == chain { count++ } END { print int(count / 2) }' "$out/lockups.txt")
  victim=$(awk -v chain="$cut_chain" -v position="$middle" 'NR > 1 && $1 == chain { if (seen++ == position) print $2 }' "$out/lockups.txt" | tr -d '\\')
  [ -n "$victim" ] || broken "chain $cut_chain has no lockup latch"

  awk -v victim="$victim" -v count_file="$out/cut.count" '
    $1 ~ /^DLL/ { name = $2; sub(/^\\/, "", name); inside = (name == victim) }
    inside && sub(/\.D\((\\[^ ]* |[^)]*)\)/, ".D(1'"'"'b0)") { cuts++ }
    /\);$/ { inside = 0 }
    { print }
    END { print cuts + 0 > count_file }
  ' "$out/$level.v" > "$out/${level}_cut.v" || broken "netlist cut failed"
  [ "$(cat "$out/cut.count")" -eq 1 ] || broken "data input of $victim not found in the netlist"
  mv "$out/${level}_cut.v" "$out/$level.v"
  echo "scan_shift: chain $cut_chain cut at lockup latch $victim, D tied low"
elif [ -n "$cut_chain" ] && [ "$cut_kind" = flop ]; then
  middle=$(awk -v chain="$cut_chain" 'NR > 1 && $1 == chain { count++ } END { print int(count / 2) }' "$order")
  victim=$(awk -v chain="$cut_chain" -v position="$middle" 'NR > 1 && $1 == chain && $2 == position { print $3 }' "$order" | tr -d '\\')
  [ -n "$victim" ] || broken "chain $cut_chain has no flop at position $middle"

  awk -v victim="$victim" -v count_file="$out/cut.count" '
    $1 ~ /^SDFH/ { name = $2; sub(/^\\/, "", name); inside = (name == victim) }
    inside && sub(/\.SI\((\\[^ ]* |[^)]*)\)/, ".SI(1'"'"'b0)") { cuts++ }
    /\);$/ { inside = 0 }
    { print }
    END { print cuts + 0 > count_file }
  ' "$out/$level.v" > "$out/${level}_cut.v" || broken "netlist cut failed"
  [ "$(cat "$out/cut.count")" -eq 1 ] || broken "scan input of $victim not found in the netlist"
  mv "$out/${level}_cut.v" "$out/$level.v"
  echo "scan_shift: chain $cut_chain cut at position $middle, SI of $victim tied low"
fi

# ---------------------------------------------------------------- cell models
# Typical Liberty of the three Vt flavors. The SRAM is a black box.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for flavor in LVT RVT SLVT; do
  for file in AO_${flavor}_TT_nldm_211120.lib.gz INVBUF_${flavor}_TT_nldm_220122.lib.gz \
              OA_${flavor}_TT_nldm_211120.lib.gz SIMPLE_${flavor}_TT_nldm_211120.lib.gz \
              SEQ_${flavor}_TT_nldm_220123.lib; do
    [ -f "$lib/asap7sc7p5t_$file" ] || broken "no $lib/asap7sc7p5t_$file"
    reads="$reads read_liberty -ignore_miss_func $lib/asap7sc7p5t_$file;"
  done
done
[ -f "$lib/fakeram_256x64.lib" ] || broken "no $lib/fakeram_256x64.lib"

timeout 600 yosys -q -l "$out/cells.log" \
  -p "$reads write_verilog -noattr $out/cells.v; design -reset;
      read_liberty -lib $lib/fakeram_256x64.lib; write_verilog -noattr -blackboxes $out/sram.v" \
  > /dev/null 2>&1 || broken "yosys failed, see $out/cells.log"

# ---------------------------------------------------------------- compile and shift
# PINMISSING: the netlist leaves unused outputs unconnected. LATCH: the
# lockup latches' models from Liberty are level-sensitive always blocks.
timeout 1800 verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-PINMISSING -Wno-LATCH \
  --top-module scan_shift_tb -Mdir "$out/obj" \
  $shells "$bench" "$out/$level.v" "$out/cells.v" "$out/sram.v" \
  scripts/scan_shift/cells.sv > "$out/compile.log" 2>&1 \
  || { grep -m 5 '^%' "$out/compile.log"; broken "verilator failed, see $out/compile.log"; }

timeout 600 "$out/obj/Vscan_shift_tb" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
[ "$status" -eq 124 ] && broken "simulation timed out"
[ "$status" -eq 0 ] || broken "simulation exited with $status, see $out/sim.log"

# Every line is the bench's own or Verilator's closing report.
if grep -Ev '^scan_shift: |^- ' "$out/sim.log" | grep -q .; then
  grep -Ev '^scan_shift: |^- ' "$out/sim.log" | head -n 20
  broken "unexpected simulation output, see $out/sim.log"
fi
grep '^scan_shift: ' "$out/sim.log"

[ "$(grep -c '^scan_shift: chain .* bits compared' "$out/sim.log")" -eq "$chains" ] \
  || broken "not every chain was reported"
verdict=$(grep -E '^scan_shift: (PASS|FAIL)$' "$out/sim.log")
case "$verdict" in
  "scan_shift: PASS"|"scan_shift: FAIL") ;;
  *) broken "no verdict in $out/sim.log" ;;
esac

# The shift alone cannot see a change of order, so a miss of the trace
# fails the check as well.
echo "scan_shift: trace $misses misses, shift ${verdict#scan_shift: }, took $SECONDS s"
if [ "$misses" -gt 0 ] || [ "$verdict" = "scan_shift: FAIL" ]; then
  echo "scan_shift: verdict FAIL"
  exit 1
fi
echo "scan_shift: verdict PASS"
exit 0
