# ============================================================================
# lre_top_shift.sdc          Scan shift mode constraints of lre_top
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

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
# Core clock ports
# ============================================================================

# streams, state port and chains 0 to 32
set core_inputs  [get_ports {tok_valid tok_data[*] out_ready state_load_valid state_load_data[*] state_store_ready}]
set core_outputs [get_ports {tok_ready out_valid out_data[*] state_load_ready state_store_valid state_store_data[*]}]
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
# scan_en is left free and timed as a core input, so that its buffer tree to
# every SE pin, clock gate test enable and partition is held to the port
# budget. The functional paths are then timed at the shift period too, which
# the 1 ns mode covers.
lappend core_inputs [get_ports scan_en]
set_input_delay  {*}$core_clock -max [expr {2000 + $core_late}]     $core_inputs
set_input_delay  {*}$core_clock -min [expr {0 + $core_early}]       $core_inputs
set_output_delay {*}$core_clock -max [expr {2000 - $core_late}]     $core_outputs
set_output_delay {*}$core_clock -min [expr {0 - $core_early}]       $core_outputs

# core reset
# rst_n may change at any time and enters the core only through the two-stage
# reset synchronizer, so it has no clock. One functional clk period bounds its
# wire to the first stage, and a hold check against an unrelated edge means
# nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Fabric clock ports
# ============================================================================

# AHB-Lite slave and chain 33
set fabric_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[33]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[33]}]
set_input_delay  {*}$fabric_clock -max [expr {2000 + $fabric_late}]   $fabric_inputs
set_input_delay  {*}$fabric_clock -min [expr {0 + $fabric_early}]     $fabric_inputs
set_output_delay {*}$fabric_clock -max [expr {2000 - $fabric_late}]   $fabric_outputs
set_output_delay {*}$fabric_clock -min [expr {0 - $fabric_early}]     $fabric_outputs

# ============================================================================
# Clock domain crossings
# ============================================================================

# Each chain stays within one clock domain, so no shift path crosses. The
# functional crossings from hclk to clk carry held data behind a two-stage
# synchronizer and keep the bound of the functional mode, one clk period,
# without the hold check between the unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn also enters the clk domain through its own two-stage synchronizer.
# Its input delay of 2,000 ps counts against the bound, so the bound is that
# budget plus one clk period.
set_max_delay 3000 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# The returns from clk to hclk are built the same way and get the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# scan_en is one port for both domains and is referenced to clk. Both clocks
# shift at 5,000 ps, so the hclk domain's SE pins and clock gate get the same
# bound as those of clk, one shift period with the input delay counted in it,
# in place of the one-period bound of the functional returns.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
