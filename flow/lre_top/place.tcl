# ============================================================================
# place.tcl                  Placement of the top's own logic
# ============================================================================

set flow_dir [file dirname [info script]]
set out_dir  $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source $flow_dir/libraries.tcl
source flow/common/spares.tcl
read_db $::env(TOP_SCAN_DATABASE)
read_sdc $::env(TOP_SDC)
source $::env(TOP_OUTLINE)

set block [ord::get_db_block]
proc microns {value} { return [ord::dbu_to_microns $value] }

# ============================================================================
# Settings
# ============================================================================

set_kit_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_kit_dont_use

# The flow leaves scan_en free, so that its net is buffered like any other
# and shift paths can get hold repair later. Each sign-off mode holds it.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Global placement
# ============================================================================

# The global placer of this OpenROAD counts the notch, and any blockage,
# against every region and diverges (GPL-0304). The floorplan's regions are
# therefore taken out of the database. After a free first round, each
# region's cells are moved into their region's box, and the free cells,
# mostly the transmit merge along the spine, keep their places. The names
# of each unit's fenced cells are kept for the spare report.
set region_boxes {}
set region_members {}
set fenced {}
foreach region [$block getRegions] {
  set name [$region getName]
  set box [lindex [$region getBoundaries] 0]
  dict set region_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach group [$region getGroups] {
    dict lappend region_members $name {*}[$group getInsts]
    foreach inst [$group getInsts] {
      dict lappend fenced [lindex [split [$inst getName] /] 0] [$inst getName]
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

global_placement -density 0.6 -pad_left 1 -pad_right 1

dict for {name box} $region_boxes {
  set members [dict get $region_members $name]
  set count [llength $members]
  set by_x {}
  set by_y {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend by_x [list $inst $x]
    lappend by_y [list $inst $y]
  }

  # Each cell takes its rank along x and along y within the box, which keeps
  # the order of the first round and spreads the unit evenly.
  lassign $box low_x low_y high_x high_y
  set rank 0
  foreach pair [lsort -integer -index 1 $by_x] {
    set new_x([lindex $pair 0]) [expr {round($low_x + ($rank + 0.5) * ($high_x - $low_x) / $count)}]
    incr rank
  }
  set rank 0
  foreach pair [lsort -integer -index 1 $by_y] {
    set new_y([lindex $pair 0]) [expr {round($low_y + ($rank + 0.5) * ($high_y - $low_y) / $count)}]
    incr rank
  }
  foreach inst $members {
    set master [$inst getMaster]
    $inst setLocation [expr {min($new_x($inst), $high_x - [$master getWidth])}] \
                      [expr {min($new_y($inst), $high_y - [$master getHeight])}]
  }
  puts [format "region %-6s %5d cells" $name $count]
}

# ============================================================================
# Spare clusters
# ============================================================================

# Clusters take 2.5% of the top's own cell area. They are shared out over
# the regions by area and laid on a grid in each, so every fenced unit has
# several within a few um. The flops of the register block's clusters go on
# hclk and those of the collector's on clk. Over the crossing they alternate,
# because revision B adds a register bit on each side of it.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIELOW CORE_TIEHIGH}} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cluster_area [spare_cluster_area]
set clusters [expr {0.025 * $cell_area / $cluster_area}]

# The spine stages get no cluster of their own, because revision B changes
# neither them nor anything next to them.
set domains {lower {hclk} middle {clk hclk} upper {clk}}
set region_area 0.0
dict for {name box} $region_boxes {
  if {![dict exists $domains $name]} continue
  lassign $box low_x low_y high_x high_y
  set region_area [expr {$region_area + [microns [expr {$high_x - $low_x}]] * [microns [expr {$high_y - $low_y}]]}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set half_width [expr {$cluster_area / 0.27 / 2}]
set spare_cells {}
set spare_count(hclk) 0
set spare_count(clk) 0
dict for {name box} $region_boxes {
  if {![dict exists $domains $name]} continue
  lassign [lmap value $box { microns $value }] low_x low_y high_x high_y
  set width  [expr {$high_x - $low_x}]
  set height [expr {$high_y - $low_y}]
  set share [expr {$clusters * $width * $height / $region_area}]
  set columns [expr {max(1, round(sqrt($share * $width / $height)))}]
  set rows [expr {max(1, round($share / $columns))}]
  set kinds [dict get $domains $name]
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column_index 0} {$column_index < $columns} {incr column_index} {
      set domain [lindex $kinds [expr {($row_index + $column_index) % [llength $kinds]}]]
      set x [expr {$low_x + ($column_index + 0.5) * $width / $columns - $half_width}]
      set y [expr {$low_y + ($row_index + 0.5) * $height / $rows}]
      set clock [[$block findBTerm $domain] getNet]
      lappend spare_cells {*}[add_spare_cluster spare_${domain}_$spare_count($domain) $x $y $clock $scan_enable]
      incr spare_count($domain)
    }
  }
  puts [format "spares: %-6s %d x %d clusters at %.1f x %.1f um" $name $columns $rows \
          [expr {$width / $columns}] [expr {$height / $rows}]]
}
hold_spare_cells $spare_cells

# ============================================================================
# Repair and legalization
# ============================================================================

# A buffer at every port, so that no port meets logic or a partition pin
# directly.
buffer_ports

# A tie cell beside each load. One TIELO in the corner of the die held ten
# hrdata bits over 394 um of wire, at 0.72 ns of slew.
foreach vt $vt_tags {
  foreach {cell pin} {TIELOx1 L TIEHIx1 H} {
    set lib_pin [lindex [get_lib_pins */${cell}_ASAP7_75t_$vt/$pin] 0]
    if {$lib_pin ne ""} { repair_tie_fanout -separation 1 $lib_pin }
  }
}

# Repeaters for the spine nets join no region, and settle along the spine.
# The receive bus reaches all eight partitions on one net a bit, so wires
# are cut every 150 um: left whole, one such net took 515 ps once routed
# and extracted, where the placement estimate had seen no slew or load
# fault on it.
estimate_parasitics -placement
repair_design -max_wire_length 150
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Save and report
# ============================================================================

write_db  $out_dir/lre_top.odb
write_def $out_dir/lre_top.def
source $flow_dir/place_report.tcl
