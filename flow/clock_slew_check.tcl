# clock sink pins over a slew limit at one corner, in a session of its own, since a session with several corners
# reports a pin's slew as the worst of them. sign-off judges the clock's slew at the typical corner.
# environment: STAGE_INPUT (database), CLOCK_SLEW_CORNER, CLOCK_SLEW_SPEF (that corner's extraction),
# CLOCK_SLEW_LIMIT (ns), CLOCK_SLEW_PINS (output: one line a sink pin over the limit: pin, slew, net, driver)
set corner $::env(CLOCK_SLEW_CORNER)
set libraries [dict create slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES]
if { ![dict exists $libraries $corner] } {
  error "unknown corner $corner"
}
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SLEW_SPEF)
set limit $::env(CLOCK_SLEW_LIMIT)
# the timing graph is built here, since reading a property on a session without one crashes
report_worst_slack -max -digits 3

# sinks are the loads of clock nets that are registers, latches, clock gates and memories. the inputs of
# buffers, inverters, delay cells, the test clock muxes, antenna diodes and the pads are no sinks: each ends a
# wire of the tree.
set block [ord::get_db_block]
set out [open $::env(CLOCK_SLEW_PINS) w]
set sinks 0
set over 0
set worst 0.0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [regexp {^(sg13g2_(buf|inv|antennanp|dlygate|mux2|IOPad)|bondpad)} [$master getName]] } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" } {
      error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    incr sinks
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      error "no slew at [get_full_name $pin]"
    }
    set worst [expr { max($worst, $slew) }]
    if { $slew > $limit } {
      incr over
      puts $out [list [get_full_name $pin] [format %.4f $slew] [$net getName] $driver]
    }
  }
}
close $out
if { $sinks == 0 } {
  error "no clock sink found"
}
puts [format "clock slew at %s: %d of %d sinks over %.3f ns, worst %.4f ns" $corner $over $sinks $limit $worst]
