# ============================================================================
# clock_groups.tcl           Clock arrivals by flop group
# ============================================================================

# A group is the set of flops behind one clock gate, or the free flops of
# one leaf net. Arrivals are read from the timer at one scene.

proc group_is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------- arrivals
proc clock_mean_arrival {pins scene} {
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
    error "clock groups: no clock arrival at the $scene scene"
  }
  return [expr {$total / $count}]
}

# The clock gate nearest the flop, or "" for a free flop, and the root port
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
  error "clock groups: no clock port behind [[$iterm getInst] getName]"
}

# Dictionary from group key to flop clock pins. The key is gate:NAME for
# the flops behind a gate and leaf:NET for the free flops of a leaf net.
proc clock_flop_groups {clock} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![group_is_register $inst]} continue
    set iterm [$inst findITerm CLK]
    lassign [clock_path $iterm] root gate
    if {$root ne $clock} continue
    if {$gate ne ""} {
      dict lappend groups "gate:[$gate getName]" $iterm
    } else {
      dict lappend groups "leaf:[[$iterm getNet] getName]" $iterm
    }
  }
  return $groups
}

proc sta_clock_pins {iterms} {
  return [lmap iterm $iterms { sta::find_pin "[[$iterm getInst] getName]/CLK" }]
}

# ---------------------------------------------------------------- report
# Mean, earliest and latest group mean of gated and free flops at each scene
proc report_clock_groups {clock path title} {
  set groups [clock_flop_groups $clock]
  set file [open $path a]
  puts $file "\n$title"
  puts $file [format "%-6s %-6s %7s %7s %9s %9s %9s" scene kind groups flops mean_ps early_ps late_ps]
  foreach scene {slow fast} {
    foreach kind {gate leaf} {
      set means {}
      set flops 0
      dict for {key iterms} $groups {
        if {![string match $kind:* $key]} continue
        lappend means [clock_mean_arrival [sta_clock_pins $iterms] $scene] [llength $iterms]
        incr flops [llength $iterms]
      }
      if {$flops == 0} continue
      set weighted 0.0
      set values {}
      foreach {mean count} $means {
        set weighted [expr {$weighted + $mean * $count}]
        lappend values $mean
      }
      puts $file [format "%-6s %-6s %7d %7d %9.1f %9.1f %9.1f" $scene \
        [expr {$kind eq "gate" ? "gated" : "free"}] [llength $values] $flops \
        [expr {$weighted / $flops}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  close $file
}
