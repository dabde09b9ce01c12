# ============================================================================
# clock_leaf_reach.tcl       Farthest register from the driver of each clock leaf
# ============================================================================

# Lists, for every net that drives register clock pins (CLK of a flop, a
# lockup latch or a clock gate), its driver, its count of such pins and the
# register farthest from the driver (Manhattan distance between the cells'
# origins), longest first. It reads a database and changes nothing. A record
# tool, outside the build and CI: the run records name the databases that
# it read.
#
# usage: PROBE_DB=build/lre_top/tree/lre_top.odb \
#        openroad -no_init -exit scripts/clock_leaf_reach.tcl

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks [$iterm getInst] }
  }
  if {$driver eq "" || [llength $sinks] == 0} continue
  lassign [$driver getLocation] driver_x driver_y
  set farthest 0
  set name ""
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $farthest} {
      set farthest $distance
      set name [$sink getName]
    }
  }
  lappend rows [list [$net getName] [[$driver getMaster] getName] [llength $sinks] [format %.1f $farthest] $name]
}
if {[llength $rows] == 0} {
  error "clock_leaf_reach: no net drives a register clock pin in $::env(PROBE_DB)"
}
puts "nets driving register clock pins: [llength $rows]"
puts "net driver sinks farthest_um farthest_sink"
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 24] { puts $row }
