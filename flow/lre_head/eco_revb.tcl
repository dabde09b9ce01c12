# ============================================================================
# eco_revb.tcl               Head partition revision B from spare cells
# ============================================================================

source flow/common/kit.tcl
source flow/common/spare_eco.tcl

set build $::env(HEAD_DIR)
set out   $build/revb
file mkdir $out

read_db $build/final/lre_head.odb
set block [ord::get_db_block]

set base_cells [eco_cell_places]
set base_wires [eco_wire_record]
eco_find_spares

# ============================================================================
# Change A: symmetric saturation
# ============================================================================

# Bit 0 of each lane's write-data register takes its old input ORed with the
# lane's negative clamp select, from one spare NOR2 and one inverter.
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^(g_lane\[(\d+)\]\.u_update)/write_element\[0\](\$|$)} [eco_plain [$inst getName]] -> lane index -]} {
    dict set lanes $index [list $lane $inst]
  }
}
if {[dict size $lanes] == 0} {
  error "eco: no update lane write_element\[0\] register found"
}

# The clamp select is found by its name. Where placement repair has removed
# the buffers that carried the name, the synthesized netlist gives the gate
# behind them, whose output is the same signal.
set netlist_file [open $build/synth/lre_head.v]
set netlist [read $netlist_file]
close $netlist_file

proc clamp_driver {lane} {
  global netlist
  set start [string first "update_lane\$lre_head.$lane (" $netlist]
  if {$start < 0} { set start [string first "module lre_head_update_lane " $netlist] }
  if {$start < 0} { error "eco: no update lane module for $lane in the synthesized netlist" }
  set body [string range $netlist $start [string first endmodule $netlist $start]]

  set drivers {}
  foreach statement [split $body ";"] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell instance pins]} continue
    set connections {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^\s()]+)\s*\)} $pins] {
      dict set connections $pin $net
    }
    foreach pin {Y Q QN} {
      if {[dict exists $connections $pin]} {
        dict set drivers [dict get $connections $pin] [list $cell $instance $connections]
      }
    }
  }

  set net clamp_low
  for {set depth 0} {$depth < 8} {incr depth} {
    if {![dict exists $drivers $net]} { error "eco: no driver of $net in the synthesized $lane" }
    lassign [dict get $drivers $net] cell instance connections
    if {![string match BUF* $cell]} { return $instance }
    set net [dict get $connections A]
  }
  error "eco: more than eight buffers ahead of clamp_low in $lane"
}

set clamp_source {}
foreach index [lsort -integer [dict keys $lanes]] {
  lassign [dict get $lanes $index] lane flop
  set clamp [$block findNet "[string map {[ \\[ ] \\]} $lane]/clamp_low"]
  if {$clamp eq "NULL"} {
    set name [clamp_driver $lane]
    set name [string trimleft $name \\]
    set gate [$block findInst "[string map {[ \\[ ] \\]} $lane]/[string map {[ \\[ ] \\]} $name]"]
    if {$gate eq "NULL"} { error "eco: clamp gate $lane/$name is not in the database" }
    set clamp [[eco_output $gate] getNet]
    dict set clamp_source $index "[$gate getName] output"
  } else {
    dict set clamp_source $index "named net"
  }

  lassign [eco_centre $flop] x y
  set data [[$flop findITerm D] getNet]
  set sum_n [eco_gate saturation nor $x $y revb_clamp_sum_n_$index [list A $data B $clamp]]
  set sum   [eco_gate saturation inverter $x $y revb_clamp_sum_$index [list A $sum_n]]
  eco_connect $flop D $sum
  dict set clamp_nets $index [$clamp getName]
}

# ============================================================================
# Findings
# ============================================================================

set file [open $out/eco_changes.rpt w]
puts $file "Base database: [file normalize $build/final/lre_head.odb]"
puts $file "\nClamp select of each lane"
dict for {index name} $clamp_nets {
  puts $file [format "  lane %d  %-36s %s" $index $name [dict get $clamp_source $index]]
}
close $file

# ============================================================================
# Route, check and write
# ============================================================================

# The changed nets are routed in a session that holds every other net,
# on the routing stage's layers, and the result is checked against the
# base and written out as lre_head.odb, .def and .v with eco_revb.rpt.
eco_route $out lre_head $base_cells $base_wires {} M2-M6 M2-M6
