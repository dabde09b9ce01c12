# ============================================================================
# tree.tcl                   Top clock trees and their balance
# ============================================================================

set flow_dir [file dirname [info script]]
set out_dir  $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source $flow_dir/libraries.tcl
source flow/common/checks.tcl
read_db $::env(TOP_PLACED)
if {!$head_timing_views} {
  error "tree: the partition's timing views are missing"
}
read_sdc_strict $::env(TOP_SDC)
set_kit_parasitics
set_kit_dont_use
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# ============================================================================
# Clock trees
# ============================================================================

# Given the partitions' clock pins, the tree builder puts them and every
# clock gate on a macro tree and delays a separate register tree, which
# spread the flops' arrivals over 670 ps. The partitions' pins are therefore
# held apart, and the flops and clock gates of each clock get one tree.
set clock_net [[$block findBTerm clk] getNet]
set head_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend head_pins $iterm
    $iterm disconnect
  }
}
if {[llength $head_pins] != 8} {
  error "tree: [llength $head_pins] partition clock pins on clk"
}

# The spine stages' flops and clock gates are held apart too, and each
# stage gets a small tree of its own from the trunk of its partitions.
set stage_heads {
  u_spine_left   {0 1 2 5 6 7}
  u_spine_right  {3 4}
  u_spine_head05 {0 5}
  u_spine_head16 {1 6}
  u_spine_head27 {2 7}
  u_spine_head3  {3}
  u_spine_head4  {4}
}
set stage_pins {}
foreach iterm [$clock_net getITerms] {
  set stage [lindex [split [[$iterm getInst] getName] /] 0]
  if {![dict exists $stage_heads $stage]} continue
  dict lappend stage_pins $stage $iterm
  $iterm disconnect
}
if {[dict size $stage_pins] != [dict size $stage_heads]} {
  error "tree: clock pins of [dict keys $stage_pins] found, expected [dict keys $stage_heads]"
}

clock_tree_synthesis \
  -buf_list [kit_cell BUFx12] \
  -root_buf [kit_cell BUFx12] \
  -sink_clustering_enable \
  -repair_clock_nets \
  -no_insertion_delay

# ---------------------------------------------------------------- partition trunk
# The partitions' clock pins lie along the spine, in pairs across it. Each
# pair, and each of u_head3 and u_head4, gets a chain of five buffers from a
# hub in the top column, so that every branch has the same depth. Delay
# cells then even out what the wire lengths leave.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [kit_cell BUFx12]]
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# One leaf buffer for each group of up to 20 sinks within 25 um along x,
# taken in order, at the group's centre. A stage's flops spread along up to
# 300 um of spine; a group bounded by count alone can span most of that,
# and a leaf wire that long breaks the 60 ps clock slew limit at TT.
#
# The sinks are first split into bands along y wherever two sinks, taken in
# order of y, lie more than 25 um apart, and each band is grouped along x
# on its own, so that a flop placed away from the rest of its stage gets a
# leaf of its own rather than a long wire from the spine.
proc leaf_buffers {prefix net sinks} {
  set span [expr {round(25 * $::dbu)}]
  set by_y [lsort -integer -index 1 [lmap iterm $sinks {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter] $iterm
  }]]
  set bands {}
  set band {}
  foreach entry $by_y {
    if {[llength $band] && [lindex $entry 1] - [lindex $band end 1] > $span} {
      lappend bands $band
      set band {}
    }
    lappend band $entry
  }
  if {[llength $band]} { lappend bands $band }
  set groups {}
  foreach band $bands {
    set group {}
    foreach entry [lsort -integer -index 0 $band] {
      if {[llength $group] == 20 || ([llength $group] && [lindex $entry 0] - [lindex $group 0 0] > $span)} {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    if {[llength $group]} { lappend groups $group }
  }
  set count 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 0]}]
      set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    set size [llength $group]
    set leaf [clock_buffer ${prefix}_$count [expr {$sum_x / $size / $::dbu}] [expr {$sum_y / $size / $::dbu}] $net]
    foreach entry $group { [lindex $entry 2] connect $leaf }
    incr count
  }
  return $count
}

