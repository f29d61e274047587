# wire capacitance by corner
# sign-off extracts once with the platform's rules and scales the capacitance by 1.12 at the slow corner and
# 0.88 at the fast one, so every estimate of the flow scales the platform's layer values the same way
set corner_rc_scale [dict create slow 1.12 typ 1.0 fast 0.88]

proc set_corner_rc { corners } {
  global corner_rc_scale
  set rc [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set lines [split [read $rc] \n]
  close $rc
  foreach corner $corners {
    # a scene of a mode other than the functional one is named MODE_CORNER
    set scale [dict get $corner_rc_scale [lindex [split $corner _] end]]
    foreach line $lines {
      if { ![regexp {^set_(layer|wire)_rc } $line] } {
        continue
      }
      if { [regexp -- {-capacitance ([0-9.eE+-]+)} $line -> capacitance] } {
        set line [regsub -- {-capacitance [0-9.eE+-]+} $line "-capacitance [expr { $capacitance * $scale }]"]
      }
      if { [llength $corners] > 1 } {
        append line " -corner $corner"
      }
      eval $line
    }
  }
}
