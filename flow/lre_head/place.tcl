# ============================================================================
# place.tcl                  Head partition placement and spare clusters
# ============================================================================

source flow/common/kit.tcl
source flow/common/figures.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/lre_head/pins.tcl

set build $::env(HEAD_DIR)

read_kit_liberty
read_db $build/grid.odb
read_sdc_strict constraints/lre_head_func.sdc
check_constrained
set_kit_parasitics
set_kit_dont_use

# The flow leaves scan_en free, so that its net is buffered like any other
# and shift paths can get hold repair later. Each sign-off mode holds it.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Global placement
# ============================================================================

# A first pass without the pins orders them along their regions, and the
# timing-driven pass then places against the final pins. The cells fill
# about 40% of the core left beside the macros. At a target density of 0.60
# they crowded the upper three quarters of the core and left the rows by
# the lower macros nearly empty; 0.45 spreads them over the whole height
# with the same SRAM wire length and 20 ps more setup slack.
set density 0.45
global_placement -skip_io -density $density
place_head_pins
global_placement -timing_driven -density $density

# ============================================================================
# Spare clusters
# ============================================================================

# Clusters take 2.5% of the cell area, on a regular grid over the logic
# between the hold strips, so that every lane has one within a few um.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIELOW CORE_TIEHIGH}} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set cluster_area [spare_cluster_area]
set clusters [expr {int(ceil(0.025 * $cell_area / $cluster_area))}]

set core [$block getCoreArea]
set left [$core xMin]
set right [$core xMax]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box xMin] + [$box xMax] < 2 * [$core xCenter]} {
    set left [expr {max($left, [$box xMax])}]
  } else {
    set right [expr {min($right, [$box xMin])}]
  }
}
set width [expr {($right - $left) / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set columns [expr {max(1, round(sqrt($clusters * $width / $height)))}]
set rows [expr {int(ceil(double($clusters) / $columns))}]
set pitch_x [expr {$width / $columns}]
set pitch_y [expr {$height / $rows}]

# A cluster is one row of cells, centred on its grid point.
set half_width [expr {$cluster_area / 0.27 / 2}]
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
set spare_cells {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$left / double($dbu) + ($column + 0.5) * $pitch_x - $half_width}]
    set y [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $pitch_y}]
    lappend spare_cells {*}[add_spare_cluster spare_$index $x $y $clock $scan_enable]
    incr index
  }
}
hold_spare_cells $spare_cells
set spare_area [expr {$index * $cluster_area}]
set spare_share [expr {100 * $spare_area / $cell_area}]
puts [format "spares: %d clusters of %.3f um2 (%.2f%% of %.1f um2) at %.1f x %.1f um" \
  $index $cluster_area $spare_share $cell_area $pitch_x $pitch_y]
if {$spare_share < 2 || $spare_share > 3} {
  error [format "spares: %.2f%% of the cell area, outside 2 to 3%%" $spare_share]
}

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# ---------------------------------------------------------------- scan enable
# repair_design builds the scan enable tree by slew alone and left a 27-load
# net on M2 that reached 328 ps at FF against 320 ps once routed. Every net
# of the tree with more than 12 loads is split into groups of at most 12
# loads, taken in order along the rows, each behind a buffer at its centre.
# A fanout limit on the whole design instead added buffer trees on the
# sequencer's address nets and cost 270 ps of setup.
set enable_nets {}
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  lappend enable_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend frontier [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

set enable_buffer [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0]
set split_index 0
foreach net $enable_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    lappend loads [list [expr {[$box yCenter] / 270}] [$box xCenter] [$box yCenter] $iterm]
  }
  if {[llength $loads] <= 12} continue
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first 12} {
    set group [lrange $loads $first [expr {$first + 11}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set pins [lmap entry $group { sta::find_pin "[[[lindex $entry 3] getInst] getName]/[[[lindex $entry 3] getMTerm] getName]" }]
    insert_buffer -buffer_cell $enable_buffer -net [sta::find_net [$net getName]] -load_pins $pins \
      -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]] \
      -buffer_name scan_enable_split_$split_index -net_name scan_enable_split_$split_index
    incr split_index
  }
}
puts "scan enable: [llength $enable_nets] nets, $split_index buffers added"
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# ============================================================================
# Spare reach
# ============================================================================

# Every update lane and output lane must have a cluster within 15 um of its
# centre. The figure also gives how far the lane's farthest cell is.
set spares {}
set spare_cells 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spare_cells
  if {[string match *_nand [$inst getName]]} {
    set box [$inst getBBox]
    lappend spares [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {$spare_cells != 7 * $index} {
  error "spares: $spare_cells spare cells left of [expr {7 * $index}] placed"
}

proc nearest_spare {x y} {
  global spares
  set best Inf
  foreach {sx sy} $spares {
    set best [expr {min($best, hypot($sx - $x, $sy - $y))}]
  }
  return $best
}

set lanes {}
foreach inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_(update|output)/} [$inst getName] -> lane kind]} continue
  set box [$inst getBBox]
  dict lappend lanes "$kind $lane" [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[dict size $lanes] != 8} {
  error "spares: expected four update and four output lanes, found [dict keys $lanes]"
}

set report [open $build/reports/spare_reach.txt w]
puts $report [format "%-10s %6s %12s %12s" lane cells centre_um farthest_um]
set misses 0
foreach key [lsort [dict keys $lanes]] {
  set points [dict get $lanes $key]
  set count [expr {[llength $points] / 2}]
  set sum_x 0.0
  set sum_y 0.0
  set farthest 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set farthest [expr {max($farthest, [nearest_spare $x $y])}]
  }
  set centre [nearest_spare [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts $report [format "%-10s %6d %12.1f %12.1f" [join $key _] $count \
    [expr {$centre / $dbu}] [expr {$farthest / $dbu}]]
  if {$centre > 15 * $dbu} { incr misses }
}
close $report
puts [exec cat $build/reports/spare_reach.txt]
if {$misses} {
  error "spares: $misses lanes have no cluster within 15 um"
}

# ============================================================================
# Results
# ============================================================================

write_stage_figures place $build/figures/5_place.txt 1 \
  [list spare_clusters $index spare_pct [format %.2f $spare_share]]
write_db $build/placed.odb
