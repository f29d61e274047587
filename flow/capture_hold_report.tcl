# hold in the scan capture cycle between the functional clock domains, one corner a session, on the final database
# the registers of each domain are read from the functional constraints, and the paths between them are timed
# with the capture constraints, where every register runs on clk. the capture mode is read first, because later
# commands go to the mode that was created last.
set corner $::env(HOLD_CORNER)
set libraries [dict create slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES]
if { ![dict exists $libraries $corner] } {
  error "unknown corner $corner"
}
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
foreach mode {capture func} {
  set file [file join $::env(BUILD) objects capture_hold_$mode.sdc]
  set out [open $file w]
  puts $out "source [file join $::env(FLOW_DIR) sdc $mode.sdc]"
  puts $out "set_propagated_clock \[all_clocks\]"
  close $out
  read_sdc -mode $mode $file
}
define_scene capture_$corner -mode capture -liberty $::env([dict get $libraries $corner])
define_scene func_$corner -mode func -liberty $::env([dict get $libraries $corner])
source $::env(FLOW_DIR)/corner_rc.tcl

# extraction scaled for the corner, as sign-off scales it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set scale [dict get $corner_rc_scale $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
set spef $::env(BUILD)/objects/capture_hold_$corner.spef
write_spef $spef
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
