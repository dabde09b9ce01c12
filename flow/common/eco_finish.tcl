# ============================================================================
# eco_finish.tcl             Revision database, checks and report
# ============================================================================

# Reads the changed design with the spliced wiring, compares it with the
# base and writes the database, DEF, netlist, spare list and report.
source flow/common/kit.tcl
source flow/common/spare_eco.tcl

set out    $::env(ECO_DIR)
set design $::env(ECO_DESIGN)
read_kit_lefs
foreach lef $::env(ECO_EXTRA_LEFS) {
  read_lef $lef
}
read_def $out/eco_spliced.def
set block [ord::get_db_block]
source $out/eco_state.tcl

# A DEF has no core area, and the one derived from the rows of an L-shaped
# outline is smaller than the base's.
$block setCoreArea [odb::Rect {*}$core_area]

# The DEF carries no dont_touch, so the spare gates still free and their tie
# nets are held again, as at placement.
foreach inst [$block getInsts] {
  if {![regexp {^spare_.*_([a-z]+)$} [$inst getName] -> kind] || $kind eq "flop"} continue
  if {[dict exists $eco_used [$inst getName]]} continue
  $inst setDoNotTouch 1
  if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}

# ============================================================================
# Checks against the base
# ============================================================================

lassign [eco_cell_changes $base_cells] added removed resized moved
set rerouted [eco_wire_changes $base_wires]
set markers [eco_markers $out/route_drc.rpt]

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
if {$markers > 0} { lappend failures "$markers router markers" }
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
                            "nets rerouted" [llength $rerouted] "router markers" $markers \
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
