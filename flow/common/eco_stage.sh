#!/usr/bin/env bash
# ============================================================================
# eco_stage.sh               Repair stage with its routes from the start
# ============================================================================
# Runs a level's repair script (eco.tcl). Where its detailed route stops on
# pins without an access point (DRT-1231), the script lists their nets and
# ends with status 3. eco_droute.tcl then routes again from the database
# written before the route: twice with the listed nets' wires removed as
# well, then, or as soon as an attempt adds no net to the list, once with
# the wires of every signal net removed. Any other status fails the stage.
#
# usage: eco_stage.sh LEVEL_TAG LOG_DIR ECO_SCRIPT
# The environment carries the level's settings and the ECO_* names that
# eco_droute.tcl reads; ECO_DB_OUT is removed on failure.
set -u
tag=$1
logs=$2
script=$3
run="openroad -no_init -no_splash -threads $THREADS -exit"

mkdir -p "$logs"
rm -f "$ECO_DB_OUT"
start=$(date +%s)
echo "$tag: eco"
status=0
$run "$script" > "$logs/eco.log" 2>&1 || status=$?
attempt=1
all_wires=0
listed=-1
while [ "$status" -eq 3 ] && [ "$all_wires" -eq 0 ]; do
  attempt=$((attempt + 1))
  count=$(grep -c . "$ECO_NETS")
  if [ "$attempt" -ge 4 ] || [ "$count" -eq "$listed" ]; then
    all_wires=1
    echo "$tag: eco route again from the database before routing, attempt $attempt, every signal net"
  else
    echo "$tag: eco route again from the database before routing, attempt $attempt, nets: $(tr '\n' ' ' < "$ECO_NETS")"
  fi
  listed=$count
  status=0
  ECO_ALL_WIRES=$all_wires $run flow/common/eco_droute.tcl > "$logs/eco_droute_$attempt.log" 2>&1 || status=$?
done
if [ "$status" -ne 0 ] || [ ! -f "$ECO_DB_OUT" ]; then
  rm -f "$ECO_DB_OUT"
  if [ "$attempt" -gt 1 ]; then tail -n 30 "$logs/eco_droute_$attempt.log"; else tail -n 30 "$logs/eco.log"; fi
  echo "$tag: eco failed (status $status after $attempt attempts)"
  exit 1
fi
echo "$tag: eco took $(( $(date +%s) - start )) s in $attempt attempts" | tee "$logs/eco.time"
