# ============================================================================
# hold_profile.tcl           Hold slack profile of a set of endpoints
# ============================================================================

# Appends to a report how many of the given endpoint pins lie in each band
# of hold slack (the worst of the loaded corners, in the SDC's unit, ps), and the three worst
# hold paths to them at the fast corner with the clock paths expanded, so
# that launch and capture arrival, the common path's credit, clock to output
# and the hold constraint can be read. A pin that the timer gives no hold
# slack (an untimed pin) is counted apart.
proc report_hold_profile {pins report title} {
  set bands {0 6 12 20 30}
  set counts [lrepeat [expr {[llength $bands] + 1}] 0]
  set untimed 0
  set worst Inf
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
      incr untimed
      continue
    }
    if {$slack < $worst} { set worst $slack }
    set band 0
    while {$band < [llength $bands] && $slack >= [lindex $bands $band]} { incr band }
    lset counts $band [expr {[lindex $counts $band] + 1}]
  }

  set file [open $report a]
  puts $file "\n$title: hold slack of [llength $pins] endpoints, worst of both corners"
  set low -Inf
  foreach high [concat $bands Inf] count $counts {
    puts $file [format "  %6s to %6s ps  %6d" $low $high $count]
    set low $high
  }
  puts $file [format "  untimed            %6d" $untimed]
  puts $file [format "  worst %.1f ps" $worst]
  close $file
  report_checks -path_delay min -to $pins -scenes fast -group_path_count 3 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
}
