# ============================================================================
# check_floorplan.tcl        Floorplan and scan targets of a placed level
# ============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl with CHECK_LEVEL (lre_head
# or lre_top), CHECK_DB (placed database) and CHECK_FLOW (the level's flow
# folder) in the environment. Prints one line per target, and an INFO line
# for each figure without a bound, and exits 1 on any miss or on anything it
# cannot read.

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set flow_dir $::env(CHECK_FLOW)
set misses   0

proc result {name ok detail} {
  global misses
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "MISS  %-22s %s" $name $detail]
    incr misses
  }
}

# A figure with no locked bound is printed, but is neither a pass nor a miss.
proc notice {name detail} {
  puts [format "INFO  %-22s %s" $name $detail]
}

if {![file exists $database]} {
  puts "MISS  database               $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ============================================================================
# Targets
# ============================================================================

# Partition starting utilization is 53%. Placement adds repair buffers, so
# the placed figure may rise a little above it. The top has no locked bound.
set limits [dict create \
  lre_head {utilization {51.0 56.0} top_layer M6 pin_edge top halo_um 1.0 chains 4 box {119.232 184.14}} \
  lre_top  {utilization {}          top_layer M7 pin_edge any halo_um 0.0 chains 2 box {716.148 395.28}}]
set limit [dict get $limits $level]

# ============================================================================
# Outline
# ============================================================================

# The outline was fixed at RTL freeze, to the nanometre.
lassign [dict get $limit box] frozen_width frozen_height
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
result frozen_outline [expr {abs($die_width - $frozen_width) < 0.0005 && abs($die_height - $frozen_height) < 0.0005}] \
  [format "box %.3f x %.3f um (frozen %.3f x %.3f um)" $die_width $die_height $frozen_width $frozen_height]

# ============================================================================
# Utilization
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set flops      0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER}} continue
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
    if {[string match SDF* $name]} {
      incr scan_flops
    }
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# SLVT cells are at most 35% of a level's cells, taps and fill aside
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr counted
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set slvt_share [expr {$counted ? 100.0 * $slvt / $counted : 100.0}]
result slvt_share [expr {$counted > 0 && $slvt_share <= 35.0}] \
  [format "%.1f%% of %d cells (target at most 35%%)" $slvt_share $counted]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[llength [dict get $limit utilization]]} {
  lassign [dict get $limit utilization] low high
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (target %.0f to %.0f%%)" $utilization $low $high]
} else {
  notice utilization [format "%.1f%% of the core with the partitions, no bound" $utilization]
}

# ============================================================================
# Macros: orientation, side and keep-out
# ============================================================================

# A macro's pins are on its left edge in R0, so a macro in the left half must
# be mirrored (MY) and one in the right half must not be.
set halo [expr {round([dict get $limit halo_um] * $dbu)}]
set bad_orientation {}
set crowded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "lre_head"} continue
  set box [$inst getBBox]
  set left_half [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]}]
  set orientation [$inst getOrient]
  if {($left_half && $orientation ni {MY MXR180}) || (!$left_half && $orientation ni {R0 MX})} {
    lappend bad_orientation "[$inst getName]:$orientation"
  }
  if {$halo > 0} {
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach other [$block getInsts] {
      set master [$other getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[string match TAPCELL* [$master getName]]} continue
      set cell [$other getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        lappend crowded [$other getName]
      }
    }
  }
}
result macro_orientation [expr {[llength $bad_orientation] == 0}] \
  [expr {[llength $bad_orientation] ? [join [lrange $bad_orientation 0 3]] : "pins face the logic"}]
if {$halo > 0} {
  result macro_keepout [expr {[llength $crowded] == 0}] \
    [format "%d cells within %.2f um of a macro" [llength $crowded] [dict get $limit halo_um]]
}

# ============================================================================
# Channels between partitions
# ============================================================================

