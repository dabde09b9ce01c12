# ============================================================================
# route.tcl                  Top global and detailed routing
# ============================================================================

set out_dir $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source flow/lre_top/libraries.tcl
source flow/common/checks.tcl
read_db $::env(TOP_CTS)
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
source flow/lre_top/scan_ports.tcl
use_shift_port_hold
source flow/lre_top/channels.tcl
set_kit_parasitics
set_kit_dont_use
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set build $out_dir
set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

# ---------------------------------------------------------------- constant outputs
# Synthesis drives each constant bit of hrdata from a tie cell through a
# BUFx2, and placement puts those pairs beside the register file, about
# 400 um of M4 from their pins on the left edge: far over the slew limit,
# and repair_design repairs no constant net. So where such a buffer stands
# more than 100 um from its port, a tie cell of the same value beside the
# port drives it, and the buffer and its tie, which then drive nothing, are
# removed. The buffers are not moved beside the ports, since those cells of
# the register block would then stand 400 um from its spare clusters. A
# driver that is not a buffer of one tie is moved with its ties.
set dbu [$block getDbUnitsPerMicron]
set moved_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  set pin_box [$bterm getBBox]
  set driver_box [$driver getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x}]
  set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y}]
  if {abs($dx) + abs($dy) <= 100 * $dbu} continue
  # the driver's inputs, each from a tie cell that drives nothing else
  set ties {}
  set constant 1
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} continue
    set in_net [$iterm getNet]
    set tie ""
    if {$in_net ne "NULL" && [llength [$in_net getITerms]] == 2 && [llength [$in_net getBTerms]] == 0} {
      foreach other [$in_net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tie [$other getInst]
        }
      }
    }
    if {$tie eq ""} { set constant 0 } else { lappend ties $tie }
  }
  if {!$constant || [llength $ties] == 0} {
    puts [format "route: port %s driven by %s from %.1f um, left to repair_design" \
      [$bterm getName] [$driver getName] [expr {(abs($dx) + abs($dy)) / double($dbu)}]]
    continue
  }
  set x [expr {$pin_x + ($dx > 0 ? 3 : -3) * $dbu}]
  set y [expr {$pin_y + ($dy > 0 ? 3 : -3) * $dbu}]
  if {[string match BUF* [[$driver getMaster] getName]] && [llength $ties] == 1} {
    set tie [lindex $ties 0]
    set port_tie [odb::dbInst_create $block [$tie getMaster] \
      constant_tie_[string map {[ _ ] {}} [$bterm getName]]]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    foreach iterm [$port_tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $port_tie setLocation $x $y
    $port_tie setPlacementStatus PLACED
    set tie_net ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
    }
    puts [format "route: constant port %s tied beside its pin at (%.1f, %.1f), %s and %s removed %.1f um away" \
      [$bterm getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [$driver getName] [$tie getName] [expr {(abs($dx) + abs($dy)) / double($dbu)}]]
    odb::dbInst_destroy $driver
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  } else {
    foreach inst [concat [list $driver] $ties] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts [format "route: constant port %s, %s and its tie cell moved %.1f um to (%.1f, %.1f)" \
      [$bterm getName] [$driver getName] [expr {(abs($dx) + abs($dy)) / double($dbu)}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  incr moved_ports
}
if {$moved_ports} {
  global_connect
  detailed_placement
  check_placement -verbose
}
puts "route: $moved_ports constant outputs driven from beside their pins"


# Signals use M2 to M7, and only M7 crosses the partitions. M8 and M9
# carry the supply alone. Clocks stay on M5 to M7, whose resistance the
# tree stage balanced with: on M2 and M3 the partitions' trunk would be
# about 400 ps late. Any overflow left fails the stage.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
close_channel_layers $block

utl::teeStringBegin
global_route -congestion_report_file $build/congestion.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> usage horizontal vertical overflow]} {
  error "route: no congestion table in the global route log"
}
if {$overflow > 0} {
  error "route: $overflow overflow after global route"
}
estimate_parasitics -global_routing

set report $build/route_timing.rpt
set file [open $report w]
puts $file "Timing at global route, func SDC with scan_en free\n"
puts $file "Global route: usage $usage%, overflow $overflow\n"
puts $file "Before repair"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report


# ---------------------------------------------------------------- repair
# Routed wires replace the placement estimate, so setup and hold are
# repaired once more with the margins of the clock tree stage. Incremental
# global routing can stop here on a usage underflow (GRT-0228), so the
# design is routed again from the start after the repair. Slew is repaired
# 10% inside the Liberty limit, since extraction can read a few SRAM data
# nets about 1% above the global route's estimate.
repair_design -slew_margin 10 -max_wire_length 150
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
set_false_path -hold -to [scan_data_pins]
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin 20 -max_buffer_percent 10
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- slew after legalisation
# Legalisation moves a repeater that repair_design put over a partition to
# the nearest row, which can be the far side of the partition, leaving a
# net of up to 230 um from the bottom margin to the spine. The design is
# routed globally again and its slew read on those wires, and while pins
# miss the limit, repair_design runs again on the new wires (10% inside the
# limit), up to four rounds. These rounds repair slew alone, without the
# 150 um wire length: a run across a row of partitions is about 190 um with
# no row on its way, and a length limit there only stacks one more repeater
# at the end of such a run in each round. What is left is reported, and the
# extracted repair stage takes it.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set slew_rounds {}
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  global_route -congestion_report_file $build/congestion_repair.rpt -verbose
  set log [utl::teeStringEnd]
  if {![regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> usage horizontal vertical overflow]} {
    error "route: no congestion table in the global route log of slew round $round"
  }
  if {$overflow > 0} {
    error "route: $overflow overflow after the global route of slew round $round"
  }
  estimate_parasitics -global_routing
  set limit_misses [llength [slew_violators]]
  lappend slew_rounds "round $round: $limit_misses pins over the slew limit at global route"
  puts "route: slew round $round, $limit_misses pins over the limit"
  if {$limit_misses == 0 || $round == 4} break
  repair_design -slew_margin 10
  detailed_placement
  check_placement -verbose
}

set file [open $report a]
puts $file "\n$moved_ports constant outputs driven from beside their pins"
puts $file [join $slew_rounds \n]
puts $file "\nAfter repair, usage $usage%, overflow $overflow (hold without the scan inputs and ports)"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec cat $report]

open_channel_layers
write_db $build/global_route.odb
close_channel_layers $block

# ============================================================================
# Detailed route
# ============================================================================

# The kit's technology LEF has no antenna rules, so there is nothing for
# repair_antennas to do here.
detailed_route \
  -output_drc $build/route_drc.rpt \
  -output_maze $build/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set markers 0
if {[file exists $build/route_drc.rpt]} {
  set file [open $build/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $markers DRC markers after detailed route"

open_channel_layers
write_db $build/lre_top.odb
