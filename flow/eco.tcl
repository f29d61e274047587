# timing ECO on the routed database, sourced at the end of the routing session
# every mode of sign-off is timed in this session, at the slow and fast corners (eco_common.tcl)
set build $::env(BUILD)

# extracted parasitics of the routed database
set ::env(STAGE_INPUT) $build/objects/5_2_drt_routed.odb
set ::env(EXTRACT_PREFIX) $build/objects/5_3_eco_before
set ::env(EXTRACT_CORNERS) {slow fast}
exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/extract.tcl \
  > $build/logs/5_3_eco_extract.log 2>@1
read_extraction $build/objects/5_3_eco_before
file delete $reports/5_3_eco_summary.txt
timing_summary $reports/5_3_eco_summary.txt "routed"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/5_3_eco_setup_before.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/5_3_eco_hold_before.txt

set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "routed: $slew_misses slew and $load_misses capacitance violations"
if { [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0.06 && $slew_misses == 0 && $load_misses == 0 } {
  puts "no violation on the routed database, nothing to change"
  write_db $::env(STAGE_OUTPUT)
  return
}

# repair on the extracted parasitics
set before [eco_begin]
# slew and load are repaired on the extraction, 10% inside their limits, since the global-route estimate missed
# nets that detailed routing lengthened (r10: 3.35 ns of slew on a frame memory enable against 2.51)
repair_design -slew_margin 10 -cap_margin 10 -verbose

# the nets that repair_design makes have no extracted parasitics in this session, so it sizes a buffer that it
# puts on a long wire, and every later check here reads that net, as a wire of no length (r16: two
# sg13g2_buf_1 on nets of about 450 um to u_frame1's A_BIST_ADDR pins, 0.899 ns against the memory's 0.595 at
# the slow corner in sign-off). each new buffer whose output net spans more than 100 um, as half the perimeter
# of its pins, becomes an sg13g2_buf_8.
proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}
set upsized {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $before [$inst getName]] || ![string match sg13g2_buf_* $master]
       || $master in {sg13g2_buf_8 sg13g2_buf_16} } {
    continue
  }
  set output [$inst findITerm X]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || [net_span [$output getNet]] <= 100 } {
    continue
  }
  lappend upsized [$inst getName]
}
foreach name $upsized {
  replace_cell $name sg13g2_buf_8
}
puts "eco: [llength $upsized] new buffers on nets over 100 um made sg13g2_buf_8"

# repair_design on the extraction reports nets as repaired without changing them (r11: 7 slew and 20 load
# violations found, 9 buffers in 33 nets, and an sg13g2_xor2_1 still drove a register 290 um away at 2.736 ns
# against 2.507 in sign-off). every signal net still over 90% of a slew or load limit at any corner gets an
# sg13g2_buf_8 beside its driver, which then sees only the buffer. the pads' own limits lie below any board
# load and are read by sign-off from its own table, so their pins are left out.
set_max_transition [expr { 0.9 * 2.5074 }] [current_design]
set_max_capacitance 0.27 [current_design]
set isolated_nets [nets_over_limits]
set isolation_buffers 0
set unbuffered {}
dict for {name nets} $isolated_nets {
  lassign $nets net sta_net
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [center_of [$driver getInst]] x y
  if { [catch { insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [list $x $y] \
                  -buffer_name eco_isolate_$isolation_buffers -net_name eco_isolate_$isolation_buffers } err] } {
    puts "eco: net $name not buffered: $err"
    lappend unbuffered $name
    continue
  }
  incr isolation_buffers
}
puts "eco: $isolation_buffers nets over 90% of a slew or load limit buffered at their driver,\
  [llength $unbuffered] left as they were"

# clock skew at the slow corner, on the extraction
# the tree stage balances on placement parasitics, and the routed tree differs: r17 read 0.674 ns of skew at
# the slow corner against 0.6, from the raw memories' clock pins at 2.560 ns, 0.24 to 0.32 ns ahead of their
# own registers, to two raw_ctrl registers that came last at 3.233 ns behind their own padding buffers, 0.09 ns
# after the next sink. the sinks are read here as the clock report reads them. each sink later than the
# earliest by more than the span, that has a padding buffer of its own (one whose net drives that sink alone),
# loses it. then each memory clock pin earlier than the latest unchanged sink by more than the span gets an
# sg13g2_buf_2 ahead of it, beside its leaf driver, where its lead on its own wrapper's registers stays at
# 0.15 ns or more (every memory's window at the slow corner began at 0.099 ns or less in r17). the span is
# 0.53 ns, 0.07 inside the limit, since the new nets have no parasitics here; the constraints' late derate of
# 1.05 scales every arrival, so arrivals are read without it. timing is repaired after this step. on r17's
# routed database this step removed 6 padding buffers and delayed 8 memory clock pins of u_raw1 and u_raw2,
# for 0.534 ns as read in the same session with the changed nets at no wire.
source $::env(FLOW_DIR)/clock_sinks.tcl
set skew_span 0.53
set skew_derate 1.05
set skew_pins [sinks [clock_root $block]]
proc skew_arrivals { pins } {
  global skew_derate
  set result [dict create]
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if { $arrival eq "" } {
      error "no clock arrival at $pin"
    }
    dict set result $pin [expr { $arrival / $skew_derate }]
  }
  return $result
}
set skew_before [skew_arrivals $skew_pins]
set skew_low [tcl::mathfunc::min {*}[dict values $skew_before]]
set skew_high [tcl::mathfunc::max {*}[dict values $skew_before]]
set skew_summary [open $reports/5_3_eco_summary.txt a]
puts $skew_summary [format "clock skew before the eco, slow corner, extracted, without derates: %.3f ns (%.3f to %.3f)" \
  [expr { $skew_high - $skew_low }] $skew_low $skew_high]
