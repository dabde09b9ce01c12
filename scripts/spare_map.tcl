# ============================================================================
# spare_map.tcl              Spare cell map and reach of one level
# ============================================================================

# A Tcl error exits with status 2, so that it never passes for a miss of the
# spare rules, which exits with 1.
if {![info exists spare_map_running]} {
  set spare_map_running 1
  if {[catch {source [info script]} message]} {
    puts stderr "spare_map: $message"
    exit 2
  }
  exit 0
}

set level    $::env(SPARE_LEVEL)
set database $::env(SPARE_DB)
set out_file $::env(SPARE_OUT)
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {![file readable $database]} {
  error "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
proc microns {value} { return [ord::dbu_to_microns $value] }

# ============================================================================
# Rules
# ============================================================================

set spare_reach 15.0
set type_names {
  inverter  inverter
  nand      NAND2
  nor       NOR2
  xor       XOR2
  mux       {MUX2 (AO22)}
  flop_clk  {scan flop, clk}
  flop_hclk {scan flop, hclk}
  tie       {tie low}
}
set gates {inverter nand nor xor mux}

if {$level eq "lre_head"} {
  set unit_pattern {^(g_lane\\?\[\d+\\?\]\.u_(?:update|output))/}
  set cluster_pattern {^spare_\d+_([a-z]+)$}
  set required {}
} elseif {$level eq "lre_top"} {
  set unit_pattern {^(u_collector|u_registers|u_crossing|u_distributor|u_context)/}
  set cluster_pattern {^spare_(?:hclk|clk)_\d+_([a-z]+)$}
  set required [dict create \
    u_collector [concat $gates flop_clk] \
    u_registers [concat $gates flop_hclk]]
} else {
  error "unknown level $level"
}

# ============================================================================
# Nearest point search
# ============================================================================

# Points go into square bins of 10 um, kept per set. A search widens ring by
# ring until no closer point can be left outside, and falls back to every
# point of the set once a ring would cover more bins than the set holds.
set bin_size 10.0

proc add_point {set x y} {
  global bins bin_lists bin_size
  set key "$set,[expr {int(floor($x / $bin_size))}],[expr {int(floor($y / $bin_size))}]"
  if {![info exists bins($key)]} { dict lappend bin_lists $set $key }
  lappend bins($key) $x $y
}

proc nearest {set x y} {
  global bins bin_lists bin_size
  set best Inf
  if {![dict exists $bin_lists $set]} { return $best }
  set keys [dict get $bin_lists $set]
  set column [expr {int(floor($x / $bin_size))}]
  set row [expr {int(floor($y / $bin_size))}]
  for {set ring 0} {8 * $ring < [llength $keys]} {incr ring} {
    for {set i -$ring} {$i <= $ring} {incr i} {
      set step [expr {abs($i) == $ring ? 1 : 2 * $ring}]
      for {set j -$ring} {$j <= $ring} {incr j $step} {
        set key "$set,[expr {$column + $i}],[expr {$row + $j}]"
        if {![info exists bins($key)]} continue
        foreach {px py} $bins($key) {
          set best [expr {min($best, hypot($px - $x, $py - $y))}]
        }
      }
    }
    if {$best <= $ring * $bin_size} { return $best }
  }
  foreach key $keys {
    foreach {px py} $bins($key) {
      set best [expr {min($best, hypot($px - $x, $py - $y))}]
    }
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ============================================================================
# Clock and scan chain tracing
# ============================================================================

# The driver of a net and the one input to step back through: the clock of
# a clock gate, or the only input of a buffer or inverter.
proc step_back {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [$driver isBlock]} { return [list "" ""] }
  if {[string match ICG* [[$driver getMaster] getName]]} {
    return [list $driver [[$driver findITerm CLK] getNet]]
  }

  # A lockup latch passes the chain on from its D input
  if {[string match DLL* [[$driver getMaster] getName]]} {
    return [list $driver [[$driver findITerm D] getNet]]
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
  }
  if {[llength $inputs] == 1} { return [list $driver [lindex $inputs 0]] }
  return [list $driver ""]
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} { return $port }
    set net [lindex [step_back $net] 1]
  }
  return ""
}

