# ============================================================================
# netlist.tcl                Chain netlist and traced chain order
# ============================================================================

set out $::env(SHIFT_OUT)
read_db $::env(SHIFT_DB)
set block [ord::get_db_block]
set head_chains $::env(SHIFT_HEAD_CHAINS)

# ============================================================================
# Order written by the chains stage
# ============================================================================

proc read_order {path} {
  set listed {}
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    if {![regexp {^(\d+)\s+\d+\s+(\S+)$} $line -> chain inst]} {
      error "scan_shift: unparsed line in $path: $line"
    }
    dict lappend listed $chain $inst
  }
  close $file
  return $listed
}

set listed [read_order $::env(SHIFT_ORDER)]
if {[dict size $listed] == 0} {
  error "scan_shift: no chains in $::env(SHIFT_ORDER)"
}

# A chain of the top that the order file leaves out runs through one
# partition: scan_in[4i + j] to chain j of u_head<i> and back.
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { lappend chains $chain }
}
set chains [lsort -integer $chains]
set expected_passes {}
foreach chain $chains {
  if {[dict exists $listed $chain]} {
    dict set expected_passes $chain {}
  } elseif {$head_chains > 0} {
    dict set expected_passes $chain [list "u_head[expr {$chain / $head_chains}] [expr {$chain % $head_chains}]"]
    dict set listed $chain {}
  } else {
    error "scan_shift: scan_out\[$chain\] has no chain in $::env(SHIFT_ORDER)"
  }
}

# ============================================================================
# Defect for the bad-input runs
# ============================================================================

# cut: the pin is moved to a net with no driver. invert: an inverter goes
# in front of the pin. swap: the two flops after the pin change places. The
# pin is the middle flop's SI, or on a chain through a partition the
# partition's scan input.
proc find_master {name} {
  foreach tag {L R SL} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$tag]
    if {$master ne "NULL"} { return $master }
  }
  error "scan_shift: no master $name"
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

if {[info exists ::env(SHIFT_DEFECT)] && $::env(SHIFT_DEFECT) ne ""} {
  lassign $::env(SHIFT_DEFECT) kind chain
  if {![dict exists $listed $chain]} {
    error "scan_shift: no chain $chain for the defect"
  }
  set order [dict get $listed $chain]
  set middle [expr {[llength $order] / 2}]
  if {[llength $order]} {
    set victim [$block findInst [lindex $order $middle]]
    set pin [$victim findITerm SI]
  } else {
    lassign [lindex [dict get $expected_passes $chain] 0] head head_chain
    set victim [$block findInst $head]
    set pin [$victim findITerm "scan_in\[$head_chain\]"]
  }
  if {$victim eq "NULL" || $pin eq "NULL"} {
    error "scan_shift: the defect's pin on chain $chain is not in the database"
  }

  switch -- $kind {
    cut {
      move_pin $pin [odb::dbNet_create $block scan_shift_cut]
    }
    invert {
      set inverter [odb::dbInst_create $block [find_master INVx1] scan_shift_inverter]
      set inverted [odb::dbNet_create $block scan_shift_inverted]
      [$inverter findITerm A] connect [$pin getNet]
      [$inverter findITerm Y] connect $inverted
      move_pin $pin $inverted
    }
    swap {
      if {$middle + 2 >= [llength $order]} {
        error "scan_shift: chain $chain is too short to swap two flops"
      }
      set pins [lmap position [list $middle [expr {$middle + 1}] [expr {$middle + 2}]] {
        [$block findInst [lindex $order $position]] findITerm SI
      }]
      set nets [lmap iterm $pins {$iterm getNet}]
      move_pin [lindex $pins 1] [lindex $nets 0]
      move_pin [lindex $pins 0] [lindex $nets 2]
      move_pin [lindex $pins 2] [lindex $nets 1]
    }
    default {
      error "scan_shift: unknown defect $kind"
    }
  }
  puts "scan_shift: defect $kind on chain $chain at [$victim getName]/[[$pin getMTerm] getName]"
}

# ============================================================================
# Trace from each scan output back to its scan input
# ============================================================================

# A chain is followed through buffers, delay cells, inverters and lockup
# latches. Anything else on the way, a net without a driver, or an order,
# partition or inversion count other than the chains stage's is a miss.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