if {$level eq "lre_top"} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }

  # Area of the rows inside a box, in um2
  proc row_area {low_x low_y high_x high_y} {
    global rows
    set area 0.0
    foreach row $rows {
      lassign $row row_low_x row_low_y row_high_x row_high_y
      set width  [expr {min($high_x, $row_high_x) - max($low_x, $row_low_x)}]
      set height [expr {min($high_y, $row_high_y) - max($low_y, $row_low_y)}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + $width * $height}]
      }
    }
    return $area
  }

  # Gaps are compared in database units, so that a 12 um channel is not
  # lost to rounding.
  set channel_limit 12.0
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lre_head"} continue
    set box [$inst getBBox]
    dict set partitions [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  result partitions [expr {[dict size $partitions] == 8}] \
    "[dict size $partitions] lre_head instances (target 8)"

  # The notch corner is the one vertex of the L inside its bounding box.
  set notch {}
  set outline [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax]
        && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
      set notch [list [$point getX] [$point getY]]
    }
  }
  result outline [expr {[llength $notch] == 2}] \
    [expr {[llength $notch] ? [format "L with the notch corner at (%.3f, %.3f)" \
      {*}[lmap value $notch { microns $value }]] : "no notch corner"}]

  # Neighbours face each other over a common span, with no third partition
  # between them on that span. Box indices are low x, low y, high x, high y.
  set gaps {}
  foreach {axis low high side_low side_high} {x 0 2 1 3 y 1 3 0 2} {
    dict for {first first_box} $partitions {
      dict for {second second_box} $partitions {
        set first_centre  [expr {[lindex $first_box $low] + [lindex $first_box $high]}]
        set second_centre [expr {[lindex $second_box $low] + [lindex $second_box $high]}]
        if {$second_centre <= $first_centre} continue
        set span_low  [expr {max([lindex $first_box $side_low], [lindex $second_box $side_low])}]
        set span_high [expr {min([lindex $first_box $side_high], [lindex $second_box $side_high])}]
        if {$span_high <= $span_low} continue
        set blocked 0
        dict for {other other_box} $partitions {
          set centre [expr {[lindex $other_box $low] + [lindex $other_box $high]}]
          if {$centre > $first_centre && $centre < $second_centre
              && [lindex $other_box $side_low] < $span_high && [lindex $other_box $side_high] > $span_low} {
            set blocked 1
          }
        }
        if {$blocked} continue
        set gap [expr {[lindex $second_box $low] - [lindex $first_box $high]}]
        if {$axis eq "x"} {
          set gap_box [list [lindex $first_box 2] $span_low [lindex $second_box 0] $span_high]
        } else {
          set gap_box [list $span_low [lindex $first_box 3] $span_high [lindex $second_box 1]]
        }
        lappend gaps [list $axis $first $second $gap $gap_box]
      }
    }
  }

  # The spine runs between the rows and on along the notch edge, so a
  # partition under the notch faces the die edge instead of a partition.
  if {[llength $notch] == 2} {
    lassign $notch notch_x notch_y
    dict for {name box} $partitions {
      lassign $box low_x low_y high_x high_y
      if {$low_x >= $notch_x && $high_y <= $notch_y} {
        lappend gaps [list y $name notch [expr {$notch_y - $high_y}] {}]
      }
    }
  }

  # The floorplan removes the rows from every plain channel. A gap along a
  # row that still holds rows is the top column with its two side channels,
  # which the top's own cells may use, so it is printed and not held to 12 um.
  set column_gaps {}
  foreach entry [lsort -index 3 -real $gaps] {
    lassign $entry axis first second gap gap_box
    set ok [expr {$gap > 0 && $gap <= round($channel_limit * $dbu)}]
    set detail [format "%-16s %7.3f um (target above 0, at most %.0f um)" \
      $first/$second [microns $gap] $channel_limit]
    if {$axis eq "y"} {
      result spine $ok $detail
    } elseif {$gap > 0 && [row_area {*}[lmap value $gap_box { microns $value }]] > 0} {
      lappend column_gaps $entry
    } else {
      result channel $ok $detail
    }
  }
  result top_column [expr {[llength $column_gaps] == 1}] \
    "[llength $column_gaps] gap along row 0 holds rows (target 1)"

