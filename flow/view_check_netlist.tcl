set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set design $::env(DESIGN_NAME)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design

# parasitics
# only the nets between a port and its pad cell carry no wire, since the pad cell's pin abuts the bond pad.
# a driver without a load has no net to extract either.
with_output_to_variable spef_log [list read_spef $views/${design}_$corner.spef]
puts $spef_log
if { [regexp -all {not found} $spef_log] > 0 } {
  error "[regexp -all {not found} $spef_log] names in ${design}_$corner.spef match nothing in the netlist"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> count] } {
  error "report_parasitic_annotation gave no count"
}
set unannotated {}
set loadless {}
foreach line [split $annotation "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] || [get_ports -quiet $name] ne "" } {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if { $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 } {
    lappend loadless $name
  } elseif { [get_ports -quiet -of_objects $net] eq "" } {
    lappend unannotated $name
  }
}
puts "drivers without a load: [llength $loadless] ([lrange [lsort -dictionary $loadless] 0 4] ...)"
if { [llength $unannotated] > 0 } {
  error "[llength $unannotated] drivers inside the die have no parasitics: [lrange $unannotated 0 9]"
}

# constraints
set sdc $views/${design}_$::env(VIEW_MODE).sdc
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn { id message } {
  if { [string match "*not found*" $message] || [string match "no valid objects*" $message] } {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_reported $id $message
}
read_sdc $sdc
if { [llength $unmatched] > 0 } {
  error "[llength $unmatched] names in $sdc match nothing"
}
set_propagated_clock [all_clocks]
with_output_to_variable setup_report { check_setup -verbose }
source $::env(FLOW_DIR)/setup_check.tcl
if { [setup_problems $setup_report] ne "" } {
  puts $setup_report
  error "check_setup is not clean with $sdc"
}
report_checks -path_delay max -group_path_count 1 -digits 3 -format end
report_checks -path_delay min -group_path_count 1 -digits 3 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
