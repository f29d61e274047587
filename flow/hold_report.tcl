# hold on the link inputs and on the memory inputs, one corner a session, on the final database
source $::env(FLOW_DIR)/report_session.tcl
set corner $::env(HOLD_CORNER)
open_corner_session $corner
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics
set spef $::env(BUILD)/objects/hold_$corner.spef
write_corner_spef $corner $spef
read_spef $spef
report_worst_slack -min -digits 3

# memory data, address, enable and mask pins
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]] } {
      lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $macro_pins] == 0 } {
  error "no memory input pin found"
}

proc worst_hold { label paths } {
  if { [llength $paths] == 0 } {
    error "no timed path for $label"
  }
  set path [lindex $paths 0]
  return [format "%-40s %8.3f ns  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set link_ports [get_ports {fe_data[*] fe_frame}]
set scale [dict get $corner_rc_scale $corner]
set text "hold at the $corner corner, extracted and scaled by $scale\n"
append text "[worst_hold {link inputs to their capture registers} [find_timing_paths -from $link_ports -path_delay min]]\n"
append text "[worst_hold {memory input pins} [find_timing_paths -to [get_pins $macro_pins] -path_delay min]]\n"
set failing 0
foreach path [find_timing_paths -to [get_pins $macro_pins] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  if { [get_property $path slack] < 0 } {
    incr failing
  }
}
append text "memory input pins with negative hold slack: $failing of [llength $macro_pins]\n"
puts -nonewline $text
set report [open $::env(BUILD)/reports/hold_$corner.txt w]
puts -nonewline $report $text
close $report
