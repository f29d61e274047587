# standard-cell power of each unit for the workloads that make reports has dumped
# usage: make tcl IN=build/klang_tfp/final.odb OUT=/dev/null TCL=flow/unit_power_report.tcl
# cells directly under u_core count to their unit, clock tree cells at the top level to clock_tree
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD)/final.spef

foreach workload {full_load partial_load idle} {
  set dump $::env(BUILD)/objects/power_$workload.vcd
  if { ![file exists $dump] } {
    error "no windowed dump $dump, run make reports first"
  }
  read_vcd -scope dut $dump
  with_output_to_variable text { report_power -instances [get_cells *] -digits 9 }
  set total [dict create]
  set rows 0
  foreach line [split $text \n] {
    if { [llength $line] != 5 || ![string is double -strict [lindex $line 3]] } {
      continue
    }
    set name [lindex $line 4]
    set parts [split $name /]
    if { [llength $parts] > 2 } {
      set unit [lindex $parts 1]
    } elseif { [regexp {^clk} $name] } {
      set unit clock_tree
    } else {
      set unit top
    }
    dict set total $unit [expr { [dict exists $total $unit] ? [dict get $total $unit] + [lindex $line 3] : [lindex $line 3] }]
    incr rows
  }
  if { $rows == 0 } {
    error "report_power -instances gave no row for $workload"
  }
  foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $total] {
    puts [format "%-13s %-18s %8.3f mW" $workload $unit [expr { $power * 1e3 }]]
  }
}
