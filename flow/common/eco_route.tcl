# ============================================================================
# eco_route.tcl              Routing of the changed nets alone
# ============================================================================

# A scratch session. Every net but the changed ones becomes a special net
# whose shapes are its routed wires, so the router takes them as fixed and
# routes the changed nets around them. Run in the base database, the router
# rips up untouched neighbours near its markers, and there stopped on their
# pins (DRT-1231) or ran out of memory in its first full pass.
source flow/common/kit.tcl

set eco_dir $::env(ECO_DIR)
read_kit_lefs
foreach lef $::env(ECO_EXTRA_LEFS) {
  read_lef $lef
}
read_def $eco_dir/eco_open.def
set block [ord::get_db_block]

set file [open $eco_dir/eco_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# ============================================================================
# Held nets
# ============================================================================

# Patches (RECT) are not among the shapes that Tcl can walk, so they are
# taken from the DEF text.
set patches {}
set file [open $eco_dir/eco_open.def]
set in_nets 0
set name ""
set layer ""
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} continue
  if {[regexp {(?:ROUTED|NEW) (\S+)} $line -> layer] &&
      [regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $line -> x y x1 y1 x2 y2]} {
    dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $file

set tech [ord::get_db_tech]
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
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
puts "eco_route: $held nets held as special with $shapes shapes, [dict size $changed] nets to route"

# ============================================================================
# Route
# ============================================================================

# The layers of the level's routing stage. The search stops after 20
# passes, because markers that remain against a held net need that net
# released (eco_route in spare_eco.tcl) rather than more passes.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 20 -verbose 1

write_def $eco_dir/eco_routed.def
write_db  $eco_dir/eco_routed.odb
