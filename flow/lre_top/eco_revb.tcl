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
set dbu   [$block getDbUnitsPerMicron]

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

set ctrl_enable  [register u_registers/ctrl_enable]
set read_data_0  [register u_registers/hrdata\[0\]]
set read_data_1  [register u_registers/hrdata\[1\]]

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

set ctrl_write_matches [sig_find $ctrl_cone $ctrl_write]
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

# ============================================================================
# Base functions for the checks
# ============================================================================

set pointers {}
foreach bit {0 1 2} {
  lappend pointers [register u_collector/out_pointer\[$bit\]]
}

# Registers whose next state depends on the round-robin pointer
proc reached_registers {iterm} {
  set seen {}
  set reached {}
  set front [list [$iterm getInst]]
  while {[llength $front]} {
    set front [lassign $front inst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      dict set reached [$inst getName] $inst
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach output [eco_signal_pins $inst OUTPUT] {
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend front [$load getInst] }
      }
    }
  }
  return $reached
}

set grant_registers {}
foreach pointer $pointers {
  foreach load [[pin_net $pointer QN] getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
    set grant_registers [dict merge $grant_registers [reached_registers $load]]
  }
}

# A grant needs an idle collector and an empty output buffer (equal write
# and read counts), which random patterns seldom give, so these registers
# are mostly left clear.
foreach name [dict keys $registers] {
  if {[regexp {^u_collector/(burst_open|settle|u_out_buffer/(out_held|write_count|read_count))} $name]} {
    set inst [lindex [dict get $registers $name] 0]
    foreach output [eco_signal_pins $inst OUTPUT] {
      set value [sig_biased 0 0.9]
      if {[[$output getMTerm] getName] eq "QN"} { set value [expr {~$value}] }
      if {[$output getNet] ne "NULL"} { sig_set [$output getNet] $value }
    }
  }
}

set base_next {}
dict for {name inst} $grant_registers {
  dict set base_next $name [sig_of [pin_net $inst D]]
}
set base_read_1 [sig_of [pin_net $read_data_1 D]]

# The collector's reset is the net that clears the pointer and tx_grant
# registers and depends on no collector register: its signature stays when
# those are drawn again. Of such nets it is the one with the fewest ones,
# since the reset synchronizer's own stages cover the same registers. The output grant, live out of reset, is the OR of the
# output bits of tx_grant (CTRL and grant encodings of the package).
set package_file [open rtl/lre_pkg.sv]
set package [read $package_file]
close $package_file
if {![regexp {localparam\s+int\s+TX_OUT\s*=\s*(\d+)} $package -> tx_out]} {
  error "eco: TX_OUT not found in lre_pkg.sv"
}

set grant_live 0
set grant_cone {}
dict for {name inst} $grant_registers {
  lappend grant_cone {*}[sig_cone [$inst findITerm D]]
  if {[regexp {^u_collector/tx_grant\[(\d+)\]} [eco_plain $name] -> index] && $index % 2 == $tx_out} {
    set grant_live [expr {$grant_live | [dict get $base_next $name]}]
  }
}
set grant_cone [lsort -unique $grant_cone]
if {[sig_ones $grant_live] < 32} {
  error "eco: only [sig_ones $grant_live] patterns with an output grant"
}

