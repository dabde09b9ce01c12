# ============================================================================
# lre_top_func.sdc           Functional mode constraints of lre_top
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan shift off, which also releases the clock gates'
# test enables.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core_clock   [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# ---------------------------------------------------------------- reference offsets
# With both corners loaded, as in the flow's repair sessions, at_mean_arrival
# takes one register for both corners, where sign-off, one corner at a time,
# takes the register nearest each corner's own mean. Each budget below is
# moved by the chosen register's distance from that mean at the corner that
# judges it: the -max budgets at slow and the -min budgets at fast. With one
# corner loaded, as in sign-off, every offset is zero.
proc reference_offset {words corner} {
  if {[llength [sta::scenes]] < 2 || [lsearch -exact $words -reference_pin] < 0} {
    return 0.0
  }
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[mean_clock_arrival $clock $corner] - [sta::time_sta_ui [dict get $arrival $clock $corner]]}]
}
set core_late     [reference_offset $core_clock slow]
set core_early    [reference_offset $core_clock fast]
set fabric_late   [reference_offset $fabric_clock slow]
set fabric_early  [reference_offset $fabric_clock fast]

# ============================================================================
# Core clock interfaces
# ============================================================================

# token input stream
set token_inputs  [get_ports {tok_valid tok_data[*]}]
set token_outputs [get_ports tok_ready]
set_input_delay  {*}$core_clock -max [expr {400 + $core_late}]      $token_inputs
set_input_delay  {*}$core_clock -min [expr {0 + $core_early}]       $token_inputs
set_output_delay {*}$core_clock -max [expr {400 - $core_late}]      $token_outputs
set_output_delay {*}$core_clock -min [expr {0 - $core_early}]       $token_outputs

# output stream
set output_inputs  [get_ports out_ready]
set output_outputs [get_ports {out_valid out_data[*]}]
set_input_delay  {*}$core_clock -max [expr {450 + $core_late}]      $output_inputs
set_input_delay  {*}$core_clock -min [expr {0 + $core_early}]       $output_inputs
set_output_delay {*}$core_clock -max [expr {450 - $core_late}]      $output_outputs
set_output_delay {*}$core_clock -min [expr {0 - $core_early}]       $output_outputs

# state port
set state_inputs  [get_ports {state_load_valid state_load_data[*] state_store_ready}]
set state_outputs [get_ports {state_load_ready state_store_valid state_store_data[*]}]
set_input_delay  {*}$core_clock -max [expr {550 + $core_late}]      $state_inputs
set_input_delay  {*}$core_clock -min [expr {0 + $core_early}]       $state_inputs
set_output_delay {*}$core_clock -max [expr {550 - $core_late}]      $state_outputs
set_output_delay {*}$core_clock -min [expr {0 - $core_early}]       $state_outputs

# core reset
# rst_n may change at any time and enters the core only through the two-stage
# reset synchronizer, so it has no clock. One clk period bounds its wire to
# the first stage, and a hold check against an unrelated edge means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Fabric clock interface
# ============================================================================

# AHB-Lite slave, with hresetn as the synchronous reset of the hclk domain
set fabric_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fabric_clock -max [expr {1100 + $fabric_late}]   $fabric_inputs
set_input_delay  {*}$fabric_clock -min [expr {0 + $fabric_early}]     $fabric_inputs
set_output_delay {*}$fabric_clock -max [expr {1100 - $fabric_late}]   $fabric_outputs
set_output_delay {*}$fabric_clock -min [expr {0 - $fabric_early}]     $fabric_outputs

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 32 shift on clk and chain 33 on hclk. Delays are given so that
# the ports are not reported unconstrained, and the paths are cut below.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_inputs  [get_ports {scan_in[33]}]
set fabric_scan_outputs [get_ports {scan_out[33]}]
set_input_delay  {*}$core_clock   -max [expr {400 + $core_late}]      $core_scan_inputs
set_input_delay  {*}$core_clock   -min [expr {0 + $core_early}]       $core_scan_inputs
set_output_delay {*}$core_clock   -max [expr {400 - $core_late}]      $core_scan_outputs
set_output_delay {*}$core_clock   -min [expr {0 - $core_early}]       $core_scan_outputs
set_input_delay  {*}$fabric_clock -max [expr {400 + $fabric_late}]    $fabric_scan_inputs
set_input_delay  {*}$fabric_clock -min [expr {0 + $fabric_early}]     $fabric_scan_inputs
set_output_delay {*}$fabric_clock -max [expr {400 - $fabric_late}]    $fabric_scan_outputs
set_output_delay {*}$fabric_clock -min [expr {0 - $fabric_early}]     $fabric_scan_outputs

# Scan data is only taken while scan_en is high, which this mode holds low, so
# nothing that enters at scan_in is captured here. A chain's last register
# still toggles in this mode, but scan_out is only read during shift.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Control, shift values and commands cross from hclk to clk as held data with
# a request through a two-stage synchronizer. The held data is stable for at
# least two clk cycles before it is taken, so the wires are bounded to one clk
# period and the hold check between the unrelated clocks is removed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn also enters the clk domain through its own two-stage synchronizer.
# Its input delay of 1,100 ps counts against the bound, so the bound is that
# budget plus one clk period.
set_max_delay 2100 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# Status and acknowledges return from clk to hclk the same way, through a
# two-stage synchronizer with held data, and get the same one-period bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
