# ============================================================================
# regions.tcl                Top column regions for the top's own units
# ============================================================================

# The register block goes to the lower end of the column, near the AHB-Lite
# wires in the bottom margin, and the crossing right above it. The
# distributor, collector and context controller go to the upper end, by the
# spine and the state port. The reset unit, whose partition copies belong
# next to their partitions, stays free. A free crossing followed the
# register block towards the AHB-Lite pins and spread over 350 um of the
# bottom margin, where no spare cluster could serve it in revision B.
set lower_units  {u_registers}
set middle_units {u_crossing}
set upper_units  {u_distributor u_collector u_context}

# The transmit OR merge lies between the partitions' tx pins and the spine
# registers. Its gates stay free so that they settle along the spine next to
# their partitions, and only the merged bus reaches the column.
set merge {}
set frontier {}
foreach index {0 1 2 3 4 5 6 7} {
  foreach iterm [[$block findInst u_head$index] getITerms] {
    if {[$iterm isOutputSignal] && [string match tx_* [[$iterm getMTerm] getName]]} {
      lappend frontier [$iterm getNet]
    }
  }
}
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isBlock] || [[$inst getMaster] isSequential]} continue
    if {[dict exists $merge [$inst getName]]} continue
    dict set merge [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
    }
  }
}
puts "transmit merge: [dict size $merge] free cells"

# ============================================================================
# Region sizes
# ============================================================================

set members {}
set unit_area {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $merge $name]} continue
  set unit [lindex [split $name /] 0]
  set master [$inst getMaster]
  dict lappend members $unit $inst
  if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] \
                                  + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Each region spans the column and is sized for 25% cell density, which
# leaves room for scan flops, repair buffers, spares and the wiring that
# converges on the notch corner.
set region_density 0.25
proc region_height {units} {
  global members unit_area region_density column row_height
  set area 0.0
  foreach unit $units {
    if {![dict exists $members $unit]} { error "no cells of $unit" }
    set area [expr {$area + [dict get $unit_area $unit]}]
  }
  return [expr {ceil($area / ($region_density * $column) / $row_height) * $row_height}]
}

set column_bottom $inset
set column_top    [expr {$notch_y - $inset}]
set lower_height  [region_height $lower_units]
set middle_height [region_height $middle_units]
set upper_height  [region_height $upper_units]
if {$lower_height + $middle_height + $upper_height > $column_top - $column_bottom} {
  error [format "regions of %.1f, %.1f and %.1f um do not fit the %.1f um column" \
           $lower_height $middle_height $upper_height [expr {$column_top - $column_bottom}]]
}

# ============================================================================
# Regions
# ============================================================================

proc make_region {name low_y high_y units {low_x ""} {high_x ""}} {
  global block members x_column column
  if {$low_x eq ""} {
    set low_x $x_column
    set high_x [expr {$x_column + $column}]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $low_x] [ord::microns_to_dbu $low_y] \
    [ord::microns_to_dbu $high_x] [ord::microns_to_dbu $high_y]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach unit $units {
    foreach inst [dict get $members $unit] {
      $group addInst $inst
      incr count
    }
  }
  puts [format "region %-14s x %7.2f to %7.2f, y %7.2f to %7.2f, %5d cells of %s" \
    $name $low_x $high_x $low_y $high_y $count $units]
}

set lower_top [expr {$column_bottom + $lower_height}]
make_region lower  $column_bottom $lower_top $lower_units
make_region middle $lower_top [expr {$lower_top + $middle_height}] $middle_units
make_region upper [expr {$column_top - $upper_height}] $column_top $upper_units
