# ============================================================================
# tree.tcl                   Head partition clock tree
# ============================================================================

source flow/common/kit.tcl
source flow/common/figures.tcl
source flow/common/checks.tcl
source flow/common/clock_groups.tcl

set build $::env(HEAD_DIR)
file mkdir $build/reports $build/figures

read_kit_liberty
read_db $build/placed.odb
read_sdc_strict constraints/lre_head_func.sdc
set_kit_parasitics
set_kit_dont_use
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform's clock wire estimate (51 ohm/um) is far above the M5 that
# the tree will mostly use (19 ohm/um).
set_wire_rc -clock -layer M5

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops, so their clock pins leave the net until the
# register tree is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] SRAM clock pins held apart"

clock_tree_synthesis \
  -buf_list [kit_cell BUFx12] \
  -root_buf [kit_cell BUFx12] \
  -sink_clustering_enable \
  -repair_clock_nets

# ---------------------------------------------------------------- SRAM clock pins
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest ungated leaf buffer, so that it is clocked with the
# flops of that leaf. Hung on the leaf net itself, the 25 fF pin and 20 um of
# wire pushed the SRAM 50 ps behind the flops and one flop of that leaf over
# the 60 ps clock slew limit. Leaves behind a clock gate are skipped, since
# the SRAM clock is free running.
proc ungated_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]} {
        dict set leaves [$net getName] $net
      }
    }
  }
  return [dict values $leaves]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set leaves [ungated_leaves $clock_net]
puts "cts: [llength $leaves] ungated leaf nets"
set clock_buffer [[ord::get_db] findMaster [kit_cell BUFx12]]
set index 0
foreach iterm $macro_pins {
  set pin [$iterm getBBox]
  set best ""
  set best_distance Inf
  foreach net $leaves {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [$pin xCenter])
                        + abs(([$box yMin] + [$box yMax]) / 2 - [$pin yCenter])}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer for [[$iterm getInst] getName]"
  }

  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $clock_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, clear of the macro's halo and hold strip
  set macro [[$iterm getInst] getBBox]
  set offset [expr {round(3 * $dbu)}]
  if {[$pin xCenter] > ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMax] + $offset}]
  } else {
    set x [expr {[$macro xMin] - $offset - [$clock_buffer getWidth]}]
  }
  $buffer setLocation $x [$pin yCenter]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s, fed like %s %.1f um away" [[$iterm getInst] getName] \
    [$buffer getName] [$best getName] [expr {$best_distance / $dbu}]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- flop groups
# The builder already brings the 7,040 flops behind the 60 clock gates to
# within 10 ps of the free flops' mean. The gates' own pins come about
# 180 ps earlier, which only the gating checks see.
set groups_report $build/reports/cts_groups.rpt
file delete $groups_report
report_clock_groups clk $groups_report "Clock arrivals by flop group"
puts [exec cat $groups_report]

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ============================================================================
# Results
# ============================================================================

# The scan chains are stitched after the tree (chains.tcl), so that each
# chain can follow the tree's leaves; timing is repaired after that (cts.tcl).
write_stage_figures tree $build/figures/7_1_tree.txt 0
write_db $build/tree.odb