set port_box [[$block findBTerm clk] getBBox]
set hub_x [expr {[$port_box xCenter] / double($dbu)}]
set spine_y 200.0
set net [clock_buffer head_clock_root $hub_x 4.0 $clock_net]
set net [clock_buffer head_clock_rise $hub_x [expr {$spine_y / 2}] $net]
set hub [clock_buffer head_clock_hub $hub_x $spine_y $net]

set taps {}
foreach iterm $head_pins {
  set x [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
  dict lappend taps [format %.0f $x] $iterm
}
set tap_nets {}
set tap_of_head {}
set tap_index 0
dict for {x pins} $taps {
  set net $hub
  for {set stage 1} {$stage <= 5} {incr stage} {
    set net [clock_buffer head_clock_${tap_index}_$stage \
      [expr {$hub_x + ($x - $hub_x) * $stage / 5.0}] $spine_y $net]
  }
  foreach iterm $pins {
    $iterm connect $net
    dict set tap_of_head [string range [[$iterm getInst] getName] 6 end] $tap_index
  }
  dict set tap_nets $tap_index $pins
  incr tap_index
}

# ---------------------------------------------------------------- stage trees
# A stage's root buffer is fed from the output of the trunk buffer nearest
# to the stage, on the trunk of one of its partitions, and drives one leaf
# buffer for each group of up to 20 sinks, taken in order along x.
set stage_roots {}
dict for {stage iterms} $stage_pins {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  set centre_x [expr {$sum_x / [llength $iterms] / $dbu}]
  set centre_y [expr {$sum_y / [llength $iterms] / $dbu}]

  set feed ""
  set best Inf
  foreach head [dict get $stage_heads $stage] {
    set tap [dict get $tap_of_head $head]
    for {set level 1} {$level <= 4} {incr level} {
      set inst [$block findInst head_clock_${tap}_$level]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x / double($dbu) - $centre_x)}]
      if {$distance < $best} {
        set best $distance
        set feed [[$inst findITerm Y] getNet]
      }
    }
  }
  set root_net [clock_buffer spine_clock_$stage $centre_x $centre_y $feed]
  dict set stage_roots $stage [[$block findInst spine_clock_$stage] findITerm A]
  set leaves [leaf_buffers spine_clock_$stage $root_net $iterms]

  # The flops behind the stage's clock gates hang on a buffer at the gate's
  # output. An ICGx1 that drove leaf buffers spread along 200 um of spine
  # itself would rise in about 146 ps at SS, and the port budgets, which
  # count from a register near the mean arrival, would be measured from one
  # of those flops.
  foreach iterm $iterms {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated {}
    foreach sink [$gated_net getITerms] {
      if {![$sink isOutputSignal]} { lappend gated $sink }
    }
    foreach sink $gated { $sink disconnect }
    set gated_name [regsub -all {\W} [$gate getName] _]_clock
    lassign [$gate getLocation] gate_x gate_y
    set gated_root [clock_buffer ${gated_name}_root [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] $gated_net]
    incr leaves [leaf_buffers $gated_name $gated_root $gated]
  }
  puts [format "tree: %s, %d sinks, %d leaf buffers, fed by %s %.1f um away" $stage \
    [llength $iterms] $leaves [$feed getName] $best]
}
detailed_placement

# The root nets of the stage trees reach leaves up to 300 um apart, and get
# repeaters every 100 um like the trunk's own wires.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
detailed_placement

set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ---------------------------------------------------------------- spine measurement
# Each partition's internal latency is its view's max_clock_tree_path at
# the corner. The spine registers are the top flops with a net shared with a
# partition pin.
proc view_latency {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $text -> value]} {
    error "tree: no max_clock_tree_path in $path"
  }
  return $value
}

proc mean_arrival {pins scene} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> corner] && $corner eq $scene} {
        set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
        incr count
        break
      }
    }
    $paths finish
  }
  if {$count == 0} {
    set vertex [lindex [[lindex $pins 0] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set tags {}
    while {[$paths has_next]} { lappend tags [[$paths next] tag] }
    $paths finish
    error "tree: no clock arrival at the $scene corner, tags $tags"
  }
  return [expr {$total / $count}]
}

# Spine registers launch into a partition input or capture from a partition
# output, through the spine's repeaters and merge gates.
proc is_register {inst} { return [string match SDFH* [[$inst getMaster] getName]] }

proc spine_walk {start_iterms direction} {
  set found {}
  set seen {}
  set frontier $start_iterms
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$direction eq "back" && ![$other isOutputSignal]} continue
        if {$direction eq "forward" && [$other isOutputSignal]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin getSigType] ni {SIGNAL CLOCK}} continue
          if {($direction eq "back") != [$pin isOutputSignal]} { lappend next $pin }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# The column's spine registers launch into or capture from a branch stage.