# Every flop met on the way back to the scan input gets the same chain, so
# each chain is walked once.
proc scan_chain {flop} {
  global chain_of
  set path {}
  set inst $flop
  set chain ""
  while {![info exists chain_of([$inst getName])]} {
    lappend path [$inst getName]
    set chain_of([$inst getName]) ""
    set net [[$inst findITerm SI] getNet]
    set inst ""
    for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
      set port [input_port $net]
      if {[regexp {^scan_in\[(\d+)\]$} $port -> chain]} break
      lassign [step_back $net] driver net
      if {$driver ne "" && [[$driver getMaster] isSequential] && [$driver findITerm SI] ne "NULL"} {
        set inst $driver
        break
      }
    }
    if {$inst eq ""} break
  }
  if {$inst ne ""} { set chain $chain_of([$inst getName]) }
  foreach name $path { set chain_of($name) $chain }
  return $chain
}

# ============================================================================
# Units
# ============================================================================

# A unit is its own cells, found by name. Buffers that placement repair
# added (leaf names such as wire12) drive wires that leave the unit and are
# left out. At the top, so is the transmit OR merge, whose gates lie along
# the spine next to their partitions.
set merge {}
set frontier {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [string match tx_* [[$iterm getMTerm] getName]]} {
      lappend frontier [$iterm getNet]
    }
  }
}
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isBlock] || [[$inst getMaster] isSequential]} continue
    if {[dict exists $merge [$inst getName]]} continue
    dict set merge [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
    }
  }
}

set unit_cells {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $cluster_pattern $name -> kind]} {
    lappend spares $inst
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $merge $name]} continue
  if {![regexp $unit_pattern $name -> unit]} continue
  if {[regexp {^[a-z_]+\d+$} [lindex [split $name /] end]]} continue
  set unit [string map {\\ {}} $unit]
  dict incr unit_cells $unit
  add_point unit:$unit {*}[centre $inst]
}
set units [lsort [dict keys $unit_cells]]

if {$level eq "lre_head"} {
  if {[llength $units] ni {4 8}} {
    error "found lanes [join $units {, }], not two or four of each kind"
  }
  foreach unit $units {
    dict set required $unit [concat $gates flop_clk]
  }
}
dict for {unit types} $required {
  if {$unit ni $units} { error "no cells of $unit" }
}
if {[llength $spares] == 0} {
  error "no spare cells in $database"
}

# ============================================================================
# Revision B use
# ============================================================================

