# ============================================================================
# finish.tcl                 Head partition fill, final views and timing
# ============================================================================

source flow/common/kit.tcl
source flow/common/figures.tcl
source flow/common/checks.tcl

set build $::env(HEAD_DIR)
set final $build/final
file mkdir $final $build/reports

read_kit_liberty
read_db $build/routed_eco.odb
set ::clock_tree_built 1
read_sdc_strict constraints/lre_head_func.sdc

# ============================================================================
# Names
# ============================================================================

# Verilog holds one name space for cells and wires, and the placement
# stage's scan enable split named each buffer after its net. Such a cell
# takes a suffix before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
puts "finish: $renamed cells renamed apart from their nets"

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
write_db $final/lre_head.odb
write_def $final/lre_head.def
write_verilog $final/lre_head.v

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/lre_head.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/lre_head.spef
}

set report $build/reports/final_timing.rpt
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

write_stage_figures final $build/figures/9_3_final.txt 1 \
  [list hold_fast_ps [format %.1f [sta::worst_slack -min -scene fast]] \
        hold_slow_ps [format %.1f [sta::worst_slack -min -scene slow]]]
