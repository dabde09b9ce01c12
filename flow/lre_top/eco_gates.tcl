# ============================================================================
# eco_gates.tcl              Top Vt swaps short of setup, on the routed layout
# ============================================================================
#
# The kit draws the VT variants of a cell with the same outline, pins and
# blockages; only the VT implant differs. A swap to the SLVT variant
# therefore moves no wire, and nothing is routed again. This stage makes
# two kinds of such swaps on the extracted layout of the last repair
# round.
#
# Clock gates. repair_timing does not resize a cell on the clock network,
# so a clock gate whose enable misses setup stays as it is through every
# repair round. A clock gate is clocked ahead of the flops behind it, by
# the delay of its own gated tree (about 200 ps at SS in the top's store
# buffer), while an input port's budget counts from the mean flop arrival,
# so a port path to a gate's enable has that much less time than one to a
# flop, and an RVT gate's enable setup alone is about 67 ps at SS. Each
# clock gate whose enable has less than the margin of setup slack gets the
# SLVT master of the same gate.
#
# Cells on paths short of setup. The repair rounds free the HB delay cells
# for hold repair alone (eco.tcl), so their setup repair never resizes or
# swaps a hold cell that an earlier round inserted. A round's estimate of a
# newly sized cell's input wire can read about 95 ps faster than its
# extraction, so a hold cell (an HB4xp67 is 121 ps at SS) can land on a
# path that the later rounds then read short of setup but cannot mend. Each endpoint
# with less than the margin of setup slack has the combinational cells of
# its worst path, hold cells included, swapped one at a time to their
# SLVT variant. A swap that takes the worst hold slack below both its
# value before and the hold margin of the repair rounds is taken back.
# Sequential cells and cells that drive a clock net are left as they are.
#
# The stage reports each swap with the slack before and after, the worst
# setup and hold of the design, and fails if it leaves a hold miss that
# was not there before.

set out_dir $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source flow/lre_top/libraries.tcl
source flow/common/checks.tcl
source flow/lre_top/vt_swap.tcl
read_db $::env(TOP_ROUTED)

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

lassign [swap_clock_gates $margin $file] gates swapped
puts $file "$gates clock gates read, [llength $swapped] given the SLVT master\n"
foreach entry $swapped {
  lassign $entry inst master target slack
  puts $file [format "%-60s %s -> %s, enable setup %.1f -> %.1f ps" \
    [get_full_name $inst] $master $target $slack [enable_slack $inst]]
}
close $file

# ----------------------------------------------------------------------------
# Cells on paths short of setup
# ----------------------------------------------------------------------------

# The hold margin of the repair rounds (eco.tcl)
set hold_margin 12.0
set hold_start [sta::worst_slack -min]
set hold_floor [expr {min($hold_start, $hold_margin)}]

lassign [swap_short_paths $margin $hold_floor] path_swaps refused

set file [open $report a]
puts $file "\nCells on paths with under $margin ps of setup slack: [llength $path_swaps] given the SLVT master, [dict size $refused] left for hold ([format %.1f $hold_floor] ps floor)\n"
foreach entry $path_swaps {
  lassign $entry inst master target end slack
  puts $file [format "%-48s %s -> %s\n    on the path to %s (%.1f ps when found, %.1f ps now)" \
    [get_full_name $inst] $master $target [get_full_name $end] $slack [get_property $end slack_max]]
}
dict for {name reason} $refused {
  puts $file [format "%-48s left as it is: %s" $name $reason]
}
close $file

set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set file [open $report a]
puts $file [format "\nAfter: worst setup %.1f ps, worst hold %.1f ps" $setup_after $hold_after]
close $file
puts [exec cat $report]

if {$hold_after < 0 && $hold_after < $hold_before} {
  puts "eco_gates: the swap left hold at [format %.1f $hold_after] ps"
  exit 1
}
write_db $out_dir/lre_top.odb
