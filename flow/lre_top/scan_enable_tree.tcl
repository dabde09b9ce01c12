# ============================================================================
# scan_enable_tree.tcl       Top scan enable rebuilt as a buffer tree
# ============================================================================

set out_dir $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source flow/lre_top/libraries.tcl
source flow/common/checks.tcl
read_db $::env(TOP_ROUTED)
set block [ord::get_db_block]
set build $out_dir
set dbu [$block getDbUnitsPerMicron]

set_kit_parasitics
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
source flow/lre_top/channels.tcl
close_channel_layers $block

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Present net
# ============================================================================

# The slew repairs of the earlier stages buffer scan_en along its Steiner
# tree, which runs through about 6,000 SE pins in one line. The result is a
# serial chain of over 100 buffers, 3.5 ns from the port to the partitions'
# pins at SS against a shift budget of about 0.9 ns. Every buffer behind the
# port buffer is removed and the loads are driven by a tree of clusters.
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  error "scan_enable_tree: scan_en has no port buffer"
}
set trunk [[$port_buffer findITerm Y] getNet]

# The chain is taken apart in the database before the incremental global
# route starts: remove_buffers on routed nets stops there (GRT-0703).
set chain {}
set sinks {}
set front [list $trunk]
while {[llength $front]} {
  set front [lassign $front net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend chain $inst
      lappend front [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $chain {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
  }
}
set wire [$trunk getWire]
if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
foreach iterm $sinks {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $trunk
}
puts "scan_enable_tree: [llength $chain] buffers behind [$port_buffer getName] removed"

global_route -start_incremental
set sinks [lmap iterm $sinks {
  set box [$iterm getBBox]
  list [$box xCenter] [$box yCenter] $iterm
}]
puts "scan_enable_tree: [llength $sinks] loads on [$trunk getName]"

# ============================================================================
# Tree
# ============================================================================

# Loads are split at the median of the longer side of their box until a
# group holds at most `count` loads within `span` um of half perimeter.
proc groups {items count span} {
  global dbu
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $items] <= $count && $width + $height <= $span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                 [groups [lrange $sorted $half end] $count $span]]
}

# One buffer at the centre of each group drives the group from the trunk.
set tree_index 0
set tree_cells {}
proc drive {group cell} {
  global trunk dbu tree_index tree_cells
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach item $group {
    lassign $item x y iterm
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set x [expr {$sum_x / [llength $group] / $dbu}]
  set y [expr {$sum_y / [llength $group] / $dbu}]
  set name scan_enable_tree_$tree_index
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [sta::find_net [$trunk getName]] \
    -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net
  incr tree_index

  # insert_buffer may add a number to the names it is given, so the new
  # buffer is found as the driver of the group's loads.
  set inst ""
  foreach iterm [[[lindex $group 0 2] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
  }
  if {$inst eq "" || [[$inst getMaster] getName] ne $cell} {
    error "scan_enable_tree: no $cell drives the group of [[[lindex $group 0 2] getInst] getName]"
  }
  lappend tree_cells $inst
  return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [$inst findITerm A]]
}

# Leaves of at most 48 loads within 80 um and a level of at most 8 leaves
# within 250 um. Above them each buffer drives two neighbours, up to one
# root, which the port buffer drives. A level of eight buffers to a net
# above the first would cross the die, far over the 320 ps slew limit at
# its farthest inputs.
set level 0
set items $sinks
while {[llength $items] > 1} {
  set count [expr {$level == 0 ? 48 : ($level == 1 ? 8 : 2)}]
  set span  [expr {$level == 0 ? 80 : ($level == 1 ? 250 : Inf)}]
  set cell  [expr {$level == 0 ? "BUFx12f_ASAP7_75t_R" : ($level == 1 ? "BUFx16f_ASAP7_75t_R" : "BUFx24_ASAP7_75t_R")}]
  set parents {}
  foreach group [groups $items $count $span] {
    lappend parents [drive $group $cell]
  }
  puts "scan_enable_tree: level $level, [llength $items] loads in [llength $parents] groups"
  set items $parents
  incr level
}

# ============================================================================
# Placement
# ============================================================================

# Only the tree's buffers move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $tree_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed $tree_cells
lappend changed $port_buffer

set report $build/eco_timing.rpt
set file [open $report w]
puts $file "Scan enable tree"
puts $file "\n[llength $chain] buffers of the serial net removed, [llength $sinks] loads"
puts $file "[llength $tree_cells] buffers in $level levels"
close $file

if {[info exists ::env(SCAN_ENABLE_TRIAL)]} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc constraints/lre_top_shift.sdc
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -from [get_ports scan_en] -format end -group_path_count 5
    report_checks -corner $corner -path_delay min -from [get_ports scan_en] -format end -group_path_count 5
    report_checks -corner $corner -path_delay max -from [get_ports scan_en] -digits 1
  }
  report_check_types -max_slew -violators
  exit 0
}

# ============================================================================
# Route
# ============================================================================

set touched [eco_touched_nets $block $changed 0.25]
dict set touched [$trunk getName] $trunk

# Clock nets keep their wires unless they reach a tree buffer, as in the
# repair rounds: a route that moves a clock net's wires moves its arrivals
# and slews after the stages that judged them.
set own {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set own [$net getName] 1 }
  }
}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $own $name]} { dict unset touched $name }
}
set crossing [channel_crossing_nets $block]
dict for {name net} $crossing { dict set touched $name $net }
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "scan_enable_tree: [dict size $touched] nets routed again"
set file [open $report a]
puts $file "[dict size $touched] nets routed again"
close $file

# As in the repair rounds (eco.tcl): the tree's rule is taken off before the
# detailed route, the database before it is kept, and a stop on a pin
# without an access point lists its net for a route from that database.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
open_channel_layers
write_db $build/pre_route.odb
close_channel_layers $block
file delete $build/retry_nets.txt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
  if {[llength $pins] == 0} {
    error "scan_enable_tree: detailed route failed: $message"
  }
  set file [open $build/retry_nets.txt w]
  set nets {}
  foreach line $pins {
    regexp {Pin (\S+) does not} $line -> pin
    set name [[sta::sta_to_db_net [[sta::find_pin [string map {\\ {}} $pin]] net]] getName]
    if {![dict exists $nets $name]} { puts $file $name }
    dict set nets $name 1
  }
  close $file
  exit 3
}
global_connect

set markers 0
if {[file exists $build/eco_drc.rpt]} {
  set file [open $build/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set file [open $report a]
puts $file "Detailed route: $markers DRC markers"
close $file
puts [exec cat $report]

open_channel_layers
write_db $build/lre_top.odb
