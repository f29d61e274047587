# extraction in a session of its own, because extract_parasitics changes the router's wires at pins and a
# database routed on after it fails with DRT-1010. each corner is extracted in a session of its own too: with
# several extracted one after another in one session, the corner after the first came out scaled again (the fast
# corner after the slow one had about 10% less wire capacitance than the fast corner alone), so given several
# corners this script runs itself once for each
set corners $::env(EXTRACT_CORNERS)
if { [llength $corners] > 1 } {
  foreach corner $corners {
    set ::env(EXTRACT_CORNERS) $corner
    exec openroad -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
  }
  set ::env(EXTRACT_CORNERS) $corners
} else {
  source $::env(FLOW_DIR)/corner_rc.tcl
  read_db $::env(STAGE_INPUT)
  define_process_corner -ext_model_index 0 X
  set scale [dict get $corner_rc_scale $corners]
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(EXTRACT_PREFIX)_$corners.spef
}
foreach corner $corners {
  if { ![file exists $::env(EXTRACT_PREFIX)_$corner.spef] } {
    error "extraction gave no parasitics at the $corner corner"
  }
}
