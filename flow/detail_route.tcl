set ::clock_tree_built 1
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/open.tcl
set reports $::env(BUILD)/reports

if { ![grt::have_routes] } {
  error "the database holds no global route"
}

# detailed route on the platform's layers, Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/5_2_drt_drc.rpt -verbose 1

# antennas left by the router get diodes and the changed nets are routed again
set antennas [check_antennas]
for { set round 0 } { $antennas > 0 && $round < 3 } { incr round } {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $reports/5_2_drt_drc.rpt -verbose 1
  set antennas [check_antennas]
}
set antennas [check_antennas -report_file $reports/5_2_drt_antennas.txt]

# violations left by the router, one block of lines each in its report
set violations 0
if { [file exists $reports/5_2_drt_drc.rpt] } {
  set drc [open $reports/5_2_drt_drc.rpt]
  foreach line [split [read $drc] \n] {
    if { [string match "violation type*" $line] } {
      incr violations
    }
  }
  close $drc
}

set summary [open $reports/5_2_drt_summary.txt w]
puts $summary "routing violations $violations"
puts $summary "antenna violations $antennas"
close $summary
puts "routing violations $violations, antenna violations $antennas"

if { ![design_is_routed] } {
  error "nets are left unrouted"
}
if { $violations > 0 } {
  write_db $::env(BUILD)/5_2_drt_failed.odb
  error "$violations routing violations remain, see reports/5_2_drt_drc.rpt"
}

# timing ECO in this session
# the router treats a database read from disk as unrouted and takes every net again (1,329 markers at 30% of
# the first pass on an unchanged routed database), while in the session that routed it only changed nets are
# taken again. the routed database is kept in objects/ for reference.
# if the eco's own routing fails (DRT-0206 on a new hold buffer's net was seen once), the routed database goes
# on unchanged and the failure is written to the eco summary, so that sign-off judges the routed timing.
write_db $::env(BUILD)/objects/5_2_drt_routed.odb
if { [catch { source $::env(FLOW_DIR)/eco.tcl } message] } {
  puts "eco failed: $message"
  set summary [open $reports/5_3_eco_summary.txt a]
  puts $summary "eco failed, the routed database goes on unchanged: $message"
  close $summary
  if { ![file exists $::env(STAGE_OUTPUT)] } {
    file copy $::env(BUILD)/objects/5_2_drt_routed.odb $::env(STAGE_OUTPUT)
  }
}