# ============================================================================
# Top column utilization
# ============================================================================

  # The column starts at the notch corner and its width is the floorplan
  # script's own. Its rows stop one core inset below the notch edge.
  set column_width ""
  if {[file exists $flow_dir/floorplan.tcl]} {
    set channel [open $flow_dir/floorplan.tcl]
    regexp -line {^\s*set\s+column\s+([0-9.]+)\s*$} [read $channel] -> column_width
    close $channel
  }
  result column_width [expr {$column_width ne "" && [llength $notch] == 2}] \
    "column '$column_width' um from $flow_dir/floorplan.tcl"
  if {$column_width ne "" && [llength $notch] == 2 && [llength $column_gaps] == 1} {
    set column_low_x  [microns $notch_x]
    set column_high_x [expr {$column_low_x + $column_width}]
    set column_low_y  [microns [$core yMin]]
    set column_high_y [microns [expr {$notch_y - [$core yMin]}]]

    lassign [lindex $column_gaps 0] axis first second gap
    notice column_gap [format "%-16s %7.3f um, %.3f um and %.3f um either side of the column" \
      $first/$second [microns $gap] [expr {$column_low_x - [microns [lindex [dict get $partitions $first] 2]]}] \
      [expr {[microns [lindex [dict get $partitions $second] 0]] - $column_high_x}]]

    set own_area 0.0
    set column_cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      set own_area [expr {$own_area + $area}]
      lassign [$inst getLocation] x y
      set x [microns $x]
      set y [microns $y]
      if {$x >= $column_low_x && $x < $column_high_x && $y >= $column_low_y && $y < $column_high_y} {
        set column_cells [expr {$column_cells + $area}]
      }
    }
    set column_rows [row_area $column_low_x $column_low_y $column_high_x $column_high_y]
    set all_rows [row_area [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    notice column_use [format "%.1f%% (%.1f um2 of cells on %.1f um2 of column rows), no bound" \
      [expr {100.0 * $column_cells / $column_rows}] $column_cells $column_rows]
    notice row_use [format "%.1f%% (%.1f um2 of the top's own cells on %.1f um2 of rows), no bound" \
      [expr {100.0 * $own_area / $all_rows}] $own_area $all_rows]
  }
}

# ============================================================================
# Spare map
# ============================================================================

# A cluster is seven cells named spare_<n>_<kind> in a partition and
# spare_<domain>_<n>_<kind> at the top. A cell's distance to a cluster is
# taken from the cell's centre to the farthest corner of the cluster's box,
# so that every kind in the cluster is within it. A unit's figure is that
# distance from its farthest cell to the cell's nearest cluster, as in the
# top's placement report.
set spare_reach 15.0
set spare_share_limits {2.0 3.0}
set spare_kinds {flop inverter mux nand nor tie xor}

proc cluster_distance {box x y} {
  lassign $box low_x low_y high_x high_y
  return [expr {hypot(max(abs($x - $low_x), abs($x - $high_x)), max(abs($y - $low_y), abs($y - $high_y)))}]
}

# A unit is its own cells, found by name. Buffers that placement repair
# added (leaf names such as wire12 or load_slew3) drive wires that leave the
# unit and are left out. So is the collector's transmit merge, whose gates
# lie along the spine next to their partitions by design. This gives the
# cells that the top fences into its column.
if {$level eq "lre_top"} {
  set unit_pattern {^(u_collector|u_registers)/}
} else {
  set unit_pattern {^(g_lane\\?\[\d+\\?\]\.u_(?:update|output))/}
}

set merge {}
if {$level eq "lre_top"} {
  set frontier {}
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_head$index]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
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
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}

set own_area 0.0
set spare_area 0.0
set spare_boxes {}
set cluster_kinds {}
set wrong_clock {}
set unit_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} continue
  set name [$inst getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set own_area [expr {$own_area + $area}]
  set box [$inst getBBox]
  set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]

  if {[regexp {^(spare_(?:(hclk|clk)_)?\d+)_([a-z]+)$} $name -> cluster domain kind]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend cluster_kinds $cluster $kind
    if {[dict exists $spare_boxes $cluster]} {
      lassign [dict get $spare_boxes $cluster] low_x low_y high_x high_y
      lassign $corners cell_low_x cell_low_y cell_high_x cell_high_y
      set corners [list [expr {min($low_x, $cell_low_x)}] [expr {min($low_y, $cell_low_y)}] \
                        [expr {max($high_x, $cell_high_x)}] [expr {max($high_y, $cell_high_y)}]]
    }
    dict set spare_boxes $cluster $corners

    # Checked on the placed database, before the clock tree renames the leaves
    if {$kind eq "flop"} {
      if {$domain eq ""} {
        set domain clk
      }
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || [$clock getName] ne $domain} {
        lappend wrong_clock $name
      }
    }
    continue
  }

  if {[$master getType] ne "CORE" || [dict exists $merge $name]} continue
  if {![regexp $unit_pattern $name -> unit]} continue
  if {[regexp {^[a-z_]+\d+$} [lindex [split $name /] end]]} continue
  lassign $corners low_x low_y high_x high_y
  dict lappend unit_points [string map {\\ {}} $unit] [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]
}

