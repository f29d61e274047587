# clk insertion by unit, from a given SPEF, at one corner a session
# reads the final database with WHATIF_SPEF and writes WHATIF_REPORT: the ranges of register and memory clock
# pins, the skew over both, and the latest register of each unit, without the SDC's derates, counted from the
# clock pad's input as the clock report counts them. it serves to compare the extraction with what-if
# parasitics (flow/spef_scale.py); the clock report's limits are not judged here.
source $::env(FLOW_DIR)/report_session.tcl
set corner $::env(WHATIF_CORNER)
open_corner_session $corner
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WHATIF_SPEF)
# the timing graph is built here, since reading a property on a session without one crashes
report_worst_slack -max -digits 3
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_sinks.tcl
set pins [sinks [clock_root $block]]
if { [llength $pins] == 0 } {
  error "clk reaches no sink"
}
unset_timing_derate
set start [get_property [get_pins -of_objects [get_cells u_pad_clk] -filter "direction == input"] arrival_max_rise]
set registers {}
set memories {}
foreach pin $pins {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if { $arrival eq "" } {
    error "no arrival at $pin"
  }
  set row [list [expr { $arrival - $start }] $pin]
  if { [[[$block findInst [file dirname $pin]] getMaster] isBlock] } {
    lappend memories $row
  } else {
    lappend registers $row
  }
}
set registers [lsort -real -decreasing -index 0 $registers]
set memories [lsort -real -decreasing -index 0 $memories]
set all [lsort -real -decreasing -index 0 [concat $registers $memories]]
set text [format "clk at the %s corner from %s, %d sinks\n" $corner [file tail $::env(WHATIF_SPEF)] [llength $pins]]
append text [format "register clock pins %.3f to %.3f ns, latest %s\n" [lindex $registers end 0] \
  [lindex $registers 0 0] [lindex $registers 0 1]]
append text [format "memory clock pins %.3f to %.3f ns\n" [lindex $memories end 0] [lindex $memories 0 0]]
append text [format "skew %.3f ns\n" [expr { [lindex $all 0 0] - [lindex $all end 0] }]]
append text "latest register by unit:\n"
set units [dict create]
foreach row $registers {
  if { ![regexp {^u_core/(u_[^/]+)/} [lindex $row 1] -> unit] } {
    set unit core
  }
  if { ![dict exists $units $unit] } {
    dict set units $unit [lindex $row 0]
    append text [format "  %-16s %.3f ns\n" $unit [lindex $row 0]]
  }
}
puts -nonewline $text
set report [open $::env(WHATIF_REPORT) w]
puts -nonewline $report $text
close $report
