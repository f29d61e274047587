# slew ECO on the routed database, after the timing ECO of the routing session
# r14's sign-off run left two kinds of slew miss that the routing session's ECO cannot see:
# - a memory input at 0.851 ns against its own 0.595 at the slow corner, behind an sg13g2_buf_1 that the ECO's
#   repair_design had put on a 425 um net: a net made in that session has no extracted parasitics there, so the
#   ECO's own check read it as a wire of no length;
# - 11 clock sinks over sign-off's 150 ps at the typical corner, at the far ends of tree nets 290 to 670 um
#   long, which the routing session does not time (it loads the slow and fast corners, and repairs only
#   signal nets).
# this stage extracts the routed database at all three corners, buffers every signal net still over 90% of a
# limit at its driver, and puts a buffer beside each far group of clock sinks over 90% of the clock limit at
# the typical corner, so that the long wire ends at one buffer input. new and changed nets are routed again,
# and the database goes on unchanged, with the failure in the summary, if that routing fails.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]
set build $::env(BUILD)
set reports $build/reports
set summary_file $reports/5_4_slew_summary.txt
file delete $summary_file
set clock_slew_limit 0.150
set clock_slew_target [expr { 0.9 * $clock_slew_limit }]
# clock sinks over the target within this distance of each other share a buffer
set cluster_distance 120.0

# scan_en is left free, so that hold is also repaired on the scan paths
unset_case_analysis [get_ports scan_en]

proc note { text } {
  puts "slew eco: $text"
  set summary [open $::summary_file a]
  puts $summary $text
  close $summary
}

proc timing_summary { heading } {
  foreach corner {slow fast} {
    note [format "%s, %s: setup worst slack %.3f tns %.3f, hold worst slack %.3f tns %.3f" \
      $heading $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { double([$box xMin] + [$box xMax]) / 2 / $::dbu }] \
    [expr { double([$box yMin] + [$box yMax]) / 2 / $::dbu }]]
}

# extraction of a database at every corner, in a session of its own
proc extract { odb prefix } {
  set ::env(STAGE_INPUT) $odb
  set ::env(EXTRACT_PREFIX) $prefix
  set ::env(EXTRACT_CORNERS) {typ slow fast}
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/extract.tcl \
    > $::env(BUILD)/logs/5_4_slew_extract.log 2>@1
}

# clock sinks over a limit at the typical corner, in a session of its own
proc clock_slew_pins { odb spef limit file log } {
  set ::env(STAGE_INPUT) $odb
  set ::env(CLOCK_SLEW_CORNER) typ
  set ::env(CLOCK_SLEW_SPEF) $spef
  set ::env(CLOCK_SLEW_LIMIT) $limit
  set ::env(CLOCK_SLEW_PINS) $file
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/clock_slew_check.tcl > $log 2>@1
  set pins {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if { [string trim $line] ne "" } {
      lappend pins $line
    }
  }
  close $in
  return $pins
}

set input $::env(STAGE_INPUT)
set prefix $build/objects/5_4_slew_before
extract $input $prefix
foreach corner {slow fast} {
  read_spef -corner $corner ${prefix}_$corner.spef
}
timing_summary "routed, after the routing session's eco"
set clock_over [clock_slew_pins $input ${prefix}_typ.spef $clock_slew_target $reports/5_4_slew_clock_before.txt \
  $build/logs/5_4_slew_clock_before.log]

# signal nets over 90% of a slew or load limit at the slow or fast corner, as in the routing session's eco.
# a memory's own input limit lies below the design-wide one and is read from its Liberty.
set_max_transition [expr { 0.9 * 2.5074 }] [current_design]
set_max_capacitance 0.27 [current_design]
proc nets_over_limits {} {
  with_output_to_variable limits_text { report_check_types -max_slew -max_capacitance -violators }
  set found [dict create]
  foreach line [split $limits_text \n] {
    if { ![string match "*VIOLATED*" $line] } {
      continue
    }
    # a port's pin has no instance terminal, and the pads' own limits lie below any board load: both are left out
    set pin [sta::find_pin [lindex $line 0]]
    if { $pin eq "" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [regexp {^(sg13g2_IOPad|bondpad)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    dict set found [$net getName] [list $net [get_nets -of_objects $pin]]
  }
  return $found
}
set isolated_nets [nets_over_limits]
note "[dict size $isolated_nets] signal nets over 90% of a slew or load limit,\
  [llength $clock_over] clock sinks over [format %.3f $clock_slew_target] ns at the typical corner"
if { [dict size $isolated_nets] == 0 && [llength $clock_over] == 0 } {
  note "nothing to change"
  file copy -force $input $::env(STAGE_OUTPUT)
  return
}

# cells and places before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set input_pads [get_cells -filter "ref_name == sg13g2_IOPadIn"]
set_dont_touch $input_pads
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# the global router counts a routed database's wires on top of its guides and then reports the whole die as
# congested (GRT-0232 on r14's routed database), so congestion is allowed here: only the changed nets are
# routed again, and the detailed router judges them
global_route -start_incremental -allow_congestion

# a signal net's driver gets an sg13g2_buf_8 beside it, which then drives the whole net
set isolation_buffers 0
dict for {name nets} $isolated_nets {
  lassign $nets net sta_net
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]] } {
    note "signal net $name has no driver that can be buffered"
    continue
  }
  lassign [center_of [$driver getInst]] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [list $x $y] \
    -buffer_name slew_isolate_$isolation_buffers -net_name slew_isolate_$isolation_buffers
  incr isolation_buffers
}

