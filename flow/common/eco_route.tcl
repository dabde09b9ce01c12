# ============================================================================
# eco_route.tcl              Routing of the changed nets alone
# ============================================================================

# A scratch session. Nets whose pins lie near the changed ones keep their
# wires with the type FIXED, and every other net becomes a special net whose
# shapes are its routed wires, so the router routes the changed nets around
# both and rips up neither. Run in the base database, the router rips up
# untouched neighbours near its markers, and there stopped on their pins
# (DRT-1231) or ran out of memory in its first full pass.
source flow/common/kit.tcl

set eco_dir $::env(ECO_DIR)
read_kit_lefs
foreach lef $::env(ECO_EXTRA_LEFS) {
  read_lef $lef
}
set file [open $eco_dir/eco_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

set file [open $eco_dir/eco_near.txt]
set near {}
foreach name [split [string trim [read $file]] \n] {
  dict set near $name 1
}
close $file

# ============================================================================
# Held nets
# ============================================================================

# The router misses corner spacing against special nets, so the nets beside
# the changed ones stay ordinary nets with FIXED wires. Holding every net so
# took 38 minutes a round at the top, against 24 with the near ones only.
# Patches (RECT) are not among the shapes that Tcl can walk, so those of the
# special nets are taken from the DEF text.
set in [open $eco_dir/eco_open.def]
set def [open $eco_dir/eco_fixed.def w]
set in_nets 0
set fixed 0
set name ""
set patches {}
set layer ""
while {[gets $in line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    puts $def $line
    continue
  }
  if {[string match "END NETS*" $line]} {
    set in_nets 0
  } elseif {[regexp {^\s*- (\S+)} $line -> name]} {
  } elseif {[dict exists $near $name] && ![dict exists $changed $name]} {
    if {[regsub {\+ ROUTED } $line {+ FIXED } line]} { incr fixed }
  } elseif {[regexp {(?:ROUTED|NEW) (\S+)} $line -> layer] &&
      [regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $line -> x y x1 y1 x2 y2]} {
    dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  puts $def $line
}
close $in
close $def
read_def $eco_dir/eco_fixed.def
set block [ord::get_db_block]

set tech [ord::get_db_tech]
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $near [$net getName]]} continue
  set special [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_route: $fixed nets held as fixed, $held as special with $shapes shapes, [dict size $changed] nets to route"

# ============================================================================
# Route
# ============================================================================

# The layers of the level's routing stage. The search stops after 20
# passes, because markers that remain against a held net need that net
# released (eco_route in spare_eco.tcl) rather than more passes. Each round
# has its own seed, so that a net routed again does not take the same path.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 20 -or_seed $::env(ECO_SEED) -verbose 1

write_def $eco_dir/eco_routed.def
write_db  $eco_dir/eco_routed.odb
