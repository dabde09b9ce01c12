# ============================================================================
# scan.tcl                   Scan flip-flop swap of the top's own logic
# ============================================================================

set out_dir $::env(TOP_OUT)
set_thread_count $::env(THREADS)

source flow/common/scan_swap.tcl
read_db $::env(TOP_FLOORPLAN)

set block [ord::get_db_block]

# A swapped flop is a new instance and leaves its region's group, so each
# flop's group is noted first and joined again.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]] && [$inst getGroup] ne "NULL"} {
    dict set groups [$inst getName] [$inst getGroup]
  }
}

set swapped [swap_scan_flops scan_en]
dict for {name group} $groups {
  $group addInst [$block findInst $name]
}
puts "scan: $swapped flip-flops swapped, [dict size $groups] of them back in their regions"

# Chains are stitched after the clock tree, so every flop must be a scan
# flop now.
set other {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} { lappend other "[$inst getName] ($name)" }
}
if {[llength $other]} {
  error "scan: [llength $other] sequential cells have no scan twin: [lrange $other 0 9]"
}

write_db $out_dir/lre_top.odb