# clock sinks over the target, grouped by net and then by distance; each group gets a buffer at its centre,
# which drives the group and any other load of the net within half the cluster distance of that centre
set by_net [dict create]
foreach entry $clock_over {
  lassign $entry pin_name slew net_name driver_name
  dict lappend by_net $net_name $pin_name
}
set clock_buffers 0
dict for {net_name pin_names} $by_net {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    error "clock net $net_name not found"
  }
  # locations of the pins over the target
  set points {}
  foreach pin_name $pin_names {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    lappend points [list $pin_name {*}[center_of [$iterm getInst]]]
  }
  # single-linkage groups
  set groups {}
  foreach point $points {
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if { abs([lindex $member 1] - [lindex $point 1]) + abs([lindex $member 2] - [lindex $point 2]) <= $cluster_distance } {
          set near 1
          break
        }
      }
      if { $near } {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [list {*}$rest [list {*}$joined $point]]
  }
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach member $group {
      set x [expr { $x + [lindex $member 1] }]
      set y [expr { $y + [lindex $member 2] }]
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    set loads {}
    foreach member $group {
      lappend loads [lindex $member 0]
    }
    # other loads of the net near the centre join the group, so that they do not keep the long wire
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [center_of [$iterm getInst]] ix iy
      if { $name ni $loads && abs($ix - $x) + abs($iy - $y) <= $cluster_distance / 2 } {
        lappend loads $name
      }
    }
    set pins {}
    foreach name $loads {
      lappend pins [sta::find_pin $name]
    }
    # a few loads take an sg13g2_buf_4, which adds less to the clock's power
    set cell [expr { [llength $pins] <= 3 ? "sg13g2_buf_4" : "sg13g2_buf_8" }]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name clk_slew_$clock_buffers -net_name clk_slew_$clock_buffers
    # insert_buffer appends a number to the names that it is given, so the new net is read from a load
    set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    if { $new_net eq "NULL" || $new_net eq $net } {
      error "insert_buffer moved no load of $net_name"
    }
    $new_net setSigType CLOCK
    note [format "clock net %s: %s at (%.1f, %.1f) drives %d loads" $net_name $cell $x $y [llength $loads]]
    incr clock_buffers
  }
}
note "$isolation_buffers signal nets buffered at their driver, $clock_buffers clock buffers at far sink groups"

# the new clock buffers move their sinks' clocks. hold is repaired only where it falls under 0.03 ns: the
# routing session's repair to 0.06 ns left r14 at 0.036 ns at the fast corner once routed, and sign-off's hold
# passed on it, so a wider margin here would only buffer the paths that the routing session left.
repair_timing -hold -hold_margin 0.03 -verbose
unset_dont_touch $input_pads

# only new and resized cells may move: every other cell is locked through the legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# the wires of every net on a new, resized or moved cell are taken out and routed again
set changed_cells 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
note "$changed_cells cells new, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_4_slew_congestion.rpt

set routed 1
if { [catch {
  detailed_route -output_drc $reports/5_4_slew_drc.rpt -verbose 1
  set antennas [check_antennas]
  for { set round 0 } { $antennas > 0 && $round < 3 } { incr round } {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $reports/5_4_slew_drc.rpt -verbose 1
    set antennas [check_antennas]
  }
  set violations 0
  if { [file exists $reports/5_4_slew_drc.rpt] } {
    set drc [open $reports/5_4_slew_drc.rpt]
    foreach line [split [read $drc] \n] {
      if { [string match "violation type*" $line] } {
        incr violations
      }
    }
    close $drc
  }
  note "routing violations $violations, antenna violations $antennas"
  if { ![design_is_routed] } {
    error "nets are left unrouted"
  }
  if { $violations > 0 || $antennas > 0 } {
    error "$violations routing and $antennas antenna violations remain, see reports/5_4_slew_drc.rpt"
  }
} message] } {
  # the routed database goes on unchanged, and sign-off judges it
  note "slew eco failed, the routed database goes on unchanged: $message"
  write_db $build/5_4_slew_failed.odb
  file copy -force $input $::env(STAGE_OUTPUT)
  return
}
write_db $::env(STAGE_OUTPUT)

# timing and clock slew after the edits, on a fresh extraction of the database just written
set prefix $build/objects/5_4_slew_after
extract $::env(STAGE_OUTPUT) $prefix
foreach corner {slow fast} {
  read_spef -corner $corner ${prefix}_$corner.spef
}
timing_summary "after the slew eco"
set clock_after [clock_slew_pins $::env(STAGE_OUTPUT) ${prefix}_typ.spef $clock_slew_limit \
  $reports/5_4_slew_clock_after.txt $build/logs/5_4_slew_clock_after.log]
note "after the slew eco: [llength $clock_after] clock sinks over [format %.3f $clock_slew_limit] ns at the typical corner"
set misses [dict size [nets_over_limits]]
note "after the slew eco: $misses signal nets over 90% of a slew or load limit"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/5_4_slew_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/5_4_slew_hold.txt
