# hold in the scan capture cycle between the functional clock domains, one corner a session, on the final database
# the registers of each domain are read from the functional constraints, and the paths between them are timed
# with the capture constraints, where every register runs on clk. the capture mode is read first, because later
# commands go to the mode that was created last.
source $::env(FLOW_DIR)/report_session.tcl
set corner $::env(HOLD_CORNER)
open_corner_session $corner
foreach mode {capture func} {
  set file [file join $::env(BUILD) objects capture_hold_$mode.sdc]
  set out [open $file w]
  puts $out "source [file join $::env(FLOW_DIR) sdc $mode.sdc]"
  puts $out "set_propagated_clock \[all_clocks\]"
  close $out
  read_sdc -mode $mode $file
}
define_scene capture_$corner -mode capture -liberty [corner_libraries $corner]
define_scene func_$corner -mode func -liberty [corner_libraries $corner]

# parasitics
set spef $::env(BUILD)/objects/capture_hold_$corner.spef
write_corner_spef $corner $spef
read_spef -corner capture_$corner $spef

# domains
set domains [dict create]
foreach clock {clk fe_clk spi_sck} {
  set registers [all_registers -clock $clock -edge_triggered]
  if { [llength $registers] == 0 } {
    error "no register found on $clock"
  }
  dict set domains $clock $registers
}

set scale [dict get $corner_rc_scale $corner]
set text "hold in the capture mode between the functional clock domains, $corner corner, extracted and scaled by $scale\n"
append text [format "%-20s %-10s %10s  %s\n" from to "slack ns" "worst path"]
set worst ""
set negative 0
foreach {from to} {fe_clk clk clk fe_clk spi_sck clk clk spi_sck} {
  set paths [find_timing_paths -scenes capture_$corner -path_delay min -from [dict get $domains $from] \
    -to [dict get $domains $to] -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "no timed path from the $from registers to the $to registers"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if { $slack < 0 } {
    incr negative
  }
  append text [format "%-20s %-10s %10.3f  %s to %s\n" $from $to $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if { $worst eq "" || $slack < [lindex $worst 0] } {
    set worst [list $slack $from $to]
  }
}
puts -nonewline $text
set report [open $::env(BUILD)/reports/capture_hold_$corner.txt w]
puts -nonewline $report $text
lassign $worst slack from to
puts $report "\nworst of these, $from to $to:"
close $report
report_checks -scenes capture_$corner -path_delay min -from [dict get $domains $from] -to [dict get $domains $to] \
  -format full_clock_expanded -digits 3 >> $::env(BUILD)/reports/capture_hold_$corner.txt
if { $negative > 0 } {
  error "$negative domain pairs miss hold in the capture mode"
}
