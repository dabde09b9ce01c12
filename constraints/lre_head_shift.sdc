# ============================================================================
# lre_head_shift.sdc         Head partition, scan shift mode
# ============================================================================

# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own delays are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------- scan chains
# Every port gets the 2,000 ps that the engine's own scan pins are given.
# The 5,000 ps shift cycle leaves ample room for the top's wiring on top.
set_input_delay  {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- scan enable
# scan_en is left free and timed as an input, so that its buffer tree to every
# SE pin and clock gate test enable is held to the port budget. The functional
# paths are then timed at the shift period too, which the 1 ns mode covers.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0    [get_ports scan_en]

# ---------------------------------------------------------------- functional ports
set inputs [get_ports {rst_n rx_valid rx_load rx_data[*] tx_grant[*]}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0    $inputs

set outputs [get_ports {rx_credit rx_load_ready tx_req[*] tx_valid tx_last tx_data[*]}]
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0    $outputs
