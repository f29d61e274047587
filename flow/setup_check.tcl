# check_setup's report without the clock pins of the spare flip-flops
# a spare flip-flop has its clock pin tied low, so check_setup lists that pin as an unclocked register pin. the
# report is returned without those lines, and without the warning's heading when every pin under it is a spare's,
# so that any other unclocked pin, or any other warning, still stops the caller.
proc setup_problems { report } {
  set kept {}
  set heading ""
  set others {}
  set in_unclocked 0
  foreach line [split $report "\n"] {
    if { [regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line] } {
      set in_unclocked 1
      set heading $line
      set others {}
      continue
    }
    if { $in_unclocked } {
      if { [regexp {^\s+(\S+)$} $line -> pin] } {
        if { ![regexp {^spare_c[0-9]+_flop_[0-9]+/CLK$} $pin] } {
          lappend others $line
        }
        continue
      }
      set in_unclocked 0
      if { [llength $others] > 0 } {
        lappend kept $heading {*}$others
      }
    }
    lappend kept $line
  }
  if { $in_unclocked && [llength $others] > 0 } {
    lappend kept $heading {*}$others
  }
  return [string trim [join $kept "\n"]]
}
