# ============================================================================
# flat_timing.tcl            Flat timing of lre_top with its partitions
# ============================================================================

# Exit status 1 is a negative slack. Status 2 is a run that could not judge
# the design (a missing file, a link or parasitics fault, an unread report),
# so that such a run never passes.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc stop {message} {
  error "flat timing: $message"
}

set top_dir     [setting FLAT_TOP_DIR  build/signoff/lre_top]
set head_dir    [setting FLAT_HEAD_DIR build/signoff/lre_head]
set corner      [setting FLAT_CORNER   SS]
set mode        [setting FLAT_MODE     func]
set report_dir  [setting FLAT_REPORTS  build/checks/flat_timing/$mode/$corner]
set top_sdc     [setting FLAT_SDC      constraints/lre_top_$mode.sdc]
set top_wires   [setting FLAT_TOP_WIRES spef]
set head_copies {u_head0 u_head1 u_head2 u_head3 u_head4 u_head5 u_head6 u_head7}

# sta takes its threads from the command line, openroad from this command.
if {[info commands set_thread_count] ne ""} { set_thread_count [setting THREADS 4] }

if {[catch {

# ============================================================================
# Inputs
# ============================================================================

if {$corner ni {SS FF}} { stop "corner '$corner' is neither SS nor FF" }
if {$mode ni {func shift}} { stop "mode '$mode' is neither func nor shift" }
if {$top_wires ni {spef none}} { stop "FLAT_TOP_WIRES '$top_wires' is neither spef nor none" }

set top_netlist  $top_dir/layout/final.v
set head_netlist $head_dir/layout/final.v
set top_spef     $top_dir/parasitics/$corner.spef
set head_spef    $head_dir/parasitics/$corner.spef
set inputs [list $top_netlist $head_netlist $head_spef $top_sdc]
if {$top_wires eq "spef"} { lappend inputs $top_spef }
foreach file $inputs {
  if {![file readable $file]} { stop "cannot read $file" }
}
file mkdir $report_dir

# ============================================================================
# Libraries
# ============================================================================

set ::env(ASAP7_USE_VT) "LVT RVT SLVT"
set ::env(KIT_MACROS)   fakeram_256x64
source flow/common/kit.tcl

# The kit's known Liberty warnings (STA-1212, and STA-1111 between the FF and
# SS releases) repeat on every read.
suppress_msg 1212 1111

# The ICG views condition their clock arc on the enables, so a gate whose
# enable is held at 1 passes no rising edge and its registers go untimed.
# The sequential views are read from a copy without those conditions, as
# sign-off does.
set liberty_dir $report_dir/liberty
file mkdir $liberty_dir
foreach flavor $vt_flavors {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_$release
  }
  set original $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  set channel [open $original]
  set text [read $channel]
  close $channel
  set conditions [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
  if {$conditions == 0} { stop "no conditional ICG arc found in $original" }
  set copy $liberty_dir/[file tail $original]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# ============================================================================
# Netlists
# ============================================================================

# The partition's own netlist takes the place of its abstract, so no view of
# lre_head is read.
read_verilog $top_netlist
read_verilog $head_netlist
link_design lre_top

set missing {}
foreach instance [sta::network_leaf_instances] {
  if {[[$instance cell] liberty_cell] eq "NULL"} { lappend missing [sta::get_full_name $instance] }
}
if {[llength $missing]} {
  stop "[llength $missing] cells have no Liberty view, first [lrange $missing 0 4]"
}
foreach copy $head_copies {
  set instance [sta::find_instance $copy]
  if {$instance eq "NULL"} { stop "$copy is not in the netlist" }
  if {[$instance is_leaf]} { stop "$copy is a leaf cell, not the partition netlist" }
}

set cells [sta::network_leaf_instance_count]
puts "flat timing: $cells leaf cells, corner $corner, mode $mode"

# ============================================================================
# Parasitics
# ============================================================================

# The top is read first. A partition's boundary nets then join the top's
# networks at the partition pins, where the reader merges them.
proc read_parasitics {file args} {
  global report_dir
  set log $report_dir/spef_[expr {[llength $args] ? [lindex $args end] : "lre_top"}].log
  sta::redirect_file_begin $log
  set failed [catch { read_spef {*}$args $file } message]
  sta::redirect_file_end
  if {$failed} { stop "reading $file: $message" }
  set channel [open $log]
  set warnings [regexp -all -line {^Warning} [read $channel]]
  close $channel
  if {$warnings} { stop "$warnings warnings reading $file, see $log" }
}

if {$top_wires eq "spef"} {
  read_parasitics $top_spef
} else {
  puts "flat timing: DEVELOPMENT RUN, the top's wires have no parasitics"
}
foreach copy $head_copies {
  read_parasitics $head_spef -path $copy
}

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the mean clock arrival at the top's own registers,
# as in the top's sign-off, where each partition is an abstract. The SDC
# sources the helper that measures it, so its register list is filtered
# again after every source.
proc keep_top_registers {args} {
  if {[info procs ::clock_arrival::latencies] eq ""} return
  if {[string match *every_latency* [info body ::clock_arrival::latencies]]} return
  if {[info procs ::clock_arrival::every_latency] ne ""} { rename ::clock_arrival::every_latency {} }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        if {![string match u_head* [sta::get_full_name $pin]]} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
}
trace add execution source leave keep_top_registers

set ::clock_tree_built 1
source $top_sdc

foreach clock [all_clocks] { set_propagated_clock $clock }

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own delays are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Annotation
# ============================================================================

sta::redirect_file_begin $report_dir/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set channel [open $report_dir/annotation.rpt]
set annotation [read $channel]
close $channel

# A driver with no load (an unused spare, a clock tree's dummy load) needs no
# parasitics, so only drivers with a load are counted.
proc has_load {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { set found 1; break }
  }
  $edges finish
  return $found
}

set section none
set bare {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section bare; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { stop "cannot find driver $name of $report_dir/annotation.rpt" }
  if {[has_load $pin]} { lappend $section $name }
}
if {$section ne "partial"} { stop "cannot read $report_dir/annotation.rpt" }
set inside_bare [llength [lsearch -all -glob $bare u_head*]]
puts "flat timing: [llength $bare] loaded drivers without parasitics ($inside_bare in partitions),\
  [llength $partial] partly annotated"
if {$top_wires eq "spef" && [llength $bare] + [llength $partial] > 0 || $inside_bare > 0} {
  stop "drivers lack parasitics, see $report_dir/annotation.rpt"
}

check_setup -no_clock > $report_dir/unclocked.rpt
set channel [open $report_dir/unclocked.rpt]
set unclocked [string trim [read $channel]]
close $channel
if {$unclocked ne ""} { stop "registers without a clock, see $report_dir/unclocked.rpt" }

# ============================================================================
# Slack
# ============================================================================

proc in_ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Worst slack of the ends that pass the filter, or nothing when none does.
proc worst_end {ends {filter {}}} {
  set worst {}
  foreach end $ends {
    if {$filter ne "" && ![{*}$filter $end]} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

set figures {}
foreach {side check} {max setup min hold} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { stop "no $check paths were timed" }
  dict set figures flat_${check}_ps [format %.1f $slack]
  report_checks -path_delay $side -group_path_count 10 -format end > $report_dir/${check}_ends.rpt
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    > $report_dir/${check}_worst.rpt
}

# ---------------------------------------------------------------- across the boundary
# Paths through a data pin of a partition, so the top's spine registers and
# the partitions' port registers, in both directions.
set boundary {}
foreach copy $head_copies {
  foreach pin [get_pins $copy/*] {
    if {[get_full_name $pin] ne "$copy/clk"} { lappend boundary $pin }
  }
}
if {[llength $boundary] < 8 * 270} { stop "found only [llength $boundary] partition pins" }

foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  set worst [worst_end $ends]
  if {$worst eq ""} { stop "no $check path crosses a partition boundary" }
  dict set figures flat_cross_${check}_ps [in_ps [$worst slack]]
  report_checks -through $boundary -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    > $report_dir/cross_${check}_worst.rpt
}

# ---------------------------------------------------------------- inside the partitions
proc in_head {name} { regexp {^(u_head\d)/} $name -> copy; expr {[info exists copy] ? $copy : ""} }

# True of a path that starts and ends in one partition and never leaves it.
# A path lists its pins from the endpoint back through the launch clock,
# which comes from the top, so the walk stops at the startpoint.
proc stays_inside {end} {
  set copy [in_head [get_full_name [$end pin]]]
  set start [get_full_name [get_property $end startpoint]]
  if {$copy eq "" || [in_head $start] ne $copy} { return 0 }
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    if {[in_head $name] ne $copy} { return 0 }
    if {$name eq $start} { return 1 }
  }
  return 0
}

set head_starts {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[in_head [get_full_name $pin]] ne ""} { lappend head_starts $pin }
  dict set clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
}
set head_ends {}
foreach pin [sta::endpoints] {
  if {[in_head [get_full_name $pin]] ne ""} { lappend head_ends $pin }
}
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -from $head_starts -to $head_ends -path_delay $side \
              -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  set worst [worst_end $ends stays_inside]
  if {$worst eq ""} { stop "no $check path found inside a partition" }
  dict set figures flat_inside_${check}_ps [in_ps [$worst slack]]
  report_checks -from [get_property $worst startpoint] -to [$worst pin] -path_delay $side \
    -format full_clock_expanded > $report_dir/inside_${check}_worst.rpt
}

# ============================================================================
# Clock latency at the spine
# ============================================================================

# The top's registers that drive a partition input or take a partition
# output, against the mean latency of each partition's own registers.
set head_inputs  {}
set head_outputs {}
foreach pin $boundary {
  if {[get_property $pin direction] eq "input"} { lappend head_inputs $pin } else { lappend head_outputs $pin }
}
set spine {}
foreach pin [get_fanin -to $head_inputs -startpoints_only -flat] {
  if {[in_head [get_full_name $pin]] eq "" && ![$pin is_top_level_port]} { dict set spine [get_full_name $pin] launch }
}
foreach pin [get_fanout -from $head_outputs -endpoints_only -flat] {
  if {[in_head [get_full_name $pin]] ne "" || [$pin is_top_level_port]} continue
  set register [get_full_name [$pin instance]]
  if {[dict exists $clock_pins $register]} { dict set spine [dict get $clock_pins $register] capture }
}

set latency {}
dict for {pin corners} [dict get [::clock_arrival::every_latency] clk] {
  set name [get_full_name $pin]
  set group [in_head $name]
  if {$group eq ""} {
    if {![dict exists $spine $name]} continue
    set group "spine [dict get $spine $name]"
  }
  dict lappend latency $group [expr {[lindex [dict values $corners] 0] * 1e12}]
}
if {![dict exists $latency "spine launch"] || ![dict exists $latency "spine capture"]} {
  stop "no spine register found at the partition pins"
}

set channel [open $report_dir/latency.rpt w]
puts $channel [format "%-16s %9s %9s %9s %9s" group registers mean_ps min_ps max_ps]
set head_means {}
foreach group [lsort [dict keys $latency]] {
  set values [dict get $latency $group]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {[string match u_head* $group]} { lappend head_means $mean }
  dict set means $group $mean
  puts $channel [format "%-16s %9d %9.1f %9.1f %9.1f" $group [llength $values] $mean \
                   [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $channel
set head_mean [expr {[tcl::mathop::+ {*}$head_means] / [llength $head_means]}]
dict set figures flat_head_latency_ps   [format %.1f $head_mean]
dict set figures flat_launch_latency_ps  [format %.1f [dict get $means "spine launch"]]
dict set figures flat_capture_latency_ps [format %.1f [dict get $means "spine capture"]]

# ============================================================================
# Summary
# ============================================================================

set negative {}
set channel [open $report_dir/summary.txt w]
puts $channel [format "%-26s %s" corner $corner]
puts $channel [format "%-26s %s" mode $mode]
puts $channel [format "%-26s %s" top_wires $top_wires]
dict for {key value} $figures {
  puts $channel [format "%-26s %10s" $key $value]
  if {[regexp {_(setup|hold)_ps$} $key] && $value < 0} { lappend negative $key }
}
close $channel
puts [exec cat $report_dir/summary.txt]

} message]} {
  # The timer sends Tcl's output through its own report, which a redirect
  # left open by the failure would swallow.
  catch { sta::redirect_string_end }
  catch { sta::redirect_file_end }
  puts "Error: $message"
  puts "FLAT TIMING ERROR"
  exit 2
}

if {[llength $negative]} {
  puts "FLAT TIMING FAIL: negative slack in [join $negative {, }]"
  exit 1
}
if {$top_wires ne "spef"} {
  puts "FLAT TIMING NOT JUDGED: the top's wires had no parasitics"
  exit 2
}
puts "FLAT TIMING PASS"
