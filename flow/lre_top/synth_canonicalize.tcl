# ============================================================================
# synth_canonicalize.tcl     Netlist adjustments ahead of lre_top synthesis
# ============================================================================

# The frontend gives each lre_head instance a parameter for the genvar of
# lre_head's generate loop. OpenSTA reads no parameters on an instance of a
# cell, so they are removed.
set names {}
foreach line [split [tee -q -s result.string dump t:lre_head] "\n"] {
  if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} { dict set names $name 1 }
}
foreach name [dict keys $names] {
  setparam -unset $name t:lre_head
}

# The transmit buses of u_spine_head05 and u_spine_head4 join the next
# stage's bus after its registers. ABC would fold each join into the branch
# stage's merge, which brings two buses side by side along the spine.
# Keeping the joined nets keeps one bus at every point of the spine.
select -assert-min 4 w:left_bus_* w:right_bus_*
setattr -set keep 1 w:left_bus_* w:right_bus_*
