# ============================================================================
# scan_ports.tcl             Shift-mode hold budgets of the top's scan ports
# ============================================================================

# The repair stages read the func SDC with scan_en free, so that the paths
# along the chains get hold repair. The func SDC cuts the paths from
# scan_in and to scan_out, which only shift mode uses, and the shift SDC
# times them against the same minimum port delays (0 ps from the mean
# clock arrival of their clock). Without those budgets the repairs never
# saw them, and the top's sign-off read -85.3 ps of shift hold at SS from
# scan_in[32] to the first register of its chain, which is clocked 97 ps
# after the reference register. This procedure takes back the func SDC's
# cuts for hold only, so that hold repair meets the shift budgets; setup
# stays cut, since shift mode gives those ports 2,000 ps of 5,000.
proc use_shift_port_hold {} {
  set scan_inputs  [get_ports {scan_in[*]}]
  set scan_outputs [get_ports {scan_out[*]}]
  unset_path_exceptions -from $scan_inputs
  unset_path_exceptions -to $scan_outputs
  set_false_path -setup -from $scan_inputs
  set_false_path -setup -to $scan_outputs

  # Each scan input must now have a timed hold path, or the cuts were not
  # taken back and the repair would miss them again.
  foreach port $scan_inputs {
    set name [get_full_name $port]
    set paths [find_timing_paths -path_delay min -from $port]
    if {[llength $paths] == 0} {
      error "use_shift_port_hold: no hold path from $name"
    }
  }
  puts "scan ports: hold of [llength $scan_inputs] scan inputs and [llength $scan_outputs] scan outputs timed at the shift budgets"
}

# The scan data pins: every flop's SI, and the data input of each lockup
# latch, which takes a flop's QN on the same leaf net.
proc scan_data_pins {} {
  set pins [get_pins -of_objects [get_cells -hierarchical *] -filter "name == SI"]
  set lockups [get_cells -quiet -hierarchical * -filter "ref_name =~ DLL*"]
  if {[llength $lockups]} {
    lappend pins {*}[get_pins -of_objects $lockups -filter "name == D"]
  }
  return $pins
}
