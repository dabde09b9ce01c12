# ============================================================================
# chains.tcl                 Head partition scan chain stitching
# ============================================================================

source flow/common/kit.tcl
source flow/common/figures.tcl

set build $::env(HEAD_DIR)

read_kit_liberty
read_db $build/placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Chain members
# ============================================================================

# Every scan flop joins a chain, the spare flops too.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[centre $inst]]
}
set count [llength $flops]
if {$count < $chains} {
  error "chains: only $count scan flops"
}

# ============================================================================
# Order by location
# ============================================================================

# The flops are split into four columns of equal count, chain 0 on the left.
# Each chain runs down the left half of its column and back up the right
# half in bands of four rows, so that it starts and ends at the top edge,
# next to the scan pins.
set band [expr {4 * 0.27 * $dbu}]
set by_x [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set column [lrange $by_x $first $last]
  set split [lindex $column [expr {[llength $column] / 2}] 1]

  set keyed {}
  foreach flop $column {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    if {$x < $split} {
      set leg 0
      set row [expr {-$row}]
    } else {
      set leg 1
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $leg $row $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  lappend orders $order
}

# ============================================================================
# Synchronizer check
# ============================================================================

# A chain must not end on the first stage of a synchronizer, which the
# crossing check would then see driving a port.
set first_stages 0
foreach flop $flops {
  if {[string match *stage1* [[lindex $flop 0] getName]]} { incr first_stages }
}
foreach order $orders {
  set tail [[lindex $order end] getName]
  if {[string match *stage1* $tail]} {
    error "chains: a chain ends on the synchronizer stage $tail"
  }
}
puts "chains: $first_stages synchronizer first stages among the flops"

# ============================================================================
# Stitching
# ============================================================================

# QN feeds the next SI, so every flop holds the inverse of the one before it.
# A flop whose QN had no net gets one.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_chain]
    $iterm connect $net
  }
  return $net
}

# A spare flop's scan input sits on its cluster's held tie net, which is
# released for the rewiring and held again.
proc connect_scan_input {inst net} {
  set iterm [$inst findITerm SI]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  } elseif {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set buffer_master [[ord::get_db] findMaster [kit_cell BUFx2]]
set die [$block getDieArea]
set file [open $build/chains.txt w]
puts $file [format "%-6s %-8s %s" chain position instance]
set wire_length 0.0
set tie_nets {}

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  # Scan input buffer beside the pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set pin [$port getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_input_$chain]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [$pin xMin] [expr {[$die yMax] - round(3 * $dbu)}]
  $buffer setPlacementStatus PLACED

  set previous $buffered
  set x [$pin xCenter]
  set y [$pin yCenter]
  set position 0
  foreach inst $order {
    connect_scan_input $inst $previous
    set previous [output_net $inst]
    lassign [centre $inst] next_x next_y
    set wire_length [expr {$wire_length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
    puts $file [format "%-6d %-8d %s" $chain $position [$inst getName]]
    incr position
  }

  # The scan output already has a buffer from synthesis, held low until now.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "chains: scan_out\[$chain\] has no buffer"
  }
  set input [$driver findITerm A]
  lappend tie_nets [$input getNet]
  $input disconnect
  $input connect $previous
  lassign [centre $driver] next_x next_y
  set wire_length [expr {$wire_length + abs($next_x - $x) + abs($next_y - $y)}]
}
close $file

# The tie that held the scan outputs low now drives nothing.
foreach net [lsort -unique $tie_nets] {
  if {$net eq "NULL"} continue
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

# ============================================================================
# Checks
# ============================================================================

# Every scan flop is in exactly one chain, the chains differ by at most one
# flop, and each scan input reaches its chain's first flop.
set lengths [lmap order $orders {llength $order}]
set members [lsort -unique [concat {*}[lmap order $orders {lmap inst $order {$inst getName}}]]]
if {[llength $members] != $count} {
  error "chains: [llength $members] flops in the chains of $count"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains: lengths $lengths are uneven"
}
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm SI] getNet]
  set source {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
  }
  if {$source eq "" || ![string match SDFH* [[$source getMaster] getName]]
      && ![string match scan_input_buffer_* [$source getName]]} {
    error "chains: [[lindex $flop 0] getName] takes SI from no flop or scan input"
  }
}

# ============================================================================
# Results
# ============================================================================

detailed_placement
check_placement -verbose
global_connect

puts [format "chains: %s flops, lengths %s, about %.0f um of chain wire" \
  $count [join $lengths /] [expr {$wire_length / $dbu}]]
write_stage_figures chains $build/figures/7_chains.txt 0 \
  [list chain_lengths [join $lengths /] chain_wire_um [format %.0f [expr {$wire_length / $dbu}]]]
write_db $build/chains.odb
