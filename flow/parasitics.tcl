# WIRE PARASITICS BY KIT
# The kit as installed: one RC estimate and one extraction for both corners,
# as releases 1.0 to 1.2 were built. With FLOW_KIT set (the kit update's
# views, written by its generator from the installed kit), the flow builds
# on the update from synthesis on: its banned cells are never used, and each
# corner takes the update's capacitance with the corner's own factor, as the
# sign-off extracts it: 1.12 times 1.12 at the slow corner, 1.12 times 0.88
# at the fast one.
set FLOW_KIT_DIR {}
if {[info exists ::env(FLOW_KIT)] && $::env(FLOW_KIT) ne ""} {
  source $::env(FLOW_KIT)
  set FLOW_KIT_DIR [file dirname $::env(FLOW_KIT)]
  set DONT_USE_CELLS [concat $DONT_USE_CELLS $ECO_BANNED_CELLS]
}

# The corner of a session with one corner loaded is the slow one.
proc flow_rc_file {kind corner} {
  if {$::FLOW_KIT_DIR eq ""} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    return [expr {$kind eq "estimate" ? "$platform/setRC.tcl" : "$platform/rcx_patterns.rules"}]
  }
  set side [expr {$corner eq "fast" ? "min" : "max"}]
  return [expr {$kind eq "estimate" ? "$::FLOW_KIT_DIR/setRC_$side.tcl" : "$::FLOW_KIT_DIR/rcx_patterns_$side.rules"}]
}

# Estimates: with several corners loaded, each gets its own settings. On the
# kit update the vias keep the technology LEF's resistance (20 ohm a cut on
# Via1 to Via4), which the sign-off extracts with, in place of the 2 ohm of
# the platform's settings.
proc set_flow_rc {{corners {}}} {
  if {$::FLOW_KIT_DIR eq ""} {
    uplevel #0 [list source [flow_rc_file estimate slow]]
    return
  }
  foreach corner [expr {$corners eq {} ? {{}} : $corners}] {
    set stream [open [flow_rc_file estimate [expr {$corner eq {} ? "slow" : $corner}]]]
    set text [read $stream]
    close $stream
    foreach line [split $text "\n"] {
      if {[regexp {^\s*set_(layer|wire)_rc\s} $line] && ![regexp {\s-via\s} $line]} {
        uplevel #0 [expr {$corner eq {} ? $line : "$line -corner $corner"}]
      }
    }
  }
}

# Extraction: one SPEF for both corners, or one a corner and each read into
# its own. BASE is the SPEF's path without its extension.
proc extract_flow_parasitics {base {corners {slow fast}}} {
  if {$::FLOW_KIT_DIR eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [flow_rc_file extract slow]
    write_spef $base.spef
    read_spef $base.spef
    return
  }
  define_process_corner -ext_model_index 0 X
  foreach corner $corners {
    extract_parasitics -ext_model_file [flow_rc_file extract $corner]
    write_spef ${base}_$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner ${base}_$corner.spef
  }
}
