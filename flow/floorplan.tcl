source $::env(FLOW_DIR)/open.tcl

# netlist clean-up
# input pads are buffers to the timer (p2c = pad), so they are held dont_touch while the synthesis buffers go.
# the hold is released again because pdngen and global_connect skip dont_touch instances.
set pads [get_cells -filter "ref_name == sg13g2_IOPadIn"]
set_dont_touch $pads
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}
unset_dont_touch $pads

# planned cell area
# flops are priced at their scan twin, hold padding at the macro inputs and link inputs is added as a fixed
# area, and the tree and timing repair add 13.5% on top, as measured at global route. see flow/README.rst for the
# derivation.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set hold_padding 12000.0
set tree_and_repair 0.135
set utilization 0.53
set aspect 1.2
set ring [expr { 70 + 70 + 7 + 180 + 35 }]

set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] } {
    set cell_area [expr { $cell_area + $area }]
    if { [dict exists $scan_twin [$master getName]] } {
      set twin [$db findMaster [dict get $scan_twin [$master getName]]]
      set scan_area [expr { $scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area }]
      incr flops
    }
  }
}
set planned_area [expr { ($cell_area + $scan_area + $hold_padding) * (1 + $tree_and_repair) }]
set core_area [expr { ($planned_area + $macro_area) / $utilization }]

# core and die
# the die is 1.2 times as wide as it is tall and the ring adds the same width on every side, so the core
# height solves (1.2 h + 0.2 ring2) h = core area with ring2 = 2 x ring.
set ring2 [expr { 2.0 * $ring }]
set b [expr { ($aspect - 1.0) * $ring2 }]
set core_height [expr { (-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect) }]
set core_width [expr { $core_area / $core_height }]
set site_width 0.48
set row_height 3.78
set track_y 0.42
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]
set core_x [expr { ceil($ring / $site_width) * $site_width }]
set core_y [expr { ceil($ring / $track_y) * $track_y }]

# frozen outline
# the outline was fixed at RTL freeze by the floorplan of run r08, and the specification's limit holds the die
# area at 7,520,000 um2. the planned core above is reported beside it: after the clock gate change of r11 it
# came out 3.84 um wider, which made the die 7,527,000 um2.
set planned_width $core_width
set planned_height $core_height
set core_width 2277.12
set core_height 1780.38
set die_width [expr { ceil(($core_x + $core_width + $ring) * 10) / 10 }]
set die_height [expr { ceil(($core_y + $core_height + $ring) * 10) / 10 }]

set summary [format "cells %.0f um2, %d flops, scan %.0f um2, hold padding %.0f um2, tree and repair %.0f%%\n" \
  $cell_area $flops $scan_area $hold_padding [expr { 100 * $tree_and_repair }]]
append summary [format "planned cells %.0f um2 (growth %.3f), macros %.0f um2, core %.0f um2 at %.0f%%\n" \
  $planned_area [expr { $planned_area / $cell_area }] $macro_area $core_area [expr { 100 * $utilization }]]
append summary [format "core %.2f x %.2f um at (%.2f %.2f), die %.1f x %.1f um, aspect %.3f\n" \
  $core_width $core_height $core_x $core_y $die_width $die_height [expr { $die_width / $die_height }]]
append summary [format "frozen outline; the planned core would be %.2f x %.2f um, %.1f%% of the frozen one\n" \
  $planned_width $planned_height [expr { 100.0 * $planned_width * $planned_height / ($core_width * $core_height) }]]
puts $summary
set report [open $::env(BUILD)/reports/floorplan.txt w]
puts -nonewline $report $summary
close $report

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr { $core_x + $core_width }] [expr { $core_y + $core_height }]]

# tracks
# Metal1 to Metal5 on the cells' own grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $::env(STAGE_OUTPUT)