# Each stage's registers are found by name.
set head_clock_pins {}
set branch_inputs {}
set branch_outputs {}
set stage_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend head_clock_pins [sta::find_pin "[$inst getName]/clk"]
    continue
  }
  if {![is_register $inst]} continue
  set stage [lindex [split [$inst getName] /] 0]
  if {![dict exists $stage_heads $stage]} continue
  dict lappend stage_clock_pins $stage [sta::find_pin "[$inst getName]/CLK"]
  if {$stage ni {u_spine_left u_spine_right}} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} { lappend branch_outputs $iterm } else { lappend branch_inputs $iterm }
  }
}
set spine_instances {}
foreach name [concat [spine_walk $branch_inputs back] [spine_walk $branch_outputs forward]] {
  if {![dict exists $stage_heads [lindex [split $name /] 0]]} { lappend spine_instances $name }
}
set spine_instances [lsort -unique $spine_instances]
set spine_clock_pins [lmap name $spine_instances { sta::find_pin "$name/CLK" }]
if {[llength $spine_clock_pins] == 0 || [llength $head_clock_pins] != 8 || [dict size $stage_clock_pins] != 7} {
  error "tree: [llength $spine_clock_pins] column spine registers, [dict size $stage_clock_pins] stages\
    and [llength $head_clock_pins] partition clock pins"
}

# ---------------------------------------------------------------- delay cells
# Clock arrivals are evened out with delay cells. Each round puts at most
# one cell ahead of a pin, the largest whose delay fits the gap, and the
# delay it gave updates that cell's estimate.
set delay_estimate {HB4xp67 95.0 HB2xp67 60.0 HB1xp67 40.0 BUFx2 12.0}
set delay_index 0

proc pick_delay {gap} {
  foreach {cell delay} $::delay_estimate {
    if {$delay <= $gap + 3} { return $cell }
  }
  return ""
}

proc insert_delay {iterm cell} {
  set block [ord::get_db_block]
  set name clock_delay_$::delay_index
  incr ::delay_index
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set feed [$iterm getNet]
  $iterm disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}

proc learn_delay {cell delay} {
  if {$delay > 1} { dict set ::delay_estimate $cell $delay }
}

# ---------------------------------------------------------------- trunk balance
# Every branch is brought within 8 ps of the latest one at SS.
proc tap_arrival {pins} { return [mean_arrival [lmap iterm $pins { sta::find_pin "[[$iterm getInst] getName]/clk" }] slow] }
for {set round 0} {$round < 16} {incr round} {
  set arrivals [dict map {index pins} $tap_nets { tap_arrival $pins }]
  if {$round > 0} {
    dict for {index cell} $inserted { learn_delay $cell [expr {[dict get $arrivals $index] - [dict get $previous $index]}] }
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts "tree: trunk arrivals [dict map {index value} $arrivals { format %.1f $value }]"
  set inserted {}
  dict for {index arrival} $arrivals {
    set gap [expr {$latest - $arrival}]
    if {$gap <= 8} continue
    set cell [pick_delay $gap]
    if {$cell eq ""} continue
    insert_delay [[$block findInst head_clock_${index}_5] findITerm A] $cell
    dict set inserted $index $cell
  }
  if {[dict size $inserted] == 0} break
  set previous $arrivals
  detailed_placement
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- flop groups
# The tree builder clocks the flops behind a clock gate 100 ps or more after
# the free ones, and the gates' own trees differ by up to 250 ps among
# themselves. The flops are therefore taken in groups: those behind each
# clock gate, and the free flops of each leaf net, which move behind a
# clock buffer of their own. Delay cells go ahead of a gate's clock pin or
# of that buffer until every group's mean arrival at SS is within 10 ps of
# the latest group's mean before the first cell, which stays the target so
# that one cell too many cannot raise it.
proc clock_path {iterm} {
  set net [$iterm getNet]
  set gate ""
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gate] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq ""} { set gate $driver }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  error "tree: no clock port behind [[$iterm getInst] getName]"
}

