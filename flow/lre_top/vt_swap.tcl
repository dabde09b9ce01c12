# ============================================================================
# vt_swap.tcl                SLVT swaps of the top's Vt stage
# ============================================================================

# Cells and pins are carried as objects from the timing paths and never
# looked up again by name. The database keeps a generated name escaped
# (g_lane\[2\].u_lane/_1934_) while the timing graph prints it plain
# (g_lane[2].u_lane/_1934_), so neither form finds the cell in the other.

proc slvt_variant {master} {
  if {[regexp {^(\w+_ASAP7_75t_)(R|L)$} $master -> family vt]} { return ${family}SL }
  return ""
}

proc swap_master {inst master} {
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

proc enable_slack {gate} {
  return [get_property [$gate find_pin ENA] slack_max]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Returns the number of gates read and {inst master target slack} for each
# gate given the SLVT master. Gates already SLVT are listed in the report.
proc swap_clock_gates {margin report} {
  set gates 0
  set swapped {}
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(ICG\w+_ASAP7_75t_)(L|R|SL)$} $master -> family vt]} continue
    incr gates
    set slack [enable_slack $inst]
    if {$slack eq "INF" || $slack >= $margin} continue
    if {$vt eq "SL"} {
      puts $report [format "%-60s %-24s enable setup %7.1f ps, already SLVT: left as it is" \
        [get_full_name $inst] $master $slack]
      continue
    }
    set target ${family}SL
    swap_master $inst $target
    lappend swapped [list $inst $master $target $slack]
  }
  return [list $gates $swapped]
}

# ----------------------------------------------------------------------------
# Cells on paths short of setup
# ----------------------------------------------------------------------------

# A cell is a candidate if it is combinational, has an RVT or LVT master
# with an SLVT variant, and drives no clock net.
proc path_candidates {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {$inst eq ""} continue
    set master [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} continue
    if {[slvt_variant $master] eq ""} continue
    set db_inst [sta::sta_to_db_inst $inst]
    set clock_net 0
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    if {$clock_net} continue
    lappend found $inst $master
  }
  return $found
}

# Returns {inst master target endpoint slack} for each swap kept and a dict
# of the cells left for hold, keyed by name. The paths are read in full
# before any swap, because a swap changes the timing graph and a path found
# before it is not valid after it.
proc swap_short_paths {margin hold_floor} {
  set path_swaps {}
  set refused {}
  set pass 0
  while {$pass < 5} {
    incr pass
    set found {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      lappend found [list [get_property $path endpoint] [get_property $path slack] [path_candidates $path]]
    }

    set changed 0
    foreach entry $found {
      lassign $entry end slack candidates
      foreach {inst master} $candidates {
        set name [get_full_name $inst]
        if {[dict exists $refused $name]} continue
        # Already swapped on an earlier path of this pass
        if {[get_property $inst ref_name] ne $master} continue
        set target [slvt_variant $master]
        swap_master $inst $target
        set hold_now [sta::worst_slack -min]
        if {$hold_now < $hold_floor} {
          swap_master $inst $master
          dict set refused $name [format "worst hold would be %.1f ps" $hold_now]
          continue
        }
        lappend path_swaps [list $inst $master $target $end $slack]
        incr changed
      }
    }
    if {$changed == 0} break
  }
  return [list $path_swaps $refused]
}
