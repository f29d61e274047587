# corners, or scenes of every mode
# a session that sets ::flow_modes times each of those modes at the slow and fast corners, from the mode's
# constraints in flow/sdc. the functional mode's scenes keep the corner names, so that a query by corner reads
# that mode.
if { [info exists ::flow_modes] } {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}
read_db $::env(STAGE_INPUT)

# constraints
# every name in the SDC must match, so unmatched-object warnings are collected while it is read.
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn { id message } {
  if { [string match "*not found*" $message] || [string match "no valid objects*" $message] } {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_reported $id $message
}
if { [info exists ::flow_modes] } {
  # such a session follows the tree, so each mode's clocks are propagated. set_mode moves no command to a mode
  # that exists already, so each mode is read whole, with that line, from a file of its own
  foreach mode $::flow_modes {
    set file [file join $::env(BUILD) objects mode_$mode.sdc]
    set out [open $file w]
    puts $out "source [file join $::env(FLOW_DIR) sdc $mode.sdc]"
    puts $out "set_propagated_clock \[all_clocks\]"
    close $out
    read_sdc -mode $mode $file
  }
  set ::flow_scenes {}
  foreach mode $::flow_modes {
    foreach corner {slow fast} {
      set scene [expr { $mode eq "func" ? $corner : "${mode}_$corner" }]
      define_scene $scene -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
      lappend ::flow_scenes $scene
    }
  }
} else {
  read_sdc $::env(SDC)
}
if { [llength $unmatched] > 0 } {
  error "[llength $unmatched] names in the constraints match nothing"
}

# with every mode loaded, the registers behind the test clock muxes take fe_clk or spi_sck in one mode and clk
# in the others, which the check reads as several clocks on one pin; each mode alone has one
if { [info exists ::flow_modes] } {
  with_output_to_variable setup_report { check_setup -verbose -no_input_delay -no_output_delay -no_clock \
    -unconstrained_endpoints -loops -generated_clocks }
} else {
  with_output_to_variable setup_report { check_setup -verbose }
}
source $::env(FLOW_DIR)/setup_check.tcl
if { [setup_problems $setup_report] ne "" } {
  puts $setup_report
  error "check_setup is not clean"
}

source $::env(FLOW_DIR)/corner_rc.tcl
set_corner_rc [expr { [info exists ::flow_modes] ? $::flow_scenes : {slow fast} }]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
