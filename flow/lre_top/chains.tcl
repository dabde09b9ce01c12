# ============================================================================
# chains.tcl                 Top scan chains, one per clock domain
# ============================================================================

set flow_dir [file dirname [info script]]
set out_dir  $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source $flow_dir/libraries.tcl
read_db $::env(TOP_PLACED)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Clock domain of each flop
# ============================================================================

# A flop's clock comes from its port directly or through clock gates and
# buffers. The walk follows each driver's clock or data input back to a port.
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKBUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set chain_ports {clk 32 hclk 33}
dict for {domain index} $chain_ports { set members($domain) {} }
set stray {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [$inst findITerm CLK]]
  if {![dict exists $chain_ports $domain]} {
    lappend stray [$inst getName]
    continue
  }
  lappend members($domain) [list $inst {*}[centre $inst]]
}
if {[llength $stray]} {
  error "chains: [llength $stray] flops on no known clock: [lrange $stray 0 9]"
}

# ============================================================================
# Order by location
# ============================================================================

# The scan pins sit at the bottom of the top column. Each chain runs up the
# left half of its flops in bands of four rows and back down the right half.
set band [expr {4 * 0.27 * $dbu}]
foreach domain [dict keys $chain_ports] {
  set flops $members($domain)
  set by_x [lsort -integer -index 1 $flops]
  set split [lindex $by_x [expr {[llength $by_x] / 2}] 1]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    if {$x < $split} {
      set leg 0
    } else {
      set leg 1
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $leg $row $along $inst]
  }
  set order($domain) {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order($domain) [lindex $entry 3]
  }
  # A chain must not end on a synchronizer's first stage (a crossing check
  # fails it). Where it would, the nearest flop before it that is not a
  # first stage is moved to the end, one place along the chain.
  set last [expr {[llength $order($domain)] - 1}]
  set keep $last
  while {$keep >= 0 && [string match *stage1* [[lindex $order($domain) $keep] getName]]} {
    incr keep -1
  }
  if {$keep < 0} {
    error "chains: every flop of the $domain chain is a synchronizer's first stage"
  }
  if {$keep != $last} {
    set moved [lindex $order($domain) $keep]
    set order($domain) [linsert [lreplace $order($domain) $keep $keep] end $moved]
    puts "chains: $domain chain ends on [$moved getName] in place of a first stage"
  }
  if {[string match *stage1* [[lindex $order($domain) end] getName]]} {
    error "chains: the $domain chain ends on a synchronizer's first stage"
  }
}

# ============================================================================
# Stitching
# ============================================================================

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_chain]
    $iterm connect $net
  }
  return $net
}

# Spare flops hold SI on a tie net that is kept with dont_touch.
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
set file [open $out_dir/chains.txt w]
puts $file [format "%-6s %-8s %s" chain position instance]
set wire_length 0.0
set tie_nets {}
set lengths {}

dict for {domain index} $chain_ports {
  set port [$block findBTerm "scan_in\[$index\]"]
  set pin [$port getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$index]
  set buffered [odb::dbNet_create $block scan_input_$index]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [$pin xMin] [expr {[$pin yMax] + round(3 * $dbu)}]
  $buffer setPlacementStatus PLACED

  set previous $buffered
  set x [$pin xCenter]
  set y [$pin yCenter]
  set position 0
  foreach inst $order($domain) {
    connect_scan_input $inst $previous
    set previous [output_net $inst]
    lassign [centre $inst] next_x next_y
    set wire_length [expr {$wire_length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
    puts $file [format "%-6d %-8d %s" $index $position [$inst getName]]
    incr position
  }
  lappend lengths $position

  # The scan output's buffer from synthesis is held low until now.
  set port [$block findBTerm "scan_out\[$index\]"]
  set driver {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "chains: scan_out\[$index\] has no buffer"
  }
  set input [$driver findITerm A]
  lappend tie_nets [$input getNet]
  $input disconnect
  $input connect $previous
  lassign [centre $driver] next_x next_y
  set wire_length [expr {$wire_length + abs($next_x - $x) + abs($next_y - $y)}]
}
close $file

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

# Every scan flop is in the chain of its own clock, and takes SI from a
# flop of that chain or from the chain's input buffer.
set count 0
dict for {domain index} $chain_ports {
  incr count [llength $members($domain)]
  foreach flop $members($domain) {
    set net [[[lindex $flop 0] findITerm SI] getNet]
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} {
      error "chains: [[lindex $flop 0] getName] takes SI from nothing"
    }
    if {[string match SDFH* [[$source getMaster] getName]]} {
      if {[clock_domain [$source findITerm CLK]] ne $domain} {
        error "chains: [[lindex $flop 0] getName] takes SI from another clock's flop"
      }
    } elseif {[$source getName] ne "scan_input_buffer_$index"} {
      error "chains: [[lindex $flop 0] getName] takes SI from [$source getName]"
    }
  }
}

# ============================================================================
# Results
# ============================================================================

detailed_placement
check_placement -verbose
global_connect

puts [format "chains: %d flops, clk %d and hclk %d, about %.0f um of chain wire" \
  $count {*}$lengths [expr {$wire_length / $dbu}]]
write_db $out_dir/lre_top.odb
