# ============================================================================
# spine_boxes_trial.tcl      Trial: spine stages by rank into boxes (record only)
# ============================================================================

# Run once as the third attempt at short spine segments, recorded in
# runs/top_spine_stages.rst. Not part of the flow. Environment as for the
# top's flow stages (FLOW_HOME, ASAP7_USE_VT, HEAD_LEF, HEAD_LIB_SLOW/FAST).
file mkdir build/trials/spine_boxes
source flow/lre_top/libraries.tcl
set_thread_count 4
read_db build/lre_top/place/lre_top.odb
read_sdc constraints/lre_top_func.sdc
set block [ord::get_db_block]
set_kit_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set boxes {
  u_spine_left   {220 290}
  u_spine_head05 { 80 130}
  u_spine_head16 {165 215}
  u_spine_head27 {300 350}
  u_spine_right  {470 520}
  u_spine_head3  {520 570}
  u_spine_head4  {590 640}
}
set low_y 196.3; set high_y 203.6
dict for {stage range} $boxes {
  lassign $range lx hx
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "$stage/*" [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} { lappend members $inst }
  }
  set n [llength $members]
  set by_x {}; set by_y {}
  foreach inst $members { lassign [$inst getLocation] x y; lappend by_x [list $inst $x]; lappend by_y [list $inst $y] }
  set r 0
  foreach p [lsort -integer -index 1 $by_x] { set nx([lindex $p 0]) [expr {round(($lx + ($r + 0.5) * ($hx - $lx) / $n) * 1000)}]; incr r }
  set r 0
  foreach p [lsort -integer -index 1 $by_y] { set ny([lindex $p 0]) [expr {round(($low_y + ($r + 0.5) * ($high_y - $low_y) / $n) * 1000)}]; incr r }
  foreach inst $members { $inst setLocation $nx($inst) $ny($inst) }
  puts "attempt3: $stage $n cells into x $lx to $hx"
}
detailed_placement
check_placement
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file build/trials/spine_boxes/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
write_db build/trials/spine_boxes/boxes.odb