close $skew_summary
set removed_padding {}
set rewired_nets {}
set delayed_pins {}
if { $skew_high - $skew_low > $skew_span } {
  dict for {pin arrival} $skew_before {
    if { $arrival <= $skew_low + $skew_span } {
      continue
    }
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" || ![string match clk_pad_* [$driver getName]] || [llength [$net getITerms]] != 2 } {
      continue
    }
    lappend removed_padding [$driver getName]
    lappend rewired_nets [[[$driver findITerm A] getNet] getName] [$net getName]
  }
  # each padding buffer is taken out of the clock path without deleting it: its sink moves to the buffer's
  # input net, and the buffer's input leaves that net for a tie cell of its own, so that the clock net keeps its
  # fanout (with the input left on it, a leaf drove 10 pins against Liberty's 8 in run r24). the buffer stays in
  # place, its output net without a load, and draws leakage only, as a spare does. deleting instances in the
  # routing session (remove_buffers) crashed the detailed router's pin access at the end of incremental global
  # routing once spare cells were placed (runs r22, r23)
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  foreach name $removed_padding {
    set buffer [$block findInst $name]
    set input ""
    set out_net ""
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      } elseif { [$iterm isOutputSignal] } {
        set out_net [$iterm getNet]
      }
    }
    set in_net [$input getNet]
    foreach iterm [$out_net getITerms] {
      if { [$iterm getInst] ne $buffer } {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    lassign [$buffer getLocation] x y
    $tie setLocation $x $y
    $tie setOrient [$buffer getOrient]
    $tie setPlacementStatus PLACED
    # the net gets a name of its own: a net that bears an instance's name reads back from a SPEF with its nodes
    # taken for that instance's pins (STA-1652 on every reading of the extractions, and sign-off's parasitics
    # check fails on it)
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    [$tie findITerm L_LO] connect $tie_net
    $input disconnect
    $input connect $tie_net
  }
  # the latest sink that this step leaves as it was
  set kept_high 0.0
  set changed_pins {}
  dict for {pin arrival} $skew_before {
    set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
    if { [lsearch -exact $rewired_nets [$net getName]] >= 0 } {
      continue
    }
    set kept_high [expr { max($kept_high, $arrival) }]
  }
  foreach pin $skew_pins {
    set inst [$block findInst [file dirname $pin]]
    set arrival [dict get $skew_before $pin]
    if { ![[$inst getMaster] isBlock] || $arrival >= $kept_high - $skew_span } {
      continue
    }
    set wrapper [file dirname [file dirname $pin]]
    set registers {}
    dict for {other other_arrival} $skew_before {
      set other_inst [file dirname $other]
      if { $other_inst ne [file dirname $pin] && [string match $wrapper/* $other_inst] } {
        lappend registers $other_arrival
      }
    }
    set lead [expr { [tcl::mathop::+ {*}$registers] / [llength $registers] - $arrival }]
    # an sg13g2_buf_2 on a short leaf adds about 0.1 ns at the slow corner
    if { $lead - 0.1 < 0.15 } {
      puts "eco: $pin stays, its lead of [format %.3f $lead] ns leaves no room"
      continue
    }
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    lassign [center_of $driver] x y
    set count [llength $delayed_pins]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [sta::find_pin $pin] -location [list $x $y] \
      -buffer_name clk_skew_$count -net_name clk_skew_$count
    lappend delayed_pins $pin
  }
  foreach net [$block getNets] {
    if { [string match clk_skew_* [$net getName]] } {
      $net setSigType CLOCK
    }
  }
}
puts "eco: clock skew [format %.3f [expr { $skew_high - $skew_low }]] ns at the slow corner,\
  [llength $removed_padding] padding buffers taken out of the clock path, [llength $delayed_pins] memory clock pins delayed"
set skew_summary [open $reports/5_3_eco_summary.txt a]
puts $skew_summary "clock skew step: [llength $removed_padding] padding buffers taken out of the clock path ([join $removed_padding {, }]),\
  [llength $delayed_pins] memory clock pins delayed ([join $delayed_pins {, }])"
close $skew_summary

repair_timing -setup -skip_buffering -setup_margin 0.05 -repair_tns 100 -verbose
# sign-off's extraction read the fast corner's hold 0.03 ns worse than this one in r08 and r10
repair_timing -hold -hold_margin 0.06 -verbose

# hold endpoints that the repair leaves within its margin (RSZ-0064; a scan input in r10, -0.023 ns at sign-off)
# get a delay cell at the pin, where their setup allows it. the repair's own margin is used, because r11 had every
# endpoint at 0.03 ns or more before the eco's routing and a scan input at -0.018 ns at sign-off after it. the
# hold rounds do the same: in run r25 the repair left a scan input of u_frame_seq at +0.047 ns in two rounds
# without a buffer. a delay cell at a memory pin stands beside the pin, one at a cell's pin at the cell.
# the path list is read out before any other timing query, which would free it
set ::delay_cells 0
proc delay_short_endpoints { threshold } {
  global ::delay_cells
  set short_pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $threshold -group_path_count 100 -endpoint_path_count 1] {
    lappend short_pins [get_full_name [get_property $path endpoint]]
  }
  set added 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name [lsort -unique $short_pins] {
    set pin [sta::find_pin $name]
    if { [get_property $pin slack_max] < 1.0 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      lassign [$iterm getAvgXY] found x y
      set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    } else {
      set location [center_of $inst]
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location $location \
      -buffer_name hold_delay_$delay_cells -net_name hold_delay_$delay_cells
    incr delay_cells
    incr added
  }
  puts "eco: $added delay cells at hold endpoints"
  return $added
}
delay_short_endpoints 0.06

# the net that is left where a padding buffer was taken out, and its output net, are routed again too
set rewired {}
foreach name $rewired_nets {
  lappend rewired [$block findNet $name]
}
lassign [eco_route $before $reports/5_3_eco_drc.rpt $rewired] changed_cells changed_nets
write_db $::env(STAGE_OUTPUT)

# timing after the eco, on a fresh extraction of the database just written
proc extract_after { odb prefix log } {
  set ::env(STAGE_INPUT) $odb
  set ::env(EXTRACT_PREFIX) $prefix
  set ::env(EXTRACT_CORNERS) {slow fast}
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/extract.tcl > $log 2>@1
  read_extraction $prefix
}
extract_after $::env(STAGE_OUTPUT) $build/objects/5_3_eco_after $build/logs/5_3_eco_extract_after.log
timing_summary $reports/5_3_eco_summary.txt "after the eco"
set summary [open $reports/5_3_eco_summary.txt a]
puts $summary "after the eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
  capacitance violations against the constraints' and each pin's own limits"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/5_3_eco_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/5_3_eco_hold.txt
report_design_area

# hold rounds
# the first repair runs before the nets that the ECO makes are routed, and reads them as wires of no length: the
# delaying buffers' nets to the memory clock pins and the isolating buffers' nets (r19: -0.009 ns at the fast
# corner at u_raw1 B_ADDR[8] on the extraction after the ECO, +0.015 ns at sign-off). a hold round repairs hold on
# the extraction after the last routing, where every net has its wires, and routes the changed nets again. the
# routing of a round moves other wires too: in run r24 one round at a margin of 0.08 ns added 120 buffers
# and the extraction after it read +0.047 ns at u_frame1's address, a path that the round had left at 0.08 or
# more. so rounds follow one another, each on the extraction after the last, while the worst hold of any scene
# is under 0.065 ns, at most three; trial r21's one round at a margin of 0.06 read +0.0617 ns at sign-off's fast
# corner, under the +0.063 ns that trial r20 reached and release 1.1 keeps. if a round's routing fails, the
# database of the round before stands.
set hold_target 0.065
set hold_round_margin 0.075
set hold_rounds 3
for { set round 1 } { $round <= $hold_rounds && [sta::worst_slack -min] < $hold_target } { incr round } {
  if { [catch {
    set before [eco_begin]
    repair_timing -hold -hold_margin $hold_round_margin -verbose
    delay_short_endpoints $hold_round_margin
    eco_route $before $reports/5_3_eco_hold_round_drc.rpt {}
  } result] } {
    puts "eco hold round $round failed, the database of the round before stands: $result"
    set summary [open $reports/5_3_eco_summary.txt a]
    puts $summary "hold round $round failed, the database of the round before stands: $result"
    close $summary
    break
  }
  write_db $::env(STAGE_OUTPUT)
  extract_after $::env(STAGE_OUTPUT) $build/objects/5_3_eco_round[expr { $round + 1 }] \
    $build/logs/5_3_eco_extract_round[expr { $round + 1 }].log
  timing_summary $reports/5_3_eco_summary.txt "after hold round $round ([lindex $result 0] cells)"
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/5_3_eco_hold_round.txt
}
