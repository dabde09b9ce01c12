# ============================================================================
# channels.tcl               Routing in the channels between partitions
# ============================================================================

# The 12 um channels between two partitions of one row hold no rows (the
# floorplan keeps cells out of them), so a net that runs up such a channel
# from the bottom margin to the spine cannot be buffered on its way. On M3,
# which the global router takes first for a vertical run, the 190 um of a
# channel come to about 7 kohm, and such a scan link reads about 700 ps of
# slew once extracted, against the 320 ps limit. Every layer below M7 is
# therefore closed in the channels by routing obstructions, and a run
# across a row of partitions goes on M7 (12.5 ohm/um), in the channel or
# over a partition. No pin stands in a channel: the partitions' pins face
# the spine.
#
# The channels are found from the placed partitions: two partitions of one
# row with a gap of at most 20 um between them. The partition's abstract
# leaves 1.08 um at its side edges free of obstruction, where the router
# would run the same links on M3, so the closed area reaches 1.2 um into
# each partition. A global routing capacity adjustment would not do: the
# global routing cells that straddle the channel's edge keep their tracks
# in that strip. Obstructions close the exact area for both routers. The
# area stops 3 um short of the partitions' ends, so that the bottom margin
# and the spine, where cells stand, stay open.
#
# The obstructions exist only while a stage routes: each stage closes the
# channels before its global route and opens them before it writes a
# database, so no database or GDS carries them.

proc partition_channels {block} {
  set dbu [$block getDbUnitsPerMicron]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lre_head"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  if {[dict size $rows] != 2} {
    error "channels: expected partitions in two rows, found [dict size $rows]"
  }
  set channels {}
  dict for {y boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lassign [lindex $boxes [expr {$index - 1}]] -> left_x_max low_y high_y
      lassign [lindex $boxes $index] right_x_min
      set gap [expr {double($right_x_min - $left_x_max) / $dbu}]
      if {$gap > 0 && $gap <= 20.0} {
        lappend channels [list [expr {double($left_x_max) / $dbu - 1.2}] [expr {double($low_y) / $dbu + 3.0}] \
                               [expr {double($right_x_min) / $dbu + 1.2}] [expr {double($high_y) / $dbu - 3.0}]]
      }
    }
  }
  return $channels
}

set ::channel_obstructions {}

proc close_channel_layers {block} {
  set channels [partition_channels $block]
  if {[llength $channels] != 5} {
    error "channels: expected 5 channels between partitions, found [llength $channels]"
  }
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  foreach channel $channels {
    lassign [lmap value $channel { expr {round($value * $dbu)} }] x1 y1 x2 y2
    foreach name {M2 M3 M4 M5 M6} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} { error "channels: no layer $name" }
      lappend ::channel_obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
    puts "channels: M2 to M6 closed in [lmap value $channel { format %.3f $value }]"
  }
}

proc open_channel_layers {} {
  foreach obstruction $::channel_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::channel_obstructions {}
}

# Nets whose pins lie on both sides of a closed channel's height and whose
# pins' x range meets the channel. A repair round routes them again, so
# that a run left in a channel by an earlier route moves to M7.
proc channel_crossing_nets {block} {
  set crossing [dict create]
  set dbu [$block getDbUnitsPerMicron]
  set channels [partition_channels $block]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set xs {}
    set ys {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]
    foreach channel $channels {
      lassign [lmap value $channel { expr {round($value * $dbu)} }] x1 y1 x2 y2
      if {$low_y <= $y1 && $high_y >= $y2 && $low_x <= $x2 && $high_x >= $x1} {
        dict set crossing [$net getName] $net
        break
      }
    }
  }
  return $crossing
}
