# ============================================================================
# finish.tcl                 Top fill, final database and timing
# ============================================================================

set final $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source flow/lre_top/libraries.tcl
source flow/common/checks.tcl
read_db $::env(TOP_REPAIRED)
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)

# ============================================================================
# Fill and supplies
# ============================================================================

# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires already there.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
check_supplies

# ============================================================================
# Final database
# ============================================================================

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $final/lre_top.odb
write_def $final/lre_top.def
write_verilog $final/lre_top.v

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/lre_top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/lre_top.spef
}

set report $final/final_timing.rpt
set file [open $report w]
puts $file "Timing after routing, extracted, func SDC with scan_en = 0\n"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
foreach corner {slow fast} {
  set file [open $report a]
  puts $file [format "hold %-5s %8.1f ps" $corner [sta::worst_slack -min -scene $corner]]
  close $file
}
report_tns -min -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -scenes slow -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -scenes fast -digits 1 >> $report
puts [exec cat $report]
