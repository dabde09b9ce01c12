# ============================================================================
# cts.tcl                    Top timing repair after the clock tree
# ============================================================================

set flow_dir [file dirname [info script]]
set out_dir  $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source $flow_dir/libraries.tcl
source flow/common/checks.tcl
source $flow_dir/scan_ports.tcl
read_db $::env(TOP_CHAINS)
if {!$head_timing_views} {
  error "cts: the partition's timing views are missing"
}
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_kit_parasitics
set_kit_dont_use
unset_case_analysis [get_ports scan_en]
use_shift_port_hold

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

set report $out_dir/timing.rpt
set file [open $report w]
puts $file "Timing after the clock tree, func SDC with scan_en free\n\nBefore repair"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

repair_design -max_wire_length 150
repair_timing -setup -setup_margin 10 -repair_tns 100

# An input port's minimum delay is zero from the registers' mean clock
# arrival, and OCV spreads that arrival by about 10% between the early and
# the late clock, so a port register needs about 95 ps of hold delay at FF.
# The kit's hold cells are 2.7 times slower at SS than at FF, and two HB4
# cells on each state_load_data bit broke setup by 36 ps. The input paths
# are therefore repaired first, with plain buffers and no margin. The other
# paths then get 12 ps with the hold cells freed, and the paths between
# registers 20 ps. The scan paths stop at 12 ps, since each step of a chain
# lies within one leaf of the tree or behind a lockup latch.
set register_clocks [all_registers -clock_pins]
set_false_path -hold -from $register_clocks
repair_timing -hold -hold_margin 0 -max_buffer_percent 20
unset_path_exceptions -hold -from $register_clocks
set_false_path -hold -from [all_inputs]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
set_false_path -hold -to [scan_data_pins]
repair_timing -hold -hold_margin 20 -max_buffer_percent 20

detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement

# ============================================================================
# Results
# ============================================================================

set file [open $report a]
puts $file "\nAfter repair"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Hold cells by the pin they drive
set hold_cells 0
set scan_hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
  incr hold_cells
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      incr scan_hold_cells
      break
    }
  }
}
set file [open $report a]
puts $file "hold cells $hold_cells, $scan_hold_cells of them driving a scan data pin"
close $file
report_clock_skew -setup -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -scenes slow -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -scenes fast -digits 1 >> $report
puts [exec cat $report]

write_db $out_dir/lre_top.odb
