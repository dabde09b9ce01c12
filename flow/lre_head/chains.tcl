# ============================================================================
# chains.tcl                 Head partition scan chain stitching
# ============================================================================

source flow/common/kit.tcl
source flow/common/figures.tcl

set build $::env(HEAD_DIR)

read_kit_liberty
read_db $build/tree.odb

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

# Every scan flop joins a chain, the spare flops too. The chains are stitched
# after the clock tree, so that each flop's leaf (the net on its clock pin)
# is known.
set flops {}
set leaf_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    error "chains: [$inst getName] has no clock net"
  }
  lappend flops [list $inst {*}[centre $inst]]
  dict set leaf_of $inst [$leaf getName]
}
set count [llength $flops]
if {$count < $chains} {
  error "chains: only $count scan flops"
}

# ============================================================================
# Order by clock leaf
# ============================================================================

# A scan path runs from one flop's QN to the next flop's SI. At FF the kit
# gives 35 to 50 ps from clock to QN on a lightly loaded SDFHx1 against an
# SI hold constraint of 4 to 11 ps, so with the 10 ps hold uncertainty a
# scan path between two flops of one leaf, where the clock path is common up
# to the leaf net, meets hold with no delay cell. Between two leaves the
# capture flop can be clocked tens of ps after the launch flop. So each
# chain takes the flops of one leaf in a row, and changes leaf as seldom as
# the four balanced chains allow.
#
# The leaves are taken in order of the x of their centre and cut into four
# columns of equal flop count, chain 0 on the left; a leaf at a cut is split
# by x. Each column runs down its left half and back up its right half,
# leaf by leaf in order of y, so that the chain starts and ends at the top
# edge beside the scan pins. Inside a leaf the chain goes each time to the
# nearest flop not yet taken.
proc mean_of {entries index} {
  set sum 0.0
  foreach entry $entries { set sum [expr {$sum + [lindex $entry $index]}] }
  return [expr {$sum / [llength $entries]}]
}

set by_leaf {}
foreach flop $flops {
  dict lappend by_leaf [dict get $leaf_of [lindex $flop 0]] $flop
}
set keyed_leaves {}
dict for {leaf members} $by_leaf {
  lappend keyed_leaves [list [mean_of $members 1] $leaf]
}
set ordered {}
foreach entry [lsort -real -index 0 $keyed_leaves] {
  lappend ordered {*}[lsort -integer -index 1 [dict get $by_leaf [lindex $entry 1]]]
}

set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set column [lrange $ordered $first $last]

  # The leaves, or the part of a leaf, that fall in this column
  set groups {}
  foreach flop $column {
    dict lappend groups [dict get $leaf_of [lindex $flop 0]] $flop
  }
  set split [lindex [lsort -integer -index 1 $column] [expr {[llength $column] / 2}] 1]
  set legs {{} {}}
  dict for {leaf members} $groups {
    set x [mean_of $members 1]
    set y [mean_of $members 2]
    set leg [expr {$x < $split ? 0 : 1}]
    lset legs $leg [concat [lindex $legs $leg] [list [list $y $members]]]
  }

  set order {}
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set here_x [$pin xCenter]
  set here_y [$pin yCenter]
  foreach leg {0 1} direction {-decreasing -increasing} {
    foreach group [lsort -real $direction -index 0 [lindex $legs $leg]] {
      set left [lindex $group 1]
      while {[llength $left]} {
        set best 0
        set best_distance Inf
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [lindex $left $i] inst x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        lassign [lindex $left $best] inst here_x here_y
        lappend order $inst
        set left [lreplace $left $best $best]
      }
    }
  }
  lappend orders $order
}

# Leaf changes along each chain, which are the scan paths left to the hold
# repair
set leaf_changes {}
foreach order $orders {
  set changes 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[dict get $leaf_of [lindex $order $i]] ne [dict get $leaf_of [lindex $order [expr {$i - 1}]]]} {
      incr changes
    }
  }
  lappend leaf_changes $changes
}
puts "chains: [dict size $by_leaf] leaves, leaf changes along the chains [join $leaf_changes /]"

# ============================================================================
# Synchronizer check
# ============================================================================

# A chain must not end on the first stage of a synchronizer, which the
# crossing check would then see driving a port.
set first_stages 0
foreach flop $flops {
  if {[string match *stage1* [[lindex $flop 0] getName]]} { incr first_stages }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    lset orders $chain $order
    puts "chains: chain $chain ended on [[lindex $order end-1] getName], which now comes one place earlier"
  }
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
write_stage_figures chains $build/figures/7_2_chains.txt 0 \
  [list chain_lengths [join $lengths /] chain_wire_um [format %.0f [expr {$wire_length / $dbu}]] \
        chain_leaf_changes [join $leaf_changes /]]
write_db $build/chains.odb
