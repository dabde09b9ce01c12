# ============================================================================
# floorplan.tcl              L-shaped floorplan of lre_top
# ============================================================================

set flow_dir [file dirname [info script]]
set out_dir  $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source $flow_dir/libraries.tcl

read_verilog $::env(TOP_NETLIST)
link_design lre_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc microns {value} { return [ord::dbu_to_microns $value] }
proc snap {value pitch} { return [expr {round($value / $pitch) * $pitch}] }

# ============================================================================
# Outline
# ============================================================================

set head_master [[ord::get_db] findMaster lre_head]
if {$head_master eq "NULL"} { error "no LEF master lre_head" }
set head_width  [microns [$head_master getWidth]]
set head_height [microns [$head_master getHeight]]

# margins and channels, um
set edge_margin   5.0
set bottom_margin 10.0
set channel       12.0
set spine         12.0
set column        50.0

# Row 0 holds u_head0 to u_head2, the top column and u_head3, u_head4. Row 1
# holds u_head5 to u_head7 above the left part, so the notch starts at the
# column's left edge, right above the column.
set site_width 0.054
set row_height 0.27
set x_head(0) [snap $edge_margin $site_width]
set x_head(1) [snap [expr {$x_head(0) + $head_width + $channel}] $site_width]
set x_head(2) [snap [expr {$x_head(1) + $head_width + $channel}] $site_width]
set x_column  [snap [expr {$x_head(2) + $head_width + $channel}] $site_width]
set x_head(3) [snap [expr {$x_column + $column + $channel}] $site_width]
set x_head(4) [snap [expr {$x_head(3) + $head_width + $channel}] $site_width]
set x_head(5) $x_head(0)
set x_head(6) $x_head(1)
set x_head(7) $x_head(2)
set die_width [snap [expr {$x_head(4) + $head_width + $edge_margin}] $site_width]

set y_row0     [snap $bottom_margin $row_height]
set y_spine    [snap [expr {$y_row0 + $head_height}] $row_height]
set y_row1     [snap [expr {$y_spine + $spine}] $row_height]
set die_height [snap [expr {$y_row1 + $head_height + $edge_margin}] $row_height]
foreach index {0 1 2 3 4} { set y_head($index) $y_row0 }
foreach index {5 6 7}     { set y_head($index) $y_row1 }

# The box was fixed at RTL freeze. The layout above must give it exactly.
set frozen_box {716.148 395.28}
if {abs($die_width - [lindex $frozen_box 0]) > 0.001 || abs($die_height - [lindex $frozen_box 1]) > 0.001} {
  error [format "outline: box %.3f x %.3f um, frozen at %.3f x %.3f um" $die_width $die_height {*}$frozen_box]
}

set notch_x $x_column
set notch_y $y_row1
set notch_width  [expr {$die_width - $notch_x}]
set notch_height [expr {$die_height - $notch_y}]

# The core is inset by four rows so that no cell touches a pin at the edge.
set inset [expr {4 * $row_height}]
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
                   $notch_x $die_height 0 $die_height]
set core_outline [list $inset $inset \
                    [expr {$die_width - $inset}] $inset \
                    [expr {$die_width - $inset}] [expr {$notch_y - $inset}] \
                    [expr {$notch_x - $inset}] [expr {$notch_y - $inset}] \
                    [expr {$notch_x - $inset}] [expr {$die_height - $inset}] \
                    $inset [expr {$die_height - $inset}]]

puts [format "partition     %8.3f x %8.3f um" $head_width $head_height]
puts [format "bounding box  %8.3f x %8.3f um" $die_width $die_height]
puts [format "notch         %8.3f x %8.3f um at (%.3f, %.3f)" $notch_width $notch_height $notch_x $notch_y]

initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Partitions
# ============================================================================

set heads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lre_head"} { lappend heads [$inst getName] }
}
if {[lsort $heads] ne {u_head0 u_head1 u_head2 u_head3 u_head4 u_head5 u_head6 u_head7}} {
  error "expected u_head0 to u_head7 as lre_head, found: $heads"
}

# Row 1 is mirrored about the x axis, so its top-edge pins face the spine.
foreach index {0 1 2 3 4 5 6 7} {
  set orientation [expr {$index >= 5 ? "MX" : "R0"}]
  place_macro -macro_name u_head$index -location [list $x_head($index) $y_head($index)] \
    -orientation $orientation
}

foreach index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_head$index]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "u_head%d  %-2s  (%8.3f, %8.3f) to (%8.3f, %8.3f)" $index [$inst getOrient] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ============================================================================
# Keep-outs
# ============================================================================

# Over a partition the top has M7 alone, which is vertical, so a cell in a
# channel between partitions could only be reached around a whole row. Cells
# are kept out of those channels and of the outer margins beside the rows,
# and stay in the column, the spine and the bottom margin.
set row0_top   [expr {$y_row0 + $head_height}]
set row1_top   [expr {$y_row1 + $head_height}]
set right_edge [expr {$x_head(4) + $head_width}]
set keep_outs [list \
  [list 0 $y_row0 $x_head(0) $row0_top] \
  [list 0 $y_row1 $x_head(0) $die_height] \
  [list $x_head(0) $row1_top $notch_x $die_height] \
  [list [expr {$x_head(0) + $head_width}] $y_row0 $x_head(1) $row0_top] \
  [list [expr {$x_head(1) + $head_width}] $y_row0 $x_head(2) $row0_top] \
  [list [expr {$x_head(5) + $head_width}] $y_row1 $x_head(6) $row1_top] \
  [list [expr {$x_head(6) + $head_width}] $y_row1 $x_head(7) $row1_top] \
  [list [expr {$x_head(7) + $head_width}] $y_row1 $notch_x $row1_top] \
  [list [expr {$x_head(3) + $head_width}] $y_row0 $x_head(4) $row0_top] \
  [list $right_edge $y_row0 $die_width $row0_top]]

