# ============================================================================
# route_rule_trial.tcl       Repair route with or without the clock rule
# ============================================================================
# Trial of one idea for the repair stages' DRT-1231 stops: reads a top
# repair stage's database written before its detailed route
# (build/lre_top/eco/pre_route.odb), optionally takes the clock tree's
# non-default rule off every net (the wires keep their shapes), and runs the
# detailed route that the stage runs. It prints the count of nets whose rule
# was taken off and every pin that the router found no access point for,
# and writes the routed database when the route ends. It changes no stage.
#
# usage, from the repository with the top's environment (libraries.tcl):
#   THREADS=4 PROBE_NDR_OFF=1|0 PROBE_DB=pre_route.odb PROBE_OUT=DIR \
#   FLOW_HOME=... ASAP7_USE_VT="LVT RVT SLVT" KIT_MACROS= \
#   HEAD_LEF=... HEAD_LIB_SLOW=... HEAD_LIB_FAST=... \
#   openroad -no_init -no_splash -threads 4 -exit scripts/route_rule_trial.tcl
#
# The runs that used it are in runs/release.rst, section 5.

set_thread_count $::env(THREADS)
source flow/lre_top/libraries.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
source flow/lre_top/channels.tcl
close_channel_layers $block
set n 0
if {$::env(PROBE_NDR_OFF)} {
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $net setNonDefaultRule NULL
      incr n
    }
  }
}
puts "probe: non-default rule taken off $n nets"
global_route -start_incremental
global_route -end_incremental
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(PROBE_OUT)/drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
puts "probe: failed=$failed pins=[llength $pins] $pins"
if {!$failed} { write_db $::env(PROBE_OUT)/routed.odb }
