# ============================================================================
# floorplan.tcl              Head partition outline, macros, pins and taps
# ============================================================================

source flow/common/kit.tcl
source flow/common/figures.tcl

set build $::env(HEAD_DIR)
file mkdir $build/figures $build/reports

read_kit_lefs
read_kit_liberty
read_verilog $build/synth/lre_head.v
link_design lre_head
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# Cell area as it will be after the scan swap, plus 2.5% for spare clusters.
# The clock gates are instantiated in RTL and already counted.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    set growth [expr {([$twin getWidth] - [$master getWidth]) * [$master getHeight]}]
    set scan_growth [expr {$scan_growth + $growth / double($dbu * $dbu)}]
  }
}
set spare_area [expr {0.025 * ($cell_area + $scan_growth)}]

# The outline was fixed at RTL freeze, sized for 53% utilization with the
# height of a column of four 42 um macros and about 8 um at each end. The
# core sits 1.08 um inside the die, so that the top-edge pins stay clear of
# the M5 straps, which end at the core. The width is a multiple of both the
# site (0.054 um) and the M5 pitch (0.048 um).
set die_width  119.232
set die_height 184.14
set margin     1.08
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {($cell_area + $scan_growth + $spare_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: cells %.1f + scan %.1f + spares %.1f + macros %.1f um2, %.1f%% of the core" \
  $cell_area $scan_growth $spare_area $macro_area [expr {100 * $utilization}]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signals stay on M2 to M6, with M1 for cell pins. M7 belongs to the top.
set_routing_layers -signal M2-M6 -clock M2-M6

# ============================================================================
# Macros
# ============================================================================

# Each macro is found by its instance name in lre_head_memory: slot, bank
# (even or odd words) and half (macro A for rows 0-31, B for rows 32-63).
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {g_slot\W*(\d)\W.*g_bank\W*(\d)\W.*g_half\W*(\d)\W} $name -> slot bank half]} {
    error "floorplan: macro $name has no slot, bank and half in its name"
  }
  if {[dict exists $columns $slot $half $bank]} {
    error "floorplan: slot $slot bank $bank half $half appears twice"
  }
  dict set columns $slot $half $bank $inst
}
foreach slot {0 1} {
  foreach half {0 1} {
    foreach bank {0 1} {
      if {![dict exists $columns $slot $half $bank]} {
        error "floorplan: no macro for slot $slot bank $bank half $half"
      }
    }
  }
}

# Slot 0 on the left edge is mirrored (MY) so that its pins, on the macro's
# left edge, face right. Slot 1 on the right edge stays R0, pins facing left.
# From the top down each column holds A even, A odd, B even and B odd, so the
# two macros that one state beat uses are neighbours.
set macro [[lindex [dict values [dict get $columns 0 0]] 0] getMaster]
set macro_width  [expr {[$macro getWidth]  / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]

# Stacked macros stand one row apart. Abutted, the wire on the lowest read
# pin (rd_out[0], 0.048 um above the macro's edge) broke M4 spacing to the
# obstruction of the macro below.
set macro_gap 0.27
set column_height [expr {4 * $macro_height + 3 * $macro_gap}]
set column_bottom [expr {$margin + 0.27 * round(($core_height - $column_height) / 2 / 0.27)}]

foreach {slot x orientation} [list \
    0 $margin                                       MY \
    1 [expr {$die_width - $margin - $macro_width}]  R0] {
  set position 0
  foreach half {0 1} {
    foreach bank {0 1} {
      set inst [dict get $columns $slot $half $bank]
      set y [expr {$column_bottom + (3 - $position) * ($macro_height + $macro_gap)}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      $inst setPlacementStatus FIRM
      incr position
    }
  }
}

# Every macro lies inside the core, clear of the others, with its pins
# facing the logic between the columns.
set core [$block getCoreArea]
set center [expr {$die_width / 2 * $dbu}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax]
        && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps another macro"
    }
  }
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {abs([$pin xCenter] - $center) > abs($middle - $center)} {
    error "floorplan: pins of [$inst getName] face away from the logic"
  }
}

# ============================================================================
# Keep-outs, rows and taps
# ============================================================================

# Rows stop 1.08 um from every macro. Beside the pin edge, a soft blockage
# keeps the global placer away from a strip that later takes the hold buffers
# of the macro inputs (about five BUFx2 each, at half density).
set halo 1.08
set inputs 0
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
}
set buffer [$db findMaster [kit_cell BUFx2]]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set strip [expr {0.054 * ceil($inputs * 5 * $buffer_area / (0.5 * $macro_height) / 0.054)}]
puts [format "keep-out: %d macro inputs, hold strip %.3f um beside %.3f um of halo" \
  $inputs $strip $halo]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] + [$box xMax] < 2 * $center} {
    set x1 [expr {[$box xMax] + round($halo * $dbu)}]
    set x2 [expr {$x1 + round($strip * $dbu)}]
  } else {
    set x2 [expr {[$box xMin] - round($halo * $dbu)}]
    set x1 [expr {$x2 - round($strip * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

tapcell \
  -distance 25 \
  -tapcell_master [kit_cell TAPCELL] \
  -endcap_master [kit_cell TAPCELL] \
  -halo_width_x $halo \
  -halo_width_y $halo

# ============================================================================
# Pins
# ============================================================================

source flow/lre_head/pins.tcl
place_head_pins

# ============================================================================
# Results
# ============================================================================

write_stage_figures floorplan $build/figures/2_floorplan.txt 0 \
  [list hold_strip_um $strip halo_um $halo]
write_db $build/floorplan.odb
