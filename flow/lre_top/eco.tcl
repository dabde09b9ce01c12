# ============================================================================
# eco.tcl                    Top repair on the routed layout
# ============================================================================

set out_dir $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source flow/lre_top/libraries.tcl
source flow/common/checks.tcl
read_db $::env(TOP_ROUTED)
set block [ord::get_db_block]
set build $out_dir

# The extracted wires are read before the SDC, as sign-off reads them: the
# SDC's port budgets count from the clock pin at the mean arrival
# (at_mean_arrival), which it chooses when it is read. Read the other way
# round, the choice is made without the wires' delays, and the port paths'
# slack can differ from sign-off's by about 20 ps.
foreach corner {slow fast} {
  read_spef -corner $corner $build/routed.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)

# ============================================================================
# Extracted timing
# ============================================================================

# The global route estimate of the routing stage left slew faults on long
# wires and on the port buffers of constant outputs, and port paths short
# of setup. They are repaired here on the extracted wires, with the
# extraction in a session of its own (eco_extract.tcl), as at the
# partition.

set report $build/eco_timing.rpt
set file [open $report w]
puts $file "Extracted timing of the routed layout, func SDC with scan_en free and the shift hold budgets of the scan ports\n\nBefore repair"
close $file
unset_case_analysis [get_ports scan_en]
source flow/lre_top/scan_ports.tcl
use_shift_port_hold
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -violators >> $report

# The second and third rounds (ECO_ROUND 2, 3) read the layout that the
# round before repaired, extracted again. With no setup, hold, slew or capacitance miss left it
# keeps the database as it is, and else repairs as the first round does.
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) >= 2} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [utl::teeStringEnd]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$setup >= 0 && $hold >= 0 && ![string match *VIOLATED* $electrical]} {
    set file [open $report a]
    puts $file "\nSecond round: no setup, hold, slew or capacitance miss; nothing repaired or routed again"
    close $file
    puts [exec cat $report]
    write_db $build/lre_top.odb
    exit 0
  }
  puts "eco: second round, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, repair follows"
}

# ============================================================================
# Repair
# ============================================================================

# The routing stage's layers and closed channels (channels.tcl), so that
# the router keeps its pin access. New
# buffers are sized against the kit's wire estimate until they are routed.
set_kit_parasitics
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
source flow/lre_top/channels.tcl
close_channel_layers $block
set_kit_dont_use

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Slew first, then setup and hold. The 150 um wire length of placement is
# not applied here: a run across a row of partitions is about 190 um with no
# row on its way, and a cut there only stacks a repeater at its end. The
# HB delay cells are free for hold repair alone: slew repair would use them
# as repeaters, with output slews far over the limit. Setup is repaired
# 20 ps inside the limit, since the stage's extraction and sign-off's may
# differ by that much. The hold margin is 12 ps, smaller than before
# routing, since these wires are final; 8 ps is too little where the route
# moves clock wires after the repair.
global_route -start_incremental
repair_design -slew_margin 15
repair_timing -setup -setup_margin 20 -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 12 -max_buffer_percent 2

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
  # A net that runs to a port alone is left to repair_design's resizing
  if {[llength $loads] < 2} continue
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

# A round whose repairs changed no cell keeps the database as it is.
if {[llength $changed] == 0} {
  set file [open $report a]
  puts $file "\n0 cells new or resized: nothing routed again"
  close $file
  puts [exec cat $report]
  open_channel_layers
  write_db $build/lre_top.odb
  exit 0
}

# Every net on a new or resized cell, and on the cells beside it in its
# row, is routed again (eco_touched_nets in checks.tcl).
set touched [eco_touched_nets $block $changed 0.25]

# Clock nets are routed again only where they reach a changed cell. A
# route that moves a clock net's wires moves its arrivals after the repair
# that was judged on them.
set own {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set own [$net getName] 1 }
  }
}
set kept 0
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $own $name]} {
    dict unset touched $name
    incr kept
  }
}
puts "eco: $kept clock nets of neighbouring cells keep their wires"

# Nets across a closed channel are routed again too, so that any run left
# in a channel moves to M7 (channels.tcl).
set crossing [channel_crossing_nets $block]
dict for {name net} $crossing { dict set touched $name $net }
puts "eco: [dict size $crossing] nets across a closed channel routed again"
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
#
# The clock tree's non-default rule (double spacing) is taken off every net
# before this route; the wires keep their shapes. The tree stage's rule
# shaped those wires, but the router's first pass over a routed layout
# reads them as spacing markers against neighbours at the process's own
# spacing (none of them a marker of the deck), and the passes that clear
# them rip up the neighbours and can stop on DRT-1231. A clock net of a
# changed cell is routed again at the process's spacing.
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
    error "eco: detailed route failed: $message"
  }
  set file [open $build/retry_nets.txt w]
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
if {[file exists $build/eco_drc.rpt]} {
  set file [open $build/eco_drc.rpt]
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

open_channel_layers
write_db $build/lre_top.odb
