# ============================================================================
# spare_eco.tcl              Metal-only changes built from spare cells
# ============================================================================

# The caller has read the routed database. Spare clusters are found by the
# names that spares.tcl gives them, and a spare is free while its inputs sit
# on its cluster's tie net and its output drives nothing.
source flow/common/spares.tcl

set eco_touched  {}
set eco_used     {}
set eco_spares   {}
set eco_new_nets 0

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_plain {name} {
  return [string map {\\ ""} $name]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc eco_is_tie {net} {
  if {$net eq "NULL"} { return 0 }
  set driver [eco_driver $net]
  return [expr {$driver ne "" && [[[$driver getInst] getMaster] getType] eq "CORE_TIELOW"}]
}

proc eco_signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq $direction} { lappend pins $iterm }
  }
  return $pins
}

# ============================================================================
# Cells and wires of the base
# ============================================================================

proc eco_cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Returns added, removed, resized and moved cells against a base record.
proc eco_cell_changes {base} {
  set added {}
  set removed {}
  set resized {}
  set moved {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $base $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $base $name] master x y orient status
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
  }
  foreach name [dict keys $base] {
    if {![dict exists $seen $name]} { lappend removed $name }
  }
  return [list $added $removed $resized $moved]
}

proc eco_wire_record {} {
  set record {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set record [$net getName] [list [$wire length] [$wire count]]
  }
  return $record
}

proc eco_wire_changes {base} {
  set changed {}
  set now [eco_wire_record]
  dict for {name shape} $now {
    if {![dict exists $base $name] || [dict get $base $name] ne $shape} { lappend changed $name }
  }
  foreach name [dict keys $base] {
    if {![dict exists $now $name]} { lappend changed $name }
  }
  return [lsort -unique $changed]
}

# ============================================================================
# Spare pool
# ============================================================================

proc eco_find_spares {} {
  global spare_kinds eco_spares
  set eco_spares {}
  set kinds [dict keys $spare_kinds]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_.*_([a-z]+)$} [$inst getName] -> kind] || $kind ni $kinds} continue
    if {![string match [dict get $spare_kinds $kind]_* [[$inst getMaster] getName]]} continue
    set free 1
    foreach iterm [eco_signal_pins $inst INPUT] {
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop" && $pin ne "D"} continue
      if {![eco_is_tie [$iterm getNet]]} { set free 0 }
    }
    if {$kind ne "flop"} {
      foreach iterm [eco_signal_pins $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set free 0 }
      }
    }
    if {$free} { dict lappend eco_spares $kind $inst }
  }
  return $eco_spares
}

# The clock port that reaches a pin's net through buffers and inverters, or
# nothing if the path passes a clock gate or any other cell.
proc eco_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [eco_driver $net]
    if {$driver eq ""} { return "" }
    set inputs [eco_signal_pins [$driver getInst] INPUT]
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Takes the free spare of a kind nearest to (x, y) for a change. A flop must
# sit on an ungated leaf of the named clock.
proc eco_take {change kind x y {clock ""}} {
  global eco_spares eco_used
  set best ""
  set best_distance Inf
  foreach inst [dict get $eco_spares $kind] {
    if {[dict exists $eco_used [$inst getName]]} continue
    if {$clock ne "" && [eco_clock_port [[$inst findITerm CLK] getNet]] ne $clock} continue
    lassign [eco_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind [expr {$clock ne "" ? "on $clock " : ""}]left for $change"
  }
  dict set eco_used [$best getName] [list $change $kind \
    [format %.1f [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]]
  return $best
}

# ============================================================================
# Connections
# ============================================================================

proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL"} { dict set eco_touched [$net getName] $net }
}

proc eco_net {name} {
  global eco_new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists already" }
  incr eco_new_nets
  eco_touch $net
  return $net
}

# Moves a pin to a net. Held spares and their tie nets are released for the
# move and held again.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  eco_touch $net
}

proc eco_output {inst} {
  set pins [eco_signal_pins $inst OUTPUT]
  if {[llength $pins] != 1} { error "eco: [$inst getName] has [llength $pins] outputs" }
  return [lindex $pins 0]
}

