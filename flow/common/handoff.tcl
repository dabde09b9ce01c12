# ============================================================================
# handoff.tcl                Hand-off views of one level, one session
# ============================================================================

source flow/common/kit.tcl
source flow/common/checks.tcl

set level    $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_DATABASE)
set out      $::env(HANDOFF_OUT)
set step     $::env(HANDOFF_STEP)
file mkdir $out

# A corner session (ss, tt, ff) writes that corner's parasitics and timing
# view, and the slow one the abstract and netlists too. A mode session (func,
# shift) writes that mode's constraints at the slow corner.
if {$step in {func shift}} {
  set corner ss
} else {
  set corner $step
}

# ============================================================================
# Libraries of one corner
# ============================================================================

# One corner a session. With several corners loaded, the fast view gets the
# slow clock-to-output and hides hold misses at the next level.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

set kind [string toupper $corner]
foreach flavor $vt_flavors {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                            SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${kind}_nldm_$release
  }
}
foreach macro $kit_macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# The top times through the partitions' own hand-off views of this corner.
if {$level eq "lre_top"} {
  read_liberty $::env(HANDOFF_HEAD_VIEWS)/lre_head_$corner.lib
}

read_db $database
set ::clock_tree_built 1

# ============================================================================
# Constraints of one mode
# ============================================================================

if {$step in {func shift}} {
  read_spef $out/${level}_ss.spef
  read_sdc_strict constraints/${level}_$step.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${level}_$step.sdc
  exit
}

# ============================================================================
# Abstract and netlists
# ============================================================================

# Both are written ahead of extraction, which drops the router's patches.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  # The abstract blocks the whole bounding box on every occupied layer. The
  # top's outline is an L, so its obstructions are cut back to the outline's
  # rectangles and the notch stays free for the chip.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set vertices {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend vertices [list [$point getX] [$point getY]]
  }
  set heights [lsort -integer -unique [lmap vertex $vertices {lindex $vertex 1}]]
  set outline {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach start $vertices end [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
      lassign $start x1 y1
      lassign $end x2 y2
      if {$x1 == $x2 && min($y1, $y2) < $middle && $middle < max($y1, $y2)} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend outline [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value [list $left $bottom $right $top] {
        expr {double($value) / $dbu}
      }]]
    }
  }

  set die [$block getDieArea]
  set box [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $dbu}
  }]]
  set file [open $out/$level.lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set abstract {}
  set obstructions 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set obstructions 1
    }
    if {$obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]
        && [format "%.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2] eq $box} {
      lappend abstract {*}$outline
    } else {
      lappend abstract $line
    }
  }
  set file [open $out/$level.lef w]
  puts $file [join $abstract \n]
  close $file

  # fill and tap cells, which have no signal pin
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_physical.v
}

# ============================================================================
# Parasitics
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

# ============================================================================
# Timing view
# ============================================================================

# write_timing_model adds the port driving cell into every arc (about 25 ps
# on the clock), so the SDC's drivers are skipped here. Scan enable is left
# free so that the view keeps its shift arcs too.
foreach name {::set_driving_cell ::sta::set_driving_cell} {
  rename $name {}
  proc $name {args} {}
}
read_sdc_strict constraints/${level}_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
report_clock_latency -digits 1
