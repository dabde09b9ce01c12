# ============================================================================
# route.tcl                  Top global and detailed routing
# ============================================================================

set out_dir $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source flow/lre_top/libraries.tcl
source flow/common/checks.tcl
read_db $::env(TOP_CTS)
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
source flow/lre_top/scan_ports.tcl
use_shift_port_hold
set_kit_parasitics
set_kit_dont_use
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set build $out_dir

# ============================================================================
# Global route
# ============================================================================

# Signals use M2 to M7, and only M7 crosses the partitions. M8 and M9
# carry the supply alone. Clocks stay on M5 to M7, whose resistance the
# tree stage balanced with: on M2 and M3 the partitions' trunk came out
# about 400 ps late at global route. Any overflow left fails the stage.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

utl::teeStringBegin
global_route -congestion_report_file $build/congestion.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> usage horizontal vertical overflow]} {
  error "route: no congestion table in the global route log"
}
if {$overflow > 0} {
  error "route: $overflow overflow after global route"
}
estimate_parasitics -global_routing

set report $build/route_timing.rpt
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
# repaired once more with the margins of the clock tree stage. Incremental
# global routing stopped here on a usage underflow (GRT-0228), so the design
# is routed again from the start after the repair. Slew is repaired 10%
# inside the Liberty limit, since a few SRAM data nets came out 1% over it
# once extracted.
repair_design -slew_margin 10 -max_wire_length 150
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
set_false_path -hold -to [get_pins -of_objects [get_cells -hierarchical *] -filter "name == SI"]
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin 20 -max_buffer_percent 10
detailed_placement
check_placement -verbose

utl::teeStringBegin
global_route -congestion_report_file $build/congestion_repair.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> usage horizontal vertical overflow]} {
  error "route: no congestion table in the second global route log"
}
if {$overflow > 0} {
  error "route: $overflow overflow after the second global route"
}
estimate_parasitics -global_routing

set file [open $report a]
puts $file "\nAfter repair, usage $usage%, overflow $overflow (hold without the scan inputs and ports)"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts [exec cat $report]

write_db $build/global_route.odb

# ============================================================================
# Detailed route
# ============================================================================

# The kit's technology LEF has no antenna rules, so there is nothing for
# repair_antennas to do here.
detailed_route \
  -output_drc $build/route_drc.rpt \
  -output_maze $build/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set markers 0
if {[file exists $build/route_drc.rpt]} {
  set file [open $build/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $markers DRC markers after detailed route"

write_db $build/lre_top.odb