# Rows are removed under the partitions, with a 2 um keep-out around them,
# and under the keep-outs, so that no tap or cell lands there.
cut_rows -halo_width_x 2 -halo_width_y 2

foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach keep_out $keep_outs {
    lassign [lmap value $keep_out { ord::microns_to_dbu $value }] low_x low_y high_x high_y
    if {$low_y < [$box yMax] && $high_y > [$box yMin] && $low_x < [$box xMax] && $high_x > [$box xMin]} {
      lappend cuts [list $low_x $high_x]
    }
  }
  if {![llength $cuts]} continue

  set site  [$row getSite]
  set pitch [$row getSpacing]
  set name  [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] start y
  set stop [$box xMax]
  odb::dbRow_destroy $row

  set piece 0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low_x high_x
    set end [expr {$start + (($low_x - $start) / $pitch) * $pitch}]
    if {$end > $start} {
      odb::dbRow_create $block ${name}_$piece $site $start $y $orient HORIZONTAL \
        [expr {($end - $start) / $pitch}] $pitch
      incr piece
    }
    set start [expr {max($start, $start + (($high_x - $start + $pitch - 1) / $pitch) * $pitch)}]
  }
  if {$stop - $start >= $pitch} {
    odb::dbRow_create $block ${name}_$piece $site $start $y $orient HORIZONTAL \
      [expr {($stop - $start) / $pitch}] $pitch
  }
}

# ============================================================================
# Pins
# ============================================================================

# Pins stand on every other track of their layer, or further apart where
# given, and reach far enough into the die to meet the layer's minimum area.
proc place_pin_run {names layer side start {step 2}} {
  global block tech
  set layer_object [$tech findLayer $layer]
  set width [microns [$layer_object getWidth]]
  set length [expr {max(0.2, ceil(100.0 * [$layer_object getArea] / $width) / 100.0)}]
  set grid [[$block findTrackGrid $layer_object] getGridX]
  if {$side in {left notch_vertical}} { set grid [[$block findTrackGrid $layer_object] getGridY] }
  set first [lsearch -bisect -integer $grid [ord::microns_to_dbu $start]]
  incr first
  set index $first
  foreach name $names {
    set position [microns [lindex $grid $index]]
    switch $side {
      bottom         { set location [list $position [expr {$length / 2}]];               set size [list $width $length] }
      left           { set location [list [expr {$length / 2}] $position];               set size [list $length $width] }
      notch_bottom   { set location [list $position [expr {$::notch_y - $length / 2}]];  set size [list $width $length] }
      notch_vertical { set location [list [expr {$::notch_x - $length / 2}] $position];  set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index $step
  }
  return [microns [lindex $grid $index]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# token, core clock, reset, scan and output pins under the column
set token_pins  [port_names {tok_valid tok_ready tok_data[*]}]
set core_pins   [port_names {clk rst_n scan_en scan_in[*] scan_out[*]}]
set output_pins [port_names {out_valid out_ready out_data[*]}]
set pin_pitch [expr {2 * 0.048}]
set run_length [expr {([llength $token_pins] + [llength $core_pins] + [llength $output_pins]) * $pin_pitch + 2.0}]
set start [expr {$x_column + ($column - $run_length) / 2}]
set next [place_pin_run $token_pins M5 bottom $start]
set next [place_pin_run $core_pins M5 bottom [expr {$next + 1.0}]]
set next [place_pin_run $output_pins M5 bottom [expr {$next + 1.0}]]

# AHB-Lite on the outer left edge, level with the bottom margin
set fabric_pins [port_names {hclk hresetn hsel hready htrans[*] hwrite hsize[*] haddr[*] \
                               hwdata[*] hreadyout hresp hrdata[*]}]
place_pin_run $fabric_pins M4 left 0.5

# state port on the two notch edges next to the notch corner, on every third
# track, because all wiring of the top converges on this corner
set load_pins  [port_names {state_load_valid state_load_ready state_load_data[*]}]
set store_pins [port_names {state_store_valid state_store_ready state_store_data[*]}]
place_pin_run $load_pins  M4 notch_vertical [expr {$notch_y + 1.0}] 3
place_pin_run $store_pins M5 notch_bottom   [expr {$notch_x + 1.0}] 3

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# ============================================================================
# Taps and power grid
# ============================================================================

tapcell -distance 25 -tapcell_master [kit_cell TAPCELL] -endcap_master [kit_cell TAPCELL]

source $flow_dir/pdn.tcl

# ============================================================================
# Top column regions
# ============================================================================

source $flow_dir/regions.tcl

# ============================================================================
# Save
# ============================================================================

write_db  $out_dir/lre_top.odb
write_def $out_dir/lre_top.def

# outline figures for the later stages
set outline [open $out_dir/outline.tcl w]
foreach name {head_width head_height die_width die_height notch_x notch_y notch_width notch_height
              x_column column channel spine edge_margin bottom_margin inset y_row0 y_spine y_row1} {
  puts $outline [list set $name [set $name]]
}
close $outline

source $flow_dir/floorplan_report.tcl
