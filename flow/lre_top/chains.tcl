# ============================================================================
# chains.tcl                 Top scan chains, ordered along the clock tree
# ============================================================================

set flow_dir [file dirname [info script]]
set out_dir  $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source $flow_dir/libraries.tcl
source flow/common/checks.tcl
read_db $::env(TOP_TREE)
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_kit_parasitics
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# ============================================================================
# Clock path of each flop
# ============================================================================

# The walk goes from a flop's clock pin up through clock gates, buffers and
# delay cells to the clock port, and returns the port and the drivers on the
# way, root first.
proc clock_path {iterm} {
  set net [$iterm getNet]
  set drivers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] {*}[lreverse $drivers]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return {} }
    lappend drivers [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

set chain_ports {clk 32 hclk 33}
dict for {domain index} $chain_ports { set members($domain) {} }
set stray {}
set leaf_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set path [clock_path [$inst findITerm CLK]]
  set domain [lindex $path 0]
  if {![dict exists $chain_ports $domain]} {
    lappend stray [$inst getName]
    continue
  }
  lappend members($domain) [list $inst {*}[centre $inst]]
  set path_of($inst) $path
  dict set leaf_of $inst [lindex $path end]
}
if {[llength $stray]} {
  error "chains: [llength $stray] flops on no known clock: [lrange $stray 0 9]"
}

# ============================================================================
# Order along the tree
# ============================================================================

# Each chain visits the clock tree depth first, so that it leaves a branch
# only once every flop below it is stitched. Flops on one leaf net then sit
# together, and a step between two leaves crosses as little of the tree as
# the topology allows. At each node the branches come in order of falling
# clock arrival at FF, so that a step between two of them is captured no
# later than it is launched, and the node's own flops follow, nearest first.
estimate_parasitics -placement
sta::worst_slack_cmd max

proc clock_arrival {inst} {
  set vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0]
  set paths [$vertex path_iterator rise min]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ fast } [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      break
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "chains: no clock arrival at FF on [$inst getName]"
  }
  return $arrival
}

proc node_key {path depth} { return [join [lrange $path 0 $depth] "\n"] }

proc visit {key x y} {
  global children flops_at node_arrival node_count order_out
  if {[info exists children($key)]} {
    set branches [lmap child $children($key) {
      list $child [expr {$node_arrival($child) / $node_count($child)}]
    }]
    foreach branch [lsort -real -decreasing -index 1 $branches] {
      lassign [visit [lindex $branch 0] $x $y] x y
    }
  }
  if {[info exists flops_at($key)]} {
    set items $flops_at($key)
    set run {}
    while {[llength $items]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach item $items {
        set gap [distance $x $y [lindex $item 1] [lindex $item 2]]
        if {$gap < $best_distance} {
          set best_distance $gap
          set best $index
        }
        incr index
      }
      lassign [lindex $items $best] inst x y
      set items [lreplace $items $best $best]
      lappend run $inst
    }

    # A run that ends on a synchronizer's first stage would launch the
    # next step from it, and a lockup there would read the first stage in
    # functional mode. The last flop that is no first stage goes to the end.
    set keep [expr {[llength $run] - 1}]
    while {$keep >= 0 && [string match *stage1* [[lindex $run $keep] getName]]} {
      incr keep -1
    }
    if {$keep >= 0 && $keep != [llength $run] - 1} {
      set moved [lindex $run $keep]
      set run [linsert [lreplace $run $keep $keep] end $moved]
      lassign [centre $moved] x y
    }
    lappend order_out {*}$run
  }
  return [list $x $y]
}

foreach domain [dict keys $chain_ports] {
  array unset children
  array unset flops_at
  array unset node_arrival
  array unset node_count
  foreach flop $members($domain) {
    set inst [lindex $flop 0]
    set arrival [clock_arrival $inst]
    set path $path_of($inst)
    for {set depth 0} {$depth < [llength $path]} {incr depth} {
      set key [node_key $path $depth]
      if {![info exists node_count($key)]} {
        set node_arrival($key) 0.0
        set node_count($key) 0
        if {$depth > 0} { lappend children([node_key $path [expr {$depth - 1}]]) $key }
      }
      set node_arrival($key) [expr {$node_arrival($key) + $arrival}]
      incr node_count($key)
    }
    lappend flops_at([node_key $path end]) $flop
  }

  set pin [[$block findBTerm "scan_in\[[dict get $chain_ports $domain]\]"] getBBox]
  set order_out {}
  visit $domain [$pin xCenter] [$pin yCenter]
  set order($domain) $order_out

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
  foreach inst $order($domain) {
    connect_scan_input $inst $previous
    set previous [output_net $inst]
    lassign [centre $inst] next_x next_y
    set wire_length [expr {$wire_length + [distance $x $y $next_x $next_y]}]
    set x $next_x
    set y $next_y
  }
  lappend lengths [llength $order($domain)]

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
  set wire_length [expr {$wire_length + [distance $x $y $next_x $next_y]}]
}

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
# Lockup latches
# ============================================================================

