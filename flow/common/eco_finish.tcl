# ============================================================================
# eco_finish.tcl             Revision database, checks and report
# ============================================================================

# Reads the changed and routed design, compares it with the base and writes
# the database, DEF, netlist, spare list and report.
source flow/common/kit.tcl
source flow/common/spare_eco.tcl

set out    $::env(ECO_DIR)
set design $::env(ECO_DESIGN)
read_db $out/eco_open.odb
set block [ord::get_db_block]
source $out/eco_state.tcl

# ============================================================================
# Checks against the base
# ============================================================================

lassign [eco_cell_changes $base_cells] added removed resized moved
set rerouted [eco_wire_changes $base_wires]
set markers [expr {$router_markers + $checker_markers}]

set file [open $out/eco_nets.txt]
set open_nets {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
close $file

set gates {}
dict for {name use} $eco_used {
  dict incr gates [lindex $use 0]
}

set failures {}
foreach {label cells} [list added $added removed $removed resized $resized moved $moved] {
  if {[llength $cells]} { lappend failures "[llength $cells] cells $label: [lrange $cells 0 4]" }
}
dict for {change count} $gates {
  if {$count > 30} { lappend failures "change $change uses $count gates, over 30" }
}
if {$markers > 0} { lappend failures "$router_markers router and $checker_markers checker markers" }
if {[llength $open_nets]} { lappend failures "[llength $open_nets] changed nets unrouted: [lrange $open_nets 0 4]" }

# ============================================================================
# Results
# ============================================================================

write_db  $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

set file [open $out/spares_used.txt w]
foreach name [lsort -dictionary [dict keys $eco_used]] {
  puts $file $name
}
close $file

set file [open $out/eco_revb.rpt w]
puts $file "Revision B of $design\n"
dict for {change count} $gates {
  puts $file [format "%-24s %d" "gates, $change" $count]
}
foreach {label value} [list "cells added" [llength $added] "cells removed" [llength $removed] \
                            "cells resized" [llength $resized] "cells moved" [llength $moved] \
                            "nets new" $eco_new_nets "wires removed" $unrouted \
                            "routing rounds" $rounds "held nets released" [llength $eco_released] \
                            "nets rerouted" [llength $rerouted] "router markers" $router_markers \
                            "checker markers" $checker_markers \
                            "changed nets unrouted" [llength $open_nets]] {
  puts $file [format "%-24s %d" $label $value]
}
set changes [open $out/eco_changes.rpt]
puts $file "\n[string trimright [read $changes]]"
close $changes
puts $file "\nSpares used (change, kind, distance from the target in um)"
foreach name [lsort -dictionary [dict keys $eco_used]] {
  puts $file [format "  %-28s %-14s %-9s %s" $name {*}[dict get $eco_used $name]]
}
puts $file "\nHeld nets released after markers"
foreach name $eco_released {
  puts $file "  $name"
}
puts $file "\nNets rerouted"
foreach name $rerouted {
  puts $file "  $name"
}
puts $file "\n[expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach failure $failures {
  puts $file "  $failure"
}
close $file
puts [exec head -n 30 $out/eco_revb.rpt]

if {[llength $failures]} {
  error "eco: [join $failures {; }]"
}
