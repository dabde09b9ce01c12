# ============================================================================
# route.tcl                  Head partition global and detailed routing
# ============================================================================

source flow/common/kit.tcl
source flow/common/figures.tcl
source flow/common/checks.tcl

set build $::env(HEAD_DIR)
file mkdir $build/reports

read_kit_liberty
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc_strict constraints/lre_head_func.sdc
unset_case_analysis [get_ports scan_en]
set_kit_parasitics
set_kit_dont_use
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# ============================================================================
# Global route
# ============================================================================

# Signals and clocks stay on M2 to M6, since M7 belongs to the top. The
# adjustment is the platform's. Any overflow left fails the stage.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

utl::teeStringBegin
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> usage horizontal vertical overflow]} {
  error "route: no congestion table in the global route log"
}
if {$overflow > 0} {
  error "route: $overflow overflow after global route"
}
estimate_parasitics -global_routing

set report $build/reports/route_timing.rpt
set file [open $report w]
puts $file "Timing at global route, func SDC with scan_en free\n"
puts $file "Global route: usage $usage%, overflow $overflow\n"
puts $file "Before repair"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# ---------------------------------------------------------------- repair
# Routed wires replace the placement estimate, so setup and hold are
# repaired once more with the hold margins of the clock tree stage
# (specification, section 9.3): the internal margin on every path, then the
# pin margin on the paths from and to the partition's pins. Incremental
# global routing stopped here on a usage underflow (GRT-0228), so the design
# is routed again from the start after the repair. Slew is repaired 20%
# inside the Liberty limit, since SRAM data nets and one scan enable net came
# out up to 3% over a 10% margin once routed and extracted at FF.
set hold_margin_internal 6
set hold_margin_pins 12
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_internal -max_buffer_percent 10
set file [open $report a]
puts $file [format "\nWorst hold after the internal pass, every path: %.1f ps at FF" \
  [sta::worst_slack -min -scene fast]]
close $file

# The false path of the pin pass stays in this session (as at the tree
# stage), so the hold figures below are those of the pin paths.
set_false_path -hold -from [all_registers] -to [all_registers]
repair_timing -hold -hold_margin $hold_margin_pins -max_buffer_percent 10
detailed_placement
check_placement -verbose

utl::teeStringBegin
global_route -congestion_report_file $build/reports/congestion_repair.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> usage horizontal vertical overflow]} {
  error "route: no congestion table in the second global route log"
}
if {$overflow > 0} {
  error "route: $overflow overflow after the second global route"
}
estimate_parasitics -global_routing

set file [open $report a]
puts $file "\nAfter repair, usage $usage%, overflow $overflow (hold: paths from and to the pins only)"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts [exec cat $report]

write_stage_figures global_route $build/figures/9_1_global_route.txt 1 \
  [list route_usage_pct $usage route_overflow $overflow \
        hold_pins_fast_ps [format %.1f [sta::worst_slack -min -scene fast]]]
write_db $build/global_route.odb

# ============================================================================
# Detailed route
# ============================================================================

# The kit's technology LEF has no antenna rules, so there is nothing for
# repair_antennas to do here.
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -output_maze $build/reports/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set file [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $markers DRC markers after detailed route"

write_stage_figures route $build/figures/9_2_route.txt 0 [list drc_markers $markers]
write_db $build/routed.odb
