# ============================================================================
# netlist.tcl                Chain netlist and traced chain order
# ============================================================================

set out $::env(SHIFT_OUT)
read_db $::env(SHIFT_DB)
set block [ord::get_db_block]

# ============================================================================
# Order written by the flow
# ============================================================================

set listed {}
set file [open $::env(SHIFT_ORDER)]
gets $file
while {[gets $file line] >= 0} {
  if {![regexp {^(\d+)\s+\d+\s+(\S+)$} $line -> chain inst]} {
    error "scan_shift: unparsed line in $::env(SHIFT_ORDER): $line"
  }
  dict lappend listed $chain $inst
}
close $file
set chains [dict size $listed]
if {$chains == 0} {
  error "scan_shift: no chains in $::env(SHIFT_ORDER)"
}

# ============================================================================
# Trace from each scan output back to its scan input
# ============================================================================

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

set summary [open $out/chains.txt w]
puts $summary [format "%-6s %-7s %s" chain length inversions]
set lockup_list [open $out/lockups.txt w]
puts $lockup_list [format "%-6s %s" chain instance]
foreach chain [lsort -integer [dict keys $listed]] {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || $start eq "NULL"} {
    error "scan_shift: chain $chain has no scan_in or scan_out port"
  }
  set net [$port getNet]
  set flops {}
  set latches 0
  set inversions 0
  set stages 0

  while {$net ne [$start getNet]} {
    if {[incr stages] > 100000} {
      error "scan_shift: chain $chain does not reach scan_in\[$chain\]"
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      error "scan_shift: chain $chain: net [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    switch -glob -- "$master $pin" {
      "SDFH* QN" {
        lappend flops [$inst getName]
        incr inversions
        set net [[$inst findITerm SI] getNet]
      }
      "BUF* Y" - "HB* Y" {
        set net [[$inst findITerm A] getNet]
      }
      "DLL* Q" {
        incr latches
        puts $lockup_list [format "%-6d %s" $chain [$inst getName]]
        set net [[$inst findITerm D] getNet]
      }
      "INV* Y" {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      default {
        error "scan_shift: chain $chain passes [$inst getName] ($master, pin $pin)"
      }
    }
    if {$net eq "NULL"} {
      error "scan_shift: chain $chain: [$inst getName] has an open input"
    }
  }

  set flops [lreverse $flops]
  if {$flops ne [dict get $listed $chain]} {
    error "scan_shift: chain $chain in the database differs from $::env(SHIFT_ORDER)"
  }
  puts $summary [format "%-6d %-7d %d" $chain [llength $flops] $inversions]
  puts "scan_shift: chain $chain traced, [llength $flops] flops, $latches lockup latches, $inversions inversions"
}
close $summary
close $lockup_list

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

write_verilog $out/[$block getName].v
