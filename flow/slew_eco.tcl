# slew and hold ECO on the routed database, after the timing ECO of the routing session
# r14's sign-off run left two kinds of slew miss that the routing session's ECO cannot see:
# - a memory input at 0.851 ns against its own 0.595 at the slow corner, behind an sg13g2_buf_1 that the ECO's
#   repair_design had put on a 425 um net: a net made in that session has no extracted parasitics there, so the
#   ECO's own check read it as a wire of no length;
# - 11 clock sinks over sign-off's 150 ps at the typical corner, at the far ends of tree nets 290 to 670 um
#   long, which the routing session does not time (it loads the slow and fast corners, and repairs only
#   signal nets).
# each pass extracts the database at all three corners and repairs what it finds: a driver buffer on every
# signal net still over 90% of a slew or load limit, and on every clock net with a sink over 90% of the clock
# limit at the typical corner an sg13g2_buf_16 driver and the trunk's double-width rule. a buffer beside such
# a sink, as run r16 tried, delays the whole branch behind it when the sink is a bank gate. hold is repaired
# with the extraction of the pass, and the changed nets are routed again. the first pass routes a database read
# from disk, which the detailed router takes whole; the second runs in the same session, where only the changed
# nets are routed.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/open.tcl
set build $::env(BUILD)
set reports $build/reports
set summary_file $reports/5_4_slew_summary.txt
file delete $summary_file
set clock_slew_limit 0.150
set clock_slew_target [expr { 0.9 * $clock_slew_limit }]
set hold_margin 0.03
set passes 2

proc note { text } {
  puts "slew eco: $text"
  set summary [open $::summary_file a]
  puts $summary $text
  close $summary
}

# extraction at every corner, in a session of its own, then the slow and fast corners read here
proc extract { odb prefix } {
  set ::env(STAGE_INPUT) $odb
  set ::env(EXTRACT_PREFIX) $prefix
  set ::env(EXTRACT_CORNERS) {typ slow fast}
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/extract.tcl \
    > $::env(BUILD)/logs/5_4_slew_extract.log 2>@1
  read_extraction $prefix
}

# clock sinks over a limit at the typical corner, in a session of its own
proc clock_slew_pins { odb spef limit file } {
  set ::env(STAGE_INPUT) $odb
  set ::env(CLOCK_SLEW_CORNER) typ
  set ::env(CLOCK_SLEW_SPEF) $spef
  set ::env(CLOCK_SLEW_LIMIT) $limit
  set ::env(CLOCK_SLEW_PINS) $file
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/clock_slew_check.tcl \
    > $::env(BUILD)/logs/5_4_slew_clock.log 2>@1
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

# signal nets over 90% of a slew or load limit at the slow or fast corner, as in the routing session's eco.
# a memory's own input limit lies below the design-wide one and is read from its Liberty. a port's pin has no
# instance terminal, and the pads' own limits lie below any board load: both are left out.
set_max_transition [expr { 0.9 * 2.5074 }] [current_design]
set_max_capacitance 0.27 [current_design]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set current $::env(STAGE_INPUT)
for { set pass 1 } { $pass <= $passes } { incr pass } {
  set prefix $build/objects/5_4_slew_pass$pass
  extract $current $prefix
  timing_summary $summary_file "pass $pass, before"
  set clock_over [clock_slew_pins $current ${prefix}_typ.spef $clock_slew_target \
    $reports/5_4_slew_clock_pass$pass.txt]
  set isolated_nets [nets_over_limits]
  set hold [sta::worst_slack -min]
  note [format "pass %d: %d signal nets over 90%% of a slew or load limit, %d clock sinks over %.3f ns at the\
    typical corner, worst hold %.3f ns" $pass [dict size $isolated_nets] [llength $clock_over] $clock_slew_target $hold]
  if { [dict size $isolated_nets] == 0 && [llength $clock_over] == 0 && $hold >= $hold_margin } {
    note "pass $pass: nothing to change"
    break
  }

  # the global router counts a routed database's wires on top of its guides and then reports the whole die as
  # congested (GRT-0232 on r14's routed database), so congestion is allowed here: only the changed nets are
  # routed again, and the detailed router judges them
  set before [eco_begin -allow_congestion]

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
      -buffer_name slew_isolate_${pass}_$isolation_buffers -net_name slew_isolate_${pass}_$isolation_buffers
    incr isolation_buffers
  }

  # clock nets with a sink over the target: the strongest buffer drives them, on wires of double width and
  # spacing, which roughly halves their resistance
  set clock_nets [dict create]
  foreach entry $clock_over {
    lassign $entry pin_name slew net_name driver_name
    dict set clock_nets $net_name 1
  }
  set upsized 0
  set wide_nets {}
  foreach net_name [dict keys $clock_nets] {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      error "clock net $net_name not found"
    }
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [regexp {^sg13g2_buf_(1|2|4|8)$} [[[$driver getInst] getMaster] getName]] } {
      replace_cell [[$driver getInst] getName] sg13g2_buf_16
      incr upsized
    }
    assign_ndr -ndr clock_trunk -net $net_name
    lappend wide_nets $net
  }
  note "pass $pass: $isolation_buffers signal nets buffered at their driver, [llength $wide_nets] clock nets\
    widened, $upsized clock drivers resized to sg13g2_buf_16"

  repair_timing -hold -hold_margin $hold_margin -verbose

  # the last routed database without violations goes on, and sign-off judges it
  if { [catch { eco_route $before $reports/5_4_slew_drc.rpt $wide_nets -allow_congestion } result] } {
    note "pass $pass failed, the database of the pass before goes on: $result"
    write_db $build/5_4_slew_failed.odb
    break
  }
  note "pass $pass: [lindex $result 0] cells new, resized or moved, [lindex $result 1] nets routed again"
  set current $build/objects/5_4_slew_pass$pass.odb
  write_db $current
}
file copy -force $current $::env(STAGE_OUTPUT)

# timing, clock slew and limits of the database that goes on, on a fresh extraction
set prefix $build/objects/5_4_slew_after
extract $::env(STAGE_OUTPUT) $prefix
timing_summary $summary_file "after the slew eco"
set clock_after [clock_slew_pins $::env(STAGE_OUTPUT) ${prefix}_typ.spef $clock_slew_limit \
  $reports/5_4_slew_clock_after.txt]
note "after the slew eco: [llength $clock_after] clock sinks over [format %.3f $clock_slew_limit] ns at the typical corner"
note "after the slew eco: [dict size [nets_over_limits]] signal nets over 90% of a slew or load limit"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/5_4_slew_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/5_4_slew_hold.txt
