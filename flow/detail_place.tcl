source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if { $::env(SPARE_CELLS) } {
  source $::env(FLOW_DIR)/spares.tcl
}

# legalization
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells added since the grid was built
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net -error_file $::env(BUILD)/reports/placed_grid_$net.rpt] } {
    error "the $net grid has unconnected cells, see reports/placed_grid_$net.rpt"
  }
}

# placed timing at the slow corner with 5% derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
set reports $::env(BUILD)/reports
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/3_3_dpl_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/3_3_dpl_hold.txt
report_tns -digits 3 > $reports/3_3_dpl_summary.txt
report_wns -digits 3 >> $reports/3_3_dpl_summary.txt
report_worst_slack -max -digits 3 >> $reports/3_3_dpl_summary.txt
report_worst_slack -min -digits 3 >> $reports/3_3_dpl_summary.txt
report_design_area >> $reports/3_3_dpl_summary.txt

write_db $::env(STAGE_OUTPUT)
