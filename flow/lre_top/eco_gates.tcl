# ============================================================================
# eco_gates.tcl              Top clock gates short of setup, on the routed layout
# ============================================================================
#
# repair_timing does not resize a cell on the clock network, so a clock
# gate whose enable misses setup stays as it is through every repair
# round. A clock gate is clocked ahead of the flops behind it, by the
# delay of its own gated tree (about 200 ps at SS in the top's store
# buffer), while an input port's budget counts from the mean flop arrival,
# so a port path to a gate's enable has that much less time than one to a
# flop. In the sign-off of the third repair round of top-route-8 one such
# path, state_store_ready to u_collector/u_store_buffer/u_out_gate/u_icg,
# missed by 2.9 ps at SS, and the RVT gate's enable setup was 67 ps of it.
#
# This stage gives each clock gate whose enable has less than the margin
# of setup slack the SLVT master of the same gate. The kit draws the VT
# variants of a cell with the same outline, pins and blockages, only the
# VT implant differs, so no wire moves and nothing is routed again. The
# stage reports each gate's enable slack before and after, with the
# worst setup and hold of the design, and fails if it leaves a hold miss
# that was not there before.

set out_dir $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source flow/lre_top/libraries.tcl
source flow/common/checks.tcl
read_db $::env(TOP_ROUTED)
set block [ord::get_db_block]

# Wires before the SDC, as sign-off reads them (eco.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/routed.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
source flow/lre_top/scan_ports.tcl
use_shift_port_hold

set margin 20.0
set report $out_dir/eco_gates.rpt
set file [open $report w]
puts $file "Clock gates whose enable has under $margin ps of setup slack, func SDC with scan_en free"
puts $file "and the shift hold budgets of the scan ports, on the extracted routed layout\n"
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts $file [format "Before: worst setup %.1f ps, worst hold %.1f ps\n" $setup_before $hold_before]

proc enable_slack {pin} {
  return [get_property [get_pins $pin] slack_max]
}

set swapped {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG\w+_ASAP7_75t_)(L|R|SL)$} $master -> family vt]} continue
  incr gates
  set name [$inst getName]
  set slack [enable_slack $name/ENA]
  if {$slack eq "INF" || $slack >= $margin} continue
  if {$vt eq "SL"} {
    puts $file [format "%-60s %-24s enable setup %7.1f ps, already SLVT: left as it is" $name $master $slack]
    continue
  }
  set target ${family}SL
  replace_cell $name [lindex [get_lib_cells */$target] 0]
  lappend swapped [list $name $master $target $slack]
}

puts $file "$gates clock gates read, [llength $swapped] given the SLVT master\n"
foreach entry $swapped {
  lassign $entry name master target slack
  puts $file [format "%-60s %s -> %s, enable setup %.1f -> %.1f ps" \
    $name $master $target $slack [enable_slack $name/ENA]]
}

set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts $file [format "\nAfter: worst setup %.1f ps, worst hold %.1f ps" $setup_after $hold_after]
close $file
puts [exec cat $report]

if {$hold_after < 0 && $hold_after < $hold_before} {
  puts "eco_gates: the swap left hold at [format %.1f $hold_after] ps"
  exit 1
}
write_db $out_dir/lre_top.odb
