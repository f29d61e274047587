# power of the clock network ahead of the unit gates, by part, for each workload that make reports has dumped
# usage: make tcl IN=build/klang_tfp/final.odb OUT=/dev/null TCL=flow/clock_power_report.tcl
# an instance's figure is its internal, switching (its output nets) and leakage power at the typical corner.
source $::env(FLOW_DIR)/report_session.tcl
open_corner_session typ
set block [ord::get_db_block]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD)/final.spef

proc pad_net { port } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if { $core_side ne "NULL" } {
      return [$core_side getNet]
    }
  }
  error "the $port pad has no core-side net"
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# walk a clock net to its gates and sinks
# every buffer, inverter and mux on the way joins the domain's tree part, named by its flow prefix. a clock
# gate ends the walk: a unit gate (u_core/u_*_gate) or a test clock mux of another domain counts on its own,
# and a register bank gate that hangs on the free tree counts as a free bank gate.
proc walk { net domain } {
  global parts
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [dict exists $parts $name] } {
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      dict set parts $name "$domain free memory clock pins"
    } elseif { [string match sg13g2_slgcp_* $master] } {
      if { [regexp {^u_core/u_[a-z_]+_gate/} $name] } {
        dict set parts $name "$domain unit gates"
      } else {
        dict set parts $name "$domain free bank gates"
      }
    } elseif { [string match sg13g2_IOPad* $master] } {
      continue
    } elseif { [regexp {^sg13g2_(buf|inv|mux2|dlygate)} $master] } {
      if { $domain eq "clk" && [string match sg13g2_mux2_* $master] } {
        continue
      }
      regexp {^([a-z]+_[a-z]+)_} $name -> prefix
      switch -glob $name {
        clk_root* { set part "root buffer" }
        clk_trunk_* { set part "trunk repeaters" }
        clk_tap_* { set part "taps" }
        clk_pad_* { set part "padding" }
        clk_split_* { set part "fanout splits" }
        clkbuf_* - clkload* - clk_straggler_* { set part "tree buffers" }
        default { set part "other buffers and inverters" }
      }
      dict set parts $name "$domain $part"
      set out [output_of $inst]
      if { $out ne "NULL" } {
        walk $out $domain
      }
    } else {
      dict set parts $name "$domain free registers"
    }
  }
}

set parts [dict create]
walk [pad_net clk] clk
foreach port {fe_clk spi_sck} {
  walk [pad_net $port] $port
}
puts "clock network ahead of the unit gates: [dict size $parts] instances"

foreach workload {full_load partial_load idle} {
  set power [dict create]
  foreach {name value} [workload_power $workload] {
    dict set power [string map {\\ ""} $name] $value
  }
  set total 0.0
  foreach value [dict values $power] {
    set total [expr { $total + $value }]
  }
  set sums [dict create]
  set counts [dict create]
  dict for {name part} $parts {
    set name [string map {\\ ""} $name]
    if { ![dict exists $power $name] } {
      error "no power row for $name"
    }
    dict incr counts $part
    dict set sums $part [expr { ([dict exists $sums $part] ? [dict get $sums $part] : 0.0) + [dict get $power $name] }]
  }
  set ahead 0.0
  foreach {part value} [lsort -stride 2 -index 1 -real -decreasing $sums] {
    puts [format "%-13s %-40s %5d %8.3f mW" $workload $part [dict get $counts $part] [expr { $value * 1e3 }]]
    set ahead [expr { $ahead + $value }]
  }
  puts [format "%-13s %-40s %5d %8.3f mW" $workload "ahead of the unit gates" [dict size $parts] [expr { $ahead * 1e3 }]]
  puts [format "%-13s %-40s %5d %8.3f mW" $workload "every instance" [dict size $power] [expr { $total * 1e3 }]]
}
