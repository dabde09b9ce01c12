#!/bin/bash
# ============================================================================
# eco_revb_dry_run.sh        Top revision B mapping on a database, no routing
# ============================================================================

# Runs the top's revision B stage (flow/lre_top/eco_revb.tcl) on any top
# database that holds the placed spares, up to its functional checks, and
# lists the spare cells that it would use. It writes only under OUT and
# routes nothing. A record tool, outside the build and CI: it lets the
# mapping be tried before the routed top exists. A sed expression given as
# the third argument is applied to the copy of the stage, so that a wrong
# mapping can be seen to fail the stage's checks.
#
# usage: scripts/eco_revb_dry_run.sh build/lre_top/cts/lre_top.odb OUT ['sed expression']

set -u
db=$1
out=$2
edit=${3:-}
build=${BUILD:-build}
mkdir -p "$out"

sed '$d' flow/lre_top/eco_revb.tcl > "$out/eco_revb_dry.tcl"
if ! tail -n 1 flow/lre_top/eco_revb.tcl | grep -q '^eco_route '; then
  echo "eco_revb_dry_run: the stage no longer ends with eco_route" >&2
  exit 2
fi
if [ -n "$edit" ]; then
  cp "$out/eco_revb_dry.tcl" "$out/eco_revb_dry.orig.tcl"
  sed -i "$edit" "$out/eco_revb_dry.tcl"
  if cmp -s "$out/eco_revb_dry.tcl" "$out/eco_revb_dry.orig.tcl"; then
    echo "eco_revb_dry_run: the sed expression changed nothing" >&2
    exit 2
  fi
fi
cat >> "$out/eco_revb_dry.tcl" <<'TCL'

set counts {}
dict for {name use} $eco_used {
  lassign $use change kind distance
  dict incr counts $kind
  puts [format "eco: used %-40s %-8s %6s um" $name $kind $distance]
}
puts "eco: dry run used [dict size $eco_used] spare cells: $counts"
TCL

FLOW_HOME=$FLOW_HOME ASAP7_USE_VT="LVT RVT SLVT" KIT_MACROS= THREADS=4 \
HEAD_LEF=$build/lre_head/views/lre_head.lef \
HEAD_LIB_SLOW=$build/lre_head/views/lre_head_slow.lib \
HEAD_LIB_FAST=$build/lre_head/views/lre_head_fast.lib \
TOP_OUT="$out" TOP_FINAL="$db" \
  openroad -no_init -no_splash -threads 4 -exit "$out/eco_revb_dry.tcl" > "$out/dry.log" 2>&1
status=$?
grep '^eco:\|^Error' "$out/dry.log"
echo "eco_revb_dry_run: exit $status"
exit $status
