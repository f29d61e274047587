# standard-cell power of each unit for the workloads that make reports has dumped
# usage: make tcl IN=build/klang_tfp/final.odb OUT=/dev/null TCL=flow/unit_power_report.tcl
# cells directly under u_core count to their unit, clock tree cells at the top level to clock_tree
source $::env(FLOW_DIR)/report_session.tcl
open_corner_session typ
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD)/final.spef

foreach workload {full_load partial_load idle} {
  set total [dict create]
  foreach {name power} [workload_power $workload] {
    set parts [split $name /]
    if { [llength $parts] > 2 } {
      set unit [lindex $parts 1]
    } elseif { [regexp {^clk} $name] } {
      set unit clock_tree
    } else {
      set unit top
    }
    dict set total $unit [expr { [dict exists $total $unit] ? [dict get $total $unit] + $power : $power }]
  }
  foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $total] {
    puts [format "%-13s %-18s %8.3f mW" $workload $unit [expr { $power * 1e3 }]]
  }
}