set collector_leaves {}
foreach name [dict keys $registers] {
  if {[string match u_collector/* $name]} {
    foreach output [eco_signal_pins [lindex [dict get $registers $name] 0] OUTPUT] {
      if {[$output getNet] ne "NULL"} { lappend collector_leaves [$output getNet] }
    }
  }
}
set first_values {}
foreach net $grant_cone {
  dict set first_values [$net getName] [sig_of $net]
}
set saved_leaves {}
foreach pointer $pointers {
  set net [pin_net $pointer QN]
  dict set saved_leaves [$net getName] [list $net [sig_of $net]]
  sig_set $net [sig_random]
}
sig_clear
set pointer_free {}
foreach net $grant_cone {
  if {[sig_of $net] == [dict get $first_values [$net getName]]} { dict set pointer_free [$net getName] 1 }
}
foreach net $collector_leaves {
  if {![dict exists $saved_leaves [$net getName]]} {
    dict set saved_leaves [$net getName] [list $net [sig_of $net]]
  }
  sig_set $net [sig_random]
}
sig_clear
set grant_reset ""
set grant_reset_ones Inf
foreach net $grant_cone {
  set value [dict get $first_values [$net getName]]
  if {[sig_of $net] != $value || $value == $eco_mask} continue
  set covers 1
  dict for {name inst} $grant_registers {
    if {[regexp {^u_collector/(out_pointer|tx_grant)\[} [eco_plain $name]]
        && [dict get $base_next $name] & ~$value} {
      set covers 0
    }
  }
  if {$covers && [sig_ones $value] < $grant_reset_ones} {
    set grant_reset $net
    set grant_reset_ones [sig_ones $value]
  }
}
dict for {name entry} $saved_leaves {
  sig_set {*}$entry
}
sig_clear
if {$grant_reset eq ""} {
  error "eco: no reset of the grant registers found"
}
set reset_sig [sig_of $grant_reset]

set grant_net ""
set grant_polarity 1
lassign [eco_centre [lindex $pointers 0]] x y
foreach polarity {1 0} {
  set matches {}
  foreach net $grant_cone {
    if {![dict exists $pointer_free [$net getName]]} continue
    set value [expr {$polarity ? [sig_of $net] : ~[sig_of $net] & $eco_mask}]
    if {($value & $reset_sig) == $grant_live} { lappend matches $net }
  }
  if {[llength $matches]} {
    set grant_net [nearest $matches $x $y]
    set grant_polarity $polarity
    break
  }
}

# Biased patterns hold the buffer counts mostly equal, so a net that checks
# only some of their bits can pass for the grant. The candidates must also
# match on fresh patterns with other biases.
set grant_matches [lmap net $matches { list $net $grant_polarity }]
set saved_leaves {}
foreach net $collector_leaves {
  dict set saved_leaves [$net getName] [list $net [sig_of $net]]
}
foreach probability {0.5 0.3 0.7 0.5 0.2 0.8} {
  foreach net $collector_leaves {
    sig_set $net [sig_random [expr {rand() < 0.5 ? $probability : 1.0 - $probability}]]
  }
  sig_clear
  set live 0
  dict for {name inst} $grant_registers {
    if {[regexp {^u_collector/tx_grant\[(\d+)\]} [eco_plain $name] -> index] && $index % 2 == $tx_out} {
      set live [expr {$live | [sig_of [pin_net $inst D]]}]
    }
  }
  set reset_now [sig_of $grant_reset]
  set grant_matches [lmap match $grant_matches {
    lassign $match net polarity
    set value [expr {$polarity ? [sig_of $net] : ~[sig_of $net] & $eco_mask}]
    expr {($value & $reset_now) == $live ? $match : [continue]}
  }]
}
dict for {name entry} $saved_leaves {
  sig_set {*}$entry
}
sig_clear
set grant_net [nearest [lmap match $grant_matches { lindex $match 0 }] $x $y]
if {$grant_net eq ""} {
  error "eco: no net of the output grant found"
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
# enable, ordered_copy takes the held value on refresh_capture. The copy is
# placed by the collector, where its value is used on every grant.
set hold_gate [clock_gate_of [register u_crossing/hold_enable]]
set copy_gate [clock_gate_of [lindex [dict values [dict filter $registers key u_crossing/shift_copy*]] 0 0]]
set hold_load [pin_net $hold_gate ENA]
set capture   [pin_net $copy_gate ENA]

lassign [eco_centre $hold_gate] hold_x hold_y
set hold_flop   [eco_take $change flop $hold_x $hold_y hclk]
set hold_q      [eco_gate $change inverter $hold_x $hold_y revb_hold_ordered [list A [pin_net $hold_flop QN]]]
set hold_load_n [eco_gate $change inverter $hold_x $hold_y revb_hold_load_n [list A $hold_load]]
set hold_d      [eco_gate $change mux $hold_x $hold_y revb_hold_ordered_next \
  [list A1 $hold_load A2 $ctrl_q B1 $hold_load_n B2 $hold_q]]
eco_connect $hold_flop D $hold_d

set sum_x 0
set sum_y 0
foreach pointer $pointers {
  lassign [eco_centre $pointer] x y
  incr sum_x $x
  incr sum_y $y
}
set grant_x [expr {$sum_x / [llength $pointers]}]
set grant_y [expr {$sum_y / [llength $pointers]}]

set copy_flop  [eco_take $change flop $grant_x $grant_y clk]
set ordered    [eco_gate $change inverter $grant_x $grant_y revb_ordered_copy [list A [pin_net $copy_flop QN]]]
set capture_n  [eco_gate $change inverter $grant_x $grant_y revb_refresh_capture_n [list A $capture]]
set copy_d     [eco_gate $change mux $grant_x $grant_y revb_ordered_copy_next \
  [list A1 $capture A2 $hold_q B1 $capture_n B2 $ordered]]
eco_connect $copy_flop D $copy_d

# ============================================================================
# Change B: forced start of the output grant
# ============================================================================

# out_start = out_pointer unless ordered, in which case it is 0. Every load
# of a pointer bit but the scan chain, through its buffers and inverters,
# moves to the forced start of its polarity. A repeater whose loads all
# move is moved whole. The pointer's own hold path is among the loads, and
# synthesis may share it with the start path in one gate (P ^ (grant & X)),
# so the hold is put back at the register: while ORDERED is set and no
# output is granted out of reset, the bit takes its own value.
proc split_loads {net polarity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend loads [list [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "move"}] $iterm $polarity]
      continue
    }
    if {[regexp {^(BUF|HB|INV)} [$master getName]] && [llength [eco_signal_pins $inst INPUT]] == 1} {
      set inner [expr {[string match INV* [$master getName]] ? !$polarity : $polarity}]
      set below [split_loads [[eco_output $inst] getNet] $inner]
      if {[lsearch -index 0 $below scan] < 0} {
        lappend loads [list move $iterm $polarity]
      } else {
        lappend loads {*}$below
      }
      continue
    }
    lappend loads [list move $iterm $polarity]
  }
  return $loads
}

set copy_q_n [pin_net $copy_flop QN]
if {$grant_polarity} {
  set hold_open [eco_gate $change nor $grant_x $grant_y revb_ordered_idle [list A $copy_q_n B $grant_net]]
} else {
  set hold_open [eco_gate $change mux $grant_x $grant_y revb_ordered_idle [list A1 $ordered A2 $grant_net]]
}
set hold_own [eco_gate $change mux $grant_x $grant_y revb_ordered_hold [list A1 $hold_open A2 $grant_reset]]

set moved_loads 0
foreach pointer $pointers bit {0 1 2} {
  lassign [eco_centre $pointer] x y
  set loads [split_loads [pin_net $pointer QN] 0]
  set pointer_q [eco_gate $change inverter $x $y revb_out_pointer_$bit [list A [pin_net $pointer QN]]]
  set start_n [eco_gate $change nand $x $y revb_out_start_n_$bit [list A $pointer_q B $copy_q_n]]
  set start ""
  foreach load $loads {
    lassign $load action iterm polarity
    if {$action ne "move"} continue
    if {$polarity == 1 && $start eq ""} {
      set start [eco_gate $change inverter $x $y revb_out_start_$bit [list A $start_n]]
    }
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] [expr {$polarity ? $start : $start_n}]
    incr moved_loads
  }
  set next_old [pin_net $pointer D]
  set next_new [eco_gate $change mux $x $y revb_out_pointer_next_$bit \
    [list A1 $hold_own A2 $pointer_q B1 $next_old B2 $next_old]]
  eco_connect $pointer D $next_new
}

# ============================================================================
# Functional checks on signatures
# ============================================================================

# With ORDERED clear every grant register must compute as before. With it
# set, no grant register may depend on the pointer but through its own
# hold path. The register block and the crossing must compute the next
# values of the revision B RTL.
set checks {}
proc check {name passed} {
  global checks
  lappend checks [list $name [expr {$passed ? "pass" : "FAIL"}]]
}

sig_set $copy_q_n $eco_mask
sig_clear
set same 1
dict for {name inst} $grant_registers {
  if {[sig_of [pin_net $inst D]] != [dict get $base_next $name]} { set same 0 }
}
check "grant registers unchanged with ORDERED clear ([dict size $grant_registers])" $same

sig_set $copy_q_n 0
sig_clear
set first {}
dict for {name inst} $grant_registers {
  dict set first $name [sig_of [pin_net $inst D]]
}
set pointer_first {}
set pointer_second {}
foreach pointer $pointers {
  set net [pin_net $pointer QN]
  dict set pointer_first [$pointer getName] [sig_of $net]
  set value [sig_random]
  dict set pointer_second [$pointer getName] $value
  sig_set $net $value
}
sig_clear
set free 1
set holding 1
set no_grant [expr {$reset_sig & ~$grant_live & $eco_mask}]
dict for {name inst} $grant_registers {
  set change_mask [expr {[dict get $first $name] ^ [sig_of [pin_net $inst D]]}]
  if {[dict exists $pointer_first $name]} {
    set own [expr {[dict get $pointer_first $name] ^ [dict get $pointer_second $name]}]
    if {$change_mask != ($own & $no_grant)} { set holding 0 }
  } elseif {$change_mask} {
    set free 0
  }
}
check "grant registers free of the pointer with ORDERED set" $free
check "pointer bits hold without a grant with ORDERED set" $holding

sig_clear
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
check "ordered_copy next value" \
  [expr {[sig_of $copy_d] == (($capture_sig & $hold_q_sig) | (~$capture_sig & $copy_q_sig & $eco_mask))}]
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
                          "collector reset" $grant_reset \
                          "output grant[expr {$grant_polarity ? "" : ", inverted"}]" $grant_net] {
  puts $file [format "  %-28s %s" $label [$net getName]]
}
puts $file [format "  %-28s %d" "grant loads moved" $moved_loads]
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