set used {}
if {$used_file ne "" && [file exists $used_file]} {
  set file [open $used_file]
  foreach text [split [read $file] "\n"] {
    set text [string trim $text]
    if {$text ne "" && ![string match #* $text]} { dict set used [string map {\\ {}} $text] 1 }
  }
  close $file
  set used_known 1
} else {
  set used_known 0
}

# ============================================================================
# Map
# ============================================================================

set rows {}
set misses {}
set spare_by_name {}
foreach inst $spares {
  dict set spare_by_name [string map {\\ {}} [$inst getName]] $inst
}
foreach name [lsort -dictionary [dict keys $spare_by_name]] {
  set inst [dict get $spare_by_name $name]
  regexp $cluster_pattern $name -> kind
  set master [[$inst getMaster] getName]
  lassign [centre $inst] x y
  lassign [$inst getLocation] origin_x origin_y

  set best Inf
  set near ""
  foreach unit $units {
    set distance [nearest unit:$unit $x $y]
    if {$distance < $best} {
      set best $distance
      set near $unit
    }
  }

  set clock_net "\\-"
  set chain "\\-"
  set type $kind
  if {$kind eq "flop"} {
    set net [[$inst findITerm CLK] getNet]
    set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
    set chain [scan_chain $inst]
    if {$root eq ""} {
      lappend misses "$name has no clock"
      set clock_net none
    } else {
      set clock_net [$net getName]
      set type flop_$root
    }
    if {$chain eq ""} {
      lappend misses "$name is on no scan chain"
      set chain none
    }
  }
  if {![dict exists $type_names $type]} {
    lappend misses "$name is of no known spare type ($type)"
    dict set type_names $type $type
  }
  add_point type:$type $x $y

  if {!$used_known} {
    set use "not yet"
  } elseif {[dict exists $used $name]} {
    set use yes
  } else {
    set use no
  }
  lappend rows [list [dict get $type_names $type] $master $name [format %.3f [microns $origin_x]] \
    [format %.3f [microns $origin_y]] $near [format %.1f $best] $clock_net $chain $use]
  dict lappend by_type $type $name
}

dict for {name value} $used {
  if {![dict exists $spare_by_name $name]} {
    lappend misses "$used_file names $name, which is no spare cell of this database"
  }
}

# ============================================================================
# Reach
# ============================================================================

# A unit's reach for a type is the distance from its farthest cell to that
# cell's nearest spare of the type, centre to centre.
set reach {}
set types [lsort -unique [concat {*}[dict values $required]]]
foreach unit $units {
  foreach type $types {
    set farthest 0.0
    foreach key [dict get $bin_lists unit:$unit] {
      foreach {x y} $bins($key) {
        set farthest [expr {max($farthest, [nearest type:$type $x $y])}]
      }
    }
    dict set reach $unit $type $farthest
    if {[dict exists $required $unit] && $type in [dict get $required $unit] && $farthest > $spare_reach} {
      lappend misses [format "%s has no %s within %.0f um of every cell (farthest %.1f um)" \
        $unit [dict get $type_names $type] $spare_reach $farthest]
    }
  }
}

# ============================================================================
# Table
# ============================================================================

set header {Type Cell Instance {X (um)} {Y (um)} {Nearest unit} {Distance (um)} {Clock leaf net} {Scan chain} {Revision B}}
set widths [lmap title $header { string length $title }]
foreach row $rows {
  set widths [lmap width $widths text $row { expr {max($width, [string length $text])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
proc table_line {widths texts} {
  return [string trimright [join [lmap width $widths text $texts { format "%-*s" $width $text }] " "]]
}

set title "Spare Map: $level"
set out [open $out_file w]
puts $out ".. Generated by scripts/spare_map.tcl from $database. Do not edit."
puts $out ""
puts $out [string repeat = [string length $title]]
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out "This map is generated by ``scripts/spare_map.tcl`` from ``$database``."
if {$level eq "lre_head"} {
  puts $out "The eight partitions ``u_head0`` to ``u_head7`` share the one layout, so each"
  puts $out "row holds for all eight, with the partition's instance name in front of the"
  puts $out "cell name at the top."
}
if {$used_known} {
  puts $out "The revision B column is read from ``$used_file``."
} else {
  puts $out "No list of the cells that revision B uses was found, so that column reads \"not yet\"."
}
puts $out "Locations are the lower left corners of the cells. Distances run from the"
puts $out "spare's centre to the centre of the nearest cell of a unit."
puts $out ""
puts $out "The spare cells are listed below."
puts $out ""
puts $out $rule
puts $out [table_line $widths $header]
puts $out $rule
foreach row $rows {
  puts $out [table_line $widths $row]
}
puts $out $rule
close $out

# ============================================================================
# Summary
# ============================================================================

puts "Spare map of $level from $database"
puts "  written to $out_file, [llength $rows] rows"
puts [format "  rule: every cell of each unit with a rule has a spare of each of its types within %.0f um" $spare_reach]
puts "        (cell centre to spare centre), and every spare flop has a clock and a scan chain"
puts ""
puts [format "  %-18s %6s %6s %10s  %-20s %s" type count used reach_um unit result]
foreach {type text} $type_names {
  if {![dict exists $by_type $type]} {
    set count 0
    set names {}
  } else {
    set names [dict get $by_type $type]
    set count [llength $names]
  }
  set used_count "-"
  if {$used_known} {
    set used_count 0
    foreach name $names {
      if {[dict exists $used $name]} { incr used_count }
    }
  }
  set worst ""
  set worst_reach -1.0
  dict for {unit types} $required {
    if {$type ni $types} continue
    set value [dict get $reach $unit $type]
    if {$value > $worst_reach} {
      set worst_reach $value
      set worst $unit
    }
  }
  if {$worst eq ""} {
    set result "no rule"
    set figure "-"
  } else {
    set result [expr {$worst_reach <= $spare_reach ? "pass" : "MISS"}]
    set figure [format %.1f $worst_reach]
  }
  if {$count == 0 && $worst eq ""} continue
  puts [format "  %-18s %6d %6s %10s  %-20s %s" $text $count $used_count $figure $worst $result]
}
puts ""
set ruled [concat {*}[dict values $required]]
set types {}
foreach {type text} $type_names {
  if {$type in $ruled} { lappend types $type }
}
puts [format "  %-20s%s" "reach (um)" [join [lmap type $types { format %10s $type }] ""]]
foreach unit $units {
  set line [format "  %-20s" $unit]
  foreach type $types {
    set value [format %.1f [dict get $reach $unit $type]]
    if {![dict exists $required $unit] || $type ni [dict get $required $unit]} {
      set value "($value)"
    }
    append line [format %10s $value]
  }
  puts $line
}
puts "  A figure in parentheses has no rule."
puts ""

foreach miss $misses {
  puts "MISS  $miss"
}
if {[llength $misses]} {
  puts "FAIL  $level: [llength $misses] misses"
  exit 1
}
puts "PASS  $level: [llength $rows] spare cells"
