# ============================================================================
# eco_revb.tcl               Top level revision B from spare cells
# ============================================================================

set out $::env(TOP_OUT)
set_thread_count $::env(THREADS)
file mkdir $out

source flow/lre_top/libraries.tcl
source flow/common/spare_eco.tcl
read_db $::env(TOP_FINAL)
set block [ord::get_db_block]

set base_cells [eco_cell_places]
set base_wires [eco_wire_record]
eco_find_spares

# Registers by their RTL names, with the suffix that synthesis adds
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [lindex [split [eco_plain [$inst getName]] \$] 0]
  dict lappend registers $name $inst
}

proc register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco: no single register $name"
  }
  return [lindex [dict get $registers $name] 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  return [$bterm getNet]
}

# The clock gate whose output clocks a register
proc clock_gate_of {register} {
  set net [pin_net $register CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set inputs [eco_signal_pins $inst INPUT]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  error "eco: no clock gate ahead of [$register getName]"
}

proc nearest {candidates x y} {
  set best ""
  set best_distance Inf
  foreach net $candidates {
    foreach iterm [$net getITerms] {
      lassign [eco_centre [$iterm getInst]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# The net of a given function and polarity nearest to (x, y), or nothing
proc found {matches polarity x y} {
  set nets {}
  foreach match $matches {
    if {[lindex $match 1] == $polarity} { lappend nets [lindex $match 0] }
  }
  return [nearest $nets $x $y]
}

# ============================================================================
# Signals of the register block, found by function
# ============================================================================

# The patterns favour a CTRL access (write_pending, write_index 1, a read of
# word 1 with a word-sized transfer), so that each condition of the decode
# is both met and missed often enough to tell similar functions apart.
expr {srand(1201)}
set bias 0.88

set ctrl_enable [register u_registers/ctrl_enable]
set read_data_1 [register u_registers/hrdata\[1\]]

set write_pending [sig_biased 1 $bias]
sig_set [pin_net [register u_registers/write_pending] QN] [expr {~$write_pending}]
foreach bit {0 1 2 3} value {1 0 0 0} {
  set write_index($bit) [sig_biased $value $bias]
  sig_set [pin_net [register u_registers/write_index\[$bit\]] QN] [expr {~$write_index($bit)}]
}
set error_first [sig_biased 0 $bias]
sig_set [pin_net [register u_registers/error_first] QN] [expr {~$error_first}]

foreach {port value} {hsel 1 hready 1 htrans[1] 1 hwrite 0 hresetn 1 hsize[0] 0 hsize[1] 1 hsize[2] 0
                      haddr[0] 0 haddr[1] 0 haddr[2] 1 haddr[3] 0 haddr[4] 0 haddr[5] 0 haddr[6] 0
                      haddr[7] 0 haddr[8] 0 haddr[9] 0 haddr[10] 0 haddr[11] 0} {
  set port_sig($port) [sig_biased $value $bias]
  sig_set [port_net $port] $port_sig($port)
}
set hwdata_1 [sig_random]
sig_set [port_net hwdata\[1\]] $hwdata_1

set ctrl_write [expr {$write_pending & $write_index(0) & ~$write_index(1) & ~$write_index(2)
                      & ~$write_index(3) & $eco_mask}]
set word_offset $eco_mask
foreach bit {0 1 6 7 8 9 10 11} {
  set word_offset [expr {$word_offset & ~$port_sig(haddr\[$bit\])}]
}
set read_pending [expr {$port_sig(hsel) & $port_sig(hready) & $port_sig(htrans\[1\]) & ~$error_first
                        & ~$port_sig(hwrite) & ~$port_sig(hsize\[2\]) & $port_sig(hsize\[1\])
                        & ~$port_sig(hsize\[0\]) & $word_offset & $eco_mask}]
set read_live [expr {$read_pending & $port_sig(hresetn)}]
for {set index 0} {$index < 16} {incr index} {
  set select $read_live
  foreach bit {2 3 4 5} {
    if {($index >> ($bit - 2)) & 1} {
      set select [expr {$select & $port_sig(haddr\[$bit\])}]
    } else {
      set select [expr {$select & ~$port_sig(haddr\[$bit\]) & $eco_mask}]
    }
  }
  set read_index($index) $select
}

set ctrl_cone [sig_cone [$ctrl_enable findITerm D]]
set read_cone {}
foreach bit {0 1 2 3} {
  lappend read_cone {*}[sig_cone [[register u_registers/hrdata\[$bit\]] findITerm D]]
}
set read_cone [lsort -unique $read_cone]

lassign [eco_centre $ctrl_enable] ctrl_x ctrl_y
lassign [eco_centre $read_data_1] read_x read_y

# The RTL gates the write strobe with hresetn, which the reset of
# ctrl_enable makes redundant, so synthesis may keep the strobe either way.
# Both serve ctrl_ordered, whose next value is cleared while hresetn is low.
set ctrl_write_taken   [expr {$ctrl_write & $port_sig(hresetn)}]
set ctrl_write_matches [concat [sig_find $ctrl_cone $ctrl_write_taken] [sig_find $ctrl_cone $ctrl_write]]
set reset_matches      [sig_find $ctrl_cone $port_sig(hresetn)]
set write_net   [found $ctrl_write_matches 1 $ctrl_x $ctrl_y]
set write_n_net [found $ctrl_write_matches 0 $ctrl_x $ctrl_y]
set reset_net   [found $reset_matches 1 $ctrl_x $ctrl_y]
if {$write_net eq "" && $write_n_net eq ""} {
  error "eco: no net of the CTRL write strobe in the fan-in of ctrl_enable"
}
if {$reset_net eq ""} {
  set reset_net [eco_nearest_copy [port_net hresetn] $ctrl_x $ctrl_y]
}
set data_net [eco_nearest_copy [port_net hwdata\[1\]] $ctrl_x $ctrl_y]

# A read select: the live read of a set of words that holds CTRL (1), with
# no word above 3, so that haddr[3:2] alone picks CTRL out of it.
set select_net ""
set select_words {}
foreach net $read_cone {
  set value [sig_of $net]
  if {$value == 0 || ($value & ~$read_live & $eco_mask) != 0} continue
  set words {}
  foreach index [lsort -integer [array names read_index]] {
    set part [expr {$value & $read_index($index)}]
    if {$part == $read_index($index) && $part != 0} {
      lappend words $index
    } elseif {$part != 0} {
      set words error
      break
    }
  }
  if {$words eq "error" || 1 ni $words || [lindex [lsort -integer $words] end] > 3} continue
  if {$select_net eq "" || [llength $words] < [llength $select_words]} {
    set select_net $net
    set select_words $words
  }
}
if {$select_net eq ""} {
  error "eco: no read select of CTRL in the fan-in of hrdata"
}
set address_2_n [found [sig_find $read_cone [expr {~$port_sig(haddr\[2\]) & $eco_mask}]] 1 $read_x $read_y]
set base_read_1 [sig_of [pin_net $read_data_1 D]]

# ============================================================================
# Signals of the collector, found by function
# ============================================================================

# The request and pointer registers keep their RTL names, and their QN
# pins carry the inverted values. The strict grant needs the request of the
# partition at the pointer (out_rotated[0]), which the base arbiter
# computes for its offset.
foreach bit {0 1 2} {
  set pointer_sig($bit) [sig_random]
  sig_set [pin_net [register u_collector/out_pointer\[$bit\]] QN] [expr {~$pointer_sig($bit) & $eco_mask}]
}
set at_pointer 0
for {set head 0} {$head < 8} {incr head} {
  set request [sig_random]
  sig_set [pin_net [register u_collector/out_requests\[$head\]] QN] [expr {~$request & $eco_mask}]
  foreach bit {0 1 2} {
    if {($head >> $bit) & 1} {
      set request [expr {$request & $pointer_sig($bit)}]
    } else {
      set request [expr {$request & ~$pointer_sig($bit) & $eco_mask}]
    }
  }
  set at_pointer [expr {$at_pointer | $request}]
}
sig_clear

set grant_cone {}
dict for {name insts} $registers {
  if {![regexp {^u_collector/(tx_grant|out_pointer|store_pointer|burst_|settle)} $name]} continue
  foreach inst $insts {
    lappend grant_cone {*}[sig_cone [$inst findITerm D]]
  }
}
set grant_cone [lsort -unique $grant_cone]

# out_room enters the arbiter only through grant_out, so holding it low
# while ORDERED is set and the pointer's partition has no output stops the
# output grant and lets a store burst through, as the revision B RTL does.
set room_net [$block findNet u_collector/out_room]
if {$room_net eq "NULL"} {
  error "eco: no net u_collector/out_room"
}
set room_loads {}
foreach iterm [$room_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[string match u_collector/u_out_buffer/* [[$iterm getInst] getName]]} {
    error "eco: out_room is read inside the output buffer by [[$iterm getInst] getName]"
  }
  lappend room_loads $iterm
}
if {[llength $room_loads] == 0} {
  error "eco: out_room has no load"
}
lassign [eco_centre [[lindex $room_loads 0] getInst]] room_x room_y

set at_pointer_matches [sig_find $grant_cone $at_pointer]
set at_pointer_net [found $at_pointer_matches 1 $room_x $room_y]
set at_pointer_n_net [found $at_pointer_matches 0 $room_x $room_y]

# Synthesis need not form the request at the pointer as one net. It is then
# selected by one pointer bit from two nets that each equal it for one value
# of that bit, which takes one spare AO22.
proc sig_find_where {nets target region} {
  set found {}
  foreach net $nets {
    if {(([sig_of $net] ^ $target) & $region) == 0} { lappend found [list $net 1] }
  }
  return $found
}

set at_pointer_halves {}
if {$at_pointer_net eq "" && $at_pointer_n_net eq ""} {
  foreach bit {0 1 2} {
    set high_net [found [sig_find_where $grant_cone $at_pointer $pointer_sig($bit)] 1 $room_x $room_y]
    set low_net  [found [sig_find_where $grant_cone $at_pointer [expr {~$pointer_sig($bit) & $eco_mask}]] \
                    1 $room_x $room_y]
    if {$high_net ne "" && $low_net ne ""} {
      set at_pointer_halves [list $bit $high_net $low_net]
      break
    }
  }
  if {$at_pointer_halves eq ""} {
    error "eco: no net of the request at the output pointer in the collector"
  }
  set at_pointer_sources [lrange $at_pointer_halves 1 2]
} else {
  set at_pointer_sources [list [expr {$at_pointer_net ne "" ? $at_pointer_net : $at_pointer_n_net}]]
}
foreach source $at_pointer_sources {
  foreach net [sig_cone [eco_driver $source]] {
    if {$net eq $room_net} { error "eco: the request at the pointer depends on out_room" }
  }
}

# ============================================================================
# Change B: CTRL.ORDERED in the register block
# ============================================================================

# ctrl_ordered takes hwdata[1] on a CTRL write and clears on hresetn. Read
# data bit 1 takes the same next value on a read of CTRL.
set change ordered_grant
set ctrl_flop [eco_take $change flop $ctrl_x $ctrl_y hclk]
set ctrl_q_n  [pin_net $ctrl_flop QN]
set ctrl_q    [eco_gate $change inverter $ctrl_x $ctrl_y revb_ctrl_ordered [list A $ctrl_q_n]]
if {$write_net eq ""} {
  set write_net [eco_gate $change inverter $ctrl_x $ctrl_y revb_ctrl_write [list A $write_n_net]]
}
if {$write_n_net eq ""} {
  set write_n_net [eco_gate $change inverter $ctrl_x $ctrl_y revb_ctrl_write_n [list A $write_net]]
}
set ctrl_next [eco_gate $change mux $ctrl_x $ctrl_y revb_ctrl_next_1 \
  [list A1 $write_net A2 $data_net B1 $write_n_net B2 $ctrl_q]]
set ctrl_d [eco_gate $change mux $ctrl_x $ctrl_y revb_ctrl_ordered_next [list A1 $reset_net A2 $ctrl_next]]
eco_connect $ctrl_flop D $ctrl_d

set read_select $select_net
if {$select_words ne "1"} {
  if {$address_2_n eq ""} {
    set address_2_n [eco_gate $change inverter $read_x $read_y revb_haddr_2_n \
      [list A [eco_nearest_copy [port_net haddr\[2\]] $read_x $read_y]]]
  }
  set word_1 [eco_gate $change nor $read_x $read_y revb_read_word_1 \
    [list A [eco_nearest_copy [port_net haddr\[3\]] $read_x $read_y] B $address_2_n]]
  set read_select [eco_gate $change mux $read_x $read_y revb_read_ctrl [list A1 $select_net A2 $word_1]]
}
set read_old [pin_net $read_data_1 D]
set read_new [eco_gate $change mux $read_x $read_y revb_read_data_1 \
  [list A1 $read_select A2 $ctrl_next B1 $read_old B2 $read_old]]
eco_connect $read_data_1 D $read_new

# ============================================================================
# Change B: crossing to clk
# ============================================================================

# hold_ordered sits on an ungated hclk leaf and takes hold_load as its
# enable. ordered_copy takes the held value on refresh_capture, but can rise
# only while core_refreshed is clear, in the first refresh after a core
# reset. Its next value is
#   ordered_copy ? (hold_ordered | !refresh_capture)
#                : (refresh_capture & hold_ordered & !core_refreshed)
# The two terms are formed in the crossing from its own nets, and the copy
# is placed by the arbiter's out_room load, beside the grant logic it drives.
set hold_gate [clock_gate_of [register u_crossing/hold_enable]]
set copy_gate [clock_gate_of [lindex [dict values [dict filter $registers key u_crossing/shift_copy*]] 0 0]]
set hold_load [pin_net $hold_gate ENA]
set capture   [pin_net $copy_gate ENA]
set refreshed_n [pin_net [register u_crossing/core_refreshed] QN]

lassign [eco_centre $hold_gate] hold_x hold_y
set hold_flop   [eco_take $change flop $hold_x $hold_y hclk]
set hold_q_n    [pin_net $hold_flop QN]
set hold_q      [eco_gate $change inverter $hold_x $hold_y revb_hold_ordered [list A $hold_q_n]]
set hold_load_n [eco_gate $change inverter $hold_x $hold_y revb_hold_load_n [list A $hold_load]]
set hold_d      [eco_gate $change mux $hold_x $hold_y revb_hold_ordered_next \
  [list A1 $hold_load A2 $ctrl_q B1 $hold_load_n B2 $hold_q]]
eco_connect $hold_flop D $hold_d

# keep = hold_ordered | !refresh_capture, the NAND2 of refresh_capture and
# the hold flop's QN; rise_n = !(refresh_capture & hold_ordered &
# !core_refreshed), a NAND2 of refresh_capture and an AO22 used as an AND2.
lassign [eco_centre $copy_gate] capture_x capture_y
set keep   [eco_gate $change nand $capture_x $capture_y revb_ordered_keep [list A $capture B $hold_q_n]]
set fresh  [eco_gate $change mux $capture_x $capture_y revb_ordered_fresh [list A1 $hold_q A2 $refreshed_n]]
set rise_n [eco_gate $change nand $capture_x $capture_y revb_ordered_rise_n [list A $capture B $fresh]]

# Both terms run about 160 um up the column to the copy's mux. Driven
# straight by a spare x1 gate, such a wire is over the 320 ps slew limit at
# SS, so spare inverters half way repeat them, each part of the wire being
# about 80 um: two on keep, which the mux takes as it is, and one on rise_n,
# which the mux takes inverted.
set middle_x [expr {($capture_x + $room_x) / 2}]
set middle_y [expr {($capture_y + $room_y) / 2}]
set keep_middle_n [eco_gate $change inverter $middle_x $middle_y revb_ordered_keep_middle_n [list A $keep]]
set keep_far      [eco_gate $change inverter $middle_x $middle_y revb_ordered_keep_far [list A $keep_middle_n]]
set rise_far      [eco_gate $change inverter $middle_x $middle_y revb_ordered_rise_far [list A $rise_n]]

set copy_flop [eco_take $change flop $room_x $room_y clk]
set copy_q_n  [pin_net $copy_flop QN]
set ordered   [eco_gate $change inverter $room_x $room_y revb_ordered_copy [list A $copy_q_n]]
set copy_d    [eco_gate $change mux $room_x $room_y revb_ordered_copy_next \
  [list A1 $ordered A2 $keep_far B1 $copy_q_n B2 $rise_far]]
eco_connect $copy_flop D $copy_d

# ============================================================================
# Change B: strict ascending grant
# ============================================================================

# The arbiter reads out_room & (!ordered_copy | out_rotated[0]). With the
# request at the pointer present, the base arbiter's offset is zero and it
# grants the pointer's partition, so only the missing request needs a gate.
if {$at_pointer_halves ne ""} {
  lassign $at_pointer_halves select_bit high_net low_net
  set select_n [pin_net [register u_collector/out_pointer\[$select_bit\]] QN]
  set select   [found [sig_find $grant_cone $pointer_sig($select_bit)] 1 $room_x $room_y]
  if {$select eq ""} {
    set select [eco_gate $change inverter $room_x $room_y revb_out_pointer_$select_bit [list A $select_n]]
  }
  set at_pointer_net [eco_gate $change mux $room_x $room_y revb_out_rotated_0 \
    [list A1 $select A2 $high_net B1 $select_n B2 $low_net]]
} elseif {$at_pointer_net eq ""} {
  set at_pointer_net [eco_gate $change inverter $room_x $room_y revb_out_rotated_0 [list A $at_pointer_n_net]]
}
set room_gated [eco_gate $change mux $room_x $room_y revb_out_room_ordered \
  [list A1 $room_net A2 $copy_q_n B1 $room_net B2 $at_pointer_net]]
foreach iterm $room_loads {
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $room_gated
}

# ============================================================================
# Functional checks on signatures
# ============================================================================

# The register block and the crossing must compute the next values of the
# revision B RTL, and the arbiter must see out_room unchanged
# with ordered_copy clear and gated by the pointer's request with it set.
set checks {}
proc check {name passed} {
  global checks
  lappend checks [list $name [expr {$passed ? "pass" : "FAIL"}]]
}

# refresh_capture and hold_load are rare in random patterns of the base
# registers (refresh_capture was 1 in 11 of 1,024 on the clock tree stage's
# database), so both get patterns of their own here, and every combination
# of the inputs of the held value and the core copy is tried.
sig_clear
sig_set $capture [sig_random]
sig_set $hold_load [sig_random]
set ctrl_q_sig [expr {~[sig_of $ctrl_q_n] & $eco_mask}]
set next_1 [expr {($ctrl_write & $hwdata_1) | (~$ctrl_write & $ctrl_q_sig)}]
check "ctrl_ordered next value" [expr {[sig_of $ctrl_d] == ($port_sig(hresetn) & $next_1)}]
check "hrdata\[1\] next value" \
  [expr {[sig_of $read_new] == ($base_read_1 | ($read_index(1) & $next_1))}]
set hold_sig [sig_of $hold_load]
set hold_q_sig [expr {~[sig_of [pin_net $hold_flop QN]] & $eco_mask}]
check "hold_ordered next value" \
  [expr {[sig_of $hold_d] == (($hold_sig & $ctrl_q_sig) | (~$hold_sig & $hold_q_sig & $eco_mask))}]
set capture_sig [sig_of $capture]
set copy_q_sig [expr {~[sig_of $copy_q_n] & $eco_mask}]
set unrefreshed_sig [sig_of $refreshed_n]
check "ordered_copy next value" \
  [expr {[sig_of $copy_d] == (($capture_sig & $hold_q_sig & ($copy_q_sig | $unrefreshed_sig))
                              | (~$capture_sig & $copy_q_sig & $eco_mask))}]

foreach {label ordered_sig expected} [list "clear" 0 [sig_of $room_net] \
                                           "set" $eco_mask [expr {[sig_of $room_net] & $at_pointer}]] {
  sig_set $copy_q_n [expr {~$ordered_sig & $eco_mask}]
  sig_clear
  set same 1
  foreach iterm $room_loads {
    if {[sig_of [$iterm getNet]] != $expected} { set same 0 }
  }
  check "arbiter room with ORDERED $label" $same
}

foreach entry $checks {
  puts [format "eco: check %-58s %s" {*}$entry]
}
if {[lsearch -index 1 $checks FAIL] >= 0} {
  error "eco: a functional check failed before routing"
}

# ============================================================================
# Findings
# ============================================================================

set file [open $out/eco_changes.rpt w]
puts $file "Base database: [file normalize $::env(TOP_FINAL)]"
puts $file "\nSignals found"
foreach {label net} [list "CTRL write" $write_net "CTRL write, inverted" $write_n_net \
                          "hresetn" $reset_net "hwdata\[1\]" $data_net \
                          "read select, words $select_words" $select_net \
                          "hold_load" $hold_load "refresh_capture" $capture \
                          "core_refreshed, inverted" $refreshed_n \
                          "out_room" $room_net "request at the pointer" $at_pointer_net] {
  puts $file [format "  %-28s %s" $label [$net getName]]
}
puts $file [format "  %-28s %s" "arbiter loads of out_room" \
  [lmap iterm $room_loads { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
puts $file "\nFunctional checks on [sig_ones $eco_mask] patterns"
foreach entry $checks {
  puts $file [format "  %-58s %s" {*}$entry]
}
close $file

# ============================================================================
# Route, check and write
# ============================================================================

# The changed nets are routed in a session that holds every other net, on
# the routing stage's layers, and the result is checked against the base
# and written out as lre_top.odb, .def and .v with eco_revb.rpt.
eco_route $out lre_top $base_cells $base_wires [list $::env(HEAD_LEF)] M2-M7 M5-M7
