# ============================================================================
# cts.tcl                    Head partition timing repair after the clock tree
# ============================================================================

source flow/common/kit.tcl
source flow/common/figures.tcl
source flow/common/checks.tcl
source flow/common/clock_groups.tcl
source flow/common/hold_profile.tcl

set build $::env(HEAD_DIR)
file mkdir $build/reports $build/figures

read_kit_liberty
read_db $build/chains.odb
set_kit_parasitics
set_kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5

# ============================================================================
# Timing repair
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# the SDC can only measure once the tree is built.
set ::clock_tree_built 1
read_sdc_strict constraints/lre_head_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set report $build/reports/cts_timing.rpt
set file [open $report w]
puts $file "Timing after the clock tree, func SDC with scan_en free\n"
puts $file "Before repair"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold margins of the specification (section 9.3), beyond the 10 ps hold
# uncertainty: every path gets the internal margin, which covers the
# difference between this placement estimate and the extraction of the
# routed layout; the paths from and to the partition's pins then get the
# pin margin, which adds the 4 to 6 ps by which hold inside the partition
# reads worse in flat timing than alone. The kit's hold cells (HBnxp67)
# are freed for both passes.
set hold_margin_internal 6
set hold_margin_pins 12
set scan_inputs [get_pins -of_objects [get_cells -hierarchical *] -filter "name == SI"]
report_hold_profile $scan_inputs $report "Before hold repair, scan inputs"

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin_internal -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
report_hold_profile $scan_inputs $report "After the internal hold pass, scan inputs"
set hold_fast [sta::worst_slack -min -scene fast]
set hold_slow [sta::worst_slack -min -scene slow]
set file [open $report a]
puts $file [format "\nWorst hold after the internal pass, every path: %.1f ps at FF, %.1f ps at SS" \
  $hold_fast $hold_slow]
close $file

# The pin pass leaves the paths between registers out by a false path,
# which stays in this session: OpenSTA's unset_path_exceptions on it ran
# out of the machine's 47 GB. Hold on every path is read again by the
# routing stage, from the database.
set_false_path -hold -from [all_registers] -to [all_registers]
repair_timing -hold -hold_margin $hold_margin_pins -max_buffer_percent 40
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement

set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}

# ============================================================================
# Results
# ============================================================================

set file [open $report a]
puts $file "\nHold repair inserted $hold_cells cells"
puts $file "\nAfter repair (hold: paths from and to the pins only)"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -scenes slow -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -scenes fast -digits 1 >> $report
puts [exec cat $report]

write_stage_figures cts $build/figures/8_cts.txt 1 \
  [list hold_cells $hold_cells \
        hold_fast_ps [format %.1f $hold_fast] hold_slow_ps [format %.1f $hold_slow] \
        hold_pins_fast_ps [format %.1f [sta::worst_slack -min -scene fast]]]
write_db $build/cts.odb