# Builds one spare gate: pins is a list of pin and net, and the output goes
# onto a new net, which is returned. Inputs not named stay tied low.
proc eco_gate {change kind x y name pins} {
  set inst [eco_take $change $kind $x $y]
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
  set out [eco_net $name]
  eco_connect $inst [[[eco_output $inst] getMTerm] getName] $out
  return $out
}

# The copy of a signal, through its own buffers, whose pins lie nearest to
# (x, y). The port net itself is skipped where a port buffer follows it.
proc eco_nearest_copy {net x y} {
  set copies {}
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front current]
    lappend copies $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set out [[eco_output $inst] getNet]
      if {$out ne "NULL"} { lappend front $out }
    }
  }
  if {[llength $copies] > 1 && [llength [$net getBTerms]]} {
    set copies [lrange $copies 1 end]
  }
  set best ""
  set best_distance Inf
  foreach copy $copies {
    foreach iterm [$copy getITerms] {
      lassign [eco_centre [$iterm getInst]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

# The changed nets lose their wires and are routed in a scratch session
# (eco_route.tcl) that holds every other net. Their new wiring is copied
# back into this session's database, and a third session (eco_finish.tcl)
# runs the router's own checker over them among all the other nets and
# writes the result out with its checks. A DEF of the whole design is never
# read back, because a DEF carries no core area and the one derived from
# the rows of an L-shaped outline is smaller.
proc eco_unroute {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The router's own checker is run over the result among all the other nets.
# A changed net with a marker is routed again in the next round with another
# seed, with every clean changed net now held, and a held net in the marker
# is released to be routed with it, as a full router would have moved it.
# Routing all changed nets again each round left as many markers as it
# cleared.
proc eco_route {out design base_cells base_wires extra_lefs signal_layers clock_layers} {
  global eco_touched eco_used eco_new_nets eco_released
  set ::env(ECO_DIR)           $out
  set ::env(ECO_DESIGN)        $design
  set ::env(ECO_EXTRA_LEFS)    $extra_lefs
  set ::env(ECO_SIGNAL_LAYERS) $signal_layers
  set ::env(ECO_CLOCK_LAYERS)  $clock_layers
  set openroad [list openroad -no_init -no_splash -threads [sta::thread_count] -exit]
  set block [ord::get_db_block]

  set eco_released {}
  set unrouted 0
  set last_round 6
  set routing [dict values $eco_touched]
  for {set round 1} {$round <= $last_round} {incr round} {
    incr unrouted [eco_unroute $routing]
    write_def $out/eco_open.def
    set file [open $out/eco_nets.txt w]
    puts $file [join [lmap net $routing { $net getName }] \n]
    close $file
    set file [open $out/eco_near.txt w]
    puts $file [join [eco_near_nets $routing [$block micronsToDbu 2.0]] \n]
    close $file
    set ::env(ECO_SEED) $round
    file delete $out/route_drc.rpt
    exec {*}$openroad flow/common/eco_route.tcl > $out/eco_route_$round.log 2>@1
    file copy -force $out/route_drc.rpt $out/route_drc_$round.rpt
    eco_copy_routed $out $routing

    set file [open $out/eco_state.tcl w]
    puts $file [list set base_cells $base_cells]
    puts $file [list set base_wires $base_wires]
    puts $file [list set eco_used $eco_used]
    puts $file [list set eco_new_nets $eco_new_nets]
    puts $file [list set eco_released $eco_released]
    puts $file [list set unrouted $unrouted]
    puts $file [list set rounds $round]
    puts $file [list set changed_nets [dict keys $eco_touched]]
    close $file
    write_db $out/eco_open.odb
    file delete $out/eco_revb.rpt
    set finished [expr {![catch {exec {*}$openroad flow/common/eco_finish.tcl > $out/eco_finish.log 2>@1} message]}]
    if {![file exists $out/eco_revb.rpt]} {
      error "eco: eco_finish.tcl stopped: $message"
    }
    file copy -force $out/eco_check.rpt $out/eco_check_$round.rpt

    set markers [eco_violations $out/route_drc.rpt]
    foreach marker [eco_violations $out/eco_check.rpt] {
      foreach name [lindex $marker 1] {
        if {[dict exists $eco_touched $name]} {
          lappend markers $marker
          break
        }
      }
    }
    set routing {}
    foreach marker $markers {
      foreach name [lindex $marker 1] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {![dict exists $eco_touched $name]} {
          eco_touch $net
          lappend eco_released $name
        }
        if {$net ni $routing} { lappend routing $net }
      }
    }
    puts "eco: round $round, [llength $markers] markers on changed nets, [llength $routing] nets to route again"
    if {$finished || [llength $routing] == 0} break
  }
  if {!$finished} {
    error "eco: $message"
  }
}

# Copies the scratch session's wiring of the nets it routed into this
# session's database
proc eco_copy_routed {out nets} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $out/eco_routed.odb
  set routed_block [[$routed_db getChip] getBlock]
  lassign [eco_def_nets $out/eco_routed.def] -> -> -> routed_text
  foreach net $nets {
    set name [$net getName]
    set source [$routed_block findNet $name]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} continue
    set rects {}
    if {[dict exists $routed_text $name]} {
      foreach {-> x1 y1 x2 y2} [regexp -all -inline \
          {RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} [dict get $routed_text $name]] {
        lappend rects [list $x1 $y1 $x2 $y2]
      }
    }
    eco_copy_wire $source $net $rects
  }
  odb::dbDatabase_destroy $routed_db
}


# Routed signal nets whose pins span a box that comes within margin of the
# pins of the given nets
proc eco_near_nets {nets margin} {
  set boxes {}
  foreach net $nets {
    set box [$net getTermBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $nets} continue
    set box [$net getTermBBox]
    foreach edges $boxes {
      lassign $edges x1 y1 x2 y2
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

# Markers of a router or checker report, each as type, net names and box
# in database units
proc eco_violations {report} {
  if {![file exists $report]} {
    error "eco: no report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set markers {}
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set type [string trim [lindex [split $entry \n] 0]]
    set names {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $entry] {
      lappend names $name
    }
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $entry \
            -> bx1 by1 bx2 by2]} {
      error "eco: marker without a box in $report"
    }
    lappend markers [list $type $names [lmap value [list $bx1 $by1 $bx2 $by2] { $block micronsToDbu $value }]]
  }
  return $markers
}




# The NETS entries of a DEF, by net name
proc eco_def_nets {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} { error "eco: no NETS section in $path" }
  set entries {}
  set entry ""
  foreach line [split [string range $text [string first \n $text [expr {$start + 1}]] $end] \n] {
    if {$entry eq "" && ![regexp {^\s*- } $line]} continue
    append entry $line \n
    if {[string match "*;" [string trimright $line]]} {
      regexp {^\s*- (\S+)} $entry -> name
      dict set entries $name $entry
      set entry ""
    }
  }
  return [list $text $start $end $entries]
}

# Copies the wire of a net from another database. Patches (RECT) cannot be
# read through Tcl, so their offsets come in order from the net's DEF text.
proc eco_copy_wire {source target rects} {
  set block [$target getBlock]
  set tech  [[$block getDataBase] getTech]
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin [$source getWire]
  $encoder begin [odb::dbWire_create $target]
  set junctions {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set start [list [$decoder getWireType]]
      if {$opcode != $odb::dbWireDecoder_PATH} {
        set start [list [dict get $junctions [$decoder getJunctionValue]] {*}$start]
      }
      if {$opcode in [list $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set start [linsert $start 1 $layer]
      }
      if {$opcode == $odb::dbWireDecoder_PATH} {
        set start [linsert $start 0 $layer]
      }
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        set rule [$decoder getRule]
        set name [[$rule getNonDefaultRule] getName]
        set ndr [$block findNonDefaultRule $name]
        if {$ndr eq "NULL"} { set ndr [$tech findNonDefaultRule $name] }
        if {$ndr eq "NULL"} { error "eco: rule $name of [$source getName] is not in the design" }
        lappend start [$ndr getLayerRule $layer]
      }
      switch $opcode \
        $odb::dbWireDecoder_PATH     { $encoder newPath {*}$start } \
        $odb::dbWireDecoder_JUNCTION { $encoder newPath {*}$start } \
        $odb::dbWireDecoder_SHORT    { $encoder newPathShort {*}$start } \
        $odb::dbWireDecoder_VWIRE    { $encoder newPathVirtualWire {*}$start }
      continue
    }
    switch $opcode \
      $odb::dbWireDecoder_POINT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set junctions [$decoder getJunctionId] \
          [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} { error "eco: via [[$decoder getVia] getName] of [$source getName] is not in the design" }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } \
      $odb::dbWireDecoder_RECT {
        set rects [lassign $rects rect]
        if {$rect eq ""} { error "eco: more patches in [$source getName] than in its DEF text" }
        $encoder addRect {*}$rect
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [$block findITerm [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        error "eco: wire opcode $opcode of [$source getName] cannot be copied"
      }
  }
  $encoder end
  if {[llength $rects]} { error "eco: patches of [$source getName] left over" }
}

# ============================================================================
# Logic simulation on signatures
# ============================================================================

# Every net gets a signature, one bit for each of eco_width random patterns,
# computed from the Liberty functions of its driver. Register outputs and
# ports are inputs of the simulation. Their patterns are random unless set,
# and are kept when sig_clear drops the computed ones, so that nets can be
# found by function rather than by name and compared before and after.
set eco_width 1024
set eco_mask  [expr {(1 << $eco_width) - 1}]
set eco_sig   {}
set eco_preset {}
set eco_functions {}

proc sig_random {{probability 0.5}} {
  global eco_width
  set value 0
  for {set bit 0} {$bit < $eco_width} {incr bit} {
    if {rand() < $probability} { set value [expr {$value | (1 << $bit)}] }
  }
  return $value
}

# A pattern that holds value with the given probability
proc sig_biased {value probability} {
  return [sig_random [expr {$value ? $probability : 1.0 - $probability}]]
}

proc sig_set {net value} {
  global eco_preset eco_sig eco_mask
  dict set eco_preset [$net getName] [expr {$value & $eco_mask}]
  dict set eco_sig [$net getName] [expr {$value & $eco_mask}]
}

proc sig_clear {} {
  global eco_sig eco_preset
  set eco_sig $eco_preset
}

proc sig_function {master pin} {
  global eco_functions
  set key $master/$pin
  if {![dict exists $eco_functions $key]} {
    set text ""
    set port [lindex [get_lib_pins */$key] 0]
    if {$port ne ""} { set text [$port function] }
    if {$text ne ""} {
      regsub -all {(^|[^A-Za-z0-9_])1([^A-Za-z0-9_]|$)} $text {\1-1\2} text
      regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$in(\1)} text
      set text [string map {! ~ * & + |} $text]
    }
    dict set eco_functions $key $text
  }
  return [dict get $eco_functions $key]
}

