source $::env(FLOW_DIR)/corner_rc.tcl

proc corner_libraries { corner } {
  set libraries [dict create slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES]
  if { ![dict exists $libraries $corner] } {
    error "unknown corner $corner"
  }
  return $::env([dict get $libraries $corner])
}

proc open_corner_session { corner } {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $::env(STAGE_INPUT)
  set ::clock_tree_built 1
}

# extraction scaled for the corner, as sign-off scales it
# the extraction reaches the timer only through a SPEF, so the caller reads the file back
proc write_corner_spef { corner spef } {
  global corner_rc_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set scale [dict get $corner_rc_scale $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $spef
}

# instance power of a workload, as pairs of name and power
proc workload_power { workload } {
  set dump $::env(BUILD)/objects/power_$workload.vcd
  if { ![file exists $dump] } {
    error "no windowed dump $dump, run make reports first"
  }
  read_vcd -scope dut $dump
  with_output_to_variable text { report_power -instances [get_cells *] -digits 9 }
  set rows {}
  foreach line [split $text \n] {
    if { [llength $line] == 5 && [string is double -strict [lindex $line 3]] } {
      lappend rows [lindex $line 4] [lindex $line 3]
    }
  }
  if { [llength $rows] == 0 } {
    error "report_power -instances gave no row for $workload"
  }
  return $rows
}
