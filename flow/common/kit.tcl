# ============================================================================
# kit.tcl                    ASAP7 views, corners and cell choices
# ============================================================================

# The caller sets FLOW_HOME, ASAP7_USE_VT (for example "LVT RVT SLVT", the
# first giving the flip-flops, taps and ties) and KIT_MACROS (SRAM names).

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors   $::env(ASAP7_USE_VT)
set kit_macros   $::env(KIT_MACROS)

set vt_tags {}
foreach flavor $vt_flavors {
  lappend vt_tags [string range $flavor 0 end-2]
}
set primary_vt [lindex $vt_tags 0]

# ============================================================================
# Views
# ============================================================================

proc read_kit_lefs {} {
  global platform_dir vt_tags kit_macros
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# The slow corner is SS at 0.63 V and 100 C, the fast one FF at 0.77 V and
# 0 C. The SRAM has one typical view, read into both.
proc read_kit_liberty {} {
  global platform_dir vt_flavors kit_macros
  source $platform_dir/liberty_suppressions.tcl

  # The kit's FF and SS releases of the RVT SIMPLE library split some XOR and
  # half-adder arcs differently (STA-1111), and the SRAM view is read once for
  # each corner (STA-1140). Both warnings repeat on every read.
  suppress_message STA 1111
  suppress_message STA 1140

  define_corners slow fast
  foreach {corner kind} {slow SS fast FF} {
    foreach flavor $vt_flavors {
      foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner \
          $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${kind}_nldm_$release
      }
    }
    foreach macro $kit_macros {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# ============================================================================
# Cell choices
# ============================================================================

# As the platform, less the scan flip-flops, which the flow swaps in and may
# resize. DFFHQx4 has no scan twin, and the clock gates come only from RTL.
proc set_kit_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]
}

proc set_kit_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc kit_cell {name} {
  global primary_vt
  return ${name}_ASAP7_75t_$primary_vt
}
