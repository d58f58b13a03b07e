# ============================================================================
# platform.tcl
# ASAP7 views, corners and wire models
# ============================================================================

set_thread_count $::env(NUM_CORES)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threshold_flavors $::env(ASAP7_USE_VT)
set macro_masters $::env(MACRO_MASTERS)

# Repair may not use these; DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

source $platform_dir/liberty_suppressions.tcl

# The SS and FF views of the XOR, XNOR and half-adder cells group their arcs
# differently, which OpenSTA reports once for every arc.
suppress_message STA 1111

# ----------------------------------------------------------------------------
# Physical views, needed only before a database exists
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  global platform_dir threshold_flavors macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    set tag [string map {VT ""} $flavor]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The SRAM macros have one typical view, read into both corners. OpenSTA
# keeps the first read for both and warns at the second (STA-1140).
proc read_timing_views {{corners {slow SS fast FF}}} {
  global platform_dir threshold_flavors macro_masters
  define_corners {*}[dict keys $corners]
  dict for {corner kit_corner} $corners {
    foreach flavor $threshold_flavors {
      foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner \
          $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $flavor $kit_corner]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Wire models, once the design is linked
# ----------------------------------------------------------------------------

proc set_wire_models {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform's clock wire (51 ohm/um) is far above M5's 19 ohm/um,
  # where the clock tree is routed.
  set_wire_rc -clock -layer M5
}