proc sig_of {net} {
  global eco_sig eco_mask
  set name [$net getName]
  if {[dict exists $eco_sig $name]} {
    set value [dict get $eco_sig $name]
    if {$value eq "open"} { error "eco: combinational loop through $name" }
    return $value
  }
  set driver [eco_driver $net]
  set text ""
  if {$driver ne ""} {
    set master [[$driver getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      set text [sig_function [$master getName] [[$driver getMTerm] getName]]
    }
  }
  if {$text eq ""} {
    set value [sig_random]
    sig_set $net $value
    return $value
  }
  dict set eco_sig $name open
  foreach iterm [eco_signal_pins [$driver getInst] INPUT] {
    set in([[$iterm getMTerm] getName]) [sig_of [$iterm getNet]]
  }
  set value [expr "($text) & \$eco_mask"]
  dict set eco_sig $name $value
  return $value
}

# Nets of the combinational fan-in of a pin, up to registers and ports
proc sig_cone {iterm} {
  set nets {}
  set front [list [$iterm getNet]]
  while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    set driver [eco_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    foreach input [eco_signal_pins [$driver getInst] INPUT] {
      lappend front [$input getNet]
    }
  }
  return [dict values $nets]
}

# Nets among the given ones whose signature is the target (polarity 1) or
# its inverse (polarity 0), as pairs of net and polarity
proc sig_find {nets target} {
  global eco_mask
  set found {}
  foreach net $nets {
    set value [sig_of $net]
    if {$value == $target} {
      lappend found [list $net 1]
    } elseif {$value == ($target ^ $eco_mask)} {
      lappend found [list $net 0]
    }
  }
  return $found
}

proc sig_ones {value} {
  return [regexp -all 1 [format %llb $value]]
}
