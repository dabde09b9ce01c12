# ============================================================================
# checks.tcl                 Flow checks on constraints and supplies
# ============================================================================

# Reads an SDC and fails on any warning it raises, such as a name that
# matches nothing.
proc read_sdc_strict {path} {
  utl::teeStringBegin
  read_sdc $path
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR) .*$} $log line]} {
    error "checks: $path: $line"
  }
}

# Fails on an unconstrained endpoint, an unclocked register, a combinational
# loop or any other finding of check_setup, which returns 0 after a finding.
proc check_constrained {} {
  if {![check_setup -verbose]} {
    error "checks: check_setup reported the findings above"
  }
}

# Connects every supply pin by the block's global connection rules and fails
# on any pin left without a net.
proc check_supplies {} {
  global_connect
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "checks: [llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
  }
}

# Nets to route again after cells were added or resized on a routed layout:
# every signal and clock net of the changed cells, and those of the cells
# beside them in their row within margin_um. A new cell can cover the pin
# access point of a neighbour's pin on an untouched net, and the detailed
# router then stops on it (DRT-1231) and restarts from its first passes.
proc eco_touched_nets {block changed margin_um} {
  set margin [$block micronsToDbu $margin_um]
  set rows {}
  set own {}
  foreach inst $changed {
    dict set own [$inst getName] 1
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
  set cells $changed
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [dict exists $own [$inst getName]]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} continue
    foreach span [dict get $rows $y] {
      if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
        lappend cells $inst
        incr neighbours
        break
      }
    }
  }
  set touched {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
  }
  puts "eco: [llength $changed] changed cells and $neighbours cells beside them touch [dict size $touched] nets"
  return $touched
}
