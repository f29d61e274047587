# procedures of the routed ECOs, shared by the routing session's ECO and the slew ECO

proc center_of { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }] [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]]
}

# scenes of every mode
# the routed ECOs run in sessions that time every mode of sign-off (::flow_modes, read by open.tcl), because a
# hold buffer that one mode asks for can break another mode's setup or hold
set ::flow_modes {func shift capture bist}

proc eco_scenes {} {
  return $::flow_scenes
}

# extracted parasitics of each corner, read for each scene of that corner
proc read_extraction { prefix } {
  foreach scene [eco_scenes] {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene ${prefix}_$corner.spef
  }
}

proc timing_summary { file heading } {
  set summary [open $file a]
  foreach scene [eco_scenes] {
    puts $summary [format "%s, %s: setup worst slack %.3f tns %.3f, hold worst slack %.3f tns %.3f" \
      $heading $scene [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
      [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
  }
  close $summary
}

# an ECO round on the routed database
# eco_begin records every cell's master and place and opens incremental global routing; the edits follow.
# eco_route then legalises the new and resized cells with every other cell locked, takes out the wires of each
# net on a new, resized or moved cell, and of the extra nets given, routes them again and repairs antennas.
# the input pads are buffers to the timer (p2c = pad), so they are held dont_touch while the resizer runs.
proc eco_begin { args } {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set_dont_touch [get_cells -filter "ref_name == sg13g2_IOPadIn"]
  global_route -start_incremental {*}$args
  return $before
}

proc eco_route { before drc_report extra_nets args } {
  set block [ord::get_db_block]
  unset_dont_touch [get_cells -filter "ref_name == sg13g2_IOPadIn"]

  # legalisation of the new and resized cells; the routed neighbours keep their places, so a new cell may abut them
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

  # wires taken out
  set changed_cells 0
  set nets [dict create]
  foreach net $extra_nets {
    if { $net ne "NULL" } {
      dict set nets [$net getName] $net
    }
  }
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
  puts "eco: $changed_cells cells new, resized or moved, [dict size $nets] nets routed again"

  # routing and antennas
  global_route -end_incremental {*}$args -congestion_report_file [file rootname $drc_report]_congestion.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set antennas [check_antennas]
  for { set round 0 } { $antennas > 0 && $round < 3 } { incr round } {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $drc_report -verbose 1
    set antennas [check_antennas]
  }
  set violations 0
  if { [file exists $drc_report] } {
    set drc [open $drc_report]
    foreach line [split [read $drc] \n] {
      if { [string match "violation type*" $line] } {
        incr violations
      }
    }
    close $drc
  }
  puts "eco: routing violations $violations, antenna violations $antennas"
  if { ![design_is_routed] } {
    error "nets are left unrouted"
  }
  if { $violations > 0 || $antennas > 0 } {
    error "$violations routing and $antennas antenna violations remain, see [file tail $drc_report]"
  }
  return [list $changed_cells [dict size $nets]]
}

# signal nets over a slew or load limit of the constraints or of a pin, by name: {db net, sta net}. a port's pin
# has no instance terminal, and the pads' own limits lie below any board load: both are left out.
proc nets_over_limits {} {
  with_output_to_variable limits_text { report_check_types -max_slew -max_capacitance -violators }
  set found [dict create]
  foreach line [split $limits_text \n] {
    if { ![string match "*VIOLATED*" $line] } {
      continue
    }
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
