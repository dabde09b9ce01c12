# ============================================================================
# eco_finish.tcl             Revision database, checks and report
# ============================================================================

# Reads the changed and routed design, runs the router's checker over the
# changed nets, compares the design with the base and writes the database,
# DEF, netlist, spare list and report.
source flow/common/kit.tcl
source flow/common/spare_eco.tcl

set out    $::env(ECO_DIR)
set design $::env(ECO_DESIGN)
read_db $out/eco_open.odb
set block [ord::get_db_block]
source $out/eco_state.tcl

set changed {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set changed $name $net }
}

# ============================================================================
# Router's checker
# ============================================================================

# Over the cells of the changed nets and 3 um around them. Only markers on
# a changed net count, because the base has markers of its own that the
# sign-off does not count, such as end-of-line keep-outs at pins.
set box {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    lappend box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
}
set margin [$block micronsToDbu 3.0]
set x1 [expr {[tcl::mathfunc::min {*}[lmap edges $box { lindex $edges 0 }]] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}[lmap edges $box { lindex $edges 1 }]] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap edges $box { lindex $edges 2 }]] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap edges $box { lindex $edges 3 }]] + $margin}]
file delete $out/eco_check.rpt
drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $out/eco_check.rpt -marker_name eco_check
set category [$block findMarkerCategory eco_check]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}

set router_markers [llength [eco_violations $out/route_drc.rpt]]
set checker_markers 0
foreach marker [eco_violations $out/eco_check.rpt] {
  foreach name [lindex $marker 1] {
    if {[dict exists $changed $name]} {
      incr checker_markers
      break
    }
  }
}

# ============================================================================
# Checks against the base
# ============================================================================

lassign [eco_cell_changes $base_cells] added removed resized moved
set rerouted [eco_wire_changes $base_wires]
set markers [expr {$router_markers + $checker_markers}]

set open_nets {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}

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