proc trace {chain} {
  global block
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set result [dict create flops {} passes {} latches {} inversions 0 buffers 0 miss ""]
  set stages 0

  while {$net ne $start} {
    if {$net eq "NULL"} {
      dict set result miss "an input on the way is open"
      break
    }
    if {[incr stages] > 100000} {
      dict set result miss "the trace does not reach scan_in\[$chain\]"
      break
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      dict set result miss "net [$net getName] has no driver"
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    switch -glob -- "$master $pin" {
      "SDFH* QN" {
        dict lappend result flops [$inst getName]
        dict incr result inversions
        set net [[$inst findITerm SI] getNet]
      }
      "BUF* Y" - "HB* Y" {
        dict incr result buffers
        set net [[$inst findITerm A] getNet]
      }
      "DLL* Q" {
        dict lappend result latches [$inst getName]
        set net [[$inst findITerm D] getNet]
      }
      "INV* Y" {
        dict incr result inversions
        set net [[$inst findITerm A] getNet]
      }
      "lre_head scan_out*" {
        regexp {\[(\d+)\]} $pin -> head_chain
        dict lappend result passes "[$inst getName] $head_chain"
        set net [[$inst findITerm "scan_in\[$head_chain\]"] getNet]
      }
      default {
        dict set result miss "the chain passes [$inst getName] ($master, pin $pin)"
        break
      }
    }
  }

  foreach key {flops passes latches} {
    dict set result $key [lreverse [dict get $result $key]]
  }
  return $result
}

proc first_difference {traced listed} {
  for {set i 0} {$i < max([llength $traced], [llength $listed])} {incr i} {
    if {[lindex $traced $i] ne [lindex $listed $i]} {
      return "position $i holds [expr {$i < [llength $traced] ? [lindex $traced $i] : "nothing"}],\
        the order file [expr {$i < [llength $listed] ? [lindex $listed $i] : "nothing"}]"
    }
  }
  return ""
}

set summary [open $out/chains.txt w]
puts $summary [format "%-6s %-7s %-11s %-8s %-8s %s" chain flops inversions buffers lockups partitions]
set lockup_list [open $out/lockups.txt w]
puts $lockup_list [format "%-6s %s" chain instance]
set miss_list [open $out/misses.txt w]

foreach chain $chains {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
    error "scan_shift: chain $chain has no scan_in port"
  }
  set result [trace $chain]
  set flops [dict get $result flops]
  set passes [dict get $result passes]
  set inversions [dict get $result inversions]
  set order [dict get $listed $chain]
  set misses {}

  if {[dict get $result miss] ne ""} {
    lappend misses "[dict get $result miss], traced [llength $flops] flops back from scan_out"
  } else {
    if {$flops ne $order} {
      lappend misses "order differs from the chains stage's, [first_difference $flops $order]"
    }
    if {$passes ne [dict get $expected_passes $chain]} {
      lappend misses "passes partitions {[join $passes {, }]}, expected {[join [dict get $expected_passes $chain] {, }]}"
    }

    # Every flop inverts once at QN, and the chains stage adds no inverter
    if {($inversions - [llength $order]) % 2} {
      lappend misses "$inversions inversions against [llength $order] flops in the order, so the chain is inverted"
    }
  }

  foreach latch [dict get $result latches] {
    puts $lockup_list [format "%-6d %s" $chain $latch]
  }
  puts $summary [format "%-6d %-7d %-11d %-8d %-8d %s" $chain [llength $flops] $inversions \
    [dict get $result buffers] [llength [dict get $result latches]] [join [lmap pass $passes {join $pass /}] ,]]
  puts "scan_shift: chain $chain traced, [llength $flops] flops, [dict get $result buffers] buffers and delay cells,\
    [llength [dict get $result latches]] lockup latches, $inversions inversions[expr {[llength $passes] ? ", through [join [lmap pass $passes {join $pass /}] {, }]" : ""}]"
  foreach miss $misses {
    puts $miss_list "chain $chain: $miss"
    puts "scan_shift: MISS chain $chain: $miss"
  }
}
close $summary
close $lockup_list
close $miss_list

# ============================================================================
# Expected figures for the bench
# ============================================================================

# Taken from the order files, not from the trace, so that a chain whose
# length or polarity a later stage changed fails in simulation.
set expected [open $out/expected.txt w]
puts $expected [format "%-6s %-7s %s" chain flops partitions]
foreach chain $chains {
  puts $expected [format "%-6d %-7d %s" $chain [llength [dict get $listed $chain]] \
    [join [lmap pass [dict get $expected_passes $chain] {lindex $pass 1}] ,]]
}
close $expected

# ============================================================================
# Netlist
# ============================================================================

# A net named like an instance is not legal Verilog, and the simulators
# reject it. Such nets are renamed in this session only.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "scan_shift: net $name renamed to ${name}_net, an instance has its name"
  }
}

# Fill and tap cells have no signal pin and no model, and stay out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/[$block getName].v
