set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]
set reports $::env(BUILD)/reports

# scan_en is left free while timing is repaired, so that hold is also repaired on the scan paths
unset_case_analysis [get_ports scan_en]

# antenna diodes beside the memories' inputs, before the first route
source $::env(FLOW_DIR)/memory_diodes.tcl
place_memory_diodes $block $reports/5_1_memory_diodes.txt
global_connect

# global route
# Metal2 and Metal3 are held back the most, because crowding them slows detailed routing. the stage stops on
# any overflow.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

proc timing_summary { file heading } {
  set summary [open $file a]
  foreach corner {slow fast} {
    puts $summary [format "%s, %s: setup worst slack %.3f tns %.3f, hold worst slack %.3f tns %.3f" \
      $heading $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $summary
}
file delete $reports/5_1_grt_summary.txt
estimate_parasitics -global_routing
timing_summary $reports/5_1_grt_summary.txt "global route"

# slew, capacitance and fanout on the routed estimate, then timing repair where a corner misses
# the resizer reroutes the nets that it changes itself while the parasitics come from global routing, so only
# the legalization after all repairs is wrapped in an incremental route
set input_pads [get_cells -filter "ref_name == sg13g2_IOPadIn"]
# slew and capacitance are repaired 20% inside their limits, because the routed extraction of r08 read up to
# 17% more slew (2.927 ns against 2.507 at the slow corner) and 20% more load than this estimate
set_dont_touch $input_pads
repair_design -slew_margin 20 -cap_margin 20 -verbose
unset_dont_touch $input_pads
if { [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 } {
  set_dont_touch $input_pads
  # rebuffer chains stay: remove_buffers, as in the clock tree stage, crashed here twice (signal 11 in
  # GlobalRouter::removeNet) once the router held the design's routes
  repair_timing -setup -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  unset_dont_touch $input_pads
}

# hold in test mode
# with test_mode high the fe_clk and spi_sck muxes pass clk, so scan shift and capture time the paths between
# the functional domains as paths of one clock, skewed by the distance between the trees. their hold is
# repaired here with the muxes switched as in the shift constraints, and the functional view is restored after.
foreach mux {u_core/u_fe_clk_mux/u_cell u_core/u_spi_clk_mux/u_cell} {
  unset_disable_timing -from A1 -to X [get_cells $mux]
  set_disable_timing -from A0 -to X [get_cells $mux]
}
set_case_analysis 1 [get_ports test_mode]
if { [sta::worst_slack -min] < 0 } {
  set_dont_touch $input_pads
  repair_timing -hold -hold_margin 0.05 -verbose
  unset_dont_touch $input_pads
}
set_case_analysis 0 [get_ports test_mode]
foreach mux {u_core/u_fe_clk_mux/u_cell u_core/u_spi_clk_mux/u_cell} {
  unset_disable_timing -from A0 -to X [get_cells $mux]
  set_disable_timing -from A1 -to X [get_cells $mux]
}
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary $reports/5_1_grt_summary.txt "after repair"

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing
timing_summary $reports/5_1_grt_summary.txt "after antenna repair"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/5_1_grt_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/5_1_grt_hold.txt
report_design_area

write_db $::env(STAGE_OUTPUT)
