# ============================================================================
# eco.tcl                    Head partition repair on the routed layout
# ============================================================================

source flow/common/kit.tcl
source flow/common/figures.tcl
source flow/common/checks.tcl

set build $::env(HEAD_DIR)
file mkdir $build/eco $build/reports

read_kit_liberty
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc_strict constraints/lre_head_func.sdc
set block [ord::get_db_block]

# ============================================================================
# Extracted timing
# ============================================================================

# Detailed routing leaves a few paths some ps short, against the global
# route estimate that the routing stage repaired on. They are repaired here
# on the extracted wires. The extraction runs in a session of its own
# (eco_extract.tcl): after it, the router in the same session no longer
# took the routed wires as they were, and reported over 600,000 markers.
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco/routed.spef
}

set report $build/reports/eco_timing.rpt
set file [open $report w]
puts $file "Extracted timing of the routed layout, func SDC with scan_en free\n\nBefore repair"
close $file
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -violators >> $report

# ============================================================================
# Repair
# ============================================================================

# The routing stage's layers, so that the router keeps its pin access. New
# buffers are sized against the kit's wire estimate until they are routed.
set_kit_parasitics
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_kit_dont_use
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Setup first: hold cells that the routing stage put on shared nets left
# two row FIFO paths about 19 ps short at SS once extracted. Then hold, with
# the margins of the specification (section 9.3) for extracted wires: these
# wires are final and extracted as sign-off extracts them, so every path
# gets 2 ps, and the paths from and to the partition's pins 8 ps, which
# adds the 4 to 6 ps by which flat timing reads hold inside the partition
# worse than alone.
set hold_margin_internal 2
set hold_margin_pins 8
global_route -start_incremental
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_internal -max_buffer_percent 2
set_false_path -hold -from [all_registers] -to [all_registers]
repair_timing -hold -hold_margin $hold_margin_pins -max_buffer_percent 2

# repair_design leaves a long scan enable net on M2 over the limit, so the
# farther half of the loads of any net still over it gets a buffer of its
# own at their centre.
proc violators {check} {
  utl::teeStringBegin
  report_check_types $check -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set split_index 0
set split_nets {}
foreach pin [violators -max_slew] {
  set net [sta::sta_to_db_net [[sta::find_pin $pin] net]]
  dict set split_nets [$net getName] $net
}
set dbu [$block getDbUnitsPerMicron]
dict for {name net} $split_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  set box [$driver getBBox]
  set driver_x [$box xCenter]
  set driver_y [$box yCenter]
  set keyed {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
  }
  set far [lrange [lsort -real -decreasing -index 0 $keyed] 0 [expr {[llength $keyed] / 2 - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set pins [lmap entry $far { sta::find_pin "[[[lindex $entry 3] getInst] getName]/[[[lindex $entry 3] getMTerm] getName]" }]
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0] -net [sta::find_net $name] \
    -load_pins $pins \
    -location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]] \
    -buffer_name eco_slew_$split_index -net_name eco_slew_net_$split_index
  puts "eco: $name split, [llength $far] of [llength $loads] loads behind eco_slew_$split_index"
  incr split_index
}

# Only new and resized cells move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Every net on a new or resized cell, and on the cells beside it in its
# row, is routed again (eco_touched_nets in checks.tcl).
set touched [eco_touched_nets $block $changed 0.25]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets routed again"

set file [open $report a]
puts $file "\n[llength $changed] cells new or resized, [dict size $touched] nets routed again"
foreach inst $changed { puts $file "  [$inst getName] [[$inst getMaster] getName]" }
close $file

# The database before detailed routing is kept. The router can stop on pins
# of untouched nets that it finds no access point for (DRT-1231), and names
# every such pin before it stops. A retry in this session would start from
# the router's state at the failure, so the nets of those pins are listed
# and the stage ends with status 3; eco_droute.tcl then routes again from
# this database with the listed nets' wires removed as well.
# The clock tree's non-default rule (double spacing) is taken off every net
# before this route, as at the top (lre_top's eco.tcl); the wires keep their
# shapes. The router's first pass over a routed layout reads the rule's
# wires as spacing markers against neighbours at the process's own spacing,
# and the passes that clear them rip up the neighbours; the partition's
# repair route with the rule kept stopped on DRT-1231 in each of its first
# two attempts of release 1.0 (runs/release.rst, section 4).
set unruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr unruled
  }
}
puts "eco: non-default rule taken off $unruled nets before the detailed route"
set file [open $report a]
puts $file "\nNon-default rule taken off $unruled nets before the detailed route"
close $file
write_db $build/eco/pre_route.odb
set file [open $build/eco/eco_cells.txt w]
puts $file [llength $changed]
close $file
file delete $build/eco/retry_nets.txt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
  if {[llength $pins] == 0} {
    error "eco: detailed route failed: $message"
  }
  set file [open $build/eco/retry_nets.txt w]
  set nets {}
  foreach line $pins {
    regexp {Pin (\S+) does not} $line -> pin
    set name [[sta::sta_to_db_net [[sta::find_pin [string map {\\ {}} $pin]] net]] getName]
    puts "eco: no access point on $pin, net $name listed for a new route"
    if {![dict exists $nets $name]} { puts $file $name }
    dict set nets $name 1
  }
  close $file
  exit 3
}
global_connect

set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set file [open $build/reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# ============================================================================
# Results
# ============================================================================

set file [open $report a]
puts $file "Detailed route: $markers DRC markers"
close $file
puts [exec cat $report]

write_stage_figures eco $build/figures/9_3_eco.txt 0 [list eco_cells [llength $changed] drc_markers $markers]
write_db $build/routed_eco.odb