# A step from one leaf net to another with less hold slack than the repair
# margin of scan paths (12 ps, cts.tcl) gets a lockup latch: a DLL latch,
# transparent while the clock is low, on the leaf net of the flop that
# launches, placed beside it. The next flop then takes its scan data half a
# cycle later, whatever the two leaves' skew, and the latch's own data
# input is timed against its own leaf. A step from a synchronizer's first
# stage keeps its hold cells instead, since a latch would read that stage
# in functional mode.
set lockup_limit 12.0
set latch_master [[ord::get_db] findMaster [kit_cell DLLx1]]
estimate_parasitics -placement

set lockups {}
dict for {domain index} $chain_ports {
  set previous ""
  foreach inst $order($domain) {
    if {$previous ne "" && [dict get $leaf_of $previous] ne [dict get $leaf_of $inst]} {
      set slack [get_property [sta::find_pin "[$inst getName]/SI"] slack_min]
      if {$slack < $lockup_limit && [string match *stage1* [$previous getName]]} {
        puts [format "chains: no lockup after the first stage %s (%.1f ps)" [$previous getName] $slack]
      } elseif {$slack < $lockup_limit} {
        lappend lockups [list $previous $inst $slack]
      }
    }
    set previous $inst
  }
}

set report [open $out_dir/lockups.txt w]
puts $report [format "%-8s %-7s %-7s %-60s %s" slack common depth launch capture]
set count 0
foreach lockup $lockups {
  lassign $lockup source target slack
  set common 0
  foreach launch_node $path_of($source) capture_node $path_of($target) {
    if {$launch_node ne $capture_node} break
    incr common
  }
  puts $report [format "%-8.1f %-7d %-7d %-60s %s" $slack $common [llength $path_of($target)] [$source getName] [$target getName]]
  set name scan_lockup_$count
  set latch [odb::dbInst_create $block $latch_master $name]
  set scan_net [odb::dbNet_create $block ${name}_out]
  set data [[$target findITerm SI] getNet]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
  [$latch findITerm Q] connect $scan_net
  connect_scan_input $target $scan_net
  lassign [$source getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr count
}
close $report
puts [format "chains: %d lockup latches, on the steps between leaves with less than %.0f ps of scan hold" \
  $count $lockup_limit]

# ============================================================================
# Order file and checks
# ============================================================================

set file [open $out_dir/chains.txt w]
puts $file [format "%-6s %-8s %s" chain position instance]
dict for {domain index} $chain_ports {
  set position 0
  foreach inst $order($domain) {
    puts $file [format "%-6d %-8d %s" $index $position [$inst getName]]
    incr position
  }
}
close $file

# Every scan flop is in the chain of its own clock, and takes SI from a
# flop of that chain, from a lockup latch on that clock behind one, or from
# the chain's input buffer.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

set total 0
dict for {domain index} $chain_ports {
  incr total [llength $members($domain)]
  foreach flop $members($domain) {
    set inst [lindex $flop 0]
    set source [driver_of [$inst findITerm SI]]
    if {$source ne "" && [string match DLL* [[$source getMaster] getName]]} {
      if {[lindex [clock_path [$source findITerm CLK]] 0] ne $domain} {
        error "chains: lockup latch [$source getName] before [$inst getName] is on another clock"
      }
      set source [driver_of [$source findITerm D]]
    }
    if {$source eq ""} {
      error "chains: [$inst getName] takes SI from nothing"
    }
    if {[string match SDFH* [[$source getMaster] getName]]} {
      if {[lindex [clock_path [$source findITerm CLK]] 0] ne $domain} {
        error "chains: [$inst getName] takes SI from another clock's flop"
      }
    } elseif {[$source getName] ne "scan_input_buffer_$index"} {
      error "chains: [$inst getName] takes SI from [$source getName]"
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
  $total {*}$lengths [expr {$wire_length / $dbu}]]
write_db $out_dir/lre_top.odb