# Clusters and share
set broken {}
dict for {cluster kinds} $cluster_kinds {
  if {[lsort $kinds] ne $spare_kinds} {
    lappend broken $cluster
  }
}
result spare_clusters [expr {[dict size $spare_boxes] > 0 && [llength $broken] == 0 && [llength $wrong_clock] == 0}] \
  [string trim [format "%d clusters, %d incomplete, %d flops off their clock %s" [dict size $spare_boxes] \
     [llength $broken] [llength $wrong_clock] [lrange [concat $broken $wrong_clock] 0 3]]]
set spare_share [expr {$own_area > 0 ? 100.0 * $spare_area / $own_area : 0.0}]
lassign $spare_share_limits low high
result spare_share [expr {$spare_share >= $low && $spare_share <= $high}] \
  [format "%.2f%% (%.1f of %.1f um2 of cells, target %.0f to %.0f%%)" \
     $spare_share $spare_area $own_area $low $high]

# Units that need a cluster
if {$level eq "lre_top"} {
  set wanted_units {u_collector u_registers}
} else {
  set wanted_units {}
  foreach unit [dict keys $unit_points] {
    regexp {\[(\d+)\]} $unit -> lane
    lappend wanted_units "g_lane\[$lane\].u_update" "g_lane\[$lane\].u_output"
  }
  set wanted_units [lsort -unique $wanted_units]
  result lanes [expr {[llength $wanted_units] in {4 8}}] \
    "[expr {[llength $wanted_units] / 2}] update and output lane pairs (target 2 or 4)"
}

set in_reach {}
foreach unit $wanted_units {
  set farthest 0.0
  set count 0
  set nearest {}
  if {[dict exists $unit_points $unit]} {
    foreach {x y} [dict get $unit_points $unit] {
      incr count
      set best Inf
      dict for {cluster box} $spare_boxes {
        set distance [cluster_distance $box $x $y]
        set best [expr {min($best, $distance)}]
        if {![dict exists $nearest $cluster] || $distance < [dict get $nearest $cluster]} {
          dict set nearest $cluster $distance
        }
      }
      set farthest [expr {max($farthest, $best)}]
    }
  }
  dict set in_reach $unit [dict keys [dict filter $nearest script {cluster distance} {
    expr {$distance <= $spare_reach}
  }]]
  result spare_reach [expr {$count > 0 && $farthest <= $spare_reach}] \
    [format "%-20s %5d cells, farthest %5.1f um, %2d clusters in reach (target %.0f um)" \
       $unit $count $farthest [llength [dict get $in_reach $unit]] $spare_reach]
}

# Revision B builds its new register bit from an hclk spare flop.
if {$level eq "lre_top"} {
  set hclk_clusters [lsearch -all -inline [dict get $in_reach u_registers] spare_hclk_*]
  result spare_hclk [expr {[llength $hclk_clusters] > 0}] \
    [format "%d hclk clusters within %.0f um of u_registers (target at least 1)" \
       [llength $hclk_clusters] $spare_reach]
}

# ============================================================================
# Pins and layers
# ============================================================================

set top_layer [dict get $limit top_layer]
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set off_edge {}
set too_high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high [$bterm getName]
      }
      if {[dict get $limit pin_edge] eq "top" && [$shape yMax] != [$die yMax]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
result pin_side [expr {[llength $off_edge] == 0}] \
  [format "%d signal pins off the %s edge" [llength $off_edge] [dict get $limit pin_edge]]
result pin_layers [expr {[llength $too_high] == 0}] \
  [format "%d signal pins above %s" [llength $too_high] $top_layer]

# The flow's own setting must stop signal routing at the same layer.
set settings [glob -nocomplain $flow_dir/*.tcl]
set routing_line ""
foreach path $settings {
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)} $line -> range]} {
      set routing_line $range
    }
  }
  close $channel
}
result routing_layers [expr {[regexp "\\-$top_layer\$" $routing_line]}] \
  "flow sets signal layers '$routing_line' (top $top_layer)"

# ============================================================================
# Scan
# ============================================================================

result scan_flops [expr {$flops > 0 && $scan_flops == $flops}] \
  [format "%d of %d flip-flops are scan flip-flops" $scan_flops $flops]
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr chains
  }
}
set wanted [dict get $limit chains]
if {$level eq "lre_top"} {
  set wanted 34
}
result scan_ports [expr {$chains == $wanted}] "$chains scan inputs (target $wanted)"

puts [format "%d targets missed" $misses]
exit [expr {$misses > 0}]
