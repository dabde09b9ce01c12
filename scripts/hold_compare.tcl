# ============================================================================
# hold_compare.tcl           Hold slack per endpoint, estimate against extraction
# ============================================================================

# Run once with a database and its parasitics for each side, in sessions of
# their own, and then once to compare:
#   HOLD_SIDE=estimate HOLD_DB=cts.odb HOLD_OUT=estimate.txt
#   HOLD_SIDE=extracted HOLD_DB=routed.odb HOLD_SPEF=routed.spef HOLD_OUT=extracted.txt
#   HOLD_COMPARE="estimate.txt extracted.txt" HOLD_OUT=compare.txt
# Each side lists the FF hold slack of every register data pin (SI, D and
# SE) and every output port. The comparison gives the distribution of the
# change from estimate to extraction for the endpoints in both lists.

proc read_slacks {path} {
  set slacks {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)\s+(-?[\d.]+)$} $line -> kind pin slack]} {
      error "hold_compare: unparsed line in $path: $line"
    }
    dict set slacks $pin [list $kind $slack]
  }
  close $file
  if {![dict size $slacks]} {
    error "hold_compare: no endpoints in $path"
  }
  return $slacks
}

proc percentile {sorted fraction} {
  set index [expr {min([llength $sorted] - 1, int(floor($fraction * [llength $sorted])))}]
  return [lindex $sorted $index]
}

# ============================================================================
# Comparison
# ============================================================================

if {[info exists ::env(HOLD_COMPARE)]} {
  lassign $::env(HOLD_COMPARE) before_path after_path
  set before [read_slacks $before_path]
  set after [read_slacks $after_path]
  set changes {}
  dict for {pin entry} $before {
    if {![dict exists $after $pin]} continue
    lassign $entry kind slack
    dict lappend changes $kind [expr {[lindex [dict get $after $pin] 1] - $slack}]
    dict lappend changes all [expr {[lindex [dict get $after $pin] 1] - $slack}]
  }
  if {![dict exists $changes all]} {
    error "hold_compare: no endpoint in both lists"
  }
  set file [open $::env(HOLD_OUT) w]
  puts $file "Change of FF hold slack from $before_path to $after_path (ps; negative is worse)"
  puts $file [format "%-6s %7s %8s %8s %8s %8s %8s" kind count min "0.1%" "1%" median max]
  foreach kind [lsort [dict keys $changes]] {
    set sorted [lsort -real [dict get $changes $kind]]
    puts $file [format "%-6s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $kind [llength $sorted] \
      [lindex $sorted 0] [percentile $sorted 0.001] [percentile $sorted 0.01] \
      [percentile $sorted 0.5] [lindex $sorted end]]
  }
  close $file
  puts [exec cat $::env(HOLD_OUT)]
  exit 0
}

# ============================================================================
# One side
# ============================================================================

source flow/common/kit.tcl
read_kit_liberty
read_db $::env(HOLD_DB)
set_kit_parasitics
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
unset_case_analysis [get_ports scan_en]
if {$::env(HOLD_SIDE) eq "extracted"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc write_slack {file kind object} {
  set path [find_timing_paths -to $object -path_delay min -scenes fast]
  if {![llength $path]} { return 0 }
  set slack [get_property [lindex $path 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return 0 }
  puts $file [format "%s %s %.2f" $kind [get_full_name $object] $slack]
  return 1
}

set file [open $::env(HOLD_OUT) w]
set count 0
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "name == SI || name == D || name == SE"] {
  incr count [write_slack $file [get_property $pin lib_pin_name] $pin]
}
foreach port [all_outputs] {
  incr count [write_slack $file port $port]
}
close $file
puts "hold_compare: $count endpoints written to $::env(HOLD_OUT)"
if {$count == 0} {
  error "hold_compare: no timed endpoint"
}
