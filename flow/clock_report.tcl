# one corner a session, since a session with several mixes their clock latencies
source $::env(FLOW_DIR)/report_session.tcl
set corner $::env(CLOCK_CORNER)
set insertion_limit [expr { [info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.5 }]
set skew_limit [expr { [info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6 }]

open_corner_session $corner
read_sdc $::env(SDC)
set_corner_rc [list $corner]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics
# a routed database is extracted, and before routing the placement estimate serves
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  set spef $::env(BUILD)/objects/clock_$corner.spef
  write_corner_spef $corner $spef
  read_spef $spef
} else {
  # the same clock wire model as the tree was built on
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}
# the timing graph is built here, since reading a property on a session without one crashes
report_worst_slack -max -digits 3

# sinks
source $::env(FLOW_DIR)/clock_sinks.tcl
set root [clock_root $block]
set pins [sinks $root]
if { [llength $pins] == 0 } {
  error "clk reaches no sink"
}

# insertion
# as in the specification's budget, insertion counts from the clock pad's input, after the board's driver,
# and without the SDC's timing derates. the derated arrival from the port is listed beside it.
set pad_input [get_pins -of_objects [get_cells u_pad_clk] -filter "direction == input"]
proc arrivals { pins start } {
  set result {}
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if { $arrival eq "" } {
      error "no arrival at $pin"
    }
    lappend result [expr { $arrival - $start }]
  }
  return $result
}
set derated [arrivals $pins 0.0]

# lead window of each memory at this corner
# a lead of L gives the read path from the memory to the registers L more time and the memory's own inputs L
# less, and moves both hold checks the other way. with the worst setup and hold slacks S and H on the memory's
# input pins (in) and output pins (out), read with the SDC's derates as sign-off reads them, any lead from
# max(L - H_in, L - S_out) to min(L + S_in, L + H_out) meets all four checks at this corner.
proc worst_slack_of { pins property } {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { $slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e6 } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
set slacks [dict create]
foreach pin $pins {
  set inst [file dirname $pin]
  if { [dict exists $slacks $inst] || ![[[$block findInst $inst] getMaster] isBlock] } {
    continue
  }
  set cell [get_cells $inst]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] *CLK]
  set inputs [lmap name $inputs { get_pins $name }]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set figures [list [worst_slack_of $inputs slack_max] [worst_slack_of $inputs slack_min] \
    [worst_slack_of $outputs slack_max] [worst_slack_of $outputs slack_min]]
  if { [lsearch -exact $figures ""] >= 0 } {
    error "$inst has a memory pin without a timed path at the $corner corner: setup in, hold in, setup out, hold\
      out = $figures"
  }
  dict set slacks $inst $figures
}
unset_timing_derate
set insertions [arrivals $pins [get_property $pad_input arrival_max_rise]]

set latest 0.0
set earliest 1e9
set macro_latest 0.0
set macro_earliest 1e9
set macros 0
set register_latest 0.0
set register_earliest 1e9
foreach pin $pins insertion $insertions {
  if { $insertion > $latest } {
    set latest $insertion
    set latest_pin $pin
  }
  if { $insertion < $earliest } {
    set earliest $insertion
    set earliest_pin $pin
  }
  if { [[[$block findInst [file dirname $pin]] getMaster] isBlock] } {
    set macro_latest [expr { max($macro_latest, $insertion) }]
    set macro_earliest [expr { min($macro_earliest, $insertion) }]
    incr macros
  } else {
    set register_latest [expr { max($register_latest, $insertion) }]
    set register_earliest [expr { min($register_earliest, $insertion) }]
  }
}
# macro lead
# each macro clock pin must lead the registers of its own wrapper by an amount inside the window that its
# memory's slacks give at this corner (above). the plan's 0.2 to 0.3 ns, set for the slow corner, is printed
# beside it.
set lead_pass 1
set lead_text ""
set window_low -1e9
set window_high 1e9
foreach pin $pins insertion $insertions {
  set inst [file dirname $pin]
  if { ![[[$block findInst $inst] getMaster] isBlock] } {
    continue
  }
  set wrapper [file dirname $inst]
  set register_arrivals {}
  foreach other $pins other_insertion $insertions {
    set other_inst [file dirname $other]
    if { $other_inst ne $inst && [string match $wrapper/* $other_inst] } {
      lappend register_arrivals $other_insertion
    }
  }
  if { [llength $register_arrivals] == 0 } {
    error "no register clock pin beside $pin"
  }
  set mean [expr { [tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] }]
  set lead [expr { $mean - $insertion }]
  lassign [dict get $slacks $inst] setup_in hold_in setup_out hold_out
  set low [expr { max($lead - $hold_in, $lead - $setup_out) }]
  set high [expr { min($lead + $setup_in, $lead + $hold_out) }]
  set window_low [expr { max($window_low, $low) }]
  set window_high [expr { min($window_high, $high) }]
  set ok [expr { $lead >= $low && $lead <= $high }]
  if { !$ok } {
    set lead_pass 0
  }
  append lead_text [format "  %s leads %d registers by %.3f ns, window %.3f to %.3f ns%s%s\n" $pin \
    [llength $register_arrivals] $lead $low $high [expr { $ok ? "" : " (outside)" }] \
    [expr { $lead >= 0.2 && $lead <= 0.3 ? "" : " (outside the plan's 0.2 to 0.3)" }]]
}

set derated_latest [tcl::mathfunc::max {*}$derated]
set derated_earliest [tcl::mathfunc::min {*}$derated]
set skew [expr { $latest - $earliest }]
set insertion_pass [expr { $latest <= $insertion_limit }]
set skew_pass [expr { $skew <= $skew_limit }]

set text [format "clk at the %s corner, %s parasitics, %d sinks (%d macro clock pins)\n" $corner \
  [expr { $routed ? "extracted" : "placement" }] [llength $pins] $macros]
append text [format "max insertion %.3f ns at %s\n" $latest $latest_pin]
append text [format "min insertion %.3f ns at %s\n" $earliest $earliest_pin]
append text [format "register clock pins %.3f to %.3f ns\n" $register_earliest $register_latest]
if { $macros > 0 } {
  append text [format "macro clock pins %.3f to %.3f ns\n" $macro_earliest $macro_latest]
}
append text [format "with derates from the port: %.3f to %.3f ns\n" $derated_earliest $derated_latest]
append text [format "insertion %.3f ns against %.3f: %s\n" $latest $insertion_limit \
  [expr { $insertion_pass ? "pass" : "FAIL" }]]
append text [format "skew %.3f ns against %.3f: %s\n" $skew $skew_limit [expr { $skew_pass ? "pass" : "FAIL" }]]
if { $macros > 0 } {
  append text [format "macro clock lead inside each memory's window: %s; every memory's window holds %.3f to %.3f ns\n" \
    [expr { $lead_pass ? "pass" : "FAIL" }] $window_low $window_high]
  append text $lead_text
}
puts -nonewline $text
set report [open $::env(BUILD)/reports/clock_$corner.txt w]
puts -nonewline $report $text
close $report

if { !$insertion_pass || !$skew_pass || !$lead_pass } {
  error "clk misses its insertion, skew or macro lead limit at the $corner corner"
}