foreach clock {clk hclk} {
  set group_pins {}
  set group_inputs {}
  set free_groups {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    if {[dict exists $stage_heads [lindex [split [$inst getName] /] 0]]} continue
    set iterm [$inst findITerm CLK]
    lassign [clock_path $iterm] root gate
    if {$root ne $clock} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$gate ne ""} {
      set key [$gate getName]
      dict lappend group_pins $key $pin
      dict set group_inputs $key [$gate findITerm CLK]
    } else {
      dict lappend free_groups [[$iterm getNet] getName] $iterm
    }
  }
  # Each leaf of free flops gets a buffer of its own, which the balance
  # below can delay. A leaf's flops are first split into clusters, as the
  # stage trees' leaves are (bands 25 um apart along y, then spans of 25 um
  # along x), and each cluster's buffer stands at the centre of its flops.
  # The spare flops of one leaf of the tree builder can stand 90 um apart,
  # and one buffer for all of them leaves a wire that long, which breaks
  # the 60 ps clock slew limit at TT.
  set span [expr {round(25 * $dbu)}]
  dict for {name iterms} $free_groups {
    set leaf [$block findNet $name]
    set by_y [lsort -integer -index 1 [lmap iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      list $x $y $iterm
    }]]
    set bands {}
    set band {}
    foreach entry $by_y {
      if {[llength $band] && [lindex $entry 1] - [lindex $band end 1] > $span} {
        lappend bands $band
        set band {}
      }
      lappend band $entry
    }
    lappend bands $band
    set clusters {}
    foreach band $bands {
      set cluster {}
      foreach entry [lsort -integer -index 0 $band] {
        if {[llength $cluster] && [lindex $entry 0] - [lindex $cluster 0 0] > $span} {
          lappend clusters $cluster
          set cluster {}
        }
        lappend cluster $entry
      }
      lappend clusters $cluster
    }
    foreach cluster $clusters {
      set driver [odb::dbInst_create $block $buffer_master free_clock_$delay_index]
      set net [odb::dbNet_create $block free_clock_${delay_index}_out]
      incr delay_index
      $net setSigType CLOCK
      [$driver findITerm A] connect $leaf
      [$driver findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach entry $cluster {
        lassign $entry x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set size [llength $cluster]
      $driver setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
      $driver setPlacementStatus PLACED
      set key [$driver getName]
      dict set group_pins $key [lmap entry $cluster { sta::find_pin "[[[lindex $entry 2] getInst] getName]/CLK" }]
      dict set group_inputs $key [$driver findITerm A]
    }
  }
  estimate_parasitics -placement

  set previous {}
  for {set round 0} {$round < 12} {incr round} {
    set means [dict map {key pins} $group_pins { mean_arrival $pins slow }]
    dict for {key cell} $previous { learn_delay $cell [expr {[dict get $means $key] - [dict get $last_means $key]}] }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    if {$round == 0} { set target $latest }
    puts [format "tree: %s, %d groups, means %.1f to %.1f ps" $clock [dict size $means] $earliest $latest]
    set previous {}
    dict for {key mean} $means {
      set gap [expr {$target - $mean}]
      if {$gap < 10} continue
      set cell [pick_delay $gap]
      if {$cell eq ""} continue
      insert_delay [dict get $group_inputs $key] $cell
      dict set previous $key $cell
    }
    if {[dict size $previous] == 0} break
    set last_means $means
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- spine balance
# The spine registers are clocked at the partitions' internal latency, the
# pin's arrival plus the view's max_clock_tree_path at SS. Delay cells go
# between the clock pin and the root of the flops' tree while the spine
# registers are early, or ahead of the partitions' trunk hub while they are
# late, until the two are within 10 ps.
set internal_slow [view_latency $::env(HEAD_LIB_SLOW)]
set register_root [[$block findInst clkbuf_0_clk] findITerm A]
set trunk_input [[$block findInst head_clock_hub] findITerm A]

proc balance_spine {} {
  global head_clock_pins spine_clock_pins internal_slow register_root trunk_input
  for {set step 0} {$step < 24} {incr step} {
    set head_arrival [mean_arrival $head_clock_pins slow]
    set spine [mean_arrival $spine_clock_pins slow]
    if {$step > 0} {
      learn_delay $cell [expr {abs(($head_arrival - $spine) - $last_difference)}]
    }
    set gap [expr {$head_arrival + $internal_slow - $spine}]
    puts [format "tree: spine registers %.1f ps ahead of the partitions' registers" $gap]
    if {abs($gap) < 10} break
    set cell [pick_delay [expr {abs($gap)}]]
    if {$cell eq ""} break
    insert_delay [expr {$gap > 0 ? $register_root : $trunk_input}] $cell
    set last_difference [expr {$head_arrival - $spine}]
    estimate_parasitics -placement
  }
}
balance_spine
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- stage balance
# Each stage is brought to the internal latency of the partitions that it
# serves, with delay cells ahead of its root buffer. A stage that comes out
# late stays so and is reported.
proc stage_gap {stage} {
  global block stage_heads stage_clock_pins internal_slow
  set pins [lmap head [dict get $stage_heads $stage] { sta::find_pin "u_head$head/clk" }]
  set target [expr {[mean_arrival $pins slow] + $internal_slow}]
  return [expr {$target - [mean_arrival [dict get $stage_clock_pins $stage] slow]}]
}

dict for {stage root} $stage_roots {
  for {set step 0} {$step < 8} {incr step} {
    set gap [stage_gap $stage]
    if {$step > 0} { learn_delay $cell [expr {$last_gap - $gap}] }
    puts [format "tree: %s %.1f ps ahead of its partitions' registers" $stage $gap]
    if {$gap < 10} break
    set cell [pick_delay $gap]
    if {$cell eq ""} break
    insert_delay $root $cell
    set last_gap $gap
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# The balance above is judged on the placement estimate. Routed and
# extracted, the trunk is about 270 ps faster than that estimate and the
# flops' tree about 170 ps, so the spine registers end up later than the
# balance shows; the cts stage measures and mends that. A balance on a trial
# global route is no better: that estimate overstates the partitions' pins
# by about 280 ps, and delay cells added after it carry no routed wire.

set balance [open $out_dir/spine_balance.rpt w]
puts $balance [format "%-6s %10s %10s %10s %10s %10s" corner head_pin internal head_regs spine_regs difference]
foreach {scene view} [list slow $::env(HEAD_LIB_SLOW) fast $::env(HEAD_LIB_FAST)] {
  set internal [view_latency $view]
  set head_pin [mean_arrival $head_clock_pins $scene]
  set spine [mean_arrival $spine_clock_pins $scene]
  puts $balance [format "%-6s %10.1f %10.1f %10.1f %10.1f %10.1f" $scene $head_pin $internal \
    [expr {$head_pin + $internal}] $spine [expr {$spine - $head_pin - $internal}]]
}
puts $balance "\n[llength $spine_clock_pins] column spine registers, [llength $head_clock_pins] partition clock pins (ps)"
puts $balance [format "\n%-16s %6s %10s %10s %10s" stage flops slow_gap fast_gap heads]
dict for {stage pins} $stage_clock_pins {
  set gaps {}
  foreach {scene view} [list slow $::env(HEAD_LIB_SLOW) fast $::env(HEAD_LIB_FAST)] {
    set heads [lmap head [dict get $stage_heads $stage] { sta::find_pin "u_head$head/clk" }]
    lappend gaps [expr {[mean_arrival $heads $scene] + [view_latency $view] - [mean_arrival $pins $scene]}]
  }
  puts $balance [format "%-16s %6d %10.1f %10.1f %10s" $stage [llength $pins] {*}$gaps [join [dict get $stage_heads $stage] ,]]
}
puts $balance "\nA gap is how far the stage's registers come before its partitions' registers (ps)."
close $balance
puts [exec cat $out_dir/spine_balance.rpt]

# ============================================================================
# Results
# ============================================================================

check_placement -verbose
write_db $out_dir/lre_top.odb
